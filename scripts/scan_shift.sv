// Scan shift bench

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD_PS = 5000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         smp_ready;
  wire         nbr_ready;
  wire         det_valid;
  wire  [63:0] det_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  // Functional inputs stay quiet, scan_en is held high
  itic dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .smp_valid   (1'b0),
    .smp_ready   (smp_ready),
    .smp_data    (64'd0),
    .nbr_valid   (1'b0),
    .nbr_ready   (nbr_ready),
    .nbr_data    (32'd0),
    .det_valid   (det_valid),
    .det_ready   (1'b0),
    .det_data    (det_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int max_length = 1024;
  int seed = 1;
  logic clk_on;
  logic pclk_on;

  // One shift cycle
  // Both clocks rise together. The inputs change and the outputs are read in
  // the low phase, so the bench needs no delays in the cell models.
  task automatic shift(input logic [15:0] bits, output logic [15:0] seen);
    scan_in = bits;
    #(PERIOD_PS / 2);
    clk = clk_on;
    pclk = pclk_on;
    #(PERIOD_PS / 2);
    clk = 1'b0;
    pclk = 1'b0;
    #1;
    seen = scan_out;
  endtask

  // Flush, then shift a 1 followed by random bits
  // The first change at scan_out gives the chain length, and every later bit must
  // match what went in that many cycles before, inverted once for each odd stage.
  task automatic run_phase(input string name, input logic use_clk, input logic use_pclk);
    logic [15:0] seen;
    logic [15:0] start;
    logic [15:0] stream [];
    int length [CHAINS];
    int errors [CHAINS];
    bit moved [CHAINS];
    int cycles;
    int from;

    clk_on = use_clk;
    pclk_on = use_pclk;
    cycles = max_length + 64;
    stream = new[cycles];
    stream[0] = '1;
    for (int k = 1; k < cycles; k++)
      stream[k] = 16'($urandom);

    $display("scan: phase %s, flushing %0d cycles", name, max_length + 4);
    seen = scan_out;
    for (int k = 0; k < max_length + 4; k++)
      shift('0, seen);
    start = seen;

    $display("scan: phase %s, shifting %0d cycles", name, cycles);
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      errors[i] = 0;
      moved[i] = 1'b0;
    end
    for (int k = 0; k < cycles; k++) begin
      shift(stream[k], seen);
      for (int i = 0; i < CHAINS; i++) begin
        if (seen[i] !== start[i])
          moved[i] = 1'b1;
        if (length[i] == 0) begin
          if (seen[i] !== start[i])
            length[i] = k + 1;
        end else if (seen[i] !== (stream[k - length[i] + 1][i] ^ start[i])) begin
          errors[i]++;
        end
      end
    end

    // Report each chain
    for (int i = 0; i < CHAINS; i++) begin
      if (!moved[i])
        $display("chain %0d phase %s still %b", i, name, start[i]);
      else if (start[i] !== 1'b0 && start[i] !== 1'b1)
        $display("chain %0d phase %s broken: output %b after the flush", i, name, start[i]);
      else if (errors[i] != 0)
        $display("chain %0d phase %s broken: %0d of %0d bits wrong after length %0d", i, name, errors[i],
                 cycles - length[i], length[i]);
      else
        $display("chain %0d phase %s length %0d polarity %0d", i, name, length[i], start[i]);
    end
  endtask

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan: %0d chains, up to %0d flops each, shift period %0d ps", CHAINS, max_length, PERIOD_PS);

    // Shift with both clocks, as in shift mode
    run_phase("both", 1'b1, 1'b1);

    // Shift with one clock at a time to find chains that mix clocks
    run_phase("clk", 1'b1, 1'b0);
    run_phase("pclk", 1'b0, 1'b1);

    $display("scan: bench done");
    $finish;
  end

endmodule
