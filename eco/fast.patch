Release 1.5, the 1.25 GHz speed grade: RTL changes for 800 ps, applied after eco/clip.patch and eco/overrun.patch.
Each file with the path of run 57 (SS, extracted parasitics, after the flow's repair) that calls for its change:

  rtl/itic_output_queue.sv    det_ready to u_output_queue.det_data[43], -48.9 ps: skid register behind the port
                              register, so the queue pops, counts and returns credits from flops alone, and
                              det_ready only selects between two words kept as nets.
                              g_lane[1].u_lane.r_e4[7] to u_output_queue.clip_total[8], +22.6 ps: the clipped count
                              of a word is registered at E5 and added at E6.
  rtl/itic_lane.sv            u_coef_bank.neighbor_total[19] to g_lane[5].u_lane.r_e4[4], -10.3 ps: the sample, the
                              rounding constant and SH_k are added a stage early, into base_e3.
  rtl/itic_coef_bank.sv       u_coef_bank.g_neighbor[0].partial[1] to u_coef_bank.neighbor_total[15], -24.8 ps, and
                              g_coefficient[24].value[1] to g_neighbor[1].partial[26], -10.7 ps: three stages of
                              three-input adds.
  rtl/itic_window.sv          u_sample_buffer.tag_e1[8] to g_lane[2].u_lane.g_neighbor[1].tree_e2[0][4], -15.2 ps:
  rtl/itic_sample_buffer.sv   the alignment selects are decoded from tag_e0 and registered at E1.
  rtl/itic.sv
  rtl/itic_correlator.sv      g_lane[5].u_lane.r_e4[3] to u_correlator.g_neighbor[0].total[12], -10.8 ps, and
                              g_neighbor[0].bits[14] to g_neighbor[0].g_tap[5].sum_e6[11], -27.5 ps: pair sums and
                              differences and the equality of neighboring bits in the broadcast register, five
                              rows a tap, no residual total.
                              u_correlator.tag_e6[11] to the accumulators, -5.6 ps: a first-word flag in each tap.

diff -ru a/rtl/itic.sv b/rtl/itic.sv
--- a/rtl/itic.sv
+++ b/rtl/itic.sv
@@ -108,6 +108,7 @@
   logic [8:0]           rd_word;
   tag_t                 rd_tag;
   logic                 valid_e0;
+  tag_t                 tag_e0;
   logic                 valid_e1;
   logic                 valid_e2;
   logic                 valid_e3;
@@ -318,6 +319,7 @@
     .rd_word           (rd_word),
     .rd_tag            (rd_tag),
     .valid_e0          (valid_e0),
+    .tag_e0            (tag_e0),
     .valid_e1          (valid_e1),
     .tag_e1            (tag_e1),
     .smp_e1            (smp_e1)
@@ -344,6 +346,7 @@
     .rst      (rst),
     .scan_en  (scan_en),
     .clk_work (clk_work),
+    .tag_e0   (tag_e0),
     .valid_e1 (valid_e1),
     .tag_e1   (tag_e1),
     .nbr_e1   (nbr_e1),
diff -ru a/rtl/itic_coef_bank.sv b/rtl/itic_coef_bank.sv
--- a/rtl/itic_coef_bank.sv
+++ b/rtl/itic_coef_bank.sv
@@ -23,7 +23,8 @@
 );
 
   localparam int COUNT = 2 * TAPS;
-  localparam int GROUPS = (TAPS + 3) / 4;
+  localparam int PARTIALS = (TAPS + 2) / 3;
+  localparam int GROUPS = (PARTIALS + 2) / 3;
 
   logic [COUNT-1:0][11:0] coefficient;
 
@@ -76,29 +77,35 @@
   // Write tracking for the sum pipeline
   logic written_1;
   logic written_2;
+  logic written_3;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       written_1 <= 1'b0;
       written_2 <= 1'b0;
+      written_3 <= 1'b0;
     end else begin
       written_1 <= coef_wr | (|upd_wr);
       written_2 <= written_1;
+      written_3 <= written_2;
     end
   end
 
-  assign coef_gate_en = coef_wr | (|upd_wr) | written_1 | written_2;
+  assign coef_gate_en = coef_wr | (|upd_wr) | written_1 | written_2 | written_3;
 
   // Coefficient sums
