ITIC design review
==================

The plan was reviewed against the requirements before design work began, and reviewed again after its first
fixes. Each row gives the failing case that the review worked through, its severity, the fix now in *ITIC
specification* and *ITIC interface*, and the run or check that covers it. Testbench runs are named by their
plusargs. Where a row says that a run fails, the fault was planted in a copy of the RTL and that run was seen to
fail.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A final pass with ``det_ready`` held at 1. A credit spent at the read issue comes back 8 to 9 cycles later,
       so 8 credits send 8 words in 9 cycles and the pass takes 576 cycles against 560. Each spare stage adds 64
       more, and the latency check still passes.
     - high
     - The credit returns when its word is loaded into the port register, through one flop that the issue logic
       counts in the same cycle. The loop is 7 cycles, 10 with the spare stages, and 11 credits cover it. The queue
       holds 12 words with the port register.
     - ``test=workload``, which prints ``pass_cycles`` with ``det_ready`` held high (532). With 5 credits it fails
       at 716 cycles. With 8 it still passes, because the loop as built fits in 8 cycles.
   * - R2
     - Segment k (one pass, neighbor 1 off) followed at once by segment k+1 (two passes, both on). The last five
       words of k are still in flight at the take and pick up the settings of k+1. Their samples are wrong, they go
       to the correlator instead of the queue, and the interrupt never rises.
     - high
     - A tag with the neighbor enables, SHIFT, the final-pass flag and the first and last word travels with each
       word, and the units after the issue read it.
     - ``test=back_to_back``, 16 pairs of segments with every pair of enables and pass counts. It fails when the
       combine stage reads the enables of an earlier stage's tag.
   * - R3
     - A reset from a random start state with ``det_valid`` at 1 and the output queue's gate closed. The gate stays
       closed during the reset, ``det_valid`` stays 1, and the queue pointers stay unknown in four states.
     - high
     - The reset is ORed into each functional gate enable. Control flops stay on the free clock.
     - ``test=reset``, the sign-off's gate-level runs from random and all-ones start states, and the four-state
       reset check (``make four-state-check``)
   * - R4
     - The samples run a segment ahead of the neighbor bits. With one shared fill slot, the samples of segment 2
       overwrite those of segment 0, or the bits of segment 1 land beside the samples of segment 2 and slot 1
       never loads.
     - high
     - Each input has its own slot pointer and writes a slot only while its half is not full and the slot is
       neither loaded nor in use.
     - ``test=skew``, with samples leading the neighbor bits by up to a segment and the reverse. It hangs at the
       watchdog when both inputs share one slot pointer.
   * - R5
     - A correlating pass with both neighbors, then a segment with neighbor 1 disabled. Its accumulators are not
       clocked, miss their clear and keep the old sums, which the updater adds to ``h[1]``.
     - medium
     - The first word of a pass loads the accumulators, and the updater writes only the coefficients that the tag
       enables.
     - ``test=directed``, a one-neighbor correlating pass after a two-neighbor one, with coefficient readback. It
       fails when the updater writes both neighbors.
   * - R6
     - The third segment reuses slot 0. The kit's SRAM models OR each write into the old word, so each byte becomes
       the OR of segments 1 and 3 (0x01 and 0x80 read back as 0x81), and each zero bit reads unknown in four
       states.
     - high
     - The project's own models of both macros (plain write, registered read, unknown data without a read) are
       used in RTL and netlist simulations and named in the sign-off configuration.
     - ``test=random`` through at least four reuses of each slot, on RTL and netlists. It fails with a model that
       ORs each write.
   * - R7
     - (a) ``det_ready`` low after the last read of a one-pass segment. The sequencer moves on, the queue's gate
       closes with words held, and ``det_valid`` stays 1. (b) A coefficient write while idle, with the coefficient
       bank's gate closed, completes but stores nothing.
     - medium
     - The queue's gate follows its own occupancy. The coefficient bank's gate opens on APB writes and on updates.
     - ``test=backpressure`` for case (a), ``test=apb`` for case (b). Each fails when its gate ignores the
       condition.
   * - R8
     - A two-flop synchronizer resets the logic at the edge at which ``smp_ready`` is still 1, so a word is taken
       and dropped. Clearing the port flop from the first stage would feed an unsynchronized level into logic.
     - medium
     - Three-flop synchronizers. The handshake flops clear while the second or third stage is set, and the rest
       of the domain resets from the third. The edges are stated from the pin.
     - ``test=reset``, resets at offsets 0 to 3 after a transfer on each port and at every cycle of an APB
       transfer. It fails when the ports close from the third stage only.
   * - R9
     - The share of power that does not depend on the neighbors is near 20%, so a one-neighbor pass lands at 59 to
       62% of full load against 60%. A final pass taken as full load would land near 68%.
     - medium
     - The three workloads are defined on the same correlating pass. The disabled neighbor's broadcast copy and
       8-term sums stop too, and root gates sit near the clock root.
     - ``make power-check`` on ``test=workload`` with ``load=full``, ``load=one`` and ``load=idle``. At the first
       placement a one-neighbor pass came to 60.0% of full load, with activity on 81.5% of the pins, so the
       margin is still open.
   * - R10
     - The registers named in the plan already come to about 3,400 at TAPS = 16. A realistic count is 4,800 at 16
       and 5,800 at 20, so the clk chains hold 320 to 390 flops, not 180.
     - low
     - Chain lengths, the gated-flop share and the hold estimate are restated on the larger count.
     - the floorplan and scan check (``make floorplan-check``) on chain lengths, and the scan shift simulation
       through all chains (``make scan-check``: 366 or 367 clk flops a chain, 69 on pclk)
   * - R11
     - The sample SRAM columns cover most of the west edge, and M4, the usual horizontal pin layer, is obstructed
       over them. The 100 west pins cannot sit at mid height on M4.
     - low
     - The west pins are on M6, between the M6 straps.
     - the floorplan and scan check on pin sides and layers, and a clean global route


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A sector is sent as several segments. With the bits before each segment read as 0, the first ``TAPS - 1``
       samples of every later segment lose taps of both neighbors, and their residuals differ from those of a
       continuous track.
     - high
     - A history register keeps the last ``TAPS - 1`` bits of each neighbor, whatever the enables. SECTOR.START
       (1 after reset, cleared at each take) makes the next segment read them as 0.
     - ``test=directed``: the model's hand-computed case (``h[0][1]`` = 640, previous segment's last bit 1) and
       consecutive segments with and without SECTOR.START. ``test=reset`` covers the first segment after a reset
       with SECTOR.START cleared, which found history bits left unreset.
   * - S2
     - A clk reset during an APB read. The clk side has taken the read, the reset clears its read-data register,
       and the pclk side then completes without an error with 0 or a mix of old and cleared bits.
     - medium
     - The clk side's read data and error flops are not reset and load only when a request is taken. The pclk
       side answers with PSLVERR while it sees the clk domain in reset.
     - ``test=reset``, ``rst_n`` at every clk cycle of an APB read, each read returning the right value or
       PSLVERR
   * - S3
     - A coefficient write in the cycle after a segment's last read. Words still between E1 and E4 use the new
       ``h`` or ``SH_k``, and the last cleaned words of the segment are wrong.
     - medium
     - BUSY stays 1 until the last cleaned word is accepted at ``det_*``. The refusal is decided in the clk cycle
       in which the write would act, and a take in that cycle also refuses it.
     - ``test=apb``, a coefficient write and read after a segment's last read with ``det_ready`` held low, both
       refused, and BUSY read as 1. ``test=same_cycle``, coefficient reads and writes in the cycle of a take and
       one cycle to each side, at four ``pclk`` phases. It fails when BUSY lacks the take cycle.


