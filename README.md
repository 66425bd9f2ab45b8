# ITIC: inter-track interference canceller

ITIC is one flat block of a shingled-drive controller SoC, `itic`, on ASAP7 at 889 ps (1.125 GHz), with a speed
grade at 800 ps (1.25 GHz). On a
squeezed-sector retry it takes a segment of 4,096 signed 8-bit target samples and the channel bits of both
adjacent tracks. It synthesizes each neighbor's interference through a 20-tap crosstalk response, subtracts it
from the samples, refines the response between passes from the correlation of the residual with the neighbor
bits, and streams the cleaned samples to the detector, eight samples a cycle. The block holds six SRAMs and about
45,600 placed cells in the speed grade, with two-level clock gating and operand isolation of a disabled neighbor.

Release 1.5 is commit `e54ae7c`, signed off by run 64 of the table of runs in `runs/`: `make signoff` on a
clean checkout rebuilt releases 1.0 to 1.4, built 1.5 and signed off all six configurations under the sign-off's
release bars. Release 1.5 is the 1.25 GHz speed grade: the 1.3 function at 800 ps in the outline and at the pins
of 1.4, with an RTL patch that shortens every path class that missed at 800 ps and keeps the latency and pass
length of 1.3. Every mask changes, and the top clocks the block at 800 ps. Release 1.4 (commit `657a8c6`, run 56)
laid the 1.3 function out afresh at 889 ps with 12.9% less standard-cell power. Release 1.3 (commit `1ebf685`, run
36) added OVERRUN, bit 2 of IRQ, as a metal-only change on the routed 1.2 block. Release 1.2 (commit `a31a732`, run
31) added 39 clusters of spare cells to the routed 1.1 block. Release 1.1 (commit `996d1b8`, run 27) added the CLIP
count of clipped samples (offset 0x014) as a functional ECO on the routed 1.0 block. Release 1.0 is commit
`a1ef355`, signed off by run 21. *ITIC release notes* in `doc/` say what each release contains and how its views
are built.

![Placed units of release 1.5](doc/fast_layout.png)

The placed 1.5 block, 173.2 x 108.3 um, each unit's cells shaded: SRAM columns in the west band, the lanes and
correlator in the middle, the output queue fenced at the `det_*` pins on the east edge.

## Targets and results

Figures are from `make signoff` on a clean checkout of commit `e54ae7c` (run 64), with `--release`. It
rebuilt and signed off 1.0 to 1.4 as before, then patched the 1.3 sources with `eco/fast.patch`, laid out 1.5
under `build/fast` at 800 ps, wrote and read back its views, and ran the whole sign-off `itic-fast`, the own
checks, the spare check, the worst-path report, the power breakdown, the pictures and the port comparisons against
1.4. The table gives the 1.5 figures, with the 1.4 figure (run 56, at 889 ps) beside each. Standard-cell power is
at TT with the testbench's activity. SRAM timing and power rest on typical-only views, so those figures are
estimates.

