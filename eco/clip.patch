diff --git a/model/itic_model_pkg.sv b/model/itic_model_pkg.sv
index bc4a3a8..0edda10 100644
--- a/model/itic_model_pkg.sv
+++ b/model/itic_model_pkg.sv
@@ -28,6 +28,9 @@ package itic_model_pkg;
   int coef_high;
   int coef_low;
 
+  // Count the clipped output samples of the last segment run
+  int clip_count;
+
   bit bits [2][SEG_SAMPLES + BIT_OFFSET];
 
   function automatic int saturate(longint value, int width);
@@ -115,6 +118,7 @@ package itic_model_pkg;
     int output_value;
 
     load_bits(sector);
+    clip_count = 0;
 
     for (int pass = 0; pass < passes; pass++) begin
       bit final_pass;
@@ -130,6 +134,8 @@ package itic_model_pkg;
             output_high++;
           if (residual < -128)
             output_low++;
+          if (residual > 127 || residual < -128)
+            clip_count++;
           output_value = saturate(residual, 8);
           out_word[n / 8][8 * (n % 8) +: 8] = output_value[7:0];
         end else begin
diff --git a/rtl/itic.sv b/rtl/itic.sv
index 3d60b02..2de5318 100644
--- a/rtl/itic.sv
+++ b/rtl/itic.sv
@@ -134,6 +134,7 @@ module itic
   logic                 upd_busy;
   logic                 credit_return;
   logic                 seg_done;
+  logic [12:0]          clip_total;
   logic                 fill_gate_en;
   logic                 coef_gate_en;
   logic [1:0]           corr_gate_en;
@@ -240,6 +241,7 @@ module itic
     .busy         (busy),
     .slot_loaded  (smp_full & nbr_full),
     .seg_done     (seg_done),
+    .clip_total   (clip_total),
     .ctrl_enable  (ctrl_enable),
     .ctrl_passes  (ctrl_passes),
     .ctrl_nbr_en  (ctrl_nbr_en),
@@ -439,6 +441,7 @@ module itic
     .det_data      (det_data),
     .credit_return (credit_return),
     .seg_done      (seg_done),
+    .clip_total    (clip_total),
     .queue_gate_en (queue_gate_en)
   );
 
diff --git a/rtl/itic_output_queue.sv b/rtl/itic_output_queue.sv
index d9cc861..c20dda1 100644
--- a/rtl/itic_output_queue.sv
+++ b/rtl/itic_output_queue.sv
@@ -18,6 +18,7 @@ module itic_output_queue
   output logic [63:0]      det_data,
   output logic             credit_return,
   output logic             seg_done,
+  output logic [12:0]      clip_total,
   output logic             queue_gate_en
 );
 
@@ -38,6 +39,8 @@ module itic_output_queue
   logic                     available;
   logic                     port_open;
   logic                     port_load;
+  logic [3:0]               clipped;
+  logic [12:0]              clip_sum;
 
   // Saturate residuals to bytes
   assign in_valid = valid_e4 & tag_e4.final_pass;
@@ -54,6 +57,31 @@ module itic_output_queue
     end
   end
 
