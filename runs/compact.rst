Compact derivative layout
=========================

Runs K1 to K3 lay out release 1.6, the 1.3 function of release 1.4 at 889 ps in the outline of *ITIC
specification*, section Compact floorplan (release 1.6): a core of 153.360 x 95.850 um (355 rows of 2,840 sites)
and a die of 156.816 x 98.010 um, 15,369.5 um2 against 18,756 um2 in 1.4, 18.1% less. Each run goes from the
1.4 synthesis through ``make compact-final compact-views`` with four threads, and each was judged at global
placement and global routing from the congestion report, the placement density and the worst path of each class
before it went on to detailed routing. Timing is at SS, 0.63 V, 100 C with 5% OCV; the sign-off figures are those
of ``signoff run signoff/itic_compact.toml``, and the clock figures are those of the own clock check
(``make clock-check``) on the extracted parasitics at SS, TT and FF.

Runs
----

K1
~~

K1 is the plan as the floorplan review left it: columns B and C abutted, placement without padding at a target
density of 0.75, and every pin on every second track of its layer, so that the 100 west pins took y 41.2 to
56.7 um.

* Floorplan utilization 61.5%, placed 63.2%, routed 64.4%.
* Global routing ended with one edge over its capacity by one track, on M2 at x 50.2, y 45.6 um, on the seam of
  columns B and C at the west pins' height, and the tightest area (92%) was the same spot.
* The flow went on to detailed routing, which left no violation, and the layout passed a whole sign-off (setup
  +23.4 ps, hold +7.7 ps, standard-cell power 22.005 mW), which took 14.5 minutes; its largest process peaked at
  6.7 GB.
* The own clock check failed: mean ``clk`` insertion at SS was 233.7 ps (216.1 ps to 249.7 ps over the sinks)
  against the 231.5 ps of 1.4. The tree itself was not taken apart; K2, which changed only the west pins, lowered
  the mean by 11.3 ps, so the crowding at the seam is the likely cause.

K1 was not kept: it routed with an overflow before detailed routing and missed the insertion target.

K2
~~

K2 spreads the west pins over every fourth free M6 track (``pin_step_west 4`` in
``flow/compact_settings.tcl``), y 33.5 to 64.4 um, so that the wires cross columns B and C over 31 um of height
instead of 15 um. The east and north pins keep every second track.

* Global routing ended with no overflow. The tightest edge (91%) moved to x 20.5, y 47.9 um, in the channel.
* Whole sign-off: SIGNOFF PASS, setup +15.5 ps, hold +6.4 ps, standard-cell power 21.884 mW.
* Mean ``clk`` insertion at SS 222.4 ps (199.1 ps to 236.6 ps), within 231.5 ps; the own checks passed.
* The spare check found 33 clusters with 1.36% of the cells; scan was stitched into 15 chains of 369 ``clk``
  flops and one of 69 ``pclk`` flops.
* One leaf buffer of the tree, ``clkbuf_leaf_29_clk``, drove only its own wire: every register of its leaf
  captures ``det_ready``, and the flow's ``det_ready`` branches, built after the tree, had taken them all. The
  unit picture refused the layout, since it found a cell of no unit.

K3
~~

K3 is K2 with ``remove_empty_leaves 1``: after the tree is built, ``flow/cts.tcl`` removes a clock leaf buffer
that is left without a load. Nothing else changed.

* Global routing ended with no overflow; the tightest edge (93%) lay at x 80.9, y 49.0 um, in the lanes at the
  west pins' height. Its first pass left 142 tracks over on 137 edges, which the router's congestion iterations
  cleared. The final usage by layer was 14.6% (M2), 27.9% (M3), 24.6% (M4), 16.4% (M5), 21.7% (M6) and 20.1%
  (M7) over the whole core. The flow's routed timing was setup +10.7 ps and hold +8.2 ps.
* The post-route ECO stage found nothing to fix.
* The final DEF hashes to ``493aa45329305519`` and the GDS to ``44d7b84b945337d3``, and two builds from the same
  commit repeated both.
* Whole sign-off with ``--record``: SIGNOFF PASS (29 checks passed), setup +12.2 ps from ``det_ready`` into the
  output queue's read pointer, hold +6.5 ps at FF, standard-cell power 21.789 mW against the goal of 22.53 mW.

