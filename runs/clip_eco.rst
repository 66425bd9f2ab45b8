CLIP functional ECO
===================

Release 1.1 adds the CLIP count to the routed 1.0 block as a functional ECO (``make clip-final``). The ECO logic
is synthesized alone from ``eco/logic``, ``flow/clip_eco.tcl`` adds it to the 1.0 final database, and the flow's
post-route ECO stage repairs the result. Runs 22 to 24 decided the shape of the ECO. Each ran in a working copy
whose 1.0 stages were the release build's, so the start database was that of run 21.

Run 22: logic synthesized for area
----------------------------------

The first ECO logic was synthesized against a clock of 889 ps with its inputs arriving 60 ps after the edge. It
came out at 194 cells with 39 flops, with a ripple adder after a tree of full adders. The ECO stage placed it,
clocked it, stitched it and routed 281 nets with no router violation. Two faults showed.

The count and total flops stood 43 to 55 um from the drivers of the queue's clock leaves, because the cells were
placed by their data nets alone and the queue's leaves lie in its strip at the east edge:

.. code-block:: text

   u_output_queue.clip_sum[10]   103.5 71.5  clknet_leaf_7__06001_  150.7 69.7  d=49.0
   u_output_queue.clip_total[7]  109.1 79.1  clknet_leaf_9__06001_  159.0 84.0  d=54.8

The repair stage then found 22 setup misses, all in the new count, and could size them only to -7.8 ps:

.. code-block:: text

   eco: before, func ss: setup WNS -335.8 ps, TNS -3878.6 ps, hold WNS 15.4 ps, TNS 0.0 ps
   eco: after, func ss: setup WNS -7.8 ps, TNS -15.9 ps, hold WNS 15.1 ps, TNS 0.0 ps
   eco: FAIL 4 setup violations remain after the repair

The worst path ran from ``g_lane[2].u_lane.r_e4[8]`` through the clip flags, three full adders and the 13-bit
ripple carry into ``clip_total[12]``, 1,161 ps of logic after a lane clock 30 ps later than the queue's. The
synthesis had been told that the inputs came at 60 ps and had traded the spare time for area.

Two changes followed. The placement now joins each new flop's clock once the data nets have settled it, and
weighs the clock net four times a data net in further rounds. The ECO logic's constraints now give its register
inputs 400 ps, which covers the slow clock to output (118 ps), the later lane clocks and some 200 ps of wire from
lanes spread over the core.

Run 23: logic synthesized for speed
-----------------------------------

