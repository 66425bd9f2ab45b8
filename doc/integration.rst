ITIC integration notes
======================

ITIC is one hardened block, ``itic``, placed once for each actuator. The sector buffer's DMA connects to its west
edge and the detector input to its east edge. APB, the interrupt, scan, the clocks and the resets are on the north
edge. Ports, registers and reset behavior are specified in *ITIC interface*, and the hand-off views are listed in
*ITIC release notes*.

Release 1.1 adds the CLIP register at offset 0x014 (*ITIC interface*) by a functional ECO on the routed 1.0
block. Pins, pin order, outline, supply pins, keep-outs and the clock tree's cells and places are those of 1.0, and
the block gains 39 flops on existing clock leaves. You integrate 1.1 from the views in ``build/clip/views``
(*ITIC release notes*). Its timing differs from that of 1.0 by a few picoseconds.

Release 1.2 adds spare cells to the routed 1.1 block (section Spare cells) and changes nothing else that you
integrate: the pins, outline, supply pins, keep-outs, clock tree and function are those of 1.1. You integrate 1.2
from the views in ``build/spare/views``. ``make spare-port-slacks`` compares the sign-off's worst slack of each
port group in each mode at SS, TT and FF: in run 31 none moved by more than 1.4 ps against 1.1, so the port
figures of these notes hold for 1.2.

Release 1.3 adds OVERRUN, bit 2 of IRQ, to the routed 1.2 block by a metal-only change that takes nine of the
spares into use (section OVERRUN ECO). You integrate 1.3 from the views in ``build/overrun/views``.

Release 1.4 is the 1.3 function laid out afresh with less power, at the same pins, pin order, outline, SRAM places,
supply pins and keep-outs (section Release 1.4). Its timing and clock insertion differ from 1.3, so you integrate
it from the views in ``build/power/views`` and balance its clock anew.

Release 1.5 is the 1.25 GHz grade of 1.4, release 1.6 the compact derivative with an outline of its own, and
release 1.7 is 1.6 with the input handshake mended, at the outline, pins and supply pins of 1.6 (sections Release
1.5, Release 1.6 and Release 1.7).

The tables of pins, supply straps, obstructions and clock insertion are generated from the final layout and its
views by ``make doc-figures``, which you run after ``make final views`` (for 1.1, ``make clip-views`` and ``make
doc-figures BUILD=build/clip``). Each generated table names the checksum of the DEF that it was made from. The
committed tables come from the 1.1 layout, whose DEF had the same checksum in runs 23, 26 and 27 of the table of
runs.
The other figures of these notes are those of release 1.1 in its release run, run 27, unless they name 1.0. The
ECO added 39 sinks to the ``clk`` tree and changed the worst port slacks of 1.0 (run 21) by 1.1 ps at most.


Pins
----

.. include:: generated/pins.rst

Pins sit on every second routing track of their layer and skip the tracks under the block's straps. Each pin shape
is 0.2 um deep from the die edge. On the north edge the order from west to east is ``scan_in``, ``scan_en``, APB,
``clk``, ``rst_n``, ``pclk``, ``presetn``, ``irq`` and ``scan_out``. Buses are placed in bit order.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Period
     - Notes
   * - ``clk``
     - 889 ps, 5 ns in scan shift
     - all logic except the pclk side of the APB bridge
   * - ``pclk``
     - 5 ns in both modes
     - asynchronous to ``clk``

The insertion delay below runs from the clock pin to the clock pins of the flops. It is timed from an ideal edge at
the pin, with the parasitics of the SPEF views and no derate. The pin load is the clock pin capacitance of the
Liberty view of each corner.

.. include:: generated/clocks.rst

The Liberty views also carry the insertion, as minimum and maximum clock tree path arcs against the input
transition. Balance your tree against the mean arrival, because the port budgets count from it. Section Reading
the views at the top gives the reference registers that the budgets count from.

In run 27 the sign-off, which extracts the parasitics itself and drives each clock pin through a
``BUFx2_ASAP7_75t_R``, measured a mean arrival of 267.3 ps for ``clk`` and 75.6 ps for ``pclk`` at SS (1.0:
267.2 ps and 75.6 ps).

``irq`` is a level from a flop in the clk domain. Synchronize it if your interrupt controller runs on another
clock.


Port budgets
------------

A budget is the delay that your side may spend, counted from the mean clock arrival at the block's registers. That
arrival is the arrival at the block's clock pin plus the mean insertion above. The minimum delay outside is 0 ps
for all ports, so data must not change before that mean arrival. The block was timed with a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output, with 5% OCV.

