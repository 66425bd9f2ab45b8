// Block with known reset faults

module itic (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic        nbr_valid,
  output logic        nbr_ready,
  input  logic [31:0] nbr_data,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic pclk_reset;

  // Ready is set in reset
  always_ff @(posedge clk)
    smp_ready <= 1'b1;

  // Valid has no reset and no input to load it
  always_ff @(posedge clk)
    if (smp_valid)
      det_valid <= 1'b1;

  // Error flop loads only on an access
  always_ff @(posedge pclk)
    pclk_reset <= !presetn;

  always_ff @(posedge pclk)
    if (pclk_reset)
      apb_pready <= 1'b0;
    else
      apb_pready <= apb_psel && apb_penable && !apb_pready;

  always_ff @(posedge pclk)
    if (apb_psel && apb_penable && apb_paddr == 12'h7FF)
      apb_pslverr <= 1'b1;

  assign nbr_ready = 1'b0;
  assign irq = 1'b0;
  assign det_data = '0;
  assign apb_prdata = '0;
  assign scan_out = '0;

endmodule
