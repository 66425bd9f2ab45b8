ITIC release notes
==================

Release 1.7
-----------

Release 1.7 is release 1.6 with the input handshake mended. In 1.0 to 1.6 each ready flop counts every cycle with
ready at 1 as a transfer, so at the last word of a slot ready alternates between 0 and 1 while the sender withholds
that word. A sender that drops valid between offers, and whose offers fall on the cycles with ready at 0, never
has the word taken: the slot is never loaded, and the block stops. A DMA that offers the neighbor words in every
other cycle meets it at word 255 of the first slot. In 1.7 each ready counts only the word taken in its cycle, so
a word offered while its slot can take it is taken at that offer (*ITIC interface*, section Segments and slots).
Streams whose sender holds valid until the transfer, as the interface always allowed, see no change.

Nothing else changes in the function, the registers or the port budgets. The latency stays 5 cycles and the pass
length 532 cycles. The block is synthesized and laid out afresh with the scripts of 1.6, in its outline and at its
pins and supply pins, so the top keeps its 1.6 floorplan and routing. You take the timing views and the netlist
anew and balance the clock against the new insertion (*ITIC integration notes*, section Release 1.7).

Releases 1.0 to 1.6 are not rebuilt and keep the fault. A top that integrates one of them must hold valid on each
input until the word is taken.

What changed:

* ``eco/handshake.patch``, applied after the CLIP and OVERRUN patches, changes ``rtl/itic_fill.sv`` and adds
  ``test=pacing`` to the testbench, which offers each input in every other cycle in both phases with the other at
  full rate, and hung on the 1.3 RTL.
* The sign-off configuration ``signoff/itic_handshake.toml`` (``itic-handshake``) includes the locked limits of
  1.6, holds ports, pins, pin order and outline to the 1.6 final DEF, and plants the old ready into each input
  (``tests/faults``), on which the pacing run must fail.
* ``flow/handshake_settings.tcl`` adds two settings to those of 1.6. The clock tree stage sizes up a clock
  buffer that drives a flop or gate clock pin over 54 ps at SS on placement estimates, and the post-route stage
  repairs setup paths under 8 ps. Run H1 had hung the fill gate on a BUFx2 leaf 62 um away (72.6 ps of slew
  against 60), and run H2 routed ``det_ready`` at +4.9 ps against +5 (*Input handshake mend* in ``runs/``).

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout builds the 1.6 layout and the 1.7 layout and views side by side, runs the
whole sign-off of 1.7 under the release bars with its own checks, and compares the Liberty ports of 1.6 and 1.7.
The 1.6 layout is the start of the frozen pins and outline, and keeps the checksums of run 67. Releases 1.0 to 1.6
and the ECOs of 1.1 to 1.3, with their scripts, patches, sign-off configurations and CI steps, are rebuilt and
checked by ``make signoff`` and ``make ci`` at commit ``1e282bf``. Their scripts stay in the tree, outside the
build and CI of 1.7.

``make handshake-final handshake-views`` builds 1.7 under ``build/handshake``, and ``make handshake-signoff`` signs
it off with its own checks.

Sign-off of 1.7
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``33fc1b0``
   * - Release run
     - run 68, ``make signoff`` from a clean checkout, 26 minutes, exit status 0
   * - Verdict
     - SIGNOFF PASS ``itic-handshake`` with ``--release``, 31 checks passed, 3 not applicable; own checks 5 of 5,
       views included; the spare check, the own clock check (which also failed as it must under impossible
       limits), the floorplan check on the placed and routed layout, and the worst-path report passed
   * - Input handshake
     - ``test=pacing`` passes; the sign-off's two planted faults, the ready of 1.6 in the sample and in the
       neighbor input, each make it fail
   * - Clock
     - ``clk`` 889 ps; mean ``clk`` insertion over every sink 226.3 ps at SS (own clock check; limit 231.5 ps);
       mean port register arrival 240.4 ps at SS in the sign-off (1.6: 246.8 ps); port register skew 19.3 ps at
       SS, 13.2 ps at TT, 10.2 ps at FF (limit 44.5 ps); clock-pin slew 56.4 ps at SS, 38.5 ps at TT, 31.5 ps at
       FF (limit 60 ps)
   * - Setup WNS at SS, functional and scan shift
     - +12.68 ps (``det_ready`` into the output stage; at least +5 ps) and +125.7 ps (held APB address into the
       read data register)
   * - Hold WNS at FF, both modes
     - +7.85 ps (a scan hop in the output queue; at least +5 ps)
   * - Timing exceptions
     - 9, as in 1.6
   * - Standard-cell power at full load, TT
     - 21.709 mW in the sign-off (goal at most 22.53 mW; 1.6: 21.789 mW); 19.507 mW in the own power check (at
       most 20.09 mW; 1.6: 19.392 mW)
   * - One neighbor and idle, own power check
     - 56.6% (11.036 mW) and 5.1% (0.993 mW) of the full load
   * - Gated flops and SLVT share
     - 94.0% (5,266 of 5,604); 15.5% (6,904 of 44,466 cells)
   * - Frozen against the 1.6 final DEF
     - ports, pins, pin order and outline unchanged; the M8 and M9 straps are also equal
   * - Latency and pass length
     - 5 cycles and 532 cycles
   * - Static IR drop, SRAMs at 4 and 2 mW
     - 1.146% (VDD), 1.197% (VSS)
   * - Placed cells
     - 44,466 (576 spares and ties), cell area 5,926.7 um2, 64.6% of the core with taps and SRAMs; 32 spare
       clusters, every cell within 19.6 um of a spare of each type
   * - Mutants and coverage
     - 30 of 30, and 19 of 20 in control by the design's own bench (the bound bench also catches the survivor, a
       stuck tree-1 gate enable); 99.3% of lines and 99.1% of branches
   * - Final DEF and GDS (sha256, first 16 digits)
     - ``956d609f8d507fd9`` and ``31d4cc3d37b0b522``, as run H3; the 1.6 layout built beside it kept
       ``493aa45329305519`` and ``44d7b84b945337d3``

Excerpts of run 68, the sign-off's summary and the own power and clock checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 129 s
   PASS  frozen       4 of 4 items passed, 143 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 591 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 140 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itic-handshake: 31 passed; not applicable: antenna, rebuilt, levels

   power: PASS full load 19.507 mW (at most 20.09 mW)
   power: PASS 5266 of 5604 flops behind clock gates, 94.0% (at least 90%)

   clock: PASS ss clk insertion over 5535 flops: min 207.9, mean 226.3, max 242.5 ps (mean at most 231.5 ps)
   clock: PASS ss largest clock pin slew 56.4 ps at g_lane[2].u_lane.sample_e2[5]$_DFF_P_/CLK (at most 60.0 ps)

   paths: Sample and neighbor inputs: 83.8 ps from nbr_valid to u_fill.nbr_ready$_SDFF_PP0_/D

Status at release
~~~~~~~~~~~~~~~~~

Release 1.7 is signed off: in run 68, ``make signoff`` on a clean checkout of ``33fc1b0`` gave SIGNOFF PASS for
``itic-handshake`` under the release bars, and the own checks passed. Every target of the specification and of
the 1.6 derivative is met. Runs H1 and H2 were not kept: H1 broke the clock-pin slew limit at the fill gate, and
H2 missed the setup margin on ``det_ready`` by 0.1 ps (*Input handshake mend* in ``runs/``).

Closed at release 1.7:

* The input handshake: a word offered while its slot can take it is taken at that offer, whatever the sender does
  with valid between offers, with ``test=pacing`` in the testbench and the planted faults in the sign-off.
* The documents: *ITIC interface* (Ports, Streams, Segments and slots), *ITIC specification* (Slots, Verification,
  Layout of release 1.7), the integration notes for 1.7 and these notes.
* The layout of 1.7 in the outline, at the pins and with the supply straps of 1.6.

Known limits of 1.7
~~~~~~~~~~~~~~~~~~~

* Hold at FF has 2.8 ps over the +5 ps asked (+7.85 ps, a scan hop in the output queue), and the largest
  clock-pin slew at SS is 56.4 ps against 60 ps, at a flop behind a lane's clock gate, which the sizing step leaves
  alone. Both pass, with little margin.
* The supply patterns of 1.6 stay as they are, half a strap width south and west of the core's center, with each
  pair VSS then VDD.
* The scripts of 1.0 to 1.6 that 1.7 does not use stay in the tree and run at ``1e282bf``. CI judges 1.7 alone.
* ``test=pacing`` takes the place of the second ``test=random`` seed in the configuration's list of 12 runs. The
  bound bench still runs that seed on the RTL.

Release 1.6
-----------

Release 1.6 keeps the input handshake fault that release 1.7 mends. Its ready alternates while the last word
of a slot is withheld, so a sender must hold valid on each input until the word is taken.

Release 1.6 is a compact derivative of 1.4 for the SoC's cost-reduced variant: the 1.3 function at 889 ps at SS,
0.63 V and 100 C, from the 1.3 sources synthesized whole as in 1.4 with no RTL change, in a 1.6:1 outline 18.1%
smaller than that of 1.4. It is judged by exactly the 1.3 testbench and proven equivalent to the synthesized 1.3
RTL. Every mask changes.

What changed in the layout (*ITIC specification*, section Compact floorplan (release 1.6)):

* The core is 153.360 x 95.850 um (355 rows of 2,840 sites), sized so that the routed cells of 1.4, their taps and
  the SRAMs fill 65% of it, and the die 156.816 x 98.010 um = 15,369.5 um2 (1.4: 18,755.8 um2). Each instance
  saves 3,386.3 um2.
* The SRAMs keep the three columns of 1.4 at their distances from the west edge. Columns B and C now abut, which
  gives 374 um2 of rows back to the logic east of the band, and the two SRAMs of each column stand 1.104 um apart.
* The 100 west pins take every fourth free M6 track, 30.9 um about the channel's mid height; the detector pins
  stay on M4 at the output queue's fence, which shrinks to 16.2 x 54 um; the north pins take every second M5
  track from x 100.7 to 113.1 um.
* The grid keeps the layers, widths and pitches of 1.4, with the M7, M8 and M9 patterns about the core's center.
* Placement runs without cell padding at a target density of 0.75, since the region east of the band is about 68%
  full.
* The clock tree is built from its loads in the new outline with the options of 1.4, and a leaf buffer left with
  no load is removed. Spares are placed with the design, scan is stitched afresh into 16 chains, and the post-route
  ECO stage and fill run as in 1.4.

The floorplan plan was reviewed before the first layout (findings G1 to G13 in *ITIC design review*), and three
layouts were judged at placement and global routing before each went on (runs K1 to K3, *Compact derivative
layout* in ``runs/``). K1 left one edge of global routing over by one track at the seam of columns B and C and
missed the insertion target (233.7 ps); K2 spread the west pins over every fourth track; K3 removed a leaf buffer
that drove nothing. K3 is the release layout.

What the top must change (*ITIC integration notes*, section Release 1.6):

* the outline of the instance, 156.816 x 98.010 um, from the LEF of ``build/compact/views``;
* the pin places, which ``doc/generated/compact_pins.rst`` gives with their coordinates; every port keeps its edge
  and its order along it;
* the supply pins: five VDD and five VSS straps on M8 and seven of each on M9, 1.6 um wide at 21.6 um, at the
  places of the same table;
* the clock: balance against a mean port register arrival of 246.8 ps at SS (1.4: 256.4 ps).