The slacks are the worst of each group in run 27, read from the sign-off's timing tables of the functional mode (the
scan ports from those of the shift mode). These tables keep the worst path of each endpoint. Setup is given at SS
and hold at FF, the worse corner for all groups.

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 16 28

   * - Group
     - Budget
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
     - Worst setup path
   * - ``det_*``
     - 578 ps each way
     - 10.5
     - 17.7
     - ``det_ready`` to the port register
   * - ``smp_*``
     - 400 ps each way
     - 165.4
     - 16.6
     - ``smp_ready`` out
   * - ``nbr_*``
     - 400 ps each way
     - 217.0
     - 17.5
     - ``nbr_ready`` out
   * - ``apb_*``
     - 2.5 ns each way
     - 2,111.8
     - 11.4
     - ``apb_penable`` to the held address
   * - ``irq``
     - 445 ps out
     - 241.5
     - 68.0
     - ``irq`` out
   * - ``scan_in``, ``scan_out``
     - 2.5 ns each way, shift mode
     - 2,181.9
     - 13.7
     - ``scan_out[0]`` out

The registers on port paths lie within 18.8 ps of the mean arrival at SS, inside the specification's window of
30 ps. The sign-off holds them to 44.5 ps, 5% of the period.

The detector sits across the die and shares its input with the live read path, so the top has no retiming flop
on ``det_*``. The 578 ps cover the wire across the die and the detector's input selection and setup. If you add a
retiming flop, the output latency grows by one cycle for each flop, and the retry sequencer must count it against
its limit of 8 cycles (the block uses 5).


Reading the views at the top
----------------------------

The Liberty views model the block as one cell whose arcs count from its clock pin, with the block's clock tree
inside them. Their ``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest early and the latest late
arrival of any register (at zero input transition, 242 and 296 ps at SS and 139 and 168 ps at FF), not the mean, so
they are no reference for the port budgets.

The block's sign-off offsets every port delay by the arrival of one register near the mean, which the written SDC
names with ``-reference_pin``. It takes that register's late arrival in setup and its early arrival in hold, on
inputs and outputs alike. When you time the block from its views with the clock at its pin, add those arrivals to
the budgets as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constraint at the block's pins
     - Value
   * - Input delay, ``-max``
     - budget + late arrival
   * - Input delay, ``-min``
     - early arrival
   * - Output delay, ``-max``
     - budget - late arrival
   * - Output delay, ``-min``
     - minus the early arrival

The Liberty figures above and the arrivals below come from the 1.1 views that ``make clip-views`` wrote in run
27. The 1.0 views name other reference registers, whose arrivals differ by 1.1 ps at most. The arrivals include the
``BUFx2_ASAP7_75t_R`` that the block's timing assumes at each clock pin. Each view's own figures are written to
``build/clip/views/itic_MODE_CORNER.figures`` (``build/views`` for 1.0).

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 15 15

   * - Corner
     - Clock
     - Reference register
     - Early (ps)
     - Late (ps)
   * - SS
     - ``clk``
     - ``g_lane[4].u_lane.g_neighbor[1].tree_e2[3][8]``
     - 247.1
     - 289.0
   * - SS
     - ``pclk``
     - ``u_apb_bridge.apb_prdata[12]``
     - 69.7
     - 81.4
   * - FF
     - ``clk``
     - ``u_fill.smp_write_data[39]``
     - 144.3
     - 165.7
   * - FF
     - ``pclk``
     - ``u_apb_bridge.held_wdata[4]``
     - 39.2
     - 45.3

Mark the clocks propagated even where no tree lies between the clock port and the block. With an ideal clock,
OpenROAD takes the model's own clock tree delays off the arcs, which moves the reference to the earliest or the
latest register. In a trial on the views of run 15 timed so, with the bare budgets and without derates,
``det_ready`` read 33 ps more setup slack and 67 ps more hold slack at SS than the sign-off gave. Apply the chip's
5% derates, because the model's clock to output arcs are nominal while its setup and hold checks already carry the
block's derates. ``make views-check`` times the views so in a one-instance wrapper and compares every budgeted port
with the flat timing of the routed block and each port class with the block's sign-off. In run 27 the 1.1 views
gave every class 0.6 to 9.9 ps less setup slack than the sign-off, and a hold slack from equal to 7.1 ps more
(``irq`` at SS).


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 20 ns
     - resets the clk domain, the coefficients included, and is also seen by the pclk side
   * - ``presetn``
     - 20 ns
     - resets the pclk side of the APB bridge only

