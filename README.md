# ITIC: inter-track interference canceller

ITIC is the inter-track interference canceller of a shingled-drive controller SoC, built as one flat block (`itic`)
on ASAP7 with `clk` at 889 ps (1.125 GHz). On a squeezed-sector retry it takes a segment of 4,096 signed 8-bit
target samples and the channel bits of both adjacent tracks. It synthesizes each neighbor's interference through a
20-tap crosstalk response, subtracts it from the samples and streams the cleaned samples to the detector, eight
samples a cycle. Between passes the response is refined from the correlation of the residual with the neighbor
bits. The block holds six SRAMs and about 45,600 placed cells in release 1.5, with two-level clock gating and
operand isolation of a disabled neighbor.

Release 1.0 is the first hand-off, and 1.1 to 1.3 are ECOs on its routed layout. Release 1.4 lays the 1.3 function
out afresh with less power, and release 1.5 is its speed grade at 800 ps (1.25 GHz). Release 1.5 is signed off
by run 64, in which all six configurations gave SIGNOFF PASS under the release bars and the own checks passed.
*ITIC release notes* in `doc/` give the contents, status and figures of each release.

![Placed units of release 1.5](doc/fast_layout.png)

The placed 1.5 block, 173.2 x 108.3 um, each unit's cells shaded: SRAM columns in the west band, the lanes and
correlator in the middle, the output queue fenced at the `det_*` pins on the east edge.

## Targets and results

The figures of release 1.5 come from run 64, `make signoff` under the release bars on a clean checkout of the
release commit `e54ae7c`, and the 1.4 figures from run 56 at 889 ps. Standard-cell power is at TT with the
testbench's activity. SRAM timing and power rest on typical-only views, so those figures are estimates. *ITIC
release notes* give the check behind each figure.

| Target | Limit | 1.5 (run 64) | 1.4 (run 56) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS `itic-fast`, 30 checks passed, 4 not applicable | |
| Clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 800 ps | 800 ps | 889 ps |
| Setup at SS, functional | 0 ps | +14.03 ps, `det_ready` into the output stage | +13.35 ps |
| Setup at SS, scan shift at 5 ns | 0 ps | +75.2 ps, held APB address into the read data register | +132.0 ps |
| Hold at FF, both modes | 0 ps | +8.07 ps, a scan hop in the output queue | +7.0 ps |
| Timing exceptions | none new | 9 | 9 |
| Detector, sample, neighbor, APB, interrupt ports | 578, 400, 400, 2,500, 445 ps | met, from the mean clock arrival | |
| Full-load power, sign-off's measure | 28.17 mW (1.3 x 889/800) | 24.973 mW | 22.089 mW |
| Full-load power, own check at TT | 24.80 mW (1.3 x 889/800) | 21.959 mW | 19.691 mW |
| Idle and one-neighbor pass power | 15% and 60% of full load | 4.7% (1.034 mW), 57.7% (12.663 mW) | 5.0%, 56.7% |
| Flops behind clock gates | 90% | 94.1% (5,656 of 6,008) | 94.0% |
| SLVT share | 28% | 13.8% (6,278 of 45,601 cells) | 16.1% |
| Frozen 1.4 ports, pins, pin order, outline | 0 changes | 0 changes | |
| Function | equivalent to the patched RTL, 1.3 testbench | equivalent, 16 of 16 bench runs pass at 800 ps | |
| Latency and pass length | 8 and 560 cycles | 5 and 532 cycles | 5 and 532 cycles |
| Port register skew from the mean arrival | 40 ps | 18.6 ps | 12.0 ps |
| Clock-pin slew at TT | 60 ps | 38.7 ps | 42.4 ps |
| Mean `clk` insertion at SS, own script | 220 ps | missed, 228.6 ps (see Open items) | 231.5 ps |
| Static IR drop, VDD and VSS | 3% | 1.46%, 1.40% (SRAMs at 4.45 and 2.23 mW) | 1.31%, 1.25% (4 and 2 mW) |
| Die | 1.4 outline, 18,756 um2 | 173.232 x 108.270 um (18,755.8 um2), core 53.7% full | |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | |
| Placed cells | about 50,000, at most 100,000 | 45,601 (666 spares and ties) | 44,746 |
| Distance to a spare of each type | 25 um | 19.1 um, 37 clusters | 18.8 um, 38 clusters |
| Scan chains | 16, full scan | 16 shift, 15 of 395 or 396 clk flops, one of 69 pclk flops | |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | |
| Views read back | own views check | pass, Liberty within 0.7 ps at SS | pass since run 60, within 1.1 ps |

## Releases

The checksums are the first 16 digits of the sha256 of each release's final DEF and GDS, as run 64 rebuilt them.

