Release sign-off from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit ``e9acbba`` with an empty build folder. It rebuilt the block from
synthesis to GDS and the hand-off views, ran the whole sign-off, and then the own checks. It took 24 minutes and
ended with exit code 0. The layout came out the same as that of run 8 (the same slacks at every stage), so the
figures equal those of the second sign-off, and the record check held them to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
         note: 24187 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
         note: survivor 96 (control): rtl/itic_lane.sv:147: tag_e1[6] stuck at 1 in 'valid_e1 & tag_e1.nbr_en[k]'
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   scan: PASS 16 chains, 5564 flops, clk chains 366 to 367, pclk chain 69
   four-state: PASS 527 samples of six control outputs, none unknown after reset
   power: PASS one 12.793 mW is 56.4% of full load 22.682 mW (at most 60%)
   power: PASS idle 1.093 mW is 4.8% of full load 22.682 mW (at most 15%)
   power: PASS 5240 of 5564 flops behind clock gates, 94.2% (at least 90%)
   metrics: PASS utilization 53.1% of a core of 169.78 x 106.11 um (53% within 1 point)
   metrics: PASS aspect 1.600, die 173.23 x 108.27 um (1.6 within 2%)
   metrics: PASS slvt_share 14.0%, 6200 of 44329 cells (at most 28%)
   metrics: PASS latency 5 cycles (at most 8)
   own-checks: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, functional mode, SS (ps)
     - +23.6
   * - Setup WNS, scan shift, SS (ps)
     - +167.2
   * - Hold WNS, both modes, FF (ps)
     - +6.4
   * - Clock insertion at SS, skew (ps)
     - 267.9, 32.3
   * - Port registers from the mean arrival (ps)
     - 21.0
   * - Clock-pin slew at TT (ps)
     - 36.0
   * - Placed cells, utilization
     - 44,329, 55.7%
   * - Wire length (um)
     - 291,696
   * - IR drop
     - 1.34%
   * - Power on the full-load workload, SRAMs included (mW)
     - 64.9, of which the SRAMs 39.0

The mutant that let the clk side's read data follow the register (survivor 104 of the second sign-off) is now
caught by the apb run. Not covered by this run: the antenna check, since the kit has no antenna rules, and the
DRC deck's stock markers, which the sign-off command leaves out for every ASAP7 block.
