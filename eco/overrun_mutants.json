[
 {
  "name": "set_without_pending",
  "file": "rtl/itic_regfile.sv",
  "what": "set by every segment end, PENDING not looked at",
  "old": "end else if (seg_done & irq_pending) begin",
  "new": "end else if (seg_done) begin"
 },
 {
  "name": "set_dropped",
  "file": "rtl/itic_regfile.sv",
  "what": "never set",
  "old": "irq_overrun <= 1'b1;",
  "new": "irq_overrun <= irq_overrun;"
 },
 {
  "name": "set_misses_clear",
  "file": "rtl/itic_regfile.sv",
  "what": "not set when a PENDING clear meets the segment end",
  "old": "end else if (seg_done & irq_pending) begin",
  "new": "end else if (seg_done & irq_pending & ~(write & select_irq & cmd_wdata[0])) begin"
 },
 {
  "name": "clear_by_bit0",
  "file": "rtl/itic_regfile.sv",
  "what": "cleared by bit 0 instead of bit 2",
  "old": "end else if (write & select_irq & cmd_wdata[2]) begin",
  "new": "end else if (write & select_irq & cmd_wdata[0]) begin"
 },
 {
  "name": "clear_by_any_write",
  "file": "rtl/itic_regfile.sv",
  "what": "cleared by every IRQ write",
  "old": "end else if (write & select_irq & cmd_wdata[2]) begin",
  "new": "end else if (write & select_irq) begin"
 },
 {
  "name": "clear_ignored",
  "file": "rtl/itic_regfile.sv",
  "what": "a write of bit 2 does not clear it",
  "old": "    end else if (write & select_irq & cmd_wdata[2]) begin\n      irq_overrun <= 1'b0;\n",
  "new": "    end else if (write & select_irq & cmd_wdata[2]) begin\n      irq_overrun <= irq_overrun;\n"
 },
 {
  "name": "clear_wins",
  "file": "rtl/itic_regfile.sv",
  "what": "a clear in the cycle of a set wins",
  "old": "    end else if (seg_done & irq_pending) begin\n      irq_overrun <= 1'b1;\n    end else if (write & select_irq & cmd_wdata[2]) begin\n      irq_overrun <= 1'b0;\n",
  "new": "    end else if (write & select_irq & cmd_wdata[2]) begin\n      irq_overrun <= 1'b0;\n    end else if (seg_done & irq_pending) begin\n      irq_overrun <= 1'b1;\n"
 },
 {
  "name": "not_reset",
  "file": "rtl/itic_regfile.sv",
  "what": "rst_n leaves OVERRUN as it was",
  "old": "      irq_overrun <= 1'b0;\n    end else if (seg_done & irq_pending) begin",
  "new": "      irq_overrun <= irq_overrun;\n    end else if (seg_done & irq_pending) begin"
 },
 {
  "name": "not_read",
  "file": "rtl/itic_regfile.sv",
  "what": "bit 2 of IRQ reads 0",
  "old": "read_value[2] = irq_overrun;",
  "new": "read_value[2] = 1'b0;"
 },
 {
  "name": "read_pending",
  "file": "rtl/itic_regfile.sv",
  "what": "bit 2 of IRQ reads PENDING",
  "old": "read_value[2] = irq_overrun;",
  "new": "read_value[2] = irq_pending;"
 },
 {
  "name": "read_wrong_bit",
  "file": "rtl/itic_regfile.sv",
  "what": "OVERRUN read at bit 3",
  "old": "read_value[2] = irq_overrun;",
  "new": "read_value[3] = irq_overrun;"
 },
 {
  "name": "raises_irq",
  "file": "rtl/itic_regfile.sv",
  "what": "OVERRUN raises irq with IRQ_EN",
  "old": "irq <= irq_pending & irq_enable;",
  "new": "irq <= (irq_pending | irq_overrun) & irq_enable;"
 },
 {
  "name": "clear_drops_irq",
  "file": "rtl/itic_regfile.sv",
  "what": "a write of bit 2 lowers irq for a cycle",
  "old": "irq <= irq_pending & irq_enable;",
  "new": "irq <= irq_pending & irq_enable & ~(write & select_irq & cmd_wdata[2]);"
 }
]