Both resets are asserted asynchronously and released through three-flop synchronizers inside. Both clocks must run
while either reset is low, because the resets act synchronously. The 20 ns cover four pclk cycles, which the pclk
side needs to see a ``rst_n`` pulse. The resets need no order, and either may be released first. A port stops
taking transfers after the third edge of its clock that samples its reset low, and takes the first transfer again at
the fifth edge after the release. *ITIC interface*, section Resets, gives each edge. After ``rst_n`` the
coefficients are 0 and SECTOR.START is 1, so firmware must seed the coefficients again, and the DMA must restart
with the first word of a segment. The specification and the interface give the same lengths and edges.


Scan
----

In shift mode hold ``scan_en`` at 1 and run both clocks at 5 ns. ``scan_en`` also opens all clock gates through
its test enable. Hold it at 0 in functional mode. The chain lengths below are those of the scan check of the 1.3
layout in run 36. The 1.1 ECO stitched each of its 39 flops into a clk chain (in 1.0, chains 0, 1, 3, 4, 6, 7, 9,
10, 12 and 13 held 366 flops and chains 2, 5, 8, 11 and 14 held 367), 1.2 kept the chains of 1.1, and the 1.3 ECO
took the OVERRUN flop into chain 3.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Chains
     - Clock
     - Flops
     - Shifted out
   * - 0
     - ``clk``
     - 368
     - the bits shifted in
   * - 1, 2 and 4 to 14
     - ``clk``
     - 369
     - their complement
   * - 3
     - ``clk``
     - 370
     - the bits shifted in
   * - 15
     - ``pclk``
     - 69
     - their complement

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have an inverting output, so a chain of odd
length returns the complement of what was shifted in. One load of the longest chain takes 1.850 us at 5 ns. No
chain mixes clocks. If you join chains of different clocks at the top, place a lockup latch between them.


Power grid and keep-outs
------------------------

The block's supply pins are its straps on M8 and M9, and your grid connects to them there.

.. include:: generated/supply.rst

The block routes signals on M2 to M7 and its grid on M1, M2 and M5 to M9. M8 and M9 over the block are kept for
your power. The LEF view obstructs the layers below.

.. include:: generated/obstructions.rst

Because the view obstructs M8 and M9 over the whole outline, a router that honors the obstruction will not take
your straps across the block. Place your M8 and M9 straps over the block on the block's pins, with the widths and
centers in the supply table, or connect to the pins from outside the outline.

The static IR drop of the block was analyzed in run 27 at TT (0.70 V) with ideal sources on all M9 straps and
64.3 mW in all. Of that, 39.0 mW is SRAM power, each SRAM taken at the power of its typical view with the
testbench's activity plus the specification's 4 mW (256x64) or 2 mW (256x32). The drop therefore rests on the SRAM
views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Block's drop
     - Limit
     - Left for the top
   * - ``VDD``
     - 1.34% (9.37 mV)
     - 3%
     - 1.66%
   * - ``VSS``
     - 1.30% (9.10 mV)
     - 3%
     - 1.70%

The drops of the levels add. If the chip holds 3% per rail from its supply to the cells, your drop to the block's
M9 pins must stay within the remainder.


Power
-----

The three workloads are defined in *ITIC specification*, section Power. The standard-cell figures are from the
power check of the 1.1 layout in run 27, at TT with the testbench's activity on the routed netlist. They do not
count glitches. The SRAM figure is the specification's 4 mW for each 256x64 and 2 mW for each 256x32 at full rate,
20 mW for the six.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Workload
     - Standard cells at TT (mW)
     - SRAMs (mW)
     - Total (mW)
   * - Full load
     - 22.317
     - 20.0, estimate
     - 42.3, estimate
   * - One neighbor
     - 12.608
     - 20.0, estimate
     - 32.6, estimate
   * - Idle
     - 1.052
     - 20.0, estimate
     - 21.1, estimate

The SRAM figure is kept at full rate in all three workloads. A one-neighbor pass makes the same SRAM reads and fill
writes as full load, because each neighbor word holds the bits of both neighbors. In idle no SRAM is accessed, but
the SRAM clocks pass no clock gate, and the typical-only views cannot separate clock, leakage and access power. Their
figure hardly moves between the workloads (18.943 mW at full load and 18.929 mW idle in the same power check), so
the full-rate figure is kept as a bound. The idle total is therefore pessimistic.


Spare cells
-----------

Release 1.2 adds spare cells to the routed 1.1 block, so that a later fix can be made by changing metal and vias
alone. The spares connect only to their own tie cells and the supply, so the function, the pins and the cells of
the clock tree are those of 1.1. *ITIC specification*, section Spare cells, derives the mix and the grid.

