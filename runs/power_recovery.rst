Power recovery
==============

Release 1.4 is the 1.3 function (the 1.0 sources with ``eco/clip.patch`` and ``eco/overrun.patch``) synthesized
whole and laid out afresh under ``build/power`` (``make power-final``), with ``flow/power_settings.tcl`` on top
of the flow's settings and the tree options of ``POWER_CTS_ARGS``. Its goal is at least 10% less standard-cell
power at full load than 1.3, at the same clock, outline and pins. Runs 37 to 51 measured where the power goes
and tried each change of the plan in *ITIC specification*, section Power. Each trial build ran the flow with
8 threads to GDS in a folder of its own, and then the own power check on its final netlist (all three
workloads, full load at TT). The 1.0 to 1.3 builds were untouched by them.

Run 37: where the 1.3 power goes
--------------------------------

``make power-breakdown`` on the 1.3 release layout of run 36, with the activity of its own power check, summed
to the check's total:

.. code-block:: text

   breakdown: standard cells 22.320 mW by the timer, 22.320 mW summed over 108754 cells
   breakdown: flops 7.897 mW, of which 4.386 mW with their data held still

The largest groups are the flops (4.39 mW at their clock pins, 3.51 mW on their data side), the correlator's
logic (5.57 mW), the lanes (4.07 mW), the clock buffers (2.65 mW) and 2,281 setup repair buffers (1.33 mW).
Leakage is 0.08 mW at TT. Nearly every cell is an x1 or x2 drive, because the flow kept the xp33 to x1p5
drives out, as the platform does. The flops that the clock reaches at full load are those of the correlator
(1,760, 1.96 mW at their clock pins), the lanes (1,568, 1.75 mW) and the window (265, 0.23 mW). The tables stand
in the specification.

The sign-off's own power report of run 36 splits its 25.352 mW alike (read from its instance table with the same
unit list): flops 8.24, correlator 7.29, lanes 5.06, clock buffers 3.39, hold buffers 0.40 mW. Its switching
power is 11.29 mW against the own check's 8.28 mW, from its own activity run and extraction, while internal
power agrees (13.98 against 13.96 mW).

Runs 38 to 51: trial builds
---------------------------

Each run changes one thing against the run named in its row. The settings of each are given after the table.
Setup is the flow's worst slack at SS in the functional mode and hold the worst at FF, after the post-route ECO
stage where it repaired, else before it.

.. list-table:: Trial builds of 1.4, own power check at full load, TT
   :header-rows: 1
   :widths: 6 34 10 9 9 9 9 14

   * - Run
     - Change
     - Cells, utilization
     - Setup (ps)
     - Hold (ps)
     - Logic (mW)
     - Clock (mW)
     - Standard cells (mW)
   * - 38
     - 1.3 RTL through the 1.0 flow and settings
     - 42,411, 54.6%
     - +22.9
     - +6.6
     - 11.822
     - 2.910
     - 22.634
   * - 39
     - spares placed with the design (against 38)
     - 43,131, 55.2%
     - +22.7
     - +7.8
     - 11.846
     - 2.922
     - 22.670
   * - 40
     - power recovery pass after setup repair, 15 ps kept (against 39)
     - 43,131, 55.2%
     - +16.8
     - +7.9
     - 11.774
     - 2.922
     - 22.600
   * - 41
     - clock leaves aimed at 56 ps, BUFx2 among the leaf buffers (against 40)
     - 43,131, 55.2%
     - +16.3
     - +7.6
     - 11.800
     - 2.729
     - 22.431
   * - 42
     - power-priced placement and repair, slack beyond the margin given to power (against 39)
     - 43,086, 55.1%
     - +10.7
     - +6.5
     - 11.560
     - 2.821
     - 22.312
   * - 43
     - small drives and hold delay cells allowed, no recovery pass (against 41)
     - 42,118, 51.9%
     - +7.8
     - +0.2
     - 9.263
     - 2.540
     - 19.695
   * - 45
     - placement density 0.72 (against 41)
     - 42,535, 54.9%
     - +17.0
     - +7.2
     - 11.640
     - 2.523
     - 22.056
   * - 46
     - synthesis that prices switching, no recovery pass (against 41)
     - 43,340, 55.1%
     - +12.4
     - +6.6
     - 11.799
     - 2.745
     - 22.468
   * - 47
     - density 0.70 and the power-priced layout of run 42 (against 43)
     - 41,705, 51.7%
     - +18.4
     - +6.0
     - 9.202
     - 2.423
     - 19.535
   * - 48
     - the power-priced layout of run 42 (against 43)
     - 42,093, 51.9%
     - +13.9
     - -1.5
     - not run
     - not run
     - ECO failed
   * - 49
     - density 0.72 (against 43)
     - 41,757, 51.7%
     - +12.8
     - +1.4
     - 9.091
     - 2.541
     - 19.517
   * - 50
     - hold padded to 5 ps in the post-route ECO (against 49)
     - 41,757, 51.7%
     - +12.8
     - +6.7
     - 9.142
     - 2.541
     - 19.561
   * - 51
     - spares legalized with the logic free to move (against 50)
     - 41,757, 51.7%
     - +17.6
     - +6.5
     - 9.199
     - 2.498
     - 19.583

