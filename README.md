# ITIC: inter-track interference canceller

ITIC is the inter-track interference canceller of a shingled-drive controller SoC, built as one flat block (`itic`)
on ASAP7 with `clk` at 889 ps (1.125 GHz). On a squeezed-sector retry it takes a segment of 4,096 signed 8-bit
target samples and the channel bits of both adjacent tracks. It synthesizes each neighbor's interference through a
20-tap crosstalk response, subtracts it from the samples and streams the cleaned samples to the detector, eight
samples a cycle. Between passes the response is refined from the correlation of the residual with the neighbor
bits. The block holds six SRAMs and about 44,500 placed cells in release 1.7, with two-level clock gating and
operand isolation of a disabled neighbor.

Release 1.0 is the first hand-off, and 1.1 to 1.3 are ECOs on its routed layout. Release 1.4 lays the 1.3 function
out afresh with less power, release 1.5 is its speed grade at 800 ps (1.25 GHz), and release 1.6 is its compact
derivative, at 889 ps in an outline 18.1% smaller. Release 1.7 is release 1.6 with the input handshake mended: each
ready flop counts only the word taken in its cycle, so a sender may drop valid between offers, which in 1.0 to 1.6
could shut it out of the last word of a slot. Release 1.7 is laid out afresh in the outline and at the pins of 1.6
and is signed off by run 68, in which the whole sign-off gave SIGNOFF PASS under the release bars and the own
checks passed. Releases 1.0 to 1.6 are not rebuilt and keep the fault. *ITIC release notes* in `doc/` give the
contents, status and figures of each release.

![Placed units of release 1.7](doc/handshake_layout.png)

The routed 1.7 block, 156.8 x 98.0 um, each unit's cells shaded: the SRAM columns in the west band with the
capture channel between columns A and B, the lanes and correlator in the middle, the output queue fenced at the
`det_*` pins on the east edge.

## Targets and results

The figures of release 1.7 come from run 68, `make signoff` under the release bars on a clean checkout of the
release commit `33fc1b0`, and the 1.6 figures from run 67. Both are at 889 ps. Standard-cell power is at TT with
the testbench's activity. SRAM timing and power rest on typical-only views, so those figures are estimates. *ITIC
release notes* give the check behind each figure, and those of 1.0 to 1.6.

| Target | Limit | 1.7 (run 68) | 1.6 (run 67) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS `itic-handshake`, 31 checks passed, 3 not applicable | SIGNOFF PASS `itic-compact` |
| Input handshake | a word offered while its slot can take it is taken | `test=pacing` passes, and fails on the ready of 1.6 in each input | fails (hangs at the last word of a slot) |
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 889 ps | 889 ps | 889 ps |
| Setup at SS, functional | +5 ps | +12.68 ps, `det_ready` into the output stage | +12.18 ps |
| Setup at SS, scan shift at 5 ns | 0 ps | +125.7 ps | +104.0 ps |
| Hold at FF, both modes | +5 ps | +7.85 ps | +6.50 ps |
| Timing exceptions | none new | 9 | 9 |
| Full-load power, sign-off's measure | 22.53 mW (1.4 + 2%) | 21.709 mW | 21.789 mW |
| Full-load power, own check at TT | 20.09 mW | 19.507 mW | 19.392 mW |
| Idle and one-neighbor pass power | 15% and 60% of full load | 5.1% (0.993 mW), 56.6% (11.036 mW) | 5.0%, 56.6% |
| Flops behind clock gates | 90% | 94.0% (5,266 of 5,604) | 94.0% |
| SLVT share | 28% | 15.5% (6,904 of 44,466 cells) | 15.0% |
| Frozen 1.6 ports, pins, pin order, outline | 0 changes | 0 changes | |
| Function | bit-exact to the model, 1.3 testbench with `test=pacing` | 16 of 16 bench runs pass, equivalent to the patched RTL | |
| Latency and pass length | 8 and 560 cycles | 5 and 532 cycles | 5 and 532 cycles |
| Port register skew, own script | 44.5 ps | 19.3 ps at SS, 13.2 ps at TT, 10.2 ps at FF | 16.3, 11.5, 9.2 ps |
| Clock-pin slew, own script | 60 ps at every corner | 56.4 ps at SS, 38.5 ps at TT, 31.5 ps at FF | 58.3, 40.1, 33.0 ps |
| Mean `clk` insertion at SS, own script | 231.5 ps | 226.3 ps | 223.6 ps |
| Static IR drop, VDD and VSS | 3% | 1.15%, 1.20% (SRAMs at 4 and 2 mW) | 1.15%, 1.17% |
| Die | at most 15,400 um2, 1.6:1 | 156.816 x 98.010 um, 15,369.5 um2, aspect 1.600 | the same |
| Core utilization, routed | 65% within 3 points | 64.6% | 64.5% |
| Global routing overflow | 0 | 0 | 0 |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | the same |
| Placed cells | about 50,000, at most 100,000 | 44,466 (576 spares and ties) | 43,895 |
| Distance to a spare of each type | 25 um | 19.6 um, 32 clusters | 19.0 um, 33 clusters |
| Scan chains | 16, full scan | 16 shift, 15 of 369 clk flops, one of 69 pclk flops | the same |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (20 of 20 with the bound bench) | 30 of 30, 19 of 20 |
| Views read back | own views check | pass, Liberty within 0.9 ps of the views' flat timing | pass |

