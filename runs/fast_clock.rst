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

Open
----

``place_gates_at_leaves`` stays 0 in the grade's settings, because C2 misses the 220 ps aim and is worse on setup.
A shorter tree needs a shorter trunk at SS rather than a shorter branch. Untried means are a trunk of the team's
own (large buffers on M7 to a few taps), and fewer copies of the top gates, one for each lane pair, so that the
trunk keeps few loads. Sign-off (``--only slack,electrical``) was not run, since no run reached a final layout.
