// Coefficient bank

module itic_coef_bank #(
  parameter int TAPS = 16
) (
  input  logic                 clk,
  input  logic                 clk_coef,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 coef_wr,
  input  logic [5:0]           coef_idx,
  input  logic [11:0]          coef_wdata,
  output logic [11:0]          coef_rdata,
  input  logic [3:0]           upd_wr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]           upd_idx,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][11:0]     upd_data,
  output logic [2*TAPS*12-1:0] h_flat,
  output logic [16:0]          sumh0,
  output logic [16:0]          sumh1,
  output logic                 coef_gate_en
);

  localparam int COUNT = 2 * TAPS;
  localparam int GROUPS = (TAPS + 3) / 4;

  logic [COUNT-1:0][11:0] coefficient;

  // Coefficient registers, one fine gate each
  // The updater writes aligned groups of four, so coefficient n can only take element n mod 4 of a group.
  // Every gated edge loads, since the gate enable is the write decode.
  for (genvar n = 0; n < COUNT; n++) begin : g_coefficient
    logic        apb_hit;
    logic        update_hit;
    logic        write_clock;
    logic        write_enable;
    logic [11:0] value;

    assign apb_hit = coef_wr & (coef_idx == 6'(n));
    assign update_hit = upd_wr[n % 4] & (upd_idx[5:2] == 4'(n / 4));
    assign write_enable = apb_hit | update_hit | rst;

    itic_clock_gate u_write_gate (
      .clk         (clk_coef),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (rst) begin
        value <= '0;
      end else if (apb_hit) begin
        value <= coef_wdata;
      end else begin
        value <= upd_data[n % 4];
      end
    end

    assign coefficient[n] = value;
  end

  assign h_flat = coefficient;

  // Register read port
  always_comb begin
    coef_rdata = '0;
    for (int n = 0; n < COUNT; n++) begin
      if (coef_idx == 6'(n)) begin
        coef_rdata = coefficient[n];
      end
    end
  end

  // Write tracking for the sum pipeline
  logic written_1;
  logic written_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_1 <= 1'b0;
      written_2 <= 1'b0;
    end else begin
      written_1 <= coef_wr | (|upd_wr);
      written_2 <= written_1;
    end
  end

  assign coef_gate_en = coef_wr | (|upd_wr) | written_1 | written_2;

  // Coefficient sums
  // Two register stages, so SH_k is valid two edges after the last coefficient write: partial sums of four
  // coefficients load the edge after the write, and the neighbor totals the edge after that.
  logic partial_clock;
  logic total_clock;
  logic partial_enable;
  logic total_enable;

  assign partial_enable = written_1 | rst;
  assign total_enable = written_2 | rst;

  itic_clock_gate u_partial_gate (
    .clk         (clk_coef),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  itic_clock_gate u_total_gate (
    .clk         (clk_coef),
    .enable      (total_enable),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  logic [1:0][16:0] neighbor_total;

  for (genvar k = 0; k < 2; k++) begin : g_neighbor
    logic [GROUPS-1:0][13:0] partial;
    logic [GROUPS-1:0][13:0] partial_next;
    logic [16:0]             total_next;

    for (genvar group = 0; group < GROUPS; group++) begin : g_partial
      always_comb begin
        partial_next[group] = '0;
        for (int tap = 4 * group; tap < 4 * group + 4 && tap < TAPS; tap++) begin
          partial_next[group] = partial_next[group] + {{2{coefficient[k * TAPS + tap][11]}}, coefficient[k * TAPS + tap]};
        end
      end
    end

    always_comb begin
      total_next = '0;
      for (int group = 0; group < GROUPS; group++) begin
        total_next = total_next + {{3{partial[group][13]}}, partial[group]};
      end
    end

    always_ff @(posedge partial_clock) begin
      if (rst) begin
        partial <= '0;
      end else begin
        partial <= partial_next;
      end
    end

    always_ff @(posedge total_clock) begin
      if (rst) begin
        neighbor_total[k] <= '0;
      end else begin
        neighbor_total[k] <= total_next;
      end
    end
  end

  assign sumh0 = neighbor_total[0];
  assign sumh1 = neighbor_total[1];

endmodule
