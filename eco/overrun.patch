diff --git a/rtl/itic_regfile.sv b/rtl/itic_regfile.sv
index 052053f..2e8a359 100644
--- a/rtl/itic_regfile.sv
+++ b/rtl/itic_regfile.sv
@@ -41,6 +41,7 @@ module itic_regfile #(
 
   logic        irq_pending;
   logic        irq_enable;
+  logic        irq_overrun;
   logic [7:0]  seg_count;
   logic [12:0] clip_count;
   logic        select_ctrl;
@@ -99,6 +100,7 @@ module itic_regfile #(
       end else if (select_irq) begin
         read_value[0] = irq_pending;
         read_value[1] = irq_enable;
+        read_value[2] = irq_overrun;
       end else if (select_sector) begin
         read_value[0] = sector_start;
       end else if (select_taps) begin
@@ -174,6 +176,17 @@ module itic_regfile #(
     end
   end
 
+  // Note a segment end that finds PENDING still set, where the new segment end wins over the clear
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      irq_overrun <= 1'b0;
+    end else if (seg_done & irq_pending) begin
+      irq_overrun <= 1'b1;
+    end else if (write & select_irq & cmd_wdata[2]) begin
+      irq_overrun <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       irq <= 1'b0;
diff --git a/tb/itic_bench_probe.sv b/tb/itic_bench_probe.sv
index 4e79bf3..19b980b 100644
--- a/tb/itic_bench_probe.sv
+++ b/tb/itic_bench_probe.sv
@@ -12,7 +12,9 @@ package itic_bench_probe;
     ACCESS_SECTOR_WRITE,
     ACCESS_IRQ_READ,
     ACCESS_PENDING_CLEAR,
-    ACCESS_CLIP_READ
+    ACCESS_CLIP_READ,
+    ACCESS_OVERRUN_CLEAR,
+    ACCESS_IRQ_CLEAR_BOTH
   } access_t;
 
   // Tree-1 clock gates
@@ -24,8 +26,8 @@ package itic_bench_probe;
 
   // Same-cycle covers
   bit     covers_bound = 1'b0;
-  int     take_hits [9] = '{default: 0};
-  int     done_hits [9] = '{default: 0};
+  int     take_hits [11] = '{default: 0};
+  int     done_hits [11] = '{default: 0};
   longint access_cycle = -1;
   longint take_cycle = -1;
   longint done_cycle = -1;
