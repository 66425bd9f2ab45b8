Closure and release sign-off
============================

Two whole sign-offs ran on clean clones with empty build folders, each with ``make signoff``: the flow to GDS
through the new post-route ECO stage, the views, ``signoff run signoff/itic.toml``, the own checks and the
worst-path report.

Run 20 was commit ``8291877``, with the locked outline goal, the output queue's fence and the ECO stage. All
checks passed but the record check, because the fence shortened the wires:

.. code-block:: text

   FAIL  record       18 of 19 items passed
         fail wire_length_um: 2.8016e+05, recorded as 2.917e+05 (within 5.83e+03)
   SIGNOFF FAIL itic (not signed off): 28 passed; failed: record

``signoff run --only routing --record`` on the same clone wrote the new wire length (280,159 um) into
``runs/signoff.csv``, which was committed (``369519f``). The own checks passed on that run.

Run 21 was commit ``a1ef355``, which adds the bound checkers and the same-cycle run to the bench
(*Bench checks of the clock gates and the same-cycle orders*). It took 29 minutes and ended with exit code 0.
Its layout is the same as that of run 20, and the ECO stage found nothing to fix and copied the routed database
through.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   scan: PASS 16 chains, 5564 flops, clk chains 366 to 367, pclk chain 69
   four-state: PASS 527 samples of six control outputs, none unknown after reset
   power: PASS one 12.576 mW is 56.4% of full load 22.285 mW (at most 60%)
   power: PASS idle 1.030 mW is 4.6% of full load 22.285 mW (at most 15%)
   power: PASS 5240 of 5564 flops behind clock gates, 94.2% (at least 90%)
   metrics: PASS slvt_share 11.5%, 5030 of 43798 cells (at most 28%)
   metrics: PASS latency 5 cycles (at most 8)
   views-check: 10 passed, 0 failed
   own-checks: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 21
   * - Setup WNS, functional mode, SS (ps)
     - +23.6
     - +10.5
   * - Setup WNS, scan shift, SS (ps)
     - +167.2
     - +142.0
   * - Hold WNS, both modes, FF (ps)
     - +6.4
     - +7.1
   * - Port registers from the mean clk arrival at SS (ps)
     - 21.0
     - 18.9
   * - Mean clk arrival at SS (ps)
     - 267.9
     - 267.2
   * - Clock-pin slew at TT (ps)
     - 36.0
     - 31.2
   * - Placed cells, SLVT share
     - 44,329, 14.0%
     - 43,798, 11.5%
   * - Wire length (um)
     - 291,696
     - 280,159
   * - Die area (um2), goal at most 18,756
     - 18,755.8
     - 18,755.8
   * - IR drop, VDD and VSS
     - 1.34%, 1.31%
     - 1.34%, 1.30%
   * - Standard-cell power at TT, full load (mW)
     - 22.682
     - 22.285
   * - Control mutants caught
     - 19 of 20
     - 20 of 20

The worst functional setup path moved from +23.6 to +10.5 ps. It is still a ``det_ready`` path into the output
stage, now ``det_ready`` to ``u_output_queue.det_data[25]``. With the queue fenced at the pins these paths are
short, and the hold repair at FF put a 45 ps buffer (``hold7492``) on a net that the setup paths share. Its hold
at FF keeps 17.6 ps, so the window of the ``det_ready`` paths is 28 ps wide at the two corners together, and
moving the capture clock trades one margin for the other. The ``det_data`` outputs gained 24 ps (+87.4 to
+111.1 ps). The shift mode's worst path is the 889 ps bound on the APB read data, 25 ps shorter than before.

The outline goal on the die area holds at 18,756 um2 (the figure is rounded). Mutant 96 is caught by the bench
with the bound checkers, in the workload run with one neighbor. The sign-off notes that at a release only the
design's own bench counts, in which the control mutants are 95.0% (19 of 20, mutant 96 surviving).

Worst path of each class
------------------------

``make path-classes`` timed the final layout of run 21 with the sign-off's parasitics, in one session per corner
and mode, and wrote the tables below (``scripts/path_table.tcl``). The overall worst setup and hold equal the
sign-off's. Paths from and to the SRAMs are estimates, since the SRAMs have a typical view only, derated by 10%.
The hold check between clk and pclk is cut by the constraints, so that class has no hold row.