Runs 40, 42 and 46 each gained less than 2%. The recovery pass kept none of the moves that it tried, since setup
repair before it had already sized 7,264 cells for area on paths that met.
The power-priced layout of run 42 gained 0.36 mW on the 1.0 cells, but nothing on top of the small cells and the
denser placement (run 47 against run 49), and in run 48 its ECO left hold at -1.5 ps. All three are left out of
1.4.

Run 43 decided the release. With the small drives free, synthesis and repair took xp33 to xp67 cells, whose input
capacitance is 35 to 65% of the x1 cells', and the logic fell from 11.80 to 9.26 mW. The hold repair took the
HB delay cells in place of BUFx2 chains. The router finished without a violation, and a sign-off of the layout,
routing, DRC, LVS and power alone (run 44) passed all four, with 24,296 markers in the rules that stock blocks
break too, and gave 22.507 mW of standard-cell power against 1.3's 25.352 mW (-11.2%).

In runs 43 and 49 the post-route ECO sized up hold delay cells that drove the long wires to the SRAM data pins,
whose slew had gone over 320 ps (``hold5309/Y``, 352.8 ps), and left hold at FF at +0.2 and +1.4 ps on that path:

.. code-block:: text

   22.46  203.02 v hold5573/Y (HB1xp67_ASAP7_75t_R)
   20.67  223.69 v hold5309/Y (BUFx2_ASAP7_75t_SL)
           1.39   slack (MET)

The ECO stage now pads hold to a margin whenever it repairs (``eco_hold_margin``, 5 ps for 1.4, none for 1.0), which
added about 400 hold delay cells in run 50 and held hold at +6.7 ps, for 0.04 mW.

In run 50 the spares were legalized with every logic cell locked, as on a routed layout, and at a density of
0.72 one stood 11.2 um from its cluster's point, beyond the 7 um that the 25 um reach leaves. The place stage
now lets the legalizer move logic aside for them, and fails beyond 7 um. Run 51 placed 38 clusters (608 spares
and 76 ties) within 3.1 um.

Runs 52 to 55: sign-off of 1.4
------------------------------

Run 52 built 1.4 in ``build/power`` with the settings of run 51 (``make power-views``) and ran the whole sign-off
with ``--record``, which wrote the rows of ``itic-power`` to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS itic-power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.020551 hold_slack_ns=0.006344 ... standard_cell_power_mw=21.984

