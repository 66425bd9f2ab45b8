Spare cell ECO
==============

Release 1.2 adds spare cells to the routed 1.1 block (``make spare-final``). ``flow/spare_eco.tcl`` removes the
fill from the 1.1 final database, places clusters of 16 spares and two tie cells on a staggered 18 um grid with
every 1.1 cell locked, ties every spare input low, fixes the spares in place as dont_touch and routes only the tie
nets. The flow's post-route ECO stage then times the result in both modes at SS and FF, and fill and GDS follow.
Runs 29 and 30 decided the layout, each in a working copy whose 1.0 and 1.1 stages were those of run 27.

Run 29: grid points projected onto the core edge
------------------------------------------------

The first layout had 43 clusters, 774 cells (1.73% of the placed cells). Grid points beyond the core were
projected onto its edge, and taps counted as cells that need a spare, which kept two clusters in the empty
corners west of the SRAM columns. The spread of a cluster about its point was 6.5 um at most, and the spare check
found no spare in an SRAM halo and every type within 18.7 um of every logic cell. The ECO stage found nothing to
repair:

.. code-block:: text

   spare: 43 clusters, 2 of them added for cells beyond the grid
   spare: 688 spares and 86 ties placed, the farthest 6.5 um from its cluster's point
   eco: before: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance violations
   eco: nothing to fix, the routed database is copied through unchanged

The whole sign-off failed only the frozen check, which names the new flops as changes to the clock tree and the
logic. The configuration now excepts ``spare_c*_sdfh_*`` with those lines:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 227 s
           fail clock_tree: 86 changes: spare_c00_sdfh_0 (added), spare_c00_sdfh_1 (added), ... and 81 more
           fail logic: 86 changes: spare_c00_sdfh_0 (added), spare_c00_sdfh_1 (added), ... and 81 more

It added 774 cells, moved, removed and resized none, and rerouted 148 nets, the 86 tie nets and 62 neighbors.
The views check then failed on one class. The read data port ``apb_prdata[1]`` lost 5.2 ps of setup slack in the
views' timing and 2.9 ps in the sign-off's, which put the two 10.0 ps apart:

.. code-block:: text

   views: FAIL wrapper ss apb_out setup: wrapper 2275.9 ps at apb_prdata[1], flat 2276.4 ps, sign-off 2286.0 ps,
          difference -10.0 ps (within 10 ps)

The cause was the top row of clusters, which stood on the north edge among the APB port buffers. The router had
taken up ``net4228``, from the inverter after the read data register to the port buffer, next to cluster 40 at
(109.7, 107.2), and its load rose from 3.0 to 3.4 fF. Two changes followed. A grid point beyond the core is now
mirrored into it across the edge, which shortens its distance to every cell inside as projecting did, and the top
row stands 1.9 um inside the edge. Only logic cells call for a cluster, so taps and end caps no longer keep one in
an empty corner.

Run 30: mirrored grid
---------------------

The layout has 39 clusters, 702 cells (624 spares and 78 tie cells, 1.57%). ``net4228`` is no longer rerouted,
and ``apb_prdata[1]`` is back at 2281.6 ps in the views. The whole sign-off of ``itic-spare`` passed, 29 checks and
5 not applicable, and the own checks passed on the layout: scan, four-state, power, metrics, views (10 of 10) and
the spare check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 1.1 (run 27)
     - 1.2 (run 30)
   * - Clusters, spare and tie cells
     - none
     - 39, 624 and 78
   * - Placed cells
     - 44,041
     - 44,743
   * - Cell area (um2)
     - 6,445.3
     - 6,535.2
   * - Wire length (um)
     - 284,058
     - 284,540
   * - Cells added, moved, removed, resized
     -
     - 702, 0, 0, 0
   * - Nets rerouted
     -
     - 141 (78 tie nets, 63 neighbors)
   * - Setup at SS, hold at FF (ps)
     - +10.5, +7.5
     - +10.5, +7.6
   * - Sign-off power with the SRAMs (mW)
     - 64.345
     - 64.348
   * - Standard cells at TT, full, one neighbor, idle (mW)
     - 22.317, 12.608, 1.052
     - 22.318, 12.609, 1.053
   * - Spare cells at TT, every workload (mW)
     -
     - 0.00083 (0.004% at full load, 0.079% when idle)
   * - Flops behind clock gates
     - 5,266 of 5,603
     - 5,266 of 5,603, the 78 spare flops apart

Each of the 39 clusters holds the full mix, so the layout has 78 each of INVx1, NAND2x1, NOR2x1, AOI22x1 and
SDFHx1, 39 each of INVx4, BUFx2, BUFx4, OAI22x1, XOR2x1 and XNOR2x1, and 78 TIELOx1. A tie net has at most 21
loads and a half-perimeter of at most 7.7 um. Every type of spare lies within 18.7 um of every logic cell, against
the 25 um asked:

