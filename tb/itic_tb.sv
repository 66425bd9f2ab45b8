// ITIC top-level testbench

module itic_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import itic_model_pkg::*;
  import itic_bench_probe::*;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_IRQ = 12'h008;
  localparam bit [11:0] ADDR_SECTOR = 12'h00C;
  localparam bit [11:0] ADDR_TAPS = 12'h010;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0C30;
  localparam int PCLK_HALF_PS = 2500;
  localparam int RESET_PS = 20000;
  localparam int MAX_SEGS = 64;
  localparam int PASS_LIMIT = 560;
  localparam int LATENCY_LIMIT = 8;

  // Connect the block
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [63:0] smp_data = '0;
  logic        nbr_valid = 1'b0;
  logic        nbr_ready;
  logic [31:0] nbr_data = '0;
  logic        det_valid;
  logic        det_ready = 1'b0;
  logic [63:0] det_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  itic dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .nbr_valid   (nbr_valid),
    .nbr_ready   (nbr_ready),
    .nbr_data    (nbr_data),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Hold run settings
  string test_name = "directed";
  string load_name = "full";
  int seed = 1;
  int clk_period_ps = 889;
  int clk_low_ps = 445;
  int clk_high_ps = 444;
  int pclk_offset_ps = 0;
  int pclk_delay_ps = 0;
  bit clocks_ready = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;
  int errors = 0;
  int dut_taps = 16;
  bit trace = 1'b0;

  // Keep one random stream per process (0 main, 1 samples, 2 neighbors, 3 detector)
  bit [63:0] rng [4];

  function automatic bit [31:0] rand32(int stream);
    bit [63:0] state;
    state = rng[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    rng[stream] = state;
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(rand32(stream) % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR %s", $time, message);
    if (errors == 41)
      $display("[%0t] further errors are counted but not printed", $time);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Drive the clocks

  initial begin
    real period_ns;
    period_ns = 0.889;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("load=%s", load_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    for (int stream = 0; stream < 4; stream++)
      rng[stream] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1) + 64'h1234_5678 * longint'(stream + 3);
    for (int stream = 0; stream < 4; stream++)
      repeat (8)
        void'(rand32(stream));
    pclk_offset_ps = 100 + rand_range(0, 0, 2 * PCLK_HALF_PS - 200);
    clocks_ready = 1'b1;
    forever begin
      #(clk_low_ps);
      cycle++;
      clk = 1'b1;
      #(clk_high_ps);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(pclk_offset_ps);
    forever begin
      pcycle++;
      pclk = 1'b1;
      #(PCLK_HALF_PS);
      pclk = 1'b0;
      #(PCLK_HALF_PS);
      if (pclk_delay_ps > 0) begin
        #(pclk_delay_ps);
        pclk_delay_ps = 0;
      end
    end
  end

  function automatic bit near_edge(longint now);
    longint clk_phase;
    longint pclk_phase;
    clk_phase = (now - clk_low_ps) % clk_period_ps;
    pclk_phase = (now - pclk_offset_ps) % (2 * PCLK_HALF_PS);
    if (clk_phase < 3 || clk_phase > clk_period_ps - 3)
      return 1'b1;
    if (pclk_phase < 3 || pclk_phase > 2 * PCLK_HALF_PS - 3)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic step_off_edges();
    while (near_edge($time))
      #1;
  endtask

  task automatic wait_clk(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count)
      @(posedge pclk);
  endtask

  // Track each reset from the pins

  bit clk_sync [3];
  bit pclk_sync [3];
  bit close_last_edge = 1'b0;
  bit pclose_last_edge = 1'b0;
  int clk_edges_seen = 0;
  int pclk_edges_seen = 0;

  // Judge reads and words only once the first reset has cleared the start state
  int reset_edges = 0;
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    if (clk_sync[2] && reset_edges < 2)
      reset_edges <= reset_edges + 1;
    if (reset_edges == 2)
      reset_acted <= 1'b1;
  end

  always @(posedge clk) begin
    bit port_close;
    port_close = clk_sync[1] | clk_sync[2];
    if (clk_edges_seen > 4) begin
      if (close_last_edge && smp_ready !== 1'b0)
        fail("smp_ready not 0 one edge after the clk port close");
      if (close_last_edge && nbr_ready !== 1'b0)
        fail("nbr_ready not 0 one edge after the clk port close");
      if (close_last_edge && det_valid !== 1'b0)
        fail("det_valid not 0 one edge after the clk port close");
      if (clk_sync[2] && smp_valid && smp_ready)
        fail("sample word accepted while the clk logic is in reset");
      if (clk_sync[2] && nbr_valid && nbr_ready)
        fail("neighbor word accepted while the clk logic is in reset");
      if (clk_sync[2] && det_valid && det_ready)
        fail("cleaned word delivered while the clk logic is in reset");
      if (!port_close && !close_last_edge) begin
        if ($isunknown({smp_ready, nbr_ready, det_valid, irq}))
          fail("unknown level on smp_ready, nbr_ready, det_valid or irq");
      end
    end
    close_last_edge <= port_close;
    clk_sync[2] <= clk_sync[1];
    clk_sync[1] <= clk_sync[0];
    clk_sync[0] <= !rst_n;
    clk_edges_seen <= clk_edges_seen + 1;
  end

  always @(posedge pclk) begin
    bit port_close;
    port_close = pclk_sync[1] | pclk_sync[2];
    if (pclk_edges_seen > 4) begin
      if (pclose_last_edge && apb_pready !== 1'b0)
        fail("apb_pready not 0 one edge after the pclk port close");
      if (!port_close && !pclose_last_edge && $isunknown(apb_pready))
        fail("unknown level on apb_pready");
    end
    pclose_last_edge <= port_close;
    pclk_sync[2] <= pclk_sync[1];
    pclk_sync[1] <= pclk_sync[0];
    pclk_sync[0] <= !presetn;
    pclk_edges_seen <= pclk_edges_seen + 1;
  end

  // Drive APB accesses

  bit apb_abort_on_reset = 1'b1;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit completed);
    int waited;
    completed = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn && apb_abort_on_reset) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0 && presetn)
        fail($sformatf("apb_pready unknown during an access to 0x%03h", address));
      waited++;
      if (waited > 600) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    completed = 1'b1;
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr unknown at 0x%03h", address));
    if (!write && !apb_pslverr && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata unknown at 0x%03h", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, rdata, error, completed);
    if (completed && error !== expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: PSLVERR %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit completed;
    apb_access(1'b0, address, 32'h0, data, error, completed);
    if (completed && error !== expect_error)
      fail($sformatf("read of 0x%03h: PSLVERR %0d, expected %0d", address, error, expect_error));
    if (completed && error && data !== 32'h0)
      fail($sformatf("refused read of 0x%03h returned 0x%08h, expected 0", address, data));
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] expected, bit expect_error = 1'b0);
    bit [31:0] data;
    reg_read(address, data, expect_error);
    if (!expect_error && data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  function automatic bit [11:0] coef_address(int k, int j);
    return 12'h100 + 12'(k * 'h80) + 12'(4 * j);
  endfunction

  // Mirror the registers

  bit [31:0] ctrl_shadow = CTRL_RESET;
  bit sector_shadow = 1'b1;
  bit first_after_reset = 1'b1;
  bit irq_en_shadow = 1'b0;
  bit pending_model = 1'b0;
  bit pending_next = 1'b0;
  bit irq_model = 1'b0;
  int irq_hold = 0;
  int segments_done = 0;

  function automatic bit [31:0] ctrl_value(bit enable, int passes, bit [1:0] enables, int shift);
    bit [31:0] value;
    value = '0;
    value[0] = enable;
    value[2:1] = 2'(passes - 1);
    value[5:4] = enables;
    value[11:8] = 4'(shift);
    return value;
  endfunction

  task automatic write_ctrl(bit [31:0] value);
    reg_write(ADDR_CTRL, value);
    ctrl_shadow = value;
  endtask

  task automatic write_irq(bit clear_pending, bit enable);
    irq_hold = 1;
    reg_write(ADDR_IRQ, {30'd0, enable, clear_pending});
    irq_en_shadow = enable;
    if (clear_pending)
      pending_model = 1'b0;
    wait_clk(3);
    irq_hold = 0;
  endtask

  task automatic write_coef(int k, int j, int value);
    reg_write(coef_address(k, j), 32'(value));
    itic_model_pkg::coef[k][j] = saturate(value, 12);
  endtask

  task automatic check_coefs(string where);
    bit [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < dut_taps; j++) begin
        reg_read(coef_address(k, j), data);
        if (data !== 32'(itic_model_pkg::coef[k][j])) begin
          mismatches++;
          fail($sformatf("%s: h[%0d][%0d] reads 0x%08h, model %0d", where, k, j, data, itic_model_pkg::coef[k][j]));
        end
      end
    end
    if (mismatches == 0)
      note($sformatf("%s: %0d coefficients match the model", where, 2 * dut_taps));
  endtask

  // Store segments

  bit [63:0] seg_smp [MAX_SEGS][SEG_WORDS];
  bit [31:0] seg_nbr [MAX_SEGS][NBR_WORDS];
  int seg_passes [MAX_SEGS];
  bit [1:0] seg_en [MAX_SEGS];
  int seg_shift [MAX_SEGS];
  bit seg_sector [MAX_SEGS];
  bit seg_released [MAX_SEGS];
  bit seg_taken [MAX_SEGS];
  bit seg_read_done [MAX_SEGS];
  bit seg_out_done [MAX_SEGS];
  bit seg_modelled [MAX_SEGS];
  longint seg_first_read [MAX_SEGS];
  longint seg_final_read [MAX_SEGS];
  longint seg_last_read [MAX_SEGS];
  int seg_created = 0;
  int reset_base = 0;
  int last_released = -1;

  typedef enum int {
    DATA_RANDOM,
    DATA_CHANNEL,
    DATA_HIGH,
    DATA_LOW,
    DATA_SMALL
  } data_kind_t;

  typedef enum int {
    BITS_RANDOM,
    BITS_ZERO,
    BITS_ONE,
    BITS_SPLIT
  } bits_kind_t;

  bits_kind_t bit_pattern = BITS_RANDOM;

  function automatic int slot(int id);
    return id % MAX_SEGS;
  endfunction

  // Build a segment whose last words wait for its release
  function automatic int new_segment(data_kind_t kind, int passes, bit [1:0] enables, int shift, bit sector);
    int id;
    int s;
    int level;
    int bit_value;
    id = seg_created;
    s = slot(id);
    seg_passes[s] = passes;
    seg_en[s] = enables;
    seg_shift[s] = shift;
    seg_sector[s] = sector;
    seg_released[s] = 1'b0;
    seg_taken[s] = 1'b0;
    seg_read_done[s] = 1'b0;
    seg_out_done[s] = 1'b0;
    seg_modelled[s] = 1'b0;
    seg_final_read[s] = -1;

    // Draw neighbor bits
    for (int m = 0; m < NBR_WORDS; m++) begin
      case (bit_pattern)
        BITS_ZERO: seg_nbr[s][m] = 32'h0000_0000;
        BITS_ONE: seg_nbr[s][m] = 32'hFFFF_FFFF;
        BITS_SPLIT: seg_nbr[s][m] = 32'h0000_FFFF;
        default: seg_nbr[s][m] = rand32(0);
      endcase
    end

    // Draw samples
    for (int n = 0; n < SEG_SAMPLES; n++) begin
      case (kind)
        DATA_HIGH: level = 127 - rand_range(0, 0, 3);
        DATA_LOW: level = -128 + rand_range(0, 0, 3);
        DATA_SMALL: level = rand_range(0, -6, 6);
        DATA_CHANNEL: begin
          level = chance(0, 50) ? 40 : -40;
          for (int k = 0; k < 2; k++) begin
            for (int j = 0; j < 3; j++) begin
              if (n >= j) begin
                bit_value = seg_nbr[s][(n - j) / 16][16 * k + (n - j) % 16];
                level += (bit_value != 0) ? (12 >> j) : -(12 >> j);
              end
            end
          end
          level += rand_range(0, -4, 4);
        end
        default: level = rand_range(0, -128, 127);
      endcase
      seg_smp[s][n / 8][8 * (n % 8) +: 8] = 8'(level);
    end
    seg_created++;
    return id;
  endfunction

  // Drive samples and neighbor bits

  int smp_seg = 0;
  int smp_word = 0;
  int nbr_seg = 0;
  int nbr_word = 0;
  int smp_rate = 100;
  int nbr_rate = 100;
  int smp_lag = 0;
  int nbr_lag = 0;
  longint smp_total = 0;
  longint nbr_total = 0;
  int smp_stalled = 0;
  int nbr_stalled = 0;
  bit traffic_flush = 1'b0;
  int smp_hold_segment = -1;

  function automatic bit smp_word_ready();
    if (smp_seg >= seg_created)
      return 1'b0;
    if (smp_word == SEG_WORDS - 1 && !seg_released[slot(smp_seg)])
      return 1'b0;
    if (smp_word == SEG_WORDS - 2 && smp_seg == smp_hold_segment)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit nbr_word_ready();
    if (nbr_seg >= seg_created)
      return 1'b0;
    if (nbr_word == NBR_WORDS - 1 && !seg_released[slot(nbr_seg)])
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    bit send;
    if (smp_valid && smp_ready === 1'b1) begin
      smp_total++;
      smp_word++;
      if (smp_word == SEG_WORDS) begin
        smp_word = 0;
        smp_seg++;
      end
    end
    smp_stalled = (smp_valid && smp_ready !== 1'b1) ? smp_stalled + 1 : 0;
    if (traffic_flush) begin
      smp_seg = seg_created;
      smp_word = 0;
    end
    if (smp_valid && smp_ready !== 1'b1 && !traffic_flush) begin
      send = 1'b1;
    end else begin
      send = smp_word_ready() && chance(1, smp_rate);
      if (smp_lag > 0 && 2 * nbr_total + smp_lag > smp_total + 0 && nbr_word_ready() && nbr_stalled < 4)
        if (smp_total + smp_lag > 2 * nbr_total)
          send = 1'b0;
    end
    smp_valid <= send;
    if (send)
      smp_data <= seg_smp[slot(smp_seg)][smp_word];
  end

  always @(posedge clk) begin
    bit send;
    if (nbr_valid && nbr_ready === 1'b1) begin
      nbr_total++;
      nbr_word++;
      if (nbr_word == NBR_WORDS) begin
        nbr_word = 0;
        nbr_seg++;
      end
    end
    nbr_stalled = (nbr_valid && nbr_ready !== 1'b1) ? nbr_stalled + 1 : 0;
    if (traffic_flush) begin
      nbr_seg = seg_created;
      nbr_word = 0;
    end
    if (nbr_valid && nbr_ready !== 1'b1 && !traffic_flush) begin
      send = 1'b1;
    end else begin
      send = nbr_word_ready() && chance(2, nbr_rate);
      if (nbr_lag > 0 && smp_word_ready() && smp_stalled < 4)
        if (2 * nbr_total + nbr_lag > smp_total)
          send = 1'b0;
    end
    nbr_valid <= send;
    if (send)
      nbr_data <= seg_nbr[slot(nbr_seg)][nbr_word];
  end

  // Follow SRAM reads through the probe

  int read_order [$];
  int read_pass = 0;
  int read_word = 0;
  longint reads_seen = 0;
  longint pass_start_last = -1;
  int pass_cycles_max = 0;
  bit measure_passes = 1'b0;
  longint reads_checked = 0;
  longint enabled_read_cycle [2] = '{-10, -10};

  always @(negedge clk) begin
    longint count;
    int id;
    int s;
    count = itic_sram_probe::read_count;
    if (!reset_acted)
      reads_seen = count;
    if (count != reads_seen) begin
      if (count - reads_seen != 1)
        fail($sformatf("%0d SRAM reads in one cycle", count - reads_seen));
      reads_seen = count;
      if (read_order.size() == 0) begin
        fail("SRAM read with no segment loaded");
      end else begin
        id = read_order[0];
        s = slot(id);
        if (itic_sram_probe::last_read_data !== seg_smp[s][read_word])
          fail($sformatf("segment %0d pass %0d word %0d read 0x%016h from the SRAM, wrote 0x%016h",
                         id, read_pass, read_word, itic_sram_probe::last_read_data, seg_smp[s][read_word]));
        reads_checked++;
        for (int k = 0; k < 2; k++)
          if (seg_en[s][k])
            enabled_read_cycle[k] = cycle;
        if (read_word == 0) begin
          if (measure_passes && pass_start_last >= 0 && cycle - pass_start_last > pass_cycles_max)
            pass_cycles_max = int'(cycle - pass_start_last);
          pass_start_last = cycle;
          if (read_pass == 0) begin
            seg_first_read[s] = cycle;
            seg_taken[s] = 1'b1;
            sector_shadow = 1'b0;
          end
          if (read_pass == seg_passes[s] - 1)
            seg_final_read[s] = cycle;
        end
        read_word++;
        if (read_word == SEG_WORDS) begin
          read_word = 0;
          read_pass++;
          if (read_pass == seg_passes[s]) begin
            read_pass = 0;
            seg_last_read[s] = cycle;
            seg_read_done[s] = 1'b1;
            void'(read_order.pop_front());
          end
        end
      end
    end
  end

  // Tell the tree-1 check which neighbors may open their gates
  // A read at E0 in cycle c raises valid_e1 in cycle c + 1, so an enabled neighbor's read allows that one cycle.
  // The check rests while reset may force the enables, from the pin's fall until two edges after rst clears.
  int reset_quiet = 0;

  always @(posedge clk) begin
    if (!rst_n || clk_sync[0] || clk_sync[1] || clk_sync[2])
      reset_quiet = 0;
    else if (reset_quiet < 2)
      reset_quiet++;
    itic_bench_probe::tree1_armed = reset_acted && reset_quiet >= 2;
    for (int k = 0; k < 2; k++)
      itic_bench_probe::tree1_allowed[k] = (enabled_read_cycle[k] == cycle - 1);
  end

  // Require every tree-1 gate once where the checkers are bound
  task automatic check_tree1_gates();
    int missing;
    longint checked [2];
`ifndef ITIC_BOUND_CHECKS
    note("tree-1 gates: NOT checked, since this build has no bound checkers");
    return;
`endif
    missing = 0;
    checked = '{0, 0};
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 2; k++) begin
        if (itic_bench_probe::tree1_found[lane][k] != 1) begin
          missing++;
          fail($sformatf("tree-1 gate of lane %0d, neighbor %0d found %0d times, expected once", lane, k,
                         itic_bench_probe::tree1_found[lane][k]));
        end
        checked[k] += itic_bench_probe::tree1_checked[lane][k];
      end
    end
    if (itic_bench_probe::tree1_violations != 0)
      fail($sformatf("%0d cycles with a disabled neighbor's tree-1 gate enabled", itic_bench_probe::tree1_violations));
    note($sformatf("tree-1 gates: %0d of 16 found, enable checked low in %0d and %0d gate cycles of neighbor 0 and 1",
                   16 - missing, checked[0], checked[1]));
  endtask

  // Act as the detector

  bit [63:0] expect_data [$];
  int expect_tag [$];
  int det_rate = 100;
  bit det_hold = 1'b0;
  int det_grant = -1;
  int det_words = 0;
  bit det_prev_valid = 1'b0;
  bit det_prev_ready = 1'b0;
  bit [63:0] det_prev_data = '0;
  longint det_shown = 0;
  int latency_max = 0;
  bit measure_latency = 1'b0;

  always @(posedge clk) begin
    int tag;
    int id;
    int word;
    bit [63:0] expected;

    // Check irq against the model
    if (clk_edges_seen > 4 && !clk_sync[2] && !close_last_edge && irq_hold == 0 && irq !== irq_model)
      fail($sformatf("irq is %b, expected %b", irq, irq_model));
    irq_model = pending_model & irq_en_shadow;
    if (pending_next)
      pending_model = 1'b1;
    pending_next = 1'b0;

    // Check that stalled data holds
    if (reset_acted && det_prev_valid && !det_prev_ready && !close_last_edge && !clk_sync[2]) begin
      if (det_valid !== 1'b1)
        fail("det_valid dropped before the word was accepted");
      else if (det_data !== det_prev_data)
        fail("det_data changed while det_valid waited for det_ready");
    end
    if (det_valid === 1'b1 && (!det_prev_valid || det_prev_ready))
      det_shown = cycle - 1;

    // Take a word
    if (reset_acted && det_valid === 1'b1 && det_ready) begin
      if (expect_data.size() == 0) begin
        fail($sformatf("unexpected word 0x%016h on det_data", det_data));
      end else begin
        expected = expect_data.pop_front();
        tag = expect_tag.pop_front();
        id = tag / SEG_WORDS;
        word = tag % SEG_WORDS;
        if (det_data !== expected)
          fail($sformatf("segment %0d word %0d: det_data 0x%016h, model 0x%016h", id, word, det_data, expected));
        if (word == 0 && measure_latency) begin
          if (det_shown - seg_final_read[slot(id)] > latency_max)
            latency_max = int'(det_shown - seg_final_read[slot(id)]);
        end
        if (word == SEG_WORDS - 1) begin
          seg_out_done[slot(id)] = 1'b1;
          pending_next = 1'b1;
          segments_done++;
        end
      end
      det_words++;
      if (det_grant > 0)
        det_grant--;
    end else if (det_valid === 1'bx && clk_edges_seen > 30) begin
      fail("det_valid unknown");
    end

    det_prev_valid = (det_valid === 1'b1);
    det_prev_ready = det_ready;
    det_prev_data = det_data;
    // A grant of zero holds det_ready low, and a negative grant sets no limit
    det_ready <= !det_hold && det_grant != 0 && chance(3, det_rate);
  end

  // Release segments to the block and the model

  // Write CTRL and SECTOR only after the previous segment was taken, and hold this segment's last words
  // until the writes complete. The take then samples known settings.
  task automatic release_segment(int id, bit enable = 1'b1);
    int s;
    bit [31:0] ctrl;
    s = slot(id);
    if (last_released >= 0 && seg_modelled[slot(last_released)])
      while (!(seg_taken[slot(last_released)]))
        @(posedge clk);
    ctrl = ctrl_value(enable, seg_passes[s], seg_en[s], seg_shift[s]);
    if (ctrl != ctrl_shadow)
      write_ctrl(ctrl);
    if (seg_sector[s] != sector_shadow) begin
      reg_write(ADDR_SECTOR, {31'd0, seg_sector[s]});
      sector_shadow = seg_sector[s];
    end
    if (enable) begin
      model_segment(id);
      last_released = id;
    end
    seg_released[s] = 1'b1;
  endtask

  task automatic model_segment(int id);
    int s;
    bit sector;
    s = slot(id);
    for (int w = 0; w < SEG_WORDS; w++)
      sample_word[w] = seg_smp[s][w];
    for (int m = 0; m < NBR_WORDS; m++)
      neighbor_word[m] = seg_nbr[s][m];
    sector = seg_sector[s] | first_after_reset;
    first_after_reset = 1'b0;
    model_run_segment(seg_passes[s], seg_en[s], seg_shift[s], sector);
    if (trace) begin
      bit [63:0] input_sum;
      bit [63:0] output_sum;
      input_sum = '0;
      output_sum = '0;
      for (int w = 0; w < SEG_WORDS; w++) begin
        input_sum = {input_sum[62:0], input_sum[63]} ^ seg_smp[s][w] ^ 64'(seg_nbr[s][w / 2]);
        output_sum = {output_sum[62:0], output_sum[63]} ^ out_word[w];
      end
      note($sformatf("segment %0d: %0d passes, enables %b, SHIFT %0d, sector %0d, inputs %016h, outputs %016h",
                     id, seg_passes[s], seg_en[s], seg_shift[s], sector, input_sum, output_sum));
    end
    for (int w = 0; w < SEG_WORDS; w++) begin
      expect_data.push_back(out_word[w]);
      expect_tag.push_back(id * SEG_WORDS + w);
    end
    read_order.push_back(id);
    seg_modelled[s] = 1'b1;
  endtask

  task automatic send_segment(data_kind_t kind, int passes, bit [1:0] enables, int shift, bit sector = 1'b0);
    int id;
    id = new_segment(kind, passes, enables, shift, sector);
    release_segment(id);
  endtask

  task automatic wait_idle(string where, int limit = 40000);
    int waited;
    waited = 0;
    while (expect_data.size() != 0 || read_order.size() != 0 || smp_seg < seg_created || nbr_seg < seg_created) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: still busy after %0d cycles (%0d words, %0d segments to read)",
                       where, limit, expect_data.size(), read_order.size()));
        return;
      end
    end
    wait_clk(4);
  endtask

  task automatic run_segment(data_kind_t kind, int passes, bit [1:0] enables, int shift, bit sector = 1'b0);
    send_segment(kind, passes, enables, shift, sector);
    wait_idle($sformatf("segment %0d", seg_created - 1));
  endtask

  task automatic flush_all();
    traffic_flush = 1'b1;
    wait_clk(2);
    traffic_flush = 1'b0;
    smp_total = 0;
    nbr_total = 0;
    expect_data.delete();
    expect_tag.delete();
    read_order.delete();
    read_pass = 0;
    read_word = 0;
    pass_start_last = -1;
    last_released = -1;
    ctrl_shadow = CTRL_RESET;
    sector_shadow = 1'b1;
    first_after_reset = 1'b1;
    irq_en_shadow = 1'b0;
    pending_model = 1'b0;
    pending_next = 1'b0;
    irq_model = 1'b0;
    segments_done = 0;
    reset_base = seg_created;
    model_reset(dut_taps);
  endtask

  // Draw each index in its own statement, because argument order is free in SystemVerilog.
  task automatic random_coefs(int magnitude, int count);
    int k;
    int j;
    for (int i = 0; i < count; i++)
      k = rand_range(0, 0, 1);
      j = rand_range(0, 0, dut_taps - 1);
      write_coef(k, j, rand_range(0, -magnitude, magnitude - 1));
  endtask

  task automatic check_status_idle(string where);
    bit [31:0] expected;
    expected = '0;
    expected[15:8] = 8'(segments_done);
    reg_check(ADDR_STATUS, expected);
  endtask

  // Check the model on hand-computed cases

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && ((numerator < 0) != (denominator < 0)))
      quotient--;
    return quotient;
  endfunction

  function automatic void model_expect(bit condition, string message, ref int passed);
    if (condition)
      passed++;
    else
      fail($sformatf("model self-test: %s", message));
  endfunction

  task automatic check_model();
    int passed;
    int taps_value;
    int estimate;
    int residual;
    int update;
    passed = 0;
    taps_value = dut_taps;

    // Clear a segment
    model_reset(taps_value);
    for (int w = 0; w < SEG_WORDS; w++)
      sample_word[w] = '0;
    for (int m = 0; m < NBR_WORDS; m++)
      neighbor_word[m] = '0;

    // Weigh the previous segment's last bit: h[0][1] = 640 gives S(0) = +640, estimate 10
    sample_word[0][7:0] = 8'd5;
    itic_model_pkg::coef[0][1] = 640;
    history[0][0] = 1'b1;
    model_run_segment(1, 2'b01, 12, 1'b0);
    model_expect(out_word[0][7:0] == 8'hFB, "h[0][1] = 640 after a 1 gives -5 at sample 0", passed);
    model_expect(out_word[0][15:8] == 8'h0A, "h[0][1] = 640 after a 0 gives +10 at sample 1", passed);
    model_expect(history[0][0] == 1'b0, "history keeps the last bit", passed);

    // Start a sector: S(0) = -640, estimate -10
    history[0][0] = 1'b1;
    model_run_segment(1, 2'b01, 12, 1'b1);
    model_expect(out_word[0][7:0] == 8'h0F, "sector start reads the history as 0", passed);

    // Round half up: h[1][0] = 32 on alternating bits gives estimates 1 and 0
    model_reset(taps_value);
    for (int w = 0; w < SEG_WORDS; w++)
      sample_word[w] = '0;
    for (int m = 0; m < NBR_WORDS; m++)
      neighbor_word[m] = 32'hAAAA_0000;
    itic_model_pkg::coef[1][0] = 32;
    model_run_segment(1, 2'b10, 12, 1'b1);
    model_expect(out_word[7] == 64'hFF00_FF00_FF00_FF00, "half a sample LSB rounds up", passed);
    model_run_segment(1, 2'b01, 12, 1'b1);
    model_expect(out_word[7] == 64'h0, "a disabled neighbor contributes nothing", passed);

    // Saturate low with the largest coefficients
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < taps_value; j++)
        itic_model_pkg::coef[k][j] = 2047;
    for (int m = 0; m < NBR_WORDS; m++)
      neighbor_word[m] = 32'hFFFF_FFFF;
    for (int w = 0; w < SEG_WORDS; w++)
      sample_word[w] = {8{8'h80}};
    load_bits(1'b1);
    estimate = floor_div(2 * taps_value * 2047 + 32, 64);
    model_expect(estimate > 639, "largest estimate exceeds the residual range", passed);
    model_expect(lane_residual(100, 2'b11) == -512, "residual saturates at -512", passed);
    model_run_segment(1, 2'b11, 12, 1'b1);
    model_expect(out_word[100] == {8{8'h80}}, "output saturates at -128", passed);

    // Saturate high with the smallest coefficients
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < taps_value; j++)
        itic_model_pkg::coef[k][j] = -2048;
    for (int w = 0; w < SEG_WORDS; w++)
      sample_word[w] = {8{8'h7F}};
    load_bits(1'b1);
    model_expect(lane_residual(100, 2'b11) == 511, "residual saturates at 511", passed);
    model_run_segment(1, 2'b11, 12, 1'b1);
    model_expect(out_word[100] == {8{8'h7F}}, "output saturates at 127", passed);

    // Update once at SHIFT 10: A[0][j] = 3 * (4096 - 2j), so h[0][j] becomes 12
    model_reset(taps_value);
    for (int m = 0; m < NBR_WORDS; m++)
      neighbor_word[m] = 32'h0000_FFFF;
    for (int w = 0; w < SEG_WORDS; w++)
      sample_word[w] = {8{8'h03}};
    model_run_segment(2, 2'b01, 10, 1'b1);
    for (int j = 0; j < taps_value; j++) begin
      update = floor_div(3 * (4096 - 2 * j) + 512, 1024);
      model_expect(itic_model_pkg::coef[0][j] == update, $sformatf("h[0][%0d] after one update", j), passed);
      model_expect(itic_model_pkg::coef[1][j] == 0, $sformatf("disabled h[1][%0d] unchanged", j), passed);
    end
    estimate = floor_div(12 * (2 - taps_value) + 32, 64);
    model_expect(out_word[0][7:0] == 8'(3 - estimate), "final pass at sample 0 after the update", passed);
    estimate = floor_div(12 * taps_value + 32, 64);
    model_expect(out_word[511] == {8{8'(3 - estimate)}}, "final pass on a constant response", passed);

    // Saturate a coefficient at 2047
    model_reset(taps_value);
    for (int j = 0; j < taps_value; j++) begin
      itic_model_pkg::coef[0][j] = 2000;
      itic_model_pkg::coef[1][j] = 2047;
      history[0][j] = 1'b1;
      history[1][j] = 1'b0;
    end
    for (int w = 0; w < SEG_WORDS; w++)
      sample_word[w] = {8{8'h7F}};
    model_run_segment(2, 2'b11, 10, 1'b0);
    estimate = floor_div(taps_value * (2000 - 2047) + 32, 64);
    residual = 127 - estimate;
    model_expect(itic_model_pkg::coef[0][0] == 2047, "h saturates at 2047", passed);
    update = 2047 + floor_div(-4096 * residual + 512, 1024);
    model_expect(itic_model_pkg::coef[1][0] == update, "opposite neighbor moves down", passed);

    // Round the update shift at SHIFT 14
    model_expect(round_shift(8192, 14) == 1, "+0.5 rounds up", passed);
    model_expect(round_shift(8191, 14) == 0, "just under +0.5 rounds down", passed);
    model_expect(round_shift(-8192, 14) == 0, "-0.5 rounds up", passed);
    model_expect(round_shift(-8193, 14) == -1, "just under -0.5 rounds down", passed);
    model_expect(saturate(2048, 12) == 2047 && saturate(-2049, 12) == -2048, "12-bit saturation", passed);

    note($sformatf("model self-test: %0d checks passed", passed));
    model_reset(taps_value);
    clear_events();
  endtask

  // Share common steps

  task automatic wait_apb_alive();
    bit [31:0] data;
    bit error;
    bit completed;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b0, ADDR_TAPS, 32'h0, data, error, completed);
      if (completed && !error)
        return;
    end
    fail("APB accesses still refused long after reset");
  endtask

  task automatic check_reset_values(string where);
    reg_check(ADDR_CTRL, CTRL_RESET);
    reg_check(ADDR_STATUS, 32'h0);
    reg_check(ADDR_IRQ, 32'h0);
    reg_check(ADDR_SECTOR, 32'h1);
    reg_check(ADDR_TAPS, 32'(dut_taps));
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < dut_taps; j++)
        reg_check(coef_address(k, j), 32'h0);
    note($sformatf("%s: reset values read back", where));
  endtask

  // Pulse one or both resets, flushing the clk side while its logic is surely in reset
  int refill_id = -1;

  task automatic pulse_reset(bit clk_side, bit pclk_side, int length_ps = RESET_PS, bit refill = 1'b0);
    longint start;
    step_off_edges();
    start = $time;
    if (clk_side)
      rst_n = 1'b0;
    if (pclk_side)
      presetn = 1'b0;
    if (clk_side) begin
      wait_clk(8);
      flush_all();
      if (refill)
        refill_id = new_segment(DATA_CHANNEL, 1, 2'b11, 12, chance(0, 50));
    end
    #(start + length_ps - $time);
    step_off_edges();
    if (clk_side)
      rst_n = 1'b1;
    if (pclk_side)
      presetn = 1'b1;
  endtask

  // Read right after a reset ends, then wait until the bridge answers
  task automatic access_after_reset();
    bit [31:0] data;
    bit error;
    bit completed;
    apb_access(1'b0, ADDR_CTRL, 32'h0, data, error, completed);
    if (!completed)
      fail("APB access in the first cycle after reset never completed");
    else if (error && data !== 32'h0)
      fail($sformatf("refused CTRL read after reset returned 0x%08h", data));
    else if (!error && data !== ctrl_shadow)
      fail($sformatf("CTRL read after reset gave 0x%08h, expected 0x%08h", data, ctrl_shadow));
    wait_apb_alive();
  endtask

  task automatic read_taps();
    bit [31:0] data;
    reg_read(ADDR_TAPS, data);
    if (data[31:5] != 0 || data[4:0] < 12 || data[4:0] > 20)
      fail($sformatf("TAPS reads 0x%08h", data));
    else
      dut_taps = int'(data[4:0]);
    model_reset(dut_taps);
    note($sformatf("TAPS = %0d", dut_taps));
  endtask

  task automatic report_events();
    note($sformatf("model saturation events: residual %0d high %0d low, output %0d high %0d low, coefficient %0d high %0d low",
                   residual_high, residual_low, output_high, output_low, coef_high, coef_low));
  endtask

  // Run directed formats and edges

  task automatic set_all_coefs(int value);
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < dut_taps; j++)
        write_coef(k, j, value);
  endtask

  task automatic test_directed();
    check_model();
    check_reset_values("directed");

    note("formats: random samples and bits, one pass, both neighbors");
    random_coefs(300, 12);
    check_coefs("seeded while idle");
    run_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b1);
    run_segment(DATA_CHANNEL, 2, 2'b11, 12);
    check_coefs("after a correlating pass");

    note("neighbor bits all zero, then all one");
    bit_pattern = BITS_ZERO;
    run_segment(DATA_CHANNEL, 2, 2'b11, 12);
    bit_pattern = BITS_ONE;
    run_segment(DATA_CHANNEL, 2, 2'b11, 12);
    check_coefs("after constant bits");

    note("largest coefficients: residual below -512 and above 511");
    set_all_coefs(2047);
    run_segment(DATA_LOW, 1, 2'b11, 12);
    set_all_coefs(-2048);
    run_segment(DATA_HIGH, 1, 2'b11, 12);
    bit_pattern = BITS_ZERO;
    set_all_coefs(2047);
    run_segment(DATA_HIGH, 1, 2'b11, 12);

    note("coefficient saturation at 2047 and -2048, SHIFT 10");
    bit_pattern = BITS_SPLIT;
    for (int j = 0; j < dut_taps; j++) begin
      write_coef(0, j, 1900 + 4 * j);
      write_coef(1, j, 2047);
    end
    run_segment(DATA_HIGH, 2, 2'b11, 10);
    check_coefs("after saturating at 2047");
    for (int j = 0; j < dut_taps; j++) begin
      write_coef(0, j, -1900 - 4 * j);
      write_coef(1, j, -2048);
    end
    run_segment(DATA_LOW, 2, 2'b11, 10);
    check_coefs("after saturating at -2048");

    note("four passes at SHIFT 10 and SHIFT 14");
    bit_pattern = BITS_RANDOM;
    set_all_coefs(0);
    run_segment(DATA_CHANNEL, 4, 2'b11, 10);
    check_coefs("after SHIFT 10");
    run_segment(DATA_CHANNEL, 4, 2'b11, 14);
    check_coefs("after SHIFT 14");
    run_segment(DATA_RANDOM, 3, 2'b11, 13);
    run_segment(DATA_SMALL, 2, 2'b11, 11);
    check_coefs("after SHIFT 13 and 11");

    note("one neighbor correlating after both: the disabled side keeps h");
    random_coefs(500, 2 * dut_taps);
    run_segment(DATA_CHANNEL, 2, 2'b11, 12);
    run_segment(DATA_CHANNEL, 2, 2'b01, 12);
    check_coefs("neighbor 1 disabled");
    run_segment(DATA_CHANNEL, 3, 2'b10, 11);
    check_coefs("neighbor 0 disabled");
    run_segment(DATA_CHANNEL, 2, 2'b00, 12);
    check_coefs("both disabled");

    note("history across segments, sector armed and disarmed");
    random_coefs(2000, 2 * dut_taps);
    run_segment(DATA_RANDOM, 1, 2'b11, 12);
    reg_write(ADDR_SECTOR, 32'h1);
    reg_check(ADDR_SECTOR, 32'h1);
    reg_write(ADDR_SECTOR, 32'h0);
    reg_check(ADDR_SECTOR, 32'h0);
    sector_shadow = 1'b0;
    run_segment(DATA_RANDOM, 1, 2'b11, 12);
    run_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b1);
    reg_check(ADDR_SECTOR, 32'h0);
    run_segment(DATA_RANDOM, 2, 2'b11, 12);

    check_coefs("end of directed run");
    check_status_idle("end of directed run");
    report_events();
    if (residual_high == 0 || residual_low == 0 || output_high == 0 || output_low == 0 || coef_high == 0 || coef_low == 0)
      fail("a saturation case was not reached");
  endtask

  // Run random segments and settings

  task automatic test_random();
    data_kind_t kind;
    int passes;
    bit [1:0] enables;
    bit [31:0] data;
    int count;
    int magnitude;
    int shift;
    count = 14;
    void'($value$plusargs("segments=%d", count));
    smp_rate = rand_range(0, 50, 100);
    nbr_rate = rand_range(0, 50, 100);
    det_rate = rand_range(0, 60, 100);
    random_coefs(400, 2 * dut_taps);
    for (int i = 0; i < count; i++) begin
      if (i % 5 == 4) begin
        wait_idle("random run");
        magnitude = rand_range(0, 64, 2048);
        random_coefs(magnitude, rand_range(0, 1, 2 * dut_taps));
        check_coefs($sformatf("random run, segment %0d", i));
        smp_rate = rand_range(0, 50, 100);
        nbr_rate = rand_range(0, 50, 100);
        det_rate = rand_range(0, 60, 100);
      end
      case (rand_range(0, 0, 9))
        0, 1, 2: kind = DATA_RANDOM;
        3, 4, 5: kind = DATA_CHANNEL;
        6: kind = DATA_HIGH;
        7: kind = DATA_LOW;
        default: kind = DATA_SMALL;
      endcase
      case (rand_range(0, 0, 9))
        0: bit_pattern = BITS_ZERO;
        1: bit_pattern = BITS_ONE;
        2: bit_pattern = BITS_SPLIT;
        default: bit_pattern = BITS_RANDOM;
      endcase
      passes = rand_range(0, 1, 4);
      enables = chance(0, 60) ? 2'b11 : 2'(rand_range(0, 0, 3));
      note($sformatf("random segment %0d: %0d passes, enables %b", seg_created, passes, enables));
      shift = rand_range(0, 10, 14);
      send_segment(kind, passes, enables, shift, chance(0, 25));
      reg_check(ADDR_CTRL, ctrl_shadow);
      reg_read(ADDR_STATUS, data);
      if (data[31:16] != 0 || data[7:3] != 0)
        fail($sformatf("STATUS reserved bits set: 0x%08h", data));
    end
    wait_idle("random run");
    check_coefs("end of random run");
    check_status_idle("end of random run");
    report_events();
  endtask

  // Stall the detector

  bit pattern_stop = 1'b0;

  task automatic detector_pattern();
    while (!pattern_stop) begin
      case (rand_range(3, 0, 3))
        0: begin
          det_hold = 1'b1;
          wait_clk(rand_range(3, 600, 2500));
        end
        1: begin
          det_hold = 1'b0;
          det_rate = 100;
          wait_clk(rand_range(3, 20, 600));
        end
        2: begin
          det_hold = 1'b0;
          det_rate = 50;
          wait_clk(rand_range(3, 100, 800));
        end
        default: begin
          det_hold = 1'b0;
          det_rate = 10;
          wait_clk(rand_range(3, 100, 400));
        end
      endcase
    end
    det_hold = 1'b0;
    det_rate = 100;
  endtask

  task automatic test_backpressure();
    int id;
    bit [31:0] data;
    random_coefs(300, 2 * dut_taps);

    note("detector held low from the last read of a one-pass segment");
    id = new_segment(DATA_CHANNEL, 1, 2'b11, 12, 1'b0);
    release_segment(id);
    while (!seg_read_done[slot(id)])
      @(posedge clk);
    det_hold = 1'b1;
    send_segment(DATA_RANDOM, 1, 2'b01, 12);
    wait_clk(2000);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS.BUSY clear while cleaned words wait for the detector");
    det_hold = 1'b0;
    wait_idle("held segment end");

    note("long and short stalls across segment ends");
    pattern_stop = 1'b0;
    fork
      detector_pattern();
    join_none
    for (int i = 0; i < 7; i++)
      send_segment(i % 3 == 0 ? DATA_RANDOM : DATA_CHANNEL, i % 4 == 3 ? 2 : 1, 2'(1 + i % 3), 12);
    wait_idle("stall pattern", 80000);
    pattern_stop = 1'b1;
    wait_clk(3000);
    wait_idle("stall pattern end");
    check_coefs("after backpressure");
    check_status_idle("after backpressure");
  endtask

  // Let one input lead the other

  task automatic test_skew();
    random_coefs(300, 2 * dut_taps);

    note("samples lead the neighbor bits by a segment");
    nbr_lag = SEG_WORDS;
    for (int i = 0; i < 5; i++)
      send_segment(DATA_CHANNEL, 1 + i % 2, 2'b11, 12);
    wait_idle("samples ahead", 60000);
    check_coefs("samples ahead");

    note("neighbor bits lead the samples by a segment");
    nbr_lag = 0;
    smp_lag = SEG_WORDS;
    for (int i = 0; i < 5; i++)
      send_segment(DATA_CHANNEL, 1 + i % 2, 2'b11, 12);
    wait_idle("neighbors ahead", 60000);

    note("neighbor bits lead by part of a segment, random gaps");
    smp_lag = 300;
    smp_rate = 70;
    for (int i = 0; i < 3; i++)
      send_segment(DATA_RANDOM, 1, 2'b11, 12);
    wait_idle("partial lead", 60000);
    smp_lag = 0;
    smp_rate = 100;
    check_coefs("after skewed inputs");
  endtask

  // Chain segments with every pair of settings

  task automatic test_back_to_back();
    int symbols [17] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
    int first_id;
    int tight;
    longint gap;
    random_coefs(300, 2 * dut_taps);
    first_id = seg_created;
    for (int i = 0; i < 17; i++) begin
      int enables;
      int passes;
      enables = symbols[i];
      passes = 1 + symbols[(i + 6) % 16];
      note($sformatf("segment %0d: %0d passes, enables %b", seg_created, passes, 2'(enables)));
      send_segment(i % 2 ? DATA_CHANNEL : DATA_RANDOM, passes, 2'(enables), 10 + i % 5, i == 9);
    end
    wait_idle("back to back", 100000);
    tight = 0;
    for (int id = first_id + 1; id < seg_created; id++) begin
      gap = seg_first_read[slot(id)] - seg_last_read[slot(id - 1)];
      if (gap <= 2)
        tight++;
    end
    note($sformatf("%0d of %0d segment pairs read back to back", tight, seg_created - first_id - 1));
    if (tight < 8)
      fail("too few segment pairs ran back to back to test the tags");
    check_coefs("after back-to-back segments");
  endtask

  // Exercise registers and errors

  // Read IRQ or STATUS while the block changes it
  // The read data loads at the take, and the acknowledge behind it crosses two pclk flops before the pclk side
  // captures the data, one pclk cycle before the bench sees apb_pready. A change between 3 pclk cycles and 1 pclk
  // plus 2 clk cycles before that point follows the take but precedes the capture, so it must not reach the read.
  task automatic read_across_change(bit [11:0] address, int access_ps, int offset_ps, output bit in_window);
    int id;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    longint start_ps;
    longint accept_ps;
    longint done_ps;
    longint lead_ps;
    string name;

    // Predict the value before and after the change
    if (address == ADDR_IRQ) begin
      name = "IRQ";
      write_irq(1'b1, 1'b1);
      old_value = 32'h2;
      new_value = 32'h3;
    end else begin
      name = "STATUS";
      old_value = {16'd0, 8'(segments_done), 8'h01};
      new_value = {16'd0, 8'(segments_done + 1), 8'h00};
    end

    // Hold the last cleaned word at the port
    id = new_segment(DATA_CHANNEL, 1, 2'b11, 12, 1'b0);
    det_grant = SEG_WORDS - 1;
    release_segment(id);
    while (!(det_grant == 0 && det_valid === 1'b1))
      @(posedge clk);
    wait_clk(4);
    reg_check(address, old_value);

    // Let the bridge see the acknowledge fall, so the read starts at once as the timed one did
    wait_pclk(4);

    // Accept it while the read crosses
    fork
      begin
        reg_read(address, data);
        done_ps = $time;
      end
      begin
        wait (apb_psel === 1'b1);
        start_ps = $time;
        #(access_ps - 4 * PCLK_HALF_PS - 5 * clk_period_ps / 2 + offset_ps);
        step_off_edges();
        det_grant = 1;
        wait (det_grant == 0);
        accept_ps = $time;
      end
    join

    // Judge the read by where the change fell
    lead_ps = done_ps - accept_ps;
    in_window = lead_ps <= 6 * PCLK_HALF_PS && lead_ps >= 2 * PCLK_HALF_PS + 2 * clk_period_ps;
    note($sformatf("%s read across its change: access %0d ps, last word accepted %0d ps before the end, read 0x%08h",
                   name, done_ps - start_ps, lead_ps, data));
    if (in_window) begin
      if (data !== old_value)
        fail($sformatf("%s read gave 0x%08h, the value after a change that followed its take; expected 0x%08h",
                       name, data, old_value));
    end else if (data !== old_value && data !== new_value) begin
      fail($sformatf("%s read gave 0x%08h, neither 0x%08h nor 0x%08h", name, data, old_value, new_value));
    end

    // Check that the change took place
    det_grant = -1;
    wait_idle("read across a change");
    reg_check(address, new_value);
  endtask

  task automatic test_read_timing();
    int offsets [4] = '{-2000, -700, 700, 2000};
    int landed [2] = '{0, 0};
    bit [31:0] data;
    longint start_ps;
    longint done_ps;
    int access_ps;
    bit in_window;

    // Time a plain read
    fork
      begin
        reg_read(ADDR_TAPS, data);
        done_ps = $time;
      end
      begin
        wait (apb_psel === 1'b1);
        start_ps = $time;
      end
    join
    access_ps = int'(done_ps - start_ps);
    note($sformatf("a read takes %0d ps from PSEL to the edge that sees PREADY", access_ps));

    // Spread the changes over the window
    for (int trial = 0; trial < 4; trial++) begin
      read_across_change(trial % 2 ? ADDR_STATUS : ADDR_IRQ, access_ps, offsets[trial], in_window);
      landed[trial % 2] += int'(in_window);
    end
    if (landed[0] == 0 || landed[1] == 0)
      fail($sformatf("reads across a change: %0d IRQ and %0d STATUS changes fell inside the window, need one each",
                     landed[0], landed[1]));
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] ctrl_before;
    int id;
    int first;
    int second;
    int base;
    bit [11:0] unmapped [$];

    check_reset_values("apb");

    note("read-only registers ignore writes");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_TAPS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'h0);
    reg_check(ADDR_TAPS, 32'(dut_taps));

    note("CTRL fields, reserved bits and PADDR[1:0]");
    write_ctrl(ctrl_value(1'b0, 3, 2'b10, 13));
    reg_check(ADDR_CTRL, ctrl_shadow);
    reg_write(ADDR_CTRL, 32'hFFFF_FCFE);
    ctrl_shadow = ctrl_value(1'b0, 4, 2'b11, 12);
    reg_check(ADDR_CTRL, ctrl_shadow);
    reg_write(ADDR_CTRL | 12'h3, ctrl_value(1'b0, 1, 2'b01, 14));
    ctrl_shadow = ctrl_value(1'b0, 1, 2'b01, 14);
    reg_check(ADDR_CTRL | 12'h2, ctrl_shadow);
    reg_check(ADDR_TAPS | 12'h1, 32'(dut_taps));

    note("CTRL with SHIFT outside 10..14 is refused");
    for (int shift = 0; shift < 16; shift++) begin
      if (shift < 10 || shift > 14) begin
        reg_write(ADDR_CTRL, ctrl_value(1'b1, 2, 2'b10, shift), 1'b1);
        reg_check(ADDR_CTRL, ctrl_shadow);
      end
    end
    write_ctrl(CTRL_RESET);

    note("coefficients: every index, sign extension, upper bits dropped");
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < dut_taps; j++) begin
        case ((k * dut_taps + j) % 4)
          0: data = 32'h0000_07FF;
          1: data = 32'h0000_0800;
          2: data = 32'hFFFF_F000 | 32'(rand_range(0, 0, 4095));
          default: data = 32'h5A5A_A000 | 32'(rand_range(0, 0, 4095));
        endcase
        reg_write(coef_address(k, j), data);
        itic_model_pkg::coef[k][j] = int'($signed(data[11:0]));
      end
    end
    check_coefs("coefficient readback while idle");

    note("unmapped offsets and coefficients past TAPS");
    unmapped = '{12'h014, 12'h018, 12'h040, 12'h0FC, 12'h200, 12'h204, 12'h3FC, 12'h7F0, 12'hFFC};
    for (int j = dut_taps; j < 32; j++) begin
      unmapped.push_back(coef_address(0, j));
      unmapped.push_back(coef_address(1, j));
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      reg_check(unmapped[i], 32'h0, 1'b1);
    end
    reg_check(ADDR_CTRL, ctrl_shadow);
    reg_check(ADDR_IRQ, 32'h0);
    reg_check(ADDR_SECTOR, 32'h1);
    check_coefs("after unmapped writes");

    note("SECTOR arm and disarm");
    reg_write(ADDR_SECTOR, 32'hFFFF_FFFE);
    reg_check(ADDR_SECTOR, 32'h0);
    reg_write(ADDR_SECTOR, 32'h0000_0001);
    reg_check(ADDR_SECTOR, 32'h1);

    note("interrupt enabled: set by the last word, cleared by writing 1");
    random_coefs(300, 2 * dut_taps);
    write_irq(1'b0, 1'b1);
    reg_check(ADDR_IRQ, 32'h2);
    run_segment(DATA_CHANNEL, 1, 2'b11, 12, 1'b1);
    reg_check(ADDR_SECTOR, 32'h0);
    reg_check(ADDR_IRQ, 32'h3);
    write_irq(1'b0, 1'b1);
    reg_check(ADDR_IRQ, 32'h3);
    write_irq(1'b1, 1'b1);
    reg_check(ADDR_IRQ, 32'h2);

    note("interrupt disabled: PENDING still set, irq stays low");
    write_irq(1'b0, 1'b0);
    run_segment(DATA_RANDOM, 2, 2'b01, 11);
    reg_check(ADDR_IRQ, 32'h1);
    write_irq(1'b0, 1'b1);
    wait_clk(4);
    write_irq(1'b1, 1'b0);
    reg_check(ADDR_IRQ, 32'h0);

    note("coefficient writes and readback between segments");
    run_segment(DATA_CHANNEL, 2, 2'b11, 12);
    random_coefs(1000, 6);
    check_coefs("between segments");

    note("COEF access while a segment is in progress");
    id = new_segment(DATA_CHANNEL, 3, 2'b11, 12, 1'b0);
    release_segment(id);
    while (!(seg_taken[slot(id)]))
      @(posedge clk);
    wait_clk(200);
    reg_write(coef_address(0, 0), 32'h0000_0123, 1'b1);
    reg_check(coef_address(1, 2), 32'h0, 1'b1);
    while (!seg_read_done[slot(id)])
      @(posedge clk);
    det_hold = 1'b1;
    reg_write(coef_address(0, 1), 32'h0000_0456, 1'b1);
    reg_check(coef_address(0, 1), 32'h0, 1'b1);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS.BUSY clear after the last read, before the last word left");
    det_hold = 1'b0;
    wait_idle("COEF while busy");
    check_coefs("after refused COEF accesses");

    note("CTRL written mid-segment acts from the next segment");
    first = new_segment(DATA_CHANNEL, 3, 2'b11, 12, 1'b0);
    release_segment(first);
    second = new_segment(DATA_CHANNEL, 1, 2'b01, 10, 1'b0);
    release_segment(second);
    wait_idle("CTRL mid-segment");
    check_coefs("after CTRL mid-segment");

    note("ENABLE cleared mid-segment: the segment finishes, the next waits");
    base = seg_created - reset_base;
    first = new_segment(DATA_CHANNEL, 3, 2'b11, 12, 1'b0);
    release_segment(first);
    second = new_segment(DATA_RANDOM, 2, 2'b10, 13, 1'b0);
    while (!(seg_taken[slot(first)]))
      @(posedge clk);
    wait_clk(300);
    ctrl_before = ctrl_value(1'b0, 2, 2'b10, 13);
    write_ctrl(ctrl_before);
    seg_released[slot(second)] = 1'b1;
    while (!(seg_out_done[slot(first)]))
      @(posedge clk);
    while (!(smp_seg > second && nbr_seg > second))
      @(posedge clk);
    wait_clk(800);
    if (read_order.size() != 0 || seg_taken[slot(second)])
      fail("a segment was taken while ENABLE was clear");
    data = '0;
    data[15:8] = 8'(segments_done);
    data[1 + (base + 1) % 2] = 1'b1;
    reg_check(ADDR_STATUS, data);
    model_segment(second);
    last_released = second;
    write_ctrl(ctrl_value(1'b1, 2, 2'b10, 13));
    wait_idle("ENABLE restored");

    note("slot flags with ENABLE clear");
    write_ctrl(ctrl_value(1'b0, 1, 2'b11, 12));
    base = seg_created - reset_base;
    first = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
    second = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
    seg_released[slot(first)] = 1'b1;
    while (!(smp_seg > first && nbr_seg > first))
      @(posedge clk);
    wait_clk(20);
    data = '0;
    data[15:8] = 8'(segments_done);
    data[1 + base % 2] = 1'b1;
    reg_check(ADDR_STATUS, data);
    seg_released[slot(second)] = 1'b1;
    while (!(smp_seg > second && nbr_seg > second))
      @(posedge clk);
    wait_clk(20);
    data[2:1] = 2'b11;
    reg_check(ADDR_STATUS, data);
    model_segment(first);
    model_segment(second);
    last_released = second;
    write_ctrl(ctrl_value(1'b1, 1, 2'b11, 12));
    wait_idle("two loaded slots");

    note("IRQ and STATUS read while the last word of a segment is accepted");
    test_read_timing();
    check_status_idle("end of apb run");
    check_coefs("end of apb run");
  endtask

  // Apply resets

  longint smp_accept_cycle = -1;
  longint nbr_accept_cycle = -1;
  longint det_accept_cycle = -1;

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1)
      smp_accept_cycle <= cycle;
    if (nbr_valid && nbr_ready === 1'b1)
      nbr_accept_cycle <= cycle;
    if (det_valid === 1'b1 && det_ready)
      det_accept_cycle <= cycle;
  end

  // Check the edges at which the ports close and open
  task automatic check_port_timing();
    int id;
    bit closed_ok;
    bit open_ok;

    note("port timing: idle inputs close at the third edge and open at the fourth after release");
    wait_idle("before port timing");
    wait_clk(4);
    if (smp_ready !== 1'b1 || nbr_ready !== 1'b1)
      fail("input ports not open while idle with both slots empty");
    step_off_edges();
    rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge clk);
      if (edge_index <= 3 && (smp_ready !== 1'b1 || nbr_ready !== 1'b1))
        fail($sformatf("input ports closed before edge %0d after rst_n fell", edge_index));
      if (edge_index == 4 && (smp_ready !== 1'b0 || nbr_ready !== 1'b0))
        fail("input ports still open after the third edge of reset");
    end
    wait_clk(4);
    flush_all();
    #(RESET_PS - 10 * clk_period_ps);
    step_off_edges();
    rst_n = 1'b1;
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      @(posedge clk);
      if (edge_index <= 4 && (smp_ready !== 1'b0 || nbr_ready !== 1'b0))
        fail($sformatf("input ports open %0d edges after rst_n rose", edge_index - 1));
      if (edge_index == 5 && (smp_ready !== 1'b1 || nbr_ready !== 1'b1))
        fail("input ports not open after the fourth edge after rst_n rose");
    end
    access_after_reset();

    note("port timing: det_valid held by the detector closes at the third edge");
    random_coefs(200, 8);
    id = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
    release_segment(id);
    while (!seg_read_done[slot(id)])
      @(posedge clk);
    det_hold = 1'b1;
    wait_clk(20);
    step_off_edges();
    rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge clk);
      if (edge_index <= 3 && det_valid !== 1'b1)
        fail($sformatf("det_valid dropped before edge %0d after rst_n fell", edge_index));
      if (edge_index == 4 && det_valid !== 1'b0)
        fail("det_valid still 1 after the third edge of reset");
    end
    det_hold = 1'b0;
    wait_clk(4);
    flush_all();
    #(RESET_PS - 10 * clk_period_ps);
    step_off_edges();
    rst_n = 1'b1;
    wait_clk(40);
    if (det_valid !== 1'b0)
      fail("a word held before reset came out after it");
    access_after_reset();
  endtask

  // Reset at a cycle offset from a transfer on one data port
  task automatic reset_at_transfer(int port, int offset, bit both);
    longint mark;
    int id;
    string port_name;
    if (refill_id < 0)
      random_coefs(300, 4);
    smp_rate = 100;
    nbr_rate = (port == 1) ? 50 : 100;
    det_rate = 100;
    id = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
    release_segment(id);
    if (port == 0)
      wait_clk(rand_range(0, 20, 400));
    else if (port == 1)
      wait_clk(rand_range(0, 5, 100));
    else
      while (seg_final_read[slot(id)] < 0)
        @(posedge clk);
    wait_clk(rand_range(0, 6, 60));
    mark = cycle;
    while (!(port == 0 && smp_accept_cycle >= mark || port == 1 && nbr_accept_cycle >= mark
             || port == 2 && det_accept_cycle >= mark)) begin
      @(posedge clk);
      if (cycle - mark > 3000) begin
        fail("no transfer on the port to reset against");
        break;
      end
    end
    wait_clk(offset);
    #(rand_range(0, 5, clk_period_ps - 5));
    port_name = "detector";
    if (port == 0)
      port_name = "sample";
    if (port == 1)
      port_name = "neighbor";
    note($sformatf("reset %0d cycles after a transfer on the %s port, presetn %0d", offset, port_name, both));
    pulse_reset(1'b1, both, RESET_PS, 1'b1);
    access_after_reset();
    random_coefs(300, 4);
    release_segment(refill_id);
  endtask

  // Reset at one cycle of an APB write
  task automatic reset_in_apb(bit clk_side, bit pclk_side, int offset, bit in_pclk_cycles);
    bit [31:0] rdata;
    bit error;
    bit completed;
    bit [31:0] value;
    bit [31:0] data;
    int old_value;
    value = 32'(rand_range(0, -2048, 2047));
    old_value = itic_model_pkg::coef[0][3];
    fork
      apb_access(1'b1, coef_address(0, 3), value, rdata, error, completed);
      begin
        while (!(apb_psel === 1'b1))
          @(posedge clk);
        if (in_pclk_cycles)
          wait_pclk(offset);
        else
          wait_clk(offset);
        #(rand_range(0, 5, (in_pclk_cycles ? 2 * PCLK_HALF_PS : clk_period_ps) - 5));
        pulse_reset(clk_side, pclk_side);
      end
    join
    if (!completed && !pclk_side)
      fail($sformatf("APB write cut by a clk reset at offset %0d never completed", offset));
    access_after_reset();
    reg_read(coef_address(0, 3), data);
    if (clk_side) begin
      if (data !== 32'h0)
        fail($sformatf("coefficient 0x%08h after a clk reset at offset %0d", data, offset));
    end else if (data === 32'(saturate($signed(value[11:0]), 12))) begin
      itic_model_pkg::coef[0][3] = int'($signed(value[11:0]));
    end else if (data !== 32'(old_value)) begin
      fail($sformatf("coefficient 0x%08h after presetn at offset %0d, neither old nor new", data, offset));
    end
    if (completed && !error && !clk_side && data !== 32'(int'($signed(value[11:0]))))
      fail("a completed write was lost to presetn");
  endtask

  task automatic test_reset();
    longint start;
    int apb_clk_cycles;
    int apb_pclk_cycles;

    check_port_timing();

    note("clk reset at each cycle offset of a transfer on each data port");
    for (int port = 0; port < 3; port++)
      for (int offset = 0; offset < 4; offset++)
        reset_at_transfer(port, offset, 1'b0);
    reset_at_transfer(2, 1, 1'b1);
    reset_at_transfer(0, 2, 1'b1);

    note("recovery: a full segment after the last reset");
    wait_idle("after data-port resets");
    random_coefs(400, 2 * dut_taps);
    run_segment(DATA_CHANNEL, 2, 2'b11, 12, 1'b0);
    check_coefs("after data-port resets");

    note("measure one APB write");
    start = cycle;
    apb_pclk_cycles = int'(pcycle);
    write_coef(0, 3, 77);
    apb_clk_cycles = int'(cycle - start);
    apb_pclk_cycles = int'(pcycle) - apb_pclk_cycles;
    note($sformatf("an APB write takes %0d clk and %0d pclk cycles", apb_clk_cycles, apb_pclk_cycles));

    note("clk reset at every clk cycle of an APB write");
    for (int offset = 0; offset <= apb_clk_cycles + 2; offset++)
      reset_in_apb(1'b1, 1'b0, offset, 1'b0);

    note("pclk reset at every pclk cycle of an APB write");
    for (int offset = 0; offset <= apb_pclk_cycles + 1; offset++)
      reset_in_apb(1'b0, 1'b1, offset, 1'b1);

    note("both resets at every pclk cycle of an APB write");
    for (int offset = 0; offset <= apb_pclk_cycles + 1; offset++)
      reset_in_apb(1'b1, 1'b1, offset, 1'b1);

    note("pclk reset during a segment leaves the data path alone");
    random_coefs(400, 2 * dut_taps);
    write_irq(1'b0, 1'b1);
    send_segment(DATA_CHANNEL, 2, 2'b11, 12);
    wait_clk(rand_range(0, 100, 900));
    pulse_reset(1'b0, 1'b1);
    access_after_reset();
    wait_idle("segment across presetn");
    reg_check(ADDR_IRQ, 32'h3);
    check_coefs("after presetn mid-segment");

    note("resets from random states");
    for (int round = 0; round < 6; round++) begin
      bit clk_side;
      bit pclk_side;
      int passes;
      bit [1:0] enables;
      smp_rate = rand_range(0, 30, 100);
      nbr_rate = rand_range(0, 30, 100);
      det_rate = rand_range(0, 0, 100);
      random_coefs(1000, 6);
      write_irq(1'b0, chance(0, 50));
      passes = rand_range(0, 1, 3);
      enables = 2'(rand_range(0, 0, 3));
      send_segment(DATA_RANDOM, passes, enables, rand_range(0, 10, 14));
      send_segment(DATA_CHANNEL, 1, 2'b11, 12);
      wait_clk(rand_range(0, 1, 1500));
      case (round % 3)
        0: begin clk_side = 1'b1; pclk_side = 1'b0; end
        1: begin clk_side = 1'b1; pclk_side = 1'b1; end
        default: begin clk_side = 1'b0; pclk_side = 1'b1; end
      endcase
      note($sformatf("random-state reset %0d: rst_n %0d presetn %0d", round, clk_side, pclk_side));
      #(rand_range(0, 0, 4000));
      pulse_reset(clk_side, pclk_side);
      access_after_reset();
      if (clk_side) begin
        check_reset_values("after a random-state reset");
      end else begin
        det_rate = 100;
        wait_idle("after presetn alone");
        write_irq(1'b1, 1'b0);
      end
    end
    smp_rate = 100;
    nbr_rate = 100;
    det_rate = 100;
    random_coefs(400, 2 * dut_taps);
    run_segment(DATA_CHANNEL, 3, 2'b11, 12, 1'b0);
    check_coefs("end of reset run");
  endtask

  // Slide register accesses over takes and segment ends

  // A STATUS read shows BUSY from the take cycle on, and an IRQ read shows PENDING from the cycle after the
  // segment end, so the event offset at which such a read turns marks the access that meets the event. The scan
  // finds it at each pclk phase from the ports alone, and the cases then run there and one cycle to each side.
  localparam int EVENT_TAKE = 0;
  localparam int EVENT_END = 1;
  localparam int PHASES = 4;
  localparam int SCAN_LIMIT = 24;

  access_t take_cases [4] = '{ACCESS_COEF_READ, ACCESS_COEF_WRITE, ACCESS_CTRL_WRITE, ACCESS_SECTOR_WRITE};

  // Run each case's access that meets the event last, so that the state it leaves reaches the next take
  int case_steps [3] = '{1, -1, 0};

  int phase_ps [PHASES] = '{default: 0};
  int plan_phase [2] = '{0, 0};
  int plan_step [2] = '{0, 0};
  int plan_offset [2] = '{10, 12};
  int plan_previous [2] = '{0, 0};
  int plan_boundary [2] = '{0, 0};
  int plan_scans [2] = '{0, 0};
  bit plan_scanned [2] = '{1'b0, 1'b0};
  bit plan_late [2] = '{1'b0, 1'b0};
  bit plan_done [2] = '{1'b0, 1'b0};
  int coef_check_k = -1;
  int coef_check_j = 0;

  function automatic int plan_cases(int event_kind);
    return (event_kind == EVENT_TAKE) ? 3 * 4 : 3;
  endfunction

  function automatic string event_name(int event_kind);
    return (event_kind == EVENT_TAKE) ? "take" : "segment end";
  endfunction

  function automatic string access_name(access_t kind);
    case (kind)
      ACCESS_STATUS_READ: return "STATUS read";
      ACCESS_COEF_READ: return "COEF read";
      ACCESS_COEF_WRITE: return "COEF write";
      ACCESS_CTRL_WRITE: return "CTRL write";
      ACCESS_SECTOR_WRITE: return "SECTOR write";
      ACCESS_IRQ_READ: return "IRQ read";
      ACCESS_PENDING_CLEAR: return "PENDING clear";
      default: return "no access";
    endcase
  endfunction

  // Pick the next trial of a plan
  function automatic void plan_next(int event_kind, output access_t kind, output int offset);
    int index;
    kind = ACCESS_OTHER;
    offset = 0;
    if (plan_done[event_kind])
      return;
    if (plan_step[event_kind] == 0) begin
      kind = (event_kind == EVENT_TAKE) ? ACCESS_STATUS_READ : ACCESS_IRQ_READ;
      offset = plan_offset[event_kind];
    end else begin
      index = plan_step[event_kind] - 1;
      kind = (event_kind == EVENT_TAKE) ? take_cases[index / 3] : ACCESS_PENDING_CLEAR;
      offset = plan_boundary[event_kind] + case_steps[index % 3];
    end
  endfunction

  // Decide whether an access at this offset acts at or after the take, or after the segment end
  function automatic bit expect_late(int event_kind, int offset);
    if (event_kind == EVENT_TAKE)
      return offset <= plan_boundary[event_kind];
    return offset < plan_boundary[event_kind];
  endfunction

  // Move the scan, or step through the cases and phases
  task automatic plan_record(int event_kind, bit late);
    int low;
    string side;
    if (plan_step[event_kind] == 0) begin
      side = "early";
      if (late)
        side = "late";
      note($sformatf("same-cycle: %s scan at phase %0d ps, offset %0d: the read came %s", event_name(event_kind),
                     phase_ps[plan_phase[event_kind]], plan_offset[event_kind], side));
      if (plan_scanned[event_kind] && late != plan_late[event_kind]) begin
        low = (plan_previous[event_kind] < plan_offset[event_kind]) ? plan_previous[event_kind] : plan_offset[event_kind];
        plan_boundary[event_kind] = (event_kind == EVENT_TAKE) ? low : low + 1;
        plan_step[event_kind] = 1;
        note($sformatf("same-cycle: at phase %0d ps an access meets the %s at offset %0d", phase_ps[plan_phase[event_kind]],
                       event_name(event_kind), plan_boundary[event_kind]));
        return;
      end
      plan_scans[event_kind]++;
      if (plan_scans[event_kind] > SCAN_LIMIT || plan_offset[event_kind] < 1) begin
        fail($sformatf("same-cycle: no %s offset found where a read lands in the event's cycle", event_name(event_kind)));
        plan_done[event_kind] = 1'b1;
        return;
      end
      plan_scanned[event_kind] = 1'b1;
      plan_late[event_kind] = late;
      plan_previous[event_kind] = plan_offset[event_kind];
      plan_offset[event_kind] += late ? 1 : -1;
      return;
    end
    plan_step[event_kind]++;
    if (plan_step[event_kind] > plan_cases(event_kind)) begin
      plan_phase[event_kind]++;
      plan_step[event_kind] = 0;
      plan_scans[event_kind] = 0;
      plan_scanned[event_kind] = 1'b0;
      plan_offset[event_kind] = plan_boundary[event_kind];
      if (plan_phase[event_kind] == PHASES)
        plan_done[event_kind] = 1'b1;
    end
  endtask

  // Place the next rising pclk edge at a phase after the rising clk edge
  task automatic align_pclk(int phase);
    longint next_rise;
    int phase_now;
    wait_pclk(4);
    @(posedge pclk);
    next_rise = $time + 2 * PCLK_HALF_PS;
    phase_now = int'((next_rise - clk_low_ps) % clk_period_ps);
    pclk_delay_ps = (phase - phase_now + clk_period_ps) % clk_period_ps;
  endtask

  // Count the cycles from the event to the access, where the covers are bound
  longint trial_relation = 0;

  function automatic longint cover_relation(int event_kind);
    if (event_kind == EVENT_TAKE)
      return itic_bench_probe::access_cycle - itic_bench_probe::take_cycle;
    return itic_bench_probe::access_cycle - itic_bench_probe::done_cycle;
  endfunction

  // Start an access at the aligned pclk edge and let the event go a number of clk edges later
  task automatic timed_access(int event_kind, access_t kind, bit [11:0] address, bit [31:0] wdata, int offset,
                              output bit [31:0] rdata, output bit error);
    bit write;
    bit completed;
    write = kind inside {ACCESS_COEF_WRITE, ACCESS_CTRL_WRITE, ACCESS_SECTOR_WRITE, ACCESS_PENDING_CLEAR};
    align_pclk(phase_ps[plan_phase[event_kind]]);
    fork
      apb_access(write, address, wdata, rdata, error, completed);
      begin
        wait (apb_psel === 1'b1);
        wait_clk(offset);
        @(negedge clk);
        if (event_kind == EVENT_TAKE)
          smp_hold_segment = -1;
        else
          det_grant = 1;
      end
    join
    if (!completed)
      fail($sformatf("same-cycle: %s never completed", access_name(kind)));
    trial_relation = cover_relation(event_kind);
  endtask

  task automatic check_relation(int event_kind, access_t kind, int offset, bit late, bit scan);
    longint relation;
    if (!itic_bench_probe::covers_bound)
      return;
    relation = trial_relation;
    if (scan && late != (event_kind == EVENT_TAKE ? relation >= 0 : relation >= 1))
      fail($sformatf("same-cycle: %s at offset %0d read as late %0d, but it came %0d cycles after the %s",
                     access_name(kind), offset, late, relation, event_name(event_kind)));
    if (!scan && relation != plan_boundary[event_kind] - offset)
      fail($sformatf("same-cycle: %s at offset %0d came %0d cycles after the %s, expected %0d", access_name(kind),
                     offset, relation, event_name(event_kind), plan_boundary[event_kind] - offset));
  endtask

  // Release a segment's last word to the detector, with an IRQ access around the segment end
  task automatic end_trial(int id);
    access_t kind;
    int offset;
    bit [31:0] data;
    bit error;
    bit late;
    bit pending;
    plan_next(EVENT_END, kind, offset);
    if (kind == ACCESS_OTHER)
      det_grant = 1;
    else
      timed_access(EVENT_END, kind, ADDR_IRQ, 32'h3, offset, data, error);
    while (!seg_out_done[slot(id)])
      @(posedge clk);
    wait_clk(4);

    // Judge the access
    pending = 1'b1;
    if (kind == ACCESS_IRQ_READ) begin
      if (error || (data !== 32'h2 && data !== 32'h3))
        fail($sformatf("same-cycle: IRQ read at offset %0d gave 0x%08h, PSLVERR %0d", offset, data, error));
      late = data[0];
      check_relation(EVENT_END, kind, offset, late, 1'b1);
      plan_record(EVENT_END, late);
    end else if (kind == ACCESS_PENDING_CLEAR) begin
      late = expect_late(EVENT_END, offset);
      pending = !late;
      note($sformatf("same-cycle: PENDING clear %0d cycles after the segment end, PENDING expected %0d",
                     plan_boundary[EVENT_END] - offset, pending));
      if (error)
        fail($sformatf("same-cycle: PENDING clear at offset %0d refused", offset));
      reg_check(ADDR_IRQ, {30'd0, 1'b1, pending});
      check_relation(EVENT_END, kind, offset, late, 1'b0);
      plan_record(EVENT_END, late);
    end
    if (irq !== pending)
      fail($sformatf("same-cycle: irq is %b after the segment end, expected %b", irq, pending));

    // Check the count, then clear PENDING
    reg_check(ADDR_STATUS, {16'd0, 8'(segments_done), 8'h00});
    reg_write(ADDR_IRQ, 32'h3);
    reg_check(ADDR_IRQ, 32'h2);

    // Read back a coefficient that a trial wrote or kept
    if (coef_check_k >= 0) begin
      reg_check(coef_address(coef_check_k, coef_check_j), 32'(itic_model_pkg::coef[coef_check_k][coef_check_j]));
      coef_check_k = -1;
    end
  endtask

  // Model a segment with the settings its take will sample, then access a register around the take
  task automatic take_trial(int id, inout bit [31:0] ctrl_now, inout bit sector_now);
    access_t kind;
    int offset;
    int s;
    int k;
    int j;
    int value;
    bit late;
    bit sector_after;
    bit [1:0] enables;
    bit [31:0] ctrl_new;
    bit [31:0] data;
    bit [11:0] address;
    bit [31:0] wdata;
    bit error;
    int slot_bit;
    string outcome;

    plan_next(EVENT_TAKE, kind, offset);
    late = expect_late(EVENT_TAKE, offset);
    s = slot(id);

    // Prepare the access
    k = rand_range(0, 0, 1);
    j = rand_range(0, 0, dut_taps - 1);
    value = rand_range(0, -2048, 2047);
    if (value == itic_model_pkg::coef[k][j])
      value = -value - 1;
    ctrl_new = ctrl_value(1'b1, 1, 2'(ctrl_now[5:4] + 2'd1), 10 + (int'(ctrl_now[11:8]) - 9) % 5);

    // Arm START over a cleared one, since a write of 0 in the take cycle looks the same whichever wins
    if (kind == ACCESS_SECTOR_WRITE && sector_now) begin
      reg_write(ADDR_SECTOR, 32'h0);
      sector_now = 1'b0;
    end

    address = ADDR_STATUS;
    wdata = '0;
    case (kind)
      ACCESS_COEF_READ: address = coef_address(k, j);
      ACCESS_COEF_WRITE: begin
        address = coef_address(k, j);
        wdata = 32'(value);
      end
      ACCESS_CTRL_WRITE: begin
        address = ADDR_CTRL;
        wdata = ctrl_new;
      end
      ACCESS_SECTOR_WRITE: begin
        address = ADDR_SECTOR;
        wdata = 32'h1;
      end
      default: ;
    endcase

    // Model what the take must sample
    enables = ctrl_now[5:4];
    seg_shift[s] = int'(ctrl_now[11:8]);
    seg_sector[s] = sector_now;
    if (kind == ACCESS_COEF_WRITE && !late)
      itic_model_pkg::coef[k][j] = value;
    if (kind == ACCESS_CTRL_WRITE && !late) begin
      enables = ctrl_new[5:4];
      seg_shift[s] = int'(ctrl_new[11:8]);
    end
    if (kind == ACCESS_SECTOR_WRITE && !late)
      seg_sector[s] = 1'b1;
    seg_passes[s] = 1;
    seg_en[s] = enables;
    model_segment(id);
    det_grant = SEG_WORDS - 1;

    // Access and take
    if (kind == ACCESS_OTHER)
      smp_hold_segment = -1;
    else
      timed_access(EVENT_TAKE, kind, address, wdata, offset, data, error);
    while (!seg_taken[s])
      @(posedge clk);
    if (kind != ACCESS_OTHER && kind != ACCESS_STATUS_READ) begin
      outcome = "the take sees the access";
      if (late)
        outcome = "the take keeps the old state";
      note($sformatf("same-cycle: %s %0d cycles after the take, %s", access_name(kind), plan_boundary[EVENT_TAKE] - offset,
                     outcome));
    end

    // Judge the access at the port and in the registers
    sector_after = 1'b0;
    case (kind)
      ACCESS_STATUS_READ: begin
        slot_bit = 1 + (id - reset_base) % 2;
        late = data[0];
        if (error || data[31:16] != 0 || data[7:3] != 0 || data[15:8] != 8'(segments_done) || data[3 - slot_bit] != 0
            || (late && !data[slot_bit]))
          fail($sformatf("same-cycle: STATUS read at offset %0d gave 0x%08h, PSLVERR %0d", offset, data, error));
        check_relation(EVENT_TAKE, kind, offset, late, 1'b1);
      end
      ACCESS_COEF_READ: begin
        if (error !== late)
          fail($sformatf("same-cycle: COEF read at offset %0d PSLVERR %0d, expected %0d", offset, error, late));
        else if (late && data !== 32'h0)
          fail($sformatf("same-cycle: refused COEF read returned 0x%08h", data));
        else if (!late && data !== 32'(itic_model_pkg::coef[k][j]))
          fail($sformatf("same-cycle: h[%0d][%0d] read 0x%08h, model %0d", k, j, data, itic_model_pkg::coef[k][j]));
        check_relation(EVENT_TAKE, kind, offset, late, 1'b0);
      end
      ACCESS_COEF_WRITE: begin
        if (error !== late)
          fail($sformatf("same-cycle: COEF write at offset %0d PSLVERR %0d, expected %0d", offset, error, late));
        coef_check_k = k;
        coef_check_j = j;
        check_relation(EVENT_TAKE, kind, offset, late, 1'b0);
      end
      ACCESS_CTRL_WRITE: begin
        if (error)
          fail($sformatf("same-cycle: CTRL write at offset %0d refused", offset));
        reg_check(ADDR_CTRL, ctrl_new);
        ctrl_now = ctrl_new;
        ctrl_shadow = ctrl_new;
        check_relation(EVENT_TAKE, kind, offset, late, 1'b0);
      end
      ACCESS_SECTOR_WRITE: begin
        if (error)
          fail($sformatf("same-cycle: SECTOR write at offset %0d refused", offset));
        sector_after = late;
        check_relation(EVENT_TAKE, kind, offset, late, 1'b0);
      end
      default: ;
    endcase
    reg_check(ADDR_SECTOR, {31'd0, sector_after});
    sector_now = sector_after;
    if (kind != ACCESS_OTHER)
      plan_record(EVENT_TAKE, late);
  endtask

  task automatic test_same_cycle();
    int id;
    int previous;
    int base;
    int rounds;
    bit closing;
    bit [31:0] ctrl_now;
    bit sector_now;

    base = rand_range(0, 60, 180);
    for (int i = 0; i < PHASES; i++)
      phase_ps[i] = base + i * (clk_period_ps / PHASES);
    note($sformatf("same-cycle: pclk phases %0d, %0d, %0d and %0d ps after the rising clk edge", phase_ps[0], phase_ps[1],
                   phase_ps[2], phase_ps[3]));
    random_coefs(600, 2 * dut_taps);
    irq_hold = 1;
    reg_write(ADDR_IRQ, 32'h2);
    ctrl_now = ctrl_value(1'b1, 1, 2'b11, 12);
    write_ctrl(ctrl_now);
    sector_now = 1'b1;

    // Hold each segment's last two sample words until its take trial
    // While a slot's last word is withheld, the block's ready alternates each cycle, so the take would move by
    // a cycle with the length of the hold. Ready stays 1 while the word before it is withheld.
    id = new_segment(DATA_RANDOM, 1, 2'b11, 12, 1'b0);
    smp_hold_segment = id;
    seg_released[slot(id)] = 1'b1;
    previous = -1;
    rounds = 0;
    closing = 1'b0;
    forever begin
      rounds++;
      if (rounds > 150) begin
        fail("same-cycle: trials still planned after 150 segments");
        break;
      end

      // Wait for this segment's inputs and the previous segment's last word
      while (!(smp_seg == id && smp_word == SEG_WORDS - 2 && nbr_seg > id))
        @(posedge clk);
      if (previous >= 0) begin
        while (!(seg_read_done[slot(previous)] && det_valid === 1'b1 && det_grant == 0 && expect_data.size() == 1))
          @(posedge clk);
        end_trial(previous);
      end
      take_trial(id, ctrl_now, sector_now);
      previous = id;

      // Start the next segment, and one more after the last trial
      if (closing)
        break;
      closing = plan_done[EVENT_TAKE] && plan_done[EVENT_END];
      id = new_segment(id % 2 ? DATA_RANDOM : DATA_CHANNEL, 1, 2'b11, 12, 1'b0);
      smp_hold_segment = id;
      seg_released[slot(id)] = 1'b1;
    end
    det_grant = -1;
    wait_idle("same-cycle run");
    check_coefs("end of same-cycle run");
    check_status_idle("end of same-cycle run");
    note($sformatf("same-cycle: %0d segments", rounds));

    // Judge the covers where they are bound
    if (!itic_bench_probe::covers_bound) begin
      note("same-cycle: covers NOT bound (no bound checkers, or a netlist without itic_regfile). Only the outcomes at the ports are checked.");
      return;
    end
    foreach (take_cases[i])
      if (itic_bench_probe::take_hits[take_cases[i]] == 0)
        fail($sformatf("same-cycle: no %s in the cycle of a take", access_name(take_cases[i])));
    if (itic_bench_probe::take_hits[ACCESS_STATUS_READ] == 0)
      fail("same-cycle: no STATUS read in the cycle of a take");
    if (itic_bench_probe::done_hits[ACCESS_PENDING_CLEAR] == 0)
      fail("same-cycle: no PENDING clear in the cycle of a segment end");
    if (itic_bench_probe::done_hits[ACCESS_IRQ_READ] == 0)
      fail("same-cycle: no IRQ read in the cycle of a segment end");
    note($sformatf("same-cycle covers, accesses in the take cycle: STATUS read %0d, COEF read %0d, COEF write %0d, CTRL write %0d, SECTOR write %0d",
                   itic_bench_probe::take_hits[ACCESS_STATUS_READ], itic_bench_probe::take_hits[ACCESS_COEF_READ],
                   itic_bench_probe::take_hits[ACCESS_COEF_WRITE], itic_bench_probe::take_hits[ACCESS_CTRL_WRITE],
                   itic_bench_probe::take_hits[ACCESS_SECTOR_WRITE]));
    note($sformatf("same-cycle covers, accesses in the segment-end cycle: IRQ read %0d, PENDING clear %0d",
                   itic_bench_probe::done_hits[ACCESS_IRQ_READ], itic_bench_probe::done_hits[ACCESS_PENDING_CLEAR]));
  endtask

  // Run the sustained workload

  task automatic test_workload();
    int count;
    int watched;
    bit [1:0] enables;
    longint window_start;
    longint window_end;

    // Seed a rough response
    for (int j = 0; j < 3; j++) begin
      write_coef(0, j, 512 >> j);
      write_coef(1, j, 512 >> j);
    end
    if (load_name == "idle") begin
      note("idle load: ENABLE set, no segment");
      write_ctrl(ctrl_value(1'b1, 4, 2'b11, 12));
      wait_clk(200);
      $display("FIGURE window_start_ns %0d", $time / 1000);
      wait_clk(3 * 530);
      $display("FIGURE window_end_ns %0d", $time / 1000);
      wait_clk(20);
      if (det_words != 0 || reads_checked != 0)
        fail("activity while idle");
      return;
    end

    enables = (load_name == "one") ? 2'b01 : 2'b11;
    count = 6;
    watched = 2;
    note($sformatf("%s load: %0d segments of four passes, enables %b", load_name, count, enables));
    smp_rate = 100;
    nbr_rate = 100;
    det_rate = 100;
    measure_passes = 1'b1;
    measure_latency = 1'b1;
    for (int i = 0; i < count; i++)
      send_segment(DATA_CHANNEL, 4, enables, 12, i == 0);
    wait_idle("workload", 60000);
    window_start = seg_first_read[slot(seg_created - count + watched)];
    window_end = seg_final_read[slot(seg_created - count + watched)];
    $display("FIGURE window_start_ns %0d", (clk_low_ps + (window_start - 1) * clk_period_ps) / 1000);
    $display("FIGURE window_end_ns %0d", (clk_low_ps + (window_end - 1) * clk_period_ps) / 1000);
    $display("FIGURE pass_cycles %0d", pass_cycles_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (pass_cycles_max > PASS_LIMIT || pass_cycles_max == 0)
      fail($sformatf("longest pass %0d cycles, limit %0d", pass_cycles_max, PASS_LIMIT));
    if (latency_max > LATENCY_LIMIT || latency_max == 0)
      fail($sformatf("latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    check_coefs("end of workload");
  endtask

  // Control the run

  initial begin
    int limit_us;
    wait (clocks_ready);
    note($sformatf("test %s, seed %0d, clk period %0d ps, pclk offset %0d ps", test_name, seed, clk_period_ps, pclk_offset_ps));
    limit_us = 400;
    if (test_name == "reset")
      limit_us = 600;
    #(longint'(limit_us) * 1000000);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    note($sformatf("state: %0d words and %0d segments expected, samples at %0d.%0d, neighbors at %0d.%0d, %0d segments made",
                   expect_data.size(), read_order.size(), smp_seg, smp_word, nbr_seg, nbr_word, seg_created));
    note($sformatf("state: smp %b/%b nbr %b/%b det %b/%b, reads %0d", smp_valid, smp_ready, nbr_valid, nbr_ready,
                   det_valid, det_ready, reads_seen));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (clocks_ready);

    // Start from both resets at the minimum length
    #(RESET_PS);
    step_off_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    access_after_reset();
    read_taps();

    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "backpressure": test_backpressure();
      "skew": test_skew();
      "back_to_back": test_back_to_back();
      "apb": test_apb();
      "reset": test_reset();
      "workload": test_workload();
      "same_cycle": test_same_cycle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d words checked on det_data, %0d SRAM reads checked", det_words, reads_checked));
    check_tree1_gates();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
