// Input capture and slot fill

module itic_fill (
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        clk_fill,
  input  logic        port_close,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        nbr_valid,
  input  logic [31:0] nbr_data,
  input  logic [1:0]  slot_free,
  output logic        smp_ready,
  output logic        nbr_ready,
  output logic [1:0]  smp_full,
  output logic [1:0]  nbr_full,
  output logic        smp_write,
  output logic        smp_write_slot,
  output logic [8:0]  smp_write_address,
  output logic [63:0] smp_write_data,
  output logic        nbr_write,
  output logic        nbr_write_slot,
  output logic [7:0]  nbr_write_address,
  output logic [31:0] nbr_write_data,
  output logic        fill_gate_en
);

  logic       smp_wrap;
  logic [8:0] smp_count_next;
  logic       smp_pointer_next;
  logic [1:0] smp_full_next;
  logic [9:0] smp_reserved;
  logic       nbr_wrap;
  logic [7:0] nbr_count_next;
  logic       nbr_pointer_next;
  logic [1:0] nbr_full_next;
  logic [8:0] nbr_reserved;

  // Capture the ports
  always_ff @(posedge clk_fill) begin
    if (rst) begin
      smp_write_data <= '0;
    end else if (smp_ready) begin
      smp_write_data <= smp_data;
    end
  end

  always_ff @(posedge clk_fill) begin
    if (rst) begin
      nbr_write_data <= '0;
    end else if (nbr_ready) begin
      nbr_write_data <= nbr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_write <= 1'b0;
      nbr_write <= 1'b0;
    end else begin
      smp_write <= smp_valid & smp_ready;
      nbr_write <= nbr_valid & nbr_ready;
    end
  end

  // Advance the sample slot
  assign smp_wrap = smp_write & (smp_write_address == 9'd511);
  assign smp_count_next = smp_wrap ? '0 : smp_write_address + 9'(smp_write);
  assign smp_pointer_next = smp_write_slot ^ smp_wrap;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      smp_full_next[slot] = (smp_full[slot] & ~slot_free[slot]) | (smp_wrap & (smp_write_slot == 1'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_write_address <= '0;
      smp_write_slot <= 1'b0;
      smp_full <= '0;
    end else begin
      smp_write_address <= smp_count_next;
      smp_write_slot <= smp_pointer_next;
      smp_full <= smp_full_next;
    end
  end

  // Advance the neighbor slot
  assign nbr_wrap = nbr_write & (nbr_write_address == 8'd255);
  assign nbr_count_next = nbr_wrap ? '0 : nbr_write_address + 8'(nbr_write);
  assign nbr_pointer_next = nbr_write_slot ^ nbr_wrap;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      nbr_full_next[slot] = (nbr_full[slot] & ~slot_free[slot]) | (nbr_wrap & (nbr_write_slot == 1'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nbr_write_address <= '0;
      nbr_write_slot <= 1'b0;
      nbr_full <= '0;
    end else begin
      nbr_write_address <= nbr_count_next;
      nbr_write_slot <= nbr_pointer_next;
      nbr_full <= nbr_full_next;
    end
  end

  // Compute ready a cycle ahead. A word that may be accepted in this cycle is counted as if it came,
  // because the ready flop must not wait for the valid port.
  assign smp_reserved = {1'b0, smp_count_next} + 10'(smp_ready);
  assign nbr_reserved = {1'b0, nbr_count_next} + 9'(nbr_ready);

  always_ff @(posedge clk) begin
    if (port_close) begin
      smp_ready <= 1'b0;
      nbr_ready <= 1'b0;
    end else begin
      smp_ready <= ~smp_full_next[smp_pointer_next] & (smp_reserved < 10'd512);
      nbr_ready <= ~nbr_full_next[nbr_pointer_next] & (nbr_reserved < 9'd256);
    end
  end

  assign fill_gate_en = smp_ready | nbr_ready;

endmodule
