// Schedule and memory port monitor

`timescale 1ns/1ps

module schedule_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,

  input  logic        blk_done,
  input  logic [15:0] fill_chip,
  input  logic        st_overrun,

  input  logic        est_rd_req,
  input  logic        em_req,
  input  logic        em_we,
  input  logic [7:0]  em_addr,
  input  logic [47:0] em_wdata,
  input  logic        em_gnt,
  input  logic [47:0] em_rdata,
  input  logic        et_req,
  input  logic        et_we,
  input  logic [7:0]  et_addr,
  input  logic [23:0] et_wdata,
  input  logic        et_gnt,
  input  logic [23:0] et_rdata,
  input  logic        est_done,
  input  logic        est_block0,

  input  logic        sm_req,
  input  logic [7:0]  sm_addr,
  input  logic [47:0] sm_rdata,
  input  logic        sd_req,
  input  logic        sd_we,
  input  logic [7:0]  sd_addr,
  input  logic [23:0] sd_wdata,
  input  logic        sd_gnt,
  input  logic [23:0] sd_rdata,
  input  logic        sl_req,
  input  logic [5:0]  sl_addr,
  input  logic        sl_gnt,
  input  logic        sol_ready,
  input  logic        sol_ok,

  input  logic        dm_we,
  input  logic [5:0]  dm_addr,
  input  logic [11:0] dm_wdata,
  input  logic        dm_gnt,
  input  logic        dr_req,
  input  logic [5:0]  dr_addr,
  input  logic [11:0] dr_data,

  input  logic        dec_enable,
  input  logic        dec_write,
  input  logic [7:0]  dec_addr,
  input  logic [31:0] dec_wdata,
  input  logic        est_enable,
  input  logic        est_write,
  input  logic [7:0]  est_addr,
  input  logic [47:0] est_wdata
);

  // Specification figures; +write_bound=N and +sweep_bound=N tighten them to see the checks fail
  int write_bound = 8192;
  int sweep_bound = 3000;
  localparam int SOLVE_EXTRA = 512;
  localparam int BLOCK_CYCLES = 9216;
  localparam int FIRST_SWEEPS = 3;
  localparam int MAX_SWEEPS = 12;
  localparam int LAG_WORDS = 250;
  localparam int TAP_WORDS = 128;
  localparam int SWEEP_READS = 2176;
  localparam int DONE_DELAY = 64;
  localparam int WAIT_LIMIT = 200;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_SOLVES = 16;

  int cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("write_bound=%d", write_bound));
    void'($value$plusargs("sweep_bound=%d", sweep_bound));
    if (write_bound != 8192 || sweep_bound != 3000)
      $display("[monitor] bounds set to %0d cycles a block and %0d a sweep", write_bound, sweep_bound);
  end

  // Set by the testbench
  int slot_sweeps = 4;
  bit constant_check = 0;

  // Full-scale constant input: every product is 2^15, so a block's lag word at
  // chip lag d is (256 - d) 2^15, and 2^23 - 1 at d = 0 after the saturation
  int largest_lag = 0;
  int largest_first = 0;
  int constant_words = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[monitor] cycle %0d: error: %s", cycle, message);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Block schedule of the estimator
  function automatic bit block_swept(input int block);
    if (block == 0)
      return 1;
    if (block < 10)
      return block >= 2;
    return block % 10 >= 4;
  endfunction

  function automatic bit block_first(input int block);
    return block == 0 || block == 2 || (block >= 10 && block % 10 == 4);
  endfunction

  function automatic int estimate_first(input int block);
    if (block < 2)
      return 0;
    if (block < 10)
      return 2;
    return 10 * (block / 10) + 4;
  endfunction

  function automatic void constant_word(input int block, input int address, input logic [47:0] value);
    int lag;
    int count;
    int expected;
    lag = address / 16;
    count = block - estimate_first(block) + 1;
    expected = count * (lag == 0 ? (((1 << 23) - 1 + 8) >>> 4) : (256 - lag) * (1 << 11));
    constant_words++;
    if (value[23:0] !== 24'(expected) || value[47:24] !== 24'd0)
      fail($sformatf("block %0d: full-scale lag word %0d written I %0d Q %0d, expected I %0d Q 0", block, address,
                     $signed(value[23:0]), $signed(value[47:24]), expected));
    if ($signed(value[23:0]) > largest_lag)
      largest_lag = $signed(value[23:0]);
    if (block == 0 && lag == 0 && $signed(value[23:0]) > largest_first)
      largest_first = $signed(value[23:0]);
  endfunction

  function automatic bit block_last(input int block);
    return block == 0 || block % 10 == 9;
  endfunction

  // Model estimate after each block's read-modify-write
  logic [47:0] model_lag [MAX_BLOCKS * 256];
  logic [47:0] model_tap [MAX_BLOCKS * 64];
  bit          model_on = 0;

  task automatic load_estimates(input string path);
    int fd;
    int count;
    int block;
    int address;
    logic [47:0] value;
    string kind;
    string line;
    foreach (model_lag[i])
      model_lag[i] = 'x;
    foreach (model_tap[i])
      model_tap[i] = 'x;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"model estimate dump missing: ", path});
      return;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %s %h %h", block, kind, address, value) != 4 || block >= MAX_BLOCKS) begin
        fail({"unreadable line in ", path, ": ", line});
        break;
      end
      if (kind == "R")
        model_lag[block * 256 + address] = value;
      else if (kind == "H")
        model_tap[block * 64 + address] = value;
      else
        fail({"unknown kind in ", path, ": ", line});
      count++;
    end
    $fclose(fd);
    model_on = count > 0;
    $display("[monitor] %0d model estimate words from %s", count, path);
    if (count == 0)
      fail({"no model estimate words in ", path});
  endtask

  // Blocks written since the start, and the swept ones waiting for their sums
  int block_count = 0;
  int pending_block [$];
  int pending_done [$];
  int lag_writes;
  int tap_writes;
  int lag_reads;
  int tap_reads;
  int last_write;
  bit [255:0] lag_seen;
  bit [127:0] tap_seen;
  int worst_lag = -1;
  int worst_block = -1;
  int blocks_estimated = 0;
  int done_due = -1;
  bit done_block0;
  int fill_cycle [int];

  function automatic void clear_estimates();
    pending_block.delete();
    pending_done.delete();
    lag_writes = 0;
    tap_writes = 0;
    lag_reads = 0;
    tap_reads = 0;
    lag_seen = '0;
    tap_seen = '0;
    done_due = -1;
    block_count = 0;
    fill_cycle.delete();
  endfunction

  initial
    clear_estimates();

  // Check one estimator write against the model and count it toward its block
  function automatic void estimator_write(input bit lag, input int address, input logic [47:0] value);
    int block;
    logic [47:0] expected;
    if (pending_block.size() == 0) begin
      fail($sformatf("estimator writes lag %b address %0d with no swept block waiting", lag, address));
      return;
    end
    block = pending_block[0];
    if (lag) begin
      if (lag_seen[address])
        fail($sformatf("block %0d: lag word %0d written twice", block, address));
      lag_seen[address] = 1;
      lag_writes++;
      expected = model_lag[block * 256 + address];
      if (model_on && value !== expected)
        fail($sformatf("block %0d: lag word %0d written %012h, model %012h", block, address, value, expected));
      if (constant_check)
        constant_word(block, address, value);
    end else begin
      if (address < 128 || tap_seen[address - 128])
        fail($sformatf("block %0d: tap address %0d written twice or out of range", block, address));
      else
        tap_seen[address - 128] = 1;
      tap_writes++;
      expected = model_tap[block * 64 + (address % 64)];
      expected = address >= 192 ? {24'd0, expected[47:24]} : {24'd0, expected[23:0]};
      if (model_on && value[23:0] !== expected[23:0])
        fail($sformatf("block %0d: tap address %0d written %06h, model %06h", block, address, value[23:0], expected[23:0]));
    end
    last_write = cycle;
    if (lag_writes == LAG_WORDS && tap_writes == TAP_WORDS)
      block_finished();
  endfunction

  function automatic void block_finished();
    int block;
    int lag;
    block = pending_block.pop_front();
    lag = last_write - pending_done.pop_front();
    blocks_estimated++;
    if (lag > worst_lag) begin
      worst_lag = lag;
      worst_block = block;
    end
    if (lag > write_bound)
      fail($sformatf("block %0d: last estimator write %0d cycles after the writer completed it, bound %0d", block, lag, write_bound));
    if (block_first(block) && (lag_reads != 0 || tap_reads != 0))
      fail($sformatf("block %0d starts an estimate but read %0d lag and %0d tap words", block, lag_reads, tap_reads));
    if (!block_first(block) && (lag_reads != LAG_WORDS || tap_reads != TAP_WORDS))
      fail($sformatf("block %0d read %0d lag and %0d tap words, expected %0d and %0d", block, lag_reads, tap_reads, LAG_WORDS, TAP_WORDS));
    $display("[monitor] sums of block %0d written %0d cycles after the writer completed it", block, lag);
    if (block_last(block)) begin
      done_due = cycle + DONE_DELAY;
      done_block0 = block == 0;
    end
    lag_writes = 0;
    tap_writes = 0;
    lag_reads = 0;
    tap_reads = 0;
    lag_seen = '0;
    tap_seen = '0;
  endfunction

  // Solves: from est_done to the rise of sol_ready
  bit solve_active = 0;
  bit solve_ready_low;
  int solve_start;
  int solve_expected;
  bit solve_block0;
  int solve_reads;
  int solve_tap_reads;
  int solve_channel_writes;
  bit [63:0] channel_seen;
  int solve_sweeps;
  int pattern_index;
  int solve_count = 0;
  int solve_begin [MAX_SOLVES];
  int solve_end [MAX_SOLVES];
  int solve_swept [MAX_SOLVES];
  bit solve_first [MAX_SOLVES];
  bit solve_ok [MAX_SOLVES];
  int stop_in_solve = 0;
  int reset_in_solve = 0;
  int stop_in_taps = 0;
  int reset_in_taps = 0;
  int overrun_in_solve = 0;
  int sweep_wait_from = -1;
  logic stop_before = 1'b1;

  // Lag word of L(s, r, m) and the read order of one sweep
  function automatic int lag_word(input int s, input int r, input int m);
    if (m > 0)
      return 16 * m + 4 * s + r;
    if (m < 0)
      return 16 * (-m) + 4 * r + s;
    return s <= r ? 4 * s + r : 4 * r + s;
  endfunction

  int sweep_order [SWEEP_READS];

  initial begin
    int n;
    n = 0;
    for (int s = 0; s < 4; s++)
      for (int o0 = 0; o0 < 16; o0 += 2)
        for (int k = 1; k <= 4; k++)
          for (int m = -o0 - 1; m <= 15 - o0; m++) begin
            sweep_order[n] = lag_word(s, (s + k) % 4, m);
            n++;
          end
  end

  function automatic void solve_finished();
    int duration;
    int bound;
    string kind;
    string result;
    kind = "slot";
    if (solve_block0)
      kind = "block-0";
    result = "rejected";
    if (sol_ok)
      result = "loadable";
    duration = cycle - solve_start;
    bound = sweep_bound * solve_expected + SOLVE_EXTRA;
    if (solve_block0 && bound > BLOCK_CYCLES)
      bound = BLOCK_CYCLES;
    $display("[monitor] %s solve: %0d sweeps of %0d planned, %0d lag and %0d tap reads, %0d channel-file writes, ended %0d cycles after est_done (bound %0d), %s",
               kind, solve_sweeps, solve_expected, solve_reads, solve_tap_reads, solve_channel_writes, duration, bound, result);
    if (duration > bound)
      fail($sformatf("solve ended %0d cycles after est_done, bound %0d", duration, bound));
    if (solve_sweeps != solve_expected)
      fail($sformatf("solve ran %0d sweeps, expected %0d", solve_sweeps, solve_expected));
    if (solve_reads < SWEEP_READS * solve_expected || solve_reads > (SWEEP_READS + 64) * solve_expected + 16)
      fail($sformatf("solve read %0d lag words for %0d sweeps", solve_reads, solve_expected));
    if (sol_ok ? (solve_channel_writes != 64 || channel_seen != '1) : solve_channel_writes != 0)
      fail($sformatf("%s solve wrote %0d channel-file words", result, solve_channel_writes));
    if (solve_count < MAX_SOLVES) begin
      solve_begin[solve_count] = solve_start;
      solve_end[solve_count] = cycle;
      solve_swept[solve_count] = solve_sweeps;
      solve_first[solve_count] = solve_block0;
      solve_ok[solve_count] = sol_ok;
    end
    solve_count++;
    solve_active = 0;
    sweep_wait_from = cycle;
  endfunction

  // Decision memory: the contents as written at the macro pins
  logic [31:0] dec_shadow [256];
  bit [255:0]  dec_valid = '0;
  logic [47:0] est_shadow [256];
  bit [255:0]  est_valid = '0;

  // Reads in flight, two cycles deep: the code-sum register, the shared tap register
  // (load, solver and estimator) and the two estimate memory registers
  bit          dr_pipe [2];
  logic [31:0] dr_expect [2];
  bit          tap_pipe [2];
  logic [31:0] tap_expect [2];
  string       tap_client [2];
  bit          em_pipe [2];
  logic [47:0] em_expect [2];
  bit          sm_pipe [2];
  logic [47:0] sm_expect [2];

  // Meetings on the decision memory, counted by pair of requests in one cycle
  int meet_dr_dm = 0;
  int meet_dr_sd = 0;
  int meet_dm_sd = 0;
  int meet_dr_et = 0;
  int meet_dm_et = 0;
  int meet_sd_et = 0;
  int meet_dr_sl = 0;
  int meet_sl_dm = 0;
  int meet_sl_sd = 0;
  int meet_sl_et = 0;
  int held_dm = 0;
  int held_sd = 0;
  int held_et = 0;
  int longest_dm = 0;
  int longest_sd = 0;
  int longest_et = 0;
  int load_run = 0;
  int loads_read = 0;

  // Requests not granted, to check that they are held unchanged
  bit          dm_waiting = 0;
  logic [5:0]  dm_wait_addr;
  logic [11:0] dm_wait_data;
  int          dm_wait_cycles = 0;
  bit          sd_waiting = 0;
  logic        sd_wait_we;
  logic [7:0]  sd_wait_addr;
  logic [23:0] sd_wait_data;
  int          sd_wait_cycles = 0;
  bit          et_waiting = 0;
  logic        et_wait_we;
  logic [7:0]  et_wait_addr;
  logic [23:0] et_wait_data;
  int          et_wait_cycles = 0;
  bit          em_waiting = 0;
  logic        em_wait_we;
  logic [7:0]  em_wait_addr;
  logic [47:0] em_wait_data;

  // Tap read-modify-write in progress: a tap read granted whose write has not come
  int taps_open = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      solve_active <= 0;
      dm_waiting <= 0;
      sd_waiting <= 0;
      et_waiting <= 0;
      em_waiting <= 0;
      dr_pipe <= '{0, 0};
      tap_pipe <= '{0, 0};
      em_pipe <= '{0, 0};
      sm_pipe <= '{0, 0};
      taps_open <= 0;
      stop_before <= 1'b1;
      clear_estimates();
    end else begin
      monitor_cycle();
    end
  end

  // Core reset asserted while a solve or a tap read-modify-write runs
  always @(negedge rst_n) begin
    if (solve_active)
      reset_in_solve++;
    if (taps_open > 0 || et_req)
      reset_in_taps++;
  end

  task automatic monitor_cycle();

    // Read data two cycles after the access
    if (dr_pipe[1] && dr_data !== dr_expect[1][11:0])
      fail($sformatf("regenerator read %03h, last written %03h", dr_data, dr_expect[1][11:0]));
    if (tap_pipe[1] && (sd_rdata !== tap_expect[1][23:0] || et_rdata !== tap_expect[1][23:0]))
      fail($sformatf("%s read %06h (estimator port %06h), last written %06h", tap_client[1], sd_rdata, et_rdata, tap_expect[1][23:0]));
    if (em_pipe[1] && em_rdata !== em_expect[1])
      fail($sformatf("estimator lag read %012h, last written %012h", em_rdata, em_expect[1]));
    if (sm_pipe[1] && sm_rdata !== sm_expect[1])
      fail($sformatf("solver lag read %012h, last written %012h", sm_rdata, sm_expect[1]));
    dr_pipe[1] = dr_pipe[0];
    dr_expect[1] = dr_expect[0];
    tap_pipe[1] = tap_pipe[0];
    tap_expect[1] = tap_expect[0];
    tap_client[1] = tap_client[0];
    em_pipe[1] = em_pipe[0];
    em_expect[1] = em_expect[0];
    sm_pipe[1] = sm_pipe[0];
    sm_expect[1] = sm_expect[0];
    dr_pipe[0] = 0;
    tap_pipe[0] = 0;
    em_pipe[0] = 0;
    sm_pipe[0] = 0;

    // Decision memory priority: regenerator read, load read, despreader write, solver, estimator
    if ($isunknown({dr_req, sl_req, sl_gnt, dm_we, dm_gnt, sd_req, sd_gnt, et_req, et_gnt}))
      fail("decision memory request or grant unknown");
    if (int'(dr_req) + int'(sl_gnt) + int'(dm_gnt) + int'(sd_gnt) + int'(et_gnt) > 1)
      fail("two decision memory accesses granted in one cycle");
    if (sl_gnt !== (sl_req && !dr_req))
      fail($sformatf("load read grant %b with request %b and regenerator read %b", sl_gnt, sl_req, dr_req));
    if (dm_gnt !== (dm_we && !dr_req && !sl_req))
      fail($sformatf("despreader grant %b with write %b, regenerator read %b and load read %b", dm_gnt, dm_we, dr_req, sl_req));
    if (sd_gnt !== (sd_req && !dr_req && !sl_req && !dm_we))
      fail("solver tap access grant against the priority");
    if (et_gnt !== (et_req && !dr_req && !sl_req && !dm_we && !sd_req))
      fail("estimator tap access grant against the priority");

    // The chip pipeline stalls for a load, so no regenerator read meets a load read,
    // and the solver and the estimator never use the taps together
    if (dr_req && sl_req)
      fail("regenerator read in a load read's cycle");
    if (sd_req && et_req)
      fail("solver tap access and estimator tap access requested in one cycle");

    if (dr_req && dm_we)
      meet_dr_dm++;
    if (dr_req && sd_req)
      meet_dr_sd++;
    if (dm_we && sd_req)
      meet_dm_sd++;
    if (dr_req && et_req)
      meet_dr_et++;
    if (dm_we && et_req)
      meet_dm_et++;
    if (sd_req && et_req)
      meet_sd_et++;
    if (dr_req && sl_req)
      meet_dr_sl++;
    if (sl_req && dm_we)
      meet_sl_dm++;
    if (sl_req && sd_req)
      meet_sl_sd++;
    if (sl_req && et_req)
      meet_sl_et++;

    // A start or stop returns the units to idle and may drop a waiting request
    if (start || stop) begin
      dm_waiting = 0;
      sd_waiting = 0;
      et_waiting = 0;
      em_waiting = 0;
    end
    if (dm_waiting && (!dm_we || dm_addr !== dm_wait_addr || dm_wdata !== dm_wait_data))
      fail($sformatf("despreader write to %0d changed while waiting (write %b, now %0d data %03h, was %03h)",
                     dm_wait_addr, dm_we, dm_addr, dm_wdata, dm_wait_data));
    if (sd_waiting && (!sd_req || sd_we !== sd_wait_we || sd_addr !== sd_wait_addr || (sd_we && sd_wdata !== sd_wait_data)))
      fail("solver tap access withdrawn or changed while waiting");
    if (et_waiting && (!et_req || et_we !== et_wait_we || et_addr !== et_wait_addr || (et_we && et_wdata !== et_wait_data)))
      fail("estimator tap access withdrawn or changed while waiting");
    dm_waiting = dm_we && !dm_gnt;
    dm_wait_addr = dm_addr;
    dm_wait_data = dm_wdata;
    dm_wait_cycles = dm_waiting ? dm_wait_cycles + 1 : 0;
    held_dm += int'(dm_waiting);
    sd_waiting = sd_req && !sd_gnt;
    sd_wait_we = sd_we;
    sd_wait_addr = sd_addr;
    sd_wait_data = sd_wdata;
    sd_wait_cycles = sd_waiting ? sd_wait_cycles + 1 : 0;
    held_sd += int'(sd_waiting);
    et_waiting = et_req && !et_gnt;
    et_wait_we = et_we;
    et_wait_addr = et_addr;
    et_wait_data = et_wdata;
    et_wait_cycles = et_waiting ? et_wait_cycles + 1 : 0;
    held_et += int'(et_waiting);
    if (dm_wait_cycles > longest_dm)
      longest_dm = dm_wait_cycles;
    if (sd_wait_cycles > longest_sd)
      longest_sd = sd_wait_cycles;
    if (et_wait_cycles > longest_et)
      longest_et = et_wait_cycles;
    if (dm_wait_cycles == WAIT_LIMIT || sd_wait_cycles == WAIT_LIMIT || et_wait_cycles == WAIT_LIMIT)
      fail($sformatf("a decision memory request waited %0d cycles", WAIT_LIMIT));

    // A load reads the 64 channel-file words in 64 consecutive cycles, in index order
    if (sl_req) begin
      if (sl_addr != 6'(load_run))
        fail($sformatf("load read %0d of its run is channel-file word %0d", load_run, sl_addr));
      load_run++;
    end else if (load_run != 0) begin
      if (load_run != 64)
        fail($sformatf("a load read %0d channel-file words in a run", load_run));
      loads_read++;
      load_run = 0;
    end

    // The granted access at the macro pins, and the shadow of what was written
    if (dr_req) begin
      if (!(dec_enable && !dec_write && dec_addr == {2'b00, dr_addr}))
        fail("regenerator read not at the decision memory pins");
      dr_pipe[0] = dec_valid[{2'b00, dr_addr}];
      dr_expect[0] = dec_shadow[{2'b00, dr_addr}];
    end else if (sl_gnt) begin
      if (!(dec_enable && !dec_write && dec_addr == {2'b01, sl_addr}))
        fail("load read not at the decision memory pins");
      tap_client[0] = "load";
      tap_pipe[0] = dec_valid[{2'b01, sl_addr}];
      tap_expect[0] = dec_shadow[{2'b01, sl_addr}];
      if (!dec_valid[{2'b01, sl_addr}])
        fail($sformatf("load reads channel file word %0d, never written", sl_addr));
    end else if (dm_gnt) begin
      if (!(dec_enable && dec_write && dec_addr == {2'b00, dm_addr} && dec_wdata == {20'd0, dm_wdata}))
        fail($sformatf("granted despreader write %0d %03h not at the pins (%b %b %0d %08h)", dm_addr, dm_wdata, dec_enable,
                       dec_write, dec_addr, dec_wdata));
    end else if (sd_gnt) begin
      if (!(dec_enable && dec_write == sd_we && dec_addr == sd_addr && (!sd_we || dec_wdata == {8'd0, sd_wdata})))
        fail("solver tap access not at the decision memory pins");
      if (!sd_we) begin
        tap_client[0] = "solver tap";
        tap_pipe[0] = dec_valid[sd_addr];
        tap_expect[0] = dec_shadow[sd_addr];
      end
    end else if (et_gnt) begin
      if (!(dec_enable && dec_write == et_we && dec_addr == et_addr && (!et_we || dec_wdata == {8'd0, et_wdata})))
        fail("estimator tap access not at the decision memory pins");
      if (!et_we) begin
        tap_client[0] = "estimator tap";
        tap_pipe[0] = dec_valid[et_addr];
        tap_expect[0] = dec_shadow[et_addr];
      end
    end else if (dec_enable) begin
      fail("decision memory accessed with no grant");
    end
    if (dec_enable && dec_write && !$isunknown(dec_addr)) begin
      dec_shadow[dec_addr] = dec_wdata;
      dec_valid[dec_addr] = 1;
    end

    // Estimate memory: the solver first, the estimator only when the solver is idle
    if ($isunknown({sm_req, em_req, em_gnt}))
      fail("estimate memory request or grant unknown");
    if (em_gnt !== (em_req && !sm_req))
      fail($sformatf("estimator grant %b with request %b and solver read %b", em_gnt, em_req, sm_req));
    if (em_waiting && (!em_req || em_we !== em_wait_we || em_addr !== em_wait_addr || (em_we && em_wdata !== em_wait_data)))
      fail("estimator lag access withdrawn or changed while waiting");
    em_waiting = em_req && !em_gnt;
    em_wait_we = em_we;
    em_wait_addr = em_addr;
    em_wait_data = em_wdata;
    if (sm_req) begin
      if (!(est_enable && !est_write && est_addr == sm_addr))
        fail("solver lag read not at the estimate memory pins");
      sm_pipe[0] = est_valid[sm_addr];
      sm_expect[0] = est_shadow[sm_addr];
    end else if (em_gnt) begin
      if (!(est_enable && est_write == em_we && est_addr == em_addr && (!em_we || est_wdata == em_wdata)))
        fail("estimator lag access not at the estimate memory pins");
      if (!em_we) begin
          em_pipe[0] = est_valid[em_addr];
        em_expect[0] = est_shadow[em_addr];
      end
    end else if (est_enable) begin
      fail("estimate memory accessed with no grant");
    end
    if (est_enable && est_write && !$isunknown(est_addr)) begin
      est_shadow[est_addr] = est_wdata;
      est_valid[est_addr] = 1;
    end

    // Blocks and estimator writes
    if (start || stop) begin
      if (start)
        clear_estimates();
    end
    if (fill_chip[7:0] == 8'd0 || fill_chip[7:0] == 8'd249)
      if (!fill_cycle.exists(int'(fill_chip)))
        fill_cycle[int'(fill_chip)] = cycle;
    if (blk_done) begin
      if (block_swept(block_count)) begin
        pending_block.push_back(block_count);
        pending_done.push_back(cycle);
      end
      block_count++;
    end
    if (em_gnt && em_we)
      estimator_write(1, em_addr, em_wdata);
    if (em_gnt && !em_we)
      lag_reads++;
    if (et_gnt && et_we) begin
      estimator_write(0, et_addr, {24'd0, et_wdata});
      if (taps_open > 0)
        taps_open--;
    end
    if (et_gnt && !et_we) begin
      tap_reads++;
      taps_open++;
    end

    if (est_done) begin
      if (done_due < 0)
        fail("est_done with no estimate completed");
      else if (est_block0 !== done_block0)
        fail($sformatf("est_block0 is %b with est_done, expected %b", est_block0, done_block0));
      done_due = -1;
    end
    if (done_due >= 0 && cycle > done_due) begin
      fail("no est_done within 64 cycles of an estimate's last write");
      done_due = -1;
    end

    // Solves
    if (est_rd_req && sweep_wait_from >= 0) begin
      $display("[monitor] the estimator's next sweep began %0d cycles after the solve ended", cycle - sweep_wait_from);
      sweep_wait_from = -1;
    end
    if (start || stop)
      sweep_wait_from = -1;
    if (solve_active) begin
      if (est_rd_req || em_req || et_req)
        fail($sformatf("estimator active while a solve reads the estimate (chip buffer %b, lag %b, tap %b)", est_rd_req, em_req, et_req));
      if (stop && !stop_before)
        stop_in_solve++;
      if (!sol_ready)
        solve_ready_low = 1;
      // A sweep counts once its 2,176 reads have come in the specification's order;
      // other reads in between (such as a word read again) are let through
      if (sm_req) begin
        solve_reads++;
        if (sm_addr == 8'(sweep_order[pattern_index])) begin
          pattern_index++;
          if (pattern_index == SWEEP_READS) begin
            solve_sweeps++;
            pattern_index = 0;
          end
        end
      end
      if (sd_gnt && !sd_we)
        solve_tap_reads++;
      if (sd_gnt && sd_we) begin
        solve_channel_writes++;
        if (sd_addr[7:6] != 2'b01 || channel_seen[sd_addr[5:0]])
          fail($sformatf("solver writes address %0d, not a channel-file word or twice", sd_addr));
        channel_seen[sd_addr[5:0]] = 1;
      end
      if (sol_ready && solve_ready_low)
        solve_finished();
      else if (cycle - solve_start > sweep_bound * MAX_SWEEPS + SOLVE_EXTRA + 1000) begin
        fail("solve never ended");
        solve_active = 0;
      end
    end else begin
      if (sm_req || sd_req)
        fail($sformatf("solver uses the estimate or the channel file outside a solve (lag %b, tap %b)", sm_req, sd_req));
    end
    if (est_done && !start && !stop) begin
      if (solve_active)
        fail("est_done while a solve runs");
      solve_active = 1;
      solve_ready_low = !sol_ready;
      solve_start = cycle;
      solve_block0 = est_block0;
      solve_expected = est_block0 ? FIRST_SWEEPS : (slot_sweeps == 0 ? 1 : (slot_sweeps > MAX_SWEEPS ? MAX_SWEEPS : slot_sweeps));
      solve_reads = 0;
      solve_tap_reads = 0;
      solve_channel_writes = 0;
      channel_seen = '0;
      solve_sweeps = 0;
      pattern_index = 0;
    end
    if ((start || stop) && solve_active)
      solve_active = 0;
    if (stop && !stop_before && (taps_open > 0 || et_req))
      stop_in_taps++;
    stop_before = stop;
    if (stop)
      taps_open = 0;
    if (st_overrun && solve_active)
      overrun_in_solve++;
  endtask

  function automatic void report();
    $display("[monitor] decision memory meetings: regenerator/despreader %0d, regenerator/solver %0d, despreader/solver %0d, regenerator/estimator %0d, despreader/estimator %0d, solver/estimator %0d",
             meet_dr_dm, meet_dr_sd, meet_dm_sd, meet_dr_et, meet_dm_et, meet_sd_et);
    $display("[monitor] load reads: %0d loads of 64 words; meetings with the regenerator %0d, despreader %0d, solver %0d, estimator %0d",
             loads_read, meet_dr_sl, meet_sl_dm, meet_sl_sd, meet_sl_et);
    $display("[monitor] requests held: despreader %0d, solver %0d, estimator %0d cycles; longest waits %0d, %0d and %0d cycles",
             held_dm, held_sd, held_et, longest_dm, longest_sd, longest_et);
    $display("[monitor] %0d blocks estimated, worst last write %0d cycles after the writer (block %0d), bound %0d", blocks_estimated,
             worst_lag, worst_block, write_bound);
    $display("FIGURE meet_dr_dm %0d", meet_dr_dm);
    $display("FIGURE meet_dr_sd %0d", meet_dr_sd);
    $display("FIGURE meet_dm_sd %0d", meet_dm_sd);
    $display("FIGURE meet_dr_et %0d", meet_dr_et);
    $display("FIGURE meet_dm_et %0d", meet_dm_et);
    $display("FIGURE meet_sl_dm %0d", meet_sl_dm);
    if (worst_lag >= 0)
      $display("FIGURE est_write_cycles %0d", worst_lag);
  endfunction

endmodule