## Releases

The checksums are the first 16 digits of the sha256 of each release's final DEF and GDS, as run 67 rebuilt 1.0 to
1.6 and run 68 built 1.7. Only 1.7 mends the input handshake.

| Release | Content | Commit | Run | Final DEF | Final GDS |
| --- | --- | --- | --- | --- | --- |
| 1.0 | first hand-off at 889 ps | `a1ef355` | 21 | `58b81f8f98b1116b` | `27952d7a6ffc9200` |
| 1.1 | CLIP count (0x014), functional ECO on 1.0 | `996d1b8` | 27 | `2ddb4dc2374fd6dd` | `5cc537f3818312db` |
| 1.2 | 39 spare cell clusters, ECO on 1.1 | `a31a732` | 31 | `2d7ed7abdb8aa5a2` | `f594b7993eb3dcbd` |
| 1.3 | OVERRUN (IRQ bit 2), metal-only ECO on 1.2 | `1ebf685` | 36 | `ab6ba4210d955746` | `26222bb537deab34` |
| 1.4 | 1.3 laid out afresh, 12.9% less standard-cell power | `657a8c6` | 56 | `f43f20678dcb5184` | `9ed751e39b4dbcba` |
| 1.5 | 1.25 GHz speed grade of 1.4 | `e54ae7c` | 64 | `46dc6ccc6976c2c5` | `906472cb9701dab5` |
| 1.6 | compact derivative of 1.4, die 18.1% smaller | `1e282bf` | 67 | `493aa45329305519` | `44d7b84b945337d3` |
| 1.7 | 1.6 with the input handshake mended, laid out afresh | `33fc1b0` | 68 | `956d609f8d507fd9` | `31d4cc3d37b0b522` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It judges release 1.7: the sign-off's lock, design, bench, coverage and mutant checks and the planted faults, the
1.7 flow through placement with equivalence to the patched RTL, the early sign-off and the floorplan and scan check,
and the bad cases of the own checks that `make signoff` runs on 1.7. On a clean clone of `33fc1b0` with an empty
HOME, beside the release run 68, it took 16 minutes, and 14 of 14 steps passed.

`make signoff` builds the 1.6 and 1.7 layouts from a clean checkout to GDS and views, signs off 1.7 with its own
checks and compares its Liberty ports with 1.6 (26 minutes in run 68). The 1.6 layout is the start of the frozen
pins and outline and keeps its checksums. Releases 1.0 to 1.6, the ECOs of 1.1 to 1.3 and their checks are rebuilt
by `make signoff` and `make ci` at commit `1e282bf`; their targets below stay in the tree, outside the build and CI
of 1.7. Make `build/` a link to a folder outside the checkout before a long run. Each stage saves its database and
DEF there and is redone only when the content of its inputs changes. *ITIC release notes*, section Make targets,
says what each target below does.