| Target | Limit | Result (1.4 beside) | Source |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS `itic-fast` with `--release`, 30 checks passed, 4 not applicable | release sign-off |
| Clock | `clk` at 800 ps at SS, 0.63 V, 100 C, 5% OCV | 800 ps (1.4: 889 ps) | locked limits of the grade |
| Setup at SS, functional mode | at least 0 ps | +14.03 ps, `det_ready` into the output stage (1.4: +13.35 ps at 889 ps) | release sign-off |
| Setup at SS, scan shift at 5 ns | at least 0 ps | +75.2 ps, held APB address into the read data register (1.4: +132.0 ps) | release sign-off |
| Hold at FF, both modes | at least 0 ps | +8.07 ps, a scan hop in the output queue (1.4: +7.0 ps) | release sign-off |
| Timing exceptions | none new | 9, as in 1.4 | release sign-off (exceptions) |
| Detector, sample, neighbor, APB and interrupt port budgets | 578, 400, 400, 2,500 and 445 ps | met, counted from the mean clock arrival | release sign-off (sdc, slack) |
| Standard-cell power at full load, sign-off's measure | at most 28.17 mW, 1.3's 25.352 mW x 889/800 | 24.973 mW (1.4: 22.089 mW at 889 ps) | release sign-off (goals) |
| Standard-cell power at full load, own power check at TT | at most 24.80 mW, 1.3's 22.320 mW x 889/800 | 21.959 mW (1.4: 19.691 mW) | own power check |
| Idle power | 15% of full load | 4.7%, 1.034 mW (1.4: 5.0%) | own power check |
| One-neighbor pass power | 60% of full load | 57.7%, 12.663 mW (1.4: 56.7%) | own power check |
| Flops behind clock gates | 90% | 94.1%, 5,656 of 6,008 (1.4: 94.0%) | own power check |
| SLVT share | 28% | 13.8%, 6,278 of 45,601 cells (1.4: 16.1%) | own metrics check |
| Frozen 1.4 ports, pins, pin order, outline | 0 changes | 0 changes | release sign-off (frozen) |
| Function | equivalent to the synthesized patched RTL, judged by the 1.3 testbench | equivalent; 16 of 16 bench runs pass at 800 ps | release sign-off (equiv, rtl, bench) |
| Pass length | 560 cycles | 532 cycles (1.4: 532) | testbench workload run |
| Latency | 8 cycles | 5 cycles (1.4: 5) | testbench workload run, own metrics check |
| Port registers from the mean clock arrival | 40 ps (5% of the period) | 18.6 ps (1.4: 12.0 ps) | release sign-off (clocks) |
| Clock-pin slew at TT | 60 ps | 38.7 ps (1.4: 42.4 ps) | release sign-off (clocks) |
| Mean `clk` insertion at SS, own clock script | 220 ps | missed: 228.6 ps (1.4: 231.5 ps), three attempts (see Open) | `scripts/clock_insertion.tcl` |
| Static IR drop, SRAMs at 4.45 and 2.23 mW | 3% | 1.46% (VDD), 1.40% (VSS) (1.4: 1.31%, 1.25% at 4 and 2 mW) | release sign-off |
| Outline | the 1.4 outline, die at most 18,756 um2 | die 173.232 x 108.270 um (18,755.8 um2); the 1.5 netlist fills the core to 53.7% | release sign-off (goals), own metrics check |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | release sign-off (routing) |
| Placed cells | about 50,000, at most 100,000 | 45,601, 666 of them spares and ties (1.4: 44,746) | own metrics and spare checks |
| Spares: distance from any logic cell to a spare of each type | 25 um | 19.1 um, 37 clusters (1.4: 18.8 um, 38 clusters) | own spare check |
| Scan chains | 16, full scan | 16 chains shift, 15 of 395 or 396 clk flops and one of 69 pclk flops | own scan check |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control, by the design's own bench alone as the release bars count | release sign-off |
| Views read back | own views check | passes; the Liberty model within 0.7 ps of the flat timing of the views at SS (1.4, written again: within 1.1 ps) | own views check |

*RTL of the 1.25 GHz speed grade* in `runs/` gives the worst path of each class at 800 ps before and after each
change, *Clock tree of the 1.25 GHz grade* the clock trials, and *Power of the 1.25 GHz grade* the breakdown
against 1.4. *Power recovery* gives those of 1.4 against 1.3, *OVERRUN ECO* those of 1.3 against 1.2, *Spare cell
ECO* those of 1.2 against 1.1, *CLIP functional ECO* those of 1.1 against 1.0, and *Closure and release
sign-off* those of run 21.

## Releases

Each release's final DEF and GDS, by the first 16 digits of their sha256 checksums, as the release run of 1.5
(run 64) rebuilt them. The GDS is written without the build time, so a rebuild of one DEF gives the same bytes.

| Release | Commit | Release run | Final DEF | Final GDS |
| --- | --- | --- | --- | --- |
| 1.0 | `a1ef355` | 21 | `58b81f8f98b1116b` | `27952d7a6ffc9200` |
| 1.1 | `996d1b8` | 27 | `2ddb4dc2374fd6dd` | `5cc537f3818312db` |
| 1.2 | `a31a732` | 31 | `2d7ed7abdb8aa5a2` | `f594b7993eb3dcbd` |
| 1.3 | `1ebf685` | 36 | `ab6ba4210d955746` | `26222bb537deab34` |
| 1.4 | `657a8c6` | 56 | `f43f20678dcb5184` | `9ed751e39b4dbcba` |
| 1.5 | `e54ae7c` | 64 | `46dc6ccc6976c2c5` | `906472cb9701dab5` |

## Status

