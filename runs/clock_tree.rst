Clock tree for the port registers and SRAMs
===========================================

Sign-off of run 5 missed setup at SS by 9.3 ps on 63 endpoints, all from ``det_ready``, and clock-pin slew at TT
by 22.7 ps on 31 pins. The flow's route report showed the ``det_ready`` capture registers clocked at 252 ps
against a mean arrival of 300 ps, which first looked like 48 ps of skew.

Sign-off's own figures showed otherwise. The capture registers sat 2 to 6 ps from the mean. The 252 ps was their
early-derated arrival, and the budget of 578 ps is counted from the mean's reference register taken late, so the
5% derates on 265 ps of insertion cost the path about 35 ps. A second fault sat on the same leaves. Each SRAM
clock pin (25 fF) hung straight on a leaf and made that leaf's flops 29 to 33 ps late (``credit_return``,
``smp_write``, ``nbr_full``), which gave the 82.7 ps slews.

The clock tree stage now does two things after the tree is built:

* Each SRAM hangs one level above its nearest flop's leaf, through its own BUFx4 placed at the leaf buffer. The
  SRAMs stay 13 to 38 ps late on purpose, since their inputs need about 50 ps of hold.
* Each of the 16 groups of ``det_ready`` capture registers (77 registers) gets the branch, of six candidates one
  or two buffers deep, whose arrival at SS comes nearest the mean plus 18 ps. Every group landed within 4 ps of
  that aim. Taking these registers late gives the ``det_ready`` path the time that the derates take.

The tree builder's skew bound was tried at 20 ps first. It kept 44 ps back for routing and lengthened the whole
tree by 25 ps, so the bound is 55 ps, at which the tree equals the unbounded one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (sign-off)
     - Run 7 (sign-off, slack, electrical and clocks only)
   * - Setup WNS func SS (ps)
     - -9.3
     - +13.7
   * - Hold WNS func FF (ps)
     - +4.9
     - +5.0
   * - Clock-pin slew at TT (ps)
     - 82.7
     - 48.2
   * - Worst port register from the mean at SS (ps)
     - 29.1
     - 24.2
   * - Hold buffers
     - 1,270
     - 1,298
   * - Cells after routing
     - 43,742
     - 43,337
   * - SLVT share
     - 13.2%
     - 11.1%

Run 7 was checked with ``--only slack,electrical,clocks`` and the layout group, not with a whole sign-off. The
``det_ready`` margin (+13.7 ps) and the FF hold margin (+5.0 ps) are small, and the SRAM paths rest on typical-only
views.
