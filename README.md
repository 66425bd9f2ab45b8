# ITIC: inter-track interference canceller

ITIC is one flat block of a shingled-drive controller SoC, `itic`, on ASAP7 at 889 ps (1.125 GHz). On a
squeezed-sector retry it takes a segment of 4,096 signed 8-bit target samples and the channel bits of both
adjacent tracks. It synthesizes each neighbor's interference through a 20-tap crosstalk response, subtracts it
from the samples, refines the response between passes from the correlation of the residual with the neighbor
bits, and streams the cleaned samples to the detector, eight samples a cycle. The block holds six SRAMs and about
44,000 placed cells, with two-level clock gating and operand isolation of a disabled neighbor.

Release 1.1 is commit `996d1b8`, signed off by run 27 of the table of runs in `runs/`: `make signoff` on a clean
checkout rebuilt release 1.0, applied the CLIP ECO to its routed database and signed off both configurations under
the sign-off's release bars. Release 1.1 adds the CLIP count of clipped samples (offset 0x014) as a functional ECO
on the routed 1.0 block. Release 1.0 is commit `a1ef355`, signed off by run 21. *ITIC release notes* in `doc/` say
what each release contains and how its views are built.

![Placed units](doc/layout.png)

The placed block, 173.2 x 108.3 um, each unit's cells shaded: SRAM columns in the west band, the lanes and
correlator in the middle, the output queue fenced at the `det_*` pins on the east edge.

## Targets and results

Figures are from `make signoff` on a clean checkout of commit `996d1b8` (run 27), with `--release`. It rebuilt the
1.0 block to GDS through the post-route ECO stage and signed it off (SIGNOFF PASS `itic`, 29 checks passed, setup
and hold as in run 21), then made the CLIP ECO on the 1.0 final database, wrote and read back the 1.1 views, ran
the whole sign-off `itic-clip` and then the project's own checks and the worst-path report on the ECO'd layout. The
table gives the 1.1 figures; *ITIC release notes* give those of 1.0. Standard-cell power is at TT with the
testbench's activity. SRAM timing and power rest on typical-only views, so those figures are estimates. Later
commits add the check of hand-made CLIP mutants (`28a7b61`, run 28) and change documents; the layouts and views are
those of run 27.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS `itic-clip` with `--release`, 30 checks passed, 4 not applicable | release sign-off |
| ECO: frozen 1.0 ports, pins, pin order, outline, placement, clock tree | 0 changes but the 39 new flops | 0 changes | release sign-off (frozen) |
| ECO: cells added, moved, removed | at most 414, 0, 0 | 243 (207 of the change, 36 hold buffers), 0, 0; 10 resized | release sign-off (goals, frozen) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, functional mode | 0 ps at 889 ps | +10.5 ps (`det_ready` into the output stage) | release sign-off |
| Setup at SS, scan shift at 5 ns | 0 ps | +78.5 ps (held APB address into the read data register) | release sign-off |
| Hold at FF, both modes | 0 ps | +7.5 ps | release sign-off |
| Detector, sample, neighbor, APB and interrupt port budgets | 578, 400, 400, 2,500 and 445 ps | met, counted from the mean clock arrival | release sign-off (sdc, slack) |
| Port registers from the mean clock arrival | 44.5 ps (5% of the period) | 18.8 ps | release sign-off (clocks) |
| Clock-pin slew at TT | 60 ps | 36.4 ps | release sign-off |
| Pass length | 560 cycles | 532 cycles | testbench workload run |
| Latency, final pass's first read to the first word at the port | 8 cycles | 5 cycles | testbench workload run, own metrics check |
| Static IR drop, SRAMs at 4 and 2 mW | 3% | 1.34% (VDD), 1.30% (VSS) | release sign-off |
| Outline | rectangle, 1.6:1, 53%, die at most 18,756 um2 | die 173.232 x 108.270 um (18,755.8 um2), core 169.776 x 106.110 um, 1.600, 53.1% at the floorplan (55.6% routed) | own metrics check, release sign-off (goals) |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | release sign-off (routing) |
| Placed cells | about 50,000 | 44,041 at TAPS 20, the largest accepted | release sign-off |
| SLVT share | 28% | 11.4% (5,031 of 44,041 cells) | own metrics check |
| Idle power | 15% of full load | 4.7% (1.052 of 22.317 mW) | own power check |
| One-neighbor pass power | 60% of full load | 56.5% (12.608 of 22.317 mW) | own power check |
| Flops behind clock gates | 90% | 94.0% (5,266 of 5,603) | own power check |
| Scan chains | 16, full scan | 16 chains shift, 368 or 369 clk flops each, 69 on pclk | own scan check |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control, by the design's own bench alone as the release bars count (20 of 20 with the bound checkers in run 26) | release sign-off |

*CLIP functional ECO* in `runs/` gives the worst setup and hold path of each timing class on the ECO'd layout
against 1.0, and *Closure and release sign-off* those of run 21.

## Status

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

- every target in the table above, with the sign-off verdict SIGNOFF PASS under the release bars for 1.0 and 1.1;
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
- CI: lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the
  placed netlist, the early sign-off and the floorplan and scan check.

Open:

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
- `tools/clip_synth.tcl` repeats 17 lines of `tools/synth.tcl`, and `flow/clip_eco.tcl` the cell locking of
  `flow/eco.tcl`, because the 1.0 scripts stay byte for byte as they built release 1.0.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, floorplan and
placement with their checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed
DEF, and the floorplan and scan check. It also patches the sources for release 1.1, runs the ECO
configuration's lock, design and bench, and runs the hand-made CLIP mutants and their bad case. On a clean clone
of `e01fa98` with an empty HOME it took 14 minutes on this machine. Other targets:

| Target | Result |
| --- | --- |
| `make sim` | every testbench run on the RTL, in the simulator, with the bound checkers |
| `make eco` | the post-route ECO stage: the routed layout extracted and timed in both modes at SS and FF, repaired where it fails, in `build/eco/` |
| `make final views` | the routed GDS, DEF and netlist in `build/final/`, and the LEF, netlist, SS and FF Liberty and SPEF, and the SDC of each mode and corner in `build/views/` |
| `make views-check` | the views read back: the LEF against the DEF, each written SDC against the flow's timing, and the LEF and Liberty as a macro against the block's own timing and the sign-off reports in `build/signoff/` |
| `make signoff` | the whole flow and the views, `signoff run signoff/itic.toml`, the own checks and the worst-path report |
| `make unit-boxes unit-picture` | each unit's box on the routed layout in `build/final/units.log`, and the picture of the placed units in `build/final/itic_units.png`, which `make doc-picture` copies to `doc/layout.png` |
| `make doc-figures` | the tables of pins, supply straps, obstructions and clock insertion in `doc/generated/`, from the final layout and views |
| `make clip-final clip-views` | release 1.1: the patched sources, the patched synthesis, the ECO on `build/final/itic.odb`, its repair and fill, and the views, all under `build/clip/` |
| `make clip-signoff` | `signoff run signoff/itic_clip.toml`, the own checks and the worst-path report on the ECO'd layout, and the CLIP mutants (`make signoff` runs it after 1.0) |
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
| `eco/` | release 1.1: the patch to the RTL, model and testbench, the ECO logic and its constraints, the ECO configuration's design file, and the hand-made mutants of the CLIP logic |
| `constraints/` | the SDC of the functional and scan shift modes |
| `flow/` | the layout scripts, one file a stage, with their settings |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/`, `mk/`, `tests/cases/` | the project's own checks, their make targets and the bad inputs they must reject |
| `doc/` | specification, interface, integration and release notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