Release 1.5 is signed off: in run 64, `make signoff` on a clean checkout gave SIGNOFF PASS for `itic`, `itic-clip`,
`itic-spare`, `itic-overrun`, `itic-power` and `itic-fast` under the release bars, and the own checks passed on all
six layouts, views included, with the spare check on 1.2 to 1.5, the CLIP and OVERRUN mutants caught and the mask
list of 1.3 against 1.2 passing. The command exited with status 0 after 179 minutes. `eco/fast.patch` changes the
RTL of the 1.3 sources where run 57 (the 1.3 sources at 800 ps with the 1.4 settings) missed: a skid register
behind the port register takes `det_ready` off the queue's pointers and credits, the lanes add the sample and
`SH_k` a stage early, the correlator's broadcast carries pair sums of the residuals, and the window decodes its
selects a stage early (*ITIC specification*, section 1.25 GHz speed grade). No change costs a cycle. The grade's
plan was reviewed before its first run (findings F1 to F16 in *ITIC design review*), and a register stage in the
updater was taken out again when it moved a segment end of `test=apb` into a race of the 1.3 bench's CLIP reader
(run 59). The layout is that of 1.4 with the constraints at 800 ps and `flow/fast_settings.tcl`, which changes none
of the 1.4 settings (`make fast-final fast-views`). The 1.4 views were written again from the same database (run
60), with the Liberty model timed as the sign-off times the block, and the 1.4 views check now passes.

Release 1.4 is signed off by the sign-off command, and its power, latency and scan checks pass. Its views check
failed in run 56 and passes since the views were written again (run 60, and run 64). It synthesizes the 1.3 sources
whole (`make power-final power-views`) and lays them out with `flow/power_settings.tcl` read after the flow's own
settings, so the 1.0 to 1.3 builds and their DEF checksums stay as they were. The power comes from the layout
alone: synthesis and repair take the small xp33 to x1p5 drives and the hold delay cells that 1.0 kept out, the
clock leaves aim at a slower slew with BUFx2 among them, the placement is denser and the spares are placed with the
design. *ITIC specification*, section Power, gives the breakdown of 1.3 and 1.4 (`make power-breakdown`, `make
power-doc`) and the plan, each change with its estimate and what the trial builds measured. Three changes that the
trials found worth less than 2% (a power recovery pass, the layout tool's power pricing, synthesis that prices
switching) were left out. No RTL patch was made, so 1.4 is judged by exactly the 1.3 testbench and equivalence
holds it to the synthesized 1.3 RTL.

Release 1.3 is signed off: in run 36, `make signoff` on a clean checkout gave SIGNOFF PASS for `itic`,
`itic-clip`, `itic-spare` and `itic-overrun` under the release bars, and the own checks passed on all four
layouts, with the spare check on 1.2 and 1.3, the CLIP and OVERRUN mutants caught and the mask list of 1.3
against 1.2 passing. `eco/overrun.patch` adds OVERRUN to the copy of the sources after the CLIP patch.
`flow/overrun_eco.tcl` finds the nets of the change by query on the 1.2 final database, takes nine spares (a flop,
two inverters, two NAND2, a NOR2 and three AOI22, each from a cluster that keeps one of its type), frees only the
inputs that it uses from their tie nets, stitches the flop into chain 3 on PENDING's clock leaf and routes only
the touched nets, with the fill in place (`make overrun-final overrun-views`). The flow's ECO stage found nothing
to repair, and it stops instead of repairing on a metal-only change. The first mapping missed setup at SS by
15.7 ps and was remade from the same spares (*OVERRUN ECO*). The frozen check holds 1.3 to the 1.2 ports, pins,
outline, placement, base layers and clock tree, the OVERRUN flop excepted, and equivalence holds it to the
synthesized 1.3 RTL.

Release 1.2 is signed off: in run 31, `make signoff` on a clean checkout gave SIGNOFF PASS for `itic`, `itic-clip`
and `itic-spare` under the release bars, and the own checks passed on all three layouts, with the spare check on
the 1.2 layout. `flow/spare_eco.tcl` places 39 clusters of 16 spares and two tie cells on a staggered 18 um grid
over the standard-cell area of the 1.1 final database, with every 1.1 cell locked, ties every spare input, fixes
the spares in place as dont_touch and routes only the tie nets (`make spare-final spare-views`). The frozen check
holds the 1.2 layout to the 1.1 ports, pins, outline, placement, clock tree and logic, the spare flops excepted,
and equivalence holds it to the 1.1 netlist. The post-route ECO stage found nothing to repair, so no 1.1 cell was
resized. The router took up 63 neighbors of the tie nets. Two differ only in a patch, and the changed wiring of
each of the other 61 passes within 1.1 um of a spare (*Spare cell ECO*).