diff --git a/tb/itic_register_cover.sv b/tb/itic_register_cover.sv
index bfbc9a5..1e0aebe 100644
--- a/tb/itic_register_cover.sv
+++ b/tb/itic_register_cover.sv
@@ -33,6 +33,10 @@ module itic_register_cover (
       kind = ACCESS_STATUS_READ;
     else if (offset == 12'h008 && !cmd_write)
       kind = ACCESS_IRQ_READ;
+    else if (offset == 12'h008 && cmd_write && cmd_wdata[0] && cmd_wdata[2])
+      kind = ACCESS_IRQ_CLEAR_BOTH;
+    else if (offset == 12'h008 && cmd_write && cmd_wdata[2])
+      kind = ACCESS_OVERRUN_CLEAR;
     else if (offset == 12'h008 && cmd_write && cmd_wdata[0])
       kind = ACCESS_PENDING_CLEAR;
     else if (offset == 12'h00C && cmd_write)
diff --git a/tb/itic_tb.sv b/tb/itic_tb.sv
index 7e0a76f..ea571ee 100644
--- a/tb/itic_tb.sv
+++ b/tb/itic_tb.sv
@@ -378,6 +378,118 @@ module itic_tb;
   int irq_hold = 0;
   int segments_done = 0;
 
+  // Track OVERRUN beside PENDING
+  // A clear whose APB access spans a segment end may act before or after it, so the bits that it leaves open are
+  // marked in irq_open and accepted either way until a later set or clear decides them.
+  bit overrun_model = 1'b0;
+  bit [2:0] irq_open = '0;
+  bit irq_model_open = 1'b0;
+  longint irq_sets = 0;
+  bit [2:0] irq_history_value [$];
+  bit [2:0] irq_history_open [$];
+  longint irq_history_ps [$];
+
+  function automatic bit [2:0] irq_state();
+    return {overrun_model, irq_en_shadow, pending_model};
+  endfunction
+
+  function automatic void irq_record();
+    irq_history_value.push_back(irq_state());
+    irq_history_open.push_back(irq_open);
+    irq_history_ps.push_back($time);
+    if (irq_history_ps.size() > 64) begin
+      void'(irq_history_value.pop_front());
+      void'(irq_history_open.pop_front());
+      void'(irq_history_ps.pop_front());
+    end
+  endfunction
+
+  // Apply a segment end to the model, at the edge where PENDING sets
+  function automatic void irq_segment_end();
+    irq_sets++;
+    if (irq_open[0]) begin
+      if (!(overrun_model && !irq_open[2]))
+        irq_open[2] = 1'b1;
+    end else if (pending_model) begin
+      overrun_model = 1'b1;
+      irq_open[2] = 1'b0;
+    end
+    pending_model = 1'b1;
+    irq_open[0] = 1'b0;
+    irq_record();
+  endfunction
+
+  // Apply a completed IRQ write, which raced a segment end if one fell inside the access
+  function automatic void irq_written(bit clear_pending, bit enable, bit clear_overrun, bit raced, bit overrun_before);
+    irq_en_shadow = enable;
+    if (clear_pending) begin
+      pending_model = 1'b0;
+      irq_open[0] = raced;
+    end
+    if (clear_overrun) begin
+      overrun_model = 1'b0;
+      irq_open[2] = raced;
+    end else if (raced && clear_pending && !overrun_before) begin
+      irq_open[2] = 1'b1;
+    end
+    irq_record();
+  endfunction
+
+  // Set the model to a value that a timed trial has judged
+  function automatic void irq_force(bit [2:0] value);
+    {overrun_model, irq_en_shadow, pending_model} = value;
+    irq_open = '0;
+    irq_record();
+  endfunction
+
+  // Judge an IRQ read by the values that the model held while the access was open
+  // Where the model held one value throughout, the read also settles the bits that a race left open.
+  function automatic bit irq_judge(bit [31:0] data, longint start_ps, longint done_ps, string where, output bit decided);
+    bit matched;
+    int held;
+    longint until_ps;
+    string values;
+    matched = 1'b0;
+    held = 0;
+    values = "";
+    decided = 1'b0;
+    for (int i = 0; i < irq_history_ps.size(); i++) begin
+      until_ps = (i + 1 < irq_history_ps.size()) ? irq_history_ps[i + 1] : done_ps;
+      if (irq_history_ps[i] <= done_ps && until_ps >= start_ps) begin
+        held++;
+        values = {values, $sformatf(" %b/%b", irq_history_value[i], irq_history_open[i])};
+        if (data[31:3] == 0 && ((data[2:0] ^ irq_history_value[i]) & ~irq_history_open[i]) == 0) begin
+          matched = 1'b1;
+          decided = held == 1 && irq_history_open[i] == 0;
+        end
+      end
+    end
+    if (held != 1)
+      decided = 1'b0;
+    if (!matched)
+      fail($sformatf("%s: IRQ reads 0x%08h, but held%s (value/open) during the access", where, data, values));
+    if (matched && held == 1 && irq_open != 0 && irq_history_ps[$] <= start_ps) begin
+      if (irq_open[0])
+        pending_model = data[0];
+      if (irq_open[2])
+        overrun_model = data[2];
+      irq_open = '0;
+      irq_record();
+    end
+    return matched;
+  endfunction
+
+  // Read IRQ with the low bits that the caller expects and OVERRUN from the model
+  task automatic check_irq(bit [1:0] low_bits);
+    bit [31:0] data;
+    bit [2:0] expected;
+    expected = {overrun_model, low_bits};
+    reg_read(ADDR_IRQ, data);
+    if (data[31:3] != 0 || ((data[2:0] ^ expected) & ~irq_open) != 0)
+      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h%s", ADDR_IRQ, data, 32'(expected),
+                     irq_open != 0 ? $sformatf(" with bits %b open", irq_open) : ""));
+  endtask
+
   function automatic bit [31:0] ctrl_value(bit enable, int passes, bit [1:0] enables, int shift);
     bit [31:0] value;
     value = '0;
@@ -393,12 +505,14 @@ module itic_tb;
     ctrl_shadow = value;
   endtask
 
-  task automatic write_irq(bit clear_pending, bit enable);
+  task automatic write_irq(bit clear_pending, bit enable, bit clear_overrun = 1'b0);
+    longint sets_before;
+    bit overrun_before;
     irq_hold = 1;
-    reg_write(ADDR_IRQ, {30'd0, enable, clear_pending});
-    irq_en_shadow = enable;
-    if (clear_pending)
-      pending_model = 1'b0;
+    sets_before = irq_sets;
+    overrun_before = overrun_model && !irq_open[2];
+    reg_write(ADDR_IRQ, {29'd0, clear_overrun, enable, clear_pending});
+    irq_written(clear_pending, enable, clear_overrun, irq_sets != sets_before, overrun_before);
     wait_clk(3);
     irq_hold = 0;
   endtask
@@ -733,6 +847,7 @@ module itic_tb;
   bit det_hold = 1'b0;
   int det_grant = -1;
   int det_words = 0;
+  int det_words_at_end = 0;
   bit det_prev_valid = 1'b0;
   bit det_prev_ready = 1'b0;
   bit [63:0] det_prev_data = '0;
@@ -747,11 +862,13 @@ module itic_tb;
     bit [63:0] expected;
 
     // Check irq against the model
-    if (clk_edges_seen > 4 && !clk_sync[2] && !close_last_edge && irq_hold == 0 && irq !== irq_model)
+    if (clk_edges_seen > 4 && !clk_sync[2] && !close_last_edge && irq_hold == 0 && !irq_model_open
+        && irq !== irq_model)
       fail($sformatf("irq is %b, expected %b", irq, irq_model));
     irq_model = pending_model & irq_en_shadow;
+    irq_model_open = irq_open[0];
     if (pending_next)
-      pending_model = 1'b1;
+      irq_segment_end();
     pending_next = 1'b0;
 
     // Check that stalled data holds
@@ -784,6 +901,7 @@ module itic_tb;
           pending_next = 1'b1;
           clip_change(seg_clip[slot(id)], id, $time + clk_period_ps);
           segments_done++;
+          det_words_at_end = det_words + 1;
         end
       end
       det_words++;
@@ -1059,6 +1177,10 @@ module itic_tb;
     pending_model = 1'b0;
     pending_next = 1'b0;
     irq_model = 1'b0;
+    overrun_model = 1'b0;
+    irq_open = '0;
+    irq_model_open = 1'b0;
+    irq_record();
     segments_done = 0;
     reset_base = seg_created;
     model_reset(dut_taps);
@@ -1759,8 +1881,8 @@ module itic_tb;
     if (address == ADDR_IRQ) begin
       name = "IRQ";
       write_irq(1'b1, 1'b1);
-      old_value = 32'h2;
-      new_value = 32'h3;
+      old_value = {29'd0, overrun_model, 2'b10};
+      new_value = {29'd0, overrun_model, 2'b11};
     end else begin
       name = "STATUS";
       old_value = {16'd0, 8'(segments_done), 8'h01};
@@ -1916,7 +2038,7 @@ module itic_tb;
       reg_check(unmapped[i], 32'h0, 1'b1);
     end
     reg_check(ADDR_CTRL, ctrl_shadow);
-    reg_check(ADDR_IRQ, 32'h0);
+    check_irq(2'b00);
     reg_check(ADDR_SECTOR, 32'h1);
     reg_check(ADDR_CLIP, 32'h0);
     check_coefs("after unmapped writes");
@@ -1934,23 +2056,23 @@ module itic_tb;
     note("interrupt enabled: set by the last word, cleared by writing 1");
     random_coefs(300, 2 * dut_taps);
     write_irq(1'b0, 1'b1);
-    reg_check(ADDR_IRQ, 32'h2);
+    check_irq(2'b10);
     run_segment(DATA_CHANNEL, 1, 2'b11, 12, 1'b1);
     reg_check(ADDR_SECTOR, 32'h0);
-    reg_check(ADDR_IRQ, 32'h3);
+    check_irq(2'b11);
     write_irq(1'b0, 1'b1);
-    reg_check(ADDR_IRQ, 32'h3);
+    check_irq(2'b11);
     write_irq(1'b1, 1'b1);
-    reg_check(ADDR_IRQ, 32'h2);
+    check_irq(2'b10);
 
     note("interrupt disabled: PENDING still set, irq stays low");
     write_irq(1'b0, 1'b0);
     run_segment(DATA_RANDOM, 2, 2'b01, 11);
-    reg_check(ADDR_IRQ, 32'h1);
+    check_irq(2'b01);
     write_irq(1'b0, 1'b1);
     wait_clk(4);
     write_irq(1'b1, 1'b0);
-    reg_check(ADDR_IRQ, 32'h0);
+    check_irq(2'b00);
 
     note("coefficient writes and readback between segments");
     run_segment(DATA_CHANNEL, 2, 2'b11, 12);
@@ -2263,7 +2385,7 @@ module itic_tb;
     pulse_reset(1'b0, 1'b1);
     access_after_reset();
     wait_idle("segment across presetn");
-    reg_check(ADDR_IRQ, 32'h3);
+    check_irq(2'b11);
     check_coefs("after presetn mid-segment");
 
     note("resets from random states");
@@ -2296,6 +2418,7 @@ module itic_tb;
       end else begin
         det_rate = 100;
         wait_idle("after presetn alone");
+        check_irq({irq_en_shadow, 1'b1});
         write_irq(1'b1, 1'b0);
       end
     end
@@ -2318,7 +2441,10 @@ module itic_tb;
   localparam int SCAN_LIMIT = 24;
 
   access_t take_cases [4] = '{ACCESS_COEF_READ, ACCESS_COEF_WRITE, ACCESS_CTRL_WRITE, ACCESS_SECTOR_WRITE};
-  access_t end_cases [2] = '{ACCESS_PENDING_CLEAR, ACCESS_CLIP_READ};
+  access_t end_cases [$] = '{ACCESS_PENDING_CLEAR, ACCESS_CLIP_READ};
+
+  // PENDING before each segment-end case: the OVERRUN cases need a segment end that finds it at 1
+  bit end_pending [$] = '{1'b0, 1'b0};
 
   // Run each case's access that meets the event last, so that the state it leaves reaches the next take
   int case_steps [3] = '{1, -1, 0};
@@ -2337,7 +2463,7 @@ module itic_tb;
   int coef_check_j = 0;
 
   function automatic int plan_cases(int event_kind);
-    return (event_kind == EVENT_TAKE) ? 3 * 4 : 3 * 2;
+    return (event_kind == EVENT_TAKE) ? 3 * 4 : 3 * end_cases.size();
   endfunction
 
   function automatic string event_name(int event_kind);
@@ -2354,15 +2480,18 @@ module itic_tb;
       ACCESS_IRQ_READ: return "IRQ read";
       ACCESS_PENDING_CLEAR: return "PENDING clear";
       ACCESS_CLIP_READ: return "CLIP read";
+      ACCESS_OVERRUN_CLEAR: return "OVERRUN clear";
+      ACCESS_IRQ_CLEAR_BOTH: return "PENDING and OVERRUN clear";
       default: return "no access";
     endcase
   endfunction
 
   // Pick the next trial of a plan
-  function automatic void plan_next(int event_kind, output access_t kind, output int offset);
+  function automatic void plan_next(int event_kind, output access_t kind, output int offset, output bit pending);
     int index;
     kind = ACCESS_OTHER;
     offset = 0;
+    pending = 1'b0;
     if (plan_done[event_kind])
       return;
     if (plan_step[event_kind] == 0) begin
@@ -2372,6 +2501,8 @@ module itic_tb;
       index = plan_step[event_kind] - 1;
       kind = (event_kind == EVENT_TAKE) ? take_cases[index / 3] : end_cases[index / 3];
       offset = plan_boundary[event_kind] + case_steps[index % 3];
+      if (event_kind == EVENT_END)
+        pending = end_pending[index / 3];
     end
   endfunction
 
@@ -2449,7 +2580,8 @@ module itic_tb;
                               output bit [31:0] rdata, output bit error);
     bit write;
     bit completed;
-    write = kind inside {ACCESS_COEF_WRITE, ACCESS_CTRL_WRITE, ACCESS_SECTOR_WRITE, ACCESS_PENDING_CLEAR};
+    write = kind inside {ACCESS_COEF_WRITE, ACCESS_CTRL_WRITE, ACCESS_SECTOR_WRITE, ACCESS_PENDING_CLEAR,
+                         ACCESS_OVERRUN_CLEAR, ACCESS_IRQ_CLEAR_BOTH};
     align_pclk(phase_ps[plan_phase[event_kind]]);
     fork
       apb_access(write, address, wdata, rdata, error, completed);
@@ -2482,49 +2614,87 @@ module itic_tb;
   endtask
 
   // Release a segment's last word to the detector, with an IRQ access around the segment end
+  // IRQ values are {OVERRUN, IRQ_EN, PENDING}. Every trial starts with IRQ_EN at 1 and OVERRUN at 0.
   task automatic end_trial(int id);
     access_t kind;
     int offset;
     bit [31:0] data;
     bit error;
     bit late;
-    bit pending;
+    bit same;
+    bit scan;
+    bit pending_before;
+    bit pending_now;
+    bit next_pending;
+    int next_offset;
+    access_t next_kind;
     int old_count;
     int new_count;
     bit [31:0] expected;
-    plan_next(EVENT_END, kind, offset);
+    bit [2:0] after;
+    bit [31:0] wdata;
+    plan_next(EVENT_END, kind, offset, pending_before);
+    scan = plan_step[EVENT_END] == 0;
     old_count = clip_held();
     new_count = seg_clip[slot(id)];
+
+    // Let a plain segment end set PENDING first where a case needs it
+    pending_now = pending_model;
+    if (pending_before && !pending_now) begin
+      note("same-cycle: a segment end without an access sets PENDING for the next case");
+      kind = ACCESS_OTHER;
+    end
+    case (kind)
+      ACCESS_PENDING_CLEAR: wdata = 32'h3;
+      ACCESS_OVERRUN_CLEAR: wdata = 32'h6;
+      ACCESS_IRQ_CLEAR_BOTH: wdata = 32'h5;
+      default: wdata = 32'h0;
+    endcase
     if (kind == ACCESS_OTHER)
       det_grant = 1;
     else if (kind == ACCESS_CLIP_READ)
       timed_access(EVENT_END, kind, ADDR_CLIP, 32'h0, offset, data, error);
     else
-      timed_access(EVENT_END, kind, ADDR_IRQ, 32'h3, offset, data, error);
+      timed_access(EVENT_END, kind, ADDR_IRQ, wdata, offset, data, error);
     while (!seg_out_done[slot(id)])
       @(posedge clk);
     wait_clk(4);
 
     // Judge the access
-    pending = 1'b1;
-    if (kind == ACCESS_IRQ_READ) begin
+    late = expect_late(EVENT_END, offset);
+    same = offset == plan_boundary[EVENT_END];
+    after = {pending_now, 2'b11};
+    if (kind != ACCESS_OTHER && !scan && error)
+      fail($sformatf("same-cycle: %s at offset %0d refused", access_name(kind), offset));
+    if (kind == ACCESS_IRQ_READ && scan) begin
       if (error || (data !== 32'h2 && data !== 32'h3))
         fail($sformatf("same-cycle: IRQ read at offset %0d gave 0x%08h, PSLVERR %0d", offset, data, error));
       late = data[0];
       check_relation(EVENT_END, kind, offset, late, 1'b1);
       plan_record(EVENT_END, late);
-    end else if (kind == ACCESS_PENDING_CLEAR) begin
-      late = expect_late(EVENT_END, offset);
-      pending = !late;
-      note($sformatf("same-cycle: PENDING clear %0d cycles after the segment end, PENDING expected %0d",
-                     plan_boundary[EVENT_END] - offset, pending));
-      if (error)
-        fail($sformatf("same-cycle: PENDING clear at offset %0d refused", offset));
-      reg_check(ADDR_IRQ, {30'd0, 1'b1, pending});
+    end else if (kind == ACCESS_IRQ_READ) begin
+      expected = late ? 32'h7 : 32'h3;
+      note($sformatf("same-cycle: IRQ read %0d cycles after a segment end with PENDING at 1 gave 0x%0h, expected 0x%0h",
+                     plan_boundary[EVENT_END] - offset, data, expected));
+      if (data !== expected)
+        fail($sformatf("same-cycle: IRQ read at offset %0d gave 0x%08h, expected 0x%08h", offset, data, expected));
+      after = 3'b111;
+      check_relation(EVENT_END, kind, offset, late, 1'b0);
+      plan_record(EVENT_END, late);
+    end else if (kind == ACCESS_PENDING_CLEAR || kind == ACCESS_OVERRUN_CLEAR || kind == ACCESS_IRQ_CLEAR_BOTH) begin
+      if (!pending_before)
+        after = {1'b0, 1'b1, !late};
+      else if (kind == ACCESS_PENDING_CLEAR)
+        after = late ? 3'b110 : (same ? 3'b111 : 3'b011);
+      else if (kind == ACCESS_OVERRUN_CLEAR)
+        after = late ? 3'b011 : 3'b111;
+      else
+        after = late ? 3'b000 : (same ? 3'b101 : 3'b001);
+      note($sformatf("same-cycle: %s (0x%0h) %0d cycles after a segment end with PENDING at %0d, IRQ expected 0x%0h",
+                     access_name(kind), wdata, plan_boundary[EVENT_END] - offset, pending_before, after));
       check_relation(EVENT_END, kind, offset, late, 1'b0);
       plan_record(EVENT_END, late);
     end else if (kind == ACCESS_CLIP_READ) begin
-      late = expect_late(EVENT_END, offset);
       expected = late ? 32'(new_count) : 32'(old_count);
       note($sformatf("same-cycle: CLIP read %0d cycles after the segment end gave %0d, expected %0d (old %0d, new %0d)",
                      plan_boundary[EVENT_END] - offset, data, expected, old_count, new_count));
@@ -2537,14 +2707,18 @@ module itic_tb;
       check_relation(EVENT_END, kind, offset, late, 1'b0);
       plan_record(EVENT_END, late);
     end
-    if (irq !== pending)
-      fail($sformatf("same-cycle: irq is %b after the segment end, expected %b", irq, pending));
+    reg_check(ADDR_IRQ, 32'(after));
+    if (irq !== (after[0] & after[1]))
+      fail($sformatf("same-cycle: irq is %b after the segment end, expected %b", irq, after[0] & after[1]));
+    irq_force(after);
 
-    // Check the counts, then clear PENDING
+    // Check the counts, then clear OVERRUN, and PENDING unless the next case needs it
     reg_check(ADDR_STATUS, {16'd0, 8'(segments_done), 8'h00});
     check_clip($sformatf("same-cycle, segment %0d", id));
-    reg_write(ADDR_IRQ, 32'h3);
-    reg_check(ADDR_IRQ, 32'h2);
+    plan_next(EVENT_END, next_kind, next_offset, next_pending);
+    reg_write(ADDR_IRQ, next_pending ? 32'h6 : 32'h7);
+    irq_force({1'b0, 1'b1, next_pending & after[0]});
+    reg_check(ADDR_IRQ, 32'(irq_state()));
 
     // Read back a coefficient that a trial wrote or kept
     if (coef_check_k >= 0) begin
@@ -2570,9 +2744,10 @@ module itic_tb;
     bit [31:0] wdata;
     bit error;
     int slot_bit;
+    bit unused_pending;
     string outcome;
 
-    plan_next(EVENT_TAKE, kind, offset);
+    plan_next(EVENT_TAKE, kind, offset, unused_pending);
     late = expect_late(EVENT_TAKE, offset);
     s = slot(id);
 
@@ -2690,7 +2865,8 @@ module itic_tb;
       plan_record(EVENT_TAKE, late);
   endtask
 
-  task automatic test_same_cycle();
+  // Run the planned trials, a segment each, until both plans are done
+  task automatic same_cycle_trials();
     int id;
     int previous;
     int base;
@@ -2708,9 +2884,14 @@ module itic_tb;
                    phase_ps[2], phase_ps[3]));
     random_coefs(600, 2 * dut_taps);
     irq_hold = 1;
-    reg_write(ADDR_IRQ, 32'h2);
+    reg_write(ADDR_IRQ, 32'h7);
+    irq_force(3'b010);
     ctrl_now = ctrl_value(1'b1, 1, 2'b11, 12);
     write_ctrl(ctrl_now);
+    if (!sector_shadow) begin
+      reg_write(ADDR_SECTOR, 32'h1);
+      sector_shadow = 1'b1;
+    end
     sector_now = 1'b1;
 
     // Hold each segment's last two sample words until its take trial
@@ -2749,12 +2930,16 @@ module itic_tb;
       seg_released[slot(id)] = 1'b1;
     end
     det_grant = -1;
-    wait_idle("same-cycle run");
-    check_clip("end of same-cycle run");
+    wait_idle("same-cycle trials");
+    check_clip("end of same-cycle trials");
     clip_resume();
+    note($sformatf("same-cycle: %0d segments", rounds));
+  endtask
+
+  task automatic test_same_cycle();
+    same_cycle_trials();
     check_coefs("end of same-cycle run");
     check_status_idle("end of same-cycle run");
-    note($sformatf("same-cycle: %0d segments", rounds));
 
     // Judge the covers where they are bound
     if (!itic_bench_probe::covers_bound) begin
@@ -2781,6 +2966,291 @@ module itic_tb;
                    itic_bench_probe::done_hits[ACCESS_CLIP_READ]));
   endtask
 
+  // Check OVERRUN
+  // The sign-off takes twelve runs, so the release 1.3 list gives test=overrun the place of the one-neighbor
+  // workload. That workload reads no IRQ, and it still runs on the RTL in the bound bench and on each layout in the
+  // power check.
+
+  longint irq_set_ps = -1;
+  longint presetn_fall_ps = -1;
+
+  always @(negedge presetn)
+    presetn_fall_ps = $time;
+
+  always @(posedge clk)
+    if (pending_next)
+      irq_set_ps = $time;
+
+  // Read IRQ against the value that a case states, and hold the model to it as well
+  task automatic expect_irq(bit [2:0] expected, string what);
+    if (irq_state() !== expected || irq_open != 0)
+      fail($sformatf("overrun: %s: the model holds %b (open %b), the case expects %b", what, irq_state(), irq_open,
+                     expected));
+    reg_check(ADDR_IRQ, 32'(expected));
+    note($sformatf("overrun: %s: IRQ 0x%0h", what, expected));
+  endtask
+
+  // Write IRQ and require irq to keep its level through the write and three cycles after it
+  task automatic write_irq_steady(bit clear_pending, bit enable, bit clear_overrun);
+    bit level;
+    bit written;
+    level = irq;
+    written = 1'b0;
+    fork
+      begin
+        write_irq(clear_pending, enable, clear_overrun);
+        written = 1'b1;
+      end
+      while (!written) begin
+        @(posedge clk);
+        if (irq !== level)
+          fail($sformatf("overrun: irq moved to %b during a write of 0x%0h to IRQ", irq,
+                         {clear_overrun, enable, clear_pending}));
+      end
+    join
+  endtask
+
+  // Bring PENDING and OVERRUN to 1 with one or two segments
+  task automatic raise_overrun();
+    if (!pending_model)
+      run_segment(DATA_CHANNEL, 1, 2'b11, 12);
+    run_segment(DATA_RANDOM, 1, 2'b11, 12);
+  endtask
+
+  // Read IRQ in the first pclk cycle after a reset, then wait until the bridge answers
+  task automatic read_irq_after_reset(string where, bit [31:0] expected, bit may_refuse);
+    bit [31:0] data;
+    bit error;
+    bit completed;
+    clip_pause();
+    apb_access(1'b0, ADDR_IRQ, 32'h0, data, error, completed);
+    if (!completed)
+      fail($sformatf("overrun: IRQ read right after %s never completed", where));
+    else if (error && !may_refuse)
+      fail($sformatf("overrun: IRQ read right after %s refused", where));
+    else if (data !== (error ? 32'h0 : expected))
+      fail($sformatf("overrun: IRQ read right after %s gave 0x%08h, PSLVERR %0d, expected 0x%08h", where, data, error,
+                     expected));
+    else
+      note($sformatf("overrun: IRQ read right after %s gave 0x%0h, PSLVERR %0d", where, data, error));
+    wait_apb_alive();
+    clip_resume();
+  endtask
+
+  // Act as firmware that is late to clear PENDING, and judge IRQ after every segment end
+  // Actions: 0 leaves PENDING for the next segment end, 1 clears PENDING alone, 2 clears both, and 3 clears both when
+  // the next segment has a few words left, so that its end falls inside the write. The delay counts cycles, or for
+  // action 3 the words left.
+  int firmware_pattern [8] = '{0, 1, 2, 0, 3, 0, 1, 2};
+  int firmware_action [];
+  int firmware_delay [];
+
+  task automatic late_firmware(int first, int count, ref int decided_set, ref int decided_clear);
+    bit [31:0] data;
+    bit error;
+    bit completed;
+    bit decided;
+    string outcome;
+    string when;
+    for (int i = 0; i < count; i++) begin
+      while (segments_done < first + i + 1)
+        @(posedge clk);
+      wait_clk(2);
+      apb_access(1'b0, ADDR_IRQ, 32'h0, data, error, completed);
+      if (!completed || error) begin
+        fail($sformatf("overrun: IRQ read after segment end %0d failed (completed %0d, PSLVERR %0d)", i, completed, error));
+      end else if (irq_judge(data, apb_start_ps, apb_done_ps, $sformatf("overrun: after segment end %0d", i), decided)) begin
+        if (decided && data[2])
+          decided_set++;
+        else if (decided)
+          decided_clear++;
+      end
+      outcome = "open";
+      if (decided)
+        outcome = "decided";
+      if (firmware_action[i] == 3)
+        when = $sformatf("at %0d words before the next end", firmware_delay[i]);
+      else
+        when = $sformatf("after %0d cycles", firmware_delay[i]);
+      note($sformatf("overrun: firmware reads IRQ 0x%0h after segment end %0d (%s), then action %0d %s", data, i,
+                     outcome, firmware_action[i], when));
+      if (firmware_action[i] == 3) begin
+        while (det_words < det_words_at_end + SEG_WORDS - firmware_delay[i])
+          @(posedge clk);
+      end else begin
+        wait_clk(firmware_delay[i]);
+      end
+      if (firmware_action[i] != 0)
+        write_irq(1'b1, 1'b1, firmware_action[i] >= 2);
+    end
+  endtask
+
+  task automatic test_overrun();
+    int id;
+    int first;
+    int count;
+    int decided_set;
+    int decided_clear;
+
+    check_reset_values("overrun");
+    random_coefs(300, 2 * dut_taps);
+
+    note("overrun: set by a segment end that finds PENDING at 1, and only then");
+    write_irq(1'b0, 1'b1);
+    expect_irq(3'b010, "enabled");
+    run_segment(DATA_CHANNEL, 1, 2'b11, 12, 1'b1);
+    expect_irq(3'b011, "a segment end with PENDING at 0");
+    run_segment(DATA_RANDOM, 1, 2'b11, 12);
+    expect_irq(3'b111, "a segment end with PENDING at 1");
+    run_segment(DATA_CHANNEL, 2, 2'b01, 11);
+    expect_irq(3'b111, "a third segment end");
+
+    note("overrun: bit 2 alone clears OVERRUN, and irq stays with PENDING");
+    write_irq_steady(1'b0, 1'b1, 1'b1);
+    expect_irq(3'b011, "bit 2 written alone");
+    run_segment(DATA_CHANNEL, 1, 2'b11, 12);
+    expect_irq(3'b111, "set again");
+    write_irq_steady(1'b0, 1'b1, 1'b0);
+    expect_irq(3'b111, "bits 0 and 2 written as 0");
+
+    note("overrun: bit 0 alone clears PENDING, and OVERRUN stays without raising irq");
+    write_irq(1'b1, 1'b1);
+    expect_irq(3'b110, "bit 0 written alone");
+    wait_clk(40);
+    if (irq !== 1'b0)
+      fail("overrun: irq is 1 with OVERRUN at 1 and PENDING at 0");
+    write_irq_steady(1'b0, 1'b1, 1'b0);
+    expect_irq(3'b110, "bit 2 written as 0 with PENDING at 0");
+    write_irq_steady(1'b0, 1'b1, 1'b1);
+    expect_irq(3'b010, "bit 2 written alone with PENDING at 0");
+
+    note("overrun: 0x5 clears both bits and IRQ_EN");
+    raise_overrun();
+    expect_irq(3'b111, "before 0x5");
+    write_irq(1'b1, 1'b0, 1'b1);
+    expect_irq(3'b000, "0x5 written");
+
+    note("overrun: set while IRQ_EN is 0, irq stays low");
+    run_segment(DATA_CHANNEL, 1, 2'b11, 12);
+    expect_irq(3'b001, "IRQ_EN at 0, first segment end");
+    run_segment(DATA_RANDOM, 1, 2'b10, 13);
+    expect_irq(3'b101, "IRQ_EN at 0, second segment end");
+    if (irq !== 1'b0)
+      fail("overrun: irq is 1 with IRQ_EN at 0");
+    write_irq(1'b0, 1'b1);
+    if (irq !== 1'b1)
+      fail("overrun: irq is 0 with PENDING and IRQ_EN at 1");
+    write_irq(1'b1, 1'b1, 1'b1);
+    expect_irq(3'b010, "0x7 written");
+    check_coefs("after the directed OVERRUN cases");
+
+    note("overrun: accesses in the cycle of a segment end with PENDING at 1");
+    end_cases = '{ACCESS_IRQ_READ, ACCESS_PENDING_CLEAR, ACCESS_OVERRUN_CLEAR, ACCESS_IRQ_CLEAR_BOTH};
+    end_pending = '{1'b1, 1'b1, 1'b1, 1'b1};
+    plan_done[EVENT_TAKE] = 1'b1;
+    same_cycle_trials();
+    irq_hold = 0;
+    expect_irq(3'b011, "after the same-cycle trials");
+    if (itic_bench_probe::covers_bound) begin
+      foreach (end_cases[i])
+        if (itic_bench_probe::done_hits[end_cases[i]] == 0)
+          fail($sformatf("overrun: no %s in the cycle of a segment end", access_name(end_cases[i])));
+      note($sformatf("overrun covers, accesses in the segment-end cycle: IRQ read %0d, PENDING clear %0d, OVERRUN clear %0d, both %0d",
+                     itic_bench_probe::done_hits[ACCESS_IRQ_READ], itic_bench_probe::done_hits[ACCESS_PENDING_CLEAR],
+                     itic_bench_probe::done_hits[ACCESS_OVERRUN_CLEAR], itic_bench_probe::done_hits[ACCESS_IRQ_CLEAR_BOTH]));
+    end else begin
+      note("overrun: covers not bound, so the landing of each access rests on the IRQ read scan");
+    end
+
+    note("overrun: rst_n alone in the middle of a segment");
+    raise_overrun();
+    expect_irq(3'b111, "before rst_n");
+    id = new_segment(DATA_CHANNEL, 2, 2'b11, 12, 1'b0);
+    release_segment(id);
+    while (!seg_taken[slot(id)])
+      @(posedge clk);
+    wait_clk(rand_range(0, 100, 900));
+    pulse_reset(1'b1, 1'b0);
+    read_irq_after_reset("rst_n alone", 32'h0, 1'b1);
+    expect_irq(3'b000, "after rst_n alone");
+    random_coefs(300, 2 * dut_taps);
+    run_segment(DATA_CHANNEL, 1, 2'b11, 12);
+    expect_irq(3'b001, "the first segment end after rst_n");
+
+    note("overrun: both resets while the last word waits at the port");
+    write_irq(1'b0, 1'b1);
+    raise_overrun();
+    expect_irq(3'b111, "before both resets");
+    id = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
+    release_segment(id);
+    while (!seg_taken[slot(id)])
+      @(posedge clk);
+    @(negedge clk);
+    det_grant = tag_position(id);
+    while (!(det_grant == 0 && det_valid === 1'b1))
+      @(posedge clk);
+    wait_clk(5);
+    pulse_reset(1'b1, 1'b1);
+    det_grant = -1;
+    read_irq_after_reset("both resets", 32'h0, 1'b1);
+    expect_irq(3'b000, "after both resets");
+
+    note("overrun: presetn alone keeps OVERRUN");
+    random_coefs(300, 2 * dut_taps);
+    write_irq(1'b0, 1'b1);
+    raise_overrun();
+    expect_irq(3'b111, "before presetn");
+    pulse_reset(1'b0, 1'b1);
+    read_irq_after_reset("presetn alone", 32'h7, 1'b0);
+    expect_irq(3'b111, "after presetn alone");
+
+    note("overrun: a segment end inside presetn sets OVERRUN");
+    write_irq(1'b0, 1'b1, 1'b1);
+    expect_irq(3'b011, "before presetn across a segment end");
+    clip_pause();
+    id = new_segment(DATA_CHANNEL, 1, 2'b11, 12, 1'b0);
+    release_segment(id);
+    while (!(seg_final_read[slot(id)] >= 0 && expect_data.size() <= 8))
+      @(posedge clk);
+    pulse_reset(1'b0, 1'b1);
+    if (!(irq_set_ps > presetn_fall_ps && irq_set_ps < $time))
+      fail($sformatf("overrun: the segment end at %0d ps fell outside presetn (%0d to %0d ps)", irq_set_ps,
+                     presetn_fall_ps, $time));
+    note($sformatf("overrun: the segment end came %0d ps after presetn fell", irq_set_ps - presetn_fall_ps));
+    read_irq_after_reset("presetn across a segment end", 32'h7, 1'b0);
+    clip_resume();
+    wait_idle("segment across presetn");
+    expect_irq(3'b111, "after a segment end inside presetn");
+
+    note("overrun: sustained segments with firmware late to clear PENDING");
+    write_irq(1'b1, 1'b1, 1'b1);
+    count = 16;
+    firmware_action = new[count];
+    firmware_delay = new[count];
+    for (int i = 0; i < count; i++) begin
+      firmware_action[i] = firmware_pattern[i % 8];
+      firmware_delay[i] = (firmware_action[i] == 3) ? rand_range(0, 0, 30) : rand_range(0, 0, 300);
+    end
+    smp_rate = 100;
+    nbr_rate = 100;
+    det_rate = 100;
+    first = segments_done;
+    decided_set = 0;
+    decided_clear = 0;
+    fork
+      for (int i = 0; i < count; i++)
+        send_segment(i % 2 ? DATA_RANDOM : DATA_CHANNEL, 1, 2'b11, 12);
+      late_firmware(first, count, decided_set, decided_clear);
+    join
+    wait_idle("sustained segments", 60000);
+    note($sformatf("overrun: firmware found OVERRUN set %0d times and clear %0d times where the read was decided",
+                   decided_set, decided_clear));
+    if (decided_set < 3 || decided_clear < 3)
+      fail("overrun: the sustained segments decided too few OVERRUN reads each way");
+    check_coefs("end of overrun run");
+    check_status_idle("end of overrun run");
+  endtask
+
   // Run the sustained workload
 
   task automatic test_workload();
@@ -2874,6 +3344,7 @@ module itic_tb;
       "workload": test_workload();
       "same_cycle": test_same_cycle();
       "clip": test_clip();
+      "overrun": test_overrun();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 504961e..f083dcd 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,9 +1,10 @@
 #!/bin/sh
 # Testbench runs
 #
-# Usage: SIM=COMMAND tb/run_bench.sh [OUTPUT_DIR [FILTER]]
+# Usage: SIM=COMMAND [BENCH_DESIGN=JSON BENCH_CONFIG=TOML] tb/run_bench.sh [OUTPUT_DIR [FILTER]]
 # COMMAND is called once a run as: COMMAND FILE_LIST TOP PLUSARGS...
 # FILTER keeps the runs whose plusargs contain it.
+# The runs are the design's, then those of the bound bench that the design does not list.
 
 set -u
 
@@ -14,28 +15,31 @@ fi
 
 out=${1:-build/sim}
 filter=${2:-}
+design_file=${BENCH_DESIGN:-design.json}
+config_file=${BENCH_CONFIG:-signoff/itic.toml}
 mkdir -p "$out" || exit 2
 
 # List sources: probe first, then SRAM and clock-gate models, RTL, model and bench
 # The bench files are those of the sign-off's bound bench, so that these RTL runs carry the checkers.
-python3 - "$out" <<'EOF' || exit 2
+python3 - "$out" "$design_file" "$config_file" <<'EOF' || exit 2
 import json
 import sys
 import tomllib
 
 out = sys.argv[1]
-design = json.load(open("design.json"))
-with open("signoff/itic.toml", "rb") as handle:
+design = json.load(open(sys.argv[2]))
+with open(sys.argv[3], "rb") as handle:
     config = tomllib.load(handle)
 bound = [bench for bench in config.get("extra_bench", []) if bench["top"] == design["bench"]["top"]]
 if len(bound) != 1:
-    sys.exit("bench: expected one bound bench of %s in signoff/itic.toml, found %d" % (design["bench"]["top"], len(bound)))
+    sys.exit("bench: expected one bound bench of %s in %s, found %d" % (design["bench"]["top"], sys.argv[3], len(bound)))
 models = ["sim/itic_sram_probe.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_256x32.sv", "sim/icg_cell.sv"]
 files = models + design["files"] + [f for f in bound[0]["files"] if f not in models]
 with open(out + "/files.f", "w") as handle:
     handle.write("\n".join(files) + "\n")
 with open(out + "/runs.txt", "w") as handle:
-    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
+    runs = design["bench"]["plusargs"]
+    handle.write("\n".join(runs + [entry for entry in bound[0]["plusargs"] if entry not in runs]) + "\n")
 with open(out + "/bench.txt", "w") as handle:
     handle.write("%s %s\n" % (design["bench"]["top"], design["clocks"][0]["period_ns"]))
 EOF