Each cluster holds the cells below, all LVT. Every spare input is tied low through a tie cell of its cluster, and
every output is left open. Each spare is fixed in place and marked dont_touch.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 26 20

   * - Type
     - Cell
     - Count
     - Inputs, tied low
     - Output, open
   * - ``inv_x1``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - A
     - Y
   * - ``inv_x4``
     - ``INVx4_ASAP7_75t_L``
     - 1
     - A
     - Y
   * - ``buf_x2``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - A
     - Y
   * - ``buf_x4``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - A
     - Y
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - A, B
     - Y
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - A, B
     - Y
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 2
     - A1, A2, B1, B2
     - Y
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - A1, A2, B1, B2
     - Y
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - A, B
     - Y
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - A, B
     - Y
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - CLK, D, SE, SI
     - QN
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - 2
     -
     - L, drives a tie net

A spare is named ``spare_cNN_TYPE_K``, where ``NN`` is the number of its cluster and ``K`` counts the cells of one
type within the cluster from 0, so ``spare_c07_nand2_1`` is the second NAND2x1 of cluster 07. The tie cells are
``spare_cNN_tielo_K``, and each drives the tie net ``spare_cNN_tie_K``, which holds about half of the cluster's 37
inputs.

The clusters stand on a staggered grid over the standard-cell area, with rows 18 um apart, clusters 36 um apart
within a row, and every second row offset by 18 um. They are placed wherever standard cells are, including the
output queue's fence, whose clusters are members of the fence, and the channel between SRAM columns A and B. No
cluster stands in an SRAM halo. Every placed standard cell has a spare of each type within 25 um, measured between
cell centers as the sum of the x and y distances. The tie cells are not counted in this rule. In the 1.2 layout
the largest such distance is 18.7 um.

The 78 spare flops are in no scan chain, so the chains and their lengths are those of 1.1 (section Scan). The
spares draw leakage alone, 0.8 uW at TT in every workload of the own power check, which is 0.004% of the
standard-cell power at full load.

.. figure:: spares.png
   :width: 100%

   Spare clusters over the layout, with the cells shaded by unit.

``make spare-check`` checks the spares of the final layout, and ``make spare-doc`` copies its table here. It gives
the center, cells, spread and region of each cluster, and for each type the largest distance from a placed cell to
its nearest spare.

.. include:: generated/spare_clusters.rst

Layers
~~~~~~

The table below lists every layer of the block's GDS. It is generated from the GDS by ``make gds-layers``, and its
first line names the GDS and its checksum.

.. include:: generated/gds_layers.rst

In this block a metal-only change alters M2 to M7 and the vias V1 to V6, and no other layer. A new connection runs
on M2 to M7 with vias V2 to V6, and it reaches a spare's pins, which lie on M1 inside the cell, through V1. M1 is a
metal mask but stays as it is, because the cells draw their pins and inner wiring on it and the rows have their
rails on it, and the router draws no signal on it. V7, M8 and M9 carry the power grid only and stay too. The pin
and label shapes of every layer stay, so the block's pins do not move. The base layers of the table are left as
they are: wells, implants and threshold layers, fins and active, gate and gate cut, local interconnect, V0 and the
cell boundary.

Two layers are markers that the flow writes and that form no mask: the block outline (DIEAREA) and the box of
the output queue's fence (REGIONS). The GDS merge picks the fence layer's number itself, so the number would move
if the layout gained a placement blockage, and ``make gds-layers`` fails on a layer that it cannot name. Remove
both markers before you merge the block if your layer map gives their numbers another use.

Using a spare
~~~~~~~~~~~~~

To make a fix with spares:

#. Take the spares from the cluster nearest to the logic that you change. The cluster table gives the centers.
#. Remove the connection of each input that the fix uses from its tie net. The tie cell and its net stay, because
   they still tie the cluster's other inputs.
#. Join the pins by new metal and vias on the layers named above.
#. Clock a spare flop from the nearest leaf net of the clock tree of the domain that it joins: a free-running
   ``clk`` leaf, a gated ``clk`` leaf of the unit whose registers it joins, or a ``pclk`` leaf. Stitch it into the
   nearest scan chain of that clock by taking it between two flops of the chain, so that the first flop's QN drives
   its SI and its QN drives the SI of the second. Join its SE to the chain's scan enable net. The chain grows by one
   flop, so what it shifts out turns from the bits shifted in to their complement or back (section Scan).
#. Update the netlist, extract the parasitics again, and time both modes at SS and FF.
#. Leave every spare dont_touch until it is used.


OVERRUN ECO (release 1.3)
-------------------------

Release 1.3 adds OVERRUN, bit 2 of IRQ (*ITIC interface*), to the routed 1.2 block by a metal-only change. Nine
spares of release 1.2 take the logic, and no cell is added, removed, moved or resized. The pins, outline, supply
pins, keep-outs and the cells of the clock tree are those of 1.2, and the OVERRUN flop joins the clock leaf
``clknet_leaf_18_clk`` and scan chain 3. You integrate 1.3 from the views in ``build/overrun/views``.

