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
