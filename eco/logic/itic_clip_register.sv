// CLIP register and its read

module itic_clip_register (
  input  logic        clk,
  input  logic        rst,
  input  logic        seg_done,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_address,
  input  logic [12:0] clip_total,
  input  logic [12:0] resp_rdata_next,
  input  logic        resp_err_next,
  output logic [12:0] clip_rdata_next,
  output logic        clip_err_next
);

  logic [12:0] clip_count;
  logic        select_clip;

  assign select_clip = (cmd_address == 10'h005);

  // Hold the clipped count of the last finished segment
  always_ff @(posedge clk) begin
    if (rst) begin
      clip_count <= '0;
    end else if (seg_done) begin
      clip_count <= clip_total;
    end
  end

  // Add CLIP to the response
  // 1.0 answers address 0x005 with an error and read data 0, so the count is ORed into the data and the
  // error is cleared for that address.
  assign clip_rdata_next = resp_rdata_next | ({13{cmd_valid & select_clip & ~cmd_write}} & clip_count);
  assign clip_err_next = resp_err_next & ~(cmd_valid & select_clip);

endmodule