-  // Two register stages, so SH_k is valid two edges after the last coefficient write: partial sums of four
-  // coefficients load the edge after the write, and the neighbor totals the edge after that.
+  // Three register stages of three-input adds, so SH_k is valid three edges after the last coefficient write:
+  // sums of three coefficients, sums of three of those, and the neighbor totals.
   logic partial_clock;
+  logic group_clock;
   logic total_clock;
   logic partial_enable;
+  logic group_enable;
   logic total_enable;
 
   assign partial_enable = written_1 | rst;
-  assign total_enable = written_2 | rst;
+  assign group_enable = written_2 | rst;
+  assign total_enable = written_3 | rst;
 
   itic_clock_gate u_partial_gate (
     .clk         (clk_coef),
@@ -107,6 +114,13 @@
     .gated_clk   (partial_clock)
   );
 
+  itic_clock_gate u_group_gate (
+    .clk         (clk_coef),
+    .enable      (group_enable),
+    .test_enable (scan_en),
+    .gated_clk   (group_clock)
+  );
+
   itic_clock_gate u_total_gate (
     .clk         (clk_coef),
     .enable      (total_enable),
@@ -117,23 +131,34 @@
   logic [1:0][16:0] neighbor_total;
 
   for (genvar k = 0; k < 2; k++) begin : g_neighbor
-    logic [GROUPS-1:0][13:0] partial;
-    logic [GROUPS-1:0][13:0] partial_next;
-    logic [16:0]             total_next;
+    logic [PARTIALS-1:0][13:0] partial;
+    logic [PARTIALS-1:0][13:0] partial_next;
+    logic [GROUPS-1:0][15:0]   group_sum;
+    logic [GROUPS-1:0][15:0]   group_next;
+    logic [16:0]               total_next;
+
+    for (genvar index = 0; index < PARTIALS; index++) begin : g_partial
+      always_comb begin
+        partial_next[index] = '0;
+        for (int tap = 3 * index; tap < 3 * index + 3 && tap < TAPS; tap++) begin
+          partial_next[index] = partial_next[index] + {{2{coefficient[k * TAPS + tap][11]}}, coefficient[k * TAPS + tap]};
+        end
+      end
+    end
 
-    for (genvar group = 0; group < GROUPS; group++) begin : g_partial
+    for (genvar index = 0; index < GROUPS; index++) begin : g_group
       always_comb begin
-        partial_next[group] = '0;
-        for (int tap = 4 * group; tap < 4 * group + 4 && tap < TAPS; tap++) begin
-          partial_next[group] = partial_next[group] + {{2{coefficient[k * TAPS + tap][11]}}, coefficient[k * TAPS + tap]};
+        group_next[index] = '0;
+        for (int member = 3 * index; member < 3 * index + 3 && member < PARTIALS; member++) begin
+          group_next[index] = group_next[index] + {{2{partial[member][13]}}, partial[member]};
         end
       end
     end
 
     always_comb begin
       total_next = '0;
-      for (int group = 0; group < GROUPS; group++) begin
-        total_next = total_next + {{3{partial[group][13]}}, partial[group]};
+      for (int index = 0; index < GROUPS; index++) begin
+        total_next = total_next + {group_sum[index][15], group_sum[index]};
       end
     end
 
@@ -145,6 +170,14 @@
       end
     end
 
+    always_ff @(posedge group_clock) begin
+      if (rst) begin
+        group_sum <= '0;
+      end else begin
+        group_sum <= group_next;
+      end
+    end
+
     always_ff @(posedge total_clock) begin
       if (rst) begin
         neighbor_total[k] <= '0;
diff -ru a/rtl/itic_correlator.sv b/rtl/itic_correlator.sv
--- a/rtl/itic_correlator.sv
+++ b/rtl/itic_correlator.sv
@@ -21,16 +21,11 @@
 );
 
   localparam int WINDOW = TAPS + 7;
-  localparam int TOTAL_WIDTH = 13;
+  localparam int PAIR_WIDTH = 11;
   localparam int SUM_WIDTH = 14;
 
-  typedef logic [TOTAL_WIDTH-1:0] total_row_t;
   typedef logic [SUM_WIDTH-1:0] sum_row_t;
 
-  function automatic total_row_t total_carry(total_row_t a, total_row_t b, total_row_t c);
-    return ((a & b) | (a & c) | (b & c)) << 1;
-  endfunction
-
   function automatic sum_row_t sum_carry(sum_row_t a, sum_row_t b, sum_row_t c);
     return ((a & b) | (a & c) | (b & c)) << 1;
   endfunction
