Post-route ECO stage
====================

The routing stage repairs timing against global routes and used to hand the layout straight to fill, so no stage
timed the routed layout with extracted parasitics. A miss that only extraction shows would first appear at
sign-off. The global-route estimate is also far from the extracted figure. On the current design the routing
stage reports +12.8 ps of setup at SS, extraction gives +21.5 ps and the sign-off +23.6 ps.

What the stage does
-------------------

``make eco`` runs ``flow/eco.tcl`` between routing and fill, and ``make final`` goes through it. The stage extracts
the routed layout and times the functional and shift modes at SS and FF in one session, each mode with its own
constraints and each corner with its own copy of the parasitics. The constraints are the sign-off's: 5% OCV on
cells and nets, 10% on the SRAMs, 27 ps of setup and 8 ps of hold uncertainty, and ``scan_en`` held by case
analysis in each mode. The slew and capacitance limits are counted with ``scan_en`` free, because the sign-off
checks them on the scan enable net too, which the case analysis of either mode hides from the timer.

When nothing fails, the routed database is copied through unchanged and the log says so. Otherwise the stage
repairs slew and capacitance, sizes the cells of the failing setup paths, adds buffers where sizing was not
enough, and repairs hold. Every cell that kept its master and place is locked while the new and resized cells
are legalized. The wires of each net whose pins changed or moved are destroyed and routed again incrementally.
The layout is then extracted and timed again and written like the other stages. The stage exits with an error
when a setup, hold, slew or capacitance violation or a routing violation remains, so ``make final`` stops there.
Worst paths before and after, per mode and corner, are in ``setup_before.rpt``, ``hold_before.rpt`` and their
``_after`` twins in ``build/eco/``.

Runs
----

Runs A to D are runs 16 to 19 of the table of runs. All four used commit ``e725bf1`` with the uncommitted ECO stage and Makefile changes, at 4 threads. Two
switches of the clock tree and routing stages gave layouts to repair, and both default to on:

* ``READY_CLOCK_BRANCHES=0`` leaves the ``det_ready`` capture registers on their leaves (*Clock tree for the port
  registers and SRAMs*).
* ``REPAIR_AFTER_TREE=0`` leaves out the setup and hold repair of the clock tree and routing stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
   * - Build folder under ``/var/cache/itic-eco/``
     - ``build``
     - ``build-noready``
     - ``build-norepair``
     - ``build-norepair-noready``
   * - Switches at 0
     - none
     - ``READY_CLOCK_BRANCHES``
     - ``REPAIR_AFTER_TREE``
     - both
   * - Setup WNS, func SS, before and after (ps)
     - +21.5, copied through
     - +3.8, copied through
     - +1.1, +1.1
     - -10.9, -6.5
   * - Setup TNS, func SS, before and after (ps)
     - 0
     - 0
     - 0, 0
     - -338.3, -142.9
   * - Hold WNS, FF, before and after (ps)
     - +6.4
     - +6.1
     - -31.9, +5.9
     - -29.7, +7.1
   * - Hold TNS, FF, before and after (ps)
     - 0
     - 0
     - -6,120.6, 0
     - -5,580.0, 0
   * - Failing endpoints before, setup and hold
     - 0, 0
     - 0, 0
     - 0, 497
     - 67, 463
   * - Slew violations before
     - 0
     - 0
     - 51
     - 49
   * - Violations after
     - none
     - none
     - none
     - 47 setup endpoints
   * - Cells added, resized, moved
     -
     -
     - 1,154, 58, 0
     - 1,196, 215, 0
   * - Nets routed again
     -
     -
     - 2,192
     - 2,630
   * - Stage time (s)
     - 11 to 14
     - 11 to 14
     - 31 to 36
     - 37 to 59
   * - Stage exit
     - 0
     - 0
     - 0
     - 1

The whole flow in A, ``make clean`` and then ``make final FLOW_THREADS=4``, took 2.5 to 3 minutes, of which the
ECO stage took 11 to 14 s. Times vary with the load of the machine, and the last runs gave the same layouts, bit
for bit, as the first. In C and D the router's own violations (33 and 67 after its first pass) fell to none, and
its report is empty. No cell other than a new or resized one moved.