.. list-table:: Setup at SS, on run 21, with the sign-off's SS parasitics
   :header-rows: 1

   * - Class
     - Mode
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Note
   * - det_ready into the output stage
     - func
     - 10.5
     - ``det_ready``
     - ``u_output_queue.det_data[25]$_SDFFE_PP0P_/D``
     -
   * - det_valid and det_data out
     - func
     - 111.1
     - ``u_output_queue.det_data[3]$_SDFFE_PP0P_``
     - ``det_data[3]``
     -
   * - Sample and neighbor inputs
     - func
     - 219.0
     - ``smp_data[5]``
     - ``u_fill.smp_write_data[5]$_SDFFE_PP0P_/D``
     -
   * - Sample and neighbor ready outputs
     - func
     - 165.2
     - ``u_fill.smp_ready$_SDFF_PP0_``
     - ``smp_ready``
     -
   * - SRAM read to capture
     - func
     - 418.8
     - ``u_sample_buffer.g_sram[3].u_sram.u_macro``
     - ``u_sample_buffer.smp_e1[61]$_SDFF_PP0_/D``
     - estimate, typical SRAM view derated 10%
   * - Registers to SRAM inputs
     - func
     - 288.4
     - ``u_fill.nbr_write$_SDFF_PP0_``
     - ``u_neighbor_buffer.g_sram[1].u_sram.u_macro/addr_in[4]``
     - estimate, typical SRAM view derated 10%
   * - Coefficient broadcast to the lanes
     - func
     - 65.5
     - ``u_coef_bank.neighbor_total[4]$_SDFF_PP0_``
     - ``g_lane[1].u_lane.r_e4[1]$_DFF_P_/D``
     -
   * - Lane trees
     - func
     - 49.4
     - ``g_lane[7].u_lane.g_neighbor[1].tree_e2[0][1]$_DFF_P_``
     - ``g_lane[7].u_lane.g_neighbor[1].tree_e3[16]$_DFF_P_/D``
     -
   * - Residual broadcast to the correlator
     - func
     - 55.0
     - ``g_lane[0].u_lane.r_e4[2]$_DFF_P_``
     - ``u_correlator.g_neighbor[0].total[12]$_DFF_P_/D``
     -
   * - Updater
     - func
     - 69.3
     - ``u_updater.group[0]$_SDFFE_PP0P_``
     - ``u_updater.upd_data[31]$_DFF_P_/D``
     -
   * - APB crossing between clk and pclk
     - func
     - 142.0
     - ``u_apb_bridge.held_address[2]$_DFFE_PP_``
     - ``u_regfile.resp_rdata[3]$_DFFE_PP_/D``
     -
   * - APB ports
     - func
     - 2111.8
     - ``apb_penable``
     - ``u_apb_bridge.held_address[5]$_DFFE_PP_/D``
     -
   * - Every path
     - func
     - 10.5
     - ``det_ready``
     - ``u_output_queue.det_data[25]$_SDFFE_PP0P_/D``
     -
   * - Scan shift
     - shift
     - 2183.0
     - ``g_lane[5].u_lane.g_neighbor[1].tree_e2[1][1]$_DFF_P_``
     - ``scan_out[0]``
     -
   * - Every path
     - shift
     - 142.0
     - ``u_apb_bridge.held_address[2]$_DFFE_PP_``
     - ``u_regfile.resp_rdata[3]$_DFFE_PP_/D``
     -

.. list-table:: Hold at FF, on run 21, with the sign-off's FF parasitics
   :header-rows: 1

   * - Class
     - Mode
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Note
   * - det_ready into the output stage
     - func
     - 17.6
     - ``det_ready``
     - ``u_output_queue.seg_done$_SDFF_PP0_/D``
     -
   * - det_valid and det_data out
     - func
     - 50.8
     - ``u_output_queue.det_data[26]$_SDFFE_PP0P_``
     - ``det_data[26]``
     -
   * - Sample and neighbor inputs
     - func
     - 16.2
     - ``smp_data[6]``
     - ``u_fill.smp_write_data[6]$_SDFFE_PP0P_/D``
     -
   * - Sample and neighbor ready outputs
     - func
     - 96.9
     - ``u_fill.nbr_ready$_SDFF_PP0_``
     - ``nbr_ready``
     -
   * - SRAM read to capture
     - func
     - 193.1
     - ``u_sample_buffer.g_sram[0].u_sram.u_macro``
     - ``u_sample_buffer.smp_e1[62]$_SDFF_PP0_/D``
     - estimate, typical SRAM view derated 10%
   * - Registers to SRAM inputs
     - func
     - 17.3
     - ``u_sequencer.rd_word[8]$_SDFFE_PP0P_``
     - ``u_sample_buffer.g_sram[1].u_sram.u_macro/ce_in``
     - estimate, typical SRAM view derated 10%
   * - Coefficient broadcast to the lanes
     - func
     - 50.6
     - ``u_coef_bank.g_coefficient[39].value[2]$_SDFF_PP0_``
     - ``g_lane[1].u_lane.g_neighbor[1].tree_e2[3][2]$_DFF_P_/D``
     -
   * - Lane trees
     - func
     - 12.9
     - ``g_lane[1].u_lane.sample_e2[1]$_DFF_P_``
     - ``g_lane[1].u_lane.sample_e3[1]$_DFF_P_/D``
     -
   * - Residual broadcast to the correlator
     - func
     - 18.9
     - ``g_lane[6].u_lane.r_e4[3]$_DFF_P_``
     - ``u_correlator.g_neighbor[0].residual[63]$_DFF_P_/D``
     -
   * - Updater
     - func
     - 37.3
     - ``u_updater.group[2]$_SDFFE_PP0P_``
     - ``u_updater.upd_idx[4]$_SDFF_PP0_/D``
     -
   * - APB crossing between clk and pclk
     - func
     - -
     - -
     - -
     - no hold check, cut by the constraints
   * - APB ports
     - func
     - 11.3
     - ``apb_paddr[8]``
     - ``u_apb_bridge.held_address[6]$_DFFE_PP_/D``
     -
   * - Every path
     - func
     - 7.1
     - ``g_lane[3].u_lane.sample_e2[4]$_DFF_P_``
     - ``g_lane[2].u_lane.sample_e3[1]$_DFF_P_/SI``
     - scan input, checked in every mode
   * - Scan shift
     - shift
     - 7.1
     - ``g_lane[3].u_lane.sample_e2[4]$_DFF_P_``
     - ``g_lane[2].u_lane.sample_e3[1]$_DFF_P_/SI``
     -
   * - Every path
     - shift
     - 7.1
     - ``g_lane[3].u_lane.sample_e2[4]$_DFF_P_``
     - ``g_lane[2].u_lane.sample_e3[1]$_DFF_P_/SI``
     -


Not covered by these runs: the antenna check, since the kit's LEF has no antenna rules, and the DRC deck's stock
markers (23,786 in 13 rules), which the sign-off command leaves out for every ASAP7 block. The DRC deck ran on 40
of the die's 198 windows, as the sign-off draws them.
