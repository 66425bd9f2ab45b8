OVERRUN ECO
===========

Release 1.3 adds OVERRUN, bit 2 of IRQ, to the routed 1.2 block as a metal-only change (``make overrun-final``).
``flow/overrun_eco.tcl`` finds the nets of the change by query on the 1.2 final database, takes nine of the 1.2
spares, frees only the inputs that it uses from their tie nets, joins the pins and routes only the touched nets,
with the fill in place. The flow's post-route ECO stage then times the result in both modes at SS and FF, with
``ECO_METAL_ONLY`` set, so that it stops where a repair would change a cell. Runs 32 to 35 decided the layout, each
in a working copy whose 1.0, 1.1 and 1.2 stages were those of run 31 (DEF checksums 58b81f8f98b1116b,
2ddb4dc2374fd6dd and 2d7ed7abdb8aa5a2).

The script found these nets:

.. code-block:: text

   overrun: seg_done is _08310_
   overrun: pending is _47098_
   overrun: rst_n is net2193
   overrun: rst is net2173
   overrun: write_irq_n is _47097_
   overrun: write_n is _05527_
   overrun: valid_n is _06205_
   overrun: select_irq_n is _06844_
   overrun: valid is net3576
   overrun: wdata2_n is _00575_
   overrun: leaf is clknet_leaf_18_clk

Run 32: the IRQ term ORed at the read data's D pin
--------------------------------------------------

The first mapping ORed ``IRQ read & overrun`` into the D pin of ``resp_rdata[2]`` with an AOI22 and an inverter.
The spares came from clusters 35, 28 and 30, the flop joined chain 3 between ``ctrl_nbr_en[0]`` and
``ctrl_nbr_en[1]``, and the router left no violation after three passes. The ECO stage then stopped on one setup
endpoint at SS, in both modes:

.. code-block:: text

   eco: before, func ss: setup WNS -15.7 ps, TNS -15.7 ps, hold WNS 25.8 ps, TNS 0.0 ps
   eco: FAIL the metal-only change leaves violations, and a repair would change cells

The path is the APB read, from a held address register on ``pclk`` to the read data register, bounded by a maximum
delay of one clk period. Before the ECO it reached ``clip_eco_212``, the AO21 of release 1.1, at 804 ps, and the
two spares added 69 ps:

