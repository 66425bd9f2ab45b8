// Pass sequencer

module itic_sequencer
  import itic_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic       scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic       ctrl_enable,
  input  logic [1:0] ctrl_passes,
  input  logic [1:0] ctrl_nbr_en,
  input  logic [3:0] ctrl_shift,
  input  logic       sector_start,
  input  logic [1:0] smp_full,
  input  logic [1:0] nbr_full,
  input  logic       upd_done,
  input  logic       credit_return,
  input  logic       seg_done,
  output logic       rd_valid,
  output logic       rd_slot,
  output logic [8:0] rd_word,
  output tag_t       rd_tag,
  output logic [1:0] slot_free,
  output logic       take,
  output logic       busy
);

  localparam logic [3:0] CREDITS = 4'd11;

  logic       work_pointer;
  logic       active;
  logic       waiting;
  logic       segment_slot;
  logic [1:0] segment_passes;
  logic [1:0] segment_nbr_en;
  logic [3:0] segment_shift;
  logic       segment_sector;
  logic [1:0] pass;
  logic [8:0] word;
  logic [3:0] credits;
  logic [1:0] segments_open;
  logic       final_pass;
  logic       credit_available;
  logic       issue;
  logic       last_issue;
  logic       segment_end;

  // Decide issue and take
  assign final_pass = (pass == segment_passes);
  assign credit_available = (credits != '0) | credit_return;
  assign issue = active & (~waiting | upd_done) & (~final_pass | credit_available);
  assign last_issue = issue & (word == 9'd511);
  assign segment_end = last_issue & final_pass;
  assign take = ctrl_enable & smp_full[work_pointer] & nbr_full[work_pointer] & (~active | segment_end);

  // Free the slot after its last read
  assign slot_free[0] = segment_end & ~segment_slot;
  assign slot_free[1] = segment_end & segment_slot;

  // Take a loaded slot and sample the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      work_pointer <= 1'b0;
      segment_slot <= 1'b0;
      segment_passes <= '0;
      segment_nbr_en <= '0;
      segment_shift <= '0;
      segment_sector <= 1'b0;
    end else if (take) begin
      work_pointer <= ~work_pointer;
      segment_slot <= work_pointer;
      segment_passes <= ctrl_passes;
      segment_nbr_en <= ctrl_nbr_en;
      segment_shift <= ctrl_shift;
      segment_sector <= sector_start;
    end
  end

  // Step words and passes
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pass <= '0;
      word <= '0;
    end else if (take) begin
      active <= 1'b1;
      pass <= '0;
      word <= '0;
    end else if (issue) begin
      word <= word + 9'd1;
      if (last_issue) begin
        active <= ~final_pass;
        pass <= pass + 2'd1;
      end
    end
  end

  // Hold off the next pass until the update is written. The done pulse clears the wait even when no
  // credit lets the first read go in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (last_issue & ~final_pass) begin
      waiting <= 1'b1;
    end else if (upd_done) begin
      waiting <= 1'b0;
    end
  end

  // Register the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_slot <= 1'b0;
      rd_word <= '0;
      rd_tag <= '0;
    end else if (issue) begin
      rd_slot <= segment_slot;
      rd_word <= word;
      rd_tag.first <= (word == 9'd0);
      rd_tag.last <= (word == 9'd511);
      rd_tag.final_pass <= final_pass;
      rd_tag.seg_first <= (pass == 2'd0);
      rd_tag.sector <= segment_sector;
      rd_tag.nbr_en <= segment_nbr_en;
      rd_tag.shift <= segment_shift;
      rd_tag.odd <= word[0];
    end
  end

  // Count output queue credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else if (credit_return & ~(issue & final_pass)) begin
      credits <= credits + 4'd1;
    end else if (~credit_return & issue & final_pass) begin
      credits <= credits - 4'd1;
    end
  end

  // Track segments from take to the last accepted word
  always_ff @(posedge clk) begin
    if (rst) begin
      segments_open <= '0;
    end else if (take & ~seg_done) begin
      segments_open <= segments_open + 2'd1;
    end else if (~take & seg_done) begin
      segments_open <= segments_open - 2'd1;
    end
  end

  // Count the take cycle as busy, and drop busy once the done pulse follows the last acceptance
  assign busy = take | (segments_open == 2'd2) | ((segments_open == 2'd1) & ~seg_done);

endmodule
