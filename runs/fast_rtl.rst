RTL of the 1.25 GHz speed grade
===============================

Run 57 laid out the 1.3 sources at 800 ps with the 1.4 settings. After the flow's repair, 380 endpoints still
missed setup at SS (WNS -48.7 ps in the ECO stage). The worst paths ran from ``det_ready`` into the output queue,
and the datapath had six more classes within a few picoseconds of zero, several of them inside a unit where no
path class looks:

.. code-block:: text

   det_ready -> u_output_queue.det_data[43]                                   -48.9
   u_sample_buffer.tag_e1[8] -> g_lane[2].u_lane.g_neighbor[1].tree_e2[0][4]  -15.2
   u_correlator.g_neighbor[0].bits[14] -> g_tap[5].sum_e6[11]                 -27.5
   u_coef_bank.g_neighbor[0].partial[1] -> u_coef_bank.neighbor_total[15]     -24.8

Most of these paths end in a carry chain of full-adder cells, which synthesis builds where its estimate shows
time to spare. The estimate does not see the wires of the broadcasts or the repair's buffers. The fix was
therefore to take logic levels out of each path rather than to rely on faster adders. ``det_ready`` passed
through the queue's head selection, its read pointer and its count, so only a change of structure could help
there.

Runs 58 and 59 are the sources of ``eco/fast.patch`` laid out with the same flow. The changes are given in
*ITIC specification*, section 1.25 GHz speed grade. Run 58 has the skid register, the early coefficient sums in
the lanes, the three-stage ``SH_k`` adds, the registered window selects, the paired residuals, the per-tap
first-word flag, the updater stage and the registered CLIP count. Run 59 adds the equality of neighboring
window bits to the correlator's broadcast register and keeps the output stage's next and held words as nets.
Synthesis had merged the port's empty state into the ``det_ready`` select, which put an OR gate and a weak
complex gate on the path.

Results
-------

Setup at SS in functional mode, with parasitics extracted after the ECO stage, in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path class
     - Run 57
     - Run 58
     - Run 59
   * - ``det_ready`` into the output stage
     - -48.9
     - -2.5
     - -0.1
   * - ``det_valid`` and ``det_data`` out
     - +31.1
     - +43.3
     - +55.4
   * - Sample and neighbor inputs
     - +102.2
     - +94.6
     - +99.0
   * - Coefficient broadcast to the lanes
     - -10.3
     - +54.9
     - +35.5
   * - Lane trees
     - +10.4
     - +60.6
     - +30.2
   * - Residual broadcast to the correlator
     - -10.8
     - +94.0
     - +83.4
   * - Updater
     - -1.5
     - +95.4
     - +71.7
   * - CLIP count and register
     - +22.6
     - +149.2
     - +86.1
   * - APB crossing between clk and pclk
     - +70.2
     - +100.4
     - +91.5

The worst paths inside units, where no class looks:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoints
     - Run 57
     - Run 58
     - Run 59
   * - Tree 1 (``tree_e2``)
     - -15.2
     - +44.5
     - +29.0
   * - Correlator sums (``sum_e6``)
     - -27.5
     - +19.3
     - +24.5
   * - Accumulators
     - -5.6
     - +56.4
     - +22.3
   * - Coefficient sums (``partial``, ``neighbor_total``)
     - -24.8
     - +35.7
     - +27.7
   * - ``det_ready`` to ``skid_valid``, ``port_valid`` (``credit_return`` in run 57)
     - -38.2
     - +11.8
     - +18.2

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run 57
     - Run 58
     - Run 59
   * - ECO stage, setup WNS func SS after repair (ps)
     - -48.7
     - -1.4
     - +0.1
   * - ECO stage, failing setup endpoints after repair
     - 380
     - 12
     - 0
   * - Hold WNS func FF, extracted (ps)
     - +8.7
     - +7.3
     - +6.4
   * - Synthesized cells, registers
     - 39,474, 5,604
     - 40,498, 6,076
     - 40,415, 6,126
   * - Placed components
     - 48,886
     - 49,416
     - 49,454
   * - Stage reached
     - ECO (failed)
     - ECO (failed)
     - GDS

The testbench gives ``latency_cycles 5`` and ``pass_cycles 533`` at TAPS 20 on the patched sources, against 5 and
532 for 1.3.

What runs 58 and 59 left
------------------------

``det_ready`` still misses by 0.1 ps in run 59. Its worst path is short now: the port buffer, an inverter, an
AND gate, one buffer to 44 loads and the AND-OR at the port register. Hold repair at FF, however, has put a
delay cell of 32 ps in front of that register's D pin:

.. code-block:: text

     25.9  875.2 v input4112/Y (BUFx2_ASAP7_75t_L)
     11.7  886.9 ^ _46657_/Y (INVx1_ASAP7_75t_SL)
     21.4  908.4 ^ _78156_/Y (AND2x4_ASAP7_75t_SL)
     24.6  933.0 ^ rebuffer1671/Y (BUFx12f_ASAP7_75t_SL)
     27.2  960.1 ^ _78646_/Y (AO32x1_ASAP7_75t_SL)
     32.1  992.2 ^ hold5983/Y (HB1xp67_ASAP7_75t_R)