Release 1.1 is signed off: in run 27, `make signoff` on a clean checkout gave SIGNOFF PASS for `itic` and for
`itic-clip` under the release bars, and the own scan, four-state, power, metrics (with latency) and views checks
passed on both layouts, on the ECO'd one with the patched testbench. `eco/clip.patch` adds CLIP to a copy of the
frozen RTL, model and testbench, and `flow/clip_eco.tcl` adds the change's 207 synthesized cells to the 1.0 final
database (`make clip-final clip-views`). The ECO'd layout's recorded figures equal those of run 25 in a working
copy and of run 26 (the same command on `c59b99d`, without the release bars), and its DEF has the same checksum. In
the ECO configuration the bench list gives `test=clip` the place of the idle workload run, because the sign-off
takes at most 12 runs; the idle workload still runs in the own power check. The draw of mutants put none into the
new logic, so `make clip-mutants` runs nine hand-made mutants of it against the patched bench, in CI and after the
ECO sign-off; it was added after the release commit (`28a7b61`), and all nine failed the bench in run 28.

Release 1.0 is signed off: `make signoff` on a clean checkout gives SIGNOFF PASS, and the own scan, four-state,
power, metrics (with latency) and views checks pass in the same run. The RTL is frozen at commit `544261f`, and
the outline is fixed there at a core of 169.776 x 106.110 um (393 rows of 3,144 sites) in a die of
173.232 x 108.270 um, sized from the measured cell and SRAM areas at 53% and 1.6:1. The locked limits hold the
die area as a goal. A later RTL change needs a reason from a report, a review or a failing test.

Closed:

- every target in the table above but the mean clock insertion of 1.5, with the sign-off verdict SIGNOFF PASS
  under the release bars for 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5;
- release 1.5: the paths of each class at 800 ps before and after each RTL and layout change, the grade's section
  of the specification and its review, the clock insertion, skew and slew at SS, TT and FF against 1.4, the power
  breakdown and Vt shares against 1.4, the port-group slacks and Liberty port figures against 1.4, the pictures of
  the 1.5 units and clock tree, the own power check's full-load limit (seen to refuse the bad case's 117 mW
  against 1 mW), and the 1.4 views written again with the model timed as the sign-off times the block (*Hold
  checks of the 1.4 timing model*);
- release 1.4: the power breakdown of 1.3 and 1.4 by group, unit, flavor and drive (its table generator seen to
  refuse a wrong header, a missing row and groups that miss the total, `make power-table-bad`), the recovery plan
  with each change's estimate and measured saving, the standard-cell power goal in `itic-power`, the 1.3 port
  figures against 1.4 (port-group slacks, Liberty port figures and clock insertion), the pictures of the 1.4 units
  and clock tree (`make clock-picture-bad` shows the tree walk failing on a cut clock pin, an empty tree, a broken
  and a missing DEF), spares placed with the design and the spare check on them, 16 scan chains stitched afresh,
  and the GDS written without the build time, so that each release's GDS checksum repeats (*ITIC release notes*);
- release 1.3: OVERRUN as a metal-only ECO on the 1.2 spares, with the gate mapping reviewed before the ECO's first
  run (findings V1 to V7 in *ITIC design review*), the mapping table of the spares in use, the mask list of
  the change (`make mask-list`, seen to fail on a moved cell, a base shape, a pin shape, M1 inside a cell, an
  unknown layer and a broken table in `tests/cases/mask_list_bad`), the spare check on the spares left, the scan
  check naming the chain that grew, the power check counting the OVERRUN flop as functional, the clock leaves
  before and after, and 13 hand-made OVERRUN mutants, each caught by the patched bench;
- release 1.2: spare cells on the routed 1.1 block, with the mix and grid derived in *ITIC specification*, a check
  of the clusters, ties, open outputs, placement status and the 25 um reach (`make spare-check`, seen to fail on
  a small faulty layout in `tests/cases/spare_bad`), the spare flops named apart by the scan and power checks, the
  cluster table and picture and the table of base and metal layers in *ITIC integration notes*;
