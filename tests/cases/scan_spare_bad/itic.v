// Scan chains with misplaced spare flops

module itic (clk, pclk, rst_n, presetn, smp_valid, smp_ready, smp_data, nbr_valid, nbr_ready, nbr_data,
    det_valid, det_ready, det_data, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
    apb_pready, apb_pslverr, irq, scan_en, scan_in, scan_out);
 input clk;
 input pclk;
 input rst_n;
 input presetn;
 input smp_valid;
 output smp_ready;
 input [63:0] smp_data;
 input nbr_valid;
 output nbr_ready;
 input [31:0] nbr_data;
 output det_valid;
 input det_ready;
 output [63:0] det_data;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 output irq;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire zero;
 wire tie_0;
 wire tie_1;
 wire spare_link;
 wire link_0;
 wire link_1;
 wire link_2;
 wire link_3;
 wire link_4;
 wire link_5;
 wire link_6;
 wire link_7;
 wire link_8;
 wire link_9;
 wire link_10;
 wire link_11;
 wire link_12;
 wire link_13;
 wire link_14;
 wire link_15;
 wire tie_2;
 wire used_link_3;
 wire used_link_5;
 wire used_out_2;

 TIELOx1_ASAP7_75t_L tie (.L(zero));
 TIELOx1_ASAP7_75t_L spare_c00_tielo_0 (.L(tie_0));
 TIELOx1_ASAP7_75t_L spare_c01_tielo_0 (.L(tie_1));
 TIELOx1_ASAP7_75t_L spare_c02_tielo_0 (.L(tie_2));

 SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(link_1));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_1), .QN(scan_out[1]));
 // chain 2 passes a spare flop
 SDFHx1_ASAP7_75t_L first_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(link_2));
 SDFHx1_ASAP7_75t_L spare_c00_sdfh_1 (.CLK(clk), .D(tie_0), .SE(scan_en), .SI(link_2), .QN(spare_link));
 SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(spare_link), .QN(scan_out[2]));
 // chain 3 passes a spare flop in use whose clock is still tied
 SDFHx1_ASAP7_75t_L first_3 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(link_3));
 SDFHx1_ASAP7_75t_L spare_c02_sdfh_1 (.CLK(tie_2), .D(zero), .SE(scan_en), .SI(link_3), .QN(used_link_3));
 SDFHx1_ASAP7_75t_L second_3 (.CLK(clk), .D(zero), .SE(scan_en), .SI(used_link_3), .QN(scan_out[3]));
 // chain 4 leaves its second flop out
 SDFHx1_ASAP7_75t_L first_4 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(link_4));
 assign scan_out[4] = link_4;
 SDFHx1_ASAP7_75t_L second_4 (.CLK(clk), .D(zero), .SE(scan_en), .SI(zero), .QN());
 // chain 5 grows by a spare flop in use, as a metal-only change may do
 SDFHx1_ASAP7_75t_L first_5 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(link_5));
 SDFHx1_ASAP7_75t_L spare_c03_sdfh_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_5), .QN(used_link_5));
 SDFHx1_ASAP7_75t_L second_5 (.CLK(clk), .D(zero), .SE(scan_en), .SI(used_link_5), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L first_6 (.CLK(clk), .D(used_link_5), .SE(scan_en), .SI(scan_in[6]), .QN(link_6));
 SDFHx1_ASAP7_75t_L second_6 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_6), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L first_7 (.CLK(clk), .D(used_link_3), .SE(scan_en), .SI(scan_in[7]), .QN(link_7));
 SDFHx1_ASAP7_75t_L second_7 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_7), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L first_8 (.CLK(clk), .D(used_out_2), .SE(scan_en), .SI(scan_in[8]), .QN(link_8));
 SDFHx1_ASAP7_75t_L second_8 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_8), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L first_9 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[9]), .QN(link_9));
 SDFHx1_ASAP7_75t_L second_9 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_9), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L first_10 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[10]), .QN(link_10));
 SDFHx1_ASAP7_75t_L second_10 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_10), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L first_11 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[11]), .QN(link_11));
 SDFHx1_ASAP7_75t_L second_11 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_11), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L first_12 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[12]), .QN(link_12));
 SDFHx1_ASAP7_75t_L second_12 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_12), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L first_13 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[13]), .QN(link_13));
 SDFHx1_ASAP7_75t_L second_13 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_13), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L first_14 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[14]), .QN(link_14));
 SDFHx1_ASAP7_75t_L second_14 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_14), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L first_15 (.CLK(pclk), .D(zero), .SE(scan_en), .SI(scan_in[15]), .QN(link_15));
 SDFHx1_ASAP7_75t_L second_15 (.CLK(pclk), .D(zero), .SE(scan_en), .SI(link_15), .QN(scan_out[15]));

 // a spare flop as it should be
 SDFHx1_ASAP7_75t_L spare_c00_sdfh_0 (.CLK(tie_0), .D(tie_0), .SE(tie_0), .SI(tie_0), .QN());
 // a spare flop of the wrong cell
 SDFLx1_ASAP7_75t_L spare_c01_sdfh_0 (.CLK(tie_1), .D(tie_1), .SE(tie_1), .SI(tie_1), .QN());
 // a spare flop tied from another cluster
 SDFHx1_ASAP7_75t_L spare_c01_sdfh_1 (.CLK(tie_1), .D(tie_0), .SE(tie_1), .SI(tie_1), .QN());
 // a spare flop in use outside the chains
 SDFHx1_ASAP7_75t_L spare_c02_sdfh_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(tie_2), .QN(used_out_2));
endmodule