+  // Count the clipped samples of a word
+  always_comb begin
+    clipped = '0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (($signed(r_e4[lane]) > 10'sd127) | ($signed(r_e4[lane]) < -10'sd128)) begin
+        clipped = clipped + 4'd1;
+      end
+    end
+  end
+
+  // Sum them over the segment
+  // The total of a segment is taken when its last word enters the queue, so the next segment can start its
+  // own sum while the last words of this one still wait for the detector.
+  always_ff @(posedge clk_queue) begin
+    if (rst) begin
+      clip_sum <= '0;
+      clip_total <= '0;
+    end else if (in_valid & tag_e4.last) begin
+      clip_sum <= '0;
+      clip_total <= clip_sum + 13'(clipped);
+    end else if (in_valid) begin
+      clip_sum <= clip_sum + 13'(clipped);
+    end
+  end
+
   // Write every final-pass word, even one that goes straight on to the port
   always_ff @(posedge clk_queue) begin
     if (rst) begin
diff --git a/rtl/itic_regfile.sv b/rtl/itic_regfile.sv
index 4e6b9fd..052053f 100644
--- a/rtl/itic_regfile.sv
+++ b/rtl/itic_regfile.sv
@@ -19,6 +19,7 @@ module itic_regfile #(
   input  logic        busy,
   input  logic [1:0]  slot_loaded,
   input  logic        seg_done,
+  input  logic [12:0] clip_total,
   output logic        ctrl_enable,
   output logic [1:0]  ctrl_passes,
   output logic [1:0]  ctrl_nbr_en,
@@ -36,15 +37,18 @@ module itic_regfile #(
   localparam logic [9:0] IRQ_ADDRESS = 10'h002;
   localparam logic [9:0] SECTOR_ADDRESS = 10'h003;
   localparam logic [9:0] TAPS_ADDRESS = 10'h004;
+  localparam logic [9:0] CLIP_ADDRESS = 10'h005;
 
   logic        irq_pending;
   logic        irq_enable;
   logic [7:0]  seg_count;
+  logic [12:0] clip_count;
   logic        select_ctrl;
   logic        select_status;
   logic        select_irq;
   logic        select_sector;
   logic        select_taps;
+  logic        select_clip;
   logic        select_coef;
   logic        coef_in_range;
   logic        shift_legal;
@@ -58,6 +62,7 @@ module itic_regfile #(
   assign select_irq = (cmd_address == IRQ_ADDRESS);
   assign select_sector = (cmd_address == SECTOR_ADDRESS);
   assign select_taps = (cmd_address == TAPS_ADDRESS);
+  assign select_clip = (cmd_address == CLIP_ADDRESS);
   assign select_coef = (cmd_address[9:6] == 4'b0001);
   assign coef_in_range = ({1'b0, cmd_address[4:0]} < 6'(TAPS));
   assign shift_legal = (cmd_wdata[11:8] >= 4'd10) & (cmd_wdata[11:8] <= 4'd14);
@@ -70,7 +75,7 @@ module itic_regfile #(
     end else if (select_ctrl) begin
       error = cmd_write & ~shift_legal;
     end else begin
-      error = ~(select_status | select_irq | select_sector | select_taps);
+      error = ~(select_status | select_irq | select_sector | select_taps | select_clip);
     end
   end
 
@@ -98,6 +103,8 @@ module itic_regfile #(
         read_value[0] = sector_start;
       end else if (select_taps) begin
         read_value[4:0] = 5'(TAPS);
+      end else if (select_clip) begin
+        read_value[12:0] = clip_count;
       end else begin
         read_value = {{20{coef_rdata[11]}}, coef_rdata};
       end
@@ -184,4 +191,14 @@ module itic_regfile #(
     end
   end
 
+
+  // Hold the clipped count of the last finished segment
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_count <= '0;
+    end else if (seg_done) begin
+      clip_count <= clip_total;
+    end
+  end
+
 endmodule
diff --git a/tb/itic_bench_probe.sv b/tb/itic_bench_probe.sv
index 20d45fd..4e79bf3 100644
--- a/tb/itic_bench_probe.sv
+++ b/tb/itic_bench_probe.sv
@@ -11,7 +11,8 @@ package itic_bench_probe;
     ACCESS_CTRL_WRITE,
     ACCESS_SECTOR_WRITE,
     ACCESS_IRQ_READ,
-    ACCESS_PENDING_CLEAR
+    ACCESS_PENDING_CLEAR,
+    ACCESS_CLIP_READ
   } access_t;
 
   // Tree-1 clock gates
@@ -23,8 +24,8 @@ package itic_bench_probe;
 
   // Same-cycle covers
   bit     covers_bound = 1'b0;
-  int     take_hits [8] = '{default: 0};
-  int     done_hits [8] = '{default: 0};
+  int     take_hits [9] = '{default: 0};
+  int     done_hits [9] = '{default: 0};
   longint access_cycle = -1;
   longint take_cycle = -1;
   longint done_cycle = -1;
diff --git a/tb/itic_register_cover.sv b/tb/itic_register_cover.sv
index b7149e0..bfbc9a5 100644
--- a/tb/itic_register_cover.sv
+++ b/tb/itic_register_cover.sv
@@ -37,6 +37,8 @@ module itic_register_cover (
       kind = ACCESS_PENDING_CLEAR;
     else if (offset == 12'h00C && cmd_write)
       kind = ACCESS_SECTOR_WRITE;
+    else if (offset == 12'h014 && !cmd_write)
+      kind = ACCESS_CLIP_READ;
   end
 
   // Count accesses in the cycle of a take or of a segment end
diff --git a/tb/itic_tb.sv b/tb/itic_tb.sv
index 3adbf0e..7e0a76f 100644
--- a/tb/itic_tb.sv
+++ b/tb/itic_tb.sv
@@ -13,6 +13,7 @@ module itic_tb;
   localparam bit [11:0] ADDR_IRQ = 12'h008;
   localparam bit [11:0] ADDR_SECTOR = 12'h00C;
   localparam bit [11:0] ADDR_TAPS = 12'h010;
+  localparam bit [11:0] ADDR_CLIP = 12'h014;
   localparam bit [31:0] CTRL_RESET = 32'h0000_0C30;
   localparam int PCLK_HALF_PS = 2500;
   localparam int RESET_PS = 20000;
@@ -261,29 +262,48 @@ module itic_tb;
   end
 
   // Drive APB accesses
+  // The inputs change and the outputs are sampled at the falling pclk edge. Driven at the rising edge that
+  // samples them, PENABLE was seen one pclk earlier by one simulator than by another.
 
   bit apb_abort_on_reset = 1'b1;
+  bit apb_busy = 1'b0;
+  bit clip_wants_bus = 1'b0;
+  longint apb_start_ps = 0;
+  longint apb_done_ps = 0;
 
   task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
-                            output bit [31:0] rdata, output bit error, output bit completed);
+                            output bit [31:0] rdata, output bit error, output bit completed,
+                            input bit background = 1'b0);
     int waited;
     completed = 1'b0;
     rdata = '0;
     error = 1'b0;
+
+    // Wait for the bus, which a pending CLIP check takes first
+    while (apb_busy || (clip_wants_bus && !background))
+      @(negedge pclk);
+    apb_busy = 1'b1;
+
+    // Set up half a cycle after the next rising edge
     @(posedge pclk);
-    apb_psel <= 1'b1;
-    apb_penable <= 1'b0;
-    apb_pwrite <= write;
-    apb_paddr <= address;
-    apb_pwdata <= wdata;
-    @(posedge pclk);
-    apb_penable <= 1'b1;
+    @(negedge pclk);
+    apb_start_ps = $time;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = wdata;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+
+    // Wait for PREADY as the next rising edge will see it
     waited = 0;
     forever begin
-      @(posedge pclk);
+      @(negedge pclk);
       if (!presetn && apb_abort_on_reset) begin
-        apb_psel <= 1'b0;
-        apb_penable <= 1'b0;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_busy = 1'b0;
         return;
       end
       if (apb_pready === 1'b1)
@@ -293,8 +313,9 @@ module itic_tb;
       waited++;
       if (waited > 600) begin
         fail($sformatf("APB access to 0x%03h never completed", address));
-        apb_psel <= 1'b0;
-        apb_penable <= 1'b0;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_busy = 1'b0;
         return;
       end
     end
@@ -305,8 +326,14 @@ module itic_tb;
       fail($sformatf("apb_pslverr unknown at 0x%03h", address));
     if (!write && !apb_pslverr && $isunknown(apb_prdata))
       fail($sformatf("apb_prdata unknown at 0x%03h", address));
-    apb_psel <= 1'b0;
-    apb_penable <= 1'b0;
+
+    // Complete at the rising edge and release the bus half a cycle later
+    @(posedge pclk);
+    apb_done_ps = $time;
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_busy = 1'b0;
   endtask
 
   task automatic reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
@@ -411,6 +438,7 @@ module itic_tb;
   bit seg_read_done [MAX_SEGS];
   bit seg_out_done [MAX_SEGS];
   bit seg_modelled [MAX_SEGS];
+  int seg_clip [MAX_SEGS];
   longint seg_first_read [MAX_SEGS];
   longint seg_final_read [MAX_SEGS];
   longint seg_last_read [MAX_SEGS];
@@ -423,7 +451,8 @@ module itic_tb;
     DATA_CHANNEL,
     DATA_HIGH,
     DATA_LOW,
-    DATA_SMALL
+    DATA_SMALL,
+    DATA_EDGE
   } data_kind_t;
 
   typedef enum int {
@@ -474,6 +503,14 @@ module itic_tb;
         DATA_HIGH: level = 127 - rand_range(0, 0, 3);
         DATA_LOW: level = -128 + rand_range(0, 0, 3);
         DATA_SMALL: level = rand_range(0, -6, 6);
+        DATA_EDGE: begin
+          case (rand_range(0, 0, 3))
+            0: level = 127;
+            1: level = 126;
+            2: level = -128;
+            default: level = -127;
+          endcase
+        end
         DATA_CHANNEL: begin
           level = chance(0, 50) ? 40 : -40;
           for (int k = 0; k < 2; k++) begin
@@ -745,6 +782,7 @@ module itic_tb;
         if (word == SEG_WORDS - 1) begin
           seg_out_done[slot(id)] = 1'b1;
           pending_next = 1'b1;
+          clip_change(seg_clip[slot(id)], id, $time + clk_period_ps);
           segments_done++;
         end
       end
@@ -762,6 +800,162 @@ module itic_tb;
     det_ready <= !det_hold && det_grant != 0 && chance(3, det_rate);
   end
 
+  // Check CLIP after every segment
+
+  // Keep each count that CLIP has held, with the segment (-1 for a reset) and the time it was loaded
+  int clip_value [$];
+  int clip_segment [$];
+  longint clip_from_ps [$];
+  bit clip_read [$];
+  int clip_tries [$];
+  int clip_pause_depth = 0;
+  bit clip_reader_busy = 1'b0;
+  bit clip_reset_noted = 1'b0;
+  longint rst_fall_ps = -1;
+  longint rst_rise_ps = -1;
+
+  function automatic void clip_change(int value, int id, longint from_ps);
+    clip_value.push_back(value);
+    clip_segment.push_back(id);
+    clip_from_ps.push_back(from_ps);
+    clip_read.push_back(1'b0);
+    clip_tries.push_back(0);
+  endfunction
+
+  // Note the reset value at the edge from which the clk logic is in reset
+  always @(posedge clk) begin
+    if (clk_sync[2] && !clip_reset_noted)
+      clip_change(0, -1, $time);
+    clip_reset_noted = clk_sync[2];
+  end
+
+  always @(rst_n) begin
+    if (rst_n === 1'b0)
+      rst_fall_ps = $time;
+    else
+      rst_rise_ps = $time;
+  end
+
+  function automatic int clip_held();
+    if (clip_value.size() == 0)
+      return 0;
+    return clip_value[$];
+  endfunction
+
+  function automatic int clip_before();
+    if (clip_value.size() < 2)
+      return 0;
+    return clip_value[clip_value.size() - 2];
+  endfunction
+
+  // Judge a read by the counts that CLIP held while the access was open
+  function automatic void clip_judge(bit [31:0] data, bit error, longint start_ps, longint done_ps, string where);
+    bit matched;
+    bit reset_near;
+    longint until_ps;
+    string held;
+    reset_near = rst_fall_ps >= 0 && rst_fall_ps <= done_ps
+                 && (rst_n !== 1'b1 || rst_rise_ps + 8 * PCLK_HALF_PS >= start_ps);
+    if (error) begin
+      if (!reset_near)
+        fail($sformatf("%s: CLIP read refused with PSLVERR", where));
+      return;
+    end
+    matched = 1'b0;
+    held = "";
+    for (int i = 0; i < clip_value.size(); i++) begin
+      until_ps = (i + 1 < clip_value.size()) ? clip_from_ps[i + 1] : done_ps;
+      if (clip_from_ps[i] <= done_ps && until_ps >= start_ps) begin
+        held = {held, $sformatf(" %0d", clip_value[i])};
+        if (data === 32'(clip_value[i])) begin
+          matched = 1'b1;
+          clip_read[i] = 1'b1;
+        end
+      end
+    end
+    if (!matched)
+      fail($sformatf("%s: CLIP reads 0x%08h, but held%s during the access", where, data, held));
+  endfunction
+
+  task automatic check_clip(string where);
+    bit [31:0] data;
+    bit error;
+    bit completed;
+    apb_access(1'b0, ADDR_CLIP, 32'h0, data, error, completed);
+    if (!completed)
+      fail($sformatf("%s: CLIP read never completed", where));
+    else
+      clip_judge(data, error, apb_start_ps, apb_done_ps, where);
+  endtask
+
+  // Read each new count once, ahead of the main sequence, unless a timed part has paused the reads
+  function automatic bit clip_due();
+    if (clip_value.size() == 0)
+      return 1'b0;
+    return clip_segment[$] >= 0 && !clip_read[$] && clip_tries[$] < 3;
+  endfunction
+
+  initial begin
+    bit [31:0] data;
+    bit error;
+    bit completed;
+    int index;
+    forever begin
+      @(negedge pclk);
+      clip_wants_bus = clip_pause_depth == 0 && clip_due();
+      if (clip_wants_bus && !apb_busy) begin
+        clip_reader_busy = 1'b1;
+        index = clip_value.size() - 1;
+        clip_tries[index]++;
+        apb_access(1'b0, ADDR_CLIP, 32'h0, data, error, completed, 1'b1);
+        if (completed)
+          clip_judge(data, error, apb_start_ps, apb_done_ps, $sformatf("segment %0d", clip_segment[index]));
+        clip_reader_busy = 1'b0;
+      end
+    end
+  end
+
+  task automatic clip_pause();
+    clip_pause_depth++;
+    clip_wants_bus = 1'b0;
+    while (clip_reader_busy)
+      @(negedge pclk);
+  endtask
+
+  function automatic void clip_resume();
+    if (clip_pause_depth > 0)
+      clip_pause_depth--;
+  endfunction
+
+  // Require a read of every count that CLIP held until the next segment, and let the last one be read
+  task automatic report_clip();
+    int segments;
+    int read;
+    int cleared;
+    int waited;
+    clip_pause_depth = 0;
+    waited = 0;
+    while (clip_due() && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    segments = 0;
+    read = 0;
+    cleared = 0;
+    for (int i = 0; i < clip_value.size(); i++) begin
+      if (clip_segment[i] < 0)
+        continue;
+      segments++;
+      if (clip_read[i])
+        read++;
+      else if (i + 1 < clip_value.size() && clip_segment[i + 1] < 0)
+        cleared++;
+      else
+        fail($sformatf("segment %0d: CLIP was not read while it held the count %0d", clip_segment[i], clip_value[i]));
+    end
+    note($sformatf("CLIP read after %0d of %0d segments, %0d cleared by rst_n before a read", read, segments, cleared));
+  endtask
+
   // Release segments to the block and the model
 
   // Write CTRL and SECTOR only after the previous segment was taken, and hold this segment's last words
@@ -815,6 +1009,7 @@ module itic_tb;
       expect_tag.push_back(id * SEG_WORDS + w);
     end
     read_order.push_back(id);
+    seg_clip[s] = itic_model_pkg::clip_count;
     seg_modelled[s] = 1'b1;
   endtask
 
@@ -1005,6 +1200,20 @@ module itic_tb;
     update = 2047 + floor_div(-4096 * residual + 512, 1024);
     model_expect(itic_model_pkg::coef[1][0] == update, "opposite neighbor moves down", passed);
 
+    // Count clipping at the byte limits: h[0][0] = 64 moves each sample one LSB against its bit
+    model_reset(taps_value);
+    itic_model_pkg::coef[0][0] = 64;
+    for (int m = 0; m < NBR_WORDS; m++)
+      neighbor_word[m] = 32'h0000_AAAA;
+    for (int w = 0; w < SEG_WORDS; w++)
+      sample_word[w] = 64'h0000_7F80_817E_807F;
+    model_run_segment(1, 2'b01, 12, 1'b1);
+    model_expect(out_word[5] == 64'hFF01_7E81_807F_807F, "residuals 128 and -129 saturate, 127 and -128 pass",
+                 passed);
+    model_expect(itic_model_pkg::clip_count == 2 * SEG_WORDS, "only 128 and -129 count as clipped", passed);
+    model_run_segment(2, 2'b00, 12, 1'b1);
+    model_expect(itic_model_pkg::clip_count == 0, "the count restarts, and bytes alone never clip", passed);
+
     // Round the update shift at SHIFT 14
     model_expect(round_shift(8192, 14) == 1, "+0.5 rounds up", passed);
     model_expect(round_shift(8191, 14) == 0, "just under +0.5 rounds down", passed);
@@ -1037,6 +1246,7 @@ module itic_tb;
     reg_check(ADDR_IRQ, 32'h0);
     reg_check(ADDR_SECTOR, 32'h1);
     reg_check(ADDR_TAPS, 32'(dut_taps));
+    reg_check(ADDR_CLIP, 32'h0);
     for (int k = 0; k < 2; k++)
       for (int j = 0; j < dut_taps; j++)
         reg_check(coef_address(k, j), 32'h0);
@@ -1048,6 +1258,7 @@ module itic_tb;
 
   task automatic pulse_reset(bit clk_side, bit pclk_side, int length_ps = RESET_PS, bit refill = 1'b0);
     longint start;
+    clip_pause();
     step_off_edges();
     start = $time;
     if (clk_side)
@@ -1066,6 +1277,7 @@ module itic_tb;
       rst_n = 1'b1;
     if (pclk_side)
       presetn = 1'b1;
+    clip_resume();
   endtask
 
   // Read right after a reset ends, then wait until the bridge answers
@@ -1073,6 +1285,7 @@ module itic_tb;
     bit [31:0] data;
     bit error;
     bit completed;
+    clip_pause();
     apb_access(1'b0, ADDR_CTRL, 32'h0, data, error, completed);
     if (!completed)
       fail("APB access in the first cycle after reset never completed");
@@ -1081,6 +1294,7 @@ module itic_tb;
     else if (!error && data !== ctrl_shadow)
       fail($sformatf("CTRL read after reset gave 0x%08h, expected 0x%08h", data, ctrl_shadow));
     wait_apb_alive();
+    clip_resume();
   endtask
 
   task automatic read_taps();
@@ -1371,6 +1585,159 @@ module itic_tb;
     check_coefs("after back-to-back segments");
   endtask
 
+  // Count clipped samples
+
+  // Require the model's count in a range, so that each case reaches what it is meant to
+  function automatic void expect_clip_range(int id, int low, int high, string what);
+    int count;
+    count = seg_clip[slot(id)];
+    note($sformatf("clip: segment %0d, %s: %0d samples clipped", id, what, count));
+    if (count < low || count > high)
+      fail($sformatf("clip: segment %0d, %s, clips %0d samples, expected %0d to %0d", id, what, count, low, high));
+  endfunction
+
+  function automatic int tag_position(int id);
+    foreach (expect_tag[i])
+      if (expect_tag[i] == id * SEG_WORDS + SEG_WORDS - 1)
+        return i;
+    return -1;
+  endfunction
+
+  // Hold a segment's last word at the port until the next segment's final pass has run for a while
+  // The next segment's first words then pass the byte saturation before the last word is accepted.
+  task automatic hold_segment_end(int id, int next, int extra, int after);
+    int position;
+    @(negedge clk);
+    position = tag_position(id);
+    if (position < 0) begin
+      fail($sformatf("clip: the last word of segment %0d left before it could be held", id));
+      return;
+    end
+    det_grant = position;
+    while (seg_final_read[slot(next)] < 0 || !seg_taken[slot(next)])
+      @(posedge clk);
+    wait_clk(extra);
+    if (seg_out_done[slot(id)])
+      fail($sformatf("clip: the last word of segment %0d was not held", id));
+    note($sformatf("clip: segment %0d's last word released %0d cycles into segment %0d's final pass", id, extra, next));
+
+    // Release the last word alone, then stall the first words of the next segment
+    @(negedge clk);
+    det_grant = 1;
+    while (!seg_out_done[slot(id)])
+      @(posedge clk);
+    wait_clk(after);
+    @(negedge clk);
+    det_grant = -1;
+  endtask
+
+  // Start a segment and reset in the middle of it, or while its last word waits at the port
+  task automatic reset_in_segment(int passes, int delay, bit both, bit hold_last);
+    int id;
+    bit_pattern = BITS_ONE;
+    set_all_coefs(2047);
+    id = new_segment(DATA_RANDOM, passes, 2'b11, 14, 1'b0);
+    release_segment(id);
+    while (!seg_taken[slot(id)])
+      @(posedge clk);
+    if (hold_last) begin
+      @(negedge clk);
+      det_grant = tag_position(id);
+      while (!(det_grant == 0 && det_valid === 1'b1))
+        @(posedge clk);
+    end
+    wait_clk(delay);
+    if (clip_held() == 0)
+      fail("clip: CLIP holds 0 before the reset, so its clear would not show");
+    note($sformatf("clip: rst_n %0d cycles after the take of segment %0d (%0d passes, last word held %0d), presetn %0d",
+                   delay, id, passes, hold_last, both));
+    pulse_reset(1'b1, both);
+    det_grant = -1;
+    access_after_reset();
+    reg_check(ADDR_CLIP, 32'h0);
+    check_reset_values("clip");
+
+    // Count the next segment from zero
+    set_all_coefs(2047);
+    id = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
+    release_segment(id);
+    wait_idle("segment after a reset");
+    expect_clip_range(id, 3900, 4095, "first after reset");
+    check_clip("after the segment that follows a reset");
+  endtask
+
+  task automatic test_clip();
+    int first;
+    int kinds [6] = '{DATA_HIGH, DATA_SMALL, DATA_RANDOM, DATA_LOW, DATA_CHANNEL, DATA_EDGE};
+    int passes [6] = '{1, 2, 1, 3, 1, 2};
+    int extras [5] = '{0, 40, 3, 120, 11};
+    int afters [5] = '{0, 25, 1, 90, 6};
+
+    note("clip: every sample low, none, every sample high");
+    bit_pattern = BITS_ONE;
+    set_all_coefs(2047);
+    run_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b1);
+    expect_clip_range(seg_created - 1, 3900, 4095, "sector start");
+    run_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
+    expect_clip_range(seg_created - 1, SEG_SAMPLES, SEG_SAMPLES, "every sample low");
+    bit_pattern = BITS_RANDOM;
+    set_all_coefs(0);
+    run_segment(DATA_RANDOM, 1, 2'b11, 12);
+    expect_clip_range(seg_created - 1, 0, 0, "no estimate");
+    bit_pattern = BITS_ONE;
+    set_all_coefs(-2048);
+    run_segment(DATA_RANDOM, 1, 2'b11, 12);
+    expect_clip_range(seg_created - 1, 3900, 4095, "after random history");
+    run_segment(DATA_RANDOM, 1, 2'b11, 12);
+    expect_clip_range(seg_created - 1, SEG_SAMPLES, SEG_SAMPLES, "every sample high");
+
+    note("clip: residuals of 127, 128, -128 and -129");
+    bit_pattern = BITS_RANDOM;
+    set_all_coefs(0);
+    write_coef(0, 0, 64);
+    run_segment(DATA_EDGE, 1, 2'b01, 12);
+    expect_clip_range(seg_created - 1, 800, 1250, "byte limits");
+    write_coef(0, 0, 0);
+    write_coef(1, 0, 64);
+    run_segment(DATA_EDGE, 1, 2'b11, 12);
+    expect_clip_range(seg_created - 1, 800, 1250, "byte limits, neighbor 1");
+
+    note("clip: every residual clips in the first pass, part of them in the final pass");
+    bit_pattern = BITS_ONE;
+    set_all_coefs(-2048);
+    run_segment(DATA_SMALL, 2, 2'b11, 10);
+    expect_clip_range(seg_created - 1, 0, 3900, "final pass after a large update");
+    check_coefs("after the large update");
+
+    note("clip: back-to-back segments, detector stalled across each segment end");
+    bit_pattern = BITS_RANDOM;
+    random_coefs(700, 2 * dut_taps);
+    first = seg_created;
+    fork
+      for (int i = 0; i < 6; i++)
+        send_segment(data_kind_t'(kinds[i]), passes[i], 2'b11, 12);
+      for (int i = 0; i < 5; i++) begin
+        while (!(seg_created > first + i + 1 && seg_taken[slot(first + i)]))
+          @(posedge clk);
+        hold_segment_end(first + i, first + i + 1, extras[i], afters[i]);
+      end
+    join
+    wait_idle("back-to-back clip counts", 60000);
+    for (int i = 0; i < 6; i++) begin
+      expect_clip_range(first + i, 0, SEG_SAMPLES, "back to back");
+      if (i > 0 && seg_clip[slot(first + i)] == seg_clip[slot(first + i - 1)])
+        fail($sformatf("clip: segments %0d and %0d clip equally, so a late load would pass", first + i - 1, first + i));
+    end
+    check_coefs("after the back-to-back segments");
+
+    note("clip: rst_n in a final pass, at a held last word, and in a first pass");
+    reset_in_segment(1, 300, 1'b0, 1'b0);
+    reset_in_segment(1, 20, 1'b1, 1'b1);
+    reset_in_segment(2, 200, 1'b0, 1'b0);
+    check_coefs("end of clip run");
+    check_status_idle("end of clip run");
+  endtask
+
   // Exercise registers and errors
 
   // Read IRQ or STATUS while the block changes it
@@ -1416,7 +1783,7 @@ module itic_tb;
     fork
       begin
         reg_read(address, data);
-        done_ps = $time;
+        done_ps = apb_done_ps;
       end
       begin
         wait (apb_psel === 1'b1);
@@ -1446,6 +1813,7 @@ module itic_tb;
     det_grant = -1;
     wait_idle("read across a change");
     reg_check(address, new_value);
+    check_clip("read across a change");
   endtask
 
   task automatic test_read_timing();
@@ -1457,11 +1825,12 @@ module itic_tb;
     int access_ps;
     bit in_window;
 
-    // Time a plain read
+    // Time a plain read, with no CLIP read in between
+    clip_pause();
     fork
       begin
         reg_read(ADDR_TAPS, data);
-        done_ps = $time;
+        done_ps = apb_done_ps;
       end
       begin
         wait (apb_psel === 1'b1);
@@ -1479,6 +1848,7 @@ module itic_tb;
     if (landed[0] == 0 || landed[1] == 0)
       fail($sformatf("reads across a change: %0d IRQ and %0d STATUS changes fell inside the window, need one each",
                      landed[0], landed[1]));
+    clip_resume();
   endtask
 
   task automatic test_apb();
@@ -1495,8 +1865,10 @@ module itic_tb;
     note("read-only registers ignore writes");
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_TAPS, 32'hFFFF_FFFF);
+    reg_write(ADDR_CLIP, 32'hFFFF_FFFF);
     reg_check(ADDR_STATUS, 32'h0);
     reg_check(ADDR_TAPS, 32'(dut_taps));
+    reg_check(ADDR_CLIP, 32'h0);
 
     note("CTRL fields, reserved bits and PADDR[1:0]");
     write_ctrl(ctrl_value(1'b0, 3, 2'b10, 13));
@@ -1534,7 +1906,7 @@ module itic_tb;
     check_coefs("coefficient readback while idle");
 
     note("unmapped offsets and coefficients past TAPS");
-    unmapped = '{12'h014, 12'h018, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h3FC, 12'h7F0, 12'hFFC};
+    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h3FC, 12'h7F0, 12'hFFC};
     for (int j = dut_taps; j < 32; j++) begin
       unmapped.push_back(coef_address(0, j));
       unmapped.push_back(coef_address(1, j));
@@ -1546,8 +1918,13 @@ module itic_tb;
     reg_check(ADDR_CTRL, ctrl_shadow);
     reg_check(ADDR_IRQ, 32'h0);
     reg_check(ADDR_SECTOR, 32'h1);
+    reg_check(ADDR_CLIP, 32'h0);
     check_coefs("after unmapped writes");
 
+    note("CLIP at 0x014 answers without an error and ignores writes");
+    reg_write(ADDR_CLIP | 12'h3, 32'hFFFF_FFFF);
+    reg_check(ADDR_CLIP | 12'h2, 32'h0);
+
     note("SECTOR arm and disarm");
     reg_write(ADDR_SECTOR, 32'hFFFF_FFFE);
     reg_check(ADDR_SECTOR, 32'h0);
@@ -1580,6 +1957,13 @@ module itic_tb;
     random_coefs(1000, 6);
     check_coefs("between segments");
 
+    note("CLIP holds its count through writes of ones and zeros");
+    reg_write(ADDR_CLIP, 32'hFFFF_FFFF);
+    check_clip("CLIP after a write of ones");
+    reg_write(ADDR_CLIP, 32'h0000_0000);
+    check_clip("CLIP after a write of zeros");
+    reg_check(ADDR_CLIP | 12'h1, 32'(clip_held()));
+
     note("COEF access while a segment is in progress");
     id = new_segment(DATA_CHANNEL, 3, 2'b11, 12, 1'b0);
     release_segment(id);
@@ -1831,6 +2215,8 @@ module itic_tb;
     int apb_clk_cycles;
     int apb_pclk_cycles;
 
+    // Keep CLIP reads out of the timed resets, which clear the counts anyway
+    clip_pause();
     check_port_timing();
 
     note("clk reset at each cycle offset of a transfer on each data port");
@@ -1839,6 +2225,7 @@ module itic_tb;
         reset_at_transfer(port, offset, 1'b0);
     reset_at_transfer(2, 1, 1'b1);
     reset_at_transfer(0, 2, 1'b1);
+    clip_resume();
 
     note("recovery: a full segment after the last reset");
     wait_idle("after data-port resets");
@@ -1847,6 +2234,7 @@ module itic_tb;
     check_coefs("after data-port resets");
 
     note("measure one APB write");
+    clip_pause();
     start = cycle;
     apb_pclk_cycles = int'(pcycle);
     write_coef(0, 3, 77);
@@ -1865,6 +2253,7 @@ module itic_tb;
     note("both resets at every pclk cycle of an APB write");
     for (int offset = 0; offset <= apb_pclk_cycles + 1; offset++)
       reset_in_apb(1'b1, 1'b1, offset, 1'b1);
+    clip_resume();
 
     note("pclk reset during a segment leaves the data path alone");
     random_coefs(400, 2 * dut_taps);
@@ -1929,6 +2318,7 @@ module itic_tb;
   localparam int SCAN_LIMIT = 24;
 
   access_t take_cases [4] = '{ACCESS_COEF_READ, ACCESS_COEF_WRITE, ACCESS_CTRL_WRITE, ACCESS_SECTOR_WRITE};
+  access_t end_cases [2] = '{ACCESS_PENDING_CLEAR, ACCESS_CLIP_READ};
 
   // Run each case's access that meets the event last, so that the state it leaves reaches the next take
   int case_steps [3] = '{1, -1, 0};
@@ -1947,7 +2337,7 @@ module itic_tb;
   int coef_check_j = 0;
 
   function automatic int plan_cases(int event_kind);
-    return (event_kind == EVENT_TAKE) ? 3 * 4 : 3;
+    return (event_kind == EVENT_TAKE) ? 3 * 4 : 3 * 2;
   endfunction
 
   function automatic string event_name(int event_kind);
@@ -1963,6 +2353,7 @@ module itic_tb;
       ACCESS_SECTOR_WRITE: return "SECTOR write";
       ACCESS_IRQ_READ: return "IRQ read";
       ACCESS_PENDING_CLEAR: return "PENDING clear";
+      ACCESS_CLIP_READ: return "CLIP read";
       default: return "no access";
     endcase
   endfunction
@@ -1979,7 +2370,7 @@ module itic_tb;
       offset = plan_offset[event_kind];
     end else begin
       index = plan_step[event_kind] - 1;
-      kind = (event_kind == EVENT_TAKE) ? take_cases[index / 3] : ACCESS_PENDING_CLEAR;
+      kind = (event_kind == EVENT_TAKE) ? take_cases[index / 3] : end_cases[index / 3];
       offset = plan_boundary[event_kind] + case_steps[index % 3];
     end
   endfunction
@@ -2098,9 +2489,16 @@ module itic_tb;
     bit error;
     bit late;
     bit pending;
+    int old_count;
+    int new_count;
+    bit [31:0] expected;
     plan_next(EVENT_END, kind, offset);
+    old_count = clip_held();
+    new_count = seg_clip[slot(id)];
     if (kind == ACCESS_OTHER)
       det_grant = 1;
+    else if (kind == ACCESS_CLIP_READ)
+      timed_access(EVENT_END, kind, ADDR_CLIP, 32'h0, offset, data, error);
     else
       timed_access(EVENT_END, kind, ADDR_IRQ, 32'h3, offset, data, error);
     while (!seg_out_done[slot(id)])
@@ -2125,12 +2523,26 @@ module itic_tb;
       reg_check(ADDR_IRQ, {30'd0, 1'b1, pending});
       check_relation(EVENT_END, kind, offset, late, 1'b0);
       plan_record(EVENT_END, late);
+    end else if (kind == ACCESS_CLIP_READ) begin
+      late = expect_late(EVENT_END, offset);
+      expected = late ? 32'(new_count) : 32'(old_count);
+      note($sformatf("same-cycle: CLIP read %0d cycles after the segment end gave %0d, expected %0d (old %0d, new %0d)",
+                     plan_boundary[EVENT_END] - offset, data, expected, old_count, new_count));
+      if (old_count == new_count)
+        fail($sformatf("same-cycle: segments %0d and %0d both clip %0d samples, so the CLIP read cannot tell them apart",
+                       id - 1, id, new_count));
+      if (error || data !== expected)
+        fail($sformatf("same-cycle: CLIP read at offset %0d gave 0x%08h, PSLVERR %0d, expected 0x%08h", offset, data,
+                       error, expected));
+      check_relation(EVENT_END, kind, offset, late, 1'b0);
+      plan_record(EVENT_END, late);
     end
     if (irq !== pending)
       fail($sformatf("same-cycle: irq is %b after the segment end, expected %b", irq, pending));
 
-    // Check the count, then clear PENDING
+    // Check the counts, then clear PENDING
     reg_check(ADDR_STATUS, {16'd0, 8'(segments_done), 8'h00});
+    check_clip($sformatf("same-cycle, segment %0d", id));
     reg_write(ADDR_IRQ, 32'h3);
     reg_check(ADDR_IRQ, 32'h2);
 
@@ -2287,6 +2699,8 @@ module itic_tb;
     bit [31:0] ctrl_now;
     bit sector_now;
 
+    // Read CLIP only in the trials, which check it after each segment end
+    clip_pause();
     base = rand_range(0, 60, 180);
     for (int i = 0; i < PHASES; i++)
       phase_ps[i] = base + i * (clk_period_ps / PHASES);
@@ -2336,6 +2750,8 @@ module itic_tb;
     end
     det_grant = -1;
     wait_idle("same-cycle run");
+    check_clip("end of same-cycle run");
+    clip_resume();
     check_coefs("end of same-cycle run");
     check_status_idle("end of same-cycle run");
     note($sformatf("same-cycle: %0d segments", rounds));
@@ -2354,12 +2770,15 @@ module itic_tb;
       fail("same-cycle: no PENDING clear in the cycle of a segment end");
     if (itic_bench_probe::done_hits[ACCESS_IRQ_READ] == 0)
       fail("same-cycle: no IRQ read in the cycle of a segment end");
+    if (itic_bench_probe::done_hits[ACCESS_CLIP_READ] == 0)
+      fail("same-cycle: no CLIP read in the cycle in which CLIP loads");
     note($sformatf("same-cycle covers, accesses in the take cycle: STATUS read %0d, COEF read %0d, COEF write %0d, CTRL write %0d, SECTOR write %0d",
                    itic_bench_probe::take_hits[ACCESS_STATUS_READ], itic_bench_probe::take_hits[ACCESS_COEF_READ],
                    itic_bench_probe::take_hits[ACCESS_COEF_WRITE], itic_bench_probe::take_hits[ACCESS_CTRL_WRITE],
                    itic_bench_probe::take_hits[ACCESS_SECTOR_WRITE]));
-    note($sformatf("same-cycle covers, accesses in the segment-end cycle: IRQ read %0d, PENDING clear %0d",
-                   itic_bench_probe::done_hits[ACCESS_IRQ_READ], itic_bench_probe::done_hits[ACCESS_PENDING_CLEAR]));
+    note($sformatf("same-cycle covers, accesses in the segment-end cycle: IRQ read %0d, PENDING clear %0d, CLIP read %0d",
+                   itic_bench_probe::done_hits[ACCESS_IRQ_READ], itic_bench_probe::done_hits[ACCESS_PENDING_CLEAR],
+                   itic_bench_probe::done_hits[ACCESS_CLIP_READ]));
   endtask
 
   // Run the sustained workload
@@ -2454,9 +2873,11 @@ module itic_tb;
       "reset": test_reset();
       "workload": test_workload();
       "same_cycle": test_same_cycle();
+      "clip": test_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    report_clip();
     note($sformatf("%0d words checked on det_data, %0d SRAM reads checked", det_words, reads_checked));
     check_tree1_gates();
     if (errors == 0)