The port budgets, the registers, the interrupt and the port protocol are those of 1.4, and so are the latency of
5 cycles and the pass length of 532 cycles.

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds 1.0 to 1.5 as before and then builds and signs off 1.6. It now
runs in phases. The patched sources come first. The layouts follow, four at a time, each at its own pinned thread
count: 1.0 to 1.3 in order (``make final views``, ``make clip-final clip-views``, ``make spare-final
spare-views``, ``make overrun-final overrun-views``, then the 1.1 and 1.3 synthesized netlists), beside ``make
power-final power-views``, ``make fast-final fast-views`` and ``make compact-final compact-views``. Then each
release's sign-off with its own checks runs, two releases at a time, with the sign-off command itself under a
lock so that one runs at a time while the own checks of another run beside it. The comparisons between releases
come last. Each release's DEF and GDS keep their checksums:

.. list-table:: Final DEF and GDS of each release in run 67 (sha256, first 16 digits)
   :header-rows: 1
   :widths: 16 42 42

   * - Release
     - Final DEF
     - Final GDS
   * - 1.0
     - ``58b81f8f98b1116b``
     - ``27952d7a6ffc9200``
   * - 1.1
     - ``2ddb4dc2374fd6dd``
     - ``5cc537f3818312db``
   * - 1.2
     - ``2d7ed7abdb8aa5a2``
     - ``f594b7993eb3dcbd``
   * - 1.3
     - ``ab6ba4210d955746``
     - ``26222bb537deab34``
   * - 1.4
     - ``f43f20678dcb5184``
     - ``9ed751e39b4dbcba``
   * - 1.5
     - ``46dc6ccc6976c2c5``
     - ``906472cb9701dab5``
   * - 1.6
     - ``493aa45329305519``
     - ``44d7b84b945337d3``

The 1.0 to 1.5 checksums equal those of run 64, and the 1.6 checksums those of run K3.

``make compact-final compact-views`` builds the derivative under ``build/compact`` from the 1.3 sources with the
constraints of 1.4, ``flow/compact_settings.tcl`` (which starts from ``flow/power_settings.tcl``), the floorplan,
macro, grid and pin scripts ``flow/compact_floorplan.tcl``, ``compact_macros.tcl``, ``compact_grid.tcl`` and
``compact_pins.tcl``, and the tree options of ``COMPACT_CTS_ARGS`` (``tools/tools.mk``). Its sign-off is
``signoff/itic_compact.toml`` (``itic-compact``), which includes the derivative's locked limits,
``signoff/itic_compact.limits.toml``, holds the ports, edges and pin order to the 1.4 final DEF, and sets the
standard-cell power goal of 22.53 mW.

Sign-off of 1.6
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``1e282bf``
   * - Release run
     - run 67, ``make signoff`` from a clean checkout, 91 minutes for the seven configurations, exit status 0
   * - Verdict
     - SIGNOFF PASS ``itic``, ``itic-clip``, ``itic-spare``, ``itic-overrun``, ``itic-power``, ``itic-fast`` and
       ``itic-compact``, all with ``--release``; own checks 5 of 5, views included, on each of the seven layouts;
       the spare check passed on 1.2 to 1.6; 9 of 9 CLIP and 13 of 13 OVERRUN mutants caught; the mask list
       passed; the own clock check passed on 1.6 and failed as it must under impossible limits; the own power
       check held the full load of 1.4 and 1.6 to 20.09 mW
   * - Clock
     - ``clk`` 889 ps; mean ``clk`` insertion over every sink 223.6 ps at SS (own clock check; 1.4: 231.5 ps),
       163.4 ps at TT, 129.3 ps at FF; mean port register arrival 246.8 ps at SS in the sign-off (1.4:
       256.4 ps); port register skew 16.3 ps at SS, 11.5 ps at TT, 9.2 ps at FF (limit 44.5 ps); clock-pin slew
       58.3 ps at SS, 40.1 ps at TT, 33.0 ps at FF (limit 60 ps)
   * - Setup WNS at SS, functional and scan shift
     - +12.18 ps (``det_ready`` into the output queue's read pointer) and +104.0 ps (held APB address into the
       read data register)
   * - Hold WNS at FF, both modes
     - +6.50 ps (a scan hop in the output queue)
   * - Timing exceptions
     - 9, as in 1.4
   * - Standard-cell power at full load, TT
     - 21.789 mW in the sign-off (goal at most 22.53 mW; 1.4: 22.089 mW); 19.392 mW in the own power check (at
       most 20.09 mW; 1.4: 19.691 mW)
   * - One neighbor and idle, own power check
     - 56.6% (10.982 mW) and 5.0% (0.961 mW) of 1.6's full load
   * - Frozen against the 1.4 final DEF
     - ports and pin order unchanged, every port on its 1.4 edge
   * - Latency and pass length
     - 5 cycles and 532 cycles
   * - Static IR drop, SRAMs at 4 and 2 mW
     - 1.146% (VDD), 1.169% (VSS)
   * - Placed cells
     - 43,895 (594 spares and ties), cell area 5,907.4 um2 (1.4: 5,975.1 um2), 64.5% of the core with taps and
       SRAMs

Excerpts of run 67 for 1.6, the sign-off's summary and the own power and clock checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 122 s
   PASS  frozen       2 of 2 items passed, 136 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  clocks       16 of 16 items passed, 337 s
   PASS  drc          3 of 3 items passed, 429 s
   PASS  power        4 of 4 items passed, 478 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itic-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

   power: PASS one 10.982 mW is 56.6% of full load 19.392 mW (at most 60%)
   power: PASS idle 0.961 mW is 5.0% of full load 19.392 mW (at most 15%)
   power: PASS full load 19.392 mW (at most 20.09 mW)
   power: PASS 5266 of 5604 flops behind clock gates, 94.0% (at least 90%)

   clock: PASS ss clk insertion over 5535 flops: min 199.1, mean 223.6, max 237.9 ps (mean at most 231.5 ps)
   clock: PASS ss clk port register skew 16.3 ps over 178 registers about their mean of 228.2 ps, at u_fill.smp_write$_SDFF_PP0_/CLK (at most 44.5 ps)
   clock: PASS ss largest clock pin slew 58.3 ps at g_lane[7].u_lane.g_neighbor[0].tree_e2[3][10]$_DFF_P_/CLK (at most 60.0 ps)

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from ``make signoff`` on a clean checkout of commit ``1e282bf`` (run 67), with ``--release``. It
rebuilt and signed off 1.0 to 1.5 as before, then laid out 1.6 under ``build/compact``, wrote and read back its
views, and ran the whole sign-off ``itic-compact``, the own checks with the spare and clock checks, the floorplan
check on the placed and routed layout, the worst-path report, the power breakdown, the pictures, the pin table and
the port comparisons against 1.4. The table gives the 1.6 figures, with the 1.4 figure (run 56) beside each.
Standard-cell power is at TT with the testbench's activity. SRAM timing and power rest on typical-only views, so
those figures are estimates.

