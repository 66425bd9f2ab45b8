Output queue test of the 1.25 GHz speed grade
=============================================

Finding F11 of the release 1.5 review left two changes of the grade without a test. The queue holds 13 words
(port register, skid register and 11 storage entries), and a credit returns when its word is pushed into the
output stage, so a stalled final pass issues its last read and frees its slot earlier than in 1.3. The 1.3
testbench checks every word and the handshake, but neither the depth nor the cycle of a slot release.

Test
----

``make queue-test`` runs a testbench of its own (``tests/queue/itic_queue_tb.sv``) on the patched sources at
800 ps, with TAPS 20. Its expected cycles come from the sections Output stage and Credits and queue depth of
*ITIC specification*. A model of the output stage rules (push, port, skid register, storage, credits) follows the
SRAM reads that the probe reports and the ``det_ready`` that the bench drives. In every cycle it is compared with
``det_valid``, ``det_data`` and ``credit_return``, and each final-pass read must come in every cycle that has a
free credit and never without one. Each accepted word is also checked in order against the reference model. The
RTL was read only for the names of the three signals that the bench reads inside the block (``credit_return``,
the sequencer's ``credits`` and the register file's ``slot_loaded``) and for the two lines that the bad cases
change.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``test=stall``
     - three two-pass segments. ``det_ready`` is low from before the first final pass for 300 cycles, then high
       until word 480 is accepted, low for 200 cycles, then one cycle high in every 16 until segment 0 has left,
       and high to the end.
   * - ``test=toggle``
     - six one-pass segments with ``det_ready`` at 50%, alternating every cycle in segment 2, low for 40 to 240
       cycles once near the end of each segment (word 498 or later) and for 150 cycles at word 200 of segment 3.

``make queue-test-bad`` applies each change of ``tests/cases/queue_shallow_bad`` (10 storage entries and 10
credits, a 12-word queue) and ``tests/cases/queue_port_credit_bad`` (the credit returns when a word is loaded into
the port register) to a copy under ``build/queue_test`` and passes only if the test fails there with the messages
that each case lists.

Run Q1
------

Both targets were run at the commit that adds the test. ``make queue-test`` took 1.2 s of wall time and
``make queue-test-bad`` 2.4 s, the simulator's build included.

.. code-block:: text

   depth: 13 words held at the start of the final pass
   credit: word 13 read 3 edges after the release
   depth: 13 words held in a stall late in the final pass
   slot: slot 0 freed at P + 2 after word 498 with 13 words left, segment 1 read at P + 4
   queue test: stall PASS in 1 s
   queue test: toggle PASS in 0 s

   rejected as expected: ERROR depth: 12 words held at the start of the final pass, expected 13
   rejected as expected: ERROR slot: SLOT0_LOADED fell at P + 18, expected P + 2
   rejected as expected: ERROR credit: credit_return is 0 after edge

D is the edge at which the first word is accepted after the first stall, and P the edge at which a one-cycle
pulse takes word 498. The 1.3 sources were also run through the same bench by hand, at the same period, for
comparison.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 16 16 12

   * - Sources
     - Words held
     - Next read after D
     - Slot freed (LOADED falls, readies rise)
     - Next segment's first read
     - Outcome
   * - 1.3
     - 12
     - D + 3
     - P + 17
     - P + 19
     - fails
   * - 1.5, 12-word queue
     - 12
     - D + 4
     - P + 18
     - P + 20
     - fails
   * - 1.5, credit at the port register
     - 12
     - D + 3
     - P + 17
     - P + 19
     - fails
   * - 1.5
     - 13
     - D + 3
     - P + 2
     - P + 4
     - passes

With one pulse every 16 cycles, the grade frees the slot 15 cycles earlier than 1.3, because its last read waits
for word 498 to leave and not word 499. Every word of every segment came out once and in order in all four, and
the toggling run held 13 words at most on 1.5 and 12 on the others. No fault of the 1.5 RTL was found, and the
RTL was not changed.

Each kind of check was also seen to fail on a scratch copy that is not kept as a case. A port that ignores the
skid register failed the order and stage checks, and a queue that never returns a credit ended at the bench's
limit of 30,000 cycles with a timeout error.

Not checked
-----------

The make targets run seed 1 only. Seeds 2 to 7 passed by hand. The bench reads signals inside the block, so it
runs on the RTL and not on a netlist, and the sign-off does not run it. Resets during a stall and other values of
TAPS were not run. The gain of a few cycles a segment at 50% ``det_ready`` that the review estimated was not
measured, because the test checks cycles against the rules instead.
