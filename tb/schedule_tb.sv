// Schedule testbench

`timescale 1ns/1ps

module schedule_tb;

  localparam int SAMPLE_MAX = 1 << 16;
  localparam int CHIP_MAX = 1 << 15;
  localparam int FIRST_CHIP = 512;
  localparam int SLOT_CYCLES = 36;
  localparam int WORD_CYCLES = 18;
  localparam int CHAIN_W = 39;
  localparam int PRESET_CYCLES = 8192;
  localparam int OUTPUT_LAG = 327;
  localparam int STOP_CYCLES = 16;
  localparam int FIFO_DEPTH = 4;

  // Load points as the writer count that paces them: chip step j waits for chip j + 256
  localparam int FIRST_LOAD_FILL = 504 + 256 + 1;

  localparam real CORE_PERIOD = 7.233;
  localparam real RING_PERIOD = 33.333;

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

  maringa_ceq dut (.*);

  schedule_monitor u_monitor (
    .clk(clk_core),
    .rst_n(dut.core_rst_n),
    .start(dut.start),
    .stop(dut.stop),
    .blk_done(dut.u_input.blk_done),
    .fill_chip(dut.u_input.fill_chip),
    .st_overrun(dut.st_overrun),
    .est_rd_req(dut.u_estimator.est_rd_req),
    .em_req(dut.u_estimator.em_req),
    .em_we(dut.u_estimator.em_we),
    .em_addr(dut.u_estimator.em_addr),
    .em_wdata(dut.u_estimator.em_wdata),
    .em_gnt(dut.u_estimator.em_gnt),
    .em_rdata(dut.u_estimator.em_rdata),
    .et_req(dut.u_estimator.et_req),
    .et_we(dut.u_estimator.et_we),
    .et_addr(dut.u_estimator.et_addr),
    .et_wdata(dut.u_estimator.et_wdata),
    .et_gnt(dut.u_estimator.et_gnt),
    .et_rdata(dut.u_estimator.et_rdata),
    .est_done(dut.u_estimator.est_done),
    .est_block0(dut.u_estimator.est_block0),
    .sm_req(dut.u_solver.sm_req),
    .sm_addr(dut.u_solver.sm_addr),
    .sm_rdata(dut.u_solver.sm_rdata),
    .sd_req(dut.u_solver.sd_req),
    .sd_we(dut.u_solver.sd_we),
    .sd_addr(dut.u_solver.sd_addr),
    .sd_wdata(dut.u_solver.sd_wdata),
    .sd_gnt(dut.u_solver.sd_gnt),
    .sd_rdata(dut.u_solver.sd_rdata),
    .sl_req(dut.u_solver.sl_req),
    .sl_addr(dut.u_solver.sl_addr),
    .sl_gnt(dut.u_solver.sl_gnt),
    .sol_ready(dut.u_solver.sol_ready),
    .sol_ok(dut.u_solver.sol_ok),
    .dm_we(dut.u_dec_memory.dm_we),
    .dm_addr(dut.u_dec_memory.dm_addr),
    .dm_wdata(dut.u_dec_memory.dm_wdata),
    .dm_gnt(dut.u_dec_memory.dm_gnt),
    .dr_req(dut.u_dec_memory.dr_req),
    .dr_addr(dut.u_dec_memory.dr_addr),
    .dr_data(dut.u_dec_memory.dr_data),
    .dec_enable(dut.u_dec_memory.u_dec_ram.enable),
    .dec_write(dut.u_dec_memory.u_dec_ram.write),
    .dec_addr(dut.u_dec_memory.u_dec_ram.addr),
    .dec_wdata(dut.u_dec_memory.u_dec_ram.wdata),
    .est_enable(dut.u_est_memory.u_est_ram.enable),
    .est_write(dut.u_est_memory.u_est_ram.write),
    .est_addr(dut.u_est_memory.u_est_ram.addr),
    .est_wdata(dut.u_est_memory.u_est_ram.wdata)
  );

  string test_name;
  string case_dir;
  string dump_dir;
  int unsigned prng_state = 1;
  int cycle = 0;
  int errors = 0;
  bit finished = 0;
  int run_limit = 2000000;

  // Case data
  logic [35:0] samples [SAMPLE_MAX];
  logic [23:0] chips [CHIP_MAX];
  logic [39:0] config_mem [1];
  logic [35:0] case_config;
  int sample_count;
  int chip_count;

  function automatic int unsigned next_random();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    u_monitor.report();
    errors += u_monitor.errors;
    $display("[schedule] %s: %0d core cycles, %0d errors (%0d from the monitor)", test_name, cycle, errors, u_monitor.errors);
    if (errors == 0)
      $display("SCHEDULE PASS");
    else
      $display("SCHEDULE FAIL");
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[schedule] cycle %0d: error: %s", cycle, message);
  endfunction

  function automatic string chip_text(input logic [19:0] value);
    return $sformatf("I %0d Q %0d", $signed(value[9:0]), $signed(value[19:10]));
  endfunction

  // Clocks, the ring at an odd phase to the core
  initial begin
    int half;
    clk_core = 0;
    half = 0;
    forever begin
      half++;
      #(half * CORE_PERIOD / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int half;
    clk_ring = 0;
    half = 0;
    forever begin
      half++;
      #(5.171 + half * RING_PERIOD / 2.0 - $realtime);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > run_limit && !finished) begin
      fail($sformatf("run limit of %0d cycles reached", run_limit));
      finish_run();
    end
  end

  // Case files
  task automatic load_case(input string name);
    int fd;
    case_dir = name;
    foreach (samples[i])
      samples[i] = '1;
    foreach (chips[i])
      chips[i] = '1;
    config_mem[0] = '1;
    fd = $fopen({case_dir, "/samples.hex"}, "r");
    if (fd == 0) begin
      fail({"case files missing under ", case_dir});
      finish_run();
    end
    $fclose(fd);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/chips.hex"}, chips);
    $readmemh({case_dir, "/config.hex"}, config_mem);
    case_config = config_mem[0][35:0];
    sample_count = 0;
    while (sample_count < SAMPLE_MAX && samples[sample_count][35:33] == 3'b000)
      sample_count++;
    chip_count = 0;
    while (chip_count < CHIP_MAX && chips[chip_count][23:20] == 4'h0)
      chip_count++;
    $display("[schedule] case %s: %0d words, %0d model chips, configuration %09h", case_dir, sample_count, chip_count, case_config);
    if (sample_count == 0 || chip_count == 0 || case_config[0] !== 1'b1 || samples[0][32] !== 1'b1)
      fail("case files empty, unreadable, without run or without a frame flag");
    u_monitor.load_estimates({dump_dir, "/est.txt"});
    u_monitor.slot_sweeps = int'(case_config[25:22]);
  endtask

  // Sample stream: a word every 18 cycles, case words from a flagged word 0, else filler
  bit air_on = 0;
  bit case_request = 0;
  bit case_on = 0;
  int case_word = 0;
  int case_start = -1;
  int word_timer = 1;
  bit last_odd = 1;
  int chips_sent = 0;

  always @(posedge clk_core) begin
    logic [35:0] word;
    bit send;
    smp_valid <= 1'b0;
    smp_frame <= 1'b0;
    smp_data <= next_random();
    send = 0;
    if (air_on) begin
      if (word_timer > 1) begin
        word_timer--;
      end else begin
        word_timer = WORD_CYCLES;
        send = 1;
        if (case_request && last_odd) begin
          case_request = 0;
          case_on = 1;
          case_word = 0;
          chips_sent = 0;
          case_start = cycle;
        end
        if (case_on && case_word < sample_count) begin
          word = samples[case_word];
          last_odd = case_word[0];
          if (case_word[0])
            chips_sent++;
          case_word++;
        end else if (case_on) begin
          case_on = 0;
          air_on = 0;
          send = 0;
        end else begin
          word = {4'h0, next_random()};
          last_odd = !last_odd;
        end
      end
    end
    if (send) begin
      smp_valid <= 1'b1;
      smp_frame <= word[32];
      smp_data <= word[31:0];
    end
  end

  // Ready: high, low with a given chance per mille, in bursts, or low until a cycle
  int ready_permille = 0;
  int ready_low_until = 0;
  bit ready_hold_low = 0;
  bit ready_bursts = 0;
  int burst_left = 0;
  bit burst_high = 1;

  always @(posedge clk_core) begin
    bit ready;
    ready = (next_random() % 1000) >= ready_permille;
    if (ready_bursts) begin
      if (burst_left == 0) begin
        burst_high = !burst_high;
        burst_left = burst_high ? 200 + int'(next_random() % 800) : 1 + int'(next_random() % 150);
      end
      burst_left--;
      ready = burst_high;
    end
    if (cycle < ready_low_until || ready_hold_low)
      ready = 0;
    chip_ready <= ready;
  end

  // Scoreboard of chips from 512 on, against the model with zero runs where the schedule drops chips
  bit sb_on = 0;
  bit sb_expect = 0;
  int out_index = 0;
  int zero_upto = -1;
  bit overrun_mode = 0;
  bit zero_active = 0;
  int zero_first = -1;
  int zero_last = -1;
  int zero_end_expected = -1;
  int zero_runs = 0;
  bit offered = 0;
  logic [19:0] offered_data;
  int chip_cycle [CHIP_MAX];

  always @(posedge clk_core) begin
    if (sb_on && !finished) begin
      if (rst_core_n === 1'b1 && $isunknown(chip_valid))
        fail("chip_valid unknown");
      if (rst_core_n !== 1'b1 && chip_valid !== 1'b0)
        fail("chip_valid high in the core reset");
      if (offered && rst_core_n === 1'b1 && (chip_valid !== 1'b1 || chip_data !== offered_data))
        fail("an offered chip changed or was withdrawn");
      offered = chip_valid === 1'b1 && chip_ready !== 1'b1 && rst_core_n === 1'b1;
      offered_data = chip_data;
      if (chip_valid === 1'b1 && chip_ready === 1'b1)
        check_chip(chip_data);
    end
  end

  task automatic check_chip(input logic [19:0] value);
    int chip;
    logic [19:0] expected;
    chip = FIRST_CHIP + out_index;
    if (!sb_expect || out_index >= chip_count) begin
      fail($sformatf("extra chip %0d: %s", chip, chip_text(value)));
      out_index++;
      return;
    end
    if (out_index < CHIP_MAX)
      chip_cycle[out_index] = cycle;
    expected = chips[out_index][19:0];
    if (chip <= zero_upto) begin
      if (value !== 20'd0)
        fail($sformatf("chip %0d is %s, expected a zero chip up to %0d", chip, chip_text(value), zero_upto));
    end else if (overrun_mode && zero_active) begin
      if (zero_end_expected >= 0 && chip > zero_end_expected) begin
        zero_active = 0;
        zero_last = chip - 1;
        zero_runs++;
        $display("[schedule] zero chips %0d to %0d, matching again from chip %0d", zero_first, zero_last, chip);
        if (value !== expected)
          fail($sformatf("chip %0d after the zero run is %s, expected %s", chip, chip_text(value), chip_text(expected)));
      end else if (value !== 20'd0) begin
        fail($sformatf("chip %0d inside the zero run is %s (run to end at %0d)", chip, chip_text(value), zero_end_expected));
      end
    end else if (value !== expected) begin
      if (overrun_mode && value === 20'd0 && zero_runs == 0) begin
        zero_active = 1;
        zero_first = chip;
        $display("[schedule] zero chips from chip %0d", chip);
      end else begin
        fail($sformatf("chip %0d is %s, expected %s", chip, chip_text(value), chip_text(expected)));
      end
    end
    out_index++;
    if (out_index % 512 == 0)
      $display("[schedule] %0d chips checked (chip %0d), cycle %0d", out_index, chip, cycle);
  endtask

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_chips(input int count, input int timeout);
    int begin_cycle;
    begin_cycle = cycle;
    while (out_index < count && !finished) begin
      @(posedge clk_core);
      if (cycle - begin_cycle > timeout) begin
        fail($sformatf("%0d of %0d chips within %0d cycles", out_index, count, timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_fill(input int chip, input int timeout);
    int begin_cycle;
    begin_cycle = cycle;
    while (int'(dut.u_input.fill_chip) < chip && !finished) begin
      @(posedge clk_core);
      if (cycle - begin_cycle > timeout) begin
        fail($sformatf("writer did not reach chip %0d within %0d cycles", chip, timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_solves(input int count, input int timeout);
    int begin_cycle;
    begin_cycle = cycle;
    while (u_monitor.solve_count < count && !finished) begin
      @(posedge clk_core);
      if (cycle - begin_cycle > timeout) begin
        fail($sformatf("%0d of %0d solves ended within %0d cycles", u_monitor.solve_count, count, timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_solve_active(input int timeout);
    int begin_cycle;
    begin_cycle = cycle;
    while (!u_monitor.solve_active && !finished) begin
      @(posedge clk_core);
      if (cycle - begin_cycle > timeout) begin
        fail($sformatf("no solve began within %0d cycles", timeout));
        finish_run();
      end
    end
  endtask

  // Resets at power-on, ring first, released off the clock edges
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

  // Ring access on the falling edge of clk_ring
  int update_cycle = -1;

  task automatic ring_shift_chain(input logic [CHAIN_W-1:0] value);
    for (int i = 0; i < CHAIN_W; i++) begin
      @(negedge clk_ring);
      ring_in = value[i];
      ring_shift = 1;
    end
    @(negedge clk_ring);
    ring_shift = 0;
    ring_in = 1'(next_random());
  endtask

  task automatic ring_update_pulse();
    @(negedge clk_ring);
    ring_update = 1;
    @(posedge clk_ring);
    update_cycle = cycle;
    @(negedge clk_ring);
    ring_update = 0;
    @(negedge clk_ring);
    @(negedge clk_ring);
  endtask

  logic [35:0] ring_config;

  task automatic ring_write(input logic [35:0] value);
    ring_config = value;
    ring_shift_chain({3'b000, value});
    ring_update_pulse();
    $display("[schedule] ring update %09h (run %b, S %0d)", value, value[0], value[25:22]);
  endtask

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

  // Read status and configuration; -1 leaves a status bit unchecked
  task automatic check_ring(input logic [35:0] shadow, input int loaded, input int overrun, input int saturated, input string where);
    logic [CHAIN_W-1:0] value;
    repeat (12)
      @(negedge clk_ring);
    ring_read(value);
    $display("[schedule] ring read %s: shadow %09h (S %0d), loaded %b, overrun %b, saturation %b", where, value[35:0], value[25:22],
             value[36], value[37], value[38]);
    if ($isunknown(value))
      fail($sformatf("ring read %s has unknown bits", where));
    if (value[35:0] !== shadow)
      fail($sformatf("ring read %s: shadow %09h, written %09h", where, value[35:0], shadow));
    if (loaded >= 0 && value[36] !== 1'(loaded))
      fail($sformatf("ring read %s: weights loaded is %b", where, value[36]));
    if (overrun >= 0 && value[37] !== 1'(overrun))
      fail($sformatf("ring read %s: overrun is %b", where, value[37]));
    if (saturated >= 0 && value[38] !== 1'(saturated))
      fail($sformatf("ring read %s: solver saturation is %b", where, value[38]));
  endtask

  function automatic logic [35:0] with_sweeps(input logic [35:0] value, input int sweeps);
    logic [35:0] result;
    result = value;
    result[25:22] = 4'(sweeps);
    return result;
  endfunction

  // Configure, let the longest preset pass, then send the case from its flagged word
  task automatic start_case(input logic [35:0] value);
    air_on = 1;
    ring_write(value);
    wait_cycles(PRESET_CYCLES + 64);
    restart_scoreboard();
    case_request = 1;
    while (case_request && !finished)
      @(posedge clk_core);
    $display("[schedule] case stream from cycle %0d", case_start);
  endtask

  task automatic restart_scoreboard();
    out_index = 0;
    offered = 0;
    zero_active = 0;
    zero_runs = 0;
    sb_expect = 1;
  endtask

  // Every chip of the case, then the status
  task automatic finish_case(input int loaded, input int overrun, input int saturated);
    wait_chips(chip_count, (chip_count + OUTPUT_LAG + FIRST_CHIP + 2000) * SLOT_CYCLES);
    ready_permille = 0;
    ready_low_until = 0;
    ready_hold_low = 0;
    ready_bursts = 0;
    wait_cycles(9000);
    check_ring(ring_config, loaded, overrun, saturated, "at the end");
  endtask

  // Solve records against the load points
  task automatic check_solve_window(input int index, input int load_fill, input string name);
    int load_cycle;
    if (index >= u_monitor.solve_count) begin
      fail($sformatf("%s solve did not end", name));
      return;
    end
    if (!u_monitor.fill_cycle.exists(load_fill)) begin
      fail($sformatf("%s load point (writer chip %0d) never reached", name, load_fill));
      return;
    end
    load_cycle = u_monitor.fill_cycle[load_fill];
    $display("[schedule] %s solve: %0d sweeps, %0d cycles, ended %0d cycles before its load point", name, u_monitor.solve_swept[index],
             u_monitor.solve_end[index] - u_monitor.solve_begin[index], load_cycle - u_monitor.solve_end[index]);
    if (u_monitor.solve_end[index] >= load_cycle)
      fail($sformatf("%s solve ended %0d cycles after its load point", name, u_monitor.solve_end[index] - load_cycle));
  endtask

  function automatic int slot_load_fill(input int slot);
    return 256 * (10 * slot + 16) - 7;
  endfunction

  // DR-19: workload with both passes and ready low 10% at random
  task automatic run_workload();
    ready_permille = 100;
    start_case(case_config);
    finish_case(1, 0, 0);
    if (u_monitor.blocks_estimated != 6)
      fail($sformatf("%0d blocks estimated, expected 6 (blocks 0 and 2 to 6)", u_monitor.blocks_estimated));
    check_solve_window(0, FIRST_LOAD_FILL, "block-0");
  endtask

  // DR-20: S = 0 gives one sweep; ready drops in bursts that stall the chip pipeline at any phase
  task automatic run_sweeps_zero();
    ready_bursts = 1;
    u_monitor.slot_sweeps = 0;
    air_on = 1;
    ring_write(with_sweeps(case_config, 0));
    check_ring(with_sweeps(case_config, 0), 0, 0, 0, "with S = 0");
    wait_cycles(PRESET_CYCLES);
    restart_scoreboard();
    case_request = 1;
    finish_case(1, 0, 0);
    check_solve_window(0, FIRST_LOAD_FILL, "block-0");
    check_solve_window(1, slot_load_fill(0), "slot-0");
    if (u_monitor.solve_count != 2 || u_monitor.solve_swept[1] != 1)
      fail("the slot-0 solve with S = 0 did not run one sweep");
  endtask

  // DR-20: S = 12, 13 and 15 (255 shifted into the 4-bit field) give 12 sweeps, with ready in bursts
  task automatic run_sweeps_twelve();
    int values [3] = '{12, 13, 15};
    ready_bursts = 1;
    air_on = 1;
    for (int slot = 0; slot < 3; slot++) begin
      if (slot == 0) begin
        u_monitor.slot_sweeps = values[0];
        ring_write(with_sweeps(case_config, values[0]));
        check_ring(with_sweeps(case_config, values[0]), 0, 0, 0, "with S = 12");
        wait_cycles(PRESET_CYCLES);
        restart_scoreboard();
        case_request = 1;
      end else begin
        // Write the next value once the previous slot solve has ended, run still set
        wait_solves(slot + 1, 40 * 9216);
        u_monitor.slot_sweeps = values[slot];
        ring_write(with_sweeps(case_config, values[slot]));
        check_ring(with_sweeps(case_config, values[slot]), 1, 0, 0, $sformatf("with S = %0d", values[slot]));
      end
    end
    finish_case(1, 0, 0);
    check_solve_window(0, FIRST_LOAD_FILL, "block-0");
    for (int slot = 0; slot < 3; slot++) begin
      check_solve_window(slot + 1, slot_load_fill(slot), $sformatf("slot-%0d (S = %0d)", slot, values[slot]));
      if (u_monitor.solve_swept[slot + 1] != 12)
        fail($sformatf("slot-%0d solve with S = %0d ran %0d sweeps", slot, values[slot], u_monitor.solve_swept[slot + 1]));
    end
  endtask

  // DR-17: the block-0 solve saturates, zeros up to 256m + 15, m = 15
  task automatic run_first_saturate();
    int zero_chips;
    int gap;
    ready_permille = 0;
    zero_upto = 256 * 15 + 15;
    zero_chips = zero_upto + 1 - FIRST_CHIP;
    start_case(case_config);
    wait_solves(1, 40000);
    if (u_monitor.solve_ok[0] || !u_monitor.solve_first[0])
      fail("the block-0 solve of first_saturate was not rejected");
    wait_until_fill(FIRST_LOAD_FILL + 16, 2 * 9216);
    check_ring(case_config, 0, 0, 1, "after the rejected block-0 solve");
    wait_until_fill(3900, 15 * 9216);
    check_ring(case_config, 0, 0, 1, "before the slot-0 load");
    wait_until_fill(4100, 2 * 9216);
    check_ring(case_config, 1, 0, 1, "after the slot-0 load");
    finish_case(1, 0, 1);
    check_solve_window(1, slot_load_fill(0), "slot-0");

    // The zero chips up to the restart block leave as fast as chip_ready takes them; the
    // restart block's first sixteen come from the restarted pipeline after the load
    zero_chips = 256 * 15 - FIRST_CHIP;
    gap = chip_cycle[zero_chips - 1] - chip_cycle[0];
    $display("[schedule] chips 512 to %0d left as zeros in %0d cycles from cycle %0d of the case, chips to %0d with the restart",
             256 * 15 - 1, gap, chip_cycle[0] - case_start, zero_upto);
    if (gap > zero_chips + zero_chips / 10 + 64)
      fail($sformatf("%0d zero chips took %0d cycles with ready high", zero_chips, gap));
  endtask

  // DR-6: constant full-scale input
  task automatic run_fullscale();
    ready_permille = 50;
    u_monitor.constant_check = 1;
    start_case(case_config);
    finish_case(1, 0, 0);
    check_solve_window(0, FIRST_LOAD_FILL, "block-0");
    check_solve_window(1, slot_load_fill(0), "slot-0");
    $display("[schedule] largest lag word written %0d, largest block-0 lag-0 word %0d", u_monitor.largest_lag, u_monitor.largest_first);
    if (u_monitor.constant_words == 0)
      fail("no lag word checked against the full-scale sums");
  endtask

  // Overrun while the slot-0 solve runs
  task automatic run_overrun();
    int begin_cycle;
    int overrun_cycle;
    int block;
    int transferred;
    ready_permille = 0;
    overrun_mode = 1;
    start_case(case_config);
    wait_solves(1, 40000);
    wait_solve_active(12 * 9216);
    ready_hold_low = 1;
    begin_cycle = cycle;
    $display("[schedule] ready low from the slot-0 est_done, chip %0d checked", FIRST_CHIP + out_index);
    while (dut.st_overrun !== 1'b1 && !finished) begin
      @(posedge clk_core);
      if (cycle - begin_cycle > 12000) begin
        fail("no overrun within 12000 cycles of ready low");
        finish_run();
      end
    end
    overrun_cycle = cycle;
    block = int'(dut.u_input.fill_chip) / 256;
    transferred = out_index;
    zero_end_expected = 256 * block + 15;
    $display("[schedule] overrun %0d cycles after ready fell, writer in block %0d (%0d chips sent), %0d chips transferred",
             overrun_cycle - begin_cycle, block, chips_sent, transferred);
    if (chips_sent / 256 != block && (chips_sent - 1) / 256 != block)
      fail($sformatf("the writer's block %0d disagrees with the %0d chips sent", block, chips_sent));
    wait_cycles(100);
    if (u_monitor.overrun_in_solve != 1)
      fail("the overrun did not fall while a solve ran");
    ready_hold_low = 0;
    check_ring(case_config, 1, 1, 0, "after the overrun");
    wait_chips(zero_end_expected + 64 - FIRST_CHIP, 10 * 9216);
    if (zero_runs != 1)
      fail($sformatf("%0d zero runs after one overrun", zero_runs));
    if (zero_first < FIRST_CHIP + transferred || zero_first > FIRST_CHIP + transferred + FIFO_DEPTH + 1)
      fail($sformatf("zero run starts at chip %0d, %0d chips had been transferred", zero_first, transferred));
    ring_write(case_config);
    check_ring(case_config, 1, 0, 0, "after the status is cleared");
    finish_case(1, 0, 0);
    check_solve_window(1, slot_load_fill(0), "slot-0");
  endtask

  // Core reset and run stop, each in a solve and in the tap read-modify-writes
  task automatic core_reset_now(input string where);
    #(CORE_PERIOD * 0.3);
    rst_core_n = 0;
    sb_expect = 0;
    #(0.5);
    if (chip_valid !== 1'b0)
      fail("chip_valid did not fall at the core reset");
    $display("[schedule] core reset %s at cycle %0d", where, cycle);
    wait_cycles(12);
    #(CORE_PERIOD * 0.4);
    rst_core_n = 1;
  endtask

  // After a core reset: a flag before any update must start nothing
  task automatic check_idle_after_reset();
    int fill_before;
    check_ring(case_config, 0, 0, 0, "after the core reset");
    case_request = 1;
    while (case_request && !finished)
      @(posedge clk_core);
    repeat (2000) begin
      @(posedge clk_core);
      if (dut.u_input.wr_req === 1'b1 || int'(dut.u_input.fill_chip) != 0)
        fail("the writer wrote after a core reset without a run update");
      if (chip_valid !== 1'b0)
        fail("chip_valid after a core reset without a run update");
    end
    case_on = 0;
  endtask

  // The core sees an update a ring edge and a few synchronizer cycles after the
  // update edge, measured at each run update, so a stop is aimed from that lead
  int run_change_cycle = -1;
  logic run_seen = 1'b0;
  int stop_latency = 8;

  always @(posedge clk_core) begin
    if (dut.cfg_run !== run_seen) begin
      run_seen = dut.cfg_run;
      run_change_cycle = cycle;
    end
  end

  task automatic stop_prepare();
    ring_shift_chain({3'b000, case_config[35:1], 1'b0});
  endtask

  task automatic stop_fire(input int target_cycle, input string where);
    while (cycle + 2 + stop_latency < target_cycle - 2 && !finished)
      @(negedge clk_ring);
    ring_update = 1;
    @(posedge clk_ring);
    update_cycle = cycle;
    @(negedge clk_ring);
    ring_update = 0;
    while (dut.stop !== 1'b1 && !finished)
      @(posedge clk_core);
    $display("[schedule] stop %s: update edge at cycle %0d, core stopped at %0d, aimed at %0d", where, update_cycle, cycle, target_cycle);
    wait_cycles(STOP_CYCLES);
    sb_expect = 0;
    repeat (3000) begin
      @(posedge clk_core);
      if (chip_valid === 1'b1)
        fail("chip_valid after the stop drained");
      if (dut.u_input.wr_req === 1'b1)
        fail("the writer wrote after the stop");
    end
  endtask

  // Tap bursts: the first tap access after a quiet spell, for the next two sweep ends
  task automatic next_tap_burst(output int burst_cycle);
    int quiet;
    quiet = 0;
    while (!finished) begin
      @(posedge clk_core);
      if (dut.u_estimator.et_req === 1'b1 && quiet > 64)
        break;
      quiet = dut.u_estimator.et_req === 1'b1 ? 0 : quiet + 1;
    end
    burst_cycle = cycle;
  endtask

  task automatic tap_burst_length(output int length);
    int quiet;
    length = 0;
    quiet = 0;
    while (quiet < 8 && !finished) begin
      @(posedge clk_core);
      length++;
      quiet = dut.u_estimator.et_req === 1'b1 ? 0 : quiet + 1;
    end
    length -= quiet;
  endtask

  task automatic restart_run(input int chips_needed, input string where);
    air_on = 1;
    case_on = 0;
    ring_write(case_config);
    if (run_change_cycle > update_cycle && run_change_cycle < update_cycle + 20)
      stop_latency = run_change_cycle - update_cycle;
    $display("[schedule] run bit in the core %0d cycles after the update edge", stop_latency);
    wait_cycles(PRESET_CYCLES + 64);
    restart_scoreboard();
    case_request = 1;
    while (case_request && !finished)
      @(posedge clk_core);
    if (chips_needed > 0) begin
      wait_chips(chips_needed, (FIRST_CHIP + OUTPUT_LAG + chips_needed + 1000) * SLOT_CYCLES);
      $display("[schedule] %0d chips match the model after the restart %s", out_index, where);
    end
  endtask

  task automatic run_reset_stop();
    int burst0;
    int burst1;
    int length0;
    int length1;
    int target;
    ready_permille = 0;

    // Core reset in the block-0 solve
    start_case(case_config);
    wait_solve_active(40000);
    wait_cycles(1500);
    core_reset_now("in the block-0 solve");
    if (u_monitor.reset_in_solve != 1)
      fail("the core reset did not fall in a solve");
    check_idle_after_reset();

    // Restart, then a stop in a tap read-modify-write of block 4
    restart_run(256, "after a core reset in a solve");
    stop_prepare();
    wait_until_fill(5 * 256, 20 * 9216);
    // Aim at the middle of the shorter burst, since a burst that waits for the despreader
    // runs longer than the next one
    next_tap_burst(burst0);
    tap_burst_length(length0);
    next_tap_burst(burst1);
    tap_burst_length(length1);
    target = burst1 + (burst1 - burst0) + (length0 < length1 ? length0 : length1) / 2;
    $display("[schedule] tap bursts at cycles %0d and %0d, %0d and %0d cycles long", burst0, burst1, length0, length1);
    stop_fire(target, "in a tap read-modify-write");
    if (u_monitor.stop_in_taps != 1)
      fail("the stop did not fall in a tap read-modify-write");
    check_ring({case_config[35:1], 1'b0}, 1, 0, 0, "after the stop");

    // Restart, then a stop in the block-0 solve
    restart_run(0, "");
    wait_solve_active(40000);
    wait_cycles(1000);
    stop_prepare();
    stop_fire(cycle, "in the block-0 solve");
    if (u_monitor.stop_in_solve != 1)
      fail("the stop did not fall in a solve");

    // Restart, then a core reset in a tap read-modify-write
    restart_run(256, "after a stop in a solve");
    wait_until_fill(5 * 256, 20 * 9216);
    while (!(u_monitor.taps_open > 0) && !finished)
      @(posedge clk_core);
    core_reset_now("in a tap read-modify-write");
    if (u_monitor.reset_in_taps != 1)
      fail("the core reset did not fall in a tap read-modify-write");
    check_idle_after_reset();

    // Restart and run the whole case
    restart_run(0, "");
    finish_case(1, 0, 0);
    $display("[schedule] %0d chips match the model after a core reset in the tap read-modify-writes", out_index);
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
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/workload";
    if (!$value$plusargs("dump=%s", dump_dir))
      dump_dir = case_dir;
    $display("[schedule] test %s, case %s", test_name, case_dir);
    reset_all();
    load_case(case_dir);
    case (test_name)
      "workload": run_workload();
      "sweeps_zero": run_sweeps_zero();
      "sweeps_twelve": run_sweeps_twelve();
      "first_saturate": run_first_saturate();
      "fullscale": run_fullscale();
      "overrun": run_overrun();
      "reset_stop": run_reset_stop();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