K3 is the release layout: the release run 67 rebuilt it from a clean checkout with the same DEF and GDS
checksums, and its sign-off and own checks gave the figures below.

Figures
-------

The 1.4 figures are those of run 56 (sign-off) and of the own checks on its layout, as run 67 rebuilt it. The K3
column holds the figures of run 67, which repeats K3's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.4 (run 56)
     - K1
     - K3
   * - Die (um2)
     - 18,756
     - 15,369.5
     - 15,369.5
   * - Utilization at the floorplan, placed, routed
     - 50.2% routed
     - 61.5%, 63.2%, 64.4%
     - 61.5%, 63.2%, 64.5%
   * - Global routing overflow, tightest edge
     - 0, 85% over column C
     - 1 edge by 1 track, 92% at the B-C seam
     - 0, 93% in the lanes
   * - Setup at SS, functional (sign-off)
     - +13.35 ps
     - +23.4 ps
     - +12.2 ps
   * - Hold at FF, both modes (sign-off)
     - +7.0 ps
     - +7.7 ps
     - +6.5 ps
   * - Hold buffers in the final layout
     - 2,509
     -
     - 1,962
   * - Mean ``clk`` insertion at SS, TT, FF (own)
     - 231.5 ps at SS
     - 233.7 ps at SS
     - 223.6, 163.4, 129.3 ps
   * - ``clk`` insertion over the sinks at SS
     - 218.3 to 241.8 ps
     - 216.1 to 249.7 ps
     - 199.1 to 237.9 ps
   * - Port register skew SS, TT, FF (own, limit 44.5 ps)
     - 12.0 ps at SS (sign-off)
     -
     - 16.3, 11.5, 9.2 ps
   * - Largest clock pin slew SS, TT, FF (own, limit 60 ps)
     - 42.4 ps at TT
     -
     - 58.3, 40.1, 33.0 ps
   * - Standard-cell power, sign-off's measure (goal 22.53 mW)
     - 22.089 mW
     - 22.005 mW
     - 21.789 mW
   * - Standard-cell power, own check at TT (limit 20.09 mW)
     - 19.691 mW
     -
     - 19.392 mW
   * - Placed cells, cell area
     - 44,746, 5,975.1 um2
     -
     - 43,895, 5,907.4 um2
   * - Routed wire length
     - 232,335 um
     -
     - 219,337 um
   * - One neighbor, idle, against full load
     - 56.7%, 5.0%
     -
     - 56.6%, 5.0%
   * - Flops behind clock gates
     - 94.0%
     -
     - 94.0%
   * - LVT, RVT, SLVT share of cells (power breakdown)
     - 46.9%, 36.8%, 16.3%
     -
     - 48.5%, 36.3%, 15.3%
   * - Static IR drop VDD, VSS
     - 1.31%, 1.25%
     -
     - 1.146%, 1.169%

Worst path of each class
------------------------

From ``make path-classes`` on the sign-off's parasitics of run 67, 1.4 against 1.6, slack in ps. The SRAM classes
rest on the typical SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 21 21

   * - Class
     - 1.4 setup at SS
     - 1.6 setup at SS
     - 1.4 hold at FF
     - 1.6 hold at FF
   * - ``det_ready`` into the output stage
     - +13.3
     - +12.2
     - +27.3
     - +27.0
   * - ``det_valid`` and ``det_data`` out
     - +123.4
     - +113.2
     - +52.6
     - +50.3
   * - Sample and neighbor inputs
     - +194.9
     - +194.4
     - +20.1
     - +24.7
   * - Sample and neighbor ready outputs
     - +235.4
     - +247.3
     - +75.4
     - +83.8
   * - SRAM read to capture
     - +391.9
     - +436.0
     - +188.4
     - +184.4
   * - Registers to SRAM inputs
     - +172.8
     - +218.3
     - +23.1
     - +24.6
   * - Coefficient broadcast to the lanes
     - +62.1
     - +78.6
     - +38.1
     - +27.3
   * - Lane trees
     - +45.8
     - +54.8
     - +21.2
     - +23.0
   * - Residual broadcast to the correlator
     - +49.4
     - +31.0
     - +20.3
     - +23.5
   * - Updater
     - +64.6
     - +57.1
     - +25.6
     - +23.1
   * - APB crossing between clk and pclk
     - +132.0
     - +104.0
     - cut
     - cut
   * - APB ports
     - +2127.5
     - +2118.8
     - +12.6
     - +8.1
   * - CLIP count and register
     - +83.0
     - +51.3
     - +25.0
     - +26.5
   * - Every path
     - +13.3
     - +12.2
     - +7.0
     - +6.5

