// Neighbor buffer

module itic_neighbor_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clk_work,
  input  logic        nbr_write,
  input  logic        nbr_write_slot,
  input  logic [7:0]  nbr_write_address,
  input  logic [31:0] nbr_write_data,
  input  logic        rd_valid,
  input  logic        rd_slot,
  input  logic [8:0]  rd_word,
  output logic [31:0] nbr_e1
);

  logic [1:0][31:0] read_data;
  logic             load_e0;
  logic             slot_e0;
  logic             capture_clock;
  logic             capture_enable;

  // One macro per slot, read with the even sample words only
  for (genvar slot = 0; slot < 2; slot++) begin : g_sram
    logic write;
    logic read;

    assign write = nbr_write & (nbr_write_slot == 1'(slot));
    assign read = rd_valid & (rd_slot == 1'(slot)) & ~rd_word[0];

    itic_sram_256x32 u_sram (
      .clk          (clk),
      .chip_enable  (write | read),
      .write_enable (write),
      .address      (write ? nbr_write_address : rd_word[8:1]),
      .write_data   (nbr_write_data),
      .read_data    (read_data[slot])
    );
  end

  // Track the read through E0
  always_ff @(posedge clk) begin
    if (rst) begin
      load_e0 <= 1'b0;
      slot_e0 <= 1'b0;
    end else begin
      load_e0 <= rd_valid & ~rd_word[0];
      slot_e0 <= rd_slot;
    end
  end

  // Capture at E1 and hold through the odd word
  assign capture_enable = load_e0 | rst;

  itic_clock_gate u_capture_gate (
    .clk         (clk_work),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (rst) begin
      nbr_e1 <= '0;
    end else begin
      nbr_e1 <= read_data[slot_e0];
    end
  end

endmodule