The spares in use are listed below with every pin's net. The table is generated from the 1.3 final database by
the spare check (``make overrun-doc``). The flop stores OVERRUN true, so its QN carries ``~overrun``, and an
inverter gives the true value. *ITIC specification*, section OVERRUN flag, gives the function of each gate.

.. include:: generated/overrun_spares.rst

Each cluster gave at most one spare of a type and keeps one of every type, so every logic cell still has a spare
of each type within 25 um among the 693 spare and tie cells left, the nearest at 18.7 um at most. Cluster 35 has
given one of its two flops, one inverter, one AOI22 and one NAND2, cluster 30 one NAND2, one NOR2, one AOI22 and
one inverter, and cluster 28 one AOI22.

The OVERRUN flop stands between ``ctrl_nbr_en[0]`` and ``ctrl_nbr_en[1]`` in chain 3, which grows from 369 to 370
flops. What that chain shifts out is therefore the complement of what it gave in 1.2 (section Scan). The flop
takes its scan enable from ``net255``, the scan enable net of its neighbors.

The masks that change from 1.2 are listed below. ``make mask-list`` compares every layer of the 1.3 GDS with the
1.2 GDS and fails where a base or marker layer, a pin or label shape, or M1 inside a cell differs.

.. include:: generated/mask_list.rst

The router rerouted only the nets whose pins changed. The clock leaf that the flop joins, and the two leaves that
the spare ECO of release 1.2 rerouted, have these flop counts, spreads of clock arrival and worst clock slews at
the sign-off corners, from the sign-off parasitics of each release (``make overrun-leaves``):

.. include:: generated/overrun_leaves.rst


Release 1.4
-----------

Release 1.4 drops in where 1.3 stood: the sign-off holds its ports, pins, pin order and outline to the 1.3 final
DEF, and the function is that of 1.3. Everything inside is new: the netlist, the placement, the clock tree, the
scan chains and the spare clusters. The picture shows the 1.4 clock tree, each connection coloured by the level of
its driver, from the clock pins at the north edge through the two levels of clock gates to the leaves
(``make power-pictures``).

.. image:: clock_tree.png

The clock reaches the registers about 11 ps earlier than in 1.3. The sign-off measured these mean arrivals of the
registers from the clock pin, each pin driven by a ``BUFx2_ASAP7_75t_R`` (run 53 for 1.4, run 36 for 1.3):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - 1.3 (ps)
     - 1.4 (ps)
     - Change (ps)
   * - ``clk``
     - SS
     - 267.3
     - 256.4
     - -10.9
   * - ``clk``
     - TT
     - 195.7
     - 184.2
     - -11.5
   * - ``clk``
     - FF
     - 154.9
     - 143.6
     - -11.3
   * - ``pclk``
     - SS
     - 75.6
     - 80.6
     - +5.0
   * - ``pclk``
     - TT
     - 54.5
     - 57.5
     - +3.0
   * - ``pclk``
     - FF
     - 42.4
     - 44.5
     - +2.1

The Liberty model of 1.4 states a ``clk`` insertion of 208.7 to 334.5 ps at SS over its input transitions (1.3:
241.8 to 369.6 ps) and 120.8 to 201.4 ps at FF (1.3: 139.3 to 216.0 ps). The reference registers of the written SDC
change too. The 1.4 views name them in
``build/power/views/itic_MODE_CORNER.figures``, and section Reading the views at the top says how to use them.

The worst slack of each port group in the sign-off of each release (``make power-port-slacks``, ports of one
interface joined, since the two layouts share no netlist):

.. include:: generated/power_port_slacks.rst

The Liberty views of both releases at SS and FF, group by group, with the clock insertion that each model states
as its minimum and maximum clock tree path (``make lib-ports``):

.. include:: generated/lib_ports.rst

The views check reads the 1.4 views back as a macro in a wrapper. As first written (run 56), the Liberty model was
up to 16.7 ps more pessimistic at SS than the flat timing of the views on the hold of ``smp_data``, ``apb_psel``
and ``apb_penable``, because the layout tool shortened the early arc of a gate whose inputs share one net and the
sign-off does not. The views are now written with the model timed as the sign-off times the block (run 60), and
the model agrees with the flat timing within 1.1 ps on every port. Take the 1.4 views of release 1.5's run, not
those of run 56.

The spare clusters of 1.2 are placed with the 1.4 design: 38 clusters of 16 spares and two tie cells, with the
mix, ties, grid and 25 um reach of section Spare cells. The spare check writes their table to
``build/power/checks/spare/clusters.rst``. The 16 scan chains are stitched afresh, 15 of 369 flops on ``clk`` and
one of 69 on ``pclk``, and the 76 spare flops are in none.