The worst hold path of both layouts is a scan hop inside the output queue, from a storage word to a port register's
scan input (``storage[291]`` to ``det_data[13]`` in 1.6). The residual broadcast lost 18 ps of setup and the CLIP
count 32 ps; both still keep more than 30 ps.

Power
-----

The sign-off prices the full load at 60.794 mW with the SRAMs, of which 21.789 mW are standard cells: clock
3.017 mW, combinational 10.529 mW, sequential 8.243 mW, leakage 0.833 mW (1.4: 22.089 mW; clock 3.177 mW,
combinational 10.661 mW). The own power check at TT gives 19.392 mW at full load, 0.299 mW (1.5%) below 1.4 with
the same synthesized netlist. ``make power-breakdown BREAKDOWN_BUILD=build/compact`` and ``make compact-doc``
write ``doc/generated/compact_power_breakdown.rst``. By group, in mW at TT:

* clock buffers and inverters 2.307 (1.4: 2.464, 379 cells against 370);
* setup repair buffers 1.123 (1.190; 2,219 cells against 2,447);
* hold buffers 0.201 (0.284; 1,962 cells against 2,509);
* the correlator's logic 4.249 (4.241) and the lanes' 3.284 (3.269); flops, clock gates and flop clock pins are
  unchanged.

The saving is in the buffers: the clock buffers' internal power fell by 0.149 mW, and the repair added fewer
buffers.

Clock tree of the compact derivative
------------------------------------

The tree is built from the loads with the options of 1.4, from the ``clk`` pin at x 111.1 um on the north edge
(``build/compact/final/itic_clock_tree.txt``, walked by ``scripts/clock_tree.tcl``). The root buffer stands at
x 110.8, y 63.9 um (1.4: 122.1, 67.6 um). The top gate ``u_work_gate`` stands at x 83.4, y 48.2 um (1.4: 82.4,
54.9 um), the coefficient gate beside it, and the two correlator gates at x 120.8, y 25.5 and 71.4 um. As in 1.4,
most gates gather in a column in the middle of the lanes, beside the top gate: 76 of the 121 stand between x 78
and 90 um (1.4: 74), and their mean lies at 51% of the core's width and 47% of its height (1.4: 51%, 49%). No
trunk of the project's own was tried. What changed is the depth: counting the pin as stage 0,
92 gates sit at stage 6 and none deeper, where 1.4 had 52 at stage 6 and 42 at stage 7. The tree has 368 clock
buffers (1.4: 362). Mean ``clk`` insertion at SS fell from 231.5 ps to 223.6 ps, and the integrator balances the
top's clock to a mean of 246.8 ps at the port registers at SS (sign-off; 1.4: 256.4 ps).

Die and area saving
-------------------

The die is 156.816 x 98.010 um = 15,369.5 um2 against the limit of 15,400 um2 and 18,755.8 um2 in 1.4: 3,386.3 um2
or 18.1% less per instance, 6,772.6 um2 for the SoC's two instances.

Release runs
------------

Run 65, ``make signoff`` on a clean checkout of ``a65ba4c``, rebuilt every layout with its checksums (1.6: DEF
``493aa45329305519``, GDS ``44d7b84b945337d3``, as K3) and gave SIGNOFF PASS for six configurations, ``itic-compact``
among them. It ran three sign-offs at once, and 4 minutes into the third round the kernel ran out of the 47 GB of
memory and killed the CLIP sign-off (a sign-off process of 5.3 GB resident). Two parts had also built the 1.1
synthesized netlist at the same time. ``make signoff`` now builds the 1.1 and 1.3 netlists with the layouts and runs
the sign-off command under a lock, one at a time, with the own checks of one release beside the sign-off of the
next. Run 66 ran so on ``77fea42`` and gave SIGNOFF PASS for six configurations within 62 minutes, the layouts again
with the same checksums. It was stopped before the OVERRUN part, because its log showed that the own power check
printed the full load of 1.4 and 1.6 but held it to no limit. The check now holds both to 20.09 mW, and run 67 on
``1e282bf`` is the release run.