| Release | Content | Commit | Run | Final DEF | Final GDS |
| --- | --- | --- | --- | --- | --- |
| 1.0 | first hand-off at 889 ps | `a1ef355` | 21 | `58b81f8f98b1116b` | `27952d7a6ffc9200` |
| 1.1 | CLIP count (0x014), functional ECO on 1.0 | `996d1b8` | 27 | `2ddb4dc2374fd6dd` | `5cc537f3818312db` |
| 1.2 | 39 spare cell clusters, ECO on 1.1 | `a31a732` | 31 | `2d7ed7abdb8aa5a2` | `f594b7993eb3dcbd` |
| 1.3 | OVERRUN (IRQ bit 2), metal-only ECO on 1.2 | `1ebf685` | 36 | `ab6ba4210d955746` | `26222bb537deab34` |
| 1.4 | 1.3 laid out afresh, 12.9% less standard-cell power | `657a8c6` | 56 | `f43f20678dcb5184` | `9ed751e39b4dbcba` |
| 1.5 | 1.25 GHz speed grade of 1.4 | `e54ae7c` | 64 | `46dc6ccc6976c2c5` | `906472cb9701dab5` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks, the lock and design checks of each
release's configuration, the hand-made mutants and bad cases of the own checks, and the 1.5 flow through placement
with equivalence, the early sign-off and the floorplan and scan check. On a clean clone of `0906da0` with an empty
HOME it took 16.2 minutes, and 22 of 22 steps passed.

`make signoff` rebuilds every release from a clean checkout to GDS and views and signs off all six (179 minutes in
run 64). Make `build/` a link to a folder outside the checkout before a long run. Each stage saves its database
and DEF there and is redone only when the content of its inputs changes. *ITIC release notes*, section Make
targets, says what each target below does.

| Release | Build | Sign-off | Other targets |
| --- | --- | --- | --- |
| 1.0 | `make final views` | `make signoff` (all) | `make sim`, `make eco`, `make views-check`, `make own-checks`, `make path-classes`, `make unit-boxes unit-picture`, `make doc-picture`, `make doc-figures`, `make gds-layers` |
| 1.1 | `make clip-final clip-views` | `make clip-signoff` | `make clip-mutants` |
| 1.2 | `make spare-final spare-views` | `make spare-signoff` | `make spare-check`, `make spare-doc`, `make spare-port-slacks`, `make spare-rerouted` |
| 1.3 | `make overrun-final overrun-views` | `make overrun-signoff` | `make overrun-sim`, `make overrun-mutants`, `make mask-list`, `make mask-doc`, `make overrun-doc`, `make overrun-leaves`, `make overrun-rerouted`, `make overrun-port-slacks` |
| 1.4 | `make power-final power-views` | `make power-signoff` | `make power-breakdown` (`BREAKDOWN_BUILD=build/overrun` for 1.3), `make power-doc`, `make power-pictures`, `make clock-picture`, `make power-port-slacks`, `make lib-ports`, `make lib-ports-bad`, `make power-table-bad`, `make clock-picture-bad` |
| 1.5 | `make fast-final fast-views` | `make fast-signoff` | `make fast-pictures`, `make fast-doc`, `make fast-port-slacks`, `make fast-lib-ports` |

## Tools

The installed sign-off command `signoff` judges the block and is required. The synthesis, layout, simulation and
equivalence tools are listed with their versions and steps in `tools/README.rst`, and every command line of those
four stands in `tools/`. Open tools do the rest: OpenROAD draws the pictures, KLayout merges the GDS, Verilator
runs the testbench inside the sign-off, and Python 3 and Tcl run the project's scripts.

## Open items

- 1.5: the mean `clk` insertion at SS is 228.6 ps against 220 ps. Runs C2 to C5 did not lower it, and a trunk of the
  team's own is untried.
- 1.5: the 1.3 bench's CLIP reader races a timed part of `test=apb`, which failed with run 59's updater stage.
- 1.5: no test checks the queue depth of 13 words or the earlier slot release under long stalls (finding F11).
- 1.5: CI runs the flow checks on 1.5 in place of 1.4, and `make signoff` still builds every release.
- 1.5: `mk/fast.mk` repeats recipe shapes of `mk/power.mk`, `mk/clip.mk` and `mk/overrun.mk`.
- The flow's own timing credits gate inputs on one net as switching together, so its hold repair errs safe.
- 1.4: the clock tree keeps 1.3's depth (seven to nine levels, 256 ps mean arrival at SS).
- 1.4: the frozen 1.0 outline is filled to 50.2%, and the die does not shrink.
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
| `flow/` | the layout scripts, one file a stage, with their settings, the ECOs and the settings of 1.4 and 1.5 |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `signoff/` | the sign-off configurations, the locked limits and the open items |
| `scripts/`, `mk/`, `tests/cases/` | the own checks, their make targets and the bad inputs they must reject |
| `doc/` | specification, interface, integration and release notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
