// Coefficient updater

module itic_updater
  import itic_pkg::*;
#(
  parameter int TAPS = 16
) (
  input  logic                 clk,
  input  logic                 clk_coef,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 acc_done,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t                 done_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2*TAPS*24-1:0] acc_flat,
  input  logic [2*TAPS*12-1:0] h_flat,
  output logic [3:0]           upd_wr,
  output logic [5:0]           upd_idx,
  output logic [3:0][11:0]     upd_data,
  output logic                 upd_done,
  output logic                 upd_busy
);

  localparam int COUNT = 2 * TAPS;
  localparam int GROUPS = (COUNT + 3) / 4;

  // Group sequence
  logic       running;
  logic       last_write;
  logic [3:0] group;
  logic [3:0] shift;
  logic [1:0] enabled;
  logic [3:0] write_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      last_write <= 1'b0;
      group <= '0;
      shift <= '0;
      enabled <= '0;
      upd_wr <= '0;
      upd_idx <= '0;
      upd_done <= 1'b0;
    end else begin
      if (acc_done) begin
        running <= 1'b1;
        group <= '0;
        shift <= done_tag.shift;
        enabled <= done_tag.nbr_en;
      end else if (running) begin
        group <= group + 4'd1;
        if (group == 4'(GROUPS - 1)) begin
          running <= 1'b0;
        end
      end
      upd_wr <= running ? write_mask : 4'b0000;
      upd_idx <= {group, 2'b00};
      last_write <= running & (group == 4'(GROUPS - 1));
      upd_done <= last_write;
    end
  end

  assign upd_busy = running | last_write;

  // Write only coefficients of enabled neighbors
  always_comb begin
    for (int element = 0; element < 4; element++) begin
      write_mask[element] = 1'b0;
      for (int candidate = 0; candidate < GROUPS; candidate++) begin
        if (group == 4'(candidate) && 4 * candidate + element < COUNT) begin
          write_mask[element] = enabled[(4 * candidate + element) / TAPS];
        end
      end
    end
  end

  // New coefficient values
  logic [2:0] extra_shift;
  logic [3:0][11:0] data_next;

  assign extra_shift = 3'(shift - 4'd10);

  for (genvar element = 0; element < 4; element++) begin : g_element
    logic [15:0][23:0]  acc_choice;
    logic [15:0][11:0]  h_choice;
    // verilator lint_off UNUSEDSIGNAL
    logic [23:0]        accumulator;
    logic [16:0]        doubled_sum;
    // verilator lint_on UNUSEDSIGNAL
    logic [11:0]        coefficient;
    logic signed [14:0] scaled;
    logic signed [14:0] step;
    logic signed [15:0] updated;

    // Gather this element's candidates, padded with zeros past the last coefficient
    for (genvar candidate = 0; candidate < 16; candidate++) begin : g_choice
      if (4 * candidate + element < COUNT) begin : g_real
        assign acc_choice[candidate] = acc_flat[(4 * candidate + element) * 24 +: 24];
        assign h_choice[candidate] = h_flat[(4 * candidate + element) * 12 +: 12];
      end else begin : g_pad
        assign acc_choice[candidate] = '0;
        assign h_choice[candidate] = '0;
      end
    end

    assign accumulator = acc_choice[group];
    assign coefficient = h_choice[group];

    // Round half up and add
    // With x = A >>> (s - 1), h + ((A + 2^(s-1)) >>> s) equals (2h + x + 1) >>> 1, so one add does both.
    assign scaled = accumulator[23:9];
    assign step = scaled >>> extra_shift;
    assign doubled_sum = {{4{coefficient[11]}}, coefficient, 1'b1} + {{2{step[14]}}, step};
    assign updated = doubled_sum[16:1];

    // Saturate to signed 12 bits
    always_comb begin
      if (updated > 16'sd2047) begin
        data_next[element] = 12'h7ff;
      end else if (updated < -16'sd2048) begin
        data_next[element] = 12'h800;
      end else begin
        data_next[element] = updated[11:0];
      end
    end
  end

  // Data register
  logic data_clock;
  logic data_enable;

  assign data_enable = running | rst;

  itic_clock_gate u_data_gate (
    .clk         (clk_coef),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    upd_data <= data_next;
  end

endmodule