.. list-table:: Targets of release 1.6 in run 67, with 1.4 from run 56
   :header-rows: 1
   :widths: 22 22 36 20

   * - Target
     - Limit
     - Result (1.4 beside)
     - Source
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS ``itic-compact`` with ``--release``, 30 checks passed, 4 not applicable
     - release sign-off
   * - Clock
     - ``clk`` at 889 ps at SS, 0.63 V, 100 C, 5% OCV
     - 889 ps, as 1.4
     - locked limits of the derivative
   * - Setup at SS, functional mode
     - at least +5 ps
     - +12.18 ps, ``det_ready`` into the output queue's read pointer (1.4: +13.35 ps)
     - release sign-off
   * - Setup at SS, scan shift at 5 ns
     - at least 0 ps
     - +104.0 ps, held APB address into the read data register (1.4: +132.0 ps)
     - release sign-off
   * - Hold at FF, both modes
     - at least +5 ps
     - +6.50 ps, a scan hop in the output queue (1.4: +7.05 ps)
     - release sign-off
   * - Timing exceptions
     - none new
     - 9, as in 1.4
     - release sign-off (exceptions)
   * - Detector, sample, neighbor, APB and interrupt port budgets
     - 578, 400, 400, 2,500 and 445 ps
     - met, counted from the mean clock arrival
     - release sign-off (sdc, slack)
   * - Standard-cell power at full load, sign-off's measure
     - at most 22.53 mW, 1.4's 22.089 mW plus 2%
     - 21.789 mW (1.4: 22.089 mW)
     - release sign-off (goals)
   * - Standard-cell power at full load, own power check at TT
     - at most 20.09 mW
     - 19.392 mW (1.4: 19.691 mW)
     - own power check
   * - Idle power
     - 15% of full load
     - 5.0%, 0.961 mW (1.4: 5.0%)
     - own power check
   * - One-neighbor pass power
     - 60% of full load
     - 56.6%, 10.982 mW (1.4: 56.7%)
     - own power check
   * - Flops behind clock gates
     - 90%
     - 94.0%, 5,266 of 5,604 (1.4: 94.0%)
     - own power check
   * - SLVT share
     - 28%
     - 15.0%, 6,604 of 43,895 cells (1.4: 16.1%)
     - own metrics check
   * - Frozen 1.4 ports, edges and pin order
     - 0 changes
     - 0 changes
     - release sign-off (frozen)
   * - Function
     - equivalent to the synthesized 1.3 RTL, judged by the 1.3 testbench
     - equivalent; 16 of 16 bench runs pass
     - release sign-off (equiv, rtl, bench)
   * - Pass length
     - 560 cycles
     - 532 cycles (1.4: 532)
     - testbench workload run
   * - Latency
     - 8 cycles
     - 5 cycles (1.4: 5)
     - testbench workload run, own metrics check
   * - Port register skew, own clock check
     - 44.5 ps at every corner
     - 16.3 ps at SS, 11.5 ps at TT, 9.2 ps at FF (1.4: 12.0 ps at SS in the sign-off)
     - ``make clock-check``
   * - Clock-pin slew, own clock check
     - 60 ps at every corner
     - 58.3 ps at SS, 40.1 ps at TT, 33.0 ps at FF (1.4: 42.4 ps at TT)
     - ``make clock-check``
   * - Mean ``clk`` insertion at SS, own clock check
     - at most 231.5 ps, that of 1.4
     - 223.6 ps (1.4: 231.5 ps)
     - ``make clock-check``
   * - Static IR drop, SRAMs at 4 and 2 mW
     - 3% on each rail
     - 1.146% (VDD), 1.169% (VSS) (1.4: 1.31%, 1.25%)
     - release sign-off
   * - Die
     - at most 15,400 um2
     - 156.816 x 98.010 um, 15,369.5 um2, 18.1% under 1.4's 18,755.8 um2
     - release sign-off (goals)
   * - Aspect
     - 1.6:1 within 1%
     - 1.600
     - own floorplan and metrics checks
   * - Utilization
     - 63% within 2 points placed, 65% within 3 points routed
     - 63.2% placed, 64.5% routed (1.4: 53.0% in the sign-off's measure)
     - own floorplan and metrics checks
   * - Global routing overflow before detailed routing
     - none
     - none (run K3)
     - flow log
   * - Signal layers
     - M1 to M7
     - M2 to M7, nothing on M8 or M9
     - release sign-off (routing)
   * - DRC and antennas
     - clean
     - 0 violations; the kit has no antenna rules, so the antenna check does not apply
     - release sign-off (drc, antenna)
   * - Placed cells
     - about 50,000, at most 100,000
     - 43,895, 594 of them spares and ties (1.4: 44,746)
     - own metrics and spare checks
   * - Spares: distance from any logic cell to a spare of each type
     - 25 um
     - 19.0 um, 33 clusters (1.4: 18.8 um, 38 clusters)
     - own spare check
   * - Scan chains
     - 16, full scan
     - 16 chains shift, 15 of 369 clk flops and one of 69 pclk flops
     - own scan check
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20 in control
     - release sign-off
   * - Views read back
     - own views check
     - pass; the Liberty model within 1.2 ps of the flat timing of the views on every port
     - own views check

*Compact derivative layout* in ``runs/`` gives the runs K1 to K3, the worst path of each class, the clock tree and
the power breakdown against 1.4.

Status at release
~~~~~~~~~~~~~~~~~

Release 1.6 is signed off: in run 67, ``make signoff`` on a clean checkout gave SIGNOFF PASS for all seven
configurations under the release bars, and the own checks passed on all seven layouts, views included. Every
target of the derivative is met; none needed a second or third attempt beyond runs K1 to K3. Run 65, the first
release run, rebuilt every layout with the same checksums, but three sign-offs at once ran out of memory and the
kernel killed the CLIP sign-off; ``make signoff`` now runs one sign-off at a time (*Runs*). Run 66 was stopped
after six sign-offs had passed, when the own power check was found to print the full load of 1.4 and 1.6 without
holding it to a limit; it now holds both to 20.09 mW.

Closed at release 1.6:

* Every target of the derivative in the table above, with SIGNOFF PASS under the release bars for 1.0 to 1.6.
* The floorplan plan in the specification and its review (G1 to G13), the records of runs K1 to K3, the pin and
  supply pin tables generated from the final layout, the port-group slacks and Liberty port figures against 1.4,
  the clock insertion for the top, the power of the three workloads against 1.4, and the pictures of the units and
  the clock tree.
* From the review of 1.5: the README is the short README of a block, with the per-release status here; the output
  queue test of 1.5 (``make queue-test``, run Q1) fills the 13-word queue and checks the earlier slot release, and
  fails on a queue one word shallower; the derivative's clock tree records where its gates sit.

Known limits of 1.6
~~~~~~~~~~~~~~~~~~~

* Hold at FF has 1.5 ps over the +5 ps that the derivative asks (+6.50 ps, a scan hop in the output queue), and the
  largest clock-pin slew at SS is 58.3 ps against 60 ps. Both pass, with little margin.
* The M7, M8 and M9 patterns stand half a strap width south and west of the core's center, because the grid script
  computes the offset to the first strap's edge and the grid command takes it as the strap's center. Each pair is
  VSS then VDD. A mirrored instance must take its supply pin places from its own orientation.
* The 1.5 clock tree is not built again: its mean insertion stays 228.6 ps against the 220 ps aim, and a trunk of
  the team's own is untried. The derivative's tree met its own limit of 231.5 ps with the tree builder.
* CI runs the derivative's flow through placement in place of the 1.5 flow. ``make signoff`` still builds every
  release.
* ``flow/compact_floorplan.tcl``, ``compact_pins.tcl``, ``compact_macros.tcl`` and ``compact_grid.tcl`` repeat
  parts of the floorplan, pin, macro and grid scripts of 1.0, which stay as they built 1.0 to 1.5.
  ``scripts/clock_check.tcl`` repeats the clock trace of ``scripts/clock_insertion.tcl``, the queue test's bench
  repeats the set-up of the locked bench, which it may not change, and ``mk/compact.mk`` repeats recipe shapes of
  ``mk/fast.mk``, ``mk/power.mk`` and ``mk/ci.mk``, as the duplicate search before landing listed them.

Release 1.5
-----------

Release 1.5 keeps the input handshake fault that release 1.7 mends. Its ready alternates while the last word
of a slot is withheld, so a sender must hold valid on each input until the word is taken.

Release 1.5 is the 1.25 GHz speed grade of 1.4: the 1.3 function at 800 ps at SS, 0.63 V and 100 C, in the
outline and at the pins, pin order, SRAM places and power grid of 1.4, so that the top's floorplan and its routing
to the block stay. The registers, the interrupt, the port protocol, the latency of 5 cycles and the pass length of
532 cycles are those of 1.3, and 1.5 is judged by exactly the 1.3 testbench at 800 ps. Every mask changes.

The RTL change is ``eco/fast.patch``, applied after the CLIP and OVERRUN patches (*ITIC specification*, section
1.25 GHz speed grade). It shortens each path class that missed at 800 ps, without a new pipeline stage:

* a skid register behind the ``det_data`` port register, so that ``det_ready`` only selects the port register's
  next word and the queue pops, counts and returns credits from flops;
* the sample, the rounding constant and ``SH_k`` added one stage earlier in each lane, and ``SH_k`` formed in three
  stages of three-input adds in the coefficient bank;
* the window's alignment selects decoded one stage earlier;
* pair sums and differences of the residuals in the correlator's broadcast register, five rows a tap in place of
  nine, and a first-word flag in each tap;
* the CLIP count of a word registered before it is added.

The layout is that of 1.4 with the grade's constraints (``constraints/fast``) and ``flow/fast_settings.tcl``,
which reads the 1.4 settings and changes none of them. What the top must change is the clock: ``clk`` at 800 ps,
and a tree balanced against the grade's insertion, whose mean at the port registers is 246.1 ps at SS in the
sign-off (1.4: 256.4 ps). *ITIC integration notes*, section Release 1.5, gives the port and power figures against
1.4.

The views of 1.4 were written again, from the same database, because the layout tool had shortened the early
arc of a gate whose inputs share one net when it wrote the Liberty model, which made the model up to 16.7 ps too
pessimistic on the hold of three input groups. The model is now written with each input timed alone, as the
sign-off times the block (*Hold checks of the 1.4 timing model* in ``runs/``), and the views check passes on 1.4.
The views of 1.0 to 1.3 are written the same way, and their checks pass as before.

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds 1.0 to 1.4 as before and then builds and signs off 1.5:

* ``make final views``, ``make clip-final clip-views``, ``make spare-final spare-views``, ``make overrun-final
  overrun-views`` and ``make power-final power-views`` build releases 1.0 to 1.4. The block's constraints now
  take the clk period from a variable that defaults to 889 ps, and the flow's settings gained settings whose
  defaults keep 1.0 to 1.4 as they were. Each release's DEF and GDS keep their checksums (table below).
* ``make fast-final fast-views`` patches a copy of the sources under ``build/fast/src`` and runs the flow under
  ``build/fast`` with the constraints of ``constraints/fast`` (800 ps), ``flow/fast_settings.tcl`` and the tree
  options of ``FAST_CTS_ARGS`` (``tools/tools.mk``). Its sign-off is ``signoff/itic_fast.toml`` (``itic-fast``),
  which includes the grade's locked limits, ``signoff/itic_fast.limits.toml``.

.. list-table:: Final DEF and GDS of each release in run 64 (sha256, first 16 digits)
   :header-rows: 1
   :widths: 16 42 42

   * - Release
     - Final DEF
     - Final GDS
   * - 1.0
     - ``58b81f8f98b1116b``
     - ``27952d7a6ffc9200``
   * - 1.1
     - ``2ddb4dc2374fd6dd``
     - ``5cc537f3818312db``
   * - 1.2
     - ``2d7ed7abdb8aa5a2``
     - ``f594b7993eb3dcbd``
   * - 1.3
     - ``ab6ba4210d955746``
     - ``26222bb537deab34``
   * - 1.4
     - ``f43f20678dcb5184``
     - ``9ed751e39b4dbcba``
   * - 1.5
     - ``46dc6ccc6976c2c5``
     - ``906472cb9701dab5``

The 1.0 to 1.4 checksums equal those of run 56, and the 1.5 checksums those of run 61, where the grade's layout
was first built.

Sign-off of 1.5
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``e54ae7c``
   * - Release run
     - run 64, ``make signoff`` from a clean checkout, 179 minutes for the six configurations, exit status 0
   * - Verdict
     - SIGNOFF PASS ``itic``, ``itic-clip``, ``itic-spare``, ``itic-overrun``, ``itic-power`` and ``itic-fast``
       (30 passed, 4 not applicable), all with ``--release``; own checks 5 of 5, views included, on each of the
       six layouts; the spare check passed on 1.2 to 1.5; 9 of 9 CLIP and 13 of 13 OVERRUN mutants caught; the
       mask list passed
   * - Clock
     - ``clk`` 800 ps; mean arrival of the port registers 246.1 ps at SS, 176.8 ps at TT, 138.0 ps at FF; port
       register skew 18.6 ps (limit 40 ps); clock-pin slew 38.7 ps at TT
   * - Setup WNS at SS, functional and scan shift
     - +14.03 ps (``det_ready`` into the output stage) and +75.2 ps (held APB address into the read data register)
   * - Hold WNS at FF, both modes
     - +8.07 ps (scan hop in the output queue)
   * - Timing exceptions
     - 9, as in 1.4
   * - Standard-cell power at full load, TT
     - 24.973 mW in the sign-off (goal at most 28.17 mW; 1.4: 22.089 mW at 889 ps); 21.959 mW in the own power
       check (at most 24.80 mW; 1.4: 19.691 mW)
   * - One neighbor and idle, own power check
     - 57.7% (12.663 mW) and 4.7% (1.034 mW) of 1.5's full load
   * - Frozen against the 1.4 final DEF
     - ports, pins, pin order and outline unchanged
   * - Latency and pass length
     - 5 cycles and 532 cycles
   * - Static IR drop, SRAMs at 4.45 and 2.23 mW
     - 1.46% (VDD), 1.40% (VSS)
   * - Placed cells
     - 45,601 (666 spares and ties), cell area 6,099 um2 (1.4: 5,975 um2), 53.7% of the core

Excerpts of run 64's log for 1.5, the sign-off's summary and the own power check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 192 s
   PASS  frozen       4 of 4 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  bench        16 of 16 items passed, 254 s
   PASS  clocks       16 of 16 items passed, 746 s
   PASS  drc          3 of 3 items passed, 803 s
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  power        4 of 4 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itic-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

   power: PASS one 12.663 mW is 57.7% of full load 21.959 mW (at most 60%)
   power: PASS idle 1.034 mW is 4.7% of full load 21.959 mW (at most 15%)
   power: PASS full load 21.959 mW (at most 24.80 mW)
   power: PASS 5656 of 6008 flops behind clock gates, 94.1% (at least 90%)

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from ``make signoff`` on a clean checkout of commit ``e54ae7c`` (run 64), with ``--release``. It
rebuilt and signed off 1.0 to 1.4 as before, then patched the 1.3 sources with ``eco/fast.patch``, laid out 1.5
under ``build/fast`` at 800 ps, wrote and read back its views, and ran the whole sign-off ``itic-fast``, the own
checks, the spare check, the worst-path report, the power breakdown, the pictures and the port comparisons against
1.4. The table gives the 1.5 figures, with the 1.4 figure (run 56, at 889 ps) beside each. Standard-cell power is
at TT with the testbench's activity. SRAM timing and power rest on typical-only views, so those figures are
estimates.

.. list-table:: Targets of release 1.5 in run 64, with 1.4 from run 56
   :header-rows: 1
   :widths: 22 22 36 20

   * - Target
     - Limit
     - Result (1.4 beside)
     - Source
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS ``itic-fast`` with ``--release``, 30 checks passed, 4 not applicable
     - release sign-off
   * - Clock
     - ``clk`` at 800 ps at SS, 0.63 V, 100 C, 5% OCV
     - 800 ps (1.4: 889 ps)
     - locked limits of the grade
   * - Setup at SS, functional mode
     - at least 0 ps
     - +14.03 ps, ``det_ready`` into the output stage (1.4: +13.35 ps at 889 ps)
     - release sign-off
   * - Setup at SS, scan shift at 5 ns
     - at least 0 ps
     - +75.2 ps, held APB address into the read data register (1.4: +132.0 ps)
     - release sign-off
   * - Hold at FF, both modes
     - at least 0 ps
     - +8.07 ps, a scan hop in the output queue (1.4: +7.0 ps)
     - release sign-off
   * - Timing exceptions
     - none new
     - 9, as in 1.4
     - release sign-off (exceptions)
   * - Detector, sample, neighbor, APB and interrupt port budgets
     - 578, 400, 400, 2,500 and 445 ps
     - met, counted from the mean clock arrival
     - release sign-off (sdc, slack)
   * - Standard-cell power at full load, sign-off's measure
     - at most 28.17 mW, 1.3's 25.352 mW x 889/800
     - 24.973 mW (1.4: 22.089 mW at 889 ps)
     - release sign-off (goals)
   * - Standard-cell power at full load, own power check at TT
     - at most 24.80 mW, 1.3's 22.320 mW x 889/800
     - 21.959 mW (1.4: 19.691 mW)
     - own power check
   * - Idle power
     - 15% of full load
     - 4.7%, 1.034 mW (1.4: 5.0%)
     - own power check
   * - One-neighbor pass power
     - 60% of full load
     - 57.7%, 12.663 mW (1.4: 56.7%)
     - own power check
   * - Flops behind clock gates
     - 90%
     - 94.1%, 5,656 of 6,008 (1.4: 94.0%)
     - own power check
   * - SLVT share
     - 28%
     - 13.8%, 6,278 of 45,601 cells (1.4: 16.1%)
     - own metrics check
   * - Frozen 1.4 ports, pins, pin order, outline
     - 0 changes
     - 0 changes
     - release sign-off (frozen)
   * - Function
     - equivalent to the synthesized patched RTL, judged by the 1.3 testbench
     - equivalent; 16 of 16 bench runs pass at 800 ps
     - release sign-off (equiv, rtl, bench)
   * - Pass length
     - 560 cycles
     - 532 cycles (1.4: 532)
     - testbench workload run
   * - Latency
     - 8 cycles
     - 5 cycles (1.4: 5)
     - testbench workload run, own metrics check
   * - Port registers from the mean clock arrival
     - 40 ps (5% of the period)
     - 18.6 ps (1.4: 12.0 ps)
     - release sign-off (clocks)
   * - Clock-pin slew at TT
     - 60 ps
     - 38.7 ps (1.4: 42.4 ps)
     - release sign-off (clocks)
   * - Mean ``clk`` insertion at SS, own clock script
     - 220 ps
     - missed: 228.6 ps (1.4: 231.5 ps), three attempts (see Known limits of 1.5)
     - ``scripts/clock_insertion.tcl``
   * - Static IR drop, SRAMs at 4.45 and 2.23 mW
     - 3%
     - 1.46% (VDD), 1.40% (VSS) (1.4: 1.31%, 1.25% at 4 and 2 mW)
     - release sign-off
   * - Outline
     - the 1.4 outline, die at most 18,756 um2
     - die 173.232 x 108.270 um (18,755.8 um2); the 1.5 netlist fills the core to 53.7%
     - release sign-off (goals), own metrics check
   * - Signal layers
     - M1 to M7
     - M2 to M7, nothing on M8 or M9
     - release sign-off (routing)
   * - Placed cells
     - about 50,000, at most 100,000
     - 45,601, 666 of them spares and ties (1.4: 44,746)
     - own metrics and spare checks
   * - Spares: distance from any logic cell to a spare of each type
     - 25 um
     - 19.1 um, 37 clusters (1.4: 18.8 um, 38 clusters)
     - own spare check
   * - Scan chains
     - 16, full scan
     - 16 chains shift, 15 of 395 or 396 clk flops and one of 69 pclk flops
     - own scan check
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20 in control, by the design's own bench alone as the release bars count
     - release sign-off
   * - Views read back
     - own views check
     - passes; the Liberty model within 0.7 ps of the flat timing of the views at SS (1.4, written again:
       within 1.1 ps)
     - own views check

*RTL of the 1.25 GHz speed grade* in ``runs/`` gives the worst path of each class at 800 ps before and after each
change, *Clock tree of the 1.25 GHz grade* the clock trials, and *Power of the 1.25 GHz grade* the breakdown
against 1.4. *Power recovery* gives those of 1.4 against 1.3, *OVERRUN ECO* those of 1.3 against 1.2, *Spare cell
ECO* those of 1.2 against 1.1, *CLIP functional ECO* those of 1.1 against 1.0, and *Closure and release sign-off*
those of run 21.

Status at release
~~~~~~~~~~~~~~~~~

Release 1.5 is signed off: in run 64, ``make signoff`` on a clean checkout gave SIGNOFF PASS for ``itic``,
``itic-clip``, ``itic-spare``, ``itic-overrun``, ``itic-power`` and ``itic-fast`` under the release bars, and the
own checks passed on all six layouts, views included, with the spare check on 1.2 to 1.5, the CLIP and OVERRUN
mutants caught and the mask list of 1.3 against 1.2 passing. The command exited with status 0 after 179 minutes.
``eco/fast.patch`` changes the RTL of the 1.3 sources where run 57 (the 1.3 sources at 800 ps with the 1.4
settings) missed: a skid register behind the port register takes ``det_ready`` off the queue's pointers and
credits, the lanes add the sample and ``SH_k`` a stage early, the correlator's broadcast carries pair sums of the
residuals, and the window decodes its selects a stage early (*ITIC specification*, section 1.25 GHz speed grade).
No change costs a cycle. The grade's plan was reviewed before its first run (findings F1 to F16 in *ITIC design
review*), and a register stage in the updater was taken out again when it moved a segment end of ``test=apb`` into
a race of the 1.3 bench's CLIP reader (run 59). The layout is that of 1.4 with the constraints at 800 ps and
``flow/fast_settings.tcl``, which changes none of the 1.4 settings (``make fast-final fast-views``). The 1.4 views
were written again from the same database (run 60), with the Liberty model timed as the sign-off times the block,
and the 1.4 views check now passes.

