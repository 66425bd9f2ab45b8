// Synthesis lane

module itic_lane
  import itic_pkg::*;
#(
  parameter int TAPS = 16,
  parameter int LANE = 0
) (
  input  logic                 clk_work,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 valid_e1,
  input  logic                 valid_e2,
  input  logic                 valid_e3,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t                 tag_e1,
  input  tag_t                 tag_e2,
  input  tag_t                 tag_e3,
  input  logic [1:0][TAPS+6:0] win_e1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]           smp_byte_e1,
  input  logic [2*TAPS*12-1:0] h_flat,
  input  logic [1:0][16:0]     sh_sel,
  output logic [9:0]           r_e4
);

  localparam int TREE_WIDTH = 17;
  localparam int COMBINE_WIDTH = 20;
  localparam int TREE1_ROWS = 4;
  localparam int TREE1_LEVELS = levels_to(TAPS, TREE1_ROWS);

  typedef logic [TREE_WIDTH-1:0] tree_row_t;
  typedef logic [COMBINE_WIDTH-1:0] combine_row_t;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    for (int level = 0; level < 32; level++) begin
      if (rows_after(rows, level) > target) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  function automatic tree_row_t tree_carry(tree_row_t a, tree_row_t b, tree_row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic combine_row_t combine_carry(combine_row_t a, combine_row_t b, combine_row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sample byte pipeline
  logic       sample_e2_clock;
  logic       sample_e3_clock;
  logic [7:0] sample_e2;
  logic [7:0] sample_e3;
  logic       sample_e2_enable;
  logic       sample_e3_enable;

  assign sample_e2_enable = valid_e1 | rst;
  assign sample_e3_enable = valid_e2 | rst;

  itic_clock_gate u_sample_e2_gate (
    .clk         (clk_work),
    .enable      (sample_e2_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_e2_clock)
  );

  itic_clock_gate u_sample_e3_gate (
    .clk         (clk_work),
    .enable      (sample_e3_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_e3_clock)
  );

  always_ff @(posedge sample_e2_clock) begin
    sample_e2 <= smp_byte_e1;
  end

  always_ff @(posedge sample_e3_clock) begin
    sample_e3 <= sample_e2;
  end

  // Tap trees, one per neighbor
  tree_row_t [1:0] tree_sum;

  for (genvar k = 0; k < 2; k++) begin : g_neighbor
    tree_row_t tree_e2 [TREE1_ROWS];
    tree_row_t tree_e3;
    tree_row_t sum_a;
    tree_row_t carry_a;
    tree_row_t sum_b;
    tree_row_t carry_b;
    logic      tree1_clock;
    logic      tree2_clock;
    logic      tree1_enable;
    logic      tree2_enable;

    // Reduce with 3:2 compressors down to four rows
    for (genvar level = 0; level <= TREE1_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(TAPS, level);
      localparam int BEFORE = rows_after(TAPS, level - 1);
      localparam int GROUPS = BEFORE / 3;

      tree_row_t row [COUNT];

      if (level == 0) begin : g_terms
        // Select each coefficient by its aligned bit
        for (genvar j = 0; j < TAPS; j++) begin : g_term
          logic [11:0] coefficient;

          assign coefficient = h_flat[(k * TAPS + j) * 12 +: 12];
          assign row[j] = win_e1[k][TAPS - 1 + LANE - j] ? {{(TREE_WIDTH - 12){coefficient[11]}}, coefficient} : '0;
        end
      end else begin : g_compress
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          tree_row_t a;
          tree_row_t b;
          tree_row_t c;

          assign a = g_level[level-1].row[3 * group];
          assign b = g_level[level-1].row[3 * group + 1];
          assign c = g_level[level-1].row[3 * group + 2];
          assign row[2 * group] = a ^ b ^ c;
          assign row[2 * group + 1] = tree_carry(a, b, c);
        end

        for (genvar rest = 3 * GROUPS; rest < BEFORE; rest++) begin : g_pass
          assign row[2 * GROUPS + rest - 3 * GROUPS] = g_level[level-1].row[rest];
        end
      end
    end

    assign tree1_enable = (valid_e1 & tag_e1.nbr_en[k]) | rst;
    assign tree2_enable = (valid_e2 & tag_e2.nbr_en[k]) | rst;

    itic_clock_gate u_tree1_gate (
      .clk         (clk_work),
      .enable      (tree1_enable),
      .test_enable (scan_en),
      .gated_clk   (tree1_clock)
    );

    itic_clock_gate u_tree2_gate (
      .clk         (clk_work),
      .enable      (tree2_enable),
      .test_enable (scan_en),
      .gated_clk   (tree2_clock)
    );

    always_ff @(posedge tree1_clock) begin
      for (int row = 0; row < TREE1_ROWS; row++) begin
        tree_e2[row] <= g_level[TREE1_LEVELS].row[row];
      end
    end

    // Finish the tree and add
    assign sum_a = tree_e2[0] ^ tree_e2[1] ^ tree_e2[2];
    assign carry_a = tree_carry(tree_e2[0], tree_e2[1], tree_e2[2]);
    assign sum_b = sum_a ^ carry_a ^ tree_e2[3];
    assign carry_b = tree_carry(sum_a, carry_a, tree_e2[3]);

    always_ff @(posedge tree2_clock) begin
      tree_e3 <= sum_b + carry_b;
    end

    assign tree_sum[k] = tree_e3;
  end

  // Combine, round and subtract
  // The residual is (64 * sample + 31 - S) >>> 6, which equals sample - ((S + 32) >>> 6), so a single carry-propagate
  // add serves the estimate and the subtraction. Each -2*T_k is taken as 2*~T_k + 2.
  logic [1:0]         enabled;
  logic [5:0]         low_bits;
  combine_row_t       operand [5];
  combine_row_t       sum_c;
  combine_row_t       carry_c;
  combine_row_t       sum_d;
  combine_row_t       carry_d;
  combine_row_t       sum_e;
  combine_row_t       carry_e;
  // verilator lint_off UNUSEDSIGNAL
  combine_row_t       total;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [13:0] residual;
  logic [9:0]         residual_saturated;
  logic               residual_clock;
  logic               residual_enable;

  assign enabled = tag_e3.nbr_en;
  assign low_bits = 6'd31 + {3'd0, enabled[0] & enabled[1], enabled[0] ^ enabled[1], 1'b0};

  assign operand[0] = {{(COMBINE_WIDTH - 14){sample_e3[7]}}, sample_e3, low_bits};

  // Mask disabled neighbors, whose tree registers hold stale values
  for (genvar k = 0; k < 2; k++) begin : g_operand
    assign operand[1 + k] = enabled[k] ? {{(COMBINE_WIDTH - 17){sh_sel[k][16]}}, sh_sel[k]} : '0;
    assign operand[3 + k] = enabled[k] ? {{(COMBINE_WIDTH - TREE_WIDTH - 1){~tree_sum[k][TREE_WIDTH-1]}}, ~tree_sum[k], 1'b0} : '0;
  end

  assign sum_c = operand[0] ^ operand[1] ^ operand[2];
  assign carry_c = combine_carry(operand[0], operand[1], operand[2]);
  assign sum_d = sum_c ^ carry_c ^ operand[3];
  assign carry_d = combine_carry(sum_c, carry_c, operand[3]);
  assign sum_e = sum_d ^ carry_d ^ operand[4];
  assign carry_e = combine_carry(sum_d, carry_d, operand[4]);
  assign total = sum_e + carry_e;

  assign residual = total[COMBINE_WIDTH-1:6];

  // Saturate to signed 10 bits
  always_comb begin
    if (residual > 14'sd511) begin
      residual_saturated = 10'h1ff;
    end else if (residual < -14'sd512) begin
      residual_saturated = 10'h200;
    end else begin
      residual_saturated = residual[9:0];
    end
  end

  assign residual_enable = valid_e3 | rst;

  itic_clock_gate u_residual_gate (
    .clk         (clk_work),
    .enable      (residual_enable),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    r_e4 <= residual_saturated;
  end

endmodule
