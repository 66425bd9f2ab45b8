// Four-state reset bench

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CLK_LOW_PS = 445;
  localparam int CLK_HIGH_PS = 444;
  localparam int PCLK_HALF_PS = 2500;
  localparam int PCLK_OFFSET_PS = 1300;
  localparam int RELEASE_PS = 20200;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire         smp_ready;
  wire         nbr_ready;
  wire         det_valid;
  wire  [63:0] det_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [15:0] scan_out;

  // No traffic on the data ports, detector ready
  itic dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .smp_valid   (1'b0),
    .smp_ready   (smp_ready),
    .smp_data    (64'd0),
    .nbr_valid   (1'b0),
    .nbr_ready   (nbr_ready),
    .nbr_data    (32'd0),
    .det_valid   (det_valid),
    .det_ready   (1'b1),
    .det_data    (det_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW_PS);
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET_PS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_PS);
      pclk = 1'b0;
      #(PCLK_HALF_PS);
    end
  end

  int errors = 0;
  int samples = 0;
  bit released = 1'b0;
  int clk_edges = 0;
  int pclk_edges = 0;

  // Print the first of each kind of problem and count the rest
  int seen [string];

  function automatic void problem(string kind, string detail = "");
    errors++;
    if (!seen.exists(kind)) begin
      seen[kind] = 0;
      $display("four-state: [%0t] %s %s", $time, kind, detail);
    end
    seen[kind]++;
  endfunction

  // Count edges from the first that samples the reset low
  always @(posedge clk)
    if (!released)
      clk_edges++;

  always @(posedge pclk)
    if (!released)
      pclk_edges++;

  // Check the clk outputs in each low phase
  // From edge 3 of the reset the ports must be closed, and irq is 0 from edge 4.
  always @(negedge clk) begin
    samples++;
    if (!released) begin
      if (clk_edges >= 3) begin
        if (smp_ready !== 1'b0)
          problem($sformatf("smp_ready is %b during reset", smp_ready), $sformatf("from clk edge %0d", clk_edges));
        if (nbr_ready !== 1'b0)
          problem($sformatf("nbr_ready is %b during reset", nbr_ready), $sformatf("from clk edge %0d", clk_edges));
        if (det_valid !== 1'b0)
          problem($sformatf("det_valid is %b during reset", det_valid), $sformatf("from clk edge %0d", clk_edges));
      end
      if (clk_edges >= 4 && irq !== 1'b0)
        problem($sformatf("irq is %b during reset", irq), $sformatf("from clk edge %0d", clk_edges));
    end else begin
      if ($isunknown(smp_ready))
        problem("smp_ready unknown after reset");
      if ($isunknown(nbr_ready))
        problem("nbr_ready unknown after reset");
      if ($isunknown(det_valid))
        problem("det_valid unknown after reset");
      if ($isunknown(irq))
        problem("irq unknown after reset");
    end
  end

  always @(negedge pclk) begin
    samples++;
    if (!released) begin
      if (pclk_edges >= 3 && apb_pready !== 1'b0)
        problem($sformatf("apb_pready is %b during reset", apb_pready), $sformatf("from pclk edge %0d", pclk_edges));
    end else begin
      if ($isunknown(apb_pready))
        problem("apb_pready unknown after reset");
      if ($isunknown(apb_pslverr))
        problem("apb_pslverr unknown after reset");
    end
  end

  // One APB access
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit error_expected);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1)
      problem($sformatf("APB access to 0x%03h never completed", address));
    else if (apb_pslverr !== error_expected)
      problem($sformatf("APB access to 0x%03h gave PSLVERR %b, expected %b", address, apb_pslverr, error_expected));
    else
      $display("four-state: APB %s 0x%03h done after %0d pclk cycles", write ? "write" : "read", address, waited);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    $display("four-state: both resets low for %0d ps from an unknown state", RELEASE_PS);
    #(RELEASE_PS);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    $display("four-state: released after %0d clk and %0d pclk edges", clk_edges, pclk_edges);
    if (clk_edges < 5 || pclk_edges < 4)
      problem("reset too short for the check");

    // Idle, then a few register accesses
    repeat (50)
      @(posedge clk);
    apb_access(1'b0, 12'h004, 32'd0, 1'b0);
    apb_access(1'b1, 12'h000, 32'h0000_0C31, 1'b0);
    apb_access(1'b0, 12'h000, 32'd0, 1'b0);
    apb_access(1'b1, 12'h020, 32'd0, 1'b1);
    repeat (200)
      @(posedge clk);

    foreach (seen[kind])
      $display("four-state: %0d samples: %s", seen[kind], kind);
    if (errors == 0)
      $display("four-state: PASS %0d samples of six control outputs, none unknown after reset", samples);
    else
      $display("four-state: FAIL %0d problems in %0d samples", errors, samples);
    $finish;
  end

endmodule
