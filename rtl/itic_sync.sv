// Synchronizer chain

module itic_sync #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              d,
  output logic [STAGES-1:0] q
);

  // Keep these flops free of reset, because the chain itself carries the reset level.
  always_ff @(posedge clk) begin
    q <= {q[STAGES-2:0], d};
  end

endmodule
