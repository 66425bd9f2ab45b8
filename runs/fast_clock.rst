Clock tree of the 1.25 GHz grade
================================

These runs lay out the 1.3 sources at 800 ps in the 1.4 outline, from the synthesis and floorplan of run 57,
with ``-max_skew 55 -load_ratio 0.9`` and four threads. Insertion is the mean arrival at the ``clk`` flops,
measured by ``scripts/clock_insertion.tcl`` on the ECO layout and its extracted parasitics (ASAP7 has one RC
set, so the same SPEF serves every corner). Neither run reaches ``final``, because the post-route ECO stops on
the setup misses that the 1.3 logic has at 800 ps.

Cause
-----

The gating is two levels deep. ``u_work_gate`` drives 66 lane, window and capture gates (1,902 flops), and
``u_coef_gate`` and the two ``g_corr_gate`` drive 43 and 2 x 3 more. The tree builder already moves every gate
to the middle of its own loads, so the gates are not far from their leaves after the tree is built. What makes
the tree long is the distribution behind the gates. The ICGx1 cannot drive its loads, so the tree builder puts a
BUFx12 behind every gate, and a lane flop of run C1 passes seven stages. Routed, ``u_work_gate`` is clocked at
36 ps and its flops at 227 ps, and every other branch is padded to that.

Change
------

``flow/gate_placement.tcl`` runs after global placement when ``place_gates_at_leaves`` is 1. From the leaf
gates up, it cuts the flops behind each gate into groups of at most 128 flops and 24 um, copies the gate once a
group (clock, enable and test enable shared), places each copy at the middle of its group, and sizes every gate
to ICGx4. A copy joins the fence of its gate, which keeps the queue's copies in the output strip.

Run C2 (121 gates become 241) took the branch behind each top gate from 191 ps to about 105 ps, and the larger
gates drive their groups without the extra BUFx12. The trunk, however, now has to reach some 60 gate copies
across the die in place of one gate near the port, and reaches them at 118 to 131 ps. The ungated flops were
padded from five stages to six to match. The mean therefore stayed where it was once routed, although the tree
stage estimated 22 ps less.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C1 (run 57 flow)
     - Run C2 (gates at their flops)
   * - Mean ``clk`` insertion SS / TT / FF, routed (ps)
     - 226.6 / 165.7 / 131.3
     - 226.5 / 166.3 / 132.3
   * - Mean ``clk`` arrival at the tree stage, SS / FF (ps)
     - 261.2 / 146.0
     - 239.8 / 138.7
   * - Tree skew at the tree stage (ps)
     - 20.7
     - 37.3
   * - Levels, clock gates, clock buffers after routing
     - 7, 121, 363
     - 7, 241, 352
   * - Largest clock pin slew SS / TT / FF, routed (ps)
     - 80.5 / 65.5 / 60.3
     - 62.3 / 50.9 / 46.7
   * - Port register farthest from the mean SS / TT / FF (ps)
     - 20.1 / 13.2 / 10.7
     - 27.0 / 20.6 / 16.7
   * - Setup WNS / TNS at the tree stage, SS (ps)
     - -51.0 / -7,619
     - -62.0 / -14,595
   * - Setup WNS / TNS after the ECO, func SS (ps)
     - -48.7 / -5,683
     - -52.5 / -9,380
   * - Hold WNS after the ECO, func SS / FF (ps)
     - 27.7 / 8.7
     - 27.8 / 9.0

Run C1 repeats the tree of run 57 exactly. The largest slew of C1 lies on the input of the queue's leaf buffers
behind one BUFx12 with 30 loads, which breaks the 60 ps limit at TT. The SRAM clock pins (about 100 ps at SS in
both runs) are left out of that row. The slew and port register rows come from a check script of the build
folder, which is not committed.

The larger skew of C2 costs setup between ungated flops, padded late, and the correlator accumulators behind
the gate copies (``u_correlator.tag_e6`` to ``accumulator``, -59.5 ps at the tree stage). A skew bound of 30 or
40 ps and ``repair_clock_tree`` did not reduce it (51.7 ps after the repair).