The logic came out at 207 cells with the same 39 flops. Every new flop now lies within 13.7 um of its leaf driver
(count and total within 7.7 um of the queue's leaves, CLIP within 13.7 um of ``clknet_leaf_16_clk``). The ECO
stage routed 293 nets with no router violation, and the repair stage found setup met and one hold miss:

.. code-block:: text

   eco: before, func ss: setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps
   eco: before, func ff: setup WNS 123.0 ps, TNS 0.0 ps, hold WNS -0.9 ps, TNS -0.9 ps
   eco: 36 cells added, 10 resized, 0 moved, 0 removed, 92 nets to route again
   eco: after, func ff: setup WNS 123.0 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps

The miss was a new scan link, from ``u_regfile.clip_count[10]`` to the scan input of a lane flop 0.2 ps of wire
away on a later clock. The repair also padded ends that met hold by little, as the layout tool's hold repair does,
so it added 36 hold buffers and resized 10 1.0 cells in place for one miss of 0.9 ps. That is left as it is.

The stitch keeps the clk chains within one flop of each other, because the scan check and the tester time
expect balanced chains. Most new flops joined the nearest chain, and the last few went to chains farther west,
the farthest 125.5 um from its neighbor. The chains now hold 368 or 369 clk flops (369 on 14 chains), against
366 or 367 in 1.0, and the pclk chain keeps 69.

Run 24: first sign-off of the ECO'd layout
------------------------------------------

``signoff run signoff/itic_clip.toml`` on run 23's layout, with the patched RTL and the 1.0 testbench:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 39 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  bench        15 of 16 items passed
           fail run/test=apb,seed=6: BENCH FAIL, after: [6549589] ERROR write 0xffffffff to 0x014: PSLVERR 0, expected 1
   SIGNOFF FAIL itic-clip (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

Equivalence proved the ECO'd layout equal to the patched RTL's synthesized netlist. The frozen check found ports,
pins, pin order, outline, placement and the clock tree unchanged but for the 39 new flops, which ``except``
names. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Run 24
     - Goal
   * - cells_added
     - 243
     - at most 414, twice the 207 cells of the change
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 10
     - none set
   * - nets_rerouted
     - 384
     - none set

The bench failed only where the 1.0 testbench expects PSLVERR at offset 0x014, which is CLIP now. Coverage,
mutants and gate simulation failed on the same run. The record check failed because ``runs/signoff.csv`` had no
row for ``itic-clip`` yet.

Run 25: sign-off of 1.1 in the working copy
--------------------------------------------

With the patched model and testbench in ``eco/clip.patch``, the whole sign-off of the ECO'd layout of run 23 passed
and wrote the ``itic-clip`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS itic-clip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +10.5 ps at SS (``det_ready`` into ``u_output_queue.det_data[25]``, as in 1.0), hold +7.5 ps
at FF, wire length 284,058 um against 280,159 um in 1.0, 243 cells added, 10 resized, 0 moved, 0 removed, 384
nets rerouted. Coverage reached 99.3% of lines and 99.1% of branches, and mutants 30 of 30 and 20 of 20 in
control, with the design's own bench alone. The draw put no mutant into the new logic, so hand-made mutants of
the count (CLIP loaded a segment late, the partial count not reset, counted on every pass or on the first, the
limits moved by one) were run against the patched bench, and each failed it.

The worst path of each class, run 21 (1.0) against the ECO'd layout of run 24 (the same layout as run 25),
with the sign-off's parasitics (``make path-classes`` and ``make clip-path-classes``):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Class
     - Setup 1.0 (ps)
     - Setup 1.1 (ps)
     - Hold 1.0 (ps)
     - Hold 1.1 (ps)
   * - det_ready into the output stage
     - 10.5
     - 10.5
     - 17.6
     - 17.7
   * - det_valid and det_data out
     - 111.1
     - 111.2
     - 50.8
     - 50.4
   * - Sample and neighbor inputs
     - 219.0
     - 218.9
     - 16.2
     - 16.6
   * - Residual broadcast to the correlator
     - 55.0
     - 54.4
     - 18.9
     - 18.9
   * - APB crossing between clk and pclk
     - 142.0
     - 78.5
     - cut
     - cut
   * - CLIP count and register
     - none
     - 46.5
     - none
     - 37.0
   * - Every path, functional
     - 10.5
     - 10.5
     - 7.1
     - 7.5

The APB crossing lost 63.5 ps because the CLIP select now sits between the held address and the response
registers. It keeps 78.5 ps against its 889 ps bound.

Run 26: make signoff from a clean checkout
------------------------------------------

``make signoff`` on a clean clone of ``c59b99d``, with ``build/`` an empty folder, rebuilt 1.0 through its final
stage and views and signed it off, ran the own checks and the worst-path report on it, then patched the sources,
made the ECO, wrote the 1.1 views and ran ``signoff run signoff/itic_clip.toml``, the own checks and the
worst-path report on the ECO'd layout. It took 62 minutes and ended with:

.. code-block:: text

   SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   views-check: 10 passed, 0 failed
   own-checks: 5 passed, 0 failed
   SIGNOFF PASS itic-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views-check: 10 passed, 0 failed
   own-checks: 5 passed, 0 failed

The record check of ``itic-clip`` passed 19 of 19 against the rows that run 25 wrote, each figure equal to
run 25's, and the ECO'd DEF had run 25's checksum (``2ddb4dc2374fd6dd``). The worst-path table of the ECO'd
layout was the same as in run 24, and ``make doc-figures BUILD=build/clip`` gave the committed tables unchanged.
The own checks of the ECO'd layout ran with the patched sources (``SOURCE_DIR=build/clip/src``):

.. code-block:: text

   scan: PASS 16 chains, 5603 flops, clk chains 368 to 369, pclk chain 69
   four-state: PASS 527 samples of six control outputs, none unknown after reset
   power: PASS one 12.608 mW is 56.5% of full load 22.317 mW (at most 60%)
   power: PASS idle 1.052 mW is 4.7% of full load 22.317 mW (at most 15%)
   power: PASS 5266 of 5603 flops behind clock gates, 94.0% (at least 90%)
   metrics: PASS slvt_share 11.4%, 5031 of 44041 cells (at most 28%)
   metrics: PASS latency 5 cycles (at most 8)
   views-check: 10 passed, 0 failed

Run 26 ran the sign-off without its release bars. Under them coverage and mutants count the design's own bench
alone and nothing may be open, which is how a release is judged.

Run 27: release run
-------------------

``make signoff`` now passes ``--release`` to both sign-off runs (``996d1b8``). The same command on a clean clone
of that commit took 66 minutes and ended with:

.. code-block:: text

   SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   views-check: 10 passed, 0 failed
   own-checks: 5 passed, 0 failed
   SIGNOFF PASS itic-clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views-check: 10 passed, 0 failed
   own-checks: 5 passed, 0 failed

Both reports give the release bars as applied. Under them the mutants check counts the design's own bench alone:
``itic-clip`` caught 30 of 30 and 19 of 20 in control, mutant 96 surviving as in 1.0, and coverage stayed at 99.3%
of lines and 99.1% of branches. Every figure of ``itic-clip`` equalled run 26's (record check 19 of 19), the
ECO'd DEF had the same checksum, the worst-path table and the 1.1 views' figures were the same, and ``make
doc-figures BUILD=build/clip`` left the committed tables unchanged. The 1.0 sign-off gave run 21's setup and hold
(+10.5 ps and +7.1 ps) and +142.0 ps in scan shift.

Run 28: hand-made mutants of the CLIP logic
-------------------------------------------

The sign-off's draw of mutants put none into the CLIP logic in runs 25 to 27. ``make clip-mutants``
(``scripts/clip_mutants.py``, mutants in ``eco/clip_mutants.json``) therefore writes nine mutants of it into copies
of the patched RTL and runs each with the ECO configuration's bound bench, first ``+test=clip +seed=9`` and, if that
passes, ``+test=same_cycle +seed=8``. The unchanged sources must pass both runs first. On ``28a7b61``:

.. code-block:: text

   clip-mutants: unchanged sources pass +test=clip +seed=9, +test=same_cycle +seed=8
   clip-mutants: caught limit_high (upper limit moved by one, 128 counted as in range)
   clip-mutants: caught limit_low (lower limit moved by one, -128 counted as clipped)
   clip-mutants: caught lane_dropped (the last lane of a word not counted)
   clip-mutants: caught sum_not_cleared (the sum of a segment carried into the next)
   clip-mutants: caught last_word_dropped (the segment's last word left out of its total)
   clip-mutants: caught sum_not_reset (rst_n in mid-segment leaves the partial sum)
   clip-mutants: caught loaded_early (CLIP follows the queue's total, not the segment end)
   clip-mutants: caught wrong_offset (CLIP decoded at word 0x006)
   clip-mutants: caught top_bit_lost (bit 12 of the count not read, 4,096 reads 0)
   clip-mutants: PASS 9 of 9 mutants caught

Eight failed the CLIP run. ``loaded_early``, which loads CLIP when the segment's last word enters the queue
rather than in the cycle of PENDING, passed it: that run reads each count once after PENDING, when both designs
hold the same value. The same-cycle run caught it, since its CLIP read in the loading cycle expects the count of
the segment before. A run of the nine mutants through six bench runs (``clip``, ``same_cycle``, ``back_to_back``,
``backpressure``, ``reset``, ``random``) gave the same result. ``make clip-mutants-bad`` shows the check failing
on an equivalent mutant (``4'd1`` written ``4'h1``), which survives both runs, and on a text that is not in the
file.