.. code-block:: text

   56.49  804.00 ^ clip_eco_212/Y (AO21x1_ASAP7_75t_R)
   33.82  837.82 v spare_c30_aoi22_1/Y (AOI22x1_ASAP7_75t_L)
   34.80  872.62 ^ spare_c30_inv_x1_1/Y (INVx1_ASAP7_75t_L)
    1.15  873.76 ^ u_regfile.resp_rdata[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          -15.74   slack (VIOLATED)

The AO21's OR input carries this late path, and its AND term is the CLIP read of count bit 2, whose decode is
ready early. The IRQ term now joins the AND term: the AOI22 takes the two AND inputs and the IRQ read, and its
inverter drives both AND inputs of the AO21, whose OR input keeps its wire. Bit 2 of the read data is the same
function, as the sign-off's equivalence later showed.

Run 33: the IRQ term in the AND term
------------------------------------

The same spares were taken, and the ECO stage found nothing to repair and copied the routed database through:

.. code-block:: text

   eco: before, func ss: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 25.8 ps, TNS 0.0 ps
   eco: before, func ff: setup WNS 123.0 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps
   eco: before, shift ss: setup WNS 64.8 ps, TNS 0.0 ps, hold WNS 25.8 ps, TNS 0.0 ps
   eco: before, shift ff: setup WNS 445.9 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps
   eco: before: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance violations

The fill stage placed no filler, and the DEF holds the 108,760 components of 1.2. A sign-off of the layout, logic,
timing and deck groups passed all but the frozen check, which names the spare flop that joined the tree:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 227 s
           fail clock_tree: 1 changes: spare_c35_sdfh_1 (was on spare_c35_tielo_1.L, is on clkbuf_leaf_18_clk.Y)
   PASS  equiv        6 of 6 items passed, 231 s

The spare check passed on the layout and named the spares in use:

.. code-block:: text

   spare: in use spare_c28_aoi22_1 (AOI22x1_ASAP7_75t_L) drives overrun_eco_next from A1 net2173, A2 net2173,
          B1 overrun_eco_overrun_set_n, B2 overrun_eco_overrun_keep_n
   spare: in use spare_c30_aoi22_1 (AOI22x1_ASAP7_75t_L) drives overrun_eco_rdata2_term_n from A1 overrun_eco_irq_read,
          A2 overrun_eco_overrun, B1 clip_eco_049, B2 clip_eco_047
   spare: in use spare_c30_inv_x1_1 (INVx1_ASAP7_75t_L) drives overrun_eco_rdata2_term from A overrun_eco_rdata2_term_n
   spare: in use spare_c30_nand2_1 (NAND2x1_ASAP7_75t_L) drives overrun_eco_read_valid_n from A net3576, B _05527_
   spare: in use spare_c30_nor2_0 (NOR2x1_ASAP7_75t_L) drives overrun_eco_irq_read from A _06844_,
          B overrun_eco_read_valid_n
   spare: in use spare_c35_aoi22_1 (AOI22x1_ASAP7_75t_L) drives overrun_eco_overrun_keep_n from A1 overrun_eco_overrun,
          A2 _47097_, B1 overrun_eco_overrun, B2 _00575_
   spare: in use spare_c35_inv_x1_1 (INVx1_ASAP7_75t_L) drives overrun_eco_overrun from A overrun_eco_overrun_n
   spare: in use spare_c35_nand2_0 (NAND2x1_ASAP7_75t_L) drives overrun_eco_overrun_set_n from A _08310_, B _47098_
   spare: in use spare_c35_sdfh_1 (SDFHx1_ASAP7_75t_L) drives overrun_eco_overrun_n from CLK clknet_leaf_18_clk,
          D overrun_eco_next, SE net255, SI _04682_
   spare: 9 spares in use, 693 spare and tie cells left
   spare: PASS 39 clusters, 1.57% of the placed cells, every cell within 25.0 um of each type

No cluster gave its last spare of a type, so no logic cell lost a type within 25 um. Over the spares left, the
largest distance from a logic cell to each type is 18.2 to 18.7 um, as in 1.2. The configuration now excepts the
flop with the frozen check's line. The figures gave 0 cells added, removed, moved or resized
and 27 nets rerouted, which the goal takes as its bound. ``make overrun-rerouted`` lists them: the 9 new nets, and
18 nets whose pins changed (the 10 nets that the change reads, the clock leaf, the scan enable net ``net255``, the
scan link ``_04682_``, and the five tie nets that lost pins). No net with the same pins was routed again, so the
router took up no neighbor and no clock net other than ``clknet_leaf_18_clk``.

Runs 34 and 35: whole sign-off
------------------------------

The whole sign-off of ``itic-overrun`` (run 34) passed every check but the record, for which ``runs/signoff.csv``
had no row yet. Run 35 repeated it with ``--record``, which wrote the rows.

The table compares run 35 with 1.2 in its release run (run 31). Power at TT is from the own power check, which
runs the three workloads on each layout's netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 1.2 (run 31)
     - 1.3 (run 35)
   * - Spares in use, spare and tie cells left
     - none, 702
     - 9, 693
   * - Placed cells, cell area (um2)
     - 44,743, 6,535.2
     - 44,743, 6,535.2
   * - Wire length (um)
     - 284,536
     - 284,799
   * - Cells added, moved, removed, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 27 (9 new, 18 with changed pins, no neighbor)
   * - Frozen against the 1.2 DEF
     -
     - ports, pins, pin order, outline, placement and base layers unchanged, the clock tree but the OVERRUN flop
   * - Setup at SS, hold at FF (ps)
     - +10.5, +7.6
     - +10.35, +7.6
   * - Sign-off power with the SRAMs (mW)
     - 64.348
     - 64.351
   * - Standard cells at TT, full, one neighbor, idle (mW)
     - 22.318, 12.609, 1.053
     - 22.320, 12.610, 1.055
   * - Unused spare cells at TT, every workload (mW)
     - 0.00083
     - 0.00082
   * - Flops behind clock gates
     - 5,266 of 5,603
     - 5,266 of 5,604 (the OVERRUN flop is on a free-running leaf)
   * - Scan chains
     - 16, clk chains 368 or 369 flops
     - chain 3 from 369 to 370 flops with the OVERRUN flop
   * - Masks that differ from 1.2
     -
     - M2 to M7 and V1 to V6

The mask list (``make mask-list``) compared the 47 layers of the two GDS files and found these differences, all on
metal and via layers, and the same cell placements:

.. code-block:: text

   masks: 47 layers compared in 64 s with 4 threads, new masks: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0,
          M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0
   masks: PASS

The clock leaf that the flop joins gained one flop and 1.0 ps of worst slew at SS, and its arrival spread grew
from 1.6 to 1.8 ps. The two leaves that the spare ECO of 1.2 rerouted changed by 0.1 ps at most against 1.1, and
1.3 did not touch them. Flop count, arrival spread and worst clock slew at each sign-off corner, from each
release's sign-off parasitics (``make overrun-leaves``):

.. include:: ../doc/generated/overrun_leaves.rst

The worst path of each class (``make overrun-path-classes``) moved by 0.4 ps at most. The table gives the classes
that moved, against 1.2 in run 31. The worst path into ``resp_rdata[2]`` is not the worst of its class, which
stays on ``resp_rdata[0]``.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Class
     - Check
     - 1.2 (ps)
     - 1.3 (ps)
   * - ``det_ready`` into the output stage
     - setup
     - 10.5
     - 10.3
   * - ``det_ready`` into the output stage
     - hold
     - 17.6
     - 17.7
   * - ``det_valid`` and ``det_data`` out
     - setup, hold
     - 111.2, 50.5
     - 111.4, 50.4
   * - Sample and neighbor inputs
     - setup, hold
     - 218.9, 16.5
     - 218.8, 16.6
   * - Registers to SRAM inputs (estimate)
     - setup
     - 288.6
     - 289.0
   * - Lane trees
     - setup
     - 49.5
     - 49.3
   * - Residual broadcast to the correlator
     - hold
     - 18.9
     - 18.8
   * - APB crossing between clk and pclk
     - setup
     - 78.5
     - 78.8
   * - Scan shift
     - setup
     - 2181.9
     - 2181.2

Not checked: a flat timing of the block in its top, and the ATPG patterns of the grown chain, which the project
does not generate.

Run 36: release 1.3 from a clean checkout
-----------------------------------------

``make signoff`` on a clean checkout of ``1ebf685`` rebuilt 1.0, 1.1 and 1.2, made the OVERRUN ECO and signed off
the four configurations under the release bars in 109 minutes, with exit status 0. The 1.0, 1.1 and 1.2 DEFs had
the checksums of run 31 (``58b81f8f98b1116b``, ``2ddb4dc2374fd6dd``, ``2d7ed7abdb8aa5a2``), the 1.3 DEF had that
of run 35 (``ab6ba4210d955746``), and every figure of ``itic-overrun`` equalled run 35's, which the record check
compared:

.. code-block:: text

   SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itic-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clip-mutants: PASS 9 of 9 mutants caught
   SIGNOFF PASS itic-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   overrun: 9 spares joined, 27 nets routed again, 0 cells added
   eco: before: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance violations
   SIGNOFF PASS itic-overrun: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan: chain 3 changed by +1 flops, from 369 to 370, with 1 spare flops in use
   views-check: 10 passed, 0 failed
   own-checks: 5 passed, 0 failed
   spare: PASS 39 clusters, 1.57% of the placed cells, every cell within 25.0 um of each type
   overrun-mutants: PASS 13 of 13 mutants caught
   masks: 47 layers compared in 71 s with 4 threads, new masks: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0,
          M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0
   masks: PASS

Under the release bars the mutant check counts the design's own bench alone: 30 of 30 mutants and 19 of 20
control mutants caught, as in 1.2.