The standard-cell power of the three workloads, from the own power check at TT (run 56 for 1.4, run 36 for 1.3):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Workload
     - 1.3 (mW)
     - 1.4 (mW)
   * - Full load
     - 22.320
     - 19.691
   * - One neighbor
     - 12.610
     - 11.174
   * - Idle
     - 1.055
     - 0.990


Release 1.7
-----------

Release 1.7 is release 1.6 with the input handshake mended, laid out afresh by the scripts of 1.6 in its outline.
The outline, the pins and their places, and the M8 and M9 supply straps are those of 1.6: the sign-off holds the
ports, pins, pin order and outline to the 1.6 final DEF, and the two final DEFs of run 68 have the same pins and
straps. The top keeps its 1.6 floorplan, grid and routing to the block, and takes three things anew: the views in
``build/handshake/views`` after ``make handshake-views``, the clock balance against the insertion below, and the
input handshake.

The sample and neighbor inputs now take a word at its first offer while the slot can take it, so the DMA may drop
valid between offers (*ITIC interface*, section Segments and slots). With 1.0 to 1.6 it must hold valid on each
input until the word is taken. ``smp_valid`` and ``nbr_valid`` now also reach their ready flops, which raises the
largest setup of the neighbor pins in the Liberty model from 44 to 158 ps at SS, and that of the sample pins from 61
to 71 ps. The worst of these paths in the worst-path report of run 68 is ``nbr_valid`` into ``u_fill.nbr_ready``,
with 83.8 ps to spare at SS inside the 400 ps budget.

.. image:: handshake_layout.png

.. image:: handshake_clock_tree.png

The sign-off measured these mean arrivals of the port registers from the clock pin, each pin driven by a
``BUFx2_ASAP7_75t_R`` (run 67 for 1.6, run 68 for 1.7):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - 1.6 (ps)
     - 1.7 (ps)
     - Change (ps)
   * - ``clk``
     - SS
     - 246.8
     - 240.4
     - -6.4
   * - ``clk``
     - TT
     - 177.1
     - 173.7
     - -3.4
   * - ``clk``
     - FF
     - 138.0
     - 136.3
     - -1.7
   * - ``pclk``
     - SS
     - 72.3
     - 76.5
     - +4.2
   * - ``pclk``
     - TT
     - 52.1
     - 54.9
     - +2.8
   * - ``pclk``
     - FF
     - 40.7
     - 42.7
     - +2.0

Over every ``clk`` sink the mean insertion is 226.3 ps at SS, from 207.9 to 242.5 ps (own clock check, run 68).
The port registers lie within 19.3 ps of their mean at SS, and the largest clock-pin slew is 56.4 ps at SS, 38.5 ps
at TT and 31.5 ps at FF. The static drop at the block's M9 pins is 1.146% on VDD and 1.197% on VSS, so your grid
may take 1.80% to the pins if the chip holds the whole drop to 3% at a cell. The standard-cell power of the three
workloads at TT is 19.507 mW at full load, 11.036 mW for one neighbor and 0.993 mW idle (own power check, run 68).

The Liberty views of 1.6 and 1.7 at SS and FF, group by group (``make handshake-lib-ports``):

.. include:: generated/handshake_lib_ports.rst

Release 1.6
-----------

Release 1.6 is a compact derivative of 1.4 for the SoC's cost-reduced variant: the 1.3 function at 889 ps,
synthesized from the 1.3 sources as 1.4 is, in an outline 18.1% smaller. The top's floorplan changes for it. You must change four things:
the outline of the instance, the places of the pins, the supply pins that your grid lands on, and the clock tree
that you balance against the block's insertion. The ports, the edge that each one sits on and their order along
it are those of 1.4, which the sign-off holds to the 1.4 final DEF, so the channels and the order of your routes
to the block stay. Every port budget, the registers, the interrupt and the port protocol are those of 1.4.

The views are in ``build/compact/views`` after ``make compact-views``, written and read back as those of 1.4. The
pictures show the routed units and the clock tree (``make compact-pictures``).

.. image:: compact_layout.png

.. image:: compact_clock_tree.png

Outline and pins
~~~~~~~~~~~~~~~~

The die measures 156.816 x 98.010 um (15,369.5 um2, aspect 1.600; 1.4: 173.232 x 108.270 um, 18,755.8 um2). The
core is 153.360 x 95.850 um, 1.728 um inside the west and east edges and 1.080 um inside the north and south
edges, as in 1.4. The LEF abstract has the die's size and obstructs every layer, as in 1.4.

