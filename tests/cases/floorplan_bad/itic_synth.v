module itic (clk, pclk, scan_en, det_ready, smp_valid, det_valid, scan_in, scan_out);
  input clk;
  input pclk;
  input scan_en;
  input det_ready;
  input smp_valid;
  output det_valid;
  input [1:0] scan_in;
  output [1:0] scan_out;

  fakeram_256x64 \u_sample_buffer.g_sram[0].u_sram.u_macro  ();
  fakeram_256x64 \u_sample_buffer.g_sram[1].u_sram.u_macro  ();
  DFFHQNx1_ASAP7_75t_L chain_a (.CLK(clk), .D(smp_valid));
  DFFHQNx1_ASAP7_75t_L chain_b (.CLK(pclk), .D(smp_valid));
  DFFHQNx1_ASAP7_75t_L plain_flop (.CLK(pclk));
  DFFHQNx1_ASAP7_75t_L sync_first (.CLK(clk), .D(det_ready));
endmodule