The ``det_ready`` capture registers sit on a clock branch about 18 ps after the mean (*Clock tree for the port
registers and SRAMs*), which the 1.3 path needed for setup. That offset now costs hold on the shortened path.
The branch offset is a setting of the clock tree stage, which this change did not touch.

The correlator sums (+24.5 ps), the accumulators (+22.3 ps), the coefficient sums (+27.7 ps) and tree 1
(+29.0 ps) pass but lie under the aim of 40 ps. Between runs 58 and 59 several of these moved by 20 to 35 ps with
no change to their logic, which is the spread of this layout from one netlist to the next.

``test=apb`` fails in the sign-off's bench runs on these sources (15 of 16 runs pass). The bench pauses its
background CLIP reader four clk cycles after the last word of a segment is accepted, before it times its own
reads. In 1.3 at 800 ps the pause came at 29,350,800 ps with the reader's access already under way, and the run
passes. On these sources the segment ends 45.6 ns later, the pause comes at 29,396,400 ps with the read due but
not started, and the count of segment 9 is never read:

.. code-block:: text

   [35217089] ERROR segment 9: CLIP was not read while it held the count 1660
   [35217089] CLIP read after 13 of 14 segments, 0 cleared by rst_n before a read

Every word on ``det_data`` and every SRAM read of that run match the model. Because sign-off runs coverage and
mutants only on a bench that passes with no mutant on, neither could be judged on these sources, and both stay
unchecked until the bench's race is mended:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 531 s
   ERROR mutants      0 of 1 items passed, 777 s
           error run: with no mutant on, run test=apb,seed=6 of itic_tb does not pass on the RTL as Yosys reads it

Runs 61 to 63
-------------

The updater's stage was the only change that cost a cycle, and the one that moved the segment ends of
``test=apb`` against ``pclk``. It was taken out of the patch. On those sources all 13 runs of the bench at 800 ps
pass in the simulator (the configuration's 12 and the one-neighbor and idle workloads), with ``pass_cycles 532``
and ``latency_cycles 5``, exactly the 1.3 figures.

Runs 61 and 62 laid these sources out side by side, with the ``det_ready`` capture branch at 18 ps after the mean
(run 61, the flow's setting) and at 8 ps (run 62, a settings file outside the repository). Both passed the ECO
stage and reached GDS, and both passed the sign-off's slack and electrical checks:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off ``--only slack,electrical``)
     - Run 61, 18 ps
     - Run 62, 8 ps
   * - Setup WNS at SS, functional mode (ps)
     - +14.0
     - +18.3
   * - Hold WNS at FF (ps)
     - +8.1
     - +4.9
   * - ECO stage, setup WNS func SS (ps)
     - +11.2 (after repair)
     - +15.5 (nothing to repair)

Run 61 keeps the flow's setting and leaves more hold margin, so it is the grade's layout. Run 63 is the whole
sign-off of ``itic-fast`` on it with ``--record``: SIGNOFF PASS, 29 checks passed and 5 not applicable. The worst
path of each class at SS, from the sign-off's parasitics (``make fast-path-classes``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Path class
     - Run 57 (1.3)
     - Run 63
   * - ``det_ready`` into the output stage
     - -48.9
     - +14.0
   * - ``det_valid`` and ``det_data`` out
     - +31.1
     - +51.8
   * - Sample and neighbor inputs
     - +102.2
     - +114.7
   * - Coefficient broadcast to the lanes
     - -10.3
     - +43.3
   * - Lane trees
     - +10.4
     - +43.1
   * - Residual broadcast to the correlator
     - -10.8
     - +99.5
   * - Updater
     - -1.5
     - +57.4
   * - CLIP count and register
     - +22.6
     - +102.4
   * - APB crossing between clk and pclk
     - +70.2
     - +75.2

Run 57's figures come from the ECO stage's own extraction, those of run 63 from the sign-off's. Hold at FF is
+8.1 ps at a scan hop in the output queue, and +9.5 ps on ``det_ready``.

The race of ``test=apb`` stays in the bench: its background CLIP reader can still be paused before it reads a
count, wherever a segment end falls close enough to the pause. It is listed as a weakness of the 1.3 testbench,
which the grade may not change.

Run 64
------

Run 64 is ``make signoff`` from a clean checkout of ``e54ae7c``, 179 minutes, exit status 0. It rebuilt 1.0 to
1.4 with the DEF and GDS checksums of run 56 and built 1.5 with those of run 61 (DEF ``46dc6ccc6976c2c5``, GDS
``906472cb9701dab5``). Every sign-off figure of ``itic-fast`` equals the one that run 63 recorded, and its record
check passed. Own checks passed 5 of 5 on all six layouts, the 1.4 views check among them, and the spare check on
1.2 to 1.5. The control mutants counted by the design's own bench alone were 19 of 20 (run 63: 20 of 20 with the
bound bench counted as well).