@@ -67,50 +62,35 @@
 
   assign busy_corr = valid_e5 | valid_e6 | valid_e7;
 
-  // Sum the eight residuals
-  total_row_t total_row [8];
-  total_row_t total_a [6];
-  total_row_t total_b [4];
-  total_row_t total_c [3];
-  total_row_t total_d [2];
-  total_row_t residual_total;
-
-  for (genvar i = 0; i < 8; i++) begin : g_total_row
-    assign total_row[i] = {{(TOTAL_WIDTH - 10){r_e4[i][9]}}, r_e4[i]};
+  // Pair the residuals
+  // Two lanes a = 2p and b = 2p + 1 add +-r_a +-r_b to a tap, which is one of s = r_a + r_b, d = r_a - r_b,
+  // -d and -s. The broadcast carries s and d, and the taps need no total of the residuals.
+  logic [3:0][PAIR_WIDTH-1:0] pair_sum;
+  logic [3:0][PAIR_WIDTH-1:0] pair_difference;
+
+  for (genvar p = 0; p < 4; p++) begin : g_pair
+    logic [PAIR_WIDTH-1:0] first_residual;
+    logic [PAIR_WIDTH-1:0] second_residual;
+
+    assign first_residual = {r_e4[2 * p][9], r_e4[2 * p]};
+    assign second_residual = {r_e4[2 * p + 1][9], r_e4[2 * p + 1]};
+    assign pair_sum[p] = first_residual + second_residual;
+    assign pair_difference[p] = first_residual - second_residual;
   end
 
-  for (genvar group = 0; group < 2; group++) begin : g_total_a
-    assign total_a[2 * group] = total_row[3 * group] ^ total_row[3 * group + 1] ^ total_row[3 * group + 2];
-    assign total_a[2 * group + 1] = total_carry(total_row[3 * group], total_row[3 * group + 1], total_row[3 * group + 2]);
-  end
-
-  assign total_a[4] = total_row[6];
-  assign total_a[5] = total_row[7];
-
-  for (genvar group = 0; group < 2; group++) begin : g_total_b
-    assign total_b[2 * group] = total_a[3 * group] ^ total_a[3 * group + 1] ^ total_a[3 * group + 2];
-    assign total_b[2 * group + 1] = total_carry(total_a[3 * group], total_a[3 * group + 1], total_a[3 * group + 2]);
-  end
-
-  assign total_c[0] = total_b[0] ^ total_b[1] ^ total_b[2];
-  assign total_c[1] = total_carry(total_b[0], total_b[1], total_b[2]);
-  assign total_c[2] = total_b[3];
-  assign total_d[0] = total_c[0] ^ total_c[1] ^ total_c[2];
-  assign total_d[1] = total_carry(total_c[0], total_c[1], total_c[2]);
-  assign residual_total = total_d[0] + total_d[1];
-
   // Per-neighbor broadcast, sums and accumulators
   for (genvar k = 0; k < 2; k++) begin : g_neighbor
-    logic [7:0][9:0]        residual;
-    logic [WINDOW-1:0]      bits;
-    total_row_t             total;
-    logic [TAPS-1:0][23:0]  accumulator;
-    logic                   broadcast_clock;
-    logic                   sum_clock;
-    logic                   accumulate_clock;
-    logic                   broadcast_enable;
-    logic                   sum_enable;
-    logic                   accumulate_enable;
+    logic [3:0][PAIR_WIDTH-1:0] sums;
+    logic [3:0][PAIR_WIDTH-1:0] differences;
+    logic [WINDOW-2:0]          bits;
+    logic [WINDOW-2:0]          same;
+    logic [TAPS-1:0][23:0]      accumulator;
+    logic                       broadcast_clock;
+    logic                       sum_clock;
+    logic                       accumulate_clock;
+    logic                       broadcast_enable;
+    logic                       sum_enable;
+    logic                       accumulate_enable;
 
     assign broadcast_enable = (valid_e4 & tag_e4.nbr_en[k] & ~tag_e4.final_pass) | rst;
     assign sum_enable = (valid_e5 & tag_e5.nbr_en[k]) | rst;
@@ -137,56 +117,59 @@
       .gated_clk   (accumulate_clock)
     );
 
-    // Broadcast copy at E5
+    // Broadcast copy at E5, with the equality of each two neighboring bits, which picks s or d in every tap
     always_ff @(posedge broadcast_clock) begin
