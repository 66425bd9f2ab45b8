// Output queue and detector port

module itic_output_queue
  import itic_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             scan_en,
  input  logic             clk_queue,
  input  logic             port_close,
  input  logic             valid_e4,
  input  tag_t             tag_e4,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0][9:0]  r_e4,
  input  logic             det_ready,
  output logic             det_valid,
  output logic [63:0]      det_data,
  output logic             credit_return,
  output logic             seg_done,
  output logic             queue_gate_en
);

  // A credit is spent at issue and comes back seven edges later (issue, E0 to E4, port load, credit flop),
  // so seven credits keep one word a cycle. Eleven entries leave room for four more pipeline stages.
  localparam int ENTRIES = 11;

  logic                     in_valid;
  logic [63:0]              in_data;
  logic [ENTRIES-1:0][64:0] storage;
  logic [3:0]               write_pointer;
  logic [3:0]               read_pointer;
  logic [3:0]               count;
  logic                     det_last;
  logic                     port_valid;
  logic [64:0]              stored;
  logic [64:0]              head;
  logic                     available;
  logic                     port_open;
  logic                     port_load;

  // Saturate residuals to bytes
  assign in_valid = valid_e4 & tag_e4.final_pass;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if ($signed(r_e4[lane]) > 10'sd127) begin
        in_data[8*lane +: 8] = 8'h7f;
      end else if ($signed(r_e4[lane]) < -10'sd128) begin
        in_data[8*lane +: 8] = 8'h80;
      end else begin
        in_data[8*lane +: 8] = r_e4[lane][7:0];
      end
    end
  end

  // Write every final-pass word, even one that goes straight on to the port
  always_ff @(posedge clk_queue) begin
    if (rst) begin
      storage <= '0;
    end else if (in_valid) begin
      storage[write_pointer] <= {tag_e4.last, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= (write_pointer == 4'(ENTRIES - 1)) ? '0 : write_pointer + 4'd1;
    end
  end

  // Select the next word for the port
  assign available = (count != '0) | in_valid;
  always_comb begin
    stored = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_pointer == 4'(entry)) begin
        stored = storage[entry];
      end
    end
  end

  assign head = (count == '0) ? {tag_e4.last, in_data} : stored;

  // Keep det_ready on enables only. It reaches the port register, the read side and the two pulse flops.
  assign port_open = ~port_valid | det_ready;
  assign port_load = port_open & available;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (port_load) begin
      read_pointer <= (read_pointer == 4'(ENTRIES - 1)) ? '0 : read_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (in_valid & ~port_load) begin
      count <= count + 4'd1;
    end else if (~in_valid & port_load) begin
      count <= count - 4'd1;
    end
  end

  // Load the port register
  // Keep port_valid as a second copy of det_valid, so the output pin carries no internal load.
  always_ff @(posedge clk) begin
    if (port_close) begin
      det_valid <= 1'b0;
      port_valid <= 1'b0;
    end else if (port_open) begin
      det_valid <= available;
      port_valid <= available;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (rst) begin
      det_last <= 1'b0;
      det_data <= '0;
    end else if (port_load) begin
      det_last <= head[64];
      det_data <= head[63:0];
    end
  end

  // Return credits and flag the segment end
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      seg_done <= 1'b0;
    end else begin
      credit_return <= port_load;
      seg_done <= port_valid & det_ready & det_last;
    end
  end

  assign queue_gate_en = (count != '0) | in_valid;

endmodule
