// Neighbor bit window

module itic_window
  import itic_pkg::*;
#(
  parameter int TAPS = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 clk_work,
  input  logic                 valid_e1,
  input  tag_t                 tag_e1,
  input  logic [31:0]          nbr_e1,
  output logic [1:0][TAPS+6:0] win_e1,
  output logic                 valid_e2,
  output tag_t                 tag_e2,
  output logic                 valid_e3,
  output tag_t                 tag_e3,
  output logic                 valid_e4,
  output tag_t                 tag_e4,
  output logic [1:0][TAPS+6:0] win_e4
);

  localparam int HISTORY = TAPS - 1;
  localparam int WINDOW = TAPS + 7;

  // Valid and tag pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      tag_e2 <= '0;
      tag_e3 <= '0;
      tag_e4 <= '0;
    end else begin
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      tag_e2 <= tag_e1;
      tag_e3 <= tag_e2;
      tag_e4 <= tag_e3;
    end
  end

  // History gates
  // The running history loads on every odd word and on a pass's first word, whatever the neighbor enables,
  // because the next segment's prefix comes from the last bits of this one.
  logic history_clock;
  logic prefix_clock;
  logic history_enable;
  logic prefix_enable;

  assign history_enable = (valid_e1 & (tag_e1.odd | tag_e1.first)) | rst;
  assign prefix_enable = (valid_e1 & tag_e1.first & tag_e1.seg_first) | rst;

  itic_clock_gate u_history_gate (
    .clk         (clk_work),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  itic_clock_gate u_prefix_gate (
    .clk         (clk_work),
    .enable      (prefix_enable),
    .test_enable (scan_en),
    .gated_clk   (prefix_clock)
  );

  for (genvar k = 0; k < 2; k++) begin : g_neighbor
    logic [HISTORY-1:0]    history;
    logic [HISTORY-1:0]    prefix;
    logic [HISTORY-1:0]    history_used;
    logic [HISTORY+15:0]   span;
    logic [WINDOW-1:0]     aligned;
    logic [WINDOW-1:0]     window_e2;
    logic [WINDOW-1:0]     window_e3;
    logic [WINDOW-1:0]     window_e4;
    logic [2:0]            copy_clock;
    logic [2:0]            copy_enable;

    // Pick the bits before this neighbor word
    // A segment's first pass takes the previous segment's tail (zero at a sector start) and keeps it in prefix
    // for the later passes of the same segment.
    always_comb begin
      if (tag_e1.first & tag_e1.seg_first) begin
        history_used = tag_e1.sector ? '0 : history;
      end else if (tag_e1.first) begin
        history_used = prefix;
      end else begin
        history_used = history;
      end
    end

    assign span = {nbr_e1[16*k +: 16], history_used};
    assign aligned = tag_e1.odd ? span[8 +: WINDOW] : span[0 +: WINDOW];

    // Isolate a disabled neighbor
    // Its tree-1 registers are gated, but the bit-select and carry-save logic in front of them would still follow
    // the window. Holding its bits at zero keeps that logic still.
    assign win_e1[k] = aligned & {WINDOW{tag_e1.nbr_en[k]}};

    // Clear the tails on reset, so the first segment after it reads zeros before its first bit
    always_ff @(posedge history_clock) begin
      if (rst) begin
        history <= '0;
      end else begin
        history <= tag_e1.odd ? span[16 +: HISTORY] : history_used;
      end
    end

    always_ff @(posedge prefix_clock) begin
      if (rst) begin
        prefix <= '0;
      end else begin
        prefix <= history_used;
      end
    end

    // Delay the window to E4 for the correlator
    assign copy_enable[0] = (valid_e1 & tag_e1.nbr_en[k] & ~tag_e1.final_pass) | rst;
    assign copy_enable[1] = (valid_e2 & tag_e2.nbr_en[k] & ~tag_e2.final_pass) | rst;
    assign copy_enable[2] = (valid_e3 & tag_e3.nbr_en[k] & ~tag_e3.final_pass) | rst;

    for (genvar stage = 0; stage < 3; stage++) begin : g_copy_gate
      itic_clock_gate u_copy_gate (
        .clk         (clk_work),
        .enable      (copy_enable[stage]),
        .test_enable (scan_en),
        .gated_clk   (copy_clock[stage])
      );
    end

    always_ff @(posedge copy_clock[0]) begin
      window_e2 <= win_e1[k];
    end

    always_ff @(posedge copy_clock[1]) begin
      window_e3 <= window_e2;
    end

    always_ff @(posedge copy_clock[2]) begin
      window_e4 <= window_e3;
    end

    assign win_e4[k] = window_e4;
  end

endmodule