.. code-block:: text

   eco: before, func ff: setup WNS 115.0 ps, TNS 0.0 ps, hold WNS -31.9 ps, TNS -6120.6 ps
   eco: before: 0 setup and 497 hold endpoints fail, 51 slew and 0 capacitance violations
   eco: 1154 cells added, 58 resized, 0 moved, 0 removed, 2192 nets to route again
   eco: after, func ff: setup WNS 114.9 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
   eco: after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance violations

In C the worst hold path before the repair ran from ``u_fill.smp_write_data[1]`` into the SRAM
``u_sample_buffer.g_sram[2]`` (-31.9 ps at FF), and after it from ``u_window.g_neighbor[0].history[10]`` to
``prefix[10]`` (+5.9 ps). The hold repair also pads endpoints that meet hold narrowly, which is why it ends some
6 ps past a margin of 0 with 1,154 buffers for 497 failing endpoints.

Agreement with the sign-off
---------------------------

``signoff run signoff/itic.toml --only slack,electrical`` ran on the final DEF of A, B and C, and passed on each.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - A, stage
     - A, sign-off
     - B, stage
     - B, sign-off
     - C, stage
     - C, sign-off
   * - Setup WNS, func SS
     - +21.5
     - +23.6
     - +3.8
     - +5.2
     - +1.1
     - +4.7
   * - Hold WNS, FF, both modes
     - +6.4
     - +6.4
     - +6.1
     - +5.9
     - +5.9
     - +5.3
   * - Setup WNS, shift SS
     - +153.8
     - +167.2
     - +108.4
     - +120.4
     - +128.3
     - +136.8

The stage is 1.4 to 3.6 ps pessimistic on functional setup and up to 0.6 ps optimistic on hold. The worst shift
path is the 889 ps bound on the APB read data from ``held_address`` to ``resp_rdata``. There the stage is 8 to
14 ps pessimistic, and its extraction gives slightly larger loads (5.45 against 5.31 fF on the first net of that
path). The sign-off figures of A equal those of the release sign-off.

The first version of the stage counted slew with ``scan_en`` under case analysis and found nothing in C. The
sign-off then failed its electrical check on 27 pins of the scan enable net at SS (worst 437 ps at
``g_lane[2].u_lane.g_neighbor[0].tree_e3[9]`` SE, against 320 ps). With ``scan_en`` free the stage counted 51
and repaired them by resizing four cells and adding two buffers, and the sign-off passed.

Why D still fails
-----------------

After the repair all failing endpoints start at ``det_ready`` (46 of 46 in a one-corner check of the repaired
layout, and 48 of 52 before it). The two setup passes resized 55 cells and added 64 buffers, which took the
worst path from -10.9 to -6.5 ps. The path runs from the port buffer through nine cells, all of them SLVT
already, and the layout tool's repair judged further steps not worth their area. The cause is the clock and
not the logic. Without their branches the capture registers are clocked early, which the clock tree stage
mends. D thus shows the stage's exit on a failure, and ``make`` deleted ``build/eco/itic.odb`` as with any
failed stage.

B shows that, with the repair of the later stages, the layout without the branches now meets setup (+5.2 ps at
the sign-off). The branches give the ``det_ready`` paths some 18 ps more.

Not checked
-----------

* The sign-off ran only its slack and electrical groups on these layouts. DRC, LVS, routing, clocks and the port
  window were not run on B, C or D.
* The stage's exit on router violations was never triggered, and the router never stopped on a pin without
  access.
* Equivalence of the repaired netlists with the RTL was not run. The repair keeps the logic (no pin swaps, gate
  copies or buffer removal), but this is not proven.
* The hold margin of the repair is 0, and the stage was up to 0.6 ps optimistic on hold. A repaired endpoint
  could thus miss at the sign-off by that much. In C the repair's own padding of some 6 ps covered it.
