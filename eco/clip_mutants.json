[
 {
  "name": "limit_high",
  "file": "rtl/itic_output_queue.sv",
  "what": "upper limit moved by one, 128 counted as in range",
  "old": "if (($signed(r_e4[lane]) > 10'sd127) |",
  "new": "if (($signed(r_e4[lane]) > 10'sd128) |"
 },
 {
  "name": "limit_low",
  "file": "rtl/itic_output_queue.sv",
  "what": "lower limit moved by one, -128 counted as clipped",
  "old": "| ($signed(r_e4[lane]) < -10'sd128)) begin",
  "new": "| ($signed(r_e4[lane]) < -10'sd127)) begin"
 },
 {
  "name": "lane_dropped",
  "file": "rtl/itic_output_queue.sv",
  "what": "the last lane of a word not counted",
  "old": "    for (int lane = 0; lane < 8; lane++) begin\n      if (($signed",
  "new": "    for (int lane = 0; lane < 7; lane++) begin\n      if (($signed"
 },
 {
  "name": "sum_not_cleared",
  "file": "rtl/itic_output_queue.sv",
  "what": "the sum of a segment carried into the next",
  "old": "      clip_sum <= '0;\n      clip_total <= clip_sum + 13'(clipped);",
  "new": "      clip_total <= clip_sum + 13'(clipped);"
 },
 {
  "name": "last_word_dropped",
  "file": "rtl/itic_output_queue.sv",
  "what": "the segment's last word left out of its total",
  "old": "clip_total <= clip_sum + 13'(clipped);",
  "new": "clip_total <= clip_sum;"
 },
 {
  "name": "sum_not_reset",
  "file": "rtl/itic_output_queue.sv",
  "what": "rst_n in mid-segment leaves the partial sum",
  "old": "      clip_sum <= '0;\n      clip_total <= '0;",
  "new": "      clip_total <= '0;"
 },
 {
  "name": "loaded_early",
  "file": "rtl/itic_regfile.sv",
  "what": "CLIP follows the queue's total, not the segment end",
  "old": "    end else if (seg_done) begin\n      clip_count <= clip_total;",
  "new": "    end else begin\n      clip_count <= clip_total;"
 },
 {
  "name": "wrong_offset",
  "file": "rtl/itic_regfile.sv",
  "what": "CLIP decoded at word 0x006",
  "old": "localparam logic [9:0] CLIP_ADDRESS = 10'h005;",
  "new": "localparam logic [9:0] CLIP_ADDRESS = 10'h006;"
 },
 {
  "name": "top_bit_lost",
  "file": "rtl/itic_regfile.sv",
  "what": "bit 12 of the count not read, 4,096 reads 0",
  "old": "read_value[12:0] = clip_count;",
  "new": "read_value[11:0] = clip_count[11:0];"
 }
]