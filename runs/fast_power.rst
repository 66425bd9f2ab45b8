Power of the 1.25 GHz grade
===========================

The own power check of run 63's layout (the grade's layout of run 61) prices every standard cell at TT with the
activity of the testbench's three workloads at 800 ps. ``make power-breakdown BREAKDOWN_BUILD=build/fast`` sorts
the cells of the full load into groups, and ``make fast-doc`` writes the table below against the 1.4 layout of run
56 at 889 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Workload, own power check at TT
     - 1.4 (mW)
     - 1.5 (mW)
     - 1.5 against its full load
     - Limit
   * - Full load
     - 19.691
     - 21.959
     -
     - 24.80 mW (22.320 x 889 / 800)
   * - One neighbor
     - 11.174
     - 12.663
     - 57.7%
     - 60%
   * - Idle
     - 0.990
     - 1.034
     - 4.7%
     - 15%

The full load rises by 11.5%, as the clock does (11.1%), so the energy per sample is 17.57 pJ a cycle against
17.51 pJ in 1.4 and 19.84 pJ in 1.3. The sign-off prices the same workload at 24.973 mW of standard cells (goal at
most 28.17 mW, 1.4: 22.089 mW at 889 ps).

Where it goes:

* The flops rise from 7.88 to 9.19 mW: 404 more of them (the skid register, the E1 window selects, the third
  ``SH_k`` stage and the CLIP count at E5, less the residual total), and every flop clocks 11% more often.
* The correlator's logic falls from 4.24 to 4.16 mW in spite of the faster clock, because the paired residuals
  take out four of its nine rows a tap and the residual total.
* The lanes rise from 3.27 to 3.65 mW and setup repair buffers from 1.19 to 1.51 mW (2,764 cells against
  2,447), the cost of the shorter period. Hold buffers grow from 2,509 to 2,847 cells but stay at 0.29 mW.
* The output queue rises from 0.02 to 0.11 mW, because the skid register and the head selection now switch with
  every word of a final pass.

SLVT takes 14.0% of the cells (1.4: 16.3%) and 11.6% of the power, RVT 40.5%, LVT 45.6%. The own metrics check
counts 13.8% SLVT over the placed cells (6,278 of 45,601). 94.1% of the flops (5,656 of 6,008) are behind clock
gates.

.. include:: ../doc/generated/fast_power_breakdown.rst