Closed at release 1.5:

* Every target in the table of Targets and results but the mean clock insertion of 1.5, with the sign-off verdict
  SIGNOFF PASS under the release bars for 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5.
* The paths of each class at 800 ps before and after each RTL and layout change, the grade's section of the
  specification and its review, the clock insertion, skew and slew at SS, TT and FF against 1.4, the power
  breakdown and Vt shares against 1.4, the port-group slacks and Liberty port figures against 1.4, the pictures of
  the 1.5 units and clock tree, the own power check's full-load limit (seen to refuse the bad case's 117 mW against
  1 mW), and the 1.4 views written again with the model timed as the sign-off times the block (*Hold checks of the
  1.4 timing model*).

Views of 1.5
~~~~~~~~~~~~

The views of 1.5 are written as those of 1.4, in ``build/fast/views``: GDS, netlist with the scan chains, LEF, SS
and FF Liberty and SPEF, and the SDC of both modes at both corners, each Liberty view in a run of its own at its
corner. The views check reads them back and passes. The Liberty model agrees with the flat timing of the views
within 0.7 ps on every port at SS, and the class slacks of the wrapper agree with the sign-off within 10 ps.

Known limits of 1.5
~~~~~~~~~~~~~~~~~~~

* The mean ``clk`` insertion at SS, by the project's own clock script, is 228.6 ps against the aim of 220 ps (1.4:
  231.5 ps). Gates copied to their flops, faster clock buffers and larger clock gates each left it at or above the
  figure of the unchanged flow (*Clock tree of the 1.25 GHz grade*). Those trials are runs C2 (gates at their
  flops), C3 (faster buffers), and C4 and C5 (ICGx4 gates). What limits it is the distribution behind the top clock
  gate, which the tree builder reaches through three levels of small fanout. Behind the top gate are 66 gates, and
  the tree builder pads every other branch to match. A trunk of the team's own is untried. The settings of C2 and
  C4 (``place_gates_at_leaves``, ``clock_gate_cell``) stay off in every release.
* The 1.3 testbench's background CLIP reader can be paused before it reads the count of a segment that ends just
  before a timed part of ``test=apb``. With an updater stage that made a pass one cycle longer, that run failed
  (run 59), so the grade keeps the 1.3 pass timing. The race stays in the bench, which the grade may not change.
  Whether ``test=apb`` passes depends on where the segment ends fall against ``pclk``.
* No test checks the queue depth of 13 words or the earlier slot release under long stalls (finding F11).
* CI runs the flow through placement, equivalence, the early sign-off and the floorplan check for 1.5 in place of
  1.4. ``make signoff`` still rebuilds and signs off every release.
* The layout tool still credits gate inputs on one net as switching together in the flow's own timing, and only the
  views session turns it off. The flow's hold repair is then on the safe side of the sign-off.
* ``mk/fast.mk`` repeats the shape of the recipes of ``mk/power.mk`` and the sources recipe of ``mk/clip.mk`` and
  ``mk/overrun.mk`` (boilerplate shapes that the duplicate search lists).


Release 1.4
-----------

Release 1.4 keeps the input handshake fault that release 1.7 mends. Its ready alternates while the last word
of a slot is withheld, so a sender must hold valid on each input until the word is taken.

Release 1.4 is the 1.3 function in a fresh implementation with its standard-cell power recovered. The 1.3 sources
(the 1.0 sources with ``eco/clip.patch`` and ``eco/overrun.patch``) are synthesized whole, so CLIP and OVERRUN
are ordinary logic, and the block is laid out afresh at the same clock, outline, pins, pin order, SRAM places and
power grid. It takes the place of 1.3 in the SoC without a change at the top. Every mask changes, as in any new
revision. The function, the registers, the latency of 5 cycles and the pass length of 532 cycles are those of 1.3,
and 1.4 is judged by exactly the 1.3 testbench. No RTL patch was made for power.

The power is recovered by the layout alone (*ITIC specification*, section Power):

* synthesis and repair may take the small xp33, xp5, xp67 and x1p5 drives and the hold delay cells, which 1.0 kept
  out as the platform does;
* the leaves of the clock tree aim at a slew of 56 ps at SS (37.5 ps before) and BUFx2 joins the leaf buffers;
* the placement density is 0.72 (0.62 before);
* the post-route ECO pads hold to 5 ps when it repairs, and the port buffers stay BUFx2 as in 1.3.

The standard-cell power at full load falls from 25.352 to 22.089 mW in the sign-off's measure (-12.9%) and from
22.320 to 19.691 mW in the own power check at TT (-11.8%). The clock reaches the registers about 11 ps earlier
(mean ``clk`` arrival 256.4 ps at SS, 267.3 ps in 1.3), which the top must balance anew. The spare clusters of
1.2 are placed with the design, 38 clusters of 16 spares and two tie cells, and the 16 scan chains are stitched
afresh, 15 of 369 flops on ``clk`` and one of 69 on ``pclk``. *ITIC integration notes*, section Release 1.4, gives
the port figures against 1.3.

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds 1.0 to 1.3 as before and then builds and signs off 1.4:

* ``make final views``, ``make clip-final clip-views``, ``make spare-final spare-views`` and ``make overrun-final
  overrun-views`` build releases 1.0 to 1.3 under ``build/``, ``build/clip``, ``build/spare`` and
  ``build/overrun``, from the same files as before. The flow's settings file gained settings whose defaults keep
  1.0 as it was, and ``flow/spare_eco.tcl`` moved its cluster placement into ``flow/spare_clusters.tcl``.