Release 1.3 review
------------------

The OVERRUN flag of release 1.3 and its planned mapping onto the 1.2 spares were reviewed from *ITIC interface* and
the section OVERRUN flag of *ITIC specification* alone, while the ECO script was being written and before its
first run. Equivalence in the table means the sign-off's equivalence of the ECO'd layout with the synthesized 1.3
RTL, which compares every register's next state.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The mapping named the IRQ write decode ``~(write & select_irq)`` without the command valid. If that net were
       the held write bit and the select alone, a write of 0x6 with no later access would clear OVERRUN at every
       clk edge after a segment end sets it, and pclk flops would reach the new flop with no qualifier.
     - high
     - The ECO script takes the decode from the next states of PENDING and IRQ_EN, and splits it into the select
       and an inverted NOR of the command valid and the held write bit, so ``write`` is the taken write. The
       specification now says so.
     - Equivalence, and ``test=overrun``, whose write of 0x6 in the cycle after a segment end leaves OVERRUN
       cleared once (mutant ``clear_by_any_write`` fails it)
   * - V2
     - A write of 0x1 taken in the counting cycle of a segment end with PENDING at 1 sets OVERRUN, although the
       interrupt of the earlier segment was served.
     - low
     - Kept as the specification defines OVERRUN. A Conflicts row gives the case and what firmware may conclude.
     - ``test=overrun``, timed trials of a write of 0x3 one cycle before, in and after the counting cycle (0x3, 0x7
       and 0x6 read back)
   * - V3
     - The flop's clock leaf is behind a clock gate whose enable misses a write of 0x4 or the reset, so OVERRUN
       neither clears nor resets.
     - medium
     - The flop takes PENDING's leaf, ``clknet_leaf_18_clk``, a leaf of the free-running clock (PENDING and IRQ_EN
       load through their D logic).
     - Equivalence (clock source and edge of each register), ``test=overrun`` clears by 0x6 and 0x5 with PENDING
       at 0, and ``rst_n`` alone mid-segment
   * - V4
     - ``select_irq`` and the command valid are partial terms, so a COEF read returns bit 2 set or a refused access
       clears OVERRUN.
     - medium
     - The select and valid are the nets that already qualify PENDING's clear and the read data's load.
     - Equivalence of the read data registers and OVERRUN; mutant ``read_wrong_bit``
   * - V5
     - An OR at the D pin of ``resp_rdata[2]`` lengthens the old read path, which arrives last.
     - medium
     - The first ECO run missed setup at SS by 15.7 ps there. The IRQ term now joins the AND term of the AO21
       that drives the pin, and the old read data keeps its wire.
     - Sign-off slack at SS and FF in both modes, run 33 of the table of runs
   * - V6
     - The new flop bypasses a hold buffer when it enters the chain, and QN to the next SI misses hold at FF.
     - medium
     - The script stitches only where a flop's QN drives the next flop's SI directly, on the flop's own leaf
       (between ``ctrl_nbr_en[0]`` and ``ctrl_nbr_en[1]``).
     - Sign-off hold at FF in the shift mode, and the scan check's shift through the grown chain
   * - V7
     - OVERRUN is unknown after power-up until the reset reaches it.
     - low
     - The AOI22 that drives D gives 0 whenever the reset is 1, whatever its other inputs.
     - The four-state check on the 1.3 layout


