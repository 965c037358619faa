// Stop and start with chips held in the output FIFO

`timescale 1ns/1ps

module stop_start_tb #(
  parameter int LANES = 4
);

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        smp_valid;
  logic        smp_frame;
  logic [31:0] smp_data;
  logic        chip_valid;
  logic [19:0] chip_data;
  logic        chip_ready;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  logic        ring_out;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  maringa_ceq #(.LANES(LANES)) dut (.*);

  // Schedule constants of the interface notes, in this bench's cycle count
  localparam int SAMPLE_MAX = 1 << 13;
  localparam int CHIP_MAX = 1 << 12;
  localparam int FIRST_CHIP = 512;
  localparam int OUTPUT_LAG = 327;
  localparam int SLOT_CYCLES = 36;
  localparam int WORD_CYCLES = 18;
  localparam int CHAIN_W = 39;
  localparam int PRESET_CYCLES = 8192;
  localparam int FIFO_DEPTH = 4;
  localparam int STEP_CYCLES = 2 * ((64 + LANES - 1) / LANES);
  localparam int OFFER_LATENCY = 15 + STEP_CYCLES;
  localparam int READY_SETTLE = 600;
  localparam int NEVER = 32'h7fff_ffff;

  // On release 1.4 the start comes N + 9 cycles after an update edge clear
  // of the core edges, since the preset for code number N takes N cycles
  localparam int START_EDGE = 9;

  // The stopped run's chips leave up to chip HELD_FIRST - 1 with ready high,
  // and the next HELD_CHIPS chips fill the FIFO
  localparam int HELD_FIRST = 614;

  // Expect three held chips at four lanes and four at five and six. At four
  // lanes the stall holds the fourth chip in the lanes, and the stop drops it.
  localparam int HELD_CHIPS = LANES == 4 ? 3 : FIFO_DEPTH;

  localparam int RUN_CHIPS = 200;
  localparam int LAST_RUN_CHIPS = 160;

  real core_period = 7.233;
  real ring_period = 33.333;
  int cycle = 0;
  int errors = 0;
  bit finished = 0;
  int unsigned prng_state = 32'h1234567;

  // Case data, with a second set of expected chips for another code number
  logic [35:0] samples [SAMPLE_MAX];
  logic [23:0] case_chips [CHIP_MAX];
  logic [23:0] other_chips [CHIP_MAX];
  logic [39:0] config_mem [1];
  logic [35:0] case_config;
  logic [35:0] stop_config;
  int sample_count = 0;
  int chip_count [2];
  int other_code = 50;

  // Sample stream
  bit case_request = 0;
  bit case_on = 0;
  int case_word = 0;
  int word_timer = 1;
  int flag_cycle = -1;
  int t_odd [CHIP_MAX];

  // Ready driver: low in cycles from ready_low_from to ready_low_until - 1
  int ready_low_from = NEVER;
  int ready_low_until = NEVER;
  int ready_from = 0;

  // Port monitor
  bit offered = 0;
  logic [19:0] offered_data;
  int offer_cycle = 0;
  int transfers = 0;
  bit unexpected_reported = 0;

  // Runs: the chips of the current run, and the chips held from the last one
  int run = 0;
  int run_set [64];
  bit run_active = 0;
  int out_index = 0;
  int offers_checked = 0;
  int held_set = 0;
  int held_index = 0;
  int held_left = 0;
  int held_seen = 0;
  bit after_held = 0;
  logic [19:0] dropped_chip;
  int start_update_cycle = -1;

  function automatic int unsigned next_random();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic string chip_text(input logic [19:0] value);
    return $sformatf("I %0d Q %0d (%05h)", $signed(value[9:0]), $signed(value[19:10]), value);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("[stopstart] %0d runs, %0d transfers, %0d offer cycles checked, %0d errors", run, transfers,
             offers_checked, errors);
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    $display("[stopstart] cycle %0d: error: %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endtask

  // Clocks from absolute edge times, the ring clock at an odd phase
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

  // Cycle count, as the port bench counts
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Load the case and the expected chips of the other code number
  task automatic load_case();
    string base;
    string other_file;
    base = "tests/cases/workload";
    void'($value$plusargs("case_dir=%s", base));
    other_file = "";
    void'($value$plusargs("other_chips=%s", other_file));
    void'($value$plusargs("other_code=%d", other_code));
    foreach (samples[i])
      samples[i] = '1;
    foreach (case_chips[i]) begin
      case_chips[i] = '1;
      other_chips[i] = '1;
    end
    config_mem[0] = '1;
    $readmemh({base, "/samples.hex"}, samples);
    $readmemh({base, "/chips.hex"}, case_chips);
    $readmemh({base, "/config.hex"}, config_mem);
    if (other_file != "")
      $readmemh(other_file, other_chips);
    case_config = config_mem[0][35:0];
    stop_config = {case_config[35:1], 1'b0};
    while (sample_count < SAMPLE_MAX && samples[sample_count][35:33] == 3'b000)
      sample_count++;
    chip_count = '{0, 0};
    while (chip_count[0] < CHIP_MAX && case_chips[chip_count[0]][23:20] == 4'h0)
      chip_count[0]++;
    while (chip_count[1] < CHIP_MAX && other_chips[chip_count[1]][23:20] == 4'h0)
      chip_count[1]++;
    $display("[stopstart] case %s: %0d sample words, %0d model chips with N = %0d, %0d with N = %0d", base,
             sample_count, chip_count[0], case_config[13:1], chip_count[1], other_code);
    if (sample_count < 2 * (FIRST_CHIP + RUN_CHIPS + OUTPUT_LAG) || case_config[0] !== 1'b1)
      error("case files are missing, short or do not set run");
    if (chip_count[0] < RUN_CHIPS || chip_count[1] < RUN_CHIPS)
      error("expected chips are missing or short");
  endtask

  // Air: a case word or a filler word every 18 cycles
  always @(posedge clk_core) begin
    logic [35:0] word;
    smp_valid <= 1'b0;
    smp_frame <= 1'b0;
    smp_data <= next_random();
    if (word_timer > 1) begin
      word_timer--;
    end else begin
      word_timer = WORD_CYCLES;
      word = {4'h0, next_random()};
      if (case_request) begin
        case_request = 0;
        case_on = 1;
        case_word = 0;
        flag_cycle = cycle;
        foreach (t_odd[i])
          t_odd[i] = -1;
        run_active = 1;
        out_index = 0;
      end
      if (case_on && case_word < sample_count) begin
        word = samples[case_word];
        if (case_word[0])
          t_odd[case_word >> 1] = cycle;
        case_word++;
      end else begin
        case_on = 0;
      end
      smp_valid <= 1'b1;
      smp_frame <= word[32];
      smp_data <= word[31:0];
    end
  end

  // Ready, and the first cycle of its last high spell
  always @(posedge clk_core) begin
    chip_ready <= !(cycle >= ready_low_from && cycle < ready_low_until);
    if (chip_ready !== 1'b1)
      ready_from = cycle + 1;
  end

  // Expected chips: set 0 is the case's, set 1 that of the other code number
  function automatic logic [19:0] expected_chip(input int set, input int index);
    return set == 0 ? case_chips[index][19:0] : other_chips[index][19:0];
  endfunction

  // Check a transfer: the held chips of the stopped run come first, then the
  // chips of the current run in order and in their offer cycle
  task automatic take_chip(input logic [19:0] value);
    int chip;
    int odd;
    logic [19:0] expected;
    transfers++;
    if (held_left > 0) begin
      chip = FIRST_CHIP + held_index;
      expected = expected_chip(held_set, held_index);
      $display("[stopstart] held chip %0d leaves in cycle %0d, %0d cycles after the start update: %s", chip, cycle,
               cycle - start_update_cycle, chip_text(value));
      if (value !== expected)
        error($sformatf("held chip %0d is %s, expected %s", chip, chip_text(value), chip_text(expected)));
      held_index++;
      held_left--;
      held_seen++;
      return;
    end

    // Name a chip of the stopped run that leaves after the held ones
    if (after_held) begin
      after_held = 0;
      if (value === dropped_chip && !(run_active && value === expected_chip(run_set[run], 0))) begin
        error($sformatf("chip %0d of the stopped run leaves after its %0d held chips: %s", HELD_FIRST + HELD_CHIPS,
                        HELD_CHIPS, chip_text(value)));
        return;
      end
    end

    if (!run_active) begin
      error($sformatf("chip %s transferred with no chip due", chip_text(value)));
      return;
    end
    chip = FIRST_CHIP + out_index;
    expected = expected_chip(run_set[run], out_index);
    if (value !== expected)
      error($sformatf("run %0d chip %0d is %s, expected %s", run, chip, chip_text(value), chip_text(expected)));
    odd = t_odd[chip + OUTPUT_LAG];
    if (odd < 0) begin
      error($sformatf("run %0d chip %0d offered before the odd word of chip %0d was sent", run, chip, chip + OUTPUT_LAG));
    end else if (ready_from > offer_cycle - READY_SETTLE) begin
      error($sformatf("bench: run %0d chip %0d comes too soon after ready was low to check its offer cycle", run, chip));
    end else begin
      offers_checked++;
      if (offer_cycle != odd + OFFER_LATENCY)
        error($sformatf("run %0d chip %0d offered in cycle %0d, expected %0d", run, chip, offer_cycle, odd + OFFER_LATENCY));
    end
    if (out_index == 0)
      $display("[stopstart] run %0d chip %0d leaves in cycle %0d, %0d cycles after its flag", run, chip, cycle,
               cycle - flag_cycle);
    out_index++;
  endtask

  // Handshake rule on the ports, and every transfer
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && !finished) begin
      if ($isunknown(chip_valid) || (chip_valid === 1'b1 && $isunknown(chip_data)))
        error($sformatf("chip_valid or chip_data unknown (%b %05h)", chip_valid, chip_data));
      if (offered && chip_valid !== 1'b1)
        error($sformatf("chip_valid fell without a transfer, %s withdrawn", chip_text(offered_data)));
      else if (offered && chip_data !== offered_data)
        error($sformatf("chip_data changed from %s to %s before a transfer", chip_text(offered_data), chip_text(chip_data)));
      if (chip_valid === 1'b1 && !offered)
        offer_cycle = cycle;
      offered = chip_valid === 1'b1 && chip_ready !== 1'b1;
      offered_data = chip_data;
      if (chip_valid === 1'b1 && chip_ready === 1'b1)
        take_chip(chip_data);
      else if (chip_valid === 1'b1 && held_left == 0 && !run_active && !unexpected_reported) begin
        unexpected_reported = 1;
        error($sformatf("chip_valid high with %s and no chip due", chip_text(chip_data)));
      end
    end else begin
      offered = 0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  task automatic wait_run_chips(input int count, input int timeout);
    int start;
    start = cycle;
    while (out_index < count || !run_active) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        error($sformatf("run %0d gave %0d of %0d chips in %0d cycles", run, out_index, count, timeout));
        finish_run();
      end
    end
  endtask

  // Both resets asserted, released off the clock edges, ring first
  task automatic reset_all();
    rst_core_n = 1;
    rst_ring_n = 1;
    #(1.3);
    rst_ring_n = 0;
    #(0.9);
    rst_core_n = 0;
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

  // Shift a configuration in, bit 0 first, on the falling ring edges
  task automatic ring_shift_chain(input logic [35:0] value, input logic bit_36);
    logic [CHAIN_W-1:0] chain;
    chain = {2'b00, bit_36, value};
    for (int i = 0; i < CHAIN_W; i++) begin
      @(negedge clk_ring);
      ring_in = chain[i];
      ring_shift = 1;
    end
    @(negedge clk_ring);
    ring_shift = 0;
    ring_in = 0;
  endtask

  // Time of a clk_core rising edge after a given time
  function automatic real core_edge_after(input real from, input int count);
    int last;
    last = int'($floor((from - core_period / 2.0) / core_period));
    return core_period / 2.0 + (last + count) * core_period;
  endfunction

  // Raise ring_update for a ring edge at least 1 ns from every core edge, so
  // that the core's synchronizers resolve on a known edge
  task automatic ring_update_clear_of_core(output int update_cycle);
    real next_edge;
    real since_core_edge;
    do begin
      @(negedge clk_ring);
      next_edge = $realtime + ring_period / 2.0;
      since_core_edge = next_edge - core_edge_after(next_edge, 0);
    end while (since_core_edge < 1.0 || since_core_edge > core_period - 1.0);
    ring_update = 1;
    @(posedge clk_ring);
    update_cycle = cycle;
    @(negedge clk_ring);
    ring_update = 0;
  endtask

  // Start a run with the given configuration and expected chips. The flag
  // follows the update by the longest preset.
  task automatic start_run(input logic [35:0] value, input int set, output int update_cycle);
    ring_shift_chain(value, 1'b0);
    ring_update_clear_of_core(update_cycle);
    $display("[stopstart] update with run set and N = %0d in cycle %0d", value[13:1], update_cycle);
    wait_until(update_cycle + PRESET_CYCLES + 64);
    run_active = 0;
    run++;
    run_set[run] = set;
    case_request = 1;
    while (case_request)
      @(posedge clk_core);
    $display("[stopstart] run %0d: flag in cycle %0d", run, flag_cycle);
  endtask

  // Hold chips from 614 in the FIFO with ready low and stop the run
  // stop_delay cycles after the fill. Start again about 40 ring cycles later,
  // or two ring cycles later with start_gap_short, and raise ready
  // ready_delay cycles after the start update or after the new flag.
  task automatic stop_and_start(input int stop_delay, input bit start_gap_short, input int set, input bit ready_after_flag,
                                input int ready_delay);
    int fill_cycle;
    int stop_cycle;
    int update_cycle;
    logic [35:0] start_config;
    logic [35:0] chain_value;
    // Drop ready after chip 613, and take the FIFO as full four chip periods
    // after chip 614 is offered
    wait_run_chips(HELD_FIRST - FIRST_CHIP, (HELD_FIRST + OUTPUT_LAG + 600) * SLOT_CYCLES);
    ready_low_from = cycle + 1;
    ready_low_until = NEVER;
    while (chip_valid !== 1'b1)
      @(posedge clk_core);
    fill_cycle = cycle + FIFO_DEPTH * SLOT_CYCLES;
    $display("[stopstart] run %0d: ready low after chip %0d, chip %0d offered in cycle %0d", run, HELD_FIRST - 1,
             HELD_FIRST, cycle);
    start_config = case_config;
    if (set == 1)
      start_config[13:1] = 13'(other_code);

    // For a start two ring cycles after the stop, shift the start word in one
    // bit above its place, so that one shift between the updates moves it home
    chain_value = stop_config;
    if (start_gap_short)
      chain_value = {start_config[34:0], 1'b0};
    ring_shift_chain(chain_value, start_gap_short ? start_config[35] : 1'b0);
    if (cycle > fill_cycle + stop_delay)
      error("bench: the stop comes later than planned");
    wait_until(fill_cycle + stop_delay);

    // Stop with ready low
    ring_update_clear_of_core(stop_cycle);
    if (out_index != HELD_FIRST - FIRST_CHIP)
      error($sformatf("run %0d: %0d chips left before the stop, expected %0d", run, out_index, HELD_FIRST - FIRST_CHIP));
    held_set = run_set[run];
    held_index = out_index;
    held_left = HELD_CHIPS;
    held_seen = 0;
    dropped_chip = expected_chip(held_set, held_index + HELD_CHIPS);
    after_held = 1;
    run_active = 0;
    unexpected_reported = 0;
    $display("[stopstart] run %0d: update with run clear in cycle %0d, %0d cycles after the fill", run, stop_cycle,
             stop_cycle - fill_cycle);

    // Start again with ready still low
    if (start_gap_short) begin
      ring_shift = 1;
      ring_in = 0;
      @(negedge clk_ring);
      ring_shift = 0;
      ring_update = 1;
      @(posedge clk_ring);
      update_cycle = cycle;
      @(negedge clk_ring);
      ring_update = 0;
    end else begin
      ring_shift_chain(start_config, 1'b0);
      ring_update_clear_of_core(update_cycle);
    end
    start_update_cycle = update_cycle;
    $display("[stopstart] update with run set and N = %0d in cycle %0d, %0d ring cycles after the stop", start_config[13:1],
             update_cycle, int'($floor((update_cycle - stop_cycle) * core_period / ring_period + 0.5)));
    if (!ready_after_flag)
      set_ready_rise(update_cycle + ready_delay);

    // Send the flag after the longest preset
    wait_until(update_cycle + PRESET_CYCLES + 64);
    run_active = 0;
    run++;
    run_set[run] = set;
    case_request = 1;
    while (case_request)
      @(posedge clk_core);
    $display("[stopstart] run %0d: flag in cycle %0d", run, flag_cycle);
    if (ready_after_flag)
      set_ready_rise(flag_cycle + ready_delay);

    // Expect every held chip to have left once ready has been high a while
    wait_until(ready_low_until + 64);
    $display("[stopstart] %0d of the %0d held chips left", held_seen, HELD_CHIPS);
    if (held_left != 0) begin
      error($sformatf("only %0d of the %0d held chips left the FIFO, %0d lost", held_seen, HELD_CHIPS, held_left));
      held_left = 0;
    end
    ready_low_from = NEVER;
  endtask

  // Make cycle first_ready the first with chip_ready high
  task automatic set_ready_rise(input int first_ready);
    if (cycle >= first_ready - 1)
      error("bench: ready rises later than planned");
    ready_low_until = first_ready - 1;
    $display("[stopstart] chip_ready high from cycle %0d", first_ready);
  endtask

  initial begin
    int update_cycle;
    int code;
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
    $display("[stopstart] %0d lanes, core period %.3f ns, %0d held chips at each stop", LANES, core_period, HELD_CHIPS);
    load_case();
    reset_all();
    code = int'(case_config[13:1]);

    // First run from reset
    ready_low_from = NEVER;
    start_run(case_config, 0, update_cycle);

    // Stop 300 cycles after the fill and start with the other code number,
    // ready rising after the preset
    $display("[stopstart] stop 300 cycles after the fill, start with N = %0d", other_code);
    stop_and_start(300, 0, 1, 0, 200);

    // Ready rises at the start (START_EDGE cycles after the update), so that
    // the first, the second or no held chip leaves in the start cycle
    $display("[stopstart] stop 600 cycles after the fill, chip %0d leaves in the start cycle", HELD_FIRST);
    stop_and_start(600, 0, 0, 0, code + START_EDGE);
    $display("[stopstart] chip %0d leaves in the start cycle", HELD_FIRST + 1);
    stop_and_start(300, 0, 1, 0, other_code + START_EDGE - 1);
    $display("[stopstart] chip %0d leaves in the cycle after the start", HELD_FIRST);
    stop_and_start(450, 0, 0, 0, code + START_EDGE + 1);

    // Ready low until after the new run's flag
    $display("[stopstart] ready low until 1000 cycles after the new flag");
    stop_and_start(600, 0, 0, 1, 1000);

    // Start two ring cycles after the stop
    $display("[stopstart] start two ring cycles after the stop");
    stop_and_start(300, 1, 0, 0, 200);

    // Check the last run past chip 512, then let nothing more leave
    wait_run_chips(LAST_RUN_CHIPS, (FIRST_CHIP + LAST_RUN_CHIPS + OUTPUT_LAG + 600) * SLOT_CYCLES);
    wait_cycles(300);
    $display("[stopstart] done");
    finish_run();
  end

endmodule
