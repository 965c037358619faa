// Maringa-CEQ port-level bench

`timescale 1ns/1ps

module ceq_bench #(
  parameter int LANES = 4
) (
  output logic        clk_core,
  output logic        clk_ring,
  output logic        rst_core_n,
  output logic        rst_ring_n,
  output logic        smp_valid,
  output logic        smp_frame,
  output logic [31:0] smp_data,
  input  logic        chip_valid,
  input  logic [19:0] chip_data,
  output logic        chip_ready,
  output logic        ring_in,
  output logic        ring_shift,
  output logic        ring_capture,
  output logic        ring_update,
  input  logic        ring_out,
  output logic        scan_en,
  output logic        test_mode,
  output logic [8:0]  scan_in,
  input  logic [8:0]  scan_out
);

  // Sizes and schedule constants
  localparam int SAMPLE_MAX = 1 << 18;
  localparam int CHIP_MAX = 1 << 17;
  localparam int FIRST_CHIP = 512;
  localparam int SLOT_CYCLES = 36;
  localparam int WORD_CYCLES = 18;
  localparam int CHAIN_W = 39;
  localparam int PRESET_CYCLES = 8192;
  localparam int FRAME_CHIPS = 38400;
  localparam logic [35:0] CFG_DEFAULT = {10'd256, 4'd4, 8'd32, 13'd0, 1'b0};

  // A stop takes effect within about four cycles of the update edge, and
  // the FIFO then drains in four more with ready high
  localparam int STOP_CYCLES = 16;

  // Chip K leaves once the writer has completed chip K + 327, so a stream of
  // chips 0 to K + 327 is the shortest that yields chip K
  localparam int OUTPUT_LAG = 327;
  localparam int FIRST_CHIP_WAIT = (FIRST_CHIP + OUTPUT_LAG) * SLOT_CYCLES;

  // The first load point is chip step 504, which waits for the writer to
  // complete chip 760, and the slot-0 load point restarts at block 15
  localparam int FIRST_LOAD_WRITER_CHIP = 760;
  localparam int SLOT_RESTART_BLOCK = 15;

  // With ready high, chip K is offered 47 bench cycles after the bench drives
  // the odd word of chip K + 327 at four lanes, or one chip step after chip
  // K - 1 if later. A chip step of 2R cycles carries the chip through both
  // broadcasts, so the latency is 15 + 2R at any lane count. The first chip
  // of a slot load's step follows the chip before it by 86 cycles, and that
  // chip is held for the load's own stall.
  localparam int STEP_CYCLES = 2 * ((64 + LANES - 1) / LANES);
  localparam int OFFER_LATENCY = 15 + STEP_CYCLES;
  localparam int LOAD_GAP = 86;
  localparam int LOAD_CHIP = 3761;
  localparam int SLOT_CHIPS = 2560;
  localparam int LOAD_HOLD_MIN = 3;
  localparam int LOAD_HOLD_MAX = 128;

  // Ready must have been high this long before the chip ahead, or before the
  // first chip of a segment, for the offer cycle to be checked
  localparam int READY_SETTLE = 128;
  localparam int READY_SETTLE_FIRST = 600;

  // Ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST = 2;

  // Stream sources
  localparam int STREAM_OFF = 0;
  localparam int STREAM_FILLER = 1;
  localparam int STREAM_CASE = 2;

  real core_period = 7.233;
  real ring_period = 33.333;

  string test_name;
  string case_name;
  int unsigned seed = 1;
  int unsigned prng_state = 1;

  int cycle = 0;
  real last_core_edge = 0.0;
  int errors = 0;
  bit finished = 0;

  // Case data
  logic [35:0] samples [SAMPLE_MAX];
  logic [23:0] chips [CHIP_MAX];
  logic [39:0] config_mem [1];
  logic [35:0] case_config;
  logic [35:0] stop_config;
  int sample_count = 0;
  int chip_count = 0;

  // Stream driver
  int stream_source = STREAM_OFF;
  bit case_pending = 0;
  int filler_words = 0;
  int filler_target = -1;
  int flag_cycle = -1;
  int case_word = 0;
  int case_word_limit = 0;
  int word_timer = 1;
  int word_jitter = 0;
  bit jitter_on = 0;
  bit last_word_odd = 1;
  int case_start_cycle = -1;
  int t_odd [CHIP_MAX];
  event word_sent;

  // Ready driver
  int ready_mode = READY_HIGH;
  int ready_low_permille = 0;
  int ready_low_until = 0;
  int burst_left = 0;
  bit burst_high = 1;

  // Scoreboard
  bit sb_on = 0;
  bit sb_expect = 0;
  int out_index = 0;
  int expect_count = 0;
  int t_out [CHIP_MAX];
  int last_transfer = 0;
  int quiet_cycles = 0;
  int hang_limit = 20000;
  int no_chip_before = 0;
  bit offered = 0;
  logic [19:0] offered_data;
  bit zero_runs_allowed = 0;
  int zero_below = 0;
  bit zero_file_checked = 0;
  bit zero_active = 0;
  int zero_first = 0;
  int zero_runs = 0;
  int run_limit = 600000;

  // Offer timing
  int t_offer [CHIP_MAX];
  int t_ready_from [CHIP_MAX];
  int offer_cycle = 0;
  int ready_from = 0;
  int segment_start = 0;
  int gap_below = 0;
  int pending_from = -1;
  int offers_checked = 0;
  int offers_skipped = 0;
  int chips_total = 0;

  // Pseudo-random numbers, the same in every simulator
  function automatic int unsigned next_random();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  // Report and finish
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("[bench] %s: %0d chip offers in their cycle, %0d not checked after ready was low", test_name, offers_checked,
             offers_skipped);
    $display("[bench] %s: %0d core cycles, %0d chips checked, %0d errors", test_name, cycle, chips_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[bench] cycle %0d: error: %s", cycle, message);
    if (errors >= 8)
      finish_run();
  endtask

  function automatic string chip_text(input logic [19:0] value);
    return $sformatf("I %0d Q %0d (%05h)", $signed(value[9:0]), $signed(value[19:10]), value);
  endfunction

  // Clocks, with edges placed from absolute times so that rounding to the
  // time precision never builds up
  initial begin
    int half_periods;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // Start the ring clock at an odd phase to the core clock
  initial begin
    int half_periods;
    clk_ring = 0;
    half_periods = 0;
    forever begin
      half_periods++;
      #(5.171 + half_periods * ring_period / 2.0 - $realtime);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    last_core_edge = $realtime;
  end

  // Case files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string base;
    case_name = name;
    base = {"tests/cases/", name, "/"};
    if ($value$plusargs("case_dir=%s", base))
      base = {base, "/"};
    foreach (samples[i])
      samples[i] = '1;
    foreach (chips[i])
      chips[i] = '1;
    config_mem[0] = '1;
    if (!file_exists({base, "samples.hex"}) || !file_exists({base, "chips.hex"}) || !file_exists({base, "config.hex"})) begin
      fail({"case files missing under ", base});
      finish_run();
    end
    $readmemh({base, "samples.hex"}, samples);
    $readmemh({base, "chips.hex"}, chips);
    $readmemh({base, "config.hex"}, config_mem);
    case_config = config_mem[0][35:0];
    stop_config = {case_config[35:1], 1'b0};
    sample_count = 0;
    while (sample_count < SAMPLE_MAX && samples[sample_count][35:33] == 3'b000)
      sample_count++;
    chip_count = 0;
    while (chip_count < CHIP_MAX && chips[chip_count][23:20] == 4'h0)
      chip_count++;
    $display("[bench] case %s: %0d sample words, %0d model chips, configuration %09h", name, sample_count, chip_count, case_config);
    if (sample_count == 0 || chip_count == 0 || config_mem[0][39:36] != 4'h0 || case_config[0] != 1'b1)
      fail("case files are empty, unreadable or do not set run");
    if (samples[0][32] !== 1'b1)
      fail("the first word of the case carries no frame flag");
  endtask

  // Sample stream, one word every 18 core cycles, optionally jittered by one
  // cycle either way; filler words carry no flag
  always @(posedge clk_core) begin
    logic [35:0] word;
    bit slot;
    bit send;
    smp_valid <= 1'b0;
    smp_frame <= 1'b0;
    smp_data <= next_random();
    slot = 0;
    send = 0;
    word = '0;
    if (stream_source != STREAM_OFF) begin
      if (word_timer > 1) begin
        word_timer--;
      end else begin
        slot = 1;
        word_timer = WORD_CYCLES;
        if (jitter_on) begin
          int next_jitter;
          next_jitter = int'(next_random() % 3) - 1;
          word_timer = WORD_CYCLES + next_jitter - word_jitter;
          word_jitter = next_jitter;
        end
      end
    end

    // Clear the air before a flag placed on an exact cycle
    if (flag_cycle >= 0 && cycle >= flag_cycle - 40 && cycle < flag_cycle)
      slot = 0;
    if (flag_cycle >= 0 && cycle == flag_cycle) begin
      slot = 1;
      word_timer = WORD_CYCLES;
      stream_source = STREAM_CASE;
      case_word = 0;
      case_start_cycle = cycle;
      flag_cycle = -1;
    end

    if (slot) begin
      if (filler_target >= 0 && filler_words >= filler_target) begin
        filler_target = -1;
        case_pending = 1;
      end
      if (case_pending && last_word_odd) begin
        case_pending = 0;
        stream_source = STREAM_CASE;
        case_word = 0;
        case_start_cycle = cycle;
      end
      if (stream_source == STREAM_CASE) begin
        if (case_word >= case_word_limit || case_word >= sample_count) begin
          stream_source = STREAM_OFF;
        end else begin
          send = 1;
          word = samples[case_word];
          last_word_odd = case_word[0];
          if (case_word[0])
            t_odd[case_word >> 1] = cycle;
          case_word++;
        end
      end else begin
        send = 1;
        word = {4'h0, next_random()};
        filler_words++;
        last_word_odd = !last_word_odd;
      end
    end

    if (send) begin
      smp_valid <= 1'b1;
      smp_frame <= word[32];
      smp_data <= word[31:0];
      -> word_sent;
    end
  end

  // Ready patterns
  always @(posedge clk_core) begin
    bit ready;
    ready = 1;
    case (ready_mode)
      READY_RANDOM: ready = (next_random() % 1000) >= ready_low_permille;
      READY_BURST: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? 1 + int'(next_random() % 50) : 1 + int'(next_random() % 12);
        end
        burst_left--;
        ready = burst_high;
      end
      default: ready = 1;
    endcase
    if (cycle < ready_low_until)
      ready = 0;
    chip_ready <= ready;
  end

  // Scoreboard, handshake rules and watchdog
  always @(posedge clk_core) begin
    if (sb_on && !finished) begin
      if ($isunknown(chip_valid))
        fail("chip_valid is unknown");
      if (rst_core_n !== 1'b1 && chip_valid !== 1'b0)
        fail("chip_valid high while the core is in reset");
      if (offered && rst_core_n === 1'b1 && (chip_valid !== 1'b1 || chip_data !== offered_data))
        fail($sformatf("an offered chip changed or was withdrawn before it transferred (%b %05h)", chip_valid, chip_data));
      if (chip_valid === 1'b1 && cycle < no_chip_before)
        fail($sformatf("chip_valid %0d cycles before the first chip can exist", no_chip_before - cycle));
      if (chip_ready !== 1'b1)
        ready_from = cycle + 1;
      if (chip_valid === 1'b1 && !offered)
        offer_cycle = cycle;
      offered = chip_valid === 1'b1 && chip_ready !== 1'b1;
      offered_data = chip_data;
      if (chip_valid === 1'b1 && chip_ready === 1'b1) begin
        check_chip(chip_data);
        last_transfer = cycle;
        quiet_cycles = 0;
      end else if (chip_ready === 1'b1 && sb_expect && out_index < expect_count && cycle > no_chip_before) begin
        quiet_cycles++;
        if (quiet_cycles > hang_limit) begin
          fail($sformatf("hang: no chip in %0d ready cycles, %0d of %0d chips received", quiet_cycles, out_index, expect_count));
          finish_run();
        end
      end
    end
    if (cycle > run_limit && !finished) begin
      fail($sformatf("run limit of %0d core cycles reached", run_limit));
      finish_run();
    end
  end

  task automatic check_chip(input logic [19:0] value);
    int chip;
    logic [19:0] expected;
    chip = FIRST_CHIP + out_index;
    t_offer[out_index] = offer_cycle;
    t_ready_from[out_index] = ready_from;
    chips_total++;
    if ($isunknown(value)) begin
      fail($sformatf("chip %0d is unknown (%b)", chip, value));
    end else if (!sb_expect || out_index >= expect_count) begin
      fail($sformatf("extra chip %0d: %s", chip, chip_text(value)));
    end else begin
      expected = chips[out_index][19:0];
      if (chip < zero_below) begin
        if (expected != 0 && !zero_file_checked) begin
          zero_file_checked = 1;
          fail($sformatf("case %s gives chip %0d as %s, before the first weights", case_name, chip, chip_text(expected)));
        end
        expected = '0;
      end
      if (zero_active) begin
        if (value == expected && value != 0 && chip % 256 == 16) begin
          zero_active = 0;
          check_zero_run(chip);
        end else if (value != 0) begin
          fail($sformatf("chip %0d inside a zero run is %s", chip, chip_text(value)));
        end
      end else if (value != expected) begin
        if (zero_runs_allowed && value == 0) begin
          zero_active = 1;
          zero_first = chip;
          $display("[bench] zero chips from chip %0d", chip);
        end else begin
          fail($sformatf("chip %0d is %s, expected %s", chip, chip_text(value), chip_text(expected)));
        end
      end
      t_out[out_index] = cycle;
      time_chip(value);
    end
    out_index++;
    if (out_index % 256 == 0)
      $display("[bench] %0d chips checked (chip %0d), cycle %0d", out_index, chip, cycle);
  endtask

  // Check the offer cycle of every chip that a chip step produced. Zero chips
  // of a run that allows overruns wait until the run ends, because only then
  // is it known which of them the pipeline produced.
  task automatic time_chip(input logic [19:0] value);
    if (zero_runs_allowed && value == 0) begin
      if (pending_from < 0)
        pending_from = out_index;
      return;
    end
    if (pending_from >= 0) begin
      for (int index = pending_from; index < out_index; index++)
        check_offer(index);
      pending_from = -1;
    end
    check_offer(out_index);
  endtask

  function automatic bit load_chip(input int chip);
    return chip >= LOAD_CHIP && (chip - LOAD_CHIP) % SLOT_CHIPS == 0;
  endfunction

  task automatic check_offer(input int index);
    int chip;
    int expected;
    int hold;
    bit anchored;
    chip = FIRST_CHIP + index;
    if (chip < gap_below)
      return;
    anchored = index > segment_start;
    if (t_ready_from[index] > (anchored ? t_offer[index - 1] - READY_SETTLE : t_offer[index] - READY_SETTLE_FIRST)) begin
      offers_skipped++;
      return;
    end
    offers_checked++;
    expected = t_odd[chip + OUTPUT_LAG] + OFFER_LATENCY;
    if (anchored && t_offer[index - 1] + (load_chip(chip) ? LOAD_GAP : STEP_CYCLES) > expected)
      expected = t_offer[index - 1] + (load_chip(chip) ? LOAD_GAP : STEP_CYCLES);
    if (load_chip(chip + 1)) begin
      hold = t_offer[index] - expected;
      $display("[bench] chip %0d held %0d cycles by the load point of its next chip", chip, hold);
      if (hold < LOAD_HOLD_MIN || hold > LOAD_HOLD_MAX)
        fail($sformatf("chip %0d offered %0d cycles after its cycle before a load point, expected %0d to %0d", chip, hold,
                       LOAD_HOLD_MIN, LOAD_HOLD_MAX));
    end else if (t_offer[index] != expected) begin
      fail($sformatf("chip %0d offered in cycle %0d, expected %0d (%0d after the odd word of chip %0d)", chip,
                     t_offer[index], expected, expected - t_odd[chip + OUTPUT_LAG], chip + OUTPUT_LAG));
    end
  endtask

  // An overrun restarts at block m with zeros up to chip 256m + 15, where the
  // writer was in block m when pass 2 stopped, so a run holds 281 to 544 zeros
  task automatic check_zero_run(input int resume_chip);
    int length;
    length = resume_chip - zero_first;
    $display("[bench] zero chips %0d to %0d (%0d), matching again from chip %0d", zero_first, resume_chip - 1, length, resume_chip);
    zero_runs++;
    if (length < 264 || length > 560)
      fail($sformatf("a zero run of %0d chips does not end at the restart block", length));

    // Time the chips of the restarted passes, from chip 256m on
    segment_start = (resume_chip - 16) - FIRST_CHIP;
    for (int index = segment_start; index < out_index; index++)
      check_offer(index);
    pending_from = -1;
  endtask

  // Wait helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_chips(input int count, input int timeout);
    int start;
    start = cycle;
    while (out_index < count && !finished) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        fail($sformatf("only %0d of %0d chips within %0d cycles", out_index, count, timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_word(input int word);
    while (!(stream_source != STREAM_FILLER && case_word > word) && !finished)
      @(posedge clk_core);
  endtask

  // Power-on resets: ring first, both asserted and released off the clock edges
  task automatic reset_all();
    rst_core_n = 1;
    rst_ring_n = 1;
    #(1.3);
    rst_ring_n = 0;
    #(0.9);
    rst_core_n = 0;
    #(0.5);
    sb_on = 1;
    wait_cycles(6);
    @(negedge clk_ring);
    #(4.4);
    rst_ring_n = 1;
    wait_cycles(5);
    #(2.1);
    rst_core_n = 1;
    repeat (6)
      @(negedge clk_ring);
  endtask

  // Ring access, driven on the falling edge of clk_ring
  task automatic ring_shift_chain(input logic [CHAIN_W-1:0] value_in, output logic [CHAIN_W-1:0] value_out);
    for (int i = 0; i < CHAIN_W; i++) begin
      @(negedge clk_ring);
      value_out[i] = ring_out;
      ring_in = value_in[i];
      ring_shift = 1;
    end
    @(negedge clk_ring);
    ring_shift = 0;
    ring_in = 1'(next_random());
  endtask

  task automatic ring_update_pulse();
    @(negedge clk_ring);
    ring_update = 1;
    @(negedge clk_ring);
    ring_update = 0;
    @(negedge clk_ring);
    @(negedge clk_ring);
  endtask

  task automatic ring_write(input logic [35:0] value);
    logic [CHAIN_W-1:0] old;
    ring_shift_chain({3'b000, value}, old);
    ring_update_pulse();
  endtask

  // Capture, then shift the chain round so that it keeps what was captured
  task automatic ring_read(output logic [CHAIN_W-1:0] value);
    @(negedge clk_ring);
    ring_capture = 1;
    for (int i = 0; i < CHAIN_W; i++) begin
      @(negedge clk_ring);
      ring_capture = 0;
      value[i] = ring_out;
      ring_in = ring_out;
      ring_shift = 1;
    end
    @(negedge clk_ring);
    ring_shift = 0;
  endtask

  // Shift the chain round without a capture
  task automatic ring_peek(output logic [CHAIN_W-1:0] value);
    for (int i = 0; i < CHAIN_W; i++) begin
      @(negedge clk_ring);
      value[i] = ring_out;
      ring_in = ring_out;
      ring_shift = 1;
    end
    @(negedge clk_ring);
    ring_shift = 0;
  endtask

  // Read status and configuration and check them; -1 leaves a status bit unchecked
  task automatic check_ring(input logic [35:0] shadow, input int loaded, input int overrun, input int saturated, input string where);
    logic [CHAIN_W-1:0] value;
    ring_read(value);
    $display("[bench] ring read %s: shadow %09h, loaded %b, overrun %b, saturation %b", where, value[35:0], value[36], value[37], value[38]);
    if ($isunknown(value))
      fail($sformatf("ring read %s has unknown bits (%b)", where, value));
    if (value[35:0] !== shadow)
      fail($sformatf("ring read %s: shadow %09h, expected %09h", where, value[35:0], shadow));
    if (loaded >= 0 && value[36] !== 1'(loaded))
      fail($sformatf("ring read %s: weights loaded is %b", where, value[36]));
    if (overrun >= 0 && value[37] !== 1'(overrun))
      fail($sformatf("ring read %s: overrun is %b", where, value[37]));
    if (saturated >= 0 && value[38] !== 1'(saturated))
      fail($sformatf("ring read %s: solver saturation is %b", where, value[38]));
  endtask

  // Stream limit for chips 512 to 511 + count, clipped to the case
  task automatic set_expected(input int count);
    int chips_needed;
    expect_count = count;
    if (expect_count > chip_count)
      expect_count = chip_count;
    chips_needed = FIRST_CHIP + expect_count + OUTPUT_LAG;
    if (2 * chips_needed > sample_count) begin
      expect_count = sample_count / 2 - FIRST_CHIP - OUTPUT_LAG;
      chips_needed = FIRST_CHIP + expect_count + OUTPUT_LAG;
    end
    if (expect_count < count)
      fail($sformatf("case %s gives only %0d of the %0d chips that the test needs", case_name, expect_count, count));
    case_word_limit = 2 * chips_needed;
  endtask

  task automatic restart_scoreboard();
    out_index = 0;
    segment_start = gap_below > FIRST_CHIP ? gap_below - FIRST_CHIP : 0;
    pending_from = -1;
    quiet_cycles = 0;
    no_chip_before = 32'h7fff_ffff;
    zero_active = 0;
    offered = 0;
    sb_expect = 1;
  endtask

  // Send the flagged word at the next even word slot
  task automatic request_case();
    if (stream_source == STREAM_OFF)
      stream_source = STREAM_FILLER;
    case_pending = 1;
    while (case_pending)
      @(posedge clk_core);
    no_chip_before = case_start_cycle + FIRST_CHIP_WAIT - 100;
    $display("[bench] case stream from cycle %0d, %0d words", case_start_cycle, case_word_limit);
  endtask

  // Configure over the ring, let the longest preset pass, then send the flag
  task automatic start_case(input int count);
    set_expected(count);
    if (stream_source == STREAM_OFF)
      stream_source = STREAM_FILLER;
    ring_write(case_config);
    check_ring(case_config, 0, 0, 0, "after configuration");
    wait_cycles(PRESET_CYCLES + 64);
    restart_scoreboard();
    request_case();
  endtask

  // Finish: every chip, none extra while ready stays high, then the status
  task automatic finish_case(input int loaded, input int overrun, input int saturated);
    wait_chips(expect_count, (expect_count + OUTPUT_LAG + FIRST_CHIP + 600) * SLOT_CYCLES);
    ready_mode = READY_HIGH;
    ready_low_until = 0;
    wait_cycles(3000);
    check_ring(case_config, loaded, overrun, saturated, "at the end");
  endtask

  // Latency from the odd word of a chip to its transfer, blocks 2 to 4
  task automatic report_slip();
    int first_latency;
    int last_latency;
    first_latency = t_out[0] - t_odd[FIRST_CHIP];
    last_latency = t_out[767] - t_odd[FIRST_CHIP + 767];
    $display("[bench] latency of chip 512 is %0d cycles, of chip 1279 %0d cycles", first_latency, last_latency);
    $display("FIGURE slip_cycles %0d", last_latency - first_latency);
  endtask

  task automatic run_workload();
    ready_mode = READY_RANDOM;
    ready_low_permille = 100;
    start_case(768);
    wait_chips(768, (FIRST_CHIP + OUTPUT_LAG + 1400) * SLOT_CYCLES);
    report_slip();
    finish_case(1, 0, 0);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_plain(input int count, input int ready_pattern, input int low_permille);
    ready_mode = ready_pattern;
    ready_low_permille = low_permille;
    start_case(count);
    finish_case(1, 0, 0);
  endtask

  // Hold chips in the FIFO as the slot-0 load point starts (chip step 3832,
  // once the writer has completed chip 4088), with ready high through the load
  task automatic hold_at_slot_load();
    wait_word(2 * 4088 - 2);
    ready_low_until = cycle + 60;
    $display("[bench] ready low for 60 cycles at the slot-0 load point");
  endtask

  task automatic run_slot_load(input int ready_pattern, input bit hold);
    ready_mode = ready_pattern;
    ready_low_permille = 50;
    start_case(3456);
    if (hold)
      hold_at_slot_load();
    finish_case(1, 0, 0);
  endtask

  // The slot-0 solve saturates: the old weights stay and the sticky bit is set
  task automatic run_diverge();
    ready_mode = READY_HIGH;
    start_case(3456);
    wait_chips(64, FIRST_CHIP_WAIT + 600 * SLOT_CYCLES);
    check_ring(case_config, 1, 0, 0, "before the slot-0 solve");
    wait_word(2 * 4100);
    check_ring(case_config, 1, 0, 1, "after the slot-0 load point");
    ring_write(case_config);
    wait_cycles(100);
    check_ring(case_config, 1, 0, 0, "after a configuration copy");
    finish_case(1, 0, 0);
  endtask

  task automatic run_backpressure();
    ready_mode = READY_HIGH;
    start_case(900);
    wait_chips(64, FIRST_CHIP_WAIT + 600 * SLOT_CYCLES);
    ready_low_until = cycle + 200;
    $display("[bench] ready low for 200 cycles");
    wait_chips(300, 20000);
    ready_mode = READY_BURST;
    $display("[bench] ready high for 1 to 50 cycles at a time");
    wait_chips(700, 40000);
    ready_mode = READY_HIGH;
    ready_low_until = cycle + 2000;
    $display("[bench] ready low for 2000 cycles");
    finish_case(1, 0, 0);
  endtask

  // Each long ready drop lets pass 2 fall 512 chips behind the writer
  task automatic run_overrun();
    int phase_offset [3] = '{0, 13, 29};
    int runs_before;
    ready_mode = READY_HIGH;
    zero_runs_allowed = 1;
    start_case(2200);
    wait_chips(32, FIRST_CHIP_WAIT + 600 * SLOT_CYCLES);
    for (int episode = 0; episode < 3; episode++) begin
      runs_before = zero_runs;
      wait_cycles(phase_offset[episode]);
      ready_low_until = cycle + 7500;
      $display("[bench] ready low for 7500 cycles from chip %0d, %0d cycles after the last transfer", FIRST_CHIP + out_index, cycle - last_transfer);
      wait_cycles(7600);
      check_ring(case_config, 1, 1, 0, "after the ready drop");
      while (zero_runs == runs_before && !finished) begin
        @(posedge clk_core);
        if (cycle - last_transfer > 20000) begin
          fail("no chip matches again after the overrun");
          finish_run();
        end
      end
      ring_write(case_config);
      wait_cycles(100);
      check_ring(case_config, 1, 0, 0, "after the status is cleared");
      wait_chips(out_index + 64, 20000);
    end
    if (zero_runs != 3)
      fail($sformatf("%0d zero runs after 3 overruns", zero_runs));
    finish_case(1, 0, 0);
  endtask

  // Words jitter by a cycle either way, and each ready drop leaves a backlog
  // that drains at one chip step a chip while the writer keeps the air's pace.
  // Pass-2 reads of the bank being filled then meet its writes. Steps come
  // every 32 cycles and words every 36, so a backlog meets the writes only
  // for some phases mod 4, which the three drop lengths cover.
  // One long ready drop whose zero chips cross the frame boundary at chip
  // 38,400, on a case of more than a frame, and every chip after it
  task automatic run_overrun_wrap();
    int drop_chip;
    int resume_chip;
    int cross_chip;
    ready_mode = READY_HIGH;
    zero_runs_allowed = 1;
    drop_chip = 38250;
    cross_chip = FRAME_CHIPS;
    void'($value$plusargs("drop_chip=%d", drop_chip));
    void'($value$plusargs("cross_chip=%d", cross_chip));
    run_limit = (chip_count + FIRST_CHIP + OUTPUT_LAG + 1000) * SLOT_CYCLES + PRESET_CYCLES;
    start_case(chip_count);
    wait_chips(drop_chip - FIRST_CHIP, FIRST_CHIP_WAIT + (drop_chip + 1000) * SLOT_CYCLES);
    ready_low_until = cycle + 7500;
    $display("[bench] ready low for 7500 cycles from chip %0d", FIRST_CHIP + out_index);
    wait_cycles(7600);
    check_ring(case_config, 1, 1, 0, "after the ready drop");
    while (zero_runs == 0 && !finished) begin
      @(posedge clk_core);
      if (cycle - last_transfer > 20000) begin
        fail("no chip matches again after the overrun");
        finish_run();
      end
    end
    resume_chip = FIRST_CHIP + out_index - 1;
    if (zero_first > cross_chip || resume_chip <= cross_chip)
      fail($sformatf("the zero chips %0d to %0d do not cross chip %0d", zero_first, resume_chip - 1, cross_chip));
    finish_case(1, 1, 0);
  endtask

  task automatic run_collide();
    int drop_chips [3] = '{100, 300, 500};
    int drop_cycles [3] = '{1500, 1501, 1502};
    jitter_on = 1;
    ready_mode = READY_HIGH;
    start_case(768);
    foreach (drop_chips[i]) begin
      wait_chips(drop_chips[i], FIRST_CHIP_WAIT + 1000 * SLOT_CYCLES);
      ready_low_until = cycle + drop_cycles[i];
      $display("[bench] ready low for %0d cycles from chip %0d", drop_cycles[i], FIRST_CHIP + out_index);
    end
    finish_case(1, 0, 0);
  endtask

  // Core reset alone, asserted in the cycle that presents an odd word
  task automatic core_reset_on_odd_word();
    do
      @(word_sent);
    while (!last_word_odd);
    #(core_period * 0.4);
    rst_core_n = 0;
    sb_expect = 0;
    #(0.5);
    if (chip_valid !== 1'b0)
      fail("chip_valid did not fall at the core reset");
    $display("[bench] core reset on an odd word, %0d chips checked", out_index);
    wait_cycles(20);
  endtask

  // Restart after a core reset: a flag that must be ignored, then a run
  // update, then the flag that starts block 0 again; the air runs on for
  // stream_chips chips so that the next reset meets a running core
  task automatic restart_after_core_reset(input int count, input int stream_chips);
    int ignored_flag;
    set_expected(stream_chips);
    request_case();
    ignored_flag = case_start_cycle;
    wait_cycles(300);
    check_ring(case_config, 0, 0, 0, "after the core reset");
    ring_write(case_config);
    wait_cycles(PRESET_CYCLES + 64);
    restart_scoreboard();
    request_case();
    if (no_chip_before < ignored_flag + FIRST_CHIP_WAIT)
      fail("bench: the ignored flag is too close to the real one");
    wait_chips(count, FIRST_CHIP_WAIT + (count + 400) * SLOT_CYCLES);
    $display("[bench] %0d chips match after the restart", out_index);
  endtask

  // An update made in the core reset or on the first ring edge after it is
  // held in the ring until the core is ready, and must start the core at the
  // next flag
  task automatic start_after_pending_update(input int stream_chips);
    set_expected(stream_chips);
    wait_cycles(PRESET_CYCLES + 200);
    restart_scoreboard();
    request_case();
    check_ring(case_config, 0, 0, 0, "after the start");
  endtask

  // The block-0 solve of first_fail fails, so the first load point stops
  // both passes without weights. Chips up to 256m + 15 leave as zeros, as
  // fast as ready takes them, and the passes restart at the slot-0 load
  // (m = 15). Call before the flag.
  task automatic expect_first_fail();
    ready_mode = READY_HIGH;
    zero_below = 256 * SLOT_RESTART_BLOCK + 16;
    gap_below = 256 * SLOT_RESTART_BLOCK;
    hang_limit = (256 * SLOT_RESTART_BLOCK + OUTPUT_LAG - FIRST_LOAD_WRITER_CHIP) * SLOT_CYCLES + 20000;
  endtask

  task automatic check_first_fail();
    int gap_chips;
    int gap_cycles;
    gap_chips = 256 * SLOT_RESTART_BLOCK - FIRST_CHIP;
    no_chip_before = case_start_cycle + FIRST_LOAD_WRITER_CHIP * SLOT_CYCLES - 100;
    wait_chips(gap_chips, (FIRST_LOAD_WRITER_CHIP + 600) * SLOT_CYCLES + 2 * gap_chips);
    if (finished)
      return;
    gap_cycles = t_out[gap_chips - 1] - t_out[0];
    $display("[bench] chips 512 to %0d left as zeros from cycle %0d of the case in %0d cycles", FIRST_CHIP + gap_chips - 1,
             t_out[0] - case_start_cycle, gap_cycles);
    if (gap_cycles > gap_chips + gap_chips / 10 + 64)
      fail($sformatf("%0d zero chips took %0d cycles with ready high", gap_chips, gap_cycles));
    check_ring(case_config, 0, 0, 1, "after the block-0 solve failed");
    wait_word(2 * 3900);
    check_ring(case_config, 0, 0, 1, "before the slot-0 load");
    wait_word(2 * 4100);
    check_ring(case_config, 1, 0, 1, "after the slot-0 load");
    finish_case(1, 0, 1);
    $display("[bench] %0d chips checked, zeros up to chip %0d", out_index, zero_below - 1);
  endtask

  // The block-0 solve of first_saturate saturates in its taps and in its
  // iterate, that of first_tap_clip in its taps alone, and each is rejected
  // like a failed one
  task automatic run_first_saturate();
    expect_first_fail();
    start_case(3408);
    check_first_fail();
  endtask

  task automatic run_reset_core();
    logic [CHAIN_W-1:0] old;
    ready_mode = READY_HIGH;
    start_case(400);
    wait_chips(100, FIRST_CHIP_WAIT + 600 * SLOT_CYCLES);

    // Toggle at 1, with a word in the first cycle after the release
    core_reset_on_odd_word();
    @(word_sent);
    #(core_period * 0.3);
    rst_core_n = 1;
    $display("[bench] core reset released, a word follows in the next cycle");
    restart_after_core_reset(64, 300);

    // Toggle at 0, a whole update while rst_core_n is low, then a second
    // update edge 0.8 ns before it rises, which loads the shadow again
    core_reset_on_odd_word();
    ring_write(case_config);
    ring_shift_chain({3'b000, case_config}, old);
    @(negedge clk_ring);
    ring_update = 1;
    @(posedge clk_ring);
    #(0.8);
    rst_core_n = 1;
    @(negedge clk_ring);
    ring_update = 0;
    $display("[bench] two updates in the core reset, released just after the second");
    start_after_pending_update(300);
    wait_chips(64, FIRST_CHIP_WAIT + 500 * SLOT_CYCLES);
    $display("[bench] %0d chips match after the start", out_index);

    // Toggle at 1, the first_fail case, and an update on the first ring edge,
    // 1 ns after rst_core_n rises
    core_reset_on_odd_word();
    stream_source = STREAM_FILLER;
    load_case("first_fail");
    ring_shift_chain({3'b000, case_config}, old);
    @(negedge clk_ring);
    ring_update = 1;
    #(ring_period / 2.0 - 1.0);
    rst_core_n = 1;
    @(negedge clk_ring);
    ring_update = 0;
    $display("[bench] update on the first ring edge after the core reset");
    expect_first_fail();
    start_after_pending_update(3408);
    check_first_fail();
  endtask

  // Ring reset alone; commands while it lasts must do nothing. The release
  // comes 11 ns before a ring edge, so the ring acts from the third edge.
  task automatic ring_reset_pulse(input int update_edge, output int update_cycle);
    logic [CHAIN_W-1:0] old;
    @(negedge clk_ring);
    #(3.7);
    rst_ring_n = 0;
    #(0.5);
    if (ring_out !== 1'b0)
      fail("ring_out is not 0 in the ring reset");
    ring_shift_chain({3'b000, case_config}, old);
    ring_update_pulse();
    @(negedge clk_ring);
    ring_capture = 1;
    @(negedge clk_ring);
    ring_capture = 0;
    if (ring_out !== 1'b0)
      fail("ring_out is not 0 in the ring reset");
    #(5.3);
    rst_ring_n = 1;
    update_cycle = -1;
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      ring_update = edge_index == update_edge;
      @(posedge clk_ring);
      if (ring_update)
        update_cycle = cycle;
      @(negedge clk_ring);
    end
    ring_update = 0;
    $display("[bench] ring reset pulse, update on edge %0d after the release, %0d chips checked", update_edge, out_index);
  endtask

  // Time of the given clk_core rising edge after a time, from the clock
  // generator's edges at odd multiples of half a period
  function automatic real core_edge_after(input real from, input int count);
    int last;
    last = int'($floor((from - core_period / 2.0) / core_period));
    return core_period / 2.0 + (last + count) * core_period;
  endfunction

  // Raise ring_update for a ring edge at least 1 ns from every core edge, so
  // that the core's synchronizers resolve on a known edge
  task automatic ring_update_clear_of_core(output real update_time, output int update_cycle);
    real next_edge;
    real since_core_edge;
    do begin
      @(negedge clk_ring);
      next_edge = $realtime + ring_period / 2.0;
      since_core_edge = next_edge - core_edge_after(next_edge, 0);
    end while (since_core_edge < 1.0 || since_core_edge > core_period - 1.0);
    ring_update = 1;
    @(posedge clk_ring);
    update_time = $realtime;
    update_cycle = cycle;
    @(negedge clk_ring);
    ring_update = 0;
  endtask

  // Raise ring_update for the next ring edge that the first core edge after
  // it follows by min_delay to max_delay ns, and return on the falling edge
  task automatic ring_update_at_phase(input real min_delay, input real max_delay, output real update_time,
                                      output int update_cycle);
    real next_edge;
    real to_core_edge;
    do begin
      @(negedge clk_ring);
      next_edge = $realtime + ring_period / 2.0;
      to_core_edge = core_edge_after(next_edge, 1) - next_edge;
    end while (to_core_edge < min_delay || to_core_edge > max_delay);
    ring_update = 1;
    @(posedge clk_ring);
    update_time = $realtime;
    update_cycle = cycle;
    @(negedge clk_ring);
    ring_update = 0;
  endtask

  // Assert the ring reset half a core period after the given core edge
  // that follows the update edge
  task automatic ring_reset_after_update(input real update_time, input int update_cycle, input int core_edges);
    real reset_time;
    reset_time = core_edge_after(update_time, core_edges) + core_period / 2.0;
    if (reset_time < $realtime + 0.5)
      fail($sformatf("bench: the ring reset for core edge %0d after the update is already due", core_edges));
    #(reset_time - $realtime);
    rst_ring_n = 0;
    if (cycle - update_cycle != core_edges)
      fail($sformatf("bench: the ring reset falls %0d core edges after the update, planned %0d", cycle - update_cycle, core_edges));
    $display("[bench] ring reset %.3f ns after the update edge, %.3f ns after core edge %0d", reset_time - update_time,
             core_period / 2.0, core_edges);
  endtask

  // Release the ring reset off the ring edges
  task automatic ring_reset_release();
    repeat (2)
      @(negedge clk_ring);
    #(5.3);
    rst_ring_n = 1;
  endtask

  task automatic run_reset_ring();
    logic [CHAIN_W-1:0] value;
    logic [CHAIN_W-1:0] old;
    int chips_before;
    int update_cycle;
    real update_time;
    real staging_edge;
    ready_mode = READY_RANDOM;
    ready_low_permille = 50;
    start_case(640);
    wait_chips(64, FIRST_CHIP_WAIT + 600 * SLOT_CYCLES);

    // Toggle at 1: the reset returns it to 0, which the core must not copy
    ring_reset_pulse(0, update_cycle);
    ring_peek(value);
    if (value !== {3'b000, CFG_DEFAULT})
      fail($sformatf("chain after the ring reset is %010h", value));
    repeat (10)
      @(negedge clk_ring);
    check_ring(CFG_DEFAULT, 1, 0, 0, "after the ring reset");
    chips_before = out_index;
    wait_chips(chips_before + 64, 64 * SLOT_CYCLES + 3000);

    // Toggle at 0 after two copies, and an update on the second edge after
    // the release, while the ring still holds its reset
    ring_write(case_config);
    ring_write(case_config);
    ring_reset_pulse(2, update_cycle);
    repeat (10)
      @(negedge clk_ring);
    check_ring(CFG_DEFAULT, 1, 0, 0, "after the second ring reset");
    chips_before = out_index;
    wait_chips(chips_before + 64, 64 * SLOT_CYCLES + 3000);

    // Ring reset between the staging and the copy of an update that clears
    // run. The core stages the shadow at the third core edge after the update
    // edge and copies it three edges later. A ring reset driven on the falling
    // ring edge after the update edge falls between the staging edge and the
    // next core edge when the first core edge follows the update edge by less
    // than about 2.2 ns. The core's view of the reset then turns low just
    // before the copy edge, so the staged word must be dropped and the chips
    // must go on.
    ready_mode = READY_HIGH;
    ring_shift_chain({3'b000, stop_config}, old);
    ring_update_at_phase(1.0, 1.2, update_time, update_cycle);
    rst_ring_n = 0;
    staging_edge = core_edge_after(update_time, 3);
    $display("[bench] ring reset on the falling ring edge, %.3f ns after the staging edge", $realtime - staging_edge);
    if ($realtime - staging_edge < 1.0 || $realtime - staging_edge > core_period - 1.0)
      fail("bench: the ring reset misses the core cycle after the staging edge");
    ring_reset_release();
    wait_cycles(STOP_CYCLES);
    chips_before = out_index;
    while (out_index < chips_before + 8 && !finished) begin
      @(posedge clk_core);
      if (cycle > update_cycle + STOP_CYCLES + 8 * SLOT_CYCLES + 600) begin
        fail($sformatf("%0d chips in %0d cycles after a ring reset between the staging and the copy, expected 8",
                       out_index - chips_before, cycle - update_cycle));
        finish_run();
      end
    end
    if (!finished)
      $display("[bench] %0d chips match after a ring reset between the staging and the copy", out_index - chips_before);
    check_ring(CFG_DEFAULT, 1, 0, 0, "after a ring reset between the staging and the copy");

    // The next update is copied. Clear run just after a transfer with ready
    // high, so that the FIFO is empty and the chip step in progress would
    // reach the port about 36 cycles later. The core copies the update within
    // a few cycles and must then drop that chip. A ring reset ten core edges
    // after the update edge comes after the copy and must not undo it.
    ready_mode = READY_HIGH;
    wait_chips(out_index + 8, 8 * SLOT_CYCLES + 3000);
    ring_shift_chain({3'b000, stop_config}, old);
    do
      @(posedge clk_core);
    while (!(chip_valid === 1'b1 && chip_ready === 1'b1));
    ring_update_clear_of_core(update_time, update_cycle);
    chips_before = out_index;
    ring_reset_after_update(update_time, update_cycle, 10);
    repeat (3000) begin
      @(posedge clk_core);
      if (chip_valid === 1'b1 && cycle > update_cycle + STOP_CYCLES) begin
        fail($sformatf("chip_valid high %0d cycles after the update that cleared run", cycle - update_cycle));
        break;
      end
    end
    $display("[bench] %0d chips left after the update that cleared run", out_index - chips_before);
    sb_expect = 0;
    ring_reset_release();
    repeat (10)
      @(negedge clk_ring);
    check_ring(CFG_DEFAULT, -1, 0, 0, "after the stop and a ring reset");
    $display("[bench] core stopped after %0d chips", out_index);

    // Start again without a reset. The first chips of the new run must not
    // take code sums that the old run left in the decision memory.
    ready_mode = READY_HIGH;
    set_expected(128);
    ring_write(case_config);
    wait_cycles(PRESET_CYCLES + 64);
    restart_scoreboard();
    request_case();
    wait_chips(64, FIRST_CHIP_WAIT + 500 * SLOT_CYCLES);
    $display("[bench] %0d chips match after a start without a reset", out_index);
    check_ring(case_config, 1, 0, 0, "after a start without a reset");

    // An update on the third edge after a ring reset, the first that the ring
    // acts on, must be taken. It copies the reset chain, which clears run. The
    // toggle waits up to three ring edges for the core's ready level.
    ring_reset_pulse(3, update_cycle);
    chips_before = out_index;
    repeat (3000) begin
      @(posedge clk_core);
      if (chip_valid === 1'b1 && cycle > update_cycle + int'(3.0 * ring_period / core_period) + 1 + STOP_CYCLES) begin
        fail($sformatf("chip_valid high %0d cycles after an update on the first ring edge after a ring reset", cycle - update_cycle));
        break;
      end
    end
    $display("[bench] %0d chips left after the update on the third edge after the ring reset", out_index - chips_before);
    sb_expect = 0;
    check_ring(CFG_DEFAULT, -1, 0, 0, "after the update that followed the ring reset");
  endtask

  // Ring only: reset value, every field, command priority, then a start
  task automatic run_ring();
    logic [CHAIN_W-1:0] value;
    logic [CHAIN_W-1:0] old;
    logic [35:0] pattern;
    logic [35:0] patterns [6];
    ring_peek(value);
    if (value !== {3'b000, CFG_DEFAULT})
      fail($sformatf("chain after reset is %010h", value));
    check_ring(CFG_DEFAULT, 0, 0, 0, "after reset");

    // Walk a one over every bit, and each field at all ones, with run low
    for (int b = 1; b < 36; b++) begin
      pattern = 36'd1 << b;
      ring_write(pattern);
      check_ring(pattern, 0, 0, 0, $sformatf("with bit %0d set", b));
    end
    patterns = '{36'h0_0000_3ffe, 36'h0_003f_c000, 36'h0_03c0_0000, 36'hf_fc00_0000, 36'hf_ffff_fffe, 36'h0};
    foreach (patterns[i]) begin
      ring_write(patterns[i]);
      check_ring(patterns[i], 0, 0, 0, $sformatf("with %09h", patterns[i]));
    end

    // Capture and shift in one edge: the capture wins
    ring_shift_chain({3'b000, 36'h5_a5a5_a5a4}, old);
    @(negedge clk_ring);
    ring_capture = 1;
    ring_shift = 1;
    ring_in = 1;
    @(negedge clk_ring);
    ring_capture = 0;
    ring_shift = 0;
    ring_peek(value);
    if (value !== {3'b000, 36'h0})
      fail($sformatf("capture with shift gave chain %010h", value));

    // Update and shift in one edge: the shadow takes the chain before the edge
    ring_shift_chain({3'b111, CFG_DEFAULT}, old);
    @(negedge clk_ring);
    ring_update = 1;
    ring_shift = 1;
    ring_in = 0;
    @(negedge clk_ring);
    ring_update = 0;
    ring_shift = 0;
    repeat (2)
      @(negedge clk_ring);
    check_ring(CFG_DEFAULT, 0, 0, 0, "after an update with a shift");

    // Update and capture in one edge: the chain gets the old shadow
    ring_shift_chain({3'b000, 36'h3_c3c3_c3c2}, old);
    @(negedge clk_ring);
    ring_update = 1;
    ring_capture = 1;
    @(negedge clk_ring);
    ring_update = 0;
    ring_capture = 0;
    ring_peek(value);
    if (value !== {3'b000, CFG_DEFAULT})
      fail($sformatf("capture with update gave chain %010h", value));
    repeat (2)
      @(negedge clk_ring);
    check_ring(36'h3_c3c3_c3c2, 0, 0, 0, "after an update with a capture");

    // Start on the weak path with no loading. Its block-0 terms are wider
    // than 16 bits while its iterate stays inside them, so the solve loads.
    run_plain(256, READY_HIGH, 0);
  endtask

  // Block 0 waits for the first flag after the preset. A trial stops the
  // core, then sends an update edge and a flag offset cycles after it. With
  // a second flag, that one is the next flag and its chips are compared.
  task automatic frame_trial(inout int offset, input bit second_flag, output bit started);
    logic [CHAIN_W-1:0] old;
    real edge_time;
    int edge_cycle;
    int flag_at;

    // Stop, let the FIFO empty and switch the air to filler
    ring_write(stop_config);
    wait_cycles(2000);
    sb_expect = 0;
    stream_source = STREAM_FILLER;
    wait_cycles(200);

    // Plan the update edge twelve ring cycles ahead so that the flag can
    // come before it
    set_expected(16);
    ring_shift_chain({3'b000, case_config}, old);
    @(negedge clk_ring);
    edge_time = $realtime + 12.5 * ring_period;
    edge_cycle = cycle + int'($floor((edge_time - last_core_edge) / core_period));
    flag_at = edge_cycle + offset;
    flag_cycle = flag_at;
    repeat (12)
      @(negedge clk_ring);
    ring_update = 1;
    @(posedge clk_ring);
    if (cycle != edge_cycle)
      $display("[bench] note: update edge in cycle %0d, planned for %0d", cycle, edge_cycle);
    offset = flag_at - cycle;
    @(negedge clk_ring);
    ring_update = 0;
    restart_scoreboard();
    while (flag_cycle >= 0)
      @(posedge clk_core);

    // Send the next flag after the longest preset
    if (second_flag) begin
      wait_cycles(PRESET_CYCLES + 800 - (cycle - flag_at));
      flag_cycle = cycle + 60;
      flag_at = flag_cycle;
      while (flag_cycle >= 0)
        @(posedge clk_core);
    end

    no_chip_before = flag_at + FIRST_CHIP_WAIT - 100;
    while (out_index == 0 && cycle < flag_at + FIRST_CHIP_WAIT + 3000)
      @(posedge clk_core);
    started = out_index > 0;
    if (started)
      wait_chips(16, 16 * SLOT_CYCLES + 2000);
    if (second_flag) begin
      if (started)
        $display("[bench] flag %0d cycles after the update edge: block 0 starts at the next flag", offset);
      else
        fail($sformatf("flag %0d cycles after the update edge: block 0 does not start at the next flag", offset));
    end else if (started) begin
      $display("[bench] flag %0d cycles after the update edge: block 0 starts at this flag", offset);
    end else begin
      $display("[bench] flag %0d cycles after the update edge: block 0 waits for the next flag", offset);
    end
  endtask

  // The run update lands while the air is at a frame chip given by
  // +frame_chip (36,400 by default, 1,000 in the long own run), so block 0
  // starts only at the next flag
  task automatic run_frame_late();
    int offsets [6];
    int offset;
    int frame_chip;
    bit started;
    ready_mode = READY_HIGH;
    frame_chip = 36400;
    void'($value$plusargs("frame_chip=%d", frame_chip));
    run_limit += (FRAME_CHIPS - frame_chip) * SLOT_CYCLES;
    set_expected(32);
    stream_source = STREAM_FILLER;
    filler_target = 2 * (FRAME_CHIPS - frame_chip);
    ring_write(case_config);
    check_ring(case_config, 0, 0, 0, "after configuration");
    restart_scoreboard();
    while (stream_source != STREAM_CASE && !finished)
      @(posedge clk_core);
    no_chip_before = case_start_cycle + FIRST_CHIP_WAIT - 100;
    $display("[bench] run set at frame chip %0d, flag after %0d words at cycle %0d", frame_chip, filler_words, case_start_cycle);
    wait_chips(expect_count, FIRST_CHIP_WAIT + 1000 * SLOT_CYCLES);

    // Flags next to the update edge come before any copy, so block 0 must
    // take the next one; near the end of the preset (about N cycles) the
    // order is free and the outcome is only reported
    offsets = '{-1, 0, 1, 0, 0, 0};
    for (int i = 3; i < 6; i++)
      offsets[i] = int'(case_config[13:1]) + i;
    foreach (offsets[i]) begin
      offset = offsets[i];
      frame_trial(offset, i < 3, started);
    end
  endtask

  // Drain a backlog at full rate and measure the chip step
  task automatic run_lanes();
    int first;
    int from;
    int width;
    int expected_step;
    ready_mode = READY_HIGH;
    start_case(700);
    wait_chips(64, FIRST_CHIP_WAIT + 600 * SLOT_CYCLES);
    ready_low_until = cycle + 2000;
    wait_cycles(2000);
    from = out_index + 8;
    width = 40;
    wait_chips(from + width + 1, 4000);
    first = t_out[from];
    expected_step = 2 * ((64 + LANES - 1) / LANES);
    $display("[bench] %0d lanes: %0d cycles for %0d chips of the backlog", LANES, t_out[from + width] - first, width);
    $display("[bench] cycles per chip %0.2f, expected %0d", real'(t_out[from + width] - first) / width, expected_step);
    if (t_out[from + width] - first != int'(expected_step) * width)
      fail($sformatf("backlog drains at %0.2f cycles per chip, expected %0d", real'(t_out[from + width] - first) / width, expected_step));
    finish_case(1, 0, 0);
  endtask

  initial begin
    rst_core_n = 1;
    rst_ring_n = 1;
    smp_valid = 0;
    smp_frame = 0;
    smp_data = 0;
    chip_ready = 0;
    ring_in = 0;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    prng_state = seed * 32'h9e3779b9 + 32'h1234567;
    if (prng_state == 0)
      prng_state = 1;
    $display("[bench] test %s, seed %0d, core period %.3f ns, %0d lanes", test_name, seed, core_period, LANES);
    reset_all();
    case (test_name)
      "workload": begin
        load_case("workload");
        run_workload();
      end
      "single_path": begin
        load_case("single_path");
        run_plain(768, READY_HIGH, 0);
      end
      "fullscale": begin
        load_case("fullscale");
        run_slot_load(READY_HIGH, 0);
      end
      "noise9": begin
        load_case("noise9");
        run_slot_load(READY_BURST, 1);
      end
      "diverge": begin
        load_case("diverge");
        run_diverge();
      end
      "first_saturate": begin
        load_case("first_saturate");
        run_first_saturate();
      end
      "first_tap_clip": begin
        load_case("first_tap_clip");
        run_first_saturate();
      end
      "reset_core": begin
        load_case("workload");
        run_reset_core();
      end
      "reset_ring": begin
        load_case("workload");
        run_reset_ring();
      end
      "frame_late": begin
        load_case("workload");
        run_frame_late();
      end
      "backpressure": begin
        load_case("workload");
        run_backpressure();
      end
      "overrun": begin
        load_case("noise9");
        run_overrun();
      end
      "ring": begin
        load_case("weak_path");
        run_ring();
      end
      "collide": begin
        load_case("workload");
        run_collide();
      end
      "overrun_wrap": begin
        load_case("noise9");
        run_overrun_wrap();
      end
      "lanes": begin
        load_case("workload");
        run_lanes();
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