| Release | Build | Sign-off | Other targets |
| --- | --- | --- | --- |
| 1.7 | `make handshake-final handshake-views` | `make signoff` or `make handshake-signoff` | `make handshake-sim`, `make handshake-own-checks`, `make handshake-floorplan-check`, `make handshake-path-classes`, `make handshake-pictures`, `make handshake-doc-pictures`, `make handshake-lib-ports` |
| 1.0 | `make final views` | `make signoff` at `1e282bf` | `make sim`, `make eco`, `make views-check`, `make own-checks`, `make path-classes`, `make unit-boxes unit-picture`, `make doc-picture`, `make doc-figures`, `make gds-layers` |
| 1.1 | `make clip-final clip-views` | `make clip-signoff` | `make clip-mutants` |
| 1.2 | `make spare-final spare-views` | `make spare-signoff` | `make spare-check`, `make spare-doc`, `make spare-port-slacks`, `make spare-rerouted` |
| 1.3 | `make overrun-final overrun-views` | `make overrun-signoff` | `make overrun-sim`, `make overrun-mutants`, `make mask-list`, `make mask-doc`, `make overrun-doc`, `make overrun-leaves`, `make overrun-rerouted`, `make overrun-port-slacks` |
| 1.4 | `make power-final power-views` | `make power-signoff` | `make power-breakdown` (`BREAKDOWN_BUILD=build/overrun` for 1.3), `make power-doc`, `make power-pictures`, `make clock-picture`, `make power-port-slacks`, `make lib-ports`, `make lib-ports-bad`, `make power-table-bad`, `make clock-picture-bad` |
| 1.5 | `make fast-final fast-views` | `make fast-signoff` | `make fast-pictures`, `make fast-doc`, `make fast-port-slacks`, `make fast-lib-ports`, `make queue-test`, `make queue-test-bad` |
| 1.6 | `make compact-final compact-views` | `make compact-signoff` | `make compact-own-checks`, `make compact-floorplan-check`, `make compact-path-classes`, `make compact-pictures`, `make compact-pin-table`, `make compact-port-slacks`, `make compact-lib-ports`, `make compact-doc`, `make clock-check`, `make clock-check-bad`, `make pin-table-bad` |

## Tools

The installed sign-off command `signoff` judges the block and is required. The synthesis, layout, simulation and
equivalence tools are listed with their versions and steps in `tools/README.rst`, and every command line of those
four stands in `tools/`. Open tools do the rest: OpenROAD draws the pictures, KLayout merges the GDS, Verilator
runs the testbench inside the sign-off, and Python 3 and Tcl run the project's scripts.

## Open items

- Releases 1.0 to 1.6 keep the input handshake fault: a sender must hold valid on each input until the word is
  taken. Only 1.7 is built from the mended function.
- 1.7: hold at FF has +7.85 ps against the +5 ps asked, and the largest clock-pin slew at SS is 56.4 ps against
  60 ps, behind a lane's clock gate, which the slew sizing leaves alone. Both pass with little margin.
- 1.7: `test=pacing` takes the place of the second `test=random` seed in the configuration's 12 bench runs; the
  bound bench still runs that seed on the RTL.
- 1.7: CI and `make signoff` judge 1.7 alone; the scripts of 1.0 to 1.6 run at `1e282bf`.
- 1.7: the CI targets and the source patching in `mk/handshake.mk` repeat the shapes of `mk/compact.mk`,
  `mk/fast.mk`, `mk/clip.mk` and `mk/overrun.mk` (duplicate search before landing).
- 1.5: the mean `clk` insertion at SS is 228.6 ps against 220 ps. Runs C2 to C5 did not lower it, and a trunk of the
  team's own is untried.
- 1.5: the 1.3 bench's CLIP reader races a timed part of `test=apb`, which failed with run 59's updater stage.
- 1.6: hold at FF has +6.50 ps against the +5 ps asked, and the largest clock-pin slew at SS is 58.3 ps against
  60 ps. Both pass with little margin.
- 1.6: the M7 to M9 supply patterns stand half a strap width (0.8 um on M8 and M9) south and west of the core's
  center, since the grid script's offset is taken as a strap's center. A mirrored instance must take its supply
  pin places from its own orientation.
- 1.6: as in 1.4 and 1.5, most clock gates gather in a column in the middle of the lanes; no trunk of the
  project's own was tried.
- 1.6: `flow/compact_floorplan.tcl`, `compact_pins.tcl`, `compact_macros.tcl` and `compact_grid.tcl` repeat parts
  of the floorplan, pin, macro and grid scripts of 1.0, which stay as they built 1.0 to 1.5;
  `scripts/clock_check.tcl` repeats the clock trace of `scripts/clock_insertion.tcl`; the queue test's bench
  repeats the set-up of the locked bench, which it may not change; `mk/compact.mk` repeats recipe shapes of
  `mk/fast.mk`, `mk/power.mk` and `mk/ci.mk` (duplicate search before landing).
