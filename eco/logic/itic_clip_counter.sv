// Clipped samples of each segment

module itic_clip_counter (
  input  logic             clk_queue,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             last,
  input  logic [7:0][2:0]  residual_top,
  output logic [12:0]      clip_total
);

  logic [3:0]  clipped;
  logic [12:0] clip_sum;

  // Count the clipped samples of a word
  // A 10-bit residual lies outside -128 to 127 exactly when its top three bits differ.
  always_comb begin
    clipped = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if ((residual_top[lane] != 3'b000) & (residual_top[lane] != 3'b111)) begin
        clipped = clipped + 4'd1;
      end
    end
  end

  // Sum them over the segment
  always_ff @(posedge clk_queue) begin
    if (rst) begin
      clip_sum <= '0;
      clip_total <= '0;
    end else if (in_valid & last) begin
      clip_sum <= '0;
      clip_total <= clip_sum + 13'(clipped);
    end else if (in_valid) begin
      clip_sum <= clip_sum + 13'(clipped);
    end
  end

endmodule