The 100 sample and neighbor pins are on the west edge on M6, on every fourth free track from y 33.5 to 64.4 um.
The 66 detector pins are on the east edge on M4, from y 45.9 to 52.1 um. The 119 APB, interrupt, scan, clock and
reset pins are on the north edge on M5, from x 100.7 to 113.1 um. The pin table below is generated from the final
layout and its LEF by ``scripts/pin_table.py`` (``make compact-pin-table``), which also checks every port's edge and
order against the 1.4 final DEF.

.. include:: generated/compact_pins.rst

Supply pins
~~~~~~~~~~~

The supply pins are the M8 and M9 straps of the table above: five VDD and five VSS straps on M8, seven of each on
M9, 1.6 um wide at a pitch of 21.6 um, each pair VSS then VDD from the south or west, 3.2 um apart. The patterns
stand 0.8 um south and west of the core's center (the room before the first strap is 1.6 um smaller than after the
last). A mirrored instance therefore puts each pin at the die width (or height) less its x (or y), which neither
lands on the other net's pin nor on its own: place your grid from the pin places of the orientation you use.

Static IR drop
~~~~~~~~~~~~~~

The sign-off's static drop, fed at the block's M9 pins with ideal supplies and the SRAMs at the locked 4 and 2 mW,
is 1.146% on VDD (8.02 mV, at sample SRAM 0) and 1.169% on VSS (8.18 mV, at sample SRAM 2), against 1.31% and
1.25% in 1.4 (run 67 and run 56). If the chip holds the whole drop to 3% at a cell, your grid may take 1.83% to
the block's M9 pins (1.4: 1.69%).

Clock insertion
~~~~~~~~~~~~~~~

The sign-off measured these mean arrivals of the port registers from the clock pin, each pin driven by a
``BUFx2_ASAP7_75t_R`` (run 56 for 1.4, run 67 for 1.6):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - 1.4 (ps)
     - 1.6 (ps)
     - Change (ps)
   * - ``clk``
     - SS
     - 256.4
     - 246.8
     - -9.6
   * - ``clk``
     - TT
     - 184.2
     - 177.1
     - -7.1
   * - ``clk``
     - FF
     - 143.6
     - 138.0
     - -5.6
   * - ``pclk``
     - SS
     - 80.6
     - 72.3
     - -8.3
   * - ``pclk``
     - TT
     - 57.5
     - 52.1
     - -5.4
   * - ``pclk``
     - FF
     - 44.5
     - 40.7
     - -3.8

Over every ``clk`` sink the mean insertion is 223.6 ps at SS, 163.4 ps at TT and 129.3 ps at FF, from 199.1 to
237.9 ps at SS (own clock check, run 67; 1.4: 231.5 ps at SS). The port registers lie within 16.3 ps of their
mean at SS (limit 44.5 ps), and the largest clock-pin slew is 58.3 ps at SS, 40.1 ps at TT and 33.0 ps at FF. The
Liberty model of 1.6 states a ``clk`` insertion of 191.0 to 314.2 ps at SS over its input transitions (1.4: 208.7
to 334.5 ps) and 113.8 to 191.2 ps at FF (1.4: 120.8 to 201.4 ps).

The tree is built from its loads from the ``clk`` pin at x 111.1 um on the north edge. Its root buffer stands at
x 110.8, y 63.9 um. The 121 clock gates keep their two levels. The top gate ``u_work_gate`` stands at x 83.4,
y 48.2 um, in the lanes, and as in 1.4 most gates gather in a column beside it: 76 of the 121 stand between x 78
and 90 um.
Counting the pin as stage 0, 92 gates sit at stage 6 and none deeper (1.4: 52 at stage 6 and 42 at stage 7). The tree has 368 clock buffers (1.4: 362) (``build/compact/final/itic_clock_tree.txt``).

Port timing
~~~~~~~~~~~

The worst slack of each port group in the sign-off of each release, 1.4 before and 1.6 after
(``make compact-port-slacks``). The sample inputs gain 23 ps of setup and the neighbor inputs lose 17 ps:

.. include:: generated/compact_port_slacks.rst

The Liberty views of 1.4 and 1.6 at SS and FF, group by group (``make compact-lib-ports``):

.. include:: generated/compact_lib_ports.rst

Spares, scan and power
~~~~~~~~~~~~~~~~~~~~~~

The spare clusters are placed with the design: 33 clusters of 16 spares and two tie cells, 1.35% of the placed
cells, every cell within 19.0 um of a spare of each type (limit 25 um). The 16 scan chains are stitched afresh,
15 of 369 flops on ``clk`` and one of 69 on ``pclk``, and the 66 spare flops are in none.