The placed netlist of C2, with its 120 gate copies, was proved equal to the RTL by the equivalence step.

Grade sources
-------------

Runs B1 and C3 to C5 lay out the grade's patched sources (``eco/fast.patch``) from one synthesis and floorplan,
with the 1.5 flow and four threads. Run B1 is that flow unchanged (``-max_skew 55 -load_ratio 0.9``). Insertion
is measured as for C1 and C2, on the ECO layout with its extracted parasitics. No run reaches ``final``, because
the ECO leaves a few setup or hold endpoints, so the figures come from ``eco/itic.def`` and
``eco/itic_after.spef``.

The routed tree of B1 matches that of C1. A stage of the distribution costs 33 to 38 ps at SS, and the lane
flops pass seven stages. Behind ``u_work_gate`` the 66 lane and window gates are reached through three levels of
BUFx12 with a fanout of four to eight:

.. code-block:: text

   u_work_gate.u_icg ICGx1 CLK 41.9 GCLK 64.8
   clkbuf_0__06520_ BUFx12 in 64.9 out 97.8 fanout 5
     clkbuf_leaf_0__06520_ BUFx12 in 99.5 out 135.6 fanout 6
       clkbuf_leaf_5__06520_ BUFx12 in 140.8 out 179.3 fanout 8

Two causes were taken from this. Run C3 aims at the delay of each stage. BUFx12 spends most of its delay inside
the cell at these loads (37 ps at 23 fF and 20 ps input slew), where BUFx12f takes 30 ps, so the clock buffers
became BUFx16f, BUFx12f, BUFx6f, BUFx4f and BUFx2, with a BUFx16f root. Runs C4 and C5 aim at the BUFx12 that the
tree builder puts behind every ICGx1, which cannot drive its loads. ``clock_gate_cell`` sizes every gate to
ICGx4 before the tree is built, which has the clock pin capacitance of ICGx1 (2.13 fF) and several times its drive.
C4 keeps the 1.5 tree options, and C5 leaves out ``-load_ratio 0.9`` so that the leaves aim at 37.8 ps in place of
56.7 ps. C4 and C5 also end each det_ready branch on a BUFx8 or BUFx12, because a BUFx4 drove up to 24 capture
registers there.

.. list-table::
   :header-rows: 1

   * - Figure
     - B1 (1.5 flow)
     - C3 (fast buffers)
     - C4 (ICGx4)
     - C5 (ICGx4, 37.8 ps leaves)
   * - Mean ``clk`` insertion SS / TT / FF, routed (ps)
     - 232.1 / 168.7 / 133.0
     - 239.7 / 175.3 / 139.3
     - 247.0 / 181.7 / 144.6
     - 250.4 / 184.3 / 146.5
   * - Mean ``clk`` arrival at the tree stage, SS (ps)
     - 265.9
     - 253.6
     - 261.0
     - 264.1
   * - Stages to a flop, most / mean
     - 8 / 6.65
     - 9 / 8.07
     - 9 / 7.22
     - 8 / 7.30
   * - Clock buffers after routing
     - 492
     - 447
     - 267
     - 305
   * - Spread of flop arrivals SS / TT / FF (ps)
     - 37.0 / 26.0 / 24.9
     - 34.7 / 26.1 / 22.9
     - 42.9 / 31.9 / 25.3
     - 32.3 / 23.6 / 21.2
   * - Largest clock pin slew SS / TT / FF (ps)
     - 81.3 / 55.2 / 41.9
     - 78.2 / 52.7 / 39.5
     - 72.4 / 50.0 / 38.5
     - 51.7 / 39.7 / 34.4
   * - Port register farthest from the mean SS / TT / FF (ps)
     - 18.4 / 8.3 / 9.8
     - 17.6 / 11.0 / 10.9
     - 22.9 / 18.4 / 15.0
     - 17.3 / 13.9 / 11.8
   * - det_ready capture registers after the mean, SS (ps)
     - 3.5 to 18.4
     - 3.6 to 17.6
     - 8.7 to 22.9
     - 7.1 to 17.3
   * - Setup WNS / TNS after the ECO, func SS (ps)
     - -2.8 / -22.6
     - -8.5 / -21.6
     - 3.6 / 0.0
     - 1.1 / 0.0
   * - Hold WNS after the ECO, func SS / FF (ps)
     - 8.8 / 9.1
     - -4.9 / 0.5
     - 6.0 / -1.9
     - 3.2 / -4.1