The own views check then failed on the 1.4 views. Read back as a macro, the Liberty model was up to 18.5 ps more
pessimistic than the flat timing of the views on the hold of ``smp_data`` and two APB inputs (38 of 248 ports
beyond the check's 6 ps at SS), where 1.3 had stayed within 5.3 ps. Hold repair had turned 248 of the 260 port
buffers into hold delay cells, so run 53 kept them BUFx2 (``keep_port_buffers``), as in 1.3:

.. code-block:: text

   views: FAIL wrapper ss ports: 38 of 248 outside -6.0 to +1.0 ps of the flat timing of the views, largest -16.78 ps
   SIGNOFF PASS itic-power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.01335 hold_slack_ns=0.007046 ... standard_cell_power_mw=22.089

The sign-off passed again, the rows were written again, and the model's pessimism stayed (-16.78 ps). Run 54 left
the hold delay cells out of the whole build (-15.84 ps, 58 ports) and run 55 kept BUFx2 off the clock leaves
(-16.73 ps, 38 ports). The class slacks of the wrapper agree with the sign-off within 10 ps in every case, and the
error lies on the safe side, so the item stands open in ``signoff/pending`` with these three attempts. Run 53's
layout is that of release 1.4.

.. list-table:: Sign-off of 1.4 against 1.3 (run 53 against run 36), power at full load at TT
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.3
     - 1.4
     - Change
   * - Standard cells (``power_mw - macro_power_mw``)
     - 25.352 mW
     - 22.089 mW
     - -12.9%
   * - Clock network
     - 3.538 mW
     - 3.177 mW
     - -10.2%
   * - Sequential
     - 8.245 mW
     - 8.250 mW
     - +0.1%
   * - Combinational
     - 13.569 mW
     - 10.661 mW
     - -21.4%
   * - Leakage, SRAMs included
     - 0.852 mW
     - 0.835 mW
     - -2.0%
   * - Setup at SS, functional and scan shift
     - +10.35 ps, +78.8 ps
     - +13.35 ps, +132.0 ps
     -
   * - Hold at FF, both modes
     - +7.6 ps
     - +7.0 ps
     -
   * - Mean ``clk`` arrival at SS, TT and FF
     - 267.3, 195.7, 154.9 ps
     - 256.4, 184.2, 143.6 ps
     - -11 ps
   * - Port register skew, clock slew at TT
     - 18.8 ps, 36.4 ps
     - 12.0 ps, 42.4 ps
     -
   * - Static IR drop, VDD and VSS
     - 1.34%, 1.30%
     - 1.31%, 1.25%
     -
   * - Placed cells, cell area
     - 44,743, 6,535 um2
     - 44,746, 5,975 um2
     - -8.6% area

Worst path of each class
------------------------

The worst setup path at SS and hold path at FF of each timing class, on the final layouts with the sign-off's
parasitics (``make overrun-path-classes`` and ``make power-path-classes``, 1.3 of run 36 against 1.4 of run 53).
Functional mode but the last row:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup 1.3 (ps)
     - Setup 1.4 (ps)
     - Hold 1.3 (ps)
     - Hold 1.4 (ps)
   * - ``det_ready`` into the output stage
     - 10.3
     - 13.3
     - 17.7
     - 27.3
   * - ``det_valid`` and ``det_data`` out
     - 111.4
     - 123.4
     - 50.4
     - 52.6
   * - Sample and neighbor inputs
     - 218.8
     - 194.9
     - 16.6
     - 20.1
   * - Sample and neighbor ready outputs
     - 165.5
     - 235.4
     - 96.6
     - 75.4
   * - SRAM read to capture (estimate)
     - 418.9
     - 391.9
     - 193.0
     - 188.4
   * - Registers to SRAM inputs (estimate)
     - 289.0
     - 172.8
     - 22.3
     - 23.1
   * - Coefficient broadcast to the lanes
     - 63.9
     - 62.1
     - 50.6
     - 38.1
   * - Lane trees
     - 49.3
     - 45.8
     - 12.9
     - 21.2
   * - Residual broadcast to the correlator
     - 54.3
     - 49.4
     - 18.8
     - 20.3
   * - Updater
     - 69.6
     - 64.6
     - 37.3
     - 25.6
   * - APB crossing between clk and pclk
     - 78.8
     - 132.0
     - cut
     - cut
   * - APB ports
     - 2111.8
     - 2127.5
     - 11.4
     - 12.6
   * - CLIP count and register
     - 46.2
     - 83.0
     - 37.0
     - 25.0
   * - Scan shift (shift mode)
     - 2181.2
     - 2246.7
     - 7.6
     - 7.0

The 1.4 layout has 2,509 hold cells against 2,042 in 1.3, 2,254 of them HB1xp67 delay cells (the breakdown
tables give their power). The clock tree has the depth of 1.3, up to nine levels under 121 clock gates. The
sign-off measured a port
register skew of 12.0 ps at SS (1.3: 18.8 ps) and a worst clock-pin slew of 42.4 ps at TT (1.3: 36.4 ps). The flow
names the leaves' slew aim of 56 ps at SS. Slew at SS and FF and skew over all registers at TT and FF were not
measured for this record.

Run 56: release 1.4 from a clean checkout
-----------------------------------------

``make signoff`` on a clean checkout of ``657a8c6`` rebuilt 1.0 to 1.3, built 1.4 and signed off the five
configurations under the release bars in 145 minutes, with exit status 2. The 1.0 to 1.3 DEFs had
the checksums of run 36, and the 1.4 DEF (``f43f20678dcb5184``) that of run 53:

.. code-block:: text

   SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS itic-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clip-mutants: PASS 9 of 9 mutants caught
   SIGNOFF PASS itic-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS itic-overrun: 30 passed; not applicable: antenna, rebuilt, levels, faults
   overrun-mutants: PASS 13 of 13 mutants caught
   masks: PASS
   SIGNOFF PASS itic-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan: PASS 16 chains, 5604 flops, clk chains 369 to 369, pclk chain 69
   power: full standard cells 19.691 mW (sequential 7.883, combinational 9.204, clock 2.604), SRAMs 18.943 mW
   power: PASS one 11.174 mW is 56.7% of full load 19.691 mW (at most 60%)
   power: PASS idle 0.990 mW is 5.0% of full load 19.691 mW (at most 15%)
   metrics: PASS slvt_share 16.1%, 7187 of 44746 cells (at most 28%)
   views-check: 8 passed, 2 failed
   own-checks: 4 passed, 1 failed
   make signoff exit 2

The views check of 1.4 failed as in run 53, and the own checks therefore counted 4 of 5 on 1.4. The spare check of
1.4 did not run in this run, because the recipe stopped at the failed views check (fixed after the release
commit); run by hand on the same layout it passed (38 clusters, 1.53% of the placed cells, every cell within
18.8 um of a spare of each type).

Settings of the trial runs, on top of ``flow/settings.tcl`` (runs 38 to 46 before the commit that fixed the 1.4
settings, with the recovery pass and the layout tool's power pricing given by settings that were taken out again):

.. code-block:: text

   38  none
   39  place_spares 1
   40  39 + recover_power 100, recover_setup_margin 15
   41  40 + the leaf slew aim of POWER_CTS_ARGS, clock_buffers BUFx12 BUFx8 BUFx4 BUFx2
   42  39 + the layout tool's power pricing with random inputs, slack beyond the margin given to power
   43  41 without the recovery pass + dont_use_cells {SDF* ICG* DFFHQx4_ASAP7*}
   44  sign-off of run 43: --only drc,lvs,routing,antenna,power,goals
   45  41 + place_density 0.72
   46  41 without the recovery pass + synthesis pricing power as much as area
   47  43 + place_density 0.70 + the settings of 42
   48  43 + the settings of 42
   49  43 + place_density 0.72
   50  49 + eco_hold_margin 5
   51  50 + spares legalized with the logic free (flow/power_settings.tcl as committed)

Nothing was tried on the RTL, and the tree's depth was not changed (see the specification).
