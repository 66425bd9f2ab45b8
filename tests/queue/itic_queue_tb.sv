// Output queue depth and credit test

module itic_queue_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import itic_model_pkg::*;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_TAPS = 12'h010;
  localparam int PCLK_HALF_PS = 2500;
  localparam int RESET_PS = 40000;
  localparam int MAX_SEGMENTS = 8;
  localparam int QUEUE_WORDS = 13;
  localparam int CREDITS = 11;
  localparam int LATENCY = 5;
  localparam int CYCLE_LIMIT = 30000;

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
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // Probes inside the block
  // The stage model is checked against the credit flop, the credit count and the slot state, which no port shows
  // in the cycle that they change.
  wire       probe_credit_return = dut.u_output_queue.credit_return;
  wire [3:0] probe_credits = dut.u_sequencer.credits;
  wire [1:0] probe_slot_loaded = dut.u_regfile.slot_loaded;

  // Hold run settings
  string test_name = "stall";
  int seed = 1;
  int clk_period_ps = 800;
  longint cycle = 0;
  int errors = 0;
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Print the first five errors of each kind, named by the word before the colon
  int errors_of [string];

  function automatic void fail(string message);
    string kind;
    kind = message;
    for (int index = 0; index < message.len(); index++) begin
      if (message[index] == ":") begin
        kind = message.substr(0, index - 1);
        break;
      end
    end
    errors++;
    errors_of[kind] = errors_of.exists(kind) ? errors_of[kind] + 1 : 1;
    if (errors_of[kind] <= 5)
      $display("[%0t] ERROR %s", $time, message);
    if (errors_of[kind] == 6)
      $display("[%0t] further %s errors are counted but not printed", $time, kind);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Drive the clocks
  // The edge count steps before the rising edge, so every process at an edge reads the same number.
  initial begin
    real period_ns;
    period_ns = 0.8;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'(period_ns * 1000.0);
    random_state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    forever begin
      #(clk_period_ps - clk_period_ps / 2);
      cycle++;
      clk = 1'b1;
      #(clk_period_ps / 2);
      clk = 1'b0;
    end
  end

  // Start pclk off the clk grid, so that no APB edge meets a clk edge
  initial begin
    #1337;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_PS);
      pclk = 1'b0;
      #(PCLK_HALF_PS);
    end
  end

  // Drive APB accesses on the falling edge
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1)
      fail($sformatf("apb: access to 0x%03h never completed", address));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("apb: access to 0x%03h ended with PSLVERR %b", address, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic register_check(bit [11:0] address, bit [31:0] expected, string where);
    bit [31:0] data;
    apb_access(1'b0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", where, address, data, expected));
    else
      note($sformatf("%s: 0x%03h reads 0x%08h", where, address, data));
  endtask

  // Build segments and their cleaned words
  int segment_count = 0;
  int passes = 1;
  bit [63:0] sample_words [MAX_SEGMENTS][SEG_WORDS];
  bit [31:0] neighbor_words [MAX_SEGMENTS][NBR_WORDS];
  bit [63:0] expected_words [MAX_SEGMENTS][SEG_WORDS];

  task automatic build_segments(int count);
    segment_count = count;
    for (int segment = 0; segment < count; segment++) begin
      for (int word = 0; word < SEG_WORDS; word++)
        sample_words[segment][word] = {random32(), random32()};
      for (int word = 0; word < NBR_WORDS; word++)
        neighbor_words[segment][word] = random32();

      // Run the model in take order, the first segment after reset with zero history
      sample_word = sample_words[segment];
      neighbor_word = neighbor_words[segment];
      model_run_segment(passes, 2'b11, 12, segment == 0);
      expected_words[segment] = out_word;
    end
  endtask

  function automatic bit [63:0] expected_of(int tag);
    return expected_words[tag / SEG_WORDS][tag % SEG_WORDS];
  endfunction

  // Send samples and neighbor bits as fast as the block takes them
  bit traffic = 1'b0;
  int sample_index = 0;
  int neighbor_index = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1)
      sample_index++;
    if (traffic && sample_index < SEG_WORDS * segment_count) begin
      smp_valid <= 1'b1;
      smp_data <= sample_words[sample_index / SEG_WORDS][sample_index % SEG_WORDS];
    end else begin
      smp_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (nbr_valid && nbr_ready === 1'b1)
      neighbor_index++;
    if (traffic && neighbor_index < NBR_WORDS * segment_count) begin
      nbr_valid <= 1'b1;
      nbr_data <= neighbor_words[neighbor_index / NBR_WORDS][neighbor_index % NBR_WORDS];
    end else begin
      nbr_valid <= 1'b0;
    end
  end

  // Follow the block at each rising edge
  // At edge n every signal still shows its value in the cycle that ends at edge n. The SRAM probe counts the
  // reads up to edge n - 1, so a new count is a read whose address the SRAM sampled at edge n - 1 (E0).
  bit tracking = 1'b0;
  longint reads_seen = 0;
  int read_segment = 0;
  int read_pass = 0;
  int read_word = 0;
  int final_reads = 0;
  bit final_open = 1'b0;
  longint final_edge [MAX_SEGMENTS * SEG_WORDS];
  longint segment_first_edge [MAX_SEGMENTS];
  int accepted = 0;
  longint accept_edge [MAX_SEGMENTS * SEG_WORDS];
  int held_max = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit [63:0] previous_data = '0;
  longint first_valid_edge = -1;
  longint smp_ready_rises [$];
  longint nbr_ready_rises [$];
  longint slot0_loaded_falls [$];
  bit previous_smp_ready = 1'b0;
  bit previous_nbr_ready = 1'b0;
  bit previous_slot0_loaded = 1'b0;

  // Output stage model, from the specification's rules
  typedef struct {
    longint read_edge;
    int     tag;
  } read_t;

  read_t arriving [$];
  int storage [$];
  bit port_valid = 1'b0;
  int port_tag = 0;
  bit skid_valid = 1'b0;
  int skid_tag = 0;
  bit push_history [8] = '{default: 1'b0};
  int credits = CREDITS;

  always @(posedge clk) begin
    bit read_now;
    bit final_now;
    bit credit_free;
    bit arrival;
    bit push;
    bit straight;
    int head;
    int held;
    read_t word;

    if (!tracking) begin
      reads_seen = itic_sram_probe::read_count;
    end else begin

      // Classify the read sampled at the previous edge
      read_now = (itic_sram_probe::read_count != reads_seen);
      if (itic_sram_probe::read_count - reads_seen > 1)
        fail($sformatf("read: %0d SRAM reads at edge %0d", itic_sram_probe::read_count - reads_seen, cycle - 1));
      reads_seen = itic_sram_probe::read_count;
      final_now = 1'b0;
      if (read_now && read_segment >= segment_count) begin
        fail($sformatf("read: SRAM read at edge %0d after the last segment", cycle - 1));
      end else if (read_now) begin
        if (read_pass == 0 && read_word == 0)
          segment_first_edge[read_segment] = cycle - 1;
        if (read_pass == passes - 1) begin
          final_now = 1'b1;
          word.read_edge = cycle - 1;
          word.tag = read_segment * SEG_WORDS + read_word;
          arriving.push_back(word);
          final_edge[word.tag] = cycle - 1;
          final_reads++;
        end
        read_word++;
        if (read_word == SEG_WORDS) begin
          read_word = 0;
          read_pass++;
          if (read_pass == passes) begin
            read_pass = 0;
            read_segment++;
          end
        end
      end

      // Check the issue of that read against the credits
      // A read at E0 edge n - 1 was issued at edge n - 2, in a cycle where the count is that after edge n - 3 and
      // credit_return shows the push of the cycle ending at edge n - 3.
      // A credit that the block did not use is dropped, and a read without one is let pass, so that one fault is
      // reported once and not in every later cycle.
      credit_free = (credits > 0) || push_history[(cycle - 3) % 8];
      credits = credits + int'(push_history[(cycle - 3) % 8]);
      if (final_now && !credit_free) begin
        fail($sformatf("credit: word %0d read at edge %0d without a credit", word.tag % SEG_WORDS, cycle - 1));
      end else if (final_now) begin
        credits--;
      end else if (final_open && credit_free) begin
        fail($sformatf("credit: no final-pass read at edge %0d, though a credit was free", cycle - 1));
        credits--;
      end
      if (credits > CREDITS)
        fail($sformatf("credit: %0d credits after edge %0d", credits, cycle - 2));
      if (final_now)
        final_open = (word.tag % SEG_WORDS != SEG_WORDS - 1);

      // Compare the port and the credit flop with the model after the previous edge
      if (det_valid !== port_valid)
        fail($sformatf("stage: det_valid is %b after edge %0d, the model gives %b", det_valid, cycle - 1, port_valid));
      else if (port_valid && det_data !== expected_of(port_tag))
        fail($sformatf("stage: det_data after edge %0d is 0x%016h, the model gives word %0d of segment %0d",
                       cycle - 1, det_data, port_tag % SEG_WORDS, port_tag / SEG_WORDS));
      if (probe_credit_return !== push_history[(cycle - 1) % 8])
        fail($sformatf("credit: credit_return is %b after edge %0d, expected %b from the push in the cycle before",
                       probe_credit_return, cycle - 1, push_history[(cycle - 1) % 8]));

      // Take each word in order
      if (det_valid === 1'b1 && det_ready) begin
        if (accepted >= SEG_WORDS * segment_count)
          fail($sformatf("order: word 0x%016h accepted at edge %0d after the last one", det_data, cycle));
        else if (det_data !== expected_of(accepted))
          fail($sformatf("order: segment %0d word %0d is 0x%016h at edge %0d, expected 0x%016h",
                         accepted / SEG_WORDS, accepted % SEG_WORDS, det_data, cycle, expected_of(accepted)));
        accept_edge[accepted] = cycle;
        accepted++;
      end

      // Hold a word that waits
      if (previous_valid && !previous_ready) begin
        if (det_valid !== 1'b1)
          fail($sformatf("hold: det_valid fell after edge %0d before the word was accepted", cycle - 1));
        else if (det_data !== previous_data)
          fail($sformatf("hold: det_data changed after edge %0d while det_valid waited", cycle - 1));
      end
      if (det_valid === 1'b1 && first_valid_edge < 0)
        first_valid_edge = cycle - 1;
      previous_valid = (det_valid === 1'b1);
      previous_ready = det_ready;
      previous_data = det_data;

      // Count the words between issue and acceptance
      held = final_reads - accepted;
      if (held > held_max)
        held_max = held;

      // Record the input ready and slot edges
      if (smp_ready === 1'b1 && !previous_smp_ready)
        smp_ready_rises.push_back(cycle - 1);
      if (nbr_ready === 1'b1 && !previous_nbr_ready)
        nbr_ready_rises.push_back(cycle - 1);
      if (probe_slot_loaded[0] !== 1'b1 && previous_slot0_loaded)
        slot0_loaded_falls.push_back(cycle - 1);
      previous_smp_ready = (smp_ready === 1'b1);
      previous_nbr_ready = (nbr_ready === 1'b1);
      previous_slot0_loaded = (probe_slot_loaded[0] === 1'b1);

      // Step the output stage model through this edge
      // A word read at E0 edge e is at E4 in the cycle that ends at edge e + 5, and a push in that cycle loads it
      // into the port register at E5. The push depends on the skid register alone, and det_ready decides only
      // whether the port holds, so a push into an occupied port goes to the skid register.
      arrival = (arriving.size() > 0 && arriving[0].read_edge == cycle - LATENCY);
      if (arriving.size() > 0 && arriving[0].read_edge < cycle - LATENCY)
        fail("model: a read was missed");
      push = (storage.size() > 0 || arrival) && !skid_valid;
      straight = push && storage.size() == 0;
      head = 0;
      if (storage.size() > 0)
        head = storage[0];
      else if (arrival)
        head = arriving[0].tag;
      if (push && !straight)
        void'(storage.pop_front());
      if (arrival) begin
        word = arriving.pop_front();
        if (!straight)
          storage.push_back(word.tag);
      end
      if (storage.size() > CREDITS)
        fail($sformatf("depth: %0d words in storage after edge %0d", storage.size(), cycle));
      if (!port_valid || det_ready) begin
        port_valid = skid_valid || push;
        port_tag = skid_valid ? skid_tag : head;
        skid_valid = 1'b0;
      end else if (push) begin
        skid_valid = 1'b1;
        skid_tag = head;
      end
      push_history[cycle % 8] = push;
    end
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("timeout: %0d cycles passed with %0d of %0d words accepted", CYCLE_LIMIT, accepted,
                     SEG_WORDS * segment_count));
      finish_run();
    end
  end

  // Wait for an edge after the monitor has run
  task automatic settle();
    @(negedge clk);
  endtask

  task automatic wait_until_edge(longint edge_number);
    while (cycle < edge_number)
      settle();
  endtask

  // Expect the depth after a stall
  task automatic check_depth(string where);
    int held;
    held = final_reads - accepted;
    if (held != QUEUE_WORDS)
      fail($sformatf("depth: %0d words held %s, expected %0d (port, skid and %0d in storage)", held, where,
                     QUEUE_WORDS, CREDITS));
    else
      note($sformatf("depth: %0d words held %s", held, where));
    if (probe_credits !== 4'd0)
      fail($sformatf("credit: %0d credits left %s, expected 0", probe_credits, where));
  endtask

  // Find the first recorded edge at or after a given edge
  function automatic longint first_after(longint edges [$], longint start);
    foreach (edges[index])
      if (edges[index] >= start)
        return edges[index];
    return -1;
  endfunction

  // Stalls at the start and near the end of a final pass
  // Word 0 of the final pass is read at E0 edge F and reaches the port register at F + 5. Words 0 to 10 spend the
  // 11 credits, and the pushes of words 0 (into the port) and 1 (into the skid register) return two credits for
  // words 11 and 12. Word 2 onwards stays in storage, which fills to 11, and issue stops after word 12.
  // Released at edge D, the port takes the skid word at D and the skid register is empty, so the cycle that ends
  // at D + 1 pushes the head of storage whatever det_ready is. credit_return is 1 after D + 1, the next read
  // issues at D + 2 and the SRAM samples it at D + 3.
  task automatic test_stall();
    longint first_read;
    longint release_edge;
    longint last_pulse;
    longint slot_edge;
    longint event_edge;

    build_segments(3);
    traffic = 1'b1;

    note("stall: det_ready held low from before the final pass of segment 0");
    while (final_reads == 0)
      settle();
    first_read = final_edge[0];
    wait_until_edge(first_read + LATENCY + 300);
    check_depth("at the start of the final pass");
    if (final_reads >= QUEUE_WORDS && final_edge[QUEUE_WORDS - 1] != first_read + QUEUE_WORDS - 1)
      fail($sformatf("stall: words 0 to 12 read over %0d edges, expected 13",
                     final_edge[QUEUE_WORDS - 1] - first_read + 1));
    if (first_valid_edge != first_read + LATENCY)
      fail($sformatf("stall: det_valid rose %0d edges after the first read, expected %0d",
                     first_valid_edge - first_read, LATENCY));
    if (det_data !== expected_words[0][0])
      fail("stall: det_data is not word 0 of segment 0 during the stall");
    if (smp_ready !== 1'b0 || nbr_ready !== 1'b0)
      fail("stall: an input is ready while both slots are loaded or in use");
    register_check(ADDR_STATUS, 32'h0000_0007, "stall, busy with both slots loaded");

    note("stall: det_ready raised and held until word 480 is accepted");
    settle();
    det_ready = 1'b1;
    while (accepted == 0)
      settle();
    release_edge = accept_edge[0];
    while (final_reads <= QUEUE_WORDS)
      settle();
    if (final_edge[QUEUE_WORDS] != release_edge + 3)
      fail($sformatf("credit: word 13 read %0d edges after the release, expected 3",
                     final_edge[QUEUE_WORDS] - release_edge));
    else
      note("credit: word 13 read 3 edges after the release");
    wait_until_edge(release_edge + 480);
    det_ready = 1'b0;
    wait_until_edge(release_edge + 700);
    if (accepted != 481 || accept_edge[480] != release_edge + 480)
      fail($sformatf("stall: %0d words accepted, the last at D + %0d, expected 481 at D + 480", accepted,
                     accept_edge[accepted - 1] - release_edge));
    check_depth("in a stall late in the final pass");

    // Release one word every 16 cycles
    // Each pulse at edge P takes one word, and the push into the skid register returns its credit, so exactly one
    // word is read at E0 edge P + 3 while det_ready is low again. The pulse that takes word 498 lets word 511 be
    // read at P + 3, which frees slot 0 at its issue edge P + 2: SLOT0_LOADED falls and the ready flops of both
    // inputs, computed a cycle ahead, rise at that edge. Words 499 to 511 are then still in the block. Segment 1 is
    // taken in the cycle of that last issue, and its first read follows at P + 4.
    note("stall: single-cycle det_ready pulses to the end of segment 0");
    last_pulse = cycle;
    while (accepted < SEG_WORDS) begin
      if (cycle - last_pulse == 16) begin
        det_ready = 1'b1;
        last_pulse = cycle;
      end else begin
        det_ready = 1'b0;
      end
      settle();
    end
    det_ready = 1'b0;
    for (int index = 481; index <= 498; index++)
      if (final_edge[index + QUEUE_WORDS] != accept_edge[index] + 3)
        fail($sformatf("credit: word %0d read %0d edges after word %0d was accepted, expected 3", index + QUEUE_WORDS,
                       final_edge[index + QUEUE_WORDS] - accept_edge[index], index));
    slot_edge = accept_edge[498] + 2;
    if (final_edge[SEG_WORDS - 1] != slot_edge + 1)
      fail($sformatf("slot: word 511 read at edge P + %0d of the pulse that took word 498, expected P + 3",
                     final_edge[SEG_WORDS - 1] - accept_edge[498]));
    event_edge = first_after(slot0_loaded_falls, first_read);
    if (event_edge != slot_edge)
      fail($sformatf("slot: SLOT0_LOADED fell at P + %0d, expected P + 2", event_edge - accept_edge[498]));
    event_edge = first_after(smp_ready_rises, first_read + 300);
    if (event_edge != slot_edge)
      fail($sformatf("slot: smp_ready rose at P + %0d, expected P + 2", event_edge - accept_edge[498]));
    event_edge = first_after(nbr_ready_rises, first_read + 300);
    if (event_edge != slot_edge)
      fail($sformatf("slot: nbr_ready rose at P + %0d, expected P + 2", event_edge - accept_edge[498]));
    if (segment_first_edge[1] != slot_edge + 2)
      fail($sformatf("slot: segment 1 first read at P + %0d, expected P + 4",
                     segment_first_edge[1] - accept_edge[498]));
    if (!errors_of.exists("slot"))
      note($sformatf("slot: slot 0 freed at P + 2 after word 498 with %0d words left, segment 1 read at P + 4",
                     SEG_WORDS - 499));

    note("stall: det_ready held high to the end");
    det_ready = 1'b1;
    while (accepted < SEG_WORDS * segment_count)
      settle();
    wait_until_edge(cycle + 20);
    register_check(ADDR_STATUS, 32'h0000_0300, "end of the stall run");
  endtask

  // Toggle det_ready with long low stretches at each segment end
  task automatic test_toggle();
    int stretch_word [MAX_SEGMENTS];
    int stretch_length [MAX_SEGMENTS];
    bit stretched [MAX_SEGMENTS];
    bit middle_stretched;
    int low_left;
    int segment;
    int word;

    build_segments(6);
    for (int index = 0; index < segment_count; index++) begin
      stretch_word[index] = random_range(498, SEG_WORDS - 1);
      stretch_length[index] = random_range(40, 240);
      stretched[index] = 1'b0;
    end
    traffic = 1'b1;

    note("toggle: det_ready at 50%, alternating in segment 2, held low near each segment end and mid segment 3");
    low_left = 0;
    middle_stretched = 1'b0;
    while (accepted < SEG_WORDS * segment_count) begin
      segment = accepted / SEG_WORDS;
      word = accepted % SEG_WORDS;
      if (!stretched[segment] && word == stretch_word[segment]) begin
        stretched[segment] = 1'b1;
        low_left = stretch_length[segment];
        note($sformatf("toggle: det_ready low for %0d cycles at word %0d of segment %0d", low_left, word, segment));
      end
      if (segment == 3 && word == 200 && !middle_stretched) begin
        middle_stretched = 1'b1;
        low_left = 150;
        note("toggle: det_ready low for 150 cycles at word 200 of segment 3");
      end
      if (low_left > 0) begin
        det_ready = 1'b0;
        low_left--;
      end else if (segment == 2) begin
        det_ready = !det_ready;
      end else begin
        det_ready = random32() % 2;
      end
      settle();
    end
    det_ready = 1'b1;
    wait_until_edge(cycle + 20);
    register_check(ADDR_STATUS, 32'h0000_0600, "end of the toggle run");
    if (held_max != QUEUE_WORDS)
      fail($sformatf("depth: at most %0d words held in the toggle run, expected %0d", held_max, QUEUE_WORDS));
  endtask

  // Configure the block
  task automatic configure();
    bit [31:0] data;
    bit [31:0] control;
    int value;

    apb_access(1'b0, ADDR_TAPS, 32'h0, data);
    model_reset(int'(data[4:0]));
    note($sformatf("configure: TAPS %0d", data[4:0]));

    // Seed the first four taps of each neighbor
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        value = random_range(-300, 300);
        register_write(12'h100 + 12'(k * 'h80) + 12'(4 * j), 32'(value));
        coef[k][j] = value;
      end
    end
    control = '0;
    control[0] = 1'b1;
    control[2:1] = 2'(passes - 1);
    control[5:4] = 2'b11;
    control[11:8] = 4'd12;
    register_write(ADDR_CTRL, control);
  endtask

  task automatic finish_run();
    note($sformatf("queue: %0d words held at most, %0d words accepted of %0d, %0d cycles", held_max, accepted,
                   SEG_WORDS * segment_count, cycle));
    if (accepted != SEG_WORDS * segment_count)
      fail($sformatf("order: %0d words accepted, expected %0d", accepted, SEG_WORDS * segment_count));
    if (errors == 0) begin
      $display("QUEUE TEST PASS");
    end else begin
      $display("QUEUE TEST FAIL (%0d errors)", errors);
      $error("queue test failed");
    end
    $finish;
  endtask

  initial begin
    #(RESET_PS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10)
      @(posedge clk);
    settle();
    tracking = 1'b1;
    note($sformatf("queue test: %s, seed %0d, clk period %0d ps", test_name, seed, clk_period_ps));

    case (test_name)
      "stall": begin
        passes = 2;
        configure();
        test_stall();
      end
      "toggle": begin
        passes = 1;
        configure();
        test_toggle();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