The fast buffers take twice the input capacitance of BUFx12 (2.26 fF), so each driver carries fewer of them and
the tree builder added a level. The faster stages saved 12 ps at the tree stage, and the extra level and a later
``u_work_gate`` (53.5 ps) more than took it back once routed. It also missed hold by 4.9 ps at SS.

With ICGx4 the builder drops the buffer behind most small gates, which takes 187 to 225 buffers out of the tree
and improves setup. It still puts a BUFx12 behind ``u_work_gate`` and reaches the lane gates through the same three
levels, now at about 40 ps a stage with the 56.7 ps leaf aim. The top gates are clocked later than in B1
(``u_work_gate`` 59.5 ps, ``u_coef_gate`` 88.9 ps against 41.9 ps), and the 299 ungated flops were padded from
five stages to seven. The sharper leaves of C5 lowered the slew but not the insertion, and both runs miss hold
at FF.

The largest slew of B1 lies on the input of a queue leaf buffer (``clkbuf_leaf_13__06438_/A``) and meets the
60 ps limit at TT. The SRAM clock pins are left out of that row, as before. For comparison, the same sources
with the tree built without options gave 228.3, 166.8 and 132.1 ps, with 61.0 ps of slew at TT on a det_data
register.

The grade's layout
------------------

The grade's layout is run 61, built with the 1.4 tree options and the 1.4 clock buffers, and signed off in run
63. The project's clock script (``scripts/clock_insertion.tcl``, ideal edge at the clock pin, the views' SPEF, no
derate) gives these insertions of ``clk`` over all 5,939 clocked pins, against the 1.4 layout of run 56 with its
views written again in run 60:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - 1.4 mean (ps)
     - 1.5 mean (ps)
     - 1.5 earliest (ps)
     - 1.5 latest (ps)
   * - SS
     - 231.5
     - 228.6
     - 211.2
     - 247.2
   * - FF
     - 133.9
     - 131.3
     - 118.4
     - 138.5

The sign-off, which drives the clock pin through a ``BUFx2_ASAP7_75t_R``, measured a mean arrival of the port
registers of 246.1 ps at SS (1.4: 256.4 ps), 176.8 ps at TT and 138.0 ps at FF, a port register skew of 18.6,
10.4 and 8.7 ps at SS, TT and FF against the limit of 40 ps, and a largest clock-pin slew of 38.7 ps at TT
against 60 ps. Run 64 gave the same figures.

Open
----

The aim of 220 ps at SS by the project's own script is missed by 8.6 ps, after three attempts (C2, C3 and C4/C5).

``place_gates_at_leaves`` stays 0 and ``clock_gate_cell`` stays empty in the grade's settings, and the grade keeps
the 1.4 clock buffers and tree options, since no run reached the 220 ps aim. Among the trials the best routed
figure was that of B1, 232.1 ps at SS, and the grade's layout gives 228.6 ps. What limits it is the distribution
behind the top gates: the tree builder reaches the 66 gates behind ``u_work_gate`` through three levels of fanout
four to eight, and pads every other branch to match. A trunk of the team's own, placed and driven through
``clock_tree_synthesis -clk_nets`` with two levels to the lane gates, is untried. No trial run reached a final
layout, so none was signed off, and the placed netlists with ICGx4 gates were not run through the equivalence step.