* ``make power-final power-views`` synthesizes the patched 1.3 sources in ``build/overrun/src`` and runs the flow
  under ``build/power`` with ``flow/power_settings.tcl`` read after the flow's settings and the tree options of
  ``POWER_CTS_ARGS`` (``tools/tools.mk``). Its sign-off is ``signoff/itic_power.toml`` (``itic-power``).

The GDS is now written without the build time, so two builds of one DEF give the same bytes. Each release's
checksums (sha256, first 16 digits) from the release run:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Release
     - Final DEF
     - Final GDS
   * - 1.0
     - ``58b81f8f98b1116b``
     - ``27952d7a6ffc9200``
   * - 1.1
     - ``2ddb4dc2374fd6dd``
     - ``5cc537f3818312db``
   * - 1.2
     - ``2d7ed7abdb8aa5a2``
     - ``f594b7993eb3dcbd``
   * - 1.3
     - ``ab6ba4210d955746``
     - ``26222bb537deab34``
   * - 1.4
     - ``f43f20678dcb5184``
     - ``9ed751e39b4dbcba``

Sign-off of 1.4
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``657a8c6``
   * - Release run
     - run 56, ``make signoff`` from a clean checkout, 145 minutes for the five configurations, exit status 2 (the 1.4 views check)
   * - Verdict
     - SIGNOFF PASS ``itic``, ``itic-clip``, ``itic-spare``, ``itic-overrun`` and ``itic-power`` (30 passed, 4 not
       applicable), all with ``--release``; own checks 5 of 5 on the 1.0 to 1.3 layouts and 4 of 5 on 1.4 (the
       views check failed, see Known limits); the spare check passed on 1.2, 1.3 and 1.4 (on 1.4 by hand on the
       same layout, see *Power recovery*); 9 of 9 CLIP and 13 of 13 OVERRUN mutants caught; the mask list passed
   * - Standard-cell power at full load, TT
     - 22.089 mW in the sign-off (1.3: 25.352 mW, goal at most 22.817 mW); 19.691 mW in the own power check
       (1.3: 22.320 mW, at most 20.09 mW)
   * - One neighbor and idle, own power check
     - 56.7% (11.174 mW) and 5.0% (0.990 mW) of 1.4's full load (1.3: 56.5% and 4.7%)
   * - Setup WNS at SS, functional and scan shift
     - +13.35 ps (``det_ready`` into the output stage) and +132.0 ps (held APB address into the read data register)
   * - Hold WNS at FF, both modes
     - +7.0 ps (scan hop in the output queue)
   * - Frozen against the 1.3 final DEF
     - ports, pins, pin order and outline unchanged
   * - Clock
     - mean ``clk`` arrival 256.4 ps at SS, port register skew 12.0 ps, clock-pin slew 42.4 ps at TT
   * - Static IR drop
     - 1.31% (VDD), 1.25% (VSS)
   * - Placed cells
     - 44,746 (684 spares and ties), cell area 5,975 um2 (1.3: 6,535 um2)

Status at release
~~~~~~~~~~~~~~~~~

Release 1.4 is signed off by the sign-off command, and its power, latency and scan checks pass. Its views check
failed in run 56 and passes since the views were written again (run 60, and run 64). It synthesizes the 1.3 sources
whole (``make power-final power-views``) and lays them out with ``flow/power_settings.tcl`` read after the flow's
own settings, so the 1.0 to 1.3 builds and their DEF checksums stay as they were. The power comes from the layout
alone: synthesis and repair take the small xp33 to x1p5 drives and the hold delay cells that 1.0 kept out, the
clock leaves aim at a slower slew with BUFx2 among them, the placement is denser and the spares are placed with the
design. *ITIC specification*, section Power, gives the breakdown of 1.3 and 1.4 (``make power-breakdown``, ``make
power-doc``) and the plan, each change with its estimate and what the trial builds measured. Three changes that the
trials found worth less than 2% (a power recovery pass, the layout tool's power pricing, synthesis that prices
switching) were left out. No RTL patch was made, so 1.4 is judged by exactly the 1.3 testbench and equivalence
holds it to the synthesized 1.3 RTL.

Closed at release 1.4:

* The power breakdown of 1.3 and 1.4 by group, unit, flavor and drive (its table generator seen to refuse a wrong
  header, a missing row and groups that miss the total, ``make power-table-bad``), the recovery plan with each
  change's estimate and measured saving, the standard-cell power goal in ``itic-power``, the 1.3 port figures
  against 1.4 (port-group slacks, Liberty port figures and clock insertion), the pictures of the 1.4 units and
  clock tree (``make clock-picture-bad`` shows the tree walk failing on a cut clock pin, an empty tree, a broken
  and a missing DEF), spares placed with the design and the spare check on them, 16 scan chains stitched afresh,
  and the GDS written without the build time, so that each release's GDS checksum repeats (table under Release 1.5).

Views of 1.4
~~~~~~~~~~~~

The views of 1.4 are written as those of 1.0 to 1.3, in ``build/power`` in place of ``build/overrun``: GDS,
netlist, LEF, SS and FF Liberty and SPEF, and the SDC of both modes at both corners, each Liberty view in a run of
its own at its corner. The views check reads them back. Its class slacks agree with the sign-off within 10 ps,
but the Liberty model is up to 16.7 ps (SS) and 8.9 ps (FF) more pessimistic than the flat timing of the views on
the hold of ``smp_data``, ``apb_psel`` and ``apb_penable``, beyond the check's 6 ps, so the views check fails on
1.4 (see Known limits).

Known limits of 1.4
~~~~~~~~~~~~~~~~~~~

* The views check fails as said above. Keeping the port buffers BUFx2, leaving the hold delay cells out and
  keeping BUFx2 off the clock leaves each left the model's pessimism in place (runs 53 to 55). The error is on the
  safe side for hold at the top. Release 1.5 found its cause in how the model is written and wrote the 1.4 views
  again from the same database, and the check then passes (runs 60 and 64).
* The floorplan is that of 1.0, sized at 53% for the 1.0 netlist. The 1.4 netlist fills it to 50.2%, and the die
  does not shrink, because the outline stays for the SoC.
* CI runs the flow through placement for 1.4 in place of 1.0; ``make signoff`` still rebuilds and signs off 1.0.
* The clock tree keeps the depth of 1.3 (seven to nine levels, 256 ps of mean arrival at SS in the sign-off), which
  the tree builder sets from the two levels of clock gates. A shallower tree and an RTL patch that gates the upper
  accumulator bits were judged and not made (*ITIC specification*, section Power).
* The placed checks of the flow count the tied clock pins of unused spare flops as unclocked register pins, so CI
  passes that count to ``scripts/check_spare_clocks.tcl``, which accepts it only when every pin listed is such a
  spare's. The rule belongs in the placed checks.
* ``scripts/power_breakdown.tcl`` repeats the search for spares in use of ``scripts/power.tcl``,
  ``scripts/clock_picture.py`` ten lines of the legend drawing of ``scripts/unit_picture.py``,
  ``scripts/lib_ports.py`` the file checksum of ``scripts/mask_list.py``, and ``scripts/power_table.py``,
  ``mk/power.mk`` and the 1.4 steps of ``mk/ci.mk`` the shape of the tables and recipes of
  ``scripts/leaf_table.py``, ``mk/spare.mk`` and the 1.0 steps. ``flow/spare_clusters.tcl`` keeps the cell locking
  of ``flow/eco.tcl`` that ``flow/spare_eco.tcl`` had.


Release 1.3
-----------

Release 1.3 keeps the input handshake fault that release 1.7 mends. Its ready alternates while the last word
of a slot is withheld, so a sender must hold valid on each input until the word is taken.

Release 1.3 adds OVERRUN, bit 2 of IRQ at offset 0x008 (*ITIC interface*). It is set when a segment ends while
PENDING is still 1, so that firmware's retry sequencer can tell that an interrupt was lost, and a write of 1 to
bit 2 clears it. It does not raise ``irq``. Nothing else of the function changes, and the latency of 5 cycles and
the pass length of 532 cycles stay as they are.

The change is metal-only on the routed 1.2 block. Nine of its spares take the logic: a scan flop, two inverters,
two NAND2, a NOR2 and three AOI22 from clusters 35, 30 and 28, each cluster keeping one spare of every type. No
cell is added, removed, moved or resized, the fill stays, and the router rerouted only the 27 nets whose pins
changed. The masks that change from 1.2 are M2 to M7 and V1 to V6. Every base layer, M1, V7 to M9, and every pin
and label shape are as in 1.2. *ITIC integration notes*, section OVERRUN ECO, gives the spares in use with every
pin's net, the mask list and the clock leaves.

The OVERRUN flop joins the clock leaf ``clknet_leaf_18_clk`` and scan chain 3, which grows from 369 to 370 flops,
so what that chain shifts out is the complement of what it gave in 1.2. The pins, outline, supply pins, keep-outs
and the cells of the clock tree are those of 1.2, and the worst slack of every port group moved by 1.5 ps at most
against 1.2 (``make overrun-port-slacks``).

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds 1.0, 1.1 and 1.2 as before, then makes 1.3, and signs off all four:

* ``make final views``, ``make clip-final clip-views`` and ``make spare-final spare-views`` build releases 1.0,
  1.1 and 1.2 under ``build/``, ``build/clip`` and ``build/spare``, signed off by ``signoff/itic.toml``,
  ``signoff/itic_clip.toml`` and ``signoff/itic_spare.toml``.
* ``make overrun-final overrun-views`` applies ``eco/clip.patch`` and then ``eco/overrun.patch`` to a copy of the
  sources under ``build/overrun/src``, synthesizes it for equivalence, runs ``flow/overrun_eco.tcl`` on
  ``build/spare/final/itic.odb``, then the flow's post-route ECO stage with ``ECO_METAL_ONLY`` set, which stops
  where a repair would change a cell and found nothing to repair, and fill and GDS, and writes the 1.3 views under
  ``build/overrun``. Its sign-off is ``signoff/itic_overrun.toml`` (``itic-overrun``).

None of 1.0, 1.1 and 1.2 changes. In run 36 their DEFs had the sha256 checksums of run 31 (``58b81f8f98b1116b``,
``2ddb4dc2374fd6dd`` and ``2d7ed7abdb8aa5a2``), and the 1.3 DEF had that of run 35 (``ab6ba4210d955746``).

Sign-off of 1.3
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``1ebf685``
   * - Release run
     - run 36, ``make signoff`` from a clean checkout, 109 minutes for the four configurations
   * - Verdict
     - SIGNOFF PASS ``itic``, ``itic-clip``, ``itic-spare`` and ``itic-overrun``, all with ``--release``; project
       checks 5 of 5 passed on each layout, the spare check on 1.2 and 1.3, 9 of 9 CLIP and 13 of 13 OVERRUN
       mutants caught, the mask list passed
   * - Setup WNS at SS, functional and scan shift
     - +10.35 ps (``det_ready`` into the output stage) and +78.8 ps (held APB address into the read data register)
   * - Hold WNS at FF, both modes
     - +7.6 ps, as in 1.2
   * - Frozen against the 1.2 final DEF
     - ports, pins, pin order, outline, placement, base layers and clock tree unchanged, the OVERRUN flop
       ``spare_c35_sdfh_1`` excepted from the clock tree
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets routed again
     - 27: the 9 new nets and 18 whose pins changed, no neighbor and no clock net but the flop's leaf
   * - Masks that differ from 1.2
     - M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7
   * - Equivalence
     - with the synthesized 1.3 RTL, every register's next state
   * - Scan chains
     - chain 3 from 369 to 370 flops with the OVERRUN flop, 77 unused spare flops outside the chains