- release 1.1: CLIP as a functional ECO on the routed 1.0 database, with the 1.0 ports, pins, outline, placement
  and clock tree frozen, full scan kept, and the patched bench checking CLIP after every segment of every run
  (*CLIP functional ECO*); nine hand-made mutants of the CLIP logic, each caught by the patched bench;
- the review findings R1 to R11 and the three cases of the second review, each with the run that covers it
  (*ITIC design review*);
- the same-cycle orders of *ITIC interface* (COEF, CTRL and SECTOR accesses in the cycle of a take, a PENDING clear
  in the cycle of a segment end), tested by `test=same_cycle` at four `pclk` phases;
- the gating of a disabled neighbor, checked in every lane by a checker bound into the clock gates, which catches
  mutant 96;
- a post-route ECO stage on the extracted routed layout, shown repairing 497 hold and 51 slew misses
  (*Post-route ECO stage*);
- the output queue fenced within 21 um of the `det_*` pins, and each unit's box measured (*Unit placement*);
- the hand-off views (GDS, LEF, SS and FF Liberty, scan-inserted netlist, SS and FF SPEF, SDC of both modes at
  both corners), read back as a macro in a wrapper within 7.4 ps of the block's sign-off (*Hand-off views and
  their read-back*);
- CI: lock, design, bench, coverage and mutants, the flow of 1.5 through placement with its checks, equivalence of
  the placed netlist with the patched RTL, the early sign-off and the floorplan and scan check.

Open:

- 1.5: the mean `clk` insertion at SS is 228.6 ps by the project's own clock script, against the aim of 220 ps
  (1.4: 231.5 ps). Clock gates copied to their flops (run C2), faster clock buffers (C3) and ICGx4 gates (C4, C5)
  each left it at or above the unchanged flow's figure. The tree builder reaches the 66 gates behind the top gate
  through three levels of small fanout and pads every other branch to match. A trunk of the team's own is
  untried. The settings of C2 and C4 (`place_gates_at_leaves`, `clock_gate_cell`) stay off in every release.
- 1.5: the 1.3 testbench's background CLIP reader can be paused by the next timed part of `test=apb` before it
  reads the count of a segment that has just ended, so whether that run passes depends on where segment ends fall
  against `pclk`. It failed with the updater stage of run 59. The bench is locked, so the race stays.
- 1.5: no test checks the queue depth of 13 words or the earlier slot release under long stalls (finding F11).
- 1.5: CI runs the flow through placement, equivalence, the early sign-off and the floorplan check on 1.5 in
  place of 1.4; `make signoff` still rebuilds and signs off every release.
- The layout tool still credits gate inputs on one net as switching together in the flow's own timing; only the
  views session turns it off. The flow's hold repair is then on the safe side of the sign-off.
- 1.4: the clock tree keeps 1.3's depth (seven to nine levels, 256 ps of mean arrival at SS in the sign-off), which
  the tree builder sets from the two levels of clock gates. A shallower tree and an RTL patch that gates the upper
  accumulator bits were judged and not made (*ITIC specification*, section Power).
- 1.4: the outline is the frozen 1.0 outline, which the 1.4 netlist fills to 50.2%; the die does not shrink.
- 1.4: the placed checks of the flow count the tied clock pins of unused spare flops as unclocked register pins,
  so CI passes that count to `scripts/check_spare_clocks.tcl`, which accepts it only when every pin listed is such
  a spare's. The rule belongs in the placed checks.
- 1.3: in the configuration's list of 12 bench runs, `test=overrun` takes the place of the one-neighbor workload
  run, which still runs in the bound bench and the own power check.
- 1.3: a PENDING clear taken in the cycle in which a segment ends with PENDING at 1 sets OVERRUN, as the
  specification defines it, although that interrupt was served (*ITIC interface*, Conflicts).
- 1.3: the OVERRUN flop is on a free-running leaf, so the block has one more flop outside the clock gates.
  Chain 3 is one flop longer, and what it shifts out is the complement of 1.2's; no ATPG patterns are generated
  here.
- The testbench's `random_coefs` task has no `begin` and `end` around its loop body, so each call draws the
  index repeatedly but writes one coefficient. It stands in the frozen 1.0 bench and the patched copies; fixing it
  would change the stimulus of every run, so it is left as is.
- 1.5: `mk/fast.mk` repeats the shape of the recipes of `mk/power.mk` and the sources recipe of `mk/clip.mk` and
  `mk/overrun.mk` (boilerplate shapes that the duplicate search lists).
