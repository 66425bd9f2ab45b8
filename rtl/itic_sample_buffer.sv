// Sample buffer

module itic_sample_buffer
  import itic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clk_work,
  input  logic        smp_write,
  input  logic        smp_write_slot,
  input  logic [8:0]  smp_write_address,
  input  logic [63:0] smp_write_data,
  input  logic        rd_valid,
  input  logic        rd_slot,
  input  logic [8:0]  rd_word,
  input  tag_t        rd_tag,
  output logic        valid_e0,
  output logic        valid_e1,
  output tag_t        tag_e1,
  output logic [63:0] smp_e1
);

  logic [3:0][63:0] read_data;
  logic [1:0]       select_e0;
  tag_t             tag_e0;
  logic             capture_clock;
  logic             capture_enable;

  // Four macros, slot in the high index bit and bank in the low one
  for (genvar index = 0; index < 4; index++) begin : g_sram
    logic write;
    logic read;

    assign write = smp_write & (smp_write_slot == 1'(index / 2)) & (smp_write_address[8] == 1'(index % 2));
    assign read = rd_valid & (rd_slot == 1'(index / 2)) & (rd_word[8] == 1'(index % 2));

    itic_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (write | read),
      .write_enable (write),
      .address      (write ? smp_write_address[7:0] : rd_word[7:0]),
      .write_data   (smp_write_data),
      .read_data    (read_data[index])
    );
  end

  // Track the read through E0
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e0 <= 1'b0;
      select_e0 <= '0;
      tag_e0 <= '0;
    end else begin
      valid_e0 <= rd_valid;
      select_e0 <= {rd_slot, rd_word[8]};
      tag_e0 <= rd_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e1 <= 1'b0;
      tag_e1 <= '0;
    end else begin
      valid_e1 <= valid_e0;
      tag_e1 <= tag_e0;
    end
  end

  // Capture the sample word at E1
  assign capture_enable = valid_e0 | rst;

  itic_clock_gate u_capture_gate (
    .clk         (clk_work),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (rst) begin
      smp_e1 <= '0;
    end else begin
      smp_e1 <= read_data[select_e0];
    end
  end

endmodule
