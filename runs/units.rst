Unit placement
==============

The floorplan placed only the SRAMs, and placement put every other unit where its connections pulled it. On the
release layout, rebuilt unchanged as run 11, ``make unit-boxes`` found the output queue in the south-east corner,
55.5 um west of the ``det_*`` pins, with one port register bit 89.2 um from its pin:

.. code-block:: text

   units: output_queue   3429   524.8   117.6    2.0  164.2   23.4  90.3%   64.9    1.1  171.3   68.6
   units: output_queue reaches 55.5 um (robust box) and 108.3 um (full box) west of the det_* pins
   units: farthest port register bit u_output_queue.det_data[62]$_SDFFE_PP0P_ is 89.2 um from its pin

The specification plans the queue and its port register within about 20 um of the pins. The floorplan now fences
the queue into an east strip 18 um wide, centered on the pins and 2 um off the core edge, which leaves room for
the port buffers. The queue's registers and every unnamed cell that drives only them are members. Three heights
were run to GDS: 60 um (run 12), 40 um (run 13) and 80 um (run 14). Each routed with no overflow left and no
router violation, and each put the queue's 90% box 20.9 um from the pins.

The fence did not give the ``det_ready`` paths more setup margin. Those paths are now bounded by hold at the fast
corner. ``det_ready`` has a minimum input delay of 0 from the mean clock arrival, and its capture registers are
clocked late on purpose (18 ps at SS, about 34 ps at FF), so each path from the pin needs about 50 ps at FF. With
the queue packed at the pins these paths got short, and hold repair put buffers on nets that the setup paths share.
The worst ``det_ready`` path of run 12 carries one:

.. code-block:: text

   20.10  902.24 ^ input4100/Y (BUFx6f_ASAP7_75t_SL)
   39.74 1026.21 v _78257_/Y (OA332x1_ASAP7_75t_SL)
   45.23 1071.44 v hold7492/Y (BUFx4_ASAP7_75t_R)
   19.98 1104.92 ^ _78556_/Y (AO221x1_ASAP7_75t_SL)
          13.13   slack (MET)

Without ``hold7492`` the path would have about 55 ps to spare. The ``det_data`` and ``det_valid`` outputs gained
22 ps and the queue's write paths 25 ps. The block has 531 fewer cells and 4.5% less wire. Run 12 is kept: it
routes, its setup WNS at route is no worse (+13.0 against +12.8 ps), hold improves from +5.8 to +8.7 ps, and its
``det_ready`` slack is within 0.5 ps of run 11. The 40 um strip lost 2 ps of setup, and the 80 um strip spread
the port register further along the edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11, no fence
     - Run 12, 60 um (kept)
     - Run 13, 40 um
     - Run 14, 80 um
   * - Output queue, 90% box from the pins (um)
     - 55.5
     - 20.9
     - 20.9
     - 20.9
   * - Farthest port register bit from its pin (um)
     - 89.2
     - 34.5
     - 28.0
     - 39.7
   * - Setup WNS at placement (ps)
     - +13.8
     - +17.8
     - +33.0
     - +17.1
   * - Setup WNS after the clock tree (ps)
     - +9.2
     - +2.3
     - +3.4
     - +10.9
   * - Setup WNS and TNS at route (ps)
     - +12.8, 0
     - +13.0, 0
     - +10.8, 0
     - +12.7, 0
   * - Hold WNS at route (ps)
     - +5.8
     - +8.7
     - +8.6
     - +6.8
   * - ``det_ready`` setup, hold at FF (ps)
     - +13.6, +29.5
     - +13.1, +18.1
     - +11.2, +20.6
     - +12.0, +20.0
   * - ``det_data`` and ``det_valid`` setup (ps)
     - +39.1
     - +61.7
     - +63.6
     - +54.2
   * - Queue write paths setup (ps)
     - +167.7
     - +193.2
     - +216.7
     - +166.6
   * - Overflow of the first global routes (tracks)
     - 6,096
     - 5,320
     - 3,735
     - 6,033
   * - Wire length after global routing (um)
     - 382,130
     - 364,756
     - 355,624
     - 375,691
   * - Standard cells after routing, hold buffers
     - 44,329, 2,056
     - 43,798, 2,006
     - 43,793, 1,982
     - 44,816, 2,318
   * - Utilization after routing
     - 55.9%
     - 55.7%
     - 55.7%
     - 56.1%

The rows at placement, after the clock tree and at route come from the stage logs. The ``det_ready``, ``det_*``
output and write path figures were read on each final database in a separate timing session, with the route
stage's global-route parasitics. Every run had zero overflow after the router's extra iterations and zero router
violations. Run 12 was built twice and came out the same.

Run 12 was not signed off. Sign-off's slack, electrical, clock and port-register checks, the early sign-off in CI,
equivalence of the placed netlist and the power check were not run on it, so the ``det_ready`` margin at sign-off
(+23.6 ps on run 10) is not known for this layout. The placed checks of CI and the floorplan and scan check pass on
it, with the new checks of the queue's fence. The lanes are not placed as bands and the register file and
sequencer do not form a north strip. Neither was constrained.
