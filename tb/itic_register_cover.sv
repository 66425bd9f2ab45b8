// Same-cycle register cover

module itic_register_cover (
  input logic        clk,
  input logic        rst,
  input logic        cmd_valid,
  input logic        cmd_write,
  input logic [9:0]  cmd_address,
  input logic [11:0] cmd_wdata,
  input logic        take,
  input logic        seg_done
);

  import itic_bench_probe::*;

  longint count = 0;
  access_t kind;
  logic [11:0] offset;

  initial
    covers_bound = 1'b1;

  // Classify the access by its byte offset
  assign offset = {cmd_address, 2'b00};

  always_comb begin
    kind = ACCESS_OTHER;
    if (offset >= 12'h100 && offset < 12'h200)
      kind = cmd_write ? ACCESS_COEF_WRITE : ACCESS_COEF_READ;
    else if (offset == 12'h000 && cmd_write)
      kind = ACCESS_CTRL_WRITE;
    else if (offset == 12'h004 && !cmd_write)
      kind = ACCESS_STATUS_READ;
    else if (offset == 12'h008 && !cmd_write)
      kind = ACCESS_IRQ_READ;
    else if (offset == 12'h008 && cmd_write && cmd_wdata[0])
      kind = ACCESS_PENDING_CLEAR;
    else if (offset == 12'h00C && cmd_write)
      kind = ACCESS_SECTOR_WRITE;
  end

  // Count accesses in the cycle of a take or of a segment end
  always @(posedge clk) begin
    count++;
    if (rst === 1'b0) begin
      if (take === 1'b1)
        take_cycle = count;
      if (seg_done === 1'b1)
        done_cycle = count;
      if (cmd_valid === 1'b1) begin
        access_cycle = count;
        if (take === 1'b1)
          take_hits[kind]++;
        if (seg_done === 1'b1)
          done_hits[kind]++;
      end
    end
  end

endmodule