Status at release
~~~~~~~~~~~~~~~~~

Release 1.3 is signed off: in run 36, ``make signoff`` on a clean checkout gave SIGNOFF PASS for ``itic``,
``itic-clip``, ``itic-spare`` and ``itic-overrun`` under the release bars, and the own checks passed on all four
layouts, with the spare check on 1.2 and 1.3, the CLIP and OVERRUN mutants caught and the mask list of 1.3 against
1.2 passing. ``eco/overrun.patch`` adds OVERRUN to the copy of the sources after the CLIP patch.
``flow/overrun_eco.tcl`` finds the nets of the change by query on the 1.2 final database, takes nine spares (a
flop, two inverters, two NAND2, a NOR2 and three AOI22, each from a cluster that keeps one of its type), frees only
the inputs that it uses from their tie nets, stitches the flop into chain 3 on PENDING's clock leaf and routes only
the touched nets, with the fill in place (``make overrun-final overrun-views``). The flow's ECO stage found nothing
to repair, and it stops instead of repairing on a metal-only change. The first mapping missed setup at SS by 15.7
ps and was remade from the same spares (*OVERRUN ECO*). The frozen check holds 1.3 to the 1.2 ports, pins, outline,
placement, base layers and clock tree, the OVERRUN flop excepted, and equivalence holds it to the synthesized 1.3
RTL.

Closed at release 1.3:

* OVERRUN as a metal-only ECO on the 1.2 spares, with the gate mapping reviewed before the ECO's first run
  (findings V1 to V7 in *ITIC design review*), the mapping table of the spares in use, the mask list of the change
  (``make mask-list``, seen to fail on a moved cell, a base shape, a pin shape, M1 inside a cell, an unknown layer
  and a broken table in ``tests/cases/mask_list_bad``), the spare check on the spares left, the scan check naming
  the chain that grew, the power check counting the OVERRUN flop as functional, the clock leaves before and after,
  and 13 hand-made OVERRUN mutants, each caught by the patched bench.

Views of 1.3
~~~~~~~~~~~~

The views of 1.3 are those of 1.2 in ``build/overrun`` in place of ``build/spare``: GDS, netlist, LEF, SS and FF
Liberty and SPEF, and the SDC of both modes at both corners. Each Liberty view is written in a run of its own at
its corner. ``make overrun-views`` writes them and ``make overrun-own-checks`` reads them back as for 1.0 to 1.2.

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

* In the configuration's list of 12 bench runs, ``test=overrun`` takes the place of the one-neighbor workload run,
  which still runs in the bound bench and the own power check.
* A PENDING clear taken in the cycle in which a segment ends with PENDING at 1 sets OVERRUN, as the specification
  defines it, although that interrupt was served (*ITIC interface*, Conflicts).
* The OVERRUN flop is on a free-running leaf, so the block has one more flop outside the clock gates. Chain 3 is one
  flop longer, and what it shifts out is the complement of what it gave in 1.2. No ATPG patterns are generated
  here.
* ``scripts/leaf_clocks.tcl`` repeats the input checks and library reading of ``scripts/clock_insertion.tcl``,
  ``flow/overrun_eco.tcl`` the rerouting of touched nets of ``flow/clip_eco.tcl`` and a driver walk of the same
  shape as ``scripts/scan_shift.tcl``, and ``mk/overrun.mk`` the shape of the sources and sign-off recipes of
  ``mk/clip.mk`` and ``mk/spare.mk``.
* The scan and power checks count a spare as in use when its output reaches logic or a port, and the spare check
  when any cell or port reads its output. Both give the same nine spares on 1.3.


Release 1.2
-----------

Release 1.2 keeps the input handshake fault that release 1.7 mends. Its ready alternates while the last word
of a slot is withheld, so a sender must hold valid on each input until the word is taken.

Release 1.2 adds spare cells to the routed 1.1 block, so that a fix found after the base layers are made can be
made in metal alone. The function, the ports, the pins, the outline, the clock tree and the placement of every
1.1 cell stay as they are, and so do the latency of 5 cycles and the pass length of 532 cycles.

The layout has 39 clusters of 18 cells on a staggered 18 um grid over the standard-cell area, the output queue's
fence and the channel between SRAM columns A and B included: 624 spares (INVx1, INVx4, BUFx2, BUFx4, NAND2x1,
NOR2x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1 and SDFHx1, all LVT) and 78 tie cells, 1.57% of the placed cells. Every
logic cell has a spare of each type within 18.7 um. Every spare input is tied low through a tie cell of its
cluster and every output is open, and the spares are fixed in place and dont_touch. *ITIC specification*, section
Spare cells, derives the mix and the grid, and *ITIC integration notes*, section Spare cells, lists the clusters
and the layers that a metal-only change may alter, and says how a spare is taken into use.

The 78 spare flops are in no scan chain, and the chains keep their 1.1 lengths. The spares draw 0.8 uW at TT in
every workload, 0.004% of the standard-cell power at full load.

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds 1.0, then 1.1, then 1.2, and signs off all three:

* ``make final views`` builds release 1.0 under ``build/`` as before. Its sign-off is ``signoff/itic.toml``.
* ``make clip-final clip-views`` builds release 1.1 under ``build/clip`` from the 1.0 final database, as before.
  Its sign-off is ``signoff/itic_clip.toml`` (``itic-clip``).
* ``make spare-final spare-views`` places the spares on ``build/clip/final/itic.odb`` with every 1.1 cell locked,
  routes their tie nets, runs the flow's post-route ECO stage (which found nothing to repair), fill and GDS, and
  writes the 1.2 views under ``build/spare``. Its sign-off is ``signoff/itic_spare.toml`` (``itic-spare``), which
  holds the layout to the 1.1 netlist and testbench.

Neither 1.0 nor 1.1 changes. In run 31 their DEFs had the sha256 checksums of run 27 (``58b81f8f98b1116b`` for
1.0, ``2ddb4dc2374fd6dd`` for 1.1), and the 1.2 DEF had that of run 30 (``2d7ed7abdb8aa5a2``).

Sign-off of 1.2
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``a31a732``
   * - Release run
     - run 31, ``make signoff`` from a clean checkout, 85 minutes for the three configurations
   * - Verdict
     - SIGNOFF PASS ``itic`` (29 checks passed, 5 not applicable), ``itic-clip`` (30 passed, 4 not applicable) and
       ``itic-spare`` (30 passed, 4 not applicable), all with ``--release``; project checks 5 of 5 passed on each
       layout, and the spare check on the 1.2 layout
   * - Setup WNS at SS, functional and scan shift
     - +10.5 ps (``det_ready`` into the output stage) and +78.5 ps (held APB address into the read data
       register), as in 1.1
   * - Hold WNS at FF, both modes
     - +7.6 ps (1.1: +7.5 ps)
   * - Frozen against the 1.1 final DEF
     - ports, pins, pin order, outline, placement, clock tree and logic unchanged, the 78 spare flops excepted
   * - Cells added, resized, moved, removed
     - 702 (624 spares and 78 tie cells), 0, 0, 0
   * - Nets routed again
     - 141: the 78 tie nets and 63 neighbors. Two of these differ only in a patch, and the changed wiring of
       each of the other 61 passes within 1.1 um of a spare or tie cell.
   * - Placed cells
     - 44,743
   * - Scan chains
     - as in 1.1, with the 78 spare flops outside the chains

Status at release
~~~~~~~~~~~~~~~~~

Release 1.2 is signed off: in run 31, ``make signoff`` on a clean checkout gave SIGNOFF PASS for ``itic``,
``itic-clip`` and ``itic-spare`` under the release bars, and the own checks passed on all three layouts, with the
spare check on the 1.2 layout. ``flow/spare_eco.tcl`` places 39 clusters of 16 spares and two tie cells on a
staggered 18 um grid over the standard-cell area of the 1.1 final database, with every 1.1 cell locked, ties every
spare input, fixes the spares in place as dont_touch and routes only the tie nets (``make spare-final
spare-views``). The frozen check holds the 1.2 layout to the 1.1 ports, pins, outline, placement, clock tree and
logic, the spare flops excepted, and equivalence holds it to the 1.1 netlist. The post-route ECO stage found
nothing to repair, so no 1.1 cell was resized. The router took up 63 neighbors of the tie nets. Two differ only in
a patch, and the changed wiring of each of the other 61 passes within 1.1 um of a spare (*Spare cell ECO*).

Closed at release 1.2:

* Spare cells on the routed 1.1 block, with the mix and grid derived in *ITIC specification*, a check of the
  clusters, ties, open outputs, placement status and the 25 um reach (``make spare-check``, seen to fail on a small
  faulty layout in ``tests/cases/spare_bad``), the spare flops named apart by the scan and power checks, the
  cluster table and picture and the table of base and metal layers in *ITIC integration notes*.

Views of 1.2
~~~~~~~~~~~~

The views of 1.2 are those of 1.1 in ``build/spare`` in place of ``build/clip``: GDS, netlist with the spares,
LEF, SS and FF Liberty and SPEF, and the SDC of both modes at both corners. ``make spare-views`` writes them and
``make spare-own-checks`` reads them back as for 1.0 and 1.1.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

* The router took up 63 nets beside the 78 tie nets, two clock leaf nets among them. The goal bounds their number
  at that of run 30, and a later change of the flow or the router may move it.
* The final GDS carries the output queue's fence box as a marker layer that the GDS merge numbers itself (31/0
  today), as in 1.0 and 1.1. The layer table names it, and the integration notes say to remove it if the chip's
  layer map uses the number.
* The spare check reads the database in the layout tool, because the installed OpenROAD cannot read its schema and
  a DEF does not record dont_touch. The timing of a spare flop once used, and the routing of a fix, are not checked
  here.


Release 1.1
-----------

Release 1.1 keeps the input handshake fault that release 1.7 mends. Its ready alternates while the last word
of a slot is withheld, so a sender must hold valid on each input until the word is taken.

Release 1.1 adds CLIP, a read-only register at offset 0x014 that gives the number of samples of the last completed
segment that were clipped on their way to ``det_data`` (*ITIC interface*, section Registers). Nothing else changes
at the ports, and the latency of 5 cycles and the pass length of 532 cycles stay as they are. A read of 0x014 no
longer gives PSLVERR.

The change reaches the block as a functional ECO on the routed 1.0 database (*ITIC specification*, section CLIP
count). The ECO adds 207 synthesized cells and 39 flops, and keeps every 1.0 cell in its place. The frozen check of
its sign-off holds the ports, pins, pin order, outline, placement and clock tree to the 1.0 layout, the new flops
excepted. Scan stays full, with 368 or 369 clk flops on each of chains 0 to 14 and 69 pclk flops on chain 15.

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds 1.0 to GDS, then the ECO, and signs off both:

* ``make final views`` builds release 1.0 under ``build/`` exactly as before, from the frozen RTL, constraints
  and flow. Its sign-off is ``signoff/itic.toml``.
* ``make clip-final clip-views`` patches a copy of the sources with ``eco/clip.patch`` under ``build/clip/src``,
  synthesizes the patched RTL and the ECO logic, runs the ECO on ``build/final/itic.odb``, repairs and fills the
  result, and writes the 1.1 views under ``build/clip``. Its sign-off is ``signoff/itic_clip.toml``
  (``itic-clip``).

Sign-off of 1.1
~~~~~~~~~~~~~~~

