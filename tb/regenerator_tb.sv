// Regenerator unit bench

`timescale 1ns/1ps

module regenerator_tb;

  localparam int STEP = 32;
  localparam int BROADCAST_PHASE = 18;
  localparam int STEPS = 20;
  localparam int LAST_OFFSET = 48;
  localparam int LOAD_EVERY = 12;
  localparam int STALL_PERMILLE = 40;

  real core_period = 7.233;
  int unsigned seed = 1;
  int unsigned prng_state;
  int errors = 0;
  longint cycle = 0;

  // Errors by the offset of the last flush before them
  int last_offset = -1;
  int errors_after [LAST_OFFSET + 1];

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // Regenerator controls, driven as the sequencer, the solver and the configuration would
  logic         scan_en = 1'b0;
  logic         start = 1'b0;
  logic         stall = 1'b0;
  logic         flush = 1'b0;
  logic         rg_prep = 1'b0;
  logic [5:0]   rg_addr = '0;
  logic         bcast_load = 1'b0;
  logic         bcast_pass = 1'b0;
  logic         ld_valid = 1'b0;
  logic [5:0]   ld_index = '0;
  logic [23:0]  ld_chan = '0;
  logic [59:0]  ld_gain = '0;
  logic [9:0]   cfg_amp = 10'd256;
  logic         dr_req;
  logic [5:0]   dr_addr;
  logic [11:0]  dr_data = '0;
  logic [159:0] rg_sub;
  logic [47:0]  rg_add;
  logic         rg_busy;

  ceq_regenerator dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Draw from a fixed generator, so that every simulator sees the same case
  function automatic int unsigned draw();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // Arithmetic of the specification
  function automatic longint rnd(longint v, int n);
    return (v + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(longint v, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (v > high)
      return high;
    if (v < low)
      return low;
    return v;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (last_offset >= 0)
      errors_after[last_offset]++;
    if (errors <= 10)
      $display("[regenerator] cycle %0d: error: %s", cycle, message);
  endfunction

  // Decision memory: code sums at K mod 64, read data two cycles after the request
  logic [11:0] memory [64];
  logic [11:0] read_data = '0;

  always @(posedge clk) begin
    if (dr_req === 1'b1)
      read_data <= memory[dr_addr];
    dr_data <= read_data;
  end

  // Channel file, gain and amplitude of the last load
  logic [23:0] channel [64];
  longint      gain_i = 0;
  longint      gain_q = 0;
  longint      amp = 0;
  longint      back_i = 0;
  longint      back_q = 0;

  // Code sums read since the last flush, newest last; older ones read as zero
  logic [11:0] window [16];

  // Expected results of each prep since the last flush, by pass-2 chip
  typedef struct packed {
    logic [15:0]       chip;
    logic [7:0][19:0]  field;
    logic [47:0]       add;
  } result_t;

  result_t results [$];
  int preps = 0;
  int broadcasts_checked = 0;
  int writes_checked = 0;

  function automatic logic [11:0] draw_code();
    logic signed [5:0] code_i;
    logic signed [5:0] code_q;
    code_i = 6'(draw_range(-30, 30));
    code_q = 6'(draw_range(-30, 30));
    return {code_q, code_i};
  endfunction

  // r_s = sum over o of g[s][o] cs[j + 8 - o], sent as rnd(r_s Amp, 12), and u[j - 7] = rnd(cs[j - 7] AG, 2)
  function automatic result_t expected_result(input logic [15:0] chip);
    result_t result;
    longint sum_i;
    longint sum_q;
    longint tap_i;
    longint tap_q;
    longint code_i;
    longint code_q;
    longint value;
    result.chip = chip;
    for (int s = 0; s < 4; s++) begin
      sum_i = 0;
      sum_q = 0;
      for (int o = 0; o < 16; o++) begin
        tap_i = longint'($signed(channel[32 * (s / 2) + 2 * o + s % 2][11:0]));
        tap_q = longint'($signed(channel[32 * (s / 2) + 2 * o + s % 2][23:12]));
        code_i = longint'($signed(window[15 - o][5:0]));
        code_q = longint'($signed(window[15 - o][11:6]));
        sum_i += tap_i * code_i - tap_q * code_q;
        sum_q += tap_i * code_q + tap_q * code_i;
      end
      for (int part = 0; part < 2; part++) begin
        value = rnd((part == 0 ? sum_i : sum_q) * amp, 12);
        if (value != sat(value, 20))
          fail($sformatf("bench: sample %0d of chip %0d does not fit 20 bits", s, chip));
        result.field[2 * s + part] = 20'(value);
      end
    end
    code_i = longint'($signed(window[0][5:0]));
    code_q = longint'($signed(window[0][11:6]));
    result.add[23:0] = 24'(rnd(code_i * back_i - code_q * back_q, 2));
    result.add[47:24] = 24'(rnd(code_i * back_q + code_q * back_i, 2));
    return result;
  endfunction

  function automatic void clear_run();
    for (int i = 0; i < 16; i++)
      window[i] = '0;
    results.delete();
  endfunction

  // Pass-2 broadcast in progress and the add-back due after it
  logic [15:0] bcast_chip = '0;
  logic [47:0] expected_add = '0;
  bit add_due = 0;

  // Hold the inputs through random stall cycles, then let one cycle advance
  task automatic advance_cycle(input bit stalls);
    while (stalls && draw() % 1000 < STALL_PERMILLE) begin
      stall = 1'b1;
      @(negedge clk);
    end
    stall = 1'b0;

    // The broadcast register takes rg_sub at the edge that ends this cycle, and rg_add follows it
    if (bcast_load && bcast_pass)
      check_broadcast();
    @(negedge clk);
    if (add_due) begin
      add_due = 0;
      if (rg_add !== expected_add)
        fail($sformatf("chip %0d: rg_add is %012h, expected %012h", bcast_chip, rg_add, expected_add));
    end
  endtask

  task automatic check_broadcast();
    int found;
    found = -1;
    foreach (results[n])
      if (results[n].chip == bcast_chip)
        found = n;
    if (found < 0) begin
      fail($sformatf("bench: pass-2 broadcast of chip %0d without a prep", bcast_chip));
      return;
    end
    broadcasts_checked++;
    for (int f = 0; f < 8; f++)
      if (rg_sub[20 * f +: 20] !== results[found].field[f])
        fail($sformatf("chip %0d: rg_sub sample %0d %s is %0d, expected %0d", bcast_chip, f / 2, f % 2 == 1 ? "Q" : "I",
                       $signed(rg_sub[20 * f +: 20]), $signed(results[found].field[f])));
    expected_add = results[found].add;
    add_due = 1;
  endtask

  // Every new value of a result field belongs to a prep of the current run
  logic [159:0] last_sub = '0;
  bit watching = 0;

  always @(negedge clk) begin
    bit known;
    if (watching) begin
      for (int f = 0; f < 8; f++) begin
        if (rg_sub[20 * f +: 20] !== last_sub[20 * f +: 20]) begin
          writes_checked++;
          known = 0;
          foreach (results[n])
            if (results[n].field[f] === rg_sub[20 * f +: 20])
              known = 1;
          if (!known)
            fail($sformatf("rg_sub sample %0d %s took %0d, the result of no prep since the last flush", f / 2,
                           f % 2 == 1 ? "Q" : "I", $signed(rg_sub[20 * f +: 20])));
        end
      end
    end
    last_sub = rg_sub;
  end

  // Load 64 channel words with the gain while the chip pipeline stalls, then move cfg_amp on
  task automatic load_channel();
    longint scale;
    stall = 1'b1;
    scale = 64'sd1 <<< draw_range(8, 24);
    gain_i = longint'(draw_range(-1000000, 1000000)) * scale / 1000000;
    gain_q = longint'(draw_range(-1000000, 1000000)) * scale / 1000000;
    amp = longint'(draw_range(0, 1023));
    back_i = sat(rnd(amp * gain_i, 10), 20);
    back_q = sat(rnd(amp * gain_q, 10), 20);
    cfg_amp = 10'(amp);
    ld_gain = {30'(gain_q), 30'(gain_i)};
    repeat (2)
      @(negedge clk);
    for (int i = 0; i < 64; i++) begin
      channel[i] = {12'(draw_range(-2048, 2047)), 12'(draw_range(-2048, 2047))};
      ld_valid = 1'b1;
      ld_index = 6'(i);
      ld_chan = channel[i];
      @(negedge clk);
    end
    ld_valid = 1'b0;
    repeat (2)
      @(negedge clk);
    cfg_amp = 10'(draw());
    ld_gain = 60'(draw());
    stall = 1'b0;
    $display("[regenerator] load: Amp %0d, G %0d %0d, AG %0d %0d", amp, gain_i, gain_q, back_i, back_q);
  endtask

  // Steps of one run: a prep at phase 0 for the next step's pass-2 chip, and the
  // pass-2 broadcast at phase 18 of the chip that the step before prepared. The
  // flush comes offset advancing cycles after the last prep.
  task automatic run_episode(input int first_chip, input int offset);
    int flush_time;
    int step;
    int phase;
    logic [15:0] chip;
    flush_time = STEP * (STEPS - 1) + offset;
    for (int t = 0; t <= flush_time; t++) begin
      step = t / STEP;
      phase = t % STEP;
      rg_prep = step < STEPS && phase == 0;
      bcast_load = step >= 1 && phase == BROADCAST_PHASE;
      bcast_pass = bcast_load;
      flush = t == flush_time;
      if (rg_prep) begin
        chip = 16'(first_chip + step + 1);
        memory[6'(chip + 16'd8)] = draw_code();
        rg_addr = 6'(chip + 16'd8);
      end
      if (bcast_load)
        bcast_chip = 16'(first_chip + step);

      // The flush cycle takes no stall draw, so that the offset stays exact
      if (flush) begin
        stall = 1'(draw() % 2);
        @(negedge clk);
        stall = 1'b0;
      end else begin
        advance_cycle(1);
      end

      // Note each prep as the regenerator takes it
      if (rg_prep && !flush) begin
        for (int i = 0; i < 15; i++)
          window[i] = window[i + 1];
        window[15] = memory[6'(chip + 16'd8)];
        results.push_back(expected_result(chip));
        preps++;
      end
    end
    rg_prep = 1'b0;
    bcast_load = 1'b0;
    flush = 1'b0;
    clear_run();
  endtask

  // Idle after a flush: no prep runs, and none of the cut one's results may follow. The
  // sequencer prepares nothing for 63 chip steps after a flush, but the next run here may
  // start a cycle later, so that a convolution cut anywhere is followed at once by one that
  // must read the channel file from word 0.
  task automatic idle_after_flush(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #1;
      if (rg_busy !== 1'b0)
        fail($sformatf("rg_busy is %b after a flush with no prep", rg_busy));
    end
  endtask

  // Before the first load every word of the channel file must read zero, so
  // each head word of a convolution is checked. Amp is still zero then and
  // hides the file from rg_sub, so the check looks at the head registers.
  task automatic check_reset_file();
    int heads;
    heads = 0;
    rg_prep = 1'b1;
    rg_addr = 6'd0;
    @(negedge clk);
    rg_prep = 1'b0;
    repeat (48) begin
      @(negedge clk);
      if (dut.code_valid === 1'b1) begin
        heads++;
        if (dut.head[0] !== 24'd0 || dut.head[1] !== 24'd0)
          fail($sformatf("head words %06h %06h before the first load, expected zero", dut.head[0], dut.head[1]));
      end
    end
    if (heads != 32)
      fail($sformatf("bench: %0d head words seen in a convolution, expected 32", heads));
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    @(negedge clk);
    $display("[regenerator] reset channel file: %0d head words checked", heads);
  endtask

  initial begin
    int first_chip;
    void'($value$plusargs("seed=%d", seed));
    prng_state = seed * 32'h9e3779b9 + 32'h1234567;
    if (prng_state == 0)
      prng_state = 1;
    $display("[regenerator] seed %0d, %0d steps a run, flush 0 to %0d cycles after the last prep", seed, STEPS, LAST_OFFSET);
    foreach (memory[i])
      memory[i] = draw_code();
    clear_run();

    // Reset with an edge, which the four-state simulator needs, then a start with its flush as the sequencer gives it
    rst_n = 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    @(negedge clk);
    check_reset_file();
    watching = 1;

    // Cut a run at every offset from its last prep, with a new channel file now and then
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      if (offset % LOAD_EVERY == 0)
        load_channel();
      first_chip = draw_range(0, 65535);
      run_episode(first_chip, offset);
      last_offset = offset;
      idle_after_flush(draw_range(1, 60));
      if (offset % 8 == 7)
        $display("[regenerator] flush offsets up to %0d: %0d preps, %0d broadcasts and %0d result writes checked, %0d errors",
                 offset, preps, broadcasts_checked, writes_checked, errors);
    end

    // One more run after the last flush, checked to its end
    run_episode(draw_range(0, 65535), STEP + BROADCAST_PHASE + 16);
    watching = 0;

    // Name the flushes that left an error behind
    foreach (errors_after[offset])
      if (errors_after[offset] > 0)
        $display("[regenerator] %0d errors after the flush at offset %0d", errors_after[offset], offset);
    $display("[regenerator] %0d preps, %0d broadcasts, %0d result writes checked in %0d cycles, %0d errors", preps,
             broadcasts_checked, writes_checked, cycle, errors);
    if (errors == 0 && broadcasts_checked > 0 && writes_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 200000) begin
      $display("[regenerator] watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