- 1.4: `scripts/power_breakdown.tcl` repeats the search for spares in use of `scripts/power.tcl`,
  `scripts/clock_picture.py` ten lines of the legend drawing of `scripts/unit_picture.py`, `scripts/lib_ports.py`
  the file checksum of `scripts/mask_list.py`, and `scripts/power_table.py`, `mk/power.mk` and the 1.4 steps of
  `mk/ci.mk` the shape of the tables and recipes of `scripts/leaf_table.py`, `mk/spare.mk` and the 1.0 steps;
  `flow/spare_clusters.tcl` keeps the cell locking of `flow/eco.tcl` that `flow/spare_eco.tcl` had.
- 1.3: `scripts/leaf_clocks.tcl` repeats the input checks and library reading of `scripts/clock_insertion.tcl`,
  `flow/overrun_eco.tcl` the rerouting of touched nets of `flow/clip_eco.tcl` and a driver walk of the same shape
  as `scripts/scan_shift.tcl`, and `mk/overrun.mk` the shape of the sources and sign-off recipes of `mk/clip.mk`
  and `mk/spare.mk`.
- 1.3: the scan and power checks count a spare as in use when its output reaches logic or a port, and the spare
  check when any cell or port reads its output; both give the same nine spares on 1.3.
- The sign-off design check allows no bench that reaches inside the block, so the bound checkers run in an extra
  bench. A release counts the design's own bench alone, in which mutant 96 survives (19 of 20 control mutants,
  above the bar of 14).
- Margins are small: setup +10.5 ps on the `det_ready` paths and hold +7.1 ps at FF (+7.5 ps in 1.1). The fence
  shortened the `det_ready` paths, and hold repair then put a buffer on a net that their setup paths share, which
  cost 13 ps against run 10. Paths through the SRAMs rest on typical-only views with a 10% derate.
- The LEF abstract obstructs every layer over the outline, M8 and M9 included, so the top's grid must land on the
  block's M8 and M9 supply pins.
- The block has about 43,800 placed cells, under the 50,000 planned, at TAPS 20, the largest accepted value.
- Static IR drop is fed at the block's M9 pins, as the sign-off command does. The top's grid adds its own drop.
- A single level has no flat-timing step.
- The 1.0 testbench drives `apb_penable` at the pclk edge at which the APB bridge samples it, so the length of an
  access differs by one pclk cycle between the two simulators. The runs do not depend on it. The 1.1 testbench
  in `eco/clip.patch` drives the APB inputs at the falling edge.
- 1.1: the ECO configuration's bench list gives `test=clip` the place of the idle workload run (the sign-off takes
  at most 12 runs); the idle workload runs in the own power check only.
- 1.1: the ECO's hold repair resized 10 cells of 1.0 in place and added 36 buffers, for one miss of 0.9 ps.
- `tools/clip_synth.tcl` repeats 17 lines of `tools/synth.tcl`, and `flow/clip_eco.tcl` and `flow/spare_eco.tcl`
  the cell locking of `flow/eco.tcl`, because the 1.0 and 1.1 scripts stay byte for byte as they built their
  releases. `mk/spare.mk` repeats the shape of the sign-off recipe of `mk/clip.mk`, and the chain trace in
  `scripts/scan_shift.tcl` repeats eight lines of the clock trace in `scripts/clock_trace.tcl`, left so because
  the release run checked the layouts with these scripts.
- 1.2: the router took up 63 nets beside the 78 tie nets, two clock leaf nets among them. The goal bounds their
  number at that of run 30; a later change of the flow or the router may move it.
- 1.2: the final GDS carries the output queue's fence box as a marker layer that the GDS merge numbers itself
  (31/0 today), as in 1.0 and 1.1. The layer table names it, and the integration notes say to remove it if the
  chip's layer map uses the number.
- 1.2: the spare check reads the database in the layout tool, since the installed OpenROAD cannot read its schema
  and a DEF does not record dont_touch. The spare flops' timing once used, and the routing of a fix, are not
  checked here.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of 1.0. It patches the sources for