The release is the commit whose ``make signoff`` from a clean checkout gives SIGNOFF PASS for both configurations
under the sign-off's release bars and passes the project's checks on both layouts. The table holds the figures of
that run, run 27 of the table of runs. Run 26, the same command on commit ``c59b99d`` without the release bars,
gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``996d1b8``
   * - Release run
     - run 27, ``make signoff`` from a clean checkout, 66 minutes for both configurations
   * - Verdict
     - SIGNOFF PASS ``itic`` (29 checks passed, 5 not applicable) and SIGNOFF PASS ``itic-clip`` (30 checks passed,
       4 not applicable), both with ``--release``; project checks 5 of 5 passed on each layout
   * - Setup WNS at SS, functional and scan shift
     - +10.5 ps (``det_ready`` into the output stage, as in 1.0) and +78.5 ps (held APB address into the read data
       register, through the new CLIP select; 1.0 had +142.0 ps)
   * - Hold WNS at FF, both modes
     - +7.5 ps
   * - Frozen against the 1.0 final DEF
     - ports, pins, pin order, outline, placement and clock tree unchanged, the 39 CLIP flops excepted
   * - ECO cells added, resized, moved, removed
     - 243 (207 of the change and 36 hold buffers), 10, 0, 0
   * - Nets routed again
     - 384
   * - Placed cells
     - 44,041
   * - Scan chains
     - chain 0 368 clk flops, chains 1 to 14 369 each, chain 15 69 pclk flops

The port slacks, insertion delays, IR drop and power of the same run are given in *ITIC integration notes*.

Status at release
~~~~~~~~~~~~~~~~~

Release 1.1 is signed off: in run 27, ``make signoff`` on a clean checkout gave SIGNOFF PASS for ``itic`` and for
``itic-clip`` under the release bars, and the own scan, four-state, power, metrics (with latency) and views checks
passed on both layouts, on the ECO'd one with the patched testbench. ``eco/clip.patch`` adds CLIP to a copy of the
frozen RTL, model and testbench, and ``flow/clip_eco.tcl`` adds the change's 207 synthesized cells to the 1.0 final
database (``make clip-final clip-views``). The ECO'd layout's recorded figures equal those of run 25 in a working
copy and of run 26 (the same command on ``c59b99d``, without the release bars), and its DEF has the same checksum.
In the ECO configuration the bench list gives ``test=clip`` the place of the idle workload run, because the
sign-off takes at most 12 runs; the idle workload still runs in the own power check. The draw of mutants put none
into the new logic, so ``make clip-mutants`` runs nine hand-made mutants of it against the patched bench, in CI and
after the ECO sign-off; it was added after the release commit (``28a7b61``), and all nine failed the bench in run
28.

Closed at release 1.1:

* CLIP as a functional ECO on the routed 1.0 database, with the 1.0 ports, pins, outline, placement and clock tree
  frozen, full scan kept, and the patched bench checking CLIP after every segment of every run (*CLIP functional
  ECO*); nine hand-made mutants of the CLIP logic, each caught by the patched bench.

Views of 1.1
~~~~~~~~~~~~

The views of 1.1 are those of the table below, in ``build/clip`` in place of ``build``: GDS, scan-inserted
netlist, LEF, SS and FF Liberty and SPEF, and the SDC of both modes at both corners. ``make clip-views`` writes
them and ``make clip-own-checks`` reads them back as for 1.0.


Release 1.0
-----------

Release 1.0 keeps the input handshake fault that release 1.7 mends. Its ready alternates while the last word
of a slot is withheld, so a sender must hold valid on each input until the word is taken.

Release 1.0 is the first hand-off of ``itic``, the inter-track interference canceller, as one flat block on ASAP7
at 889 ps with TAPS 20. It contains:

* the RTL, one module per file, with its SRAM, clock gate and synchronizer wrappers;
* the bit-exact reference model, the self-checking testbench and the simulation models of the two SRAMs;
* the constraints of the functional and scan shift modes;
* the flow from synthesis to GDS (synthesis, floorplan, power grid, placement, scan stitch, clock tree, routing,
  post-route ECO and fill), driven by make. The floorplan fences the output queue in an east strip at the ``det_*``
  pins. The ECO stage times the routed layout with extracted parasitics and repairs it before fill, and in the
  release run it found nothing to repair;
* the sign-off configuration, the project's checks beyond sign-off, and the hand-off views that the flow builds
  with their read-back (``make views-check``);
* a report of the worst setup and hold path of each timing class after sign-off (``make path-classes``).

Release run
~~~~~~~~~~~

The release is the commit whose ``make signoff`` from a clean checkout gives SIGNOFF PASS and passes the
project's checks. The table holds the figures of that run, run 21 of the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Release commit
     - ``a1ef355``
   * - Release run
     - run 21, ``make signoff`` from a clean checkout, 29 minutes
   * - Verdict
     - SIGNOFF PASS (29 checks passed, 5 not applicable, without the release bars), project checks 5 of 5
       passed
   * - Setup WNS at SS, functional and scan shift
     - +10.5 ps and +142.0 ps
   * - Hold WNS at FF, both modes
     - +7.1 ps
   * - Placed cells
     - 43,798

Run 27, the release run of 1.1, rebuilt the same 1.0 layout from a clean checkout and signed it off under the
release bars (SIGNOFF PASS ``itic``, setup +10.5 ps, hold +7.1 ps). The port slacks, insertion delays, IR drop and
power of 1.0 in run 21 were given in the integration notes of ``a1ef355``; the notes now give those of 1.1.

Status at release
~~~~~~~~~~~~~~~~~

Release 1.0 is signed off: ``make signoff`` on a clean checkout gives SIGNOFF PASS, and the own scan, four-state,
power, metrics (with latency) and views checks pass in the same run. The RTL is frozen at commit ``544261f``, and
the outline is fixed there at a core of 169.776 x 106.110 um (393 rows of 3,144 sites) in a die of 173.232 x
108.270 um, sized from the measured cell and SRAM areas at 53% and 1.6:1. The locked limits hold the die area as a
goal. A later RTL change needs a reason from a report, a review or a failing test.

Closed at release 1.0 and kept since:

* The review findings R1 to R11 and the three cases of the second review, each with the run that covers it (*ITIC
  design review*).
* The same-cycle orders of *ITIC interface* (COEF, CTRL and SECTOR accesses in the cycle of a take, a PENDING clear
  in the cycle of a segment end), tested by ``test=same_cycle`` at four ``pclk`` phases.
* The gating of a disabled neighbor, checked in every lane by a checker bound into the clock gates, which catches
  mutant 96.
* A post-route ECO stage on the extracted routed layout, shown repairing 497 hold and 51 slew misses (*Post-route
  ECO stage*).
* The output queue fenced within 21 um of the ``det_*`` pins, and each unit's box measured (*Unit placement*).
* The hand-off views (GDS, LEF, SS and FF Liberty, scan-inserted netlist, SS and FF SPEF, SDC of both modes at both
  corners), read back as a macro in a wrapper within 7.4 ps of the block's sign-off (*Hand-off views and their
  read-back*).
* CI: lock, design, bench, coverage and mutants, the flow of 1.5 through placement with its checks, equivalence of
  the placed netlist with the patched RTL, the early sign-off and the floorplan and scan check.


Views
-----

You build the views with ``make final views``. The final stage writes the routed layout and merges the GDS, and the
views stage extracts the routed block and writes the models, one corner in each session of the layout tool. A model
written with several corners loaded takes the slow clock to output at the fast corner, so the corners are kept
apart. The models are written from the functional constraints with the driving cells of the inputs removed,
because a model that counts the driver into every arc hides hold at the top.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - View
     - File
     - Written by
   * - GDS
     - ``build/final/itic.gds``
     - ``make final``
   * - Scan-inserted netlist
     - ``build/final/itic.v``, also ``build/views/itic.v``
     - ``make final``, ``make views``
   * - LEF abstract
     - ``build/views/itic.lef``
     - ``make views``, with the SS corner
   * - Liberty, SS and FF
     - ``build/views/itic_ss.lib``, ``build/views/itic_ff.lib``
     - ``make views``, one session per corner
   * - SPEF, SS and FF
     - ``build/views/itic_ss.spef``, ``build/views/itic_ff.spef``
     - ``make views``, one session per corner
   * - SDC, functional and scan shift modes
     - ``build/views/itic_MODE_CORNER.sdc`` (MODE ``func`` or ``shift``, CORNER ``ss`` or ``ff``)
     - ``make views``, one session per mode and corner, with each port delay given against its reference register

``make views-check`` reads the views back: the LEF against the DEF, each written SDC in a fresh session, and the
LEF and Liberty views as a macro in a one-instance wrapper timed with the port budgets (*Hand-off views and their
read-back* in ``runs/``). ``make doc-figures`` then regenerates the layout tables of *ITIC integration notes* from
the same layout and views.


Make targets
------------