.. code-block:: text

   spare: 44041 placed logic cells, 702 named spare_c*, 6 macros
   spare: reach inv_x4 largest 18.66 um at g_lane\[6\].u_lane.g_neighbor\[1\].tree_e2\[3\]\[12\]$_DFF_P_ (93.23 107.06)
   spare: reach oai22 largest 18.74 um at _75034_ (96.44 31.73)
   spare: PASS 39 clusters, 1.57% of the placed cells, every cell within 25.0 um of each type

``make spare-rerouted`` compares the nets of the 1.1 and 1.2 DEFs. Besides the tie nets the router took up 63
nets whose connections did not change, two clock leaf nets among them. Two differ only in a patch, and the changed
wiring of each of the other 61 passes within 1.1 um of a spare or tie cell, so the router took them up where the
tie nets' wiring met theirs:

.. code-block:: text

   rerouted: 78 nets added, 0 of them not named as new nets
   rerouted: 0 nets removed, 0 with other connections
   rerouted: 63 nets with the same connections routed again
   rerouted: 2 of them differ only in their patches
   rerouted: the changed wiring of each of the other 61 passes within 1.1 um of one of the 702 added cells,
             clknet_leaf_4__06000_ the farthest

The 63 nets, as ``python3 scripts/rerouted_nets.py build/clip/final/itic.def build/spare/final/itic.def --list
100`` names them:

.. code-block:: text

   _00708_ _00895_ _00943_ _01146_ _01540_ _01542_ _02109_ _02841_ _03180_ _03378_ _03470_ _03488_ _03535_
   _03596_ _03632_ _04679_ _05518_ _05549_ _05948_ _07006_ _07093_ _08335_ _11775_ _13465_ _13524_ _29194_
   _31017_ _31931_ _33613_ _35268_ _35659_ _35982_ _36023_ _36637_ _37318_ _37411_ _37768_ _39437_ _39439_
   _44387_ _44448_ _47023_ clknet_leaf_4__06000_ clknet_leaf_9_clk net1449 net149 net1611 net1831 net1865
   net2107 net2233 net28 net3309 net360 net3774 net40 net4465 net4536 net4608 net4618 net561 net63 net801

The worst path of each class (``make spare-path-classes``) moved by 0.3 ps at most. The table gives the classes
that moved; every other class read the same as in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Class
     - Check
     - 1.1 (ps)
     - 1.2 (ps)
   * - Residual broadcast to the correlator
     - setup
     - 54.4
     - 54.3
   * - Updater
     - setup
     - 69.8
     - 69.6
   * - CLIP count and register
     - setup
     - 46.5
     - 46.2
   * - ``det_ready`` into the output stage
     - hold
     - 17.7
     - 17.6
   * - ``det_valid`` and ``det_data`` out
     - hold
     - 50.4
     - 50.5
   * - Sample and neighbor inputs
     - hold
     - 16.6
     - 16.5
   * - SRAM read to capture (estimate)
     - hold
     - 193.1
     - 193.0
   * - Every path, both modes
     - hold
     - 7.5
     - 7.6

No timing repair ran, and the 1.1 cells kept their sizes, so the 1.2 goals hold resizes at 0. Not checked: the
spare flops' own timing once they are used, which depends on the fix, and the routing of a fix to a spare.

Run 31: release 1.2 from a clean checkout
-----------------------------------------

``make signoff`` on a clean checkout of ``a31a732`` rebuilt 1.0 and 1.1, added the spares and signed off the three
configurations under the release bars in 85 minutes, with exit status 0. The 1.0, 1.1 and 1.2 DEFs had the
checksums of runs 27, 27 and 30 (``58b81f8f98b1116b``, ``2ddb4dc2374fd6dd``, ``2d7ed7abdb8aa5a2``), and every
figure of ``itic-spare`` equalled run 30's, which the record check compared:

.. code-block:: text

   SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itic-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clip-mutants: PASS 9 of 9 mutants caught
   SIGNOFF PASS itic-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views-check: 10 passed, 0 failed
   own-checks: 5 passed, 0 failed
   spare: PASS 39 clusters, 1.57% of the placed cells, every cell within 25.0 um of each type

The goals of ``itic-spare`` read 702 cells added (at most 702), 0 moved, removed and resized, and 141 nets
rerouted (at most 141). The worst path of each class, the power figures and the spare check's table were those of
run 30, and ``make spare-port-slacks`` gave 1.4 ps as the largest change of a port group's worst slack against
1.1 (``nbr_ready`` and ``nbr_valid`` at TT). The GDS files of runs 30 and 31 differ in their bytes, and KLayout's
``strmcmp`` found no difference between them in cells or shapes.
