First whole sign-off
====================

The first whole sign-off ran on the routed GDS of run 5: RTL and constraints of commit ``2159115``, the layout
flow of commit ``c679a12``, TAPS 20, 43,742 placed cells. The testbench was not yet committed. The verdict was
SIGNOFF FAIL. Most failures were pending rows under which nothing failed any more. The real misses were these:

.. code-block:: text

   FAIL  bench     run/test=directed: ERROR model self-test: final pass cancels a constant response
                   run/test=reset,seed=7: ERROR segment 9 word 0: det_data 0x38d56f3f98234ded, model 0x36d36d3e982352ec
   OPEN  gatesim   synth/test=directed: fails from seed1, seed2, seed3, ones: ERROR SRAM read with no segment loaded
   OPEN  structure unread_input: 22 unread inputs: apb_paddr[0], apb_paddr[1], apb_pwdata[12] and 19 more
   OPEN  slack     setup/func/SS: -0.009289 ns, det_ready to u_output_queue.det_last/D; 63 of 11581 endpoints miss
   OPEN  clocks    slew/func/TT: 82.726 ps (at most 60), u_sequencer.active/CLK; 31 of 5564 pins over
   OPEN  record    runs/signoff.csv has no row for itic

Coverage and mutants could not start while a bench run failed. Every layout check passed: routing with no router
violation, DRC with no marker beyond the rules that stock blocks break, LVS, grid, macros and placement. Static IR
drop was 1.34% against 3%, and power on the workload was 64.8 mW, 39.0 mW of it the SRAMs' own figure.

Causes and fixes:

* The unread inputs are PADDR[1:0] and PWDATA[31:12], which no register holds. They are listed under
  ``[[allow]]`` with that reason.
* The setup miss on ``det_ready`` was not skew at the port registers, which sat within 6 ps of the mean arrival.
  The path runs from the mean's reference register taken late to the capture register taken early, so the 5%
  derates on about 265 ps of insertion cost it about 35 ps. See *Clock tree for the port registers and SRAMs*.
* The clock-pin slew came from the SRAM clock pins (25 fF each) hung straight on leaves. See *Clock tree for the port registers and SRAMs*.
* The gate-level failures come from the testbench, which judged an SRAM read before the reset had acted, from a
  random start state.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
   * - Setup WNS func SS (ps)
     - -9.3
   * - Hold WNS func FF (ps)
     - +4.9
   * - Clock-pin slew at TT (ps)
     - 82.7
   * - Port register skew (ps)
     - 29.1
   * - IR drop (%)
     - 1.34
   * - Pass cycles, latency cycles
     - 532, 5