- 1.5: `mk/fast.mk` repeats recipe shapes of `mk/power.mk`, `mk/clip.mk` and `mk/overrun.mk`.
- The flow's own timing credits gate inputs on one net as switching together, so its hold repair errs safe.
- 1.4: the clock tree keeps 1.3's depth (seven to nine levels, 256 ps mean arrival at SS).
- 1.4 and 1.5: the frozen 1.0 outline is filled to 50.2%; release 1.6 gives the same function in 18.1% less die.
- 1.4: CI excuses the tied clock pins of unused spare flops from the placed checks, a rule that belongs in them.
- 1.4: `scripts/power_breakdown.tcl`, `clock_picture.py`, `lib_ports.py`, `power_table.py`, `mk/power.mk`,
  `mk/ci.mk` and `flow/spare_clusters.tcl` repeat short parts of older scripts.
- 1.3: `test=overrun` takes the place of the one-neighbor workload run in the configuration's 12 bench runs.
- 1.3: a PENDING clear in the cycle in which a segment ends with PENDING at 1 sets OVERRUN, as specified.
- 1.3: the OVERRUN flop is on a free-running leaf, chain 3 is one flop longer, and no ATPG patterns are generated.
- 1.3: `scripts/leaf_clocks.tcl`, `flow/overrun_eco.tcl` and `mk/overrun.mk` repeat short parts of older scripts.
- 1.3: the scan and power checks and the spare check count a spare as in use by different rules (same nine on 1.3).
- 1.2: the router took up 63 nets beside the 78 tie nets, a number that a later flow or router may move.
- 1.2: the GDS carries the output queue's fence as marker layer 31/0, to be removed if the chip's map uses it.
- 1.2: the spare check reads the database in the layout tool. A used spare's timing and a fix's routing are
  unchecked.
- 1.1: `test=clip` takes the place of the idle workload run in the ECO configuration's bench list.
- 1.1: the ECO's hold repair resized 10 cells of 1.0 and added 36 buffers, for one miss of 0.9 ps.
- 1.0 to 1.2: `tools/clip_synth.tcl`, `flow/clip_eco.tcl`, `flow/spare_eco.tcl`, `mk/spare.mk` and
  `scripts/scan_shift.tcl` repeat short parts of other scripts, because released scripts stay byte for byte.
- The bench's `random_coefs` task lacks `begin` and `end` on its loop, so a call writes one coefficient. A fix
  would change the stimulus of every run.
- The 1.0 bench drives `apb_penable` at the sampling `pclk` edge, so access length differs between simulators.
- The bound checkers run in an extra bench, which counts for no release bar, so the design's own bench lets one
  control mutant survive: a stuck tree-1 gate enable, which changes no port (mutant 95 in 1.7, 96 before).
- Margins are small in 1.0. Setup has +10.5 ps on `det_ready` paths, and hold +7.1 ps at FF (+7.5 ps in 1.1).
- The LEF abstract obstructs every layer, M8 and M9 included, so the top's grid must land on the supply pins.
- Static IR drop is fed at the block's M9 pins, and the top's grid adds its own drop.
- 1.0 has about 43,800 placed cells, under the 50,000 planned, at TAPS 20, the largest accepted value.
- A single level has no flat-timing step.

*ITIC release notes* give each item in full under its release.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `sim/` | the RTL, one module per file, and simulation models of the SRAMs, a read probe and the clock gate |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `eco/` | the patches of releases 1.1, 1.3, 1.5 and 1.7, the CLIP ECO logic with its constraints, the patched configurations' design files and the hand-made mutants |
| `constraints/` | the SDC of the functional and scan shift modes, and in `constraints/fast` those of the 1.25 GHz grade |
| `flow/` | the layout scripts, one file a stage, with their settings, the ECOs, the settings of 1.4 to 1.7 and the floorplan, macro, grid and pin scripts of 1.6 and 1.7 |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `scripts/`, `mk/`, `tests/cases/`, `tests/queue/`, `tests/faults/` | the own checks, their make targets, the bad inputs they must reject, the output queue test of 1.5, and the faults that the 1.7 sign-off plants |
| `doc/` | specification, interface, integration and release notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