release 1.1, runs the ECO configuration's lock and design, and runs the hand-made CLIP mutants and their bad case.
For release 1.2 it runs the spare configuration's lock and design checks and shows the spare check and the scan
check's spare rules failing on their bad cases. For release 1.3 it runs the lock, design and bench of
`itic-overrun`, whose bench holds the CLIP runs and takes the place of the 1.1 bench in CI (`make signoff` still
runs every bench), the OVERRUN mutants and their bad case, and the mask list's bad case. For release 1.4 it runs
the lock and design of `itic-power` and the bad cases of the power table, the clock tree walk and the Liberty port
comparison. For release 1.5 it runs the lock and design of `itic-fast`, and the 1.5 flow through synthesis,
floorplan and placement with their checks, equivalence of the placed netlist with the patched RTL, the early
sign-off on the placed DEF and the floorplan and scan check. The 1.5 flow takes the place of the 1.4 flow in CI,
which took the place of the 1.0 flow, because with two flows CI took 19 of its 20 minutes; `make signoff` still
builds every release. The unused spares placed with the design have their clock pins on tie cells, which the placed
checks count as unclocked register pins, and `scripts/check_spare_clocks.tcl` accepts that failure alone, and only
when every pin listed is the tied clock pin of an unused spare flop. On a clean clone of `0906da0` with an empty
HOME it took 16.2 minutes on this machine, and 22 of 22 steps passed. Other targets:

