# ITIC: inter-track interference canceller

ITIC is the inter-track interference canceller of a shingled-drive controller SoC, built as one flat block (`itic`)
on ASAP7 with `clk` at 889 ps (1.125 GHz). On a squeezed-sector retry it takes a segment of 4,096 signed 8-bit
target samples and the channel bits of both adjacent tracks. It synthesizes each neighbor's interference through a
20-tap crosstalk response, subtracts it from the samples and streams the cleaned samples to the detector, eight
samples a cycle. Between passes the response is refined from the correlation of the residual with the neighbor
bits. The block holds six SRAMs and about 43,900 placed cells in release 1.6, with two-level clock gating and
operand isolation of a disabled neighbor.

Release 1.0 is the first hand-off, and 1.1 to 1.3 are ECOs on its routed layout. Release 1.4 lays the 1.3 function
out afresh with less power, release 1.5 is its speed grade at 800 ps (1.25 GHz), and release 1.6 is its compact
derivative: the 1.3 function synthesized as in 1.4, at 889 ps in an outline 18.1% smaller, with the ports, edges and
pin order of 1.4. Release 1.6 is signed off by run 67, in which all seven configurations gave SIGNOFF PASS under the
release bars and the own checks passed. *ITIC release notes* in `doc/` give the contents, status and figures of each
release.

![Placed units of release 1.6](doc/compact_layout.png)

The routed 1.6 block, 156.8 x 98.0 um, each unit's cells shaded: the SRAM columns in the west band with the
capture channel between columns A and B, the lanes and correlator in the middle, the output queue fenced at the
`det_*` pins on the east edge.

## Targets and results

The figures of release 1.6 come from run 67, `make signoff` under the release bars on a clean checkout of the
release commit `1e282bf`, and the 1.4 figures from run 56. Both are at 889 ps. Standard-cell power is at TT with
the testbench's activity. SRAM timing and power rest on typical-only views, so those figures are estimates. *ITIC
release notes* give the check behind each figure, and those of 1.0 to 1.5.

| Target | Limit | 1.6 (run 67) | 1.4 (run 56) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS `itic-compact`, 30 checks passed, 4 not applicable |  |
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 889 ps | 889 ps | 889 ps |
| Setup at SS, functional | +5 ps | +12.18 ps, `det_ready` into the output queue's read pointer | +13.35 ps |
| Setup at SS, scan shift at 5 ns | 0 ps | +104.0 ps | +132.0 ps |
| Hold at FF, both modes | +5 ps | +6.50 ps | +7.05 ps |
| Timing exceptions | none new | 9 | 9 |
| Full-load power, sign-off's measure | 22.53 mW (1.4 + 2%) | 21.789 mW | 22.089 mW |
| Full-load power, own check at TT | 20.09 mW | 19.392 mW | 19.691 mW |
| Idle and one-neighbor pass power | 15% and 60% of full load | 5.0% (0.961 mW), 56.6% (10.982 mW) | 5.0%, 56.7% |
| Flops behind clock gates | 90% | 94.0% (5,266 of 5,604) | 94.0% |
| SLVT share | 28% | 15.0% (6,604 of 43,895 cells) | 16.1% |
| Frozen 1.4 ports, edges, pin order | 0 changes | 0 changes |  |
| Function | equivalent to the synthesized 1.3 RTL, 1.3 testbench | equivalent, 16 of 16 bench runs pass |  |
| Latency and pass length | 8 and 560 cycles | 5 and 532 cycles | 5 and 532 cycles |
| Port register skew, own script | 44.5 ps | 16.3 ps at SS, 11.5 ps at TT, 9.2 ps at FF | 12.0 ps (sign-off) |
| Clock-pin slew, own script | 60 ps at every corner | 58.3 ps at SS, 40.1 ps at TT, 33.0 ps at FF | 42.4 ps at TT |
| Mean `clk` insertion at SS, own script | 231.5 ps | 223.6 ps | 231.5 ps |
| Static IR drop, VDD and VSS | 3% | 1.15%, 1.17% (SRAMs at 4 and 2 mW) | 1.31%, 1.25% |
| Die | at most 15,400 um2, 1.6:1 | 156.816 x 98.010 um, 15,369.5 um2 (18.1% less), aspect 1.600 | 18,756 um2 |
| Core utilization, routed | 65% within 3 points | 64.5% | 53.0% |
| Global routing overflow | 0 | 0 |  |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 |  |
| Placed cells | about 50,000, at most 100,000 | 43,895 (594 spares and ties) | 44,746 |
| Distance to a spare of each type | 25 um | 19.0 um, 33 clusters | 18.8 um, 38 clusters |
| Scan chains | 16, full scan | 16 shift, 15 of 369 clk flops, one of 69 pclk flops |  |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 |  |
| Views read back | own views check | pass, Liberty within 1.2 ps of the views' flat timing |  |