-      residual <= r_e4;
-      bits <= win_e4[k];
-      total <= residual_total;
+      sums <= pair_sum;
+      differences <= pair_difference;
+      bits <= win_e4[k][WINDOW-2:0];
+      same <= ~(win_e4[k][WINDOW-1:1] ^ win_e4[k][WINDOW-2:0]);
     end
 
     for (genvar j = 0; j < TAPS; j++) begin : g_tap
-      sum_row_t row [9];
-      sum_row_t level_a [6];
-      sum_row_t level_b [4];
-      sum_row_t level_c [3];
-      sum_row_t level_d [2];
-      sum_row_t sum_e6;
-
-      // Form 2*sum(bit*r) - sum(r)
-      // The +1 of the negated total rides in the low bit of the first doubled term, which is otherwise zero.
-      for (genvar i = 0; i < 8; i++) begin : g_term
-        logic [9:0] term;
-
-        assign term = bits[TAPS - 1 + i - j] ? residual[i] : '0;
-        assign row[i] = {{(SUM_WIDTH - 11){term[9]}}, term, (i == 0) ? 1'b1 : 1'b0};
+      sum_row_t   row [5];
+      sum_row_t   level_a [4];
+      sum_row_t   level_b [3];
+      sum_row_t   level_c [2];
+      sum_row_t   sum_e6;
+      logic       first_e6;
+      logic [3:0] inverted;
+
+      // Pick s or d for each pair, inverted where the first bit is 0
+      // Each inversion stands for a negation less one, so the fifth row counts them back in.
+      for (genvar p = 0; p < 4; p++) begin : g_term
+        logic                  first_bit;
+        logic [PAIR_WIDTH-1:0] magnitude;
+        logic [PAIR_WIDTH-1:0] term;
+
+        assign first_bit = bits[TAPS - 1 + 2 * p - j];
+        assign magnitude = same[TAPS - 1 + 2 * p - j] ? sums[p] : differences[p];
+        assign term = magnitude ^ {PAIR_WIDTH{~first_bit}};
+        assign inverted[p] = ~first_bit;
+        assign row[p] = {{(SUM_WIDTH - PAIR_WIDTH){term[PAIR_WIDTH-1]}}, term};
       end
 