| Target | Result |
| --- | --- |
| `make sim` | every testbench run on the RTL, in the simulator, with the bound checkers |
| `make eco` | the post-route ECO stage: the routed layout extracted and timed in both modes at SS and FF, repaired where it fails, in `build/eco/` |
| `make final views` | the routed GDS, DEF and netlist in `build/final/`, and the LEF, netlist, SS and FF Liberty and SPEF, and the SDC of each mode and corner in `build/views/` |
| `make views-check` | the views read back: the LEF against the DEF, each written SDC against the flow's timing, and the LEF and Liberty as a macro against the block's own timing and the sign-off reports in `build/signoff/` |
| `make signoff` | the whole flow and the views, `signoff run signoff/itic.toml`, the own checks and the worst-path report, then the sign-off and checks of releases 1.1 to 1.5 |
| `make unit-boxes unit-picture` | each unit's box on the routed layout in `build/final/units.log`, and the picture of the placed units in `build/final/itic_units.png`, which `make doc-picture` copies to `doc/layout.png` |
| `make doc-figures` | the tables of pins, supply straps, obstructions and clock insertion in `doc/generated/`, from the final layout and views |
| `make clip-final clip-views` | release 1.1: the patched sources, the patched synthesis, the ECO on `build/final/itic.odb`, its repair and fill, and the views, all under `build/clip/` |
| `make clip-signoff` | `signoff run signoff/itic_clip.toml`, the own checks and the worst-path report on the ECO'd layout, and the CLIP mutants (`make signoff` runs it after 1.0) |
| `make spare-final spare-views` | release 1.2: the spare cells on `build/clip/final/itic.odb`, their tie nets routed, the ECO stage, fill and the views, all under `build/spare/` |
| `make spare-signoff` | `signoff run signoff/itic_spare.toml`, the own checks with the spare check, and the worst-path report on the 1.2 layout (`make signoff` runs it after 1.1) |
| `make spare-check` | the spare clusters of the final layout against the mix, ties, open outputs, fixed placement, dont_touch and the 25 um reach, with the cluster table; `make spare-doc` copies the table and the picture into `doc/` |
| `make spare-port-slacks` | the worst slack of each port group in the 1.1 and 1.2 sign-offs, in each mode at SS, TT and FF |
| `make spare-rerouted` | the nets that the spare ECO added, rewired or routed again, against the 1.1 DEF |
| `make overrun-final overrun-views` | release 1.3: the patched sources and synthesis, the OVERRUN ECO on `build/spare/final/itic.odb`, the ECO stage (which may repair nothing), fill and the views, all under `build/overrun/` |
| `make overrun-signoff` | `signoff run signoff/itic_overrun.toml`, the own checks with the spare check, the worst-path report, the OVERRUN mutants and the mask list on the 1.3 layout (`make signoff` runs it after 1.2) |
| `make overrun-sim`, `make overrun-mutants` | every run of the 1.3 bench on the patched RTL; 13 hand-made mutants of the OVERRUN logic, each of which must fail the bench |
| `make mask-list` | every layer of the 1.3 GDS against the 1.2 GDS, failing where a base layer, a pin shape or M1 inside a cell differs; `make mask-doc` writes the table into `doc/generated/` |
| `make overrun-doc`, `make overrun-leaves`, `make overrun-rerouted`, `make overrun-port-slacks` | the tables of the spares in use, the masks and the clock leaves for the integration notes; the clock leaves alone; the nets that the ECO routed again; the worst slack of each port group, 1.2 against 1.3 |
| `make power-final power-views` | release 1.4: the 1.3 sources synthesized whole and laid out afresh with `flow/power_settings.tcl`, fill, GDS and the views, all under `build/power/` |
| `make power-signoff` | `signoff run signoff/itic_power.toml`, the own checks with the spare check, the worst-path report, the power breakdowns of 1.3 and 1.4, the pictures, the Liberty port figures and the port-group slacks of 1.3 against 1.4 (`make signoff` runs it after 1.3) |
| `make power-breakdown`, `make power-doc` | the standard-cell power of a final layout at full load by group, unit, flavor and drive (`BREAKDOWN_BUILD=build/overrun` for 1.3); the tables of 1.3 against 1.4 in `doc/generated/power_breakdown.rst` |
| `make power-pictures`, `make clock-picture` | the pictures of the 1.4 units and clock tree in `build/power/final/`; the clock tree of any final layout |
| `make power-port-slacks` | the worst slack of each port group in the 1.3 and 1.4 sign-offs, as a table in `doc/generated/power_port_slacks.rst` |
| `make lib-ports`, `make lib-ports-bad` | the worst setup, hold, clock to output and input capacitance figures of each port group, and the clock insertion, in the SS and FF Liberty views of 1.3 (`build/overrun/views`) against 1.4 (`build/power/views`), as a table in `doc/generated/lib_ports.rst`; the comparison refusing a missing pin, a broken table, a missing group, a cut-off file and a missing file in `tests/cases/lib_ports_bad` |
| `make fast-final fast-views` | release 1.5: the 1.3 sources patched with `eco/fast.patch` under `build/fast/src`, laid out at 800 ps with the constraints of `constraints/fast` and `flow/fast_settings.tcl`, fill, GDS and the views, all under `build/fast/` |
| `make fast-signoff` | `signoff run signoff/itic_fast.toml`, the own checks at 800 ps with the 24.80 mW full-load limit and the spare check, the worst-path report, the power breakdown, the pictures, the Liberty port figures and the port-group slacks of 1.4 against 1.5 (`make signoff` runs it after 1.4) |
| `make fast-pictures`, `make fast-doc`, `make fast-port-slacks`, `make fast-lib-ports` | the pictures of the 1.5 units and clock tree in `build/fast/final/`; the breakdown tables of 1.4 against 1.5 in `doc/generated/fast_power_breakdown.rst`; the port-group slacks and Liberty port figures of 1.4 against 1.5 in `doc/generated/` |
| `make gds-layers` | the table of the final GDS's layers, each marked base or metal from the kit's layer map |
| `make clip-mutants` | nine hand-made mutants of the CLIP logic, each run with `test=clip` and then `test=same_cycle` on the patched sources, each of which must fail the bench |
| `make own-checks` | scan shift through the 16 chains, the four-state reset run, the power of the three workloads, the SLVT, outline and latency figures, and the views read back |
| `make path-classes` | after `make signoff`, the worst setup path at SS and hold path at FF of each timing class, on the final layout with the sign-off's parasitics, as a table in `build/paths/` |

Make `build/` a link to a folder outside the checkout before a long run. Each stage saves its database and DEF
there and is redone only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges the block, and the synthesis, layout,
simulation and equivalence tools that the tool notes in `tools/` list with their versions and steps. OpenROAD draws the
pictures, KLayout merges the GDS, and Verilator runs the testbench inside the sign-off. Every command line of the
four main tools stands in `tools/`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAMs, a read probe and the clock gate |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `eco/` | releases 1.1, 1.3 and 1.5: the patches to the RTL, model and testbench, the CLIP ECO logic and its constraints, the ECO configurations' design files, and the hand-made mutants of the CLIP and OVERRUN logic |
| `constraints/` | the SDC of the functional and scan shift modes, and in `constraints/fast` those of the 1.25 GHz grade |
| `flow/` | the layout scripts, one file a stage, with their settings, the CLIP, spare and OVERRUN ECOs and the settings of releases 1.4 and 1.5 included |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/`, `mk/`, `tests/cases/` | the project's own checks, their make targets and the bad inputs they must reject |
| `doc/` | specification, interface, integration and release notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
