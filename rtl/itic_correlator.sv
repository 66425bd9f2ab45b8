// Residual correlator

module itic_correlator
  import itic_pkg::*;
#(
  parameter int TAPS = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           clk_corr,
  input  logic                 valid_e4,
  input  tag_t                 tag_e4,
  input  logic [7:0][9:0]      r_e4,
  input  logic [1:0][TAPS+6:0] win_e4,
  output logic [2*TAPS*24-1:0] acc_flat,
  output logic                 acc_done,
  output tag_t                 done_tag,
  output logic [1:0]           corr_gate_en,
  output logic                 busy_corr
);

  localparam int WINDOW = TAPS + 7;
  localparam int TOTAL_WIDTH = 13;
  localparam int SUM_WIDTH = 14;

  typedef logic [TOTAL_WIDTH-1:0] total_row_t;
  typedef logic [SUM_WIDTH-1:0] sum_row_t;

  function automatic total_row_t total_carry(total_row_t a, total_row_t b, total_row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic sum_row_t sum_carry(sum_row_t a, sum_row_t b, sum_row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Control pipeline
  // Final-pass words never enter, so the whole correlator rests during a final pass.
  logic valid_e5;
  logic valid_e6;
  logic valid_e7;
  tag_t tag_e5;
  tag_t tag_e6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      acc_done <= 1'b0;
      tag_e5 <= '0;
      tag_e6 <= '0;
      done_tag <= '0;
    end else begin
      valid_e5 <= valid_e4 & ~tag_e4.final_pass;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      acc_done <= valid_e6 & tag_e6.last;
      tag_e5 <= tag_e4;
      tag_e6 <= tag_e5;
      if (valid_e6) begin
        done_tag <= tag_e6;
      end
    end
  end

  assign busy_corr = valid_e5 | valid_e6 | valid_e7;

  // Sum the eight residuals
  total_row_t total_row [8];
  total_row_t total_a [6];
  total_row_t total_b [4];
  total_row_t total_c [3];
  total_row_t total_d [2];
  total_row_t residual_total;

  for (genvar i = 0; i < 8; i++) begin : g_total_row
    assign total_row[i] = {{(TOTAL_WIDTH - 10){r_e4[i][9]}}, r_e4[i]};
  end

  for (genvar group = 0; group < 2; group++) begin : g_total_a
    assign total_a[2 * group] = total_row[3 * group] ^ total_row[3 * group + 1] ^ total_row[3 * group + 2];
    assign total_a[2 * group + 1] = total_carry(total_row[3 * group], total_row[3 * group + 1], total_row[3 * group + 2]);
  end

  assign total_a[4] = total_row[6];
  assign total_a[5] = total_row[7];

  for (genvar group = 0; group < 2; group++) begin : g_total_b
    assign total_b[2 * group] = total_a[3 * group] ^ total_a[3 * group + 1] ^ total_a[3 * group + 2];
    assign total_b[2 * group + 1] = total_carry(total_a[3 * group], total_a[3 * group + 1], total_a[3 * group + 2]);
  end

  assign total_c[0] = total_b[0] ^ total_b[1] ^ total_b[2];
  assign total_c[1] = total_carry(total_b[0], total_b[1], total_b[2]);
  assign total_c[2] = total_b[3];
  assign total_d[0] = total_c[0] ^ total_c[1] ^ total_c[2];
  assign total_d[1] = total_carry(total_c[0], total_c[1], total_c[2]);
  assign residual_total = total_d[0] + total_d[1];

  // Per-neighbor broadcast, sums and accumulators
  for (genvar k = 0; k < 2; k++) begin : g_neighbor
    logic [7:0][9:0]        residual;
    logic [WINDOW-1:0]      bits;
    total_row_t             total;
    logic [TAPS-1:0][23:0]  accumulator;
    logic                   broadcast_clock;
    logic                   sum_clock;
    logic                   accumulate_clock;
    logic                   broadcast_enable;
    logic                   sum_enable;
    logic                   accumulate_enable;

    assign broadcast_enable = (valid_e4 & tag_e4.nbr_en[k] & ~tag_e4.final_pass) | rst;
    assign sum_enable = (valid_e5 & tag_e5.nbr_en[k]) | rst;
    assign accumulate_enable = (valid_e6 & tag_e6.nbr_en[k]) | rst;

    itic_clock_gate u_broadcast_gate (
      .clk         (clk_corr[k]),
      .enable      (broadcast_enable),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clock)
    );

    itic_clock_gate u_sum_gate (
      .clk         (clk_corr[k]),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    itic_clock_gate u_accumulate_gate (
      .clk         (clk_corr[k]),
      .enable      (accumulate_enable),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clock)
    );

    // Broadcast copy at E5
    always_ff @(posedge broadcast_clock) begin
      residual <= r_e4;
      bits <= win_e4[k];
      total <= residual_total;
    end

    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      sum_row_t row [9];
      sum_row_t level_a [6];
      sum_row_t level_b [4];
      sum_row_t level_c [3];
      sum_row_t level_d [2];
      sum_row_t sum_e6;

      // Form 2*sum(bit*r) - sum(r)
      // The +1 of the negated total rides in the low bit of the first doubled term, which is otherwise zero.
      for (genvar i = 0; i < 8; i++) begin : g_term
        logic [9:0] term;

        assign term = bits[TAPS - 1 + i - j] ? residual[i] : '0;
        assign row[i] = {{(SUM_WIDTH - 11){term[9]}}, term, (i == 0) ? 1'b1 : 1'b0};
      end

      assign row[8] = ~{{(SUM_WIDTH - TOTAL_WIDTH){total[TOTAL_WIDTH-1]}}, total};

      for (genvar group = 0; group < 3; group++) begin : g_level_a
        assign level_a[2 * group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
        assign level_a[2 * group + 1] = sum_carry(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
      end

      for (genvar group = 0; group < 2; group++) begin : g_level_b
        assign level_b[2 * group] = level_a[3 * group] ^ level_a[3 * group + 1] ^ level_a[3 * group + 2];
        assign level_b[2 * group + 1] = sum_carry(level_a[3 * group], level_a[3 * group + 1], level_a[3 * group + 2]);
      end

      assign level_c[0] = level_b[0] ^ level_b[1] ^ level_b[2];
      assign level_c[1] = sum_carry(level_b[0], level_b[1], level_b[2]);
      assign level_c[2] = level_b[3];
      assign level_d[0] = level_c[0] ^ level_c[1] ^ level_c[2];
      assign level_d[1] = sum_carry(level_c[0], level_c[1], level_c[2]);

      // Eight-term sum at E6
      always_ff @(posedge sum_clock) begin
        sum_e6 <= level_d[0] + level_d[1];
      end

      // Accumulate at E7, loading on a pass's first word
      always_ff @(posedge accumulate_clock) begin
        if (tag_e6.first) begin
          accumulator[j] <= {{(24 - SUM_WIDTH){sum_e6[SUM_WIDTH-1]}}, sum_e6};
        end else begin
          accumulator[j] <= accumulator[j] + {{(24 - SUM_WIDTH){sum_e6[SUM_WIDTH-1]}}, sum_e6};
        end
      end
    end

    assign acc_flat[k * TAPS * 24 +: TAPS * 24] = accumulator;
    assign corr_gate_en[k] = (valid_e4 & tag_e4.nbr_en[k] & ~tag_e4.final_pass)
                           | (valid_e5 & tag_e5.nbr_en[k])
                           | (valid_e6 & tag_e6.nbr_en[k]);
  end

endmodule
