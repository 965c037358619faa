// Ring and core crossing test

`timescale 1ns/1ps

module ring_cdc_tb;

  localparam real CORE_PERIOD = 7.233;
  localparam real RING_PERIOD = 33.333;
  localparam real RING_PHASE = 5.171;
  localparam int CHAIN_W = 39;
  localparam logic [35:0] CFG_DEFAULT = {10'd256, 4'd4, 8'd32, 13'd0, 1'b0};

  // Ways a synchronizer's first stage may resolve
  localparam int NORMAL = 0;
  localparam int RESET_LATE = 1;
  localparam int TOGGLE_LATE = 2;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [31:0] smp_data = '0;
  logic        chip_valid;
  logic [19:0] chip_data;
  logic        chip_ready = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  maringa_ceq dut (.*);

  int errors = 0;
  int trials = 0;
  int word_index = 0;
  int group_errors = 0;
  string group;

  // Configuration words that the core may hold at each core edge
  bit watching = 0;
  logic [35:0] allow_a;
  logic [35:0] allow_b;
  logic [35:0] allow_c;

  // Clocks placed from absolute times, the ring at an odd phase
  initial begin
    int half_periods;
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * CORE_PERIOD / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int half_periods;
    half_periods = 0;
    forever begin
      half_periods++;
      #(RING_PHASE + half_periods * RING_PERIOD / 2.0 - $realtime);
      clk_ring = ~clk_ring;
    end
  end

  function automatic logic [35:0] core_config();
    return {dut.cfg_amp, dut.cfg_sweeps, dut.cfg_load, dut.cfg_code, dut.cfg_run};
  endfunction

  function automatic string word_text(input logic [35:0] word);
    return $sformatf("%09h (run %0d N %0d L %0d S %0d Amp %0d)", word, word[0], word[13:1], word[21:14], word[25:22], word[35:26]);
  endfunction

  task automatic fail(input string message);
    errors++;
    group_errors++;
    $display("[ring_cdc] %0.3f ns: error: %s", $realtime, message);
  endtask

  // Give every trial its own word, with run set and every field away from
  // its reset value and from the neighbouring words
  function automatic logic [35:0] next_word();
    logic [35:0] word;
    word_index++;
    word[0] = 1'b1;
    word[13:1] = 13'(word_index * 37 + 5);
    word[21:14] = 8'(8'h40 + word_index);
    word[25:22] = 4'(5 + word_index % 8);
    word[35:26] = 10'(300 + word_index * 7);
    return word;
  endfunction

  // Check the core's configuration on every core edge
  always @(negedge clk_core) begin
    logic [35:0] word;
    if (watching) begin
      word = core_config();
      if ($isunknown(word)) begin
        fail($sformatf("core configuration is unknown (%b)", word));
      end else if (word !== allow_a && word !== allow_b && word !== allow_c) begin
        fail($sformatf("core configuration is %s", word_text(word)));
        allow_c = word;
      end
    end
  end

  task automatic allow(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    allow_a = a;
    allow_b = b;
    allow_c = c;
    watching = 1;
  endtask

  // Ring access, driven on the falling edge of clk_ring
  task automatic shift_word(input logic [35:0] word);
    logic [CHAIN_W-1:0] chain;
    chain = {3'b000, word};
    for (int i = 0; i < CHAIN_W; i++) begin
      @(negedge clk_ring);
      ring_in = chain[i];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
  endtask

  task automatic pulse_update();
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
  endtask

  task automatic wait_config(input logic [35:0] word, input int ring_cycles, input string what);
    repeat (ring_cycles * 5) begin
      if (core_config() === word)
        return;
      @(negedge clk_core);
    end
    if (core_config() !== word)
      fail($sformatf("%s: the core holds %s, expected %s", what, word_text(core_config()), word_text(word)));
  endtask

  // Write a word through the ring and wait until the core holds it
  task automatic write_word(input logic [35:0] word, input string what);
    allow(core_config(), word, word);
    shift_word(word);
    pulse_update();
    wait_config(word, 12, what);
    repeat (2)
      @(negedge clk_ring);
  endtask

  // Write so that the update toggle ends at the given level
  task automatic write_to_level(input logic [35:0] word, input logic level, input string what);
    write_word(word, what);
    if (dut.u_ring.update_toggle !== level)
      write_word(word, what);
  endtask

  // Hold a synchronizer's first stage at its old level over the next core edge
  task automatic hold_reset_stage();
    force dut.u_config.u_ring_rst_sync.meta = 1'b1;
    @(posedge clk_core);
    #0.05;
    release dut.u_config.u_ring_rst_sync.meta;
  endtask

  task automatic hold_toggle_stage(input logic level);
    if (level)
      force dut.u_config.u_update_sync.meta = 1'b1;
    else
      force dut.u_config.u_update_sync.meta = 1'b0;
    @(posedge clk_core);
    #0.05;
    release dut.u_config.u_update_sync.meta;
  endtask

  task automatic hold_core_reset_stage();
    force dut.u_rst_core.meta = 1'b0;
    @(posedge clk_core);
    #0.05;
    release dut.u_rst_core.meta;
  endtask

  task automatic hold_ring_reset_stage();
    force dut.u_rst_ring.meta = 1'b0;
    @(posedge clk_ring);
    #0.05;
    release dut.u_rst_ring.meta;
  endtask

  function automatic string resolution_text(input int resolution);
    case (resolution)
      RESET_LATE: return "ring reset late";
      TOGGLE_LATE: return "toggle late";
      default: return "normal";
    endcase
  endfunction

  // Ring reset pulse of four ring cycles, released clear of a ring edge
  task automatic ring_reset(input int resolution, input logic toggle_before);
    rst_ring_n = 1'b0;
    fork
      if (resolution == RESET_LATE)
        hold_reset_stage();
      if (resolution == TOGGLE_LATE)
        hold_toggle_stage(toggle_before);
    join
    repeat (4)
      @(negedge clk_ring);
    #5.3;
    rst_ring_n = 1'b1;
  endtask

  task automatic start_group(input string name);
    group = name;
    group_errors = 0;
    $display("[ring_cdc] %s", name);
  endtask

  task automatic end_group();
    $display("[ring_cdc] %s: %s", group, group_errors == 0 ? "pass" : "FAIL");
  endtask

  // (a) A ring reset while the core runs, with the toggle falling at the same
  // moment; the core must keep its word
  task automatic trial_reset_while_running(input int resolution, input real phase);
    logic [35:0] word;
    trials++;
    word = next_word();
    write_to_level(word, 1'b1, "setup");
    allow(word, word, word);
    repeat (3)
      @(negedge clk_ring);
    @(posedge clk_core);
    #(phase * CORE_PERIOD);
    ring_reset(resolution, 1'b1);
    repeat (12)
      @(negedge clk_ring);
    if (core_config() !== word)
      fail($sformatf("ring reset while running (%s): the core holds %s", resolution_text(resolution), word_text(core_config())));
    $display("[ring_cdc] reset while running, %s, %0.2f cycle after an edge: %s", resolution_text(resolution), phase,
             core_config() === word ? "kept" : "changed");
  endtask

  // (b) An update followed by a ring reset offset core edges after the toggle
  // change; the core must end on the old or the complete new word
  task automatic trial_update_then_reset(input int offset, input int resolution, input logic toggle_after, output bit took_new);
    logic [35:0] old_word;
    logic [35:0] new_word;
    logic [35:0] final_word;
    logic toggle_before;
    trials++;
    old_word = next_word();
    new_word = next_word();
    write_to_level(old_word, !toggle_after, "setup");
    shift_word(new_word);
    allow(old_word, new_word, new_word);
    @(negedge clk_ring);
    toggle_before = dut.u_ring.update_toggle;
    ring_update = 1'b1;
    @(posedge clk_ring);
    fork
      begin
        @(negedge clk_ring);
        ring_update = 1'b0;
      end
    join_none
    #0.001;
    if (dut.u_ring.update_toggle === toggle_before)
      fail("the update toggle did not change at the update edge");
    if (resolution == TOGGLE_LATE) begin
      fork
        hold_toggle_stage(toggle_before);
      join_none
    end
    repeat (offset)
      @(posedge clk_core);
    if (offset > 0)
      #0.05;
    ring_reset(resolution == RESET_LATE ? RESET_LATE : NORMAL, dut.u_ring.update_toggle);
    repeat (12)
      @(negedge clk_ring);
    final_word = core_config();
    took_new = final_word === new_word;
    if (final_word !== old_word && final_word !== new_word)
      fail($sformatf("offset %0d, %s: the core ends on %s", offset, resolution_text(resolution), word_text(final_word)));
    else if (offset >= 7 && !took_new)
      fail($sformatf("offset %0d, %s: an update seven core cycles before the ring reset was lost", offset, resolution_text(resolution)));
    $display("[ring_cdc] update, ring reset %0d core edges after the toggle change (toggle %0d), %s: %s", offset, toggle_after,
             resolution_text(resolution), took_new ? "new word" : final_word === old_word ? "old word" : "neither");
  endtask

  // (c) An update edge while rst_core_n is low: lead is the time from the
  // assertion to the update edge, lag from that edge to the release
  task automatic trial_update_in_core_reset(input real lead, input real lag, input bit late);
    logic [35:0] old_word;
    logic [35:0] word;
    trials++;
    old_word = core_config();
    word = next_word();
    shift_word(word);
    allow(old_word, CFG_DEFAULT, word);
    @(posedge clk_ring);
    fork
      begin
        #(1.5 * RING_PERIOD);
        ring_update = 1'b1;
        #(RING_PERIOD);
        ring_update = 1'b0;
      end
      begin
        #(2.0 * RING_PERIOD - lead);
        rst_core_n = 1'b0;
      end
      begin
        #(2.0 * RING_PERIOD + lag);
        rst_core_n = 1'b1;
        if (late)
          hold_core_reset_stage();
      end
    join
    wait_config(word, 40, $sformatf("update %0.1f ns after the core reset, released %0.1f ns later%s", lead, lag, late ? ", late" : ""));
    $display("[ring_cdc] update %0.1f ns into the core reset, release %0.1f ns after it%s: %s", lead, lag,
             late ? ", reset synchronizer late" : "", core_config() === word ? "taken" : "lost");
  endtask

  // (c) An update edge lead ns after rst_core_n rises, the reset having
  // lasted at least one ring cycle
  task automatic trial_update_after_core_reset(input real lead, input bit late);
    logic [35:0] old_word;
    logic [35:0] word;
    trials++;
    old_word = core_config();
    word = next_word();
    shift_word(word);
    allow(old_word, CFG_DEFAULT, word);
    @(posedge clk_ring);
    fork
      begin
        #(3.5 * RING_PERIOD);
        ring_update = 1'b1;
        #(RING_PERIOD);
        ring_update = 1'b0;
      end
      begin
        #3.0;
        rst_core_n = 1'b0;
      end
      begin
        #(4.0 * RING_PERIOD - lead);
        rst_core_n = 1'b1;
        if (late)
          hold_core_reset_stage();
      end
    join
    wait_config(word, 40, $sformatf("update %0.1f ns after the core reset ends%s", lead, late ? ", late" : ""));
    $display("[ring_cdc] update %0.1f ns after the core reset ends%s: %s", lead,
             late ? ", reset synchronizer late" : "", core_config() === word ? "taken" : "lost");
  endtask

  // (c) Two updates in one core reset: the pending update takes the shadow
  // as the second left it, and the first word never reaches the core
  task automatic trial_two_updates_in_core_reset(input bit late);
    logic [35:0] old_word;
    logic [35:0] first_word;
    logic [35:0] word;
    trials++;
    old_word = core_config();
    first_word = next_word();
    word = next_word();
    allow(old_word, CFG_DEFAULT, word);
    @(negedge clk_ring);
    #3.0;
    rst_core_n = 1'b0;
    shift_word(first_word);
    pulse_update();
    shift_word(word);
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(posedge clk_ring);
    #0.8;
    rst_core_n = 1'b1;
    if (late)
      hold_core_reset_stage();
    @(negedge clk_ring);
    ring_update = 1'b0;
    wait_config(word, 40, $sformatf("two updates in a core reset%s", late ? ", late" : ""));
    $display("[ring_cdc] two updates in a core reset%s: %s", late ? ", reset synchronizer late" : "",
             core_config() === word ? "second word taken" : "lost");
  endtask

  // (d) An update on ring edge n after rst_ring_n rises; the ring acts from
  // the third edge, or the fourth when its synchronizer resolves late
  task automatic trial_update_after_ring_reset(input int update_edge, input bit late);
    logic [35:0] word;
    bit taken;
    trials++;
    word = next_word();
    write_word(word, "setup");
    taken = update_edge >= (late ? 4 : 3);
    allow(word, taken ? CFG_DEFAULT : word, word);
    @(negedge clk_ring);
    #3.7;
    rst_ring_n = 1'b0;
    repeat (4)
      @(negedge clk_ring);
    #5.3;
    rst_ring_n = 1'b1;
    ring_update = update_edge == 1;
    fork
      if (late)
        hold_ring_reset_stage();
      begin
        for (int edge_index = 2; edge_index <= 7; edge_index++) begin
          @(negedge clk_ring);
          ring_update = edge_index == update_edge;
        end
      end
    join
    repeat (12)
      @(negedge clk_ring);
    if (core_config() !== (taken ? CFG_DEFAULT : word))
      fail($sformatf("update on ring edge %0d after the ring reset%s: the core holds %s", update_edge, late ? " (late)" : "",
                     word_text(core_config())));
    $display("[ring_cdc] update on ring edge %0d after the ring reset%s: %s", update_edge,
             late ? ", reset synchronizer late" : "", core_config() === CFG_DEFAULT ? "taken" : "ignored");
  endtask

  // Watchdog
  initial begin
    #(4_000_000.0);
    $display("[ring_cdc] error: time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bit took_new;
    int new_count;
    real leads [6];
    real lags [5];

    // Resets: ring first, then the core
    #(RING_PHASE + 2.0 * RING_PERIOD + 5.3);
    rst_ring_n = 1'b1;
    #(4.0 * CORE_PERIOD + 1.9);
    rst_core_n = 1'b1;
    repeat (6)
      @(negedge clk_ring);
    if (core_config() !== CFG_DEFAULT)
      fail($sformatf("configuration after reset is %s", word_text(core_config())));
    write_word(next_word(), "first write");

    start_group("a: ring reset while running, toggle falling with it");
    for (int i = 0; i < 6; i++) begin
      trial_reset_while_running(NORMAL, 0.1 + 0.15 * i);
      trial_reset_while_running(RESET_LATE, 0.1 + 0.15 * i);
      trial_reset_while_running(TOGGLE_LATE, 0.1 + 0.15 * i);
    end
    end_group();

    start_group("b: update, then a ring reset 0 to 8 core edges after the toggle change");
    for (int resolution = NORMAL; resolution <= TOGGLE_LATE; resolution++) begin
      for (int toggle_after = 0; toggle_after < 2; toggle_after++) begin
        new_count = 0;
        for (int offset = 0; offset <= 8; offset++) begin
          trial_update_then_reset(offset, resolution, 1'(toggle_after), took_new);
          new_count += took_new;
        end
        $display("[ring_cdc] %s, toggle %0d: new word kept in %0d of 9 offsets", resolution_text(resolution), toggle_after, new_count);
      end
    end
    end_group();

    start_group("c: updates during and just after a core reset");
    leads = '{0.5, 3.0, CORE_PERIOD + 0.5, 3.0 * CORE_PERIOD + 0.5, RING_PERIOD, 3.0 * RING_PERIOD};
    lags = '{0.5, CORE_PERIOD + 0.5, 3.0 * CORE_PERIOD + 0.5, RING_PERIOD + 0.5, 10.0 * RING_PERIOD};
    for (int late = 0; late < 2; late++) begin
      foreach (lags[j]) begin
        trial_update_in_core_reset(0.5, lags[j], 1'(late));
        trial_update_in_core_reset(2.0 * RING_PERIOD - 3.0, lags[j], 1'(late));
      end
      for (int cycles = 0; cycles <= 8; cycles++)
        trial_update_after_core_reset(cycles * CORE_PERIOD + 0.5, 1'(late));
      foreach (leads[j])
        trial_update_after_core_reset(leads[j], 1'(late));
      trial_two_updates_in_core_reset(1'(late));
    end
    end_group();

    start_group("d: updates on the first ring edges after a ring reset");
    for (int update_edge = 1; update_edge <= 4; update_edge++)
      trial_update_after_ring_reset(update_edge, 1'b0);
    for (int update_edge = 3; update_edge <= 4; update_edge++)
      trial_update_after_ring_reset(update_edge, 1'b1);
    end_group();

    watching = 0;
    $display("[ring_cdc] %0d trials, %0d errors", trials, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