-      assign row[8] = ~{{(SUM_WIDTH - TOTAL_WIDTH){total[TOTAL_WIDTH-1]}}, total};
-
-      for (genvar group = 0; group < 3; group++) begin : g_level_a
-        assign level_a[2 * group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
-        assign level_a[2 * group + 1] = sum_carry(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
-      end
-
-      for (genvar group = 0; group < 2; group++) begin : g_level_b
-        assign level_b[2 * group] = level_a[3 * group] ^ level_a[3 * group + 1] ^ level_a[3 * group + 2];
-        assign level_b[2 * group + 1] = sum_carry(level_a[3 * group], level_a[3 * group + 1], level_a[3 * group + 2]);
-      end
+      assign row[4] = SUM_WIDTH'(inverted[0]) + SUM_WIDTH'(inverted[1]) + SUM_WIDTH'(inverted[2])
+                    + SUM_WIDTH'(inverted[3]);
 
+      assign level_a[0] = row[0] ^ row[1] ^ row[2];
+      assign level_a[1] = sum_carry(row[0], row[1], row[2]);
+      assign level_a[2] = row[3];
+      assign level_a[3] = row[4];
+      assign level_b[0] = level_a[0] ^ level_a[1] ^ level_a[2];
+      assign level_b[1] = sum_carry(level_a[0], level_a[1], level_a[2]);
+      assign level_b[2] = level_a[3];
       assign level_c[0] = level_b[0] ^ level_b[1] ^ level_b[2];
       assign level_c[1] = sum_carry(level_b[0], level_b[1], level_b[2]);
-      assign level_c[2] = level_b[3];
-      assign level_d[0] = level_c[0] ^ level_c[1] ^ level_c[2];
-      assign level_d[1] = sum_carry(level_c[0], level_c[1], level_c[2]);
 
-      // Eight-term sum at E6
+      // Eight-term sum at E6, with a copy of the first-word flag for this tap's accumulator
       always_ff @(posedge sum_clock) begin
-        sum_e6 <= level_d[0] + level_d[1];
+        sum_e6 <= level_c[0] + level_c[1];
+        first_e6 <= tag_e5.first;
       end
 
       // Accumulate at E7, loading on a pass's first word
       always_ff @(posedge accumulate_clock) begin
-        if (tag_e6.first) begin
+        if (first_e6) begin
           accumulator[j] <= {{(24 - SUM_WIDTH){sum_e6[SUM_WIDTH-1]}}, sum_e6};
         end else begin
           accumulator[j] <= accumulator[j] + {{(24 - SUM_WIDTH){sum_e6[SUM_WIDTH-1]}}, sum_e6};
diff -ru a/rtl/itic_lane.sv b/rtl/itic_lane.sv
--- a/rtl/itic_lane.sv
+++ b/rtl/itic_lane.sv
@@ -63,14 +63,10 @@
 
   // Sample byte pipeline
   logic       sample_e2_clock;
-  logic       sample_e3_clock;
   logic [7:0] sample_e2;
-  logic [7:0] sample_e3;
   logic       sample_e2_enable;
-  logic       sample_e3_enable;
 
   assign sample_e2_enable = valid_e1 | rst;
-  assign sample_e3_enable = valid_e2 | rst;
 
   itic_clock_gate u_sample_e2_gate (
     .clk         (clk_work),
@@ -79,19 +75,45 @@
     .gated_clk   (sample_e2_clock)
   );
 
-  itic_clock_gate u_sample_e3_gate (
-    .clk         (clk_work),
-    .enable      (sample_e3_enable),
-    .test_enable (scan_en),
-    .gated_clk   (sample_e3_clock)
-  );
-
   always_ff @(posedge sample_e2_clock) begin
     sample_e2 <= smp_byte_e1;
   end
 
-  always_ff @(posedge sample_e3_clock) begin
-    sample_e3 <= sample_e2;
+  // Add the sample, the rounding constant and the coefficient sums a stage early
+  // The residual is (64 * sample + 31 - S) >>> 6, which equals sample - ((S + 32) >>> 6). Each -2*T_k is taken
+  // as 2*~T_k + 2, so the base also carries 2 for each enabled neighbor. Only the tree sums are left for E4.
+  logic [1:0]   base_enabled;
+  logic [5:0]   low_bits;
+  combine_row_t base_operand [3];
+  combine_row_t base_sum;
+  combine_row_t base_carry;
+  combine_row_t base_e3;
+  logic         base_clock;
+  logic         base_enable;
+
+  assign base_enabled = tag_e2.nbr_en;
+  assign low_bits = 6'd31 + {3'd0, base_enabled[0] & base_enabled[1], base_enabled[0] ^ base_enabled[1], 1'b0};
+
+  assign base_operand[0] = {{(COMBINE_WIDTH - 14){sample_e2[7]}}, sample_e2, low_bits};
+
+  for (genvar k = 0; k < 2; k++) begin : g_base
+    assign base_operand[1 + k] = base_enabled[k] ? {{(COMBINE_WIDTH - 17){sh_sel[k][16]}}, sh_sel[k]} : '0;
+  end
+
+  assign base_sum = base_operand[0] ^ base_operand[1] ^ base_operand[2];
+  assign base_carry = combine_carry(base_operand[0], base_operand[1], base_operand[2]);
+
+  assign base_enable = valid_e2 | rst;
+
+  itic_clock_gate u_base_gate (
+    .clk         (clk_work),
+    .enable      (base_enable),
+    .test_enable (scan_en),
+    .gated_clk   (base_clock)
+  );
+
+  always_ff @(posedge base_clock) begin
+    base_e3 <= base_sum + base_carry;
   end
 
   // Tap trees, one per neighbor
@@ -180,18 +202,11 @@
     assign tree_sum[k] = tree_e3;
   end
 
-  // Combine, round and subtract
-  // The residual is (64 * sample + 31 - S) >>> 6, which equals sample - ((S + 32) >>> 6), so a single carry-propagate
-  // add serves the estimate and the subtraction. Each -2*T_k is taken as 2*~T_k + 2.
+  // Subtract the tree sums
   logic [1:0]         enabled;
-  logic [5:0]         low_bits;
-  combine_row_t       operand [5];
+  combine_row_t       operand [2];
   combine_row_t       sum_c;
   combine_row_t       carry_c;
-  combine_row_t       sum_d;
-  combine_row_t       carry_d;
-  combine_row_t       sum_e;
-  combine_row_t       carry_e;
   // verilator lint_off UNUSEDSIGNAL
   combine_row_t       total;
   // verilator lint_on UNUSEDSIGNAL
@@ -201,23 +216,15 @@
   logic               residual_enable;
 
   assign enabled = tag_e3.nbr_en;
-  assign low_bits = 6'd31 + {3'd0, enabled[0] & enabled[1], enabled[0] ^ enabled[1], 1'b0};
-
-  assign operand[0] = {{(COMBINE_WIDTH - 14){sample_e3[7]}}, sample_e3, low_bits};
 
   // Mask disabled neighbors, whose tree registers hold stale values
   for (genvar k = 0; k < 2; k++) begin : g_operand
-    assign operand[1 + k] = enabled[k] ? {{(COMBINE_WIDTH - 17){sh_sel[k][16]}}, sh_sel[k]} : '0;
-    assign operand[3 + k] = enabled[k] ? {{(COMBINE_WIDTH - TREE_WIDTH - 1){~tree_sum[k][TREE_WIDTH-1]}}, ~tree_sum[k], 1'b0} : '0;
+    assign operand[k] = enabled[k] ? {{(COMBINE_WIDTH - TREE_WIDTH - 1){~tree_sum[k][TREE_WIDTH-1]}}, ~tree_sum[k], 1'b0} : '0;
   end
 
-  assign sum_c = operand[0] ^ operand[1] ^ operand[2];
-  assign carry_c = combine_carry(operand[0], operand[1], operand[2]);
-  assign sum_d = sum_c ^ carry_c ^ operand[3];
-  assign carry_d = combine_carry(sum_c, carry_c, operand[3]);
-  assign sum_e = sum_d ^ carry_d ^ operand[4];
-  assign carry_e = combine_carry(sum_d, carry_d, operand[4]);
-  assign total = sum_e + carry_e;
+  assign sum_c = base_e3 ^ operand[0] ^ operand[1];
+  assign carry_c = combine_carry(base_e3, operand[0], operand[1]);
+  assign total = sum_c + carry_c;
 
   assign residual = total[COMBINE_WIDTH-1:6];
 
diff -ru a/rtl/itic_output_queue.sv b/rtl/itic_output_queue.sv
--- a/rtl/itic_output_queue.sv
+++ b/rtl/itic_output_queue.sv
@@ -5,9 +5,9 @@
 (
   input  logic             clk,
   input  logic             rst,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic             scan_en,
   input  logic             clk_queue,
+  // verilator lint_off UNUSEDSIGNAL
   input  logic             port_close,
   input  logic             valid_e4,
   input  tag_t             tag_e4,
@@ -22,8 +22,8 @@
   output logic             queue_gate_en
 );
 
-  // A credit is spent at issue and comes back seven edges later (issue, E0 to E4, port load, credit flop),
-  // so seven credits keep one word a cycle. Eleven entries leave room for four more pipeline stages.
+  // A credit is spent at issue and comes back seven edges later (issue, E0 to E4, push, credit flop), so seven
+  // credits keep one word a cycle. Eleven entries leave room for four more pipeline stages.
   localparam int ENTRIES = 11;
 
   logic                     in_valid;
@@ -37,9 +37,17 @@
   logic [64:0]              stored;
   logic [64:0]              head;
   logic                     available;
-  logic                     port_open;
-  logic                     port_load;
+  logic                     push;
+  logic [64:0]              skid;
+  logic                     skid_valid;
+  (* keep *) logic [64:0]   next_word;
+  (* keep *) logic          next_valid;
+  (* keep *) logic [64:0]   held_word;
+  (* keep *) logic          held_valid;
   logic [3:0]               clipped;
+  logic [3:0]               clip_word;
+  logic                     clip_valid;
+  logic                     clip_last;
   logic [12:0]              clip_sum;
 
   // Saturate residuals to bytes
@@ -67,22 +75,41 @@
     end
   end
 
+  // Register the count of each word
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_valid <= 1'b0;
+    end else begin
+      clip_valid <= in_valid;
+    end
+  end
+
+  always_ff @(posedge clk_queue) begin
+    if (rst) begin
+      clip_word <= '0;
+      clip_last <= 1'b0;
+    end else if (in_valid) begin
+      clip_word <= clipped;
+      clip_last <= tag_e4.last;
+    end
+  end
+
   // Sum them over the segment
-  // The total of a segment is taken when its last word enters the queue, so the next segment can start its
+  // The total of a segment is taken when its last word's count is added, so the next segment can start its
   // own sum while the last words of this one still wait for the detector.
   always_ff @(posedge clk_queue) begin
     if (rst) begin
       clip_sum <= '0;
       clip_total <= '0;
-    end else if (in_valid & tag_e4.last) begin
+    end else if (clip_valid & clip_last) begin
       clip_sum <= '0;
-      clip_total <= clip_sum + 13'(clipped);
-    end else if (in_valid) begin
-      clip_sum <= clip_sum + 13'(clipped);
+      clip_total <= clip_sum + 13'(clip_word);
+    end else if (clip_valid) begin
+      clip_sum <= clip_sum + 13'(clip_word);
     end
   end
 
-  // Write every final-pass word, even one that goes straight on to the port
+  // Write every final-pass word, even one that is pushed on at once
   always_ff @(posedge clk_queue) begin
     if (rst) begin
       storage <= '0;
@@ -99,7 +126,7 @@
     end
   end
 
-  // Select the next word for the port
+  // Select the head word
   assign available = (count != '0) | in_valid;
   always_comb begin
     stored = '0;
@@ -112,14 +139,14 @@
 
   assign head = (count == '0) ? {tag_e4.last, in_data} : stored;
 
-  // Keep det_ready on enables only. It reaches the port register, the read side and the two pulse flops.
-  assign port_open = ~port_valid | det_ready;
-  assign port_load = port_open & available;
+  // Push the head into the output stage while the skid register is empty
+  // The push, the read side and the credit return see flops only, so det_ready stays off them.
+  assign push = available & ~skid_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       read_pointer <= '0;
-    end else if (port_load) begin
+    end else if (push) begin
       read_pointer <= (read_pointer == 4'(ENTRIES - 1)) ? '0 : read_pointer + 4'd1;
     end
   end
@@ -127,22 +154,58 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       count <= '0;
-    end else if (in_valid & ~port_load) begin
+    end else if (in_valid & ~push) begin
       count <= count + 4'd1;
-    end else if (~in_valid & port_load) begin
+    end else if (~in_valid & push) begin
       count <= count - 4'd1;
     end
   end
 
+  // Catch a push that the port may not take
+  logic skid_clock;
+  logic skid_enable;
+
+  assign skid_enable = (push & port_valid) | rst;
+
+  itic_clock_gate u_skid_gate (
+    .clk         (clk_queue),
+    .enable      (skid_enable),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clock)
+  );
+
+  always_ff @(posedge skid_clock) begin
+    if (rst) begin
+      skid <= '0;
+    end else begin
+      skid <= head;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      skid_valid <= 1'b0;
+    end else begin
+      skid_valid <= port_valid & ~det_ready & (skid_valid | push);
+    end
+  end
+
   // Load the port register
+  // det_ready only chooses between the next word and the held one, both of which come from flops. The two are
+  // kept as nets, because synthesis otherwise merges the port's empty state into det_ready's select.
   // Keep port_valid as a second copy of det_valid, so the output pin carries no internal load.
+  assign next_word = skid_valid ? skid : head;
+  assign next_valid = skid_valid | push;
+  assign held_word = port_valid ? {det_last, det_data} : next_word;
+  assign held_valid = port_valid | next_valid;
+
   always_ff @(posedge clk) begin
     if (port_close) begin
       det_valid <= 1'b0;
       port_valid <= 1'b0;
-    end else if (port_open) begin
-      det_valid <= available;
-      port_valid <= available;
+    end else begin
+      det_valid <= det_ready ? next_valid : held_valid;
+      port_valid <= det_ready ? next_valid : held_valid;
     end
   end
 
@@ -150,9 +213,8 @@
     if (rst) begin
       det_last <= 1'b0;
       det_data <= '0;
-    end else if (port_load) begin
-      det_last <= head[64];
-      det_data <= head[63:0];
+    end else begin
+      {det_last, det_data} <= det_ready ? next_word : held_word;
     end
   end
 
@@ -162,11 +224,11 @@
       credit_return <= 1'b0;
       seg_done <= 1'b0;
     end else begin
-      credit_return <= port_load;
+      credit_return <= push;
       seg_done <= port_valid & det_ready & det_last;
     end
   end
 
-  assign queue_gate_en = (count != '0) | in_valid;
+  assign queue_gate_en = (count != '0) | in_valid | skid_valid | clip_valid;
 
 endmodule
diff -ru a/rtl/itic_sample_buffer.sv b/rtl/itic_sample_buffer.sv
--- a/rtl/itic_sample_buffer.sv
+++ b/rtl/itic_sample_buffer.sv
@@ -16,6 +16,7 @@
   input  logic [8:0]  rd_word,
   input  tag_t        rd_tag,
   output logic        valid_e0,
+  output tag_t        tag_e0,
   output logic        valid_e1,
   output tag_t        tag_e1,
   output logic [63:0] smp_e1
@@ -23,7 +24,6 @@
 
   logic [3:0][63:0] read_data;
   logic [1:0]       select_e0;
-  tag_t             tag_e0;
   logic             capture_clock;
   logic             capture_enable;
 
diff -ru a/rtl/itic_window.sv b/rtl/itic_window.sv
--- a/rtl/itic_window.sv
+++ b/rtl/itic_window.sv
@@ -9,6 +9,7 @@
   input  logic                 rst,
   input  logic                 scan_en,
   input  logic                 clk_work,
+  input  tag_t                 tag_e0,
   input  logic                 valid_e1,
   input  tag_t                 tag_e1,
   input  logic [31:0]          nbr_e1,
@@ -74,7 +75,6 @@
     logic [HISTORY-1:0]    prefix;
     logic [HISTORY-1:0]    history_used;
     logic [HISTORY+15:0]   span;
-    logic [WINDOW-1:0]     aligned;
     logic [WINDOW-1:0]     window_e2;
     logic [WINDOW-1:0]     window_e3;
     logic [WINDOW-1:0]     window_e4;
@@ -95,12 +95,60 @@
     end
 
     assign span = {nbr_e1[16*k +: 16], history_used};
-    assign aligned = tag_e1.odd ? span[8 +: WINDOW] : span[0 +: WINDOW];
 
-    // Isolate a disabled neighbor
-    // Its tree-1 registers are gated, but the bit-select and carry-save logic in front of them would still follow
-    // the window. Holding its bits at zero keeps that logic still.
-    assign win_e1[k] = aligned & {WINDOW{tag_e1.nbr_en[k]}};
+    // Decode the alignment a stage ahead
+    // The selects come straight from flops, so that each window bit is one AND-OR in front of the tree-1 fan-out.
+    // Each select folds the neighbor enable in, which holds a disabled neighbor's bits at zero as well.
+    logic use_history;
+    logic use_prefix;
+    logic even_history;
+    logic even_prefix;
+    logic even_word;
+    logic odd_history;
+    logic odd_prefix;
+    logic odd_word;
+
+    assign use_history = ~tag_e0.first | (tag_e0.seg_first & ~tag_e0.sector);
+    assign use_prefix = tag_e0.first & ~tag_e0.seg_first;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        even_history <= 1'b0;
+        even_prefix <= 1'b0;
+        even_word <= 1'b0;
+        odd_history <= 1'b0;
+        odd_prefix <= 1'b0;
+        odd_word <= 1'b0;
+      end else begin
+        even_history <= tag_e0.nbr_en[k] & ~tag_e0.odd & use_history;
+        even_prefix <= tag_e0.nbr_en[k] & ~tag_e0.odd & use_prefix;
+        even_word <= tag_e0.nbr_en[k] & ~tag_e0.odd;
+        odd_history <= tag_e0.nbr_en[k] & tag_e0.odd & use_history;
+        odd_prefix <= tag_e0.nbr_en[k] & tag_e0.odd & use_prefix;
+        odd_word <= tag_e0.nbr_en[k] & tag_e0.odd;
+      end
+    end
+
+    // Align the window
+    // An even word takes span[b], an odd one span[b + 8].
+    for (genvar b = 0; b < WINDOW; b++) begin : g_bit
+      logic even_bit;
+      logic odd_bit;
+
+      if (b < HISTORY) begin : g_even_history
+        assign even_bit = (even_history & history[b]) | (even_prefix & prefix[b]);
+      end else begin : g_even_word
+        assign even_bit = even_word & nbr_e1[16 * k + b - HISTORY];
+      end
+
+      if (b + 8 < HISTORY) begin : g_odd_history
+        assign odd_bit = (odd_history & history[b + 8]) | (odd_prefix & prefix[b + 8]);
+      end else begin : g_odd_word
+        assign odd_bit = odd_word & nbr_e1[16 * k + b + 8 - HISTORY];
+      end
+
+      assign win_e1[k][b] = even_bit | odd_bit;
+    end
 
     // Clear the tails on reset, so the first segment after it reads zeros before its first bit
     always_ff @(posedge history_clock) begin