## Releases

The checksums are the first 16 digits of the sha256 of each release's final DEF and GDS, as run 67 rebuilt them.

| Release | Content | Commit | Run | Final DEF | Final GDS |
| --- | --- | --- | --- | --- | --- |
| 1.0 | first hand-off at 889 ps | `a1ef355` | 21 | `58b81f8f98b1116b` | `27952d7a6ffc9200` |
| 1.1 | CLIP count (0x014), functional ECO on 1.0 | `996d1b8` | 27 | `2ddb4dc2374fd6dd` | `5cc537f3818312db` |
| 1.2 | 39 spare cell clusters, ECO on 1.1 | `a31a732` | 31 | `2d7ed7abdb8aa5a2` | `f594b7993eb3dcbd` |
| 1.3 | OVERRUN (IRQ bit 2), metal-only ECO on 1.2 | `1ebf685` | 36 | `ab6ba4210d955746` | `26222bb537deab34` |
| 1.4 | 1.3 laid out afresh, 12.9% less standard-cell power | `657a8c6` | 56 | `f43f20678dcb5184` | `9ed751e39b4dbcba` |
| 1.5 | 1.25 GHz speed grade of 1.4 | `e54ae7c` | 64 | `46dc6ccc6976c2c5` | `906472cb9701dab5` |
| 1.6 | compact derivative of 1.4, die 18.1% smaller | `1e282bf` | 67 | `493aa45329305519` | `44d7b84b945337d3` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks, the lock and design checks of each release's
configuration, the hand-made mutants and bad cases of the own checks, the output queue test of 1.5 and its bad
cases, and the 1.6 flow through placement with equivalence to the 1.3 RTL, the early sign-off and the floorplan and
scan check. The 1.6 flow takes the place of the 1.5 flow in CI, and `make signoff` still builds every release. On a
clean clone of `1e282bf` with an empty HOME, beside the release run 67, it took 12 minutes, and 27 of 27 steps
passed.

`make signoff` rebuilds every release from a clean checkout to GDS and views and signs off all seven (91
minutes in run 67). It builds the layouts four at a time, then runs the sign-offs one at a time, each release's own
checks beside the next sign-off, since three sign-offs at once ran out of memory in run 65. Make `build/` a link to
a folder outside the checkout before a long run. Each stage saves its database and DEF there and is redone only when
the content of its inputs changes. *ITIC release notes*, section Make targets, says what each target below does.

| Release | Build | Sign-off | Other targets |
| --- | --- | --- | --- |
| 1.0 | `make final views` | `make signoff` (all) | `make sim`, `make eco`, `make views-check`, `make own-checks`, `make path-classes`, `make unit-boxes unit-picture`, `make doc-picture`, `make doc-figures`, `make gds-layers` |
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
runs the testbench inside the sign-off, Python 3 and Tcl run the project's scripts, and `flock` keeps the
sign-offs of `make signoff` one at a time.

## Open items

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
- CI runs the flow checks on 1.6 in place of 1.5 and 1.4, and `make signoff` still builds every release.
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
- The bound checkers run in an extra bench, and the design's own bench lets mutant 96 survive (19 of 20 control).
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
| `eco/` | the patches of releases 1.1, 1.3 and 1.5, the CLIP ECO logic with its constraints, the ECO configurations' design files and the hand-made mutants |
| `constraints/` | the SDC of the functional and scan shift modes, and in `constraints/fast` those of the 1.25 GHz grade |
| `flow/` | the layout scripts, one file a stage, with their settings, the ECOs, the settings of 1.4 to 1.6 and the floorplan, macro, grid and pin scripts of 1.6 |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `scripts/`, `mk/`, `tests/cases/`, `tests/queue/` | the own checks, their make targets, the bad inputs they must reject, and the output queue test of 1.5 |
| `doc/` | specification, interface, integration and release notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
