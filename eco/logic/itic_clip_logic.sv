// CLIP count logic for the functional ECO

// Each input is the QN pin of a 1.0 register, so it carries the register's complement. The two response
// inputs are the next states that 1.0 computes for its response registers, and the outputs replace them.
module itic_clip_logic (
  input  logic             clk,
  input  logic             clk_queue,
  input  logic             rst_n,
  input  logic             valid_e4_n,
  input  logic             last_e4_n,
  input  logic             final_pass_e4_n,
  input  logic [7:0][2:0]  residual_top_n,
  input  logic             seg_done_n,
  input  logic             request_seen_n,
  input  logic             request_last_n,
  input  logic             held_write_n,
  input  logic [9:0]       held_address_n,
  input  logic [12:0]      resp_rdata_next,
  input  logic             resp_err_next,
  output logic [12:0]      clip_rdata_next,
  output logic             clip_err_next
);

  logic [12:0] clip_total;
  logic        cmd_valid;

  assign cmd_valid = ~request_seen_n & request_last_n & rst_n;

  itic_clip_counter u_output_queue (
    .clk_queue    (clk_queue),
    .rst          (~rst_n),
    .in_valid     (~valid_e4_n & ~final_pass_e4_n),
    .last         (~last_e4_n),
    .residual_top (~residual_top_n),
    .clip_total   (clip_total)
  );

  itic_clip_register u_regfile (
    .clk             (clk),
    .rst             (~rst_n),
    .seg_done        (~seg_done_n),
    .cmd_valid       (cmd_valid),
    .cmd_write       (~held_write_n),
    .cmd_address     (~held_address_n),
    .clip_total      (clip_total),
    .resp_rdata_next (resp_rdata_next),
    .resp_err_next   (resp_err_next),
    .clip_rdata_next (clip_rdata_next),
    .clip_err_next   (clip_err_next)
  );

endmodule