The table gives what each make target builds or checks, and where it writes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Result
   * - ``make sim``
     - every testbench run on the RTL, in the simulator, with the bound checkers
   * - ``make eco``
     - the post-route ECO stage: the routed layout extracted and timed in both modes at SS and FF, repaired
       where it fails, in ``build/eco/``
   * - ``make final views``
     - the routed GDS, DEF and netlist in ``build/final/``, and the LEF, netlist, SS and FF Liberty and
       SPEF, and the SDC of each mode and corner in ``build/views/``
   * - ``make views-check``
     - the views read back: the LEF against the DEF, each written SDC against the flow's timing, and the
       LEF and Liberty as a macro against the block's own timing and the sign-off reports in
       ``build/signoff/``
   * - ``make signoff``
     - the 1.6 and 1.7 layouts and views, ``signoff run signoff/itic_handshake.toml`` with the release bars,
       the own checks, floorplan check, worst-path report, power breakdown and pictures of 1.7, and the Liberty
       ports of 1.7 against 1.6 (at ``1e282bf``: every release from 1.0 to 1.6)
   * - ``make handshake-final handshake-views``
     - release 1.7: the patched sources, synthesis, layout and views under ``build/handshake/``
   * - ``make handshake-signoff``
     - ``signoff run signoff/itic_handshake.toml`` and the own checks of 1.7
   * - ``make handshake-sim``
     - every run of the 1.7 testbench on the patched RTL, in the simulator, with the bound checkers
   * - ``make handshake-lib-ports``
     - the Liberty port figures of 1.6 and 1.7 at SS and FF in ``doc/generated/handshake_lib_ports.rst``
   * - ``make unit-boxes unit-picture``
     - each unit's box on the routed layout in ``build/final/units.log``, and the picture of the placed
       units in ``build/final/itic_units.png``, which ``make doc-picture`` copies to ``doc/layout.png``
   * - ``make doc-figures``
     - the tables of pins, supply straps, obstructions and clock insertion in ``doc/generated/``, from the
       final layout and views
   * - ``make clip-final clip-views``
     - release 1.1: the patched sources, the patched synthesis, the ECO on ``build/final/itic.odb``, its
       repair and fill, and the views, all under ``build/clip/``
   * - ``make clip-signoff``
     - ``signoff run signoff/itic_clip.toml``, the own checks and the worst-path report on the ECO'd
       layout, and the CLIP mutants (``make signoff`` runs it after 1.0)
   * - ``make spare-final spare-views``
     - release 1.2: the spare cells on ``build/clip/final/itic.odb``, their tie nets routed, the ECO stage,
       fill and the views, all under ``build/spare/``
   * - ``make spare-signoff``
     - ``signoff run signoff/itic_spare.toml``, the own checks with the spare check, and the worst-path
       report on the 1.2 layout (``make signoff`` runs it after 1.1)
   * - ``make spare-check``
     - the spare clusters of the final layout against the mix, ties, open outputs, fixed placement,
       dont_touch and the 25 um reach, with the cluster table; ``make spare-doc`` copies the table and the
       picture into ``doc/``
   * - ``make spare-port-slacks``
     - the worst slack of each port group in the 1.1 and 1.2 sign-offs, in each mode at SS, TT and FF
   * - ``make spare-rerouted``
     - the nets that the spare ECO added, rewired or routed again, against the 1.1 DEF
   * - ``make overrun-final overrun-views``
     - release 1.3: the patched sources and synthesis, the OVERRUN ECO on ``build/spare/final/itic.odb``,
       the ECO stage (which may repair nothing), fill and the views, all under ``build/overrun/``
   * - ``make overrun-signoff``
     - ``signoff run signoff/itic_overrun.toml``, the own checks with the spare check, the worst-path
       report, the OVERRUN mutants and the mask list on the 1.3 layout (``make signoff`` runs it after 1.2)
   * - ``make overrun-sim``, ``make overrun-mutants``
     - every run of the 1.3 bench on the patched RTL; 13 hand-made mutants of the OVERRUN logic, each of
       which must fail the bench
   * - ``make mask-list``
     - every layer of the 1.3 GDS against the 1.2 GDS, failing where a base layer, a pin shape or M1 inside
       a cell differs; ``make mask-doc`` writes the table into ``doc/generated/``
   * - ``make overrun-doc``, ``make overrun-leaves``, ``make overrun-rerouted``, ``make
       overrun-port-slacks``
     - the tables of the spares in use, the masks and the clock leaves for the integration notes; the clock
       leaves alone; the nets that the ECO routed again; the worst slack of each port group, 1.2 against
       1.3
   * - ``make power-final power-views``
     - release 1.4: the 1.3 sources synthesized whole and laid out afresh with ``flow/power_settings.tcl``,
       fill, GDS and the views, all under ``build/power/``
   * - ``make power-signoff``
     - ``signoff run signoff/itic_power.toml``, the own checks with the spare check, the worst-path report,
       the power breakdowns of 1.3 and 1.4, the pictures, the Liberty port figures and the port-group
       slacks of 1.3 against 1.4 (``make signoff`` runs it after 1.3)
   * - ``make power-breakdown``, ``make power-doc``
     - the standard-cell power of a final layout at full load by group, unit, flavor and drive
       (``BREAKDOWN_BUILD=build/overrun`` for 1.3); the tables of 1.3 against 1.4 in
       ``doc/generated/power_breakdown.rst``
   * - ``make power-pictures``, ``make clock-picture``
     - the pictures of the 1.4 units and clock tree in ``build/power/final/``; the clock tree of any final
       layout
   * - ``make power-port-slacks``
     - the worst slack of each port group in the 1.3 and 1.4 sign-offs, as a table in
       ``doc/generated/power_port_slacks.rst``
   * - ``make lib-ports``, ``make lib-ports-bad``
     - the worst setup, hold, clock to output and input capacitance figures of each port group, and the
       clock insertion, in the SS and FF Liberty views of 1.3 (``build/overrun/views``) against 1.4
       (``build/power/views``), as a table in ``doc/generated/lib_ports.rst``; the comparison refusing a
       missing pin, a broken table, a missing group, a cut-off file and a missing file in
       ``tests/cases/lib_ports_bad``
   * - ``make fast-final fast-views``
     - release 1.5: the 1.3 sources patched with ``eco/fast.patch`` under ``build/fast/src``, laid out at
       800 ps with the constraints of ``constraints/fast`` and ``flow/fast_settings.tcl``, fill, GDS and
       the views, all under ``build/fast/``
   * - ``make fast-signoff``
     - ``signoff run signoff/itic_fast.toml``, the own checks at 800 ps with the 24.80 mW full-load limit
       and the spare check, the worst-path report, the power breakdown, the pictures, the Liberty port
       figures and the port-group slacks of 1.4 against 1.5 (``make signoff`` runs it after 1.4)
   * - ``make fast-pictures``, ``make fast-doc``, ``make fast-port-slacks``, ``make fast-lib-ports``
     - the pictures of the 1.5 units and clock tree in ``build/fast/final/``; the breakdown tables of 1.4
       against 1.5 in ``doc/generated/fast_power_breakdown.rst``; the port-group slacks and Liberty port
       figures of 1.4 against 1.5 in ``doc/generated/``
   * - ``make queue-test``, ``make queue-test-bad``
     - release 1.5: the output queue test on the 1.5 patched RTL (13 words held under long ``det_ready``
       stalls, the earlier slot release); the same test failing on a queue one word shallower and on a port
       that returns its credit early
   * - ``make compact-final compact-views``
     - release 1.6: the 1.3 sources synthesized whole and laid out in the compact outline with
       ``flow/compact_settings.tcl`` and the derivative's floorplan, macro, grid and pin scripts, fill, GDS and
       the views, all under ``build/compact/``
   * - ``make compact-signoff``
     - ``signoff run signoff/itic_compact.toml``, the own checks with the spare and clock checks, the floorplan
       check on the placed and routed layout, the worst-path report, the power breakdown, the pictures, the
       Liberty port figures and the pin table (``make signoff`` runs it after 1.5)
   * - ``make compact-floorplan-check``
     - the floorplan check of the derivative: aspect 1.6 within 1%, 63% within 2 points placed and 65% within
       3 points routed, pin sides and layers, SRAM orientations and keep-outs, the fence, scan
   * - ``make clock-check``, ``make clock-check-bad``
     - mean ``clk`` insertion at SS against ``CLOCK_INSERTION_LIMIT_PS``, port register skew (44.5 ps) and
       clock-pin slew (60 ps) at SS, TT and FF from the views' parasitics; the same check failing under limits
       that no layout meets
   * - ``make compact-pin-table``, ``make pin-table-bad``
     - the pin and supply pin tables of the final layout and its LEF in ``doc/generated/compact_pins.rst``,
       with every port's edge and order checked against the 1.4 final DEF; twelve faulty layouts and
       abstracts that it must refuse
   * - ``make compact-pictures``, ``make compact-doc``, ``make compact-port-slacks``, ``make compact-lib-ports``
     - the pictures of the 1.6 units and clock tree in ``build/compact/final/``; the breakdown tables of 1.4
       against 1.6 in ``doc/generated/compact_power_breakdown.rst``; the port-group slacks and Liberty port
       figures of 1.4 against 1.6 in ``doc/generated/``
   * - ``make gds-layers``
     - the table of the final GDS's layers, each marked base or metal from the kit's layer map
   * - ``make clip-mutants``
     - nine hand-made mutants of the CLIP logic, each run with ``test=clip`` and then ``test=same_cycle``
       on the patched sources, each of which must fail the bench
   * - ``make own-checks``
     - scan shift through the 16 chains, the four-state reset run, the power of the three workloads, the
       SLVT, outline and latency figures, and the views read back
   * - ``make path-classes``
     - after ``make signoff``, the worst setup path at SS and hold path at FF of each timing class, on the
       final layout with the sign-off's parasitics, as a table in ``build/paths/``


Continuous integration
----------------------

``make ci`` judges release 1.7. It runs the sign-off command's lock, design, bench, coverage and mutant checks and
the planted faults of ``itic-handshake``, the 1.7 flow through synthesis, floorplan and placement with their
checks, equivalence of the placed netlist with the patched RTL, the early sign-off on the placed DEF and the
floorplan and scan check. It also shows the own checks that ``make signoff`` runs on 1.7 failing on their bad
cases: the floorplan check, the outline checks, the spare check and the scan check's spare rules, the spare clock
check, the power table, the clock tree walk, the Liberty port comparison and the pin table. The unused spares
placed with the design have their clock pins on tie cells, which the placed checks count as unclocked register
pins, and ``scripts/check_spare_clocks.tcl`` accepts that failure alone, and only when every pin listed is the
tied clock pin of an unused spare flop. On a clean clone of ``33fc1b0`` with an empty HOME, beside the release run
68, it took 16 minutes on this machine, and 14 of 14 steps passed.

At commit ``1e282bf``, ``make ci`` judged releases 1.0 to 1.6: the lock, design and bench checks of their
configurations, the hand-made CLIP and OVERRUN mutants, the mask list, the output queue test of 1.5 and the 1.6
flow through placement (27 steps in 12 minutes on a clean clone, beside the release run 67).

Known limits
------------

* The SRAMs have typical-only Liberty views, which stand in at SS and FF with a 10% derate. SRAM timing, SRAM power
  and the IR drop rest on them and are estimates.
* The kit's LEF has no antenna rules, so the antenna check of the sign-off does not apply and the block was not
  checked for antennas.
* The block is a single level, so the release has no flat-timing step. The top times the block through its Liberty
  views, or flat with the netlist and SPEF.
* The LEF abstract obstructs all layers, M8 and M9 included, over the whole outline. Your M8 and M9 straps over the
  block must land on its supply pins.
* The margins are small. Setup has 10.5 ps to spare on the ``det_ready`` paths at SS, and hold 7.1 ps at FF in
  1.0 and 7.5 ps in 1.1. The fence shortened the ``det_ready`` paths, and hold repair then put a buffer on a net
  that their setup paths share, which cost 13 ps against run 10.
* The block has about 43,800 placed cells in 1.0, under the 50,000 planned, at TAPS 20, the largest accepted value.
* Static IR drop is fed at the block's M9 pins, as the sign-off command does. The top's grid adds its own drop.
* The sign-off design check allows no bench that reaches inside the block, so the bound checkers run in an extra
  bench. A release counts the design's own bench alone, in which mutant 96 survives (19 of 20 control mutants,
  above the bar of 14).
* The testbench's ``random_coefs`` task has no ``begin`` and ``end`` around its loop body, so each call draws the
  index repeatedly but writes one coefficient. It stands in the frozen 1.0 bench and the patched copies. Fixing it
  would change the stimulus of every run, so it is left as is.
* The 1.0 testbench drives ``apb_penable`` at the ``pclk`` edge at which the APB bridge samples it, so the length
  of an access differs by one ``pclk`` cycle between the two simulators. The runs do not depend on it. The 1.1
  testbench in ``eco/clip.patch`` drives the APB inputs at the falling edge.
* ``tools/clip_synth.tcl`` repeats 17 lines of ``tools/synth.tcl``, and ``flow/clip_eco.tcl`` and
  ``flow/spare_eco.tcl`` the cell locking of ``flow/eco.tcl``, because the 1.0 and 1.1 scripts stay byte for byte
  as they built their releases. ``mk/spare.mk`` repeats the shape of the sign-off recipe of ``mk/clip.mk``, and the
  chain trace in ``scripts/scan_shift.tcl`` repeats eight lines of the clock trace in ``scripts/clock_trace.tcl``,
  left so because the release run checked the layouts with these scripts.
* 1.1: the ECO's hold repair resized 10 cells of 1.0 in place and added 36 hold buffers, for one miss of 0.9 ps at
  FF; the frozen check allows a resize, since the placement is kept.
* 1.1: the ECO configuration's bench list gives ``test=clip`` the place of the idle workload run, because the
  sign-off takes at most 12 runs. The idle workload still runs in the project's power check of the ECO'd layout.
* 1.1: the sign-off's draw of mutants put none into the CLIP logic. ``make clip-mutants`` runs nine hand-made
  mutants of it against the patched bench instead, in CI and in ``make signoff``; it came after the release commit,
  and in run 28 each of the nine failed the bench.


Pending items
-------------

``signoff/pending`` lists no open item at the release commit, so no figure is pending.
