Runs
====

Each row is one run of the flow or of the sign-off on the full-size block. Timing is at the SS corner with 5%
OCV and 27 ps of setup uncertainty. Flow figures before routing use placement estimates, and figures after
routing in the flow use global-route parasitics. Sign-off figures use extracted parasitics. A record of each run
that decided something is linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 16 10 9 9 8 8 7 9 18

   * - Run
     - Change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
     - Record
   * - 1
     - TAPS 12, 16, 18, 20 synthesized
     - synthesis
     - -16 to -19
     -
     -
     -
     -
     - 27,226 to 38,070 (synthesized)
     - *Choice of TAPS*
   * - 2
     - TAPS 16
     - placement
     - -85.2
     - -401
     -
     -
     -
     - 34,544, 54.1%
     - *Choice of TAPS*
   * - 3
     - TAPS 20
     - placement
     - -138.4
     - -6,072
     -
     -
     -
     - 40,998, 54.2%
     - *Choice of TAPS*
   * - 4
     - TAPS 20, SRAMs of a column abutting
     - detailed route
     - +6.2
     - 0
     - +8.3
     - 0
     - 3
     - 43,420, 56.0%
     - *SRAM column seam*
   * - 5
     - 1.08 um gap in each SRAM column, scan enable freed for hold repair
     - GDS
     - -17.7
     - -774
     - +5.9
     - 0
     - 0
     - 43,742, 55.9%
     - *First whole sign-off*
   * - 6
     - sign-off of run 5
     - whole sign-off
     - -9.3
     - -346
     - +4.9
     - 0
     - 0
     - 43,742, 55.9%
     - *First whole sign-off*
   * - 7
     - SRAM clocks above the leaves, det_ready branches balanced
     - GDS
     - +11.5
     - 0
     - +6.2
     - 0
     - 0
     - 43,337, 55.7%
     - *Clock tree for the port registers and SRAMs*
   * - 8
     - window isolation of a disabled neighbor, setup repair at placement
     - GDS
     - +12.8
     - 0
     - +5.8
     - 0
     - 0
     - 42,244 placed, 55.7%
     - *Second whole sign-off*
   * - 9
     - sign-off of run 8
     - whole sign-off
     - +23.6
     - 0
     - +6.4
     - 0
     - 0
     - 44,329, 55.7%
     - *Second whole sign-off*
   * - 10
     - ``make signoff`` from a clean checkout, with the own checks
     - whole sign-off
     - +23.6
     - 0
     - +6.4
     - 0
     - 0
     - 44,329, 55.7%
     - *Release sign-off from a clean checkout*
   * - 11
     - run 10's flow rebuilt, unit boxes measured
     - route
     - +12.8
     - 0
     - +5.8
     - 0
     - 0
     - 44,329, 55.9%
     - *Unit placement*
   * - 12
     - output queue fenced in an east strip 18 x 60 um at the ``det_*`` pins
     - route
     - +13.0
     - 0
     - +8.7
     - 0
     - 0
     - 43,798, 55.7%
     - *Unit placement*
   * - 13
     - strip 40 um tall
     - route
     - +10.8
     - 0
     - +8.6
     - 0
     - 0
     - 43,793, 55.7%
     - *Unit placement*
   * - 14
     - strip 80 um tall
     - route
     - +12.7
     - 0
     - +6.8
     - 0
     - 0
     - 44,816, 56.1%
     - *Unit placement*
   * - 15
     - hand-off views of run 10's layout, SDC of both modes at both corners, read back
     - views
     - +20.5
     - 0
     - +6.4
     -
     -
     - 44,329, 55.7%
     - *Hand-off views and their read-back*
   * - 16
     - post-route ECO stage added, run 10's flow (A)
     - sign-off slack, electrical
     - +23.6
     - 0
     - +6.4
     -
     - 0
     - 44,329, 55.7%
     - *Post-route ECO stage*
   * - 17
     - tree without the ``det_ready`` branches (B)
     - sign-off slack, electrical
     - +5.2
     - 0
     - +5.9
     -
     - 0
     -
     - *Post-route ECO stage*
   * - 18
     - no repair after the tree, ECO repairs 497 hold and 51 slew misses (C)
     - sign-off slack, electrical
     - +4.7
     - 0
     - +5.3
     -
     - 0
     - 1,154 cells added by the ECO
     - *Post-route ECO stage*
   * - 19
     - neither branches nor repair after the tree (D)
     - ECO, fails
     - -6.5
     - -142.9
     - +7.1
     -
     - 0
     - 1,196 cells added by the ECO
     - *Post-route ECO stage*
   * - 20
     - outline goal locked, output queue fenced, post-route ECO stage, ``make signoff`` from a clean checkout
     - whole sign-off, fails the record check (wire length)
     - +10.5
     - 0
     - +7.1
     - 0
     - 0
     - 43,798, 55.5%
     - *Closure and release sign-off*
   * - 21
     - bound checkers and the same-cycle run in the bench, ``make signoff`` from a clean checkout (release 1.0)
     - whole sign-off
     - +10.5
     - 0
     - +7.1
     - 0
     - 0
     - 43,798, 55.5%
     - *Closure and release sign-off*
   * - 22
     - CLIP ECO on the 1.0 final database, ECO logic synthesized for area
     - ECO repair
     - -7.8
     - -15.9
     - +1.0
     - 0
     - 0
     - 43,992 (194 added)
     - *CLIP functional ECO*
   * - 23
     - ECO logic synthesized for speed, new flops kept near their clock leaves
     - ECO repair
     - +9.3
     - 0
     - +7.8
     - 0
     - 0
     - 44,041 (243 added)
     - *CLIP functional ECO*
   * - 24
     - first sign-off of the ECO'd layout, with the 1.0 testbench
     - whole sign-off (``itic-clip``)
     - +10.5
     - 0
     - +7.5
     - 0
     - 0
     - 44,041, 55.8%
     - *CLIP functional ECO*
   * - 25
     - patched model and testbench, ``signoff run signoff/itic_clip.toml --record`` in the working copy
     - whole sign-off (``itic-clip``)
     - +10.5
     - 0
     - +7.5
     - 0
     - 0
     - 44,041, 55.8%
     - *CLIP functional ECO*
   * - 26
     - ``make signoff`` from a clean checkout of ``c59b99d``: 1.0 rebuilt, the ECO made and both configurations signed off
     - whole sign-off (``itic`` and ``itic-clip``)
     - +10.5
     - 0
     - +7.5
     - 0
     - 0
     - 44,041, 55.6%
     - *CLIP functional ECO*
   * - 27
     - the release bars applied, ``make signoff`` from a clean checkout of ``996d1b8`` (release 1.1)
     - whole sign-off (``itic`` and ``itic-clip``, ``--release``)
     - +10.5
     - 0
     - +7.5
     - 0
     - 0
     - 44,041, 55.6%
     - *CLIP functional ECO*
   * - 28
     - ``make clip-mutants`` and ``make clip-mutants-bad`` on ``28a7b61``: nine hand-made mutants of the CLIP logic
     - patched bench
     -
     -
     -
     -
     -
     - 9 of 9 mutants caught
     - *CLIP functional ECO*
   * - 29
     - spare cells on the 1.1 final database, grid points projected onto the core edge (working copy of ``d1a9612``)
     - whole sign-off (``itic-spare``), own checks
     - +10.5
     - 0
     - +7.5
     - 0
     - 0
     - 44,815, 43 clusters; frozen failed on the spare flops, views check on ``apb_prdata[1]``
     - *Spare cell ECO*
   * - 30
     - grid points mirrored into the core, clusters for logic cells only (``9f928d3``)
     - whole sign-off (``itic-spare``), own checks
     - +10.5
     - 0
     - +7.6
     - 0
     - 0
     - 44,743, 39 clusters
     - *Spare cell ECO*
   * - 31
     - ``make signoff`` from a clean checkout of ``a31a732`` (release 1.2): 1.0 and 1.1 rebuilt, the spares added and all three configurations signed off
     - whole sign-off (``itic``, ``itic-clip``, ``itic-spare``, ``--release``)
     - +10.5
     - 0
     - +7.6
     - 0
     - 0
     - 44,743, 39 clusters
     - *Spare cell ECO*
   * - 32
     - OVERRUN from nine 1.2 spares in metal, the IRQ term ORed at the read data's D pin (working copy of ``66bc2a5``)
     - post-route ECO stage (SS, FF)
     - -15.7
     - -15.7
     - +7.8
     - 0
     - 0
     - 44,743, 9 spares in use
     - *OVERRUN ECO*
   * - 33
     - the IRQ term joined to the AND term of the read data's AO21 (``812dd13``)
     - sign-off of logic, timing, layout and decks (``itic-overrun``)
     - +10.35
     - 0
     - +7.6
     - 0
     - 0
     - 44,743, 9 spares in use
     - *OVERRUN ECO*
   * - 34
     - the spare flop that joins the tree excepted, nets rerouted bounded at 27 (``06131d2``)
     - whole sign-off (``itic-overrun``)
     - +10.35
     - 0
     - +7.6
     - 0
     - 0
     - 44,743, 9 spares in use
     - *OVERRUN ECO*
   * - 35
     - the same with ``--record``, which wrote the configuration's rows of ``runs/signoff.csv`` (``832aed3``)
     - whole sign-off (``itic-overrun``)
     - +10.35
     - 0
     - +7.6
     - 0
     - 0
     - 44,743, 9 spares in use
     - *OVERRUN ECO*
   * - 36
     - ``make signoff`` from a clean checkout of ``1ebf685`` (release 1.3): 1.0, 1.1 and 1.2 rebuilt, the OVERRUN ECO made and all four configurations signed off
     - whole sign-off (``itic``, ``itic-clip``, ``itic-spare``, ``itic-overrun``, ``--release``)
     - +10.35
     - 0
     - +7.6
     - 0
     - 0
     - 44,743, 9 spares in use
     - *OVERRUN ECO*
   * - 37
     - power breakdown of the 1.3 release layout of run 36 with the own power check's full-load activity (``fedb50a``)
     - breakdown at TT
     -
     -
     -
     -
     -
     - 44,743
     - *Power recovery*
   * - 38
     - 1.3 RTL through the 1.0 flow and settings
     - flow to GDS (trial)
     - +22.9
     - 0
     - +6.6
     -
     - 0
     - 42,411, 54.6%
     - *Power recovery*
   * - 39
     - spares placed with the design
     - flow to GDS (trial)
     - +22.7
     - 0
     - +7.8
     -
     - 0
     - 43,131, 55.2%
     - *Power recovery*
   * - 40
     - power recovery pass after setup repair
     - flow to GDS (trial)
     - +16.8
     - 0
     - +7.9
     -
     - 0
     - 43,131, 55.2%
     - *Power recovery*
   * - 41
     - clock leaves aimed at 56 ps, BUFx2 leaves
     - flow to GDS (trial)
     - +16.3
     - 0
     - +7.6
     -
     - 0
     - 43,131, 55.2%
     - *Power recovery*
   * - 42
     - power-priced placement and repair
     - flow to GDS (trial)
     - +10.7
     - 0
     - +6.5
     -
     - 0
     - 43,086, 55.1%
     - *Power recovery*
   * - 43
     - small drives and hold delay cells allowed
     - flow to GDS (trial)
     - +7.8
     - 0
     - +0.2
     -
     - 0
     - 42,118, 51.9%
     - *Power recovery*
   * - 44
     - sign-off of run 43: routing, DRC, LVS, power and goals alone
     - partial sign-off (``itic-power``)
     -
     -
     -
     -
     - 0
     -
     - *Power recovery*
   * - 45
     - placement density 0.72 on run 41
     - flow to GDS (trial)
     - +17.0
     - 0
     - +7.2
     -
     - 0
     - 42,535, 54.9%
     - *Power recovery*
   * - 46
     - synthesis that prices switching
     - flow to GDS (trial)
     - +12.4
     - 0
     - +6.6
     -
     - 0
     - 43,340, 55.1%
     - *Power recovery*
   * - 47
     - run 43 with density 0.70 and the power-priced layout
     - flow to GDS (trial)
     - +18.4
     - 0
     - +6.0
     -
     - 0
     - 41,705, 51.7%
     - *Power recovery*
   * - 48
     - run 43 with the power-priced layout
     - ECO stage failed (trial)
     - +13.9
     - 0
     - -1.5
     -
     - 0
     - 42,093, 51.9%
     - *Power recovery*
   * - 49
     - run 43 with density 0.72
     - flow to GDS (trial)
     - +12.8
     - 0
     - +1.4
     -
     - 0
     - 41,757, 51.7%
     - *Power recovery*
   * - 50
     - hold padded to 5 ps in the post-route ECO
     - flow to GDS (trial)
     - +12.8
     - 0
     - +6.7
     -
     - 0
     - 41,757, 51.7%
     - *Power recovery*
   * - 51
     - spares legalized with the logic free to move
     - flow to GDS (trial)
     - +17.6
     - 0
     - +6.5
     -
     - 0
     - 41,757, 51.7%
     - *Power recovery*
   * - 52
     - release 1.4 settings, ``--record`` (``4e75b1f``)
     - whole sign-off (``itic-power``)
     - +20.55
     - 0
     - +6.34
     - 0
     - 0
     - 44,828
     - *Power recovery*
   * - 53
     - port buffers kept BUFx2, ``--record`` (``0fa217f``)
     - whole sign-off (``itic-power``)
     - +13.35
     - 0
     - +7.05
     - 0
     - 0
     - 44,746
     - *Power recovery*
   * - 54
     - hold delay cells left out (views check)
     - flow and views (trial)
     - +16.0
     - 0
     - +6.4
     -
     - 0
     - 42,847, 52.0%
     - *Power recovery*
   * - 55
     - BUFx2 kept off the clock leaves (views check)
     - flow and views (trial)
     - +18.6
     - 0
     - +8.3
     -
     - 0
     - 41,733, 51.7%
     - *Power recovery*
   * - 56
     - ``make signoff`` from a clean checkout of ``657a8c6`` (release 1.4): 1.0 to 1.3 rebuilt, 1.4 built and all five configurations signed off; the 1.4 views check failed
     - whole sign-off (``itic``, ``itic-clip``, ``itic-spare``, ``itic-overrun``, ``itic-power``, ``--release``)
     - +13.35
     - 0
     - +7.0
     - 0
     - 0
     - 44,746, 684 spares and ties
     - *Power recovery*
   * - 57
     - 1.3 sources at 800 ps with the 1.4 settings (``constraints/fast``), the grade's baseline; the flow's ECO stage stopped on 380 setup misses
     - route and ECO stage, classes on the ECO's extraction
     - -48.9
     - -5,683
     - +8.7
     - 33 tracks
     - 0
     - 48,886 components
     - *Release 1.5*
   * - 58
     - ``eco/fast.patch`` first layout: skid register, early lane sums, three-stage ``SH_k`` adds, registered window selects, paired residuals, updater stage, registered CLIP count
     - ECO stage, classes on its extraction
     - -1.4
     - -7.7
     - +7.3
     -
     -
     - 49,416 components
     - *RTL of the 1.25 GHz speed grade*
   * - 59
     - run 58 with the neighboring-bit equality in the correlator's broadcast and the output words kept as nets; GDS reached, ``test=apb`` of the bench failed
     - ECO stage, classes on its extraction
     - -0.1
     - 0
     - +6.4
     -
     - 0
     - 49,454 components
     - *RTL of the 1.25 GHz speed grade*
   * - 60
     - 1.4 and 1.3 views written again from run 56's databases, the model timed as the sign-off times the block (``8970946``); views check passed on both
     - views and views check
     - +11.1
     - 0
     - +7.5
     -
     -
     - 44,746
     - *Hold checks of the 1.4 timing model*
   * - C1 to C5
     - clock tree trials on run 57's and the grade's sources: gates copied to their flops (C2), fast clock buffers (C3), ICGx4 gates (C4, C5); none reached 220 ps of mean insertion
     - ECO stage
     - -52.5 to +3.6
     -
     - -4.9 to +9.1
     -
     -
     -
     - *Clock tree of the 1.25 GHz grade*
   * - 61
     - the updater's stage taken out of ``eco/fast.patch`` (every bench run passes, 532 cycles a pass); the grade's layout
     - sign-off ``--only slack,electrical``
     - +14.0
     - 0
     - +8.1
     - 0
     - 0
     - 45,601
     - *RTL of the 1.25 GHz speed grade*
   * - 62
     - run 61 with the ``det_ready`` capture branch 8 ps after the mean in place of 18 ps (not kept)
     - sign-off ``--only slack,electrical``
     - +18.3
     - 0
     - +4.9
     - 0
     - 0
     -
     - *RTL of the 1.25 GHz speed grade*
   * - 63
     - whole sign-off of ``itic-fast`` on run 61's layout with ``--record``: SIGNOFF PASS
     - whole sign-off
     - +14.03
     - 0
     - +8.07
     - 0
     - 0
     - 45,601
     - *RTL of the 1.25 GHz speed grade*
   * - 64
     - ``make signoff`` from a clean checkout of ``e54ae7c`` (release 1.5): 1.0 to 1.4 rebuilt with their checksums, 1.5 built and all six configurations signed off; own checks 5 of 5 on every layout
     - whole sign-off (``itic``, ``itic-clip``, ``itic-spare``, ``itic-overrun``, ``itic-power``, ``itic-fast``, ``--release``)
     - +14.03
     - 0
     - +8.07
     - 0
     - 0
     - 45,601, 666 spares and ties
     - *RTL of the 1.25 GHz speed grade*
   * - K1
     - release 1.6: the compact outline (156.816 x 98.010 um), columns B and C abutted, no padding at 0.75, pins on every second track; one global routing edge over by one track at the B-C seam; mean clk insertion 233.7 ps (miss)
     - whole sign-off (``itic-compact``)
     - +23.4
     - 0
     - +7.7
     - 1 edge
     - 0
     - 63.2% placed, 64.4% routed
     - *Compact derivative layout*
   * - K2
     - K1 with the west pins on every fourth M6 track (33.5 to 64.4 um); mean clk insertion 222.4 ps; a leaf buffer left driving no sink
     - whole sign-off (``itic-compact``)
     - +15.5
     - 0
     - +6.4
     - 0
     - 0
     - 64.5% routed
     - *Compact derivative layout*
   * - K3
     - K2 with a clock leaf buffer that drives no sink removed; SIGNOFF PASS with ``--record``
     - whole sign-off (``itic-compact``)
     - +12.2
     - 0
     - +6.5
     - 0
     - 0
     - 43,895, 64.5% routed
     - *Compact derivative layout*
   * - 65
     - ``make signoff`` from a clean checkout of ``a65ba4c``: every layout rebuilt with its checksums, six configurations SIGNOFF PASS, but three sign-offs at once ran out of memory and the kernel killed the CLIP sign-off (not kept)
     - whole sign-off of seven configurations, three at a time
     - +12.2
     - 0
     - +6.5
     - 0
     - 0
     - 43,895
     - *Compact derivative layout*
   * - 66
     - ``make signoff`` from a clean checkout of ``77fea42``, one sign-off at a time: every layout rebuilt with its checksums, six configurations SIGNOFF PASS within 62 minutes; stopped before the OVERRUN part, since the own power check was found to apply no full-load limit on 1.4 and 1.6 (not kept)
     - whole sign-off, one at a time
     - +12.18
     - 0
     - +6.50
     - 0
     - 0
     - 43,895
     - *Compact derivative layout*
   * - 67
     - ``make signoff`` from a clean checkout of ``1e282bf`` (release 1.6): 1.0 to 1.5 rebuilt with their checksums, 1.6 built and all seven configurations signed off, one sign-off at a time; own checks 5 of 5 on every layout
     - whole sign-off (``itic``, ``itic-clip``, ``itic-spare``, ``itic-overrun``, ``itic-power``, ``itic-fast``, ``itic-compact``, ``--release``)
     - +12.18
     - 0
     - +6.50
     - 0
     - 0
     - 43,895, 594 spares and ties
     - *Compact derivative layout*
   * - H1
     - release 1.7: the 1.3 sources with the handshake patch, laid out by the 1.6 flow; own clock check failed (72.6 ps of clock-pin slew at the fill gate at SS), faults check failed on its item names (not kept)
     - whole sign-off (``itic-handshake``)
     - +22.8
     - 0
     - +7.5
     - 0
     - 0
     - 44,630, 64.7% routed
     - *Input handshake mend*
   * - H2
     - H1 with clock buffers sized up behind clock pins over 54 ps at SS; setup +4.9 ps on ``det_ready`` against the +5 ps asked (not kept)
     - whole sign-off, SIGNOFF PASS
     - +4.9
     - 0
     - +7.8
     - 0
     - 0
     - 44,466
     - *Input handshake mend*
   * - H3
     - H2 with the post-route stage repairing setup under 8 ps; SIGNOFF PASS with ``--record``, own checks 5 of 5
     - whole sign-off (``itic-handshake``)
     - +12.7
     - 0
     - +7.8
     - 0
     - 0
     - 44,466, 64.6% routed
     - *Input handshake mend*
   * - 68
     - ``make signoff`` from a clean checkout of ``33fc1b0`` (release 1.7): the 1.6 and 1.7 layouts built with the checksums of runs 67 and H3, ``itic-handshake`` signed off with ``--release``, own checks 5 of 5
     - whole sign-off (``itic-handshake``, ``--release``)
     - +12.68
     - 0
     - +7.85
     - 0
     - 0
     - 44,466, 576 spares and ties
     - *Input handshake mend*
