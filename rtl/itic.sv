// ITIC top

module itic
  import itic_pkg::*;
#(
  parameter int TAPS = 20
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic        nbr_valid,
  output logic        nbr_ready,
  input  logic [31:0] nbr_data,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0] clk_reset_sync;
  logic [2:0] pclk_reset_sync;
  logic [2:0] clk_reset_seen_sync;
  // verilator lint_on UNUSEDSIGNAL
  logic       rst;
  logic       port_close;
  logic       prst;
  logic       pport_close;
  logic       clk_reset_seen;

  itic_sync #(.STAGES(3)) u_clk_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (clk_reset_sync)
  );

  itic_sync #(.STAGES(3)) u_pclk_reset_sync (
    .clk (pclk),
    .d   (~presetn),
    .q   (pclk_reset_sync)
  );

  itic_sync #(.STAGES(3)) u_clk_reset_seen_sync (
    .clk (pclk),
    .d   (~rst_n),
    .q   (clk_reset_seen_sync)
  );

  assign rst = clk_reset_sync[2];
  assign port_close = clk_reset_sync[1] | clk_reset_sync[2];
  assign prst = pclk_reset_sync[2];
  assign pport_close = pclk_reset_sync[1] | pclk_reset_sync[2];
  assign clk_reset_seen = clk_reset_seen_sync[2];

  // Internal nets
  logic                 cmd_valid;
  logic                 cmd_write;
  logic [9:0]           cmd_address;
  logic [11:0]          cmd_wdata;
  logic                 resp_valid;
  logic [31:0]          resp_rdata;
  logic                 resp_err;
  logic                 ctrl_enable;
  logic [1:0]           ctrl_passes;
  logic [1:0]           ctrl_nbr_en;
  logic [3:0]           ctrl_shift;
  logic                 sector_start;
  logic                 coef_wr;
  logic [5:0]           coef_idx;
  logic [11:0]          coef_wdata;
  logic [11:0]          coef_rdata;
  logic                 take;
  logic                 busy;
  logic [1:0]           slot_free;
  logic [1:0]           smp_full;
  logic [1:0]           nbr_full;
  logic                 smp_write;
  logic                 smp_write_slot;
  logic [8:0]           smp_write_address;
  logic [63:0]          smp_write_data;
  logic                 nbr_write;
  logic                 nbr_write_slot;
  logic [7:0]           nbr_write_address;
  logic [31:0]          nbr_write_data;
  logic                 rd_valid;
  logic                 rd_slot;
  logic [8:0]           rd_word;
  tag_t                 rd_tag;
  logic                 valid_e0;
  logic                 valid_e1;
  logic                 valid_e2;
  logic                 valid_e3;
  logic                 valid_e4;
  tag_t                 tag_e1;
  tag_t                 tag_e2;
  tag_t                 tag_e3;
  tag_t                 tag_e4;
  logic [63:0]          smp_e1;
  logic [31:0]          nbr_e1;
  logic [1:0][TAPS+6:0] win_e1;
  logic [1:0][TAPS+6:0] win_e4;
  logic [7:0][9:0]      r_e4;
  logic [2*TAPS*12-1:0] h_flat;
  logic [16:0]          sumh0;
  logic [16:0]          sumh1;
  logic [2*TAPS*24-1:0] acc_flat;
  logic                 acc_done;
  tag_t                 done_tag;
  logic [3:0]           upd_wr;
  logic [5:0]           upd_idx;
  logic [3:0][11:0]     upd_data;
  logic                 upd_done;
  logic                 upd_busy;
  logic                 credit_return;
  logic                 seg_done;
  logic                 fill_gate_en;
  logic                 coef_gate_en;
  logic [1:0]           corr_gate_en;
  logic                 queue_gate_en;
  // verilator lint_off UNUSEDSIGNAL
  logic                 busy_corr;
  // verilator lint_on UNUSEDSIGNAL

  // Root clock gates
  // Each enable is a registered state of its own unit, ORed with rst so that a reset reaches the flops behind it.
  logic       clk_fill;
  logic       clk_work;
  logic [1:0] clk_corr;
  logic       clk_coef;
  logic       clk_queue;
  logic       fill_enable;
  logic       work_enable;
  logic [1:0] corr_enable;
  logic       coef_enable;
  logic       queue_enable;

  assign fill_enable = fill_gate_en | rst;
  assign work_enable = valid_e0 | valid_e1 | valid_e2 | valid_e3 | rst;
  assign corr_enable[0] = corr_gate_en[0] | rst;
  assign corr_enable[1] = corr_gate_en[1] | rst;
  assign coef_enable = coef_gate_en | upd_busy | rst;
  assign queue_enable = queue_gate_en | rst;

  itic_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fill)
  );

  itic_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_work)
  );

  for (genvar k = 0; k < 2; k++) begin : g_corr_gate
    itic_clock_gate u_corr_gate (
      .clk         (clk),
      .enable      (corr_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_corr[k])
    );
  end

  itic_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_coef)
  );

  itic_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  // APB side
  itic_apb_bridge u_apb_bridge (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pclk           (pclk),
    .prst           (prst),
    .pport_close    (pport_close),
    .clk_reset_seen (clk_reset_seen),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_address    (cmd_address),
    .cmd_wdata      (cmd_wdata),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_err       (resp_err)
  );

  itic_regfile #(.TAPS(TAPS)) u_regfile (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_address  (cmd_address),
    .cmd_wdata    (cmd_wdata),
    .resp_valid   (resp_valid),
    .resp_rdata   (resp_rdata),
    .resp_err     (resp_err),
    .take         (take),
    .busy         (busy),
    .slot_loaded  (smp_full & nbr_full),
    .seg_done     (seg_done),
    .ctrl_enable  (ctrl_enable),
    .ctrl_passes  (ctrl_passes),
    .ctrl_nbr_en  (ctrl_nbr_en),
    .ctrl_shift   (ctrl_shift),
    .sector_start (sector_start),
    .coef_wr      (coef_wr),
    .coef_idx     (coef_idx),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .irq          (irq)
  );

  // Fill and buffers
  itic_fill u_fill (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .clk_fill          (clk_fill),
    .port_close        (port_close),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .nbr_valid         (nbr_valid),
    .nbr_data          (nbr_data),
    .slot_free         (slot_free),
    .smp_ready         (smp_ready),
    .nbr_ready         (nbr_ready),
    .smp_full          (smp_full),
    .nbr_full          (nbr_full),
    .smp_write         (smp_write),
    .smp_write_slot    (smp_write_slot),
    .smp_write_address (smp_write_address),
    .smp_write_data    (smp_write_data),
    .nbr_write         (nbr_write),
    .nbr_write_slot    (nbr_write_slot),
    .nbr_write_address (nbr_write_address),
    .nbr_write_data    (nbr_write_data),
    .fill_gate_en      (fill_gate_en)
  );

  itic_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ctrl_enable   (ctrl_enable),
    .ctrl_passes   (ctrl_passes),
    .ctrl_nbr_en   (ctrl_nbr_en),
    .ctrl_shift    (ctrl_shift),
    .sector_start  (sector_start),
    .smp_full      (smp_full),
    .nbr_full      (nbr_full),
    .upd_done      (upd_done),
    .credit_return (credit_return),
    .seg_done      (seg_done),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_word       (rd_word),
    .rd_tag        (rd_tag),
    .slot_free     (slot_free),
    .take          (take),
    .busy          (busy)
  );

  itic_sample_buffer u_sample_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .clk_work          (clk_work),
    .smp_write         (smp_write),
    .smp_write_slot    (smp_write_slot),
    .smp_write_address (smp_write_address),
    .smp_write_data    (smp_write_data),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_word           (rd_word),
    .rd_tag            (rd_tag),
    .valid_e0          (valid_e0),
    .valid_e1          (valid_e1),
    .tag_e1            (tag_e1),
    .smp_e1            (smp_e1)
  );

  itic_neighbor_buffer u_neighbor_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .clk_work          (clk_work),
    .nbr_write         (nbr_write),
    .nbr_write_slot    (nbr_write_slot),
    .nbr_write_address (nbr_write_address),
    .nbr_write_data    (nbr_write_data),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_word           (rd_word),
    .nbr_e1            (nbr_e1)
  );

  // Synthesis datapath
  itic_window #(.TAPS(TAPS)) u_window (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .clk_work (clk_work),
    .valid_e1 (valid_e1),
    .tag_e1   (tag_e1),
    .nbr_e1   (nbr_e1),
    .win_e1   (win_e1),
    .valid_e2 (valid_e2),
    .tag_e2   (tag_e2),
    .valid_e3 (valid_e3),
    .tag_e3   (tag_e3),
    .valid_e4 (valid_e4),
    .tag_e4   (tag_e4),
    .win_e4   (win_e4)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    itic_lane #(.TAPS(TAPS), .LANE(lane)) u_lane (
      .clk_work    (clk_work),
      .rst         (rst),
      .scan_en     (scan_en),
      .valid_e1    (valid_e1),
      .valid_e2    (valid_e2),
      .valid_e3    (valid_e3),
      .tag_e1      (tag_e1),
      .tag_e2      (tag_e2),
      .tag_e3      (tag_e3),
      .win_e1      (win_e1),
      .smp_byte_e1 (smp_e1[8*lane +: 8]),
      .h_flat      (h_flat),
      .sh_sel      ({sumh1, sumh0}),
      .r_e4        (r_e4[lane])
    );
  end

  itic_coef_bank #(.TAPS(TAPS)) u_coef_bank (
    .clk          (clk),
    .clk_coef     (clk_coef),
    .rst          (rst),
    .scan_en      (scan_en),
    .coef_wr      (coef_wr),
    .coef_idx     (coef_idx),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .upd_wr       (upd_wr),
    .upd_idx      (upd_idx),
    .upd_data     (upd_data),
    .h_flat       (h_flat),
    .sumh0        (sumh0),
    .sumh1        (sumh1),
    .coef_gate_en (coef_gate_en)
  );

  itic_correlator #(.TAPS(TAPS)) u_correlator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clk_corr     (clk_corr),
    .valid_e4     (valid_e4),
    .tag_e4       (tag_e4),
    .r_e4         (r_e4),
    .win_e4       (win_e4),
    .acc_flat     (acc_flat),
    .acc_done     (acc_done),
    .done_tag     (done_tag),
    .corr_gate_en (corr_gate_en),
    .busy_corr    (busy_corr)
  );

  itic_updater #(.TAPS(TAPS)) u_updater (
    .clk      (clk),
    .clk_coef (clk_coef),
    .rst      (rst),
    .scan_en  (scan_en),
    .acc_done (acc_done),
    .done_tag (done_tag),
    .acc_flat (acc_flat),
    .h_flat   (h_flat),
    .upd_wr   (upd_wr),
    .upd_idx  (upd_idx),
    .upd_data (upd_data),
    .upd_done (upd_done),
    .upd_busy (upd_busy)
  );

  // Detector port
  itic_output_queue u_output_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clk_queue     (clk_queue),
    .port_close    (port_close),
    .valid_e4      (valid_e4),
    .tag_e4        (tag_e4),
    .r_e4          (r_e4),
    .det_ready     (det_ready),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .credit_return (credit_return),
    .seg_done      (seg_done),
    .queue_gate_en (queue_gate_en)
  );

endmodule