The standard-cell power of the three workloads, from the own power check at TT (run 56 for 1.4, run 67 for 1.6):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Workload
     - 1.4 (mW)
     - 1.6 (mW)
   * - Full load
     - 19.691
     - 19.392
   * - One neighbor
     - 11.174
     - 10.982
   * - Idle
     - 0.990
     - 0.961

Release 1.5
-----------

Release 1.5 is the 1.25 GHz speed grade of 1.4: the 1.3 function at 800 ps, with the ports, pins, pin order and
outline of 1.4, which the sign-off holds to the 1.4 final DEF. The top keeps its floorplan and its routing to the
block. You must change two things: clock ``clk`` at 800 ps, and balance your tree against the grade's insertion,
below. Every port budget keeps its picoseconds (section Port budgets), so only the block's own share of each
``clk`` path shrinks. The registers, the interrupt and the port protocol are those of 1.3. The queue behind
``det_data`` holds 13 words (12 in 1.4) and a credit returns when its word leaves storage, so under long
``det_ready`` stalls the block may free a fill slot, and raise ``smp_ready`` or ``nbr_ready``, a few cycles
earlier than 1.4 does.

The views are in ``build/fast/views`` after ``make fast-views``, written and read back as those of 1.4. The
picture shows the grade's clock tree (``make fast-pictures``).

.. image:: fast_clock_tree.png

The sign-off measured these mean arrivals of the port registers from the clock pin, each pin driven by a
``BUFx2_ASAP7_75t_R`` (run 53 for 1.4, runs 63 and 64 for 1.5, which gave the same figures):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - 1.4 (ps)
     - 1.5 (ps)
     - Change (ps)
   * - ``clk``
     - SS
     - 256.4
     - 246.1
     - -10.3
   * - ``clk``
     - TT
     - 184.2
     - 176.8
     - -7.4
   * - ``clk``
     - FF
     - 143.6
     - 138.0
     - -5.6
   * - ``pclk``
     - SS
     - 80.6
     - 73.4
     - -7.2
   * - ``pclk``
     - TT
     - 57.5
     - 52.7
     - -4.8
   * - ``pclk``
     - FF
     - 44.5
     - 41.0
     - -3.5

The Liberty model of 1.5 states a ``clk`` insertion of 204.6 to 319.7 ps at SS over its input transitions (1.4:
208.7 to 334.5 ps) and 113.7 to 190.7 ps at FF (1.4: 120.8 to 201.4 ps). The port registers lie within 18.6 ps of
the mean arrival at SS (limit 40 ps), and the largest clock-pin slew is 38.7 ps at TT.

The worst slack of each port group, 1.4 against 1.5, from the sign-off of each (``make fast-port-slacks``). The
sample, neighbor and interrupt groups lose 80 to 94 ps of setup, about the 89 ps that the period lost. The detector
group keeps its setup slack, because the ``det_ready`` path was rebuilt, and its hold slack at FF falls from 27.3
to 9.5 ps:

.. include:: generated/fast_port_slacks.rst

The Liberty views of 1.4 and 1.5 at SS and FF, group by group (``make fast-lib-ports``):

.. include:: generated/fast_lib_ports.rst

The spare clusters are placed with the design as in 1.4: 37 clusters of 16 spares and two tie cells, 1.46% of the
placed cells, every cell within 25 um of a spare of each type (``build/fast/checks/spare/clusters.rst``). The 16
scan chains are stitched afresh, 15 of 395 or 396 flops on ``clk`` and one of 69 on ``pclk``.

The standard-cell power of the three workloads, from the own power check at TT (run 56 for 1.4 at 889 ps, run 63's
layout for 1.5 at 800 ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Workload
     - 1.4 (mW)
     - 1.5 (mW)
   * - Full load
     - 19.691
     - 21.959
   * - One neighbor
     - 11.174
     - 12.663
   * - Idle
     - 0.990
     - 1.034

The SRAMs' full-rate power in the drop analysis is scaled to 1.25 GHz, 4.45 and 2.23 mW. The sign-off's static
drop is 1.46% (VDD) and 1.40% (VSS) of the supply.


Typical-only SRAM views
-----------------------

The kit gives the two SRAMs a typical Liberty view only, which stands in at SS and FF. These figures rest on it and
are estimates:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - How it depends on the SRAM views
   * - SRAM timing
     - Every path into or out of an SRAM is timed with the typical view, derated by 10% each way. This includes the
       SRAM setup and hold checks and the read paths in the block's Liberty views.
   * - SRAM power
     - The SRAM column and the totals of the power table.
   * - IR drop
     - The SRAM instances carry 39.0 mW of the 64.3 mW in the drop analysis.

When real SRAM views are available, the block must be timed and its drop analyzed again before these figures hold.
