// Scan chains with known faults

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
 wire gated_clk;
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

 TIELOx1_ASAP7_75t_L tie (.L(zero));
 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(zero), .SE(scan_en), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(link_1));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_1), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L first_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(link_2));
 SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_2), .QN(scan_out[2]));
 // chain 3 is cut before its second flop
 SDFHx1_ASAP7_75t_L first_3 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(link_3));
 SDFHx1_ASAP7_75t_L second_3 (.CLK(clk), .D(zero), .SE(scan_en), .SI(zero), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L first_4 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(link_4));
 SDFHx1_ASAP7_75t_L second_4 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_4), .QN(scan_out[4]));
 // chain 5 passes a clock gate
 SDFHx1_ASAP7_75t_L first_5 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(link_5));
 SDFHx1_ASAP7_75t_L second_5 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(link_5), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L first_6 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(link_6));
 SDFHx1_ASAP7_75t_L second_6 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_6), .QN(scan_out[6]));
 // chain 7 mixes clocks
 SDFHx1_ASAP7_75t_L first_7 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(link_7));
 SDFHx1_ASAP7_75t_L second_7 (.CLK(pclk), .D(zero), .SE(scan_en), .SI(link_7), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L first_8 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[8]), .QN(link_8));
 SDFHx1_ASAP7_75t_L second_8 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_8), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L first_9 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[9]), .QN(link_9));
 SDFHx1_ASAP7_75t_L second_9 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_9), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L first_10 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[10]), .QN(link_10));
 SDFHx1_ASAP7_75t_L second_10 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_10), .QN(scan_out[10]));
 // chain 11 is one flop short
 SDFHx1_ASAP7_75t_L first_11 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[11]), .QN(link_11));
 assign scan_out[11] = link_11;
 // chain 12 is two flops long
 SDFHx1_ASAP7_75t_L first_12 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[12]), .QN(link_12));
 wire extra_a_12;
 wire extra_b_12;
 SDFHx1_ASAP7_75t_L second_12 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_12), .QN(extra_a_12));
 SDFHx1_ASAP7_75t_L third_12 (.CLK(clk), .D(zero), .SE(scan_en), .SI(extra_a_12), .QN(extra_b_12));
 SDFHx1_ASAP7_75t_L fourth_12 (.CLK(clk), .D(zero), .SE(scan_en), .SI(extra_b_12), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L first_13 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[13]), .QN(link_13));
 SDFHx1_ASAP7_75t_L second_13 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_13), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L first_14 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[14]), .QN(link_14));
 SDFHx1_ASAP7_75t_L second_14 (.CLK(clk), .D(zero), .SE(scan_en), .SI(link_14), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L first_15 (.CLK(pclk), .D(zero), .SE(scan_en), .SI(scan_in[15]), .QN(link_15));
 SDFHx1_ASAP7_75t_L second_15 (.CLK(pclk), .D(zero), .SE(scan_en), .SI(link_15), .QN(scan_out[15]));
endmodule
