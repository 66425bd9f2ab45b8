Release 1.7: the input ready flops count a word only when it is taken. Applied after eco/clip.patch and
eco/overrun.patch.

  rtl/itic_fill.sv   Each ready flop is computed from the words written and the transfer seen in this cycle
                     (valid and ready), instead of counting every cycle with ready at 1 as a transfer. A sender that
                     drops valid between offers is then never shut out of the last word of a slot. The count
                     compare is made without the transfer, which only gates it.
  tb/itic_tb.sv      test=pacing offers one input's words in every other cycle, in both phases, with the other
                     input at full rate, and checks every segment at det_data against the model.

diff -ru a/rtl/itic_fill.sv b/rtl/itic_fill.sv
--- a/rtl/itic_fill.sv
+++ b/rtl/itic_fill.sv
@@ -32,12 +32,18 @@
   logic [8:0] smp_count_next;
   logic       smp_pointer_next;
   logic [1:0] smp_full_next;
-  logic [9:0] smp_reserved;
+  logic       smp_take;
+  logic       smp_last;
   logic       nbr_wrap;
   logic [7:0] nbr_count_next;
   logic       nbr_pointer_next;
   logic [1:0] nbr_full_next;
-  logic [8:0] nbr_reserved;
+  logic       nbr_take;
+  logic       nbr_last;
+
+  // Transfers
+  assign smp_take = smp_valid & smp_ready;
+  assign nbr_take = nbr_valid & nbr_ready;
 
   // Capture the ports
   always_ff @(posedge clk_fill) begin
@@ -61,8 +67,8 @@
       smp_write <= 1'b0;
       nbr_write <= 1'b0;
     end else begin
-      smp_write <= smp_valid & smp_ready;
-      nbr_write <= nbr_valid & nbr_ready;
+      smp_write <= smp_take;
+      nbr_write <= nbr_take;
     end
   end
 
@@ -112,18 +118,20 @@
     end
   end
 
-  // Compute ready a cycle ahead. A word that may be accepted in this cycle is counted as if it came,
-  // because the ready flop must not wait for the valid port.
-  assign smp_reserved = {1'b0, smp_count_next} + 10'(smp_ready);
-  assign nbr_reserved = {1'b0, nbr_count_next} + 9'(nbr_ready);
+  // Compute ready a cycle ahead
+  // Only a word taken in this cycle counts against the room left, so a sender may drop valid between offers. The
+  // count compare does not wait for the transfer, which only gates it, so each valid port is a few gates from its
+  // ready flop.
+  assign smp_last = smp_count_next == 9'd511;
+  assign nbr_last = nbr_count_next == 8'd255;
 
   always_ff @(posedge clk) begin
     if (port_close) begin
       smp_ready <= 1'b0;
       nbr_ready <= 1'b0;
     end else begin
-      smp_ready <= ~smp_full_next[smp_pointer_next] & (smp_reserved < 10'd512);
-      nbr_ready <= ~nbr_full_next[nbr_pointer_next] & (nbr_reserved < 9'd256);
+      smp_ready <= ~smp_full_next[smp_pointer_next] & ~(smp_take & smp_last);
+      nbr_ready <= ~nbr_full_next[nbr_pointer_next] & ~(nbr_take & nbr_last);
     end
   end
 
diff -ru a/tb/itic_tb.sv b/tb/itic_tb.sv
--- a/tb/itic_tb.sv
+++ b/tb/itic_tb.sv
@@ -661,6 +661,13 @@
   int nbr_stalled = 0;
   bit traffic_flush = 1'b0;
   int smp_hold_segment = -1;
+  int smp_pace_phase = -1;
+  int nbr_pace_phase = -1;
+  longint drive_cycle = 0;
+
+  // Count cycles for the paced senders
+  always @(posedge clk)
+    drive_cycle <= drive_cycle + 1;
 
   function automatic bit smp_word_ready();
     if (smp_seg >= seg_created)
@@ -695,7 +702,9 @@
       smp_seg = seg_created;
       smp_word = 0;
     end
-    if (smp_valid && smp_ready !== 1'b1 && !traffic_flush) begin
+    if (smp_pace_phase >= 0) begin
+      send = smp_word_ready() && drive_cycle % 2 == smp_pace_phase;
+    end else if (smp_valid && smp_ready !== 1'b1 && !traffic_flush) begin
       send = 1'b1;
     end else begin
       send = smp_word_ready() && chance(1, smp_rate);
@@ -723,7 +732,9 @@
       nbr_seg = seg_created;
       nbr_word = 0;
     end
-    if (nbr_valid && nbr_ready !== 1'b1 && !traffic_flush) begin
+    if (nbr_pace_phase >= 0) begin
+      send = nbr_word_ready() && drive_cycle % 2 == nbr_pace_phase;
+    end else if (nbr_valid && nbr_ready !== 1'b1 && !traffic_flush) begin
       send = 1'b1;
     end else begin
       send = nbr_word_ready() && chance(2, nbr_rate);
@@ -1677,6 +1688,34 @@
     check_coefs("after skewed inputs");
   endtask
 
+  // Offer one input's words in every other cycle
+  // The sender drops valid after each offer, taken or not, and offers the same word again two cycles later. Each
+  // input is paced in turn, in both phases, with the other at full rate, over three segments that end a slot
+  // each.
+  task automatic test_pacing();
+    string name;
+    random_coefs(300, 2 * dut_taps);
+    for (int port = 0; port < 2; port++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        name = $sformatf("pacing: %s words in cycles of parity %0d", port == 0 ? "sample" : "neighbor", phase);
+        note(name);
+        if (port == 0)
+          smp_pace_phase = phase;
+        else
+          nbr_pace_phase = phase;
+        for (int i = 0; i < 3; i++)
+          send_segment(i % 2 ? DATA_RANDOM : DATA_CHANNEL, 1 + i % 2, 2'(1 + (i + phase) % 3), 12);
+        wait_idle(name, 20000);
+        smp_pace_phase = -1;
+        nbr_pace_phase = -1;
+        if (errors != 0)
+          return;
+      end
+    end
+    check_coefs("after paced inputs");
+    check_status_idle("after paced inputs");
+  endtask
+
   // Chain segments with every pair of settings
 
   task automatic test_back_to_back();
@@ -2895,8 +2934,7 @@
     sector_now = 1'b1;
 
     // Hold each segment's last two sample words until its take trial
-    // While a slot's last word is withheld, the block's ready alternates each cycle, so the take would move by
-    // a cycle with the length of the hold. Ready stays 1 while the word before it is withheld.
+    // Ready stays 1 while they are withheld, so the take follows their release by a fixed number of cycles.
     id = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
     smp_hold_segment = id;
     seg_released[slot(id)] = 1'b1;
@@ -3345,6 +3383,7 @@
       "same_cycle": test_same_cycle();
       "clip": test_clip();
       "overrun": test_overrun();
+      "pacing": test_pacing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