Release 1.5 review
------------------

The plan of the 1.25 GHz speed grade was reviewed as of commit ``4d354cd``, that is *ITIC specification*,
section "1.25 GHz speed grade (release 1.5)", against *ITIC interface* and the 1.3 RTL that it changes. Each case
was worked through on the plan and the 1.3 RTL cycle by cycle. The output stage, the lane residual and the
correlator pair sums were also run through short models of the plan's equations, which are not kept in the
repository. Rows with severity "none" are cases that work as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``det_ready`` to ``u_output_queue.det_data[43]`` misses by 48.9 ps in run 57. The skid register takes the
       ``available`` term out of the load enable and takes the read pointer, the count and the credit flop off
       ``det_ready`` (9 of its 77 loads, with ``skid_valid`` added), but ``det_ready`` still selects hold or load for 65 port register bits, ``det_valid`` and
       ``port_valid``, through an OR with ``~port_valid``. By the terms of the section Timing budget, setup at SS
       leaves about 153 ps at 800 ps (222 less 27 of uncertainty, 25 of setup and 35 of derate on the insertion,
       plus the 18 ps late capture branch). The same paths need about 50 ps at FF for hold (minimum input delay
       0, capture clock some 34 ps late at FF, *Unit placement*), and hold repair puts its delay on nets that the
       setup paths share (run 12: input buffer 20 ps, OA332 load enable 40 ps, hold buffer 45 ps, AO221 20 ps).
       At 889 ps the window of these paths was 10.5 ps of setup and 17.6 ps of hold. Taking 89 ps off setup
       leaves no window unless the logic and the hold fixes both move, and the plan shows neither.
     - high
     - Give the ``det_ready`` budget at 800 ps at SS and at FF, term by term, and the stage delays of run 57's
       path against it. Compute the hold operand from flops (``port_valid ? det_data : next word``), so that
       ``det_ready`` is only the select of the last 2:1 multiplexer, with no OR ahead of it. Place the hold delay
       on the branches to the early endpoints (``seg_done``, ``skid_valid``), not on the shared net, and weigh
       the late capture branch, which gains 18 ps at SS and costs about 34 ps of hold at FF.
     - ``make signoff`` of the 1.5 configuration (setup at SS, hold at FF, port budgets). No testbench run
       covers timing.
   * - F2
     - The opening paragraph says that ``det_ready`` has about 222 ps less inside the block than at 889 ps. It
       has 89 ps less, and about 222 ps are left. The ``det_ready`` budget table of the section Timing budget
       still gives 889 ps and about 200 ps, and the 1.5 section gives no replacement.
     - low
     - Correct the sentence and give the 800 ps table once, in the 1.5 section (see F1).
     - not covered: a document figure
   * - F3
     - A one-pass segment ends under backpressure. The port holds word 510, and ``det_ready`` is 0 in the cycle
       in which word 511 is pushed, so word 511 goes into the skid register. Storage is empty and the next
       segment is still in its first pass, so no final-pass word is at E4. ``det_ready`` then rises and the port
       register should take word 511 from the skid register. The 1.3 queue gate enable is ``count != 0`` or a
       final-pass word at E4 (it leaves out the port register that the gating table names), so ``clk_queue`` is
       stopped at that edge. ``det_data`` and ``det_last`` keep word 510 while ``det_valid``, on the free clock,
       stays 1. Word 510 is sent twice, word 511 is lost, ``seg_done`` never comes and BUSY stays 1. In the
       cycle model with the 1.3 enable, 38 of 40 random seeds failed at 50% ``det_ready`` and all 40 with
       ``det_ready`` toggling every cycle.
     - high
     - State the queue's root gate enable for 1.5: storage not empty, a final-pass word at E4, or ``port_valid``
       (the skid register is full only while the port register is). With that enable the cycle model passed
       every seed and pattern.
     - ``test=backpressure`` (``det_ready`` at 50% and 10% across segment ends, each word checked against the
       model), ``test=clip`` (stalls across each segment end). In the cycle model the last word reaches the
       skid register at about half of the segment ends at 50%.
   * - F4
     - A one-segment run with ``det_ready`` held at 1. The last word goes from E4 straight to the port register
       at E5, and ``clip_word`` with its valid and last flags is registered at E5. In the cycle before E6 storage
       is empty and no final-pass word is at E4, so the 1.3 queue gate enable is 0 and ``clip_sum`` and
       ``clip_total``, on ``clk_queue`` as in 1.3, miss the add. CLIP then loads a stale total with PENDING.
     - medium
     - Open the queue gate in the E6 cycle. The enable of F3 does it, because the last word is in the output
       stage or in storage at E6, and the E5 valid flag should be a control flop on the free clock.
     - ``test=clip`` and the CLIP check after every segment of every run
   * - F5
     - Firmware writes COEF[0][0] with ENABLE at 0 and then sets ENABLE. The write loads the coefficient at edge
       W, and the three ``SH_k`` stages load at W+1, W+2 and W+3. The bank's root gate follows a coefficient
       write, an updater write and two tracking flops, as the gating table says ("held two cycles for
       ``SH_k``"), so it is closed at W+3. ``SH_0`` keeps its old value and every residual of the segment is
       wrong. The same happens after an update's last write.
     - medium
     - Add a third tracking flop, hold the root gate for three cycles and give each stage its own fine gate.
       Amend the row of the gating table.
     - ``test=directed`` (seeded coefficients and hand-computed residuals), ``test=apb``, ``test=random``
   * - F6
     - ``SH_k`` read at E3. After an update the last write and ``upd_done`` share edge L. The next pass issues
       at L+1, its first word is at E0 at L+2 and at E3 at L+5. ``SH_k`` is valid from L+3, one edge to spare.
       With NBR_EN at 01 and TAPS 20 the last write of neighbor 0 is five groups before ``upd_done``, and with 10
       it is at ``upd_done``. After a COEF write at W, the take is at W+1 at the earliest (a take in the write's
       cycle refuses it), issue at W+2 and E3 at W+6, two edges to spare.
     - none
     - none needed, given F5
     - ``test=same_cycle`` (COEF write one cycle before a take), ``test=back_to_back`` (every pair of enables
       and pass counts), ``test=directed``
   * - F7
     - Lane residual from ``base_e3 = 64 * sample + 31 + 2 * n + sum of enabled SH_k`` plus ``2 * ~T_k`` of each
       enabled neighbor, ``>>> 6``, saturated to 10 bits. It equals ``sat10(sample - ((S + 32) >>> 6))``
       because ``-2T = 2 * ~T + 2``. A model compared both for 300,000 random cases at TAPS 12, 16 and 20, all
       four NBR_EN values and coefficients at -2048 and 2047, and found no difference. The sum stays inside 20
       bits. A disabled neighbor must add neither its 2 nor ``2 * ~T_k``.
     - none
     - none needed
     - ``test=directed`` (saturation at each limit, neighbor enables), ``test=random``
   * - F8
     - Correlator pair sums. The 11-bit ``s_p`` and ``d_p`` hold -1024 to 1023. Inverting at 11 bits and sign
       extending gives the same as inverting after extension, so ``-s_p`` = 1024 comes out right with the count
       of inverted terms. A model compared the five-row sum with the 1.3 sum for 300,000 random cases with
       residuals at -512 and 511 and found no difference. With one neighbor disabled its broadcast copy, sums
       and accumulators stay gated, and the per-tap first-word flag loads with ``sum_e6`` on the same gate, so
       it stays with its word.
     - none
     - none needed
     - ``test=directed`` (a one-neighbor correlating pass after a two-neighbor one, with coefficient readback),
       ``test=back_to_back``
   * - F9
     - Updater stage. In 1.3 ``acc_done`` is set at E7 of word 511 and ``upd_done`` 12 edges later at TAPS 20,
       and the next pass issues in the cycle after it: 511 + 21 = 532 cycles. The added stage makes it 533 (531
       at TAPS 16), under 560. The final pass and the latency of 5 cycles do not change.
     - none
     - none needed
     - ``test=workload`` (``pass_cycles``, failing above 560), the sign-off goal on ``bench_pass_cycles``
   * - F10
     - Output stage at a segment end, with ``det_ready`` low in each cycle: the last word at E4, entering
       storage, pushed into the port or skid register, in the port register and after, and ``det_ready``
       toggling every cycle in both phases. Worked through on the plan's table and run through the cycle model
       with the enable of F3, with random gaps between final passes. Words leave in order with none lost or
       repeated, ``det_data`` holds while not accepted, ``seg_done`` comes once a segment at the edge after
       acceptance, credits stay within 0 to 11 and storage within 11 (reached). No word reaches the port later
       than with the 1.3 queue.
     - none
     - none needed, given F3
     - ``test=backpressure``, ``test=clip``, ``test=overrun``
   * - F11
     - Changes seen outside that the plan does not carry into *ITIC interface*. The queue now holds 13 words,
       where the Conflicts table says 12. Because a credit returns at the push, the last read of a stalled final
       pass issues earlier (by a few cycles a segment at 50% ``det_ready`` in the cycle model), so a slot is freed, its
       LOADED bit falls, the input ready rises and the next take can come earlier than in 1.3. *ITIC interface*
       still gives the 889 ps period and 530 cycles at TAPS 16, and the pass timing of *ITIC specification*
       still gives 533 and 535 with the three spare stages (534 and 536 in 1.5).
     - low
     - Give the 1.5 figures in *ITIC interface* (period, 13 words, 531 and 533 cycles) and amend the
       spare-stage sentence.
     - ``make queue-test``, run Q1: 13 words held, slot freed two edges after the pulse that takes word 498,
       passes on 1.5, fails on a 12-word queue and on a credit returned at the port register
   * - F12
     - ``rst_n`` alone in mid-segment. (a) A push into the skid register at edge 3 of the reset: ``skid_valid``
       is set from ``port_valid`` at 1, and ``det_valid`` and ``port_valid`` clear at the same edge. In the next
       cycle the port register loads the skid word with ``det_valid`` at 0, and edge 4 clears the rest. (b) The
       skid register full and ``det_ready`` at 1 before edge 3: the port word is accepted at edge 3, as allowed,
       and the skid word moves in unseen. (c) The last word accepted at edge 3 sets ``seg_done``, but the reset
       wins at edge 4, so PENDING and SEG_COUNT do not count it. (d) ``credit_return`` set at edge 3 is never
       added, because the credits return to 11 at edge 4. Nothing reaches the detector.
     - none
     - none needed. The skid register's valid must be a control flop reset by ``rst`` and its data must sit on
       the queue gate, which ``rst`` opens.
     - ``test=reset`` (resets at offsets 0 to 3 after a transfer, held words checked after the reset),
       ``test=clip`` (``rst_n`` while a last word waits at the port). A reset in the exact cycle of a push into
       the skid register is hit only by chance.
   * - F13
     - ``presetn`` alone in mid-segment, with the skid register full. The reset reaches only the pclk side of the
       bridge, so the output stage, the credits and ``seg_done`` run on.
     - none
     - none needed
     - ``test=reset``, ``test=overrun``
   * - F14
     - APB accesses at a segment end. ``seg_done`` keeps its cycle relative to the acceptance, so IRQ, OVERRUN and
       SEG_COUNT reads and writes behave as in 1.3. For CLIP the last word is registered at E5 and added into
       ``clip_total`` at E6, the earliest ``seg_done`` is at E6 and CLIP loads at E7 from the new total. The
       next segment's last word comes some 500 cycles later.
     - none
     - none needed, given F4
     - ``test=same_cycle`` (CLIP read at a segment end and one cycle to each side), ``test=overrun`` (IRQ writes
       of 0x3, 0x6 and 0x5 around a segment end)
   * - F15
     - Other ports and crossings at 800 ps, from the release figures of run 21 less 89 ps. Sample and neighbor
       inputs keep about 130 ps and their ready outputs about 76 ps. ``det_data`` has +31.1 ps in run 57. The
       crossing from ``held_address`` to ``resp_rdata`` had 142 ps against the 889 ps bound, about 53 ps against
       800 ps in both modes. ``irq`` leaves a flop and was not among run 57's failing paths.
     - none
     - none needed. The skid register adds one 2:1 select between ``r_e4`` and ``det_data``, and the plan should
       quote run 57's slack on that path.
     - ``make signoff`` of the 1.5 configuration
   * - F16
     - Window selects decoded from ``tag_e0``. The six selects of each neighbor depend on the tag alone (first,
       segment's first pass, sector, odd, neighbor enable), and the history and prefix registers keep their
       ``tag_e1`` loads, so each aligned bit is the 1.3 bit one stage later in the decode only.
     - none
     - none needed
     - ``test=directed`` (history bits and sector start), ``test=random``, the bound tree-1 checker

The findings were taken into ``eco/fast.patch`` before its first bench run, and the patch was then laid out and
tested as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Resolution in the patch
     - Seen in
   * - F1
     - The next word and the held word are kept as nets in front of the port register, so ``det_ready`` selects
       between two words and reaches ``skid_valid``, ``port_valid`` and ``seg_done`` through one gate each. The
       late capture branch of 18 ps was kept: with 8 ps (run 62) setup rose to +18.3 ps and hold fell to +4.9 ps.
     - run 61 (sign-off slack check): setup at SS +14.0 ps, hold at FF +8.1 ps
   * - F2
     - The sentence gives 89 ps less and about 222 ps left, and a table gives the budget at 800 ps term by term
       from the path of run 63.
     - *ITIC specification*, section ``det_ready`` budget at 800 ps
   * - F3, F4
     - The queue's gate enable is storage not empty, a final-pass word at E4, the skid register full or a CLIP
       count waiting at E5 (``skid_valid`` and ``clip_valid``, both control flops on the free clock). The skid
       register is full only while the port register holds a word.
     - every run of the 1.3 testbench at 800 ps, ``test=backpressure`` and ``test=clip`` among them
   * - F5
     - A third tracking flop (``written_3``) holds the bank's root gate open for the third ``SH_k`` stage.
     - ``test=directed``, ``test=apb``, ``test=random``
   * - F9
     - The updater's stage was taken out after run 59, where ``test=apb`` failed. Its background CLIP reader was
       paused by the next timed part before it read the count of a segment that ended one cycle later than with
       the 1.3 pass length. Without the stage a non-final pass takes 532 cycles, as in 1.3, and the updater's
       path closed in the flow's repair (run 61).
     - every bench run at 800 ps (``pass_cycles 532``, ``latency_cycles 5``)
   * - F11
     - *ITIC interface* gives the 1.5 period and the queue of 13 words, and notes that a stalled final pass may
       free its slot a few cycles earlier than in 1.3.
     - ``make queue-test``, run Q1: 13 words held, passes on 1.5, fails on a 12-word queue


Release 1.6 floorplan review
----------------------------

The compact outline of release 1.6 was reviewed as planned at commit ``8f8c284``, in *ITIC specification*, section
"Compact floorplan (release 1.6)", against the section Floorplan and the floorplan, macro, pin, region, grid,
placement and spare scripts of 1.4. The crossing counts, wire usage, cell densities and fence fill below were
computed from the routed 1.4 layout of run 56 (its DEF, unit log, floorplan, placement and routing logs), the SRAM
abstracts and the technology LEF, with short scripts that are not kept in the repository. Nothing was placed or
routed in the new outline, so every 1.6 figure is an estimate scaled from 1.4. Rows with severity "none" are cases
that work as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Core and die. The sizing was recomputed: 9,553.6 / 0.65 = 14,698 um2, 355 rows and 2,840 sites, a core of
       153.360 x 95.850 um and a die of 156.816 x 98.010 um = 15,369.5 um2, aspect 1.600. This is 30.5 um2 under
       the 15,400 um2 limit. One more row (356 rows, 2,848 sites) gives 157.248 x 98.280 um = 15,454 um2 and fails,
       so the outline must stay pinned by row and site count and never be sized by the script from the 65%. The
       SRAM placement snaps each macro so that its pins lie on M4 tracks (1.4 placed 11.34 um at 11.376 um, a gap
       of 1.056 um). In 1.6 the lower SRAM lands exactly at 6.480 um and the upper one at 49.536 or 49.584 um, so
       the gap is 1.056 or 1.104 um and both strips keep 12 rows. The tap estimate of about 1,800 is low. The 1.4
       taps per row (5.87) give about 1,950 (57 um2), which changes the fill by less than 0.1 point.
     - none
     - Keep 355 rows and 2,840 sites as fixed settings and report the die area in the floorplan log.
     - Floorplan check: die area at most 15,400 um2, aspect 1.6 within 1%.
   * - G2
     - Utilization by stage. The 65% band holds the routed netlist. At the floorplan the synthesized netlist
       (5,470.4 um2 with scan twins) with taps and SRAMs fills (5,470.4 + 55 + 3,511.2) / 14,699.6 = 61.5%, and
       after placement repair (1.4 placed 5,742 um2 of cells) about 62.9%. A check that reads the floorplan
       database, as the 1.4 outline check does, fails the 62% to 68% band, and the placed figure passes by only
       0.9 point.
     - low
     - Give the expected figure per stage (floorplan 61.5%, placed 63%, routed 65% to 67%) and let the check
       apply the 65% band to the routed layout only, with the other stages held to their own figure.
     - Floorplan check on the floorplan, placed and routed databases.
   * - G3
     - SRAM pin channel. Each sample SRAM has 139 signal pins on M4, all on its pin edge at a pitch of 0.288 um
       from 0.06 to 41.68 um (64 read data, 64 write data, 8 address, write and chip enable, clock). Each neighbor
       SRAM has 75 at 0.528 um. Columns A and B put 556 pins on the two sides of the channel, column C puts 150
       facing the window. The channel, the columns and the halos are those of 1.4. On 1.4 at mid height the
       channel carried 151 M3, 130 M5 and 64 M7 vertical wires against about 420, 290 and 210 free tracks, and its
       rows held 214 um2 of cells in about 990 um2. The pins are reached straight out on M4 through the 2 um halo,
       and the 1.4 router left no violation. It works unchanged.
     - none
     - None.
     - First detailed route: violations at the SRAM pin edges.
   * - G4
     - Routes over columns B and C. The plan counts some 300 crossing nets and routes through the strips. On 1.4,
       168 nets cross column B and 160 cross column C: 143 on M6 over the band, 17 on M2 and M4 through the
       1.056 um stack gap, and only 8 through the two strips, which held nothing but taps (4.2 and 7.1 um2). The
       supply of about 1,130 free M6 tracks is ample in total, but 110 of the 143 M6 crossings lie between y 43
       and 65 um (1.4) around the west pins and the gap, with up to 22 in one 2.16 um band of about 29 free
       tracks. The tightest spot of the 1.4 global route (85%) was over column C at 54.7 to 57.0 um by 55.9 to
       58.1 um. The band keeps its shape in 1.6 while the window and coefficient bank lose 10% of their height, so
       this spot is expected to get somewhat denser. The strips of 12 rows neither help nor hurt.
     - low
     - Correct the crossing count and drop the claim that the strips carry routes. Keep the stack gap free of
       cells and straps. If the first global route shows overflow over B and C, let the M6 straps skip columns B
       and C, since the SRAMs take their supply from M5.
     - First global route: congestion map over columns B and C at the west pin height.
   * - G5
     - Density of the region east of the band. Its rows outside the fence are about 7,800 um2. At global
       placement 1.4 moved 6,082 um2 of cells with their padding, and its timing repair added 250 um2. Less the
       band's own cells this is about 6,070 um2, or 78% of the region, equal to the target density of 0.78, so
       placement has no spare room there and routability spreading cannot act. After repair, the clock tree and
       hold buffers (505 um2 more on 1.4) the region holds about 82% with padding and 68% without. On 1.4 the
       densest 10.8 um bin east of the band was 80% with padding (65% without) and the median 70%. The rows west of
       the window hold about 1,180 um2 that 1.4 left nearly empty (strips 407 um2, channel about 780 um2), and
       they are 30 um or more from the lanes, so any overflow there lengthens the window and tree paths. The
       padding of one site on each side is 1,305 um2 on 1.4, 22% of the cell area (mean cell 9.2 sites).
     - medium
     - Drop the padding outside the fence, or keep it only on the lanes' tree cells, and place at 0.75, which
       leaves about 10 points of room. Abut columns B and C (neither has pins on the sides that face each other), which returns
       3.9 x 95.85 = 374 um2 of rows to the region. Set the target from the region's utilization reported by the
       first placement plus at least 5 points.
     - First placement: utilization and final overflow of the top region, cell density map. First global route:
       congestion map.
   * - G6
     - Wire demand against M2 to M7 in the lanes and correlator. On 1.4 the routed wire of the lane area (x 70 to
       108 um) used, of the free tracks per 5.4 um bin, a mean of 16% (M2), 29% (M3), 21% (M4), 28% (M5), 16% (M6)
       and 13% (M7), and at most 33% to 49% in any bin. The correlator used less. With the same nets in 78% of the
       area the usage grows by a factor of 1.13 (wires shrink with the outline) to 1.28 (wires keep their length),
       to a mean of about 33% to 37% on M3 and M5 and at most about 55% to 63% in a bin. The routing supply is
       sufficient. The limit is cell density and pin access (G5), not tracks.
     - none
     - None beyond G5.
     - First global route: usage per layer and the tightest area.
   * - G7
     - Output queue fence. The fence is 16.2 x 54 um = 874.8 um2 at 136.89 to 153.09 um by 22.14 to 76.14 um.
       On 1.4 the routed fence members were 2,738 cells of 466.9 um2 with 111 taps, which fill 53.7% of the
       smaller strip, about 63% with padding. At global placement the region takes 503.2 um2 with padding, 57.5%.
       The 66 ``det_*`` pins span 6.3 um about 49.0 um, so the farthest port register bit can stand up to
       27 um along y and 18 um along x from its pin, about 45 um against 41.2 um on 1.4. The 2 um gap to the core
       edge (192 um2) takes the port buffers and end caps as on 1.4 (550 cells, 22.4 um2). The fence size works.
       ``det_ready`` into the output stage remains the closest class (setup +13.3 ps, hold +27.3 ps on 1.4)
       against the limit of +5 ps.
     - low
     - None for the fence. Report the ``det_ready`` class and the farthest port register bit on the first routed
       layout, before the clock tree settings are changed.
     - Sign-off setup at SS and hold at FF of the ``det_ready`` paths, unit placement of the port register.
   * - G8
     - Residual and coefficient broadcasts. From the 1.4 unit boxes, the residual broadcast runs from the lanes'
       center (about 88, 54 um) to the far corner of the correlator (154, 4.5 um), 115 um, and the coefficient
       broadcast from the bank to the lane corners about 70 um. The region west of the fence shrinks from 87 to
       72.4 um in width and from 106.1 to 95.85 um in height, so these become about 100 um and 58 um. Both get
       shorter and the split of the correlator into a north and a south half is kept.
     - none
     - None.
     - Sign-off setup at SS of the lane to correlator and bank to lane paths.
   * - G9
     - IR drop. Of the 64.3 mW of the 1.4 analysis, 39.0 mW is SRAM power, drawn in the band whose geometry and
       grid do not change. Only the logic current density rises, by 1 / 0.82 = 1.22, so the drop is bounded by
       1.31% x 1.22 = 1.60% on ``VDD``. The channel rows cross two M5 pairs and every strip row crosses M5 every
       5.4 um. With the M5 offset of 1.4 kept, column C is crossed by two M5 pairs (56.03 and 61.43 um), as in
       1.4. The drop stays within 3%, but the share left to the top falls from 1.66% to about 1.4%, and the
       integration notes give the 1.4 figure.
     - low
     - Keep the pitches. Give the block's drop and the share left to the top for 1.6 in the integration notes.
     - Sign-off static IR drop.
   * - G10
     - Centered supply pins. A centered pattern of VDD and VSS pairs is symmetric in position only. If an
       instance is mirrored, every VDD pin of M8 or M9 lands where a VSS pin was, 3.2 um away. The plan also
       says that every layer is centered, while the grid script centers M7 to M9 and keeps the M5 and M6 offsets of
       1.4. The M8 pattern has five pairs with 2.3 um to spare at each end and the M9 pattern seven pairs.
     - low
     - State that the pins are symmetric in position and give the net order for a mirrored instance, or order
       the pairs VDD, VSS on one half and VSS, VDD on the other. Say which layers are centered.
     - Abstract view check: supply pin table against the routed layout.
   * - G11
     - Pin span and straps. On M6 the straps leave 35 usable pins per 5.4 um, so the 100 west pins take about
       15.4 um (41.3 to 56.7 um), as on 1.4 (46.35 to 61.84 um), not 14 um. The group straddles the stack gap at
       48.48 to 49.56 um, as the 1.4 group straddled its gap. This does not matter, because the pins and their
       wires are on M6 above the SRAMs' M1 to M4 obstruction and the gap carries only M2 and M4 (G4). The 66 east
       pins take 6.3 um on M4, which has no core straps, and the 119 north pins about 12.6 um on M5 (1.4:
       12.3 um). All three groups clear the straps.
     - none
     - Correct the west span to about 15.4 um.
     - Floorplan check: pin sides and layers, pin log.
   * - G12
     - Spare clusters and taps. The staggered 18 um grid gives about 31 clusters (38 on 1.4) over the smaller
       core. Points over columns B and C move to the channel or to a strip, whose 12 rows hold a cluster of three rows. Three
       points fall within 3 um of the fence (about 145.7 um at 37.1 and 73.1 um, 146.4 um at 55.1 um) and join it
       with 2.3 um2 each. A fourth at 146.4, 19.08 um stands 0.06 um outside the pull-in margin and stays south of
       the fence. The strips and the channel keep full rows with taps, as on 1.4. The risk is the 7 um spread
       check, since clusters are legalized into a layout that is about 82% full with padding (G5).
     - low
     - None beyond G5. If the spread check fails, place the clusters before the last legalization.
     - First placement: spare log, farthest spare from its cluster point.
   * - G13
     - Clock. The limit of 231.5 ps is the mean insertion over all sinks by the project's own clock script. The
       sign-off's mean port register arrival of 1.4 was 256.4 ps. The plan does not say which is measured, nor
       state the port register skew limit of 44.5 ps. The smaller outline shortens the trunk from the north pin to
       the SRAM clock pins (about 140 um against 154 um), so the tree is expected to meet both.
     - low
     - Name the clock script's mean over all sinks for the 231.5 ps and add the port register skew limit.
     - Clock tree log of the first routed layout, sign-off port register skew.

The findings were taken into the plan and the layout scripts before the first layout run (commit ``1a2c5f0``),
and the layouts of runs K1 to K3 and the release run 67 showed the following (*Compact derivative layout* in
``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Resolution
     - Seen in
   * - G1
     - ``outline_rows 355`` and ``outline_sites 2840`` in ``flow/compact_settings.tcl`` fix the outline, and the
       floorplan log gives the die area. The upper SRAMs stand at y 49.584 um (gap 1.104 um).
     - every K run and run 67: die 156.816 x 98.010 um, 15,369.5 um2, aspect 1.600; floorplan check passes
   * - G2
     - The specification gives 61.5% at the floorplan, about 63% placed and 65% to 67% routed. The floorplan
       check holds the placed layout to 63% within 2 points and the routed layout to 65% within 3 points.
     - runs K1 to K3: 61.5%, 63.2%, 64.4% to 64.5%; ``make compact-floorplan-check``
   * - G3
     - None needed.
     - runs K1 to K3 and 65: DRC clean in the sign-off, no violation at the SRAM pin edges
   * - G4
     - The crossing count was corrected in the plan. The first global route (K1) left one M2 edge over its
       capacity by one track at the seam of columns B and C, at the west pins' height, as the finding foresaw.
       The west pins were spread over every fourth M6 track (31 um of height in place of 15 um); the M6 straps
       were left over the band.
     - run K1: one edge over, 92% at the seam; runs K2 and K3: no overflow, the tightest edge at 91% in the
       channel (K2) and 93% in the lanes (K3)
   * - G5
     - No padding, a target density of 0.75, and columns B and C abutted.
     - runs K1 to K3: placement converged, no overflow in global routing from K2 on
   * - G6
     - None beyond G5.
     - runs K2 and K3: no overflow
   * - G7
     - None for the fence. The ``det_ready`` class stays the closest.
     - run K3 and run 67: setup +12.2 ps from ``det_ready`` into the queue's read pointer; the farthest port
       register bit stood 36.8 um from its pin on K2 (1.4: 41.2 um)
   * - G8
     - None needed. Against the finding's estimate, the residual broadcast lost 18.4 ps of setup; it keeps
       +31.0 ps.
     - run 67: setup at SS +78.6 ps on the coefficient broadcast (1.4: +62.1 ps) and +31.0 ps on the residual
       broadcast (1.4: +49.4 ps) (*Compact derivative layout*)
   * - G9
     - The integration notes give the block's drop and the share left to the top.
     - run K3 and run 67: 1.146% on VDD, 1.169% on VSS (1.4: 1.31%, 1.25%)
   * - G10
     - The specification states which layers are centered and the order of each pair, and the integration notes
       say that a mirrored instance swaps the nets of its supply pins.
     - *ITIC integration notes*, section Release 1.6; the supply pin table generated from the final layout
   * - G11
     - The plan was corrected to about 15.4 um, and after K1 the west pins took every fourth track, 30.9 um
       from 33.5 to 64.4 um.
     - the pin table of the final layout (``doc/generated/compact_pins.rst``)
   * - G12
     - None beyond G5. The spread check passed without a change to the cluster placement.
     - run K2: 33 clusters with 1.36% of the cells; run 67: 33 clusters, 1.35%, every cell within 19.0 um of
       each type, the farthest spare 2.52 um from its cluster's center
   * - G13
     - The specification names the own clock script's mean over all sinks for the 231.5 ps and the port register
       skew limit of 44.5 ps, and ``make clock-check`` measures both at SS, TT and FF.
     - run K1: 233.7 ps, a miss; runs K2 and K3: 222.4 ps and 223.6 ps, port register skew 16.3 ps at SS
