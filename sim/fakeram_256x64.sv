// 256x64 SRAM model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Write plainly, read registered, and return unknown data in a cycle without a read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      itic_sram_probe::read_count <= itic_sram_probe::read_count + 1;
      itic_sram_probe::last_read_cycle_time <= $time;
      itic_sram_probe::last_read_data <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
