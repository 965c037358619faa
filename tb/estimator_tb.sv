// Estimator unit testbench

`timescale 1ns/1ps

module estimator_tb;

  localparam real PERIOD = 7.233;
  localparam int BLOCK_CYCLES = 9216;
  localparam int CHIP_CYCLES = 36;
  localparam int BOUND = 8192;
  localparam int LAST_BLOCK = 16;
  localparam int SEQ_LEN = 262143;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic        stop = 1'b0;
  logic        blk_done = 1'b0;
  logic [35:0] code_state [0:3];
  logic        est_rd_req;
  logic        est_rd_bank;
  logic [7:0]  est_rd_addr;
  logic        est_rd_gnt;
  logic [31:0] est_rd_data_a0 = '0;
  logic [31:0] est_rd_data_a1 = '0;
  logic        em_req;
  logic        em_we;
  logic [7:0]  em_addr;
  logic [47:0] em_wdata;
  logic        em_gnt;
  logic [47:0] em_rdata = '0;
  logic        et_req;
  logic        et_we;
  logic [7:0]  et_addr;
  logic [23:0] et_wdata;
  logic        et_gnt;
  logic [23:0] et_rdata = '0;
  logic        est_done;
  logic        est_block0;

  ceq_estimator dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[estimator] cycle %0d: error: %s", cycle, message);
    end
  endtask

  // Generate the test's own random numbers, one generator for each process, so that every
  // simulator sees the same stimulus whatever order it runs the processes in
  int unsigned data_state = 1;
  int unsigned read_state = 2;
  int unsigned em_state = 3;
  int unsigned et_state = 4;

  function automatic int unsigned step_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned next_random();
    return step_random(data_state);
  endfunction

  // Build the code sequences from the recurrences of TS 25.213 section 5.2.2
  bit x_seq [0:SEQ_LEN-1];
  bit y_seq [0:SEQ_LEN-1];
  int code_number;

  task automatic build_sequences();
    for (int i = 0; i < 18; i++) begin
      x_seq[i] = (i == 0);
      y_seq[i] = 1'b1;
    end
    for (int i = 0; i + 18 < SEQ_LEN; i++) begin
      x_seq[i + 18] = x_seq[i + 7] ^ x_seq[i];
      y_seq[i + 18] = y_seq[i + 10] ^ y_seq[i + 7] ^ y_seq[i + 5] ^ y_seq[i];
    end
  endtask

  // Give the unit pilot q(f) = (1 + j) S(f) / 2 as I and Q
  task automatic pilot(input int frame_chip, output int q_i, output int q_q);
    int z_i;
    int z_q;
    z_i = (x_seq[(frame_chip + code_number) % SEQ_LEN] ^ y_seq[frame_chip]) ? -1 : 1;
    z_q = (x_seq[(frame_chip + code_number + 131072) % SEQ_LEN] ^ y_seq[(frame_chip + 131072) % SEQ_LEN]) ? -1 : 1;
    q_i = (z_i - z_q) / 2;
    q_q = (z_i + z_q) / 2;
  endtask

  // Return the generator registers at the start of block n, bit k holding chip k ahead
  function automatic logic [35:0] state_at(input int block);
    logic [17:0] x_bits;
    logic [17:0] y_bits;
    int first;
    first = (256 * block) % 38400;
    for (int k = 0; k < 18; k++) begin
      x_bits[k] = x_seq[(first + code_number + k) % SEQ_LEN];
      y_bits[k] = y_seq[(first + k) % SEQ_LEN];
    end
    return {y_bits, x_bits};
  endfunction

  // Samples of every block, x_s[c] as I and Q
  int sample_i [0:LAST_BLOCK][0:255][0:3];
  int sample_q [0:LAST_BLOCK][0:255][0:3];

  task automatic make_block(input int block, input bit full_scale);
    for (int c = 0; c < 256; c++) begin
      for (int s = 0; s < 4; s++) begin
        sample_i[block][c][s] = int'($signed(8'(next_random())));
        sample_q[block][c][s] = int'($signed(8'(next_random())));
      end
      if (full_scale) begin
        sample_i[block][c][0] = -128;
        sample_q[block][c][0] = -128;
      end
    end
  endtask

  function automatic logic [63:0] chip_word(input int block, input int c);
    logic [63:0] word;
    for (int s = 0; s < 4; s++) begin
      word[16 * s +: 8] = 8'(sample_i[block][c][s]);
      word[16 * s + 8 +: 8] = 8'(sample_q[block][c][s]);
    end
    return word;
  endfunction

  // Expected memories, from the specification's sums
  logic [47:0] est_expect [0:255];
  logic [31:0] dec_expect [0:255];
  logic [47:0] est_ram [0:255];
  logic [31:0] dec_ram [0:255];

  function automatic int round4(input int value);
    return (value + 8) >>> 4;
  endfunction

  function automatic int saturate24(input int value);
    if (value > 8388607) begin
      return 8388607;
    end
    if (value < -8388608) begin
      return -8388608;
    end
    return value;
  endfunction

  task automatic add_block(input int block, input bit fresh);
    int acc_i;
    int acc_q;
    int q_i;
    int q_q;
    int t;
    int word;
    logic [23:0] old_i;
    logic [23:0] old_q;

    // Lag words Rb[d][s][r] at w = 16d + 4s + r
    for (int d = 0; d < 16; d++) begin
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 4; r++) begin
          if (d == 0 && s > r) begin
            continue;
          end
          acc_i = 0;
          acc_q = 0;
          for (int c = 0; c + d <= 255; c++) begin
            acc_i += sample_i[block][c][s] * sample_i[block][c + d][r] + sample_q[block][c][s] * sample_q[block][c + d][r];
            acc_q += sample_q[block][c][s] * sample_i[block][c + d][r] - sample_i[block][c][s] * sample_q[block][c + d][r];
          end
          acc_i = round4(saturate24(acc_i));
          acc_q = round4(saturate24(acc_q));
          word = 16 * d + 4 * s + r;
          old_i = fresh ? 24'd0 : est_expect[word][23:0];
          old_q = fresh ? 24'd0 : est_expect[word][47:24];
          est_expect[word] = {old_q + 24'(acc_q), old_i + 24'(acc_i)};
        end
      end
    end

    // Channel taps Hb[s][o] against the pilot of chip c, sample chip c - 8 + o
    for (int s = 0; s < 4; s++) begin
      for (int o = 0; o < 16; o++) begin
        acc_i = 0;
        acc_q = 0;
        for (int c = 0; c < 256; c++) begin
          t = c - 8 + o;
          if (t < 0 || t > 255) begin
            continue;
          end
          pilot(256 * block + c, q_i, q_q);
          acc_i += sample_i[block][t][s] * q_i + sample_q[block][t][s] * q_q;
          acc_q += sample_q[block][t][s] * q_i - sample_i[block][t][s] * q_q;
        end
        old_i = fresh ? 24'd0 : dec_expect[128 + 16 * s + o][23:0];
        old_q = fresh ? 24'd0 : dec_expect[192 + 16 * s + o][23:0];
        dec_expect[128 + 16 * s + o] = {8'd0, old_i + 24'(acc_i)};
        dec_expect[192 + 16 * s + o] = {8'd0, old_q + 24'(acc_q)};
      end
    end
  endtask

  // Compare every word of both memories
  task automatic compare(input string point);
    int bad;
    bad = 0;
    for (int w = 0; w < 256; w++) begin
      if (est_ram[w] !== est_expect[w]) begin
        bad++;
        if (bad <= 6) begin
          fail($sformatf("%s: estimate word %0d is I %0d Q %0d, expected I %0d Q %0d", point, w,
            $signed(est_ram[w][23:0]), $signed(est_ram[w][47:24]), $signed(est_expect[w][23:0]), $signed(est_expect[w][47:24])));
        end
      end
      if (dec_ram[w] !== dec_expect[w]) begin
        bad++;
        if (bad <= 6) begin
          fail($sformatf("%s: decision word %0d is %h, expected %h", point, w, dec_ram[w], dec_expect[w]));
        end
      end
    end
    $display("[estimator] %s: 256 estimate and 256 decision words compared, %0d differ", point, bad);
  endtask

  // Chip buffer: one write a chip into the fill bank, estimator reads granted in all but
  // two cycles of every 36 and at random beside them, data two cycles after the grant
  logic [63:0] chip_buffer [0:1][0:255];
  int          extra_hold = 3;
  int          em_hold = 25;
  int          et_hold = 30;
  logic        read_open = 1'b0;
  logic        read_wait = 1'b0;
  logic [63:0] read_word = '0;

  assign est_rd_gnt = est_rd_req && read_open;

  always @(posedge clk) begin
    int phase;
    phase = (cycle + 1) % CHIP_CYCLES;
    read_open <= (phase != 5) && (phase != 23) && ((step_random(read_state) % 100) >= extra_hold);
    read_wait <= est_rd_req && est_rd_gnt;
    read_word <= chip_buffer[est_rd_bank][est_rd_addr];
    if (read_wait) begin
      {est_rd_data_a1, est_rd_data_a0} <= read_word;
    end
  end

  // Estimate and decision memories, each granting at random
  logic em_open = 1'b0;
  logic et_open = 1'b0;
  logic em_wait = 1'b0;
  logic et_wait = 1'b0;
  logic [47:0] em_word = '0;
  logic [23:0] et_word = '0;

  assign em_gnt = em_req && em_open;
  assign et_gnt = et_req && et_open;

  always @(posedge clk) begin
    em_open <= (step_random(em_state) % 100) >= em_hold;
    et_open <= (step_random(et_state) % 100) >= et_hold;
    em_wait <= em_req && em_gnt && !em_we;
    et_wait <= et_req && et_gnt && !et_we;
    em_word <= est_ram[em_addr];
    et_word <= dec_ram[et_addr][23:0];
    if (em_wait) begin
      em_rdata <= em_word;
    end
    if (et_wait) begin
      et_rdata <= et_word;
    end
    if (em_req && em_gnt && em_we) begin
      est_ram[em_addr] <= em_wdata;
    end
    if (et_req && et_gnt && et_we) begin
      dec_ram[et_addr] <= {8'd0, et_wdata};
    end
  end

  // Check that a request holds still until it is granted, write data only for a write
  logic        rd_held = 1'b0;
  logic [8:0]  rd_last;
  logic        em_held = 1'b0;
  logic [56:0] em_last;
  logic        et_held = 1'b0;
  logic [32:0] et_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_held && !stop && !start && (!est_rd_req || {est_rd_bank, est_rd_addr} != rd_last)) begin
        fail("chip-buffer read changed before its grant");
      end
      if (em_held && !stop && !start && (!em_req || {em_we, em_addr, em_we ? em_wdata : 48'd0} != em_last)) begin
        fail("estimate memory request changed before its grant");
      end
      if (et_held && !stop && !start && (!et_req || {et_we, et_addr, et_we ? et_wdata : 24'd0} != et_last)) begin
        fail("decision memory request changed before its grant");
      end
    end
    rd_held <= est_rd_req && !est_rd_gnt;
    rd_last <= {est_rd_bank, est_rd_addr};
    em_held <= em_req && !em_gnt;
    em_last <= {em_we, em_addr, em_we ? em_wdata : 48'd0};
    et_held <= et_req && !et_gnt;
    et_last <= {et_we, et_addr, et_we ? et_wdata : 24'd0};
  end

  // Note the last write, any request while no block is due, and compare at each done pulse
  bit sweep_due = 0;
  int last_write = 0;
  int done_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((em_req && em_gnt && em_we) || (et_req && et_gnt && et_we)) begin
      last_write <= cycle;
    end
    if (rst_n && !sweep_due && (est_rd_req || em_req || et_req)) begin
      fail("request while no block is being swept");
    end
    if (est_done) begin
      done_count <= done_count + 1;
      if (done_count == 0) begin
        if (est_block0 !== 1'b1) begin
          fail("block-0 estimate done without est_block0");
        end
        compare("block-0 estimate");
      end else if (done_count == 1) begin
        if (est_block0 !== 1'b0) begin
          fail("slot-0 estimate done with est_block0");
        end
        compare("slot-0 estimate, blocks 2 to 9");
      end else begin
        fail("done pulse after the slot-0 estimate");
      end
    end
  end

  // Write block n into bank n mod 2 over its 9,216 cycles, then pulse blk_done. The test
  // drives the unit between clock edges, so no simulator sees a race with the edge.
  task automatic write_block(input int block);
    code_state[block % 4] = state_at(block);
    for (int c = 0; c < 256; c++) begin
      repeat (20) @(negedge clk);
      chip_buffer[block % 2][c] = chip_word(block, c);
      repeat (CHIP_CYCLES - 20) @(negedge clk);
    end
    blk_done = 1'b1;
    @(negedge clk);
    blk_done = 1'b0;
  endtask

  function automatic bit is_swept(input int block);
    return block == 0 || (block >= 2 && block <= 9) || (block >= 14 && block % 10 >= 4);
  endfunction

  function automatic bit is_first(input int block);
    return block == 0 || block == 2 || (block >= 14 && block % 10 == 4);
  endfunction

  // Cut a sweep of block 0 by a stop or a core reset, to check that nothing of it survives
  task automatic cut_sweep(input string trial);
    make_block(0, 0);
    make_block(1, 0);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    write_block(0);
    sweep_due = 1;
    repeat (2000 + next_random() % 3000) @(negedge clk);
    if (trial == "reset") begin
      $display("[estimator] core reset in the middle of block 0's sweeps");
      #(PERIOD / 3.0);
      rst_n = 1'b0;
      sweep_due = 0;
      repeat (3) @(negedge clk);
      #(PERIOD / 4.0);
      rst_n = 1'b1;
    end else begin
      $display("[estimator] stop in the middle of block 0's sweeps");
      stop = 1'b1;
      repeat (2) @(negedge clk);
      sweep_due = 0;
      repeat (40) @(negedge clk);
      stop = 1'b0;
    end
    sweep_due = 0;
    repeat (300) @(negedge clk);
  endtask

  // Run blocks 0 to 16 and check the memories at the two estimates and in slot 1
  initial begin
    int seed;
    string trial;
    int worst;
    int block_end;
    worst = 0;
    seed = 1;
    trial = "stop";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trial=%s", trial));
    void'($value$plusargs("extra_hold=%d", extra_hold));
    void'($value$plusargs("em_hold=%d", em_hold));
    void'($value$plusargs("et_hold=%d", et_hold));
    data_state = 32'h9e3779b9 * seed + 32'h2545f491;
    read_state = data_state ^ 32'h5bd1e995;
    em_state = data_state ^ 32'h27d4eb2f;
    et_state = data_state ^ 32'h165667b1;
    code_number = int'(next_random() % 8192);
    $display("[estimator] seed %0d, code number %0d, trial %s, holds: %0d%% extra reads, %0d%% estimate memory, %0d%% decision memory",
      seed, code_number, trial, extra_hold, em_hold, et_hold);
    build_sequences();
    for (int w = 0; w < 256; w++) begin
      est_ram[w] = 48'({next_random(), next_random()});
      dec_ram[w] = next_random();
      est_expect[w] = est_ram[w];
      dec_expect[w] = dec_ram[w];
    end
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        chip_buffer[b][a] = {next_random(), next_random()};
      end
    end
    for (int k = 0; k < 4; k++) begin
      code_state[k] = '0;
    end

    repeat (5) @(negedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    if (trial != "none") begin
      cut_sweep(trial);
    end

    // Start and write the blocks, block 0 with antenna 0 even samples at full scale
    for (int b = 0; b <= LAST_BLOCK; b++) begin
      make_block(b, b == 0 || b == 5);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);
    for (int b = 0; b <= LAST_BLOCK; b++) begin
      write_block(b);

      // Take the last write of the block before, which must be in before this one is complete
      if (b > 0 && is_swept(b - 1)) begin
        int took;
        took = last_write - block_end;
        if (took > worst) begin
          worst = took;
        end
        $display("[estimator] block %0d: last write %0d cycles after the block was complete", b - 1, took);
        if (took > BOUND || took <= 0) begin
          fail($sformatf("block %0d: last write at %0d cycles, bound %0d", b - 1, took, BOUND));
        end
      end
      if (b == 16) begin
        compare("slot 1 after blocks 14 and 15");
      end
      block_end = cycle;
      sweep_due = is_swept(b);
      if (is_swept(b)) begin
        add_block(b, is_first(b));
      end
    end
    repeat (BLOCK_CYCLES) @(negedge clk);
    $display("[estimator] block %0d: last write %0d cycles after the block was complete", LAST_BLOCK, last_write - block_end);
    if (last_write - block_end > worst) begin
      worst = last_write - block_end;
    end
    $display("[estimator] longest block: %0d cycles from completion to last write", worst);
    if (done_count != 2) begin
      fail($sformatf("%0d done pulses, expected 2 (block 0 and slot 0)", done_count));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[estimator] %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
