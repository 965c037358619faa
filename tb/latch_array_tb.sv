// Latch array unit bench

`timescale 1ns/1ps

module latch_array_tb;

  localparam int CYCLE_LIMIT = 400000;

  real core_period = 7.233;
  logic clk = 1'b0;
  longint cycle = 0;

  logic large_done;
  logic small_done;
  int   large_errors;
  int   small_errors;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) clk = ~clk;
    end
  end

  // Solver iterate size with its decoded staging, and a small array
  latch_array_check #(.WORDS(64), .WIDTH(32), .DECODED(1'b1)) u_large (
    .clk(clk),
    .done(large_done),
    .errors(large_errors)
  );

  latch_array_check #(.WORDS(16), .WIDTH(8)) u_small (
    .clk(clk),
    .done(small_done),
    .errors(small_errors)
  );

  // Give the verdict once both arrays are done
  initial begin
    wait (large_done === 1'b1 && small_done === 1'b1);
    $display("[latch_array] finished after %0d cycles, %0d errors", cycle, large_errors + small_errors);
    if (large_errors + small_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > longint'(CYCLE_LIMIT)) begin
      $display("[latch_array] no verdict after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end


endmodule


module latch_array_check #(
  parameter int WORDS = 64,
  parameter int WIDTH = 32,
  parameter bit DECODED = 1'b0,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic                    rst_n = 1'b1;
  logic                    scan_en = 1'b0;
  logic                    clear = 1'b0;
  logic                    write_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [WIDTH-1:0]        write_data = '0;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic [WIDTH-1:0]        read_data;

  ceq_latch_array #(
    .WORDS(WORDS),
    .WIDTH(WIDTH),
    .DECODED(DECODED)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data)
  );

  string       name;
  real         period = 7.233;
  real         drive_delay;
  real         check_lead;
  realtime     edge_time = 0;
  int unsigned seed = 1;
  int unsigned prng_state;
  int          random_cycles = 6000;
  int          checks = 0;
  int          skipped = 0;
  int          resets = 0;

  // Core reset points, in cycles from the start of the request cycle
  real reset_points [9] = '{0.2, 0.45, 0.55, 0.8, 1.2, 1.45, 1.55, 1.8, 1.88};

  // Reference flop array, and which words are defined since the last shift
  logic [WIDTH-1:0] model [WORDS];
  logic [WORDS-1:0] known;

  // Draw from a fixed generator, so that every simulator sees the same case
  function automatic int unsigned draw();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int draw_address();
    return int'(draw() % WORDS);
  endfunction

  function automatic logic [WIDTH-1:0] draw_data();
    int unsigned pick;
    pick = draw() % 10;
    if (pick == 0)
      return '0;
    if (pick == 1)
      return '1;
    return WIDTH'(draw());
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("[latch_array] %s at %0t: error: %s", name, $realtime, message);
  endfunction

  // The reset zeroes the words in the low half of a cycle that it entered while the clock was high
  bit reset_armed = 1'b0;

  function automatic void model_reset();
    known = '0;
    reset_armed = 1'b0;
  endfunction

  always @(posedge clk)
    reset_armed = (rst_n === 1'b0);

  always @(negedge clk) begin
    if (rst_n === 1'b0 && reset_armed) begin
      for (int w = 0; w < WORDS; w++)
        model[w] = '0;
      known = '1;
    end
  end

  // Write the reference as a flop array would at this rising edge
  function automatic void model_edge();
    if (rst_n !== 1'b1)
      return;
    if (scan_en !== 1'b0) begin
      known = '0;
      return;
    end
    if (clear === 1'b1) begin
      for (int w = 0; w < WORDS; w++)
        model[w] = '0;
      known = '1;
    end else if (write_enable === 1'b1) begin
      model[write_address] = write_data;
      known[write_address] = 1'b1;
    end
  endfunction

  function automatic void check_read(input string what);
    checks++;
    if (!known[read_address]) begin
      skipped++;
      return;
    end
    if (read_data !== model[read_address])
      fail($sformatf("%s: word %0d reads %h, expected %h", what, read_address, read_data, model[read_address]));
  endfunction

  // Check the read where the reader registers it, take the edge, and wait for the next drive point
  task automatic step(input string what, input bit literal = 1'b0, input logic [WIDTH-1:0] value = '0);
    realtime wait_time;
    wait_time = edge_time + period - check_lead - $realtime;
    if (wait_time < 0)
      fail($sformatf("bench: %s reached its check %0t late", what, -wait_time));
    else
      #(wait_time);
    check_read(what);
    if (literal && read_data !== value)
      fail($sformatf("%s: word %0d reads %h, the case expects %h", what, read_address, read_data, value));
    @(posedge clk);
    edge_time = $realtime;
    model_edge();
    #(drive_delay);
  endtask

  // Present one cycle's request and read, then end the cycle
  task automatic cycle(
    input bit               clear_in,
    input bit               enable_in,
    input int               address,
    input logic [WIDTH-1:0] data,
    input int               read,
    input string            what,
    input bit               literal = 1'b0,
    input logic [WIDTH-1:0] value = '0
  );
    clear = clear_in;
    write_enable = enable_in;
    write_address = ADDRESS_BITS'(address);
    write_data = data;
    read_address = ADDRESS_BITS'(read);
    step(what, literal, value);
  endtask

  // Draw the address and data in a fixed order, so that every simulator sees the same case
  task automatic random_cycle(
    input bit               clear_in,
    input bit               enable_in,
    input int               read,
    input string            what,
    input bit               literal = 1'b0,
    input logic [WIDTH-1:0] value = '0
  );
    int address;
    logic [WIDTH-1:0] data;
    address = draw_address();
    data = draw_data();
    cycle(clear_in, enable_in, address, data, read, what, literal, value);
  endtask

  // Idle cycle with random values on the unused request inputs
  task automatic idle(input int read, input string what, input bit literal = 1'b0, input logic [WIDTH-1:0] value = '0);
    random_cycle(1'b0, 1'b0, read, what, literal, value);
  endtask

  function automatic void assert_reset();
    rst_n = 1'b0;
    model_reset();
    resets++;
  endfunction

  // Assert the core reset at a fraction of the current cycle, after its request is presented
  task automatic reset_within(input real fraction, input string what);
    realtime wait_time;
    wait_time = edge_time + fraction * period - $realtime;
    if (wait_time > 0)
      #(wait_time);
    assert_reset();
    step(what);
  endtask

  // Read every word through the select within one quiet cycle
  task automatic check_all_words(input string what);
    realtime spacing;
    idle(draw_address(), what);
    clear = 1'b0;
    write_enable = 1'b0;
    spacing = (edge_time + period - check_lead - $realtime) / real'(WORDS + 1);
    for (int w = 0; w < WORDS; w++) begin
      read_address = ADDRESS_BITS'(w);
      #(spacing);
      check_read(what);
    end
    step(what);
  endtask

  task automatic fill_words(input string what);
    logic [WIDTH-1:0] data;
    int read;
    for (int w = 0; w < WORDS; w++) begin
      data = draw_data();
      read = draw_address();
      cycle(1'b0, 1'b1, w, data, read, what);
    end
  endtask

  // Old word in the request cycle, new word in the next
  task automatic case_request_cycle();
    string what = "read in the request cycle";
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    int address;
    $display("[latch_array] %s: %s", name, what);
    for (int i = 0; i < 8; i++) begin
      address = (i < 2) ? i * (WORDS - 1) : draw_address();
      first = draw_data();
      second = ~first;
      cycle(1'b0, 1'b1, address, first, address, what);
      cycle(1'b0, 1'b1, address, second, address, what, 1'b1, first);
      idle(address, what, 1'b1, second);
      idle(address, what, 1'b1, second);
    end
  endtask

  // Consecutive writes to one word
  task automatic case_same_word();
    string what = "back-to-back writes to one word";
    logic [WIDTH-1:0] data [5];
    int address;
    $display("[latch_array] %s: %s", name, what);
    for (int i = 0; i < 6; i++) begin
      address = draw_address();
      for (int k = 0; k < 5; k++)
        data[k] = draw_data();
      cycle(1'b0, 1'b1, address, data[0], address, what);
      for (int k = 1; k < 5; k++)
        cycle(1'b0, 1'b1, address, data[k], address, what, 1'b1, data[k - 1]);
      idle(address, what, 1'b1, data[4]);
    end
  endtask

  // Consecutive writes to different words, reading the one just written and the one requested
  task automatic case_different_words();
    string what = "back-to-back writes to different words";
    int address;
    int previous;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] previous_data;
    $display("[latch_array] %s: %s", name, what);
    previous = draw_address();
    previous_data = draw_data();
    cycle(1'b0, 1'b1, previous, previous_data, previous, what);
    for (int i = 0; i < 4 * WORDS; i++) begin
      address = (i % 3 == 0) ? (previous ^ 1) : draw_address();
      if (address == previous)
        address = (address + 1) % WORDS;
      data = draw_data();
      if (i % 2 == 0)
        cycle(1'b0, 1'b1, address, data, previous, what, 1'b1, previous_data);
      else
        cycle(1'b0, 1'b1, address, data, address, what);
      previous = address;
      previous_data = data;
    end
    idle(previous, what, 1'b1, previous_data);
    check_all_words(what);
  endtask

  // Clear with a write, right after writes, and followed by writes
  task automatic case_clear();
    string what = "clear around writes";
    int first;
    int second;
    logic [WIDTH-1:0] data;
    $display("[latch_array] %s: %s", name, what);
    for (int i = 0; i < 6; i++) begin
      fill_words(what);
      first = draw_address();
      second = (first + 1 + int'(draw() % (WORDS - 1))) % WORDS;
      data = draw_data() | WIDTH'(1);

      // Write, then clear together with a write, then write again
      cycle(1'b0, 1'b1, first, data, first, what);
      cycle(1'b1, 1'b1, second, draw_data(), first, what, 1'b1, data);
      cycle(1'b0, 1'b1, first, data, second, what, 1'b1, '0);
      idle(first, what, 1'b1, data);
      check_all_words(what);

      // Clear in the cycle right after a run of writes, then two clears
      for (int k = 0; k < 3; k++)
        random_cycle(1'b0, 1'b1, draw_address(), what);
      cycle(1'b1, 1'b0, first, data, second, what);
      cycle(1'b1, 1'b0, first, data, first, what, 1'b1, '0);
      idle(second, what, 1'b1, '0);
      check_all_words(what);
    end
  endtask

  // Core reset between a request and the edge that closes its word
  task automatic case_reset(input real fraction);
    string what;
    int address;
    int other;
    logic [WIDTH-1:0] data;
    what = $sformatf("core reset at %.2f cycles into a write", fraction);
    $display("[latch_array] %s: %s", name, what);
    fill_words(what);
    address = draw_address();
    other = (address + 1) % WORDS;
    data = ~model[address];

    // Request, then reset in the request cycle or in the cycle that writes the word
    if (fraction < 1.0) begin
      clear = 1'b0;
      write_enable = 1'b1;
      write_address = ADDRESS_BITS'(address);
      write_data = data;
      read_address = ADDRESS_BITS'(address);
      reset_within(fraction, what);
    end else begin
      cycle(1'b0, 1'b1, address, data, address, what);
      clear = 1'b0;
      write_enable = 1'b1;
      write_address = ADDRESS_BITS'(other);
      write_data = draw_data();
      read_address = ADDRESS_BITS'(address);
      reset_within(fraction - 1.0, what);
    end

    // Hold the reset with traffic that must be ignored
    for (int k = 0; k < 2; k++)
      random_cycle(draw() % 4 == 0, 1'b1, address, what, 1'b1, '0);
    check_all_words(what);

    // Write and read in the first cycle after the release
    rst_n = 1'b1;
    data = draw_data() | WIDTH'(1);
    cycle(1'b0, 1'b1, other, data, other, what, 1'b1, '0);
    idle(other, what, 1'b1, data);
    check_all_words(what);
  endtask

  // Every word written and read back, with both polarities
  task automatic case_all_words();
    string what = "every word written and read";
    logic [WIDTH-1:0] pattern [WORDS];
    $display("[latch_array] %s: %s", name, what);
    for (int w = 0; w < WORDS; w++)
      pattern[w] = draw_data() ^ WIDTH'(w);
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int w = 0; w < WORDS; w++)
        cycle(1'b0, 1'b1, w, polarity == 0 ? pattern[w] : ~pattern[w], (w + WORDS - 1) % WORDS, what);
      for (int w = 0; w < WORDS; w++)
        idle(w, what, 1'b1, polarity == 0 ? pattern[w] : ~pattern[w]);
      check_all_words(what);
    end
  endtask

  // Check that every word follows the staging register while shifting, so all read alike
  task automatic shift_cycle(input string what);
    realtime spacing;
    logic [WIDTH-1:0] first;
    bit enable;
    int address;
    logic [WIDTH-1:0] data;
    enable = (draw() % 2 == 0);
    address = draw_address();
    data = draw_data();
    clear = 1'b0;
    write_enable = enable;
    write_address = ADDRESS_BITS'(address);
    write_data = data;
    read_address = '0;

    // Sweep the select once the words have opened
    #(edge_time + 0.55 * period - $realtime);
    spacing = (edge_time + period - check_lead - $realtime) / real'(WORDS + 1);
    first = read_data;
    checks++;
    if ($isunknown(first))
      fail($sformatf("%s: word 0 reads %h while shifting", what, first));
    for (int w = 1; w < WORDS; w++) begin
      read_address = ADDRESS_BITS'(w);
      #(spacing);
      checks++;
      if (read_data !== first)
        fail($sformatf("%s: word %0d reads %h while shifting, word 0 reads %h", what, w, read_data, first));
    end
    step(what);
  endtask

  // Shift for a while; the content is lost but the array must write again
  task automatic case_shift();
    string what = "scan shift, then writes";
    int address;
    logic [WIDTH-1:0] data;
    $display("[latch_array] %s: %s", name, what);
    for (int i = 0; i < 3; i++) begin
      fill_words(what);
      scan_en = 1'b1;
      known = '0;
      for (int k = 0; k < 5 + i * 7; k++)
        shift_cycle(what);
      scan_en = 1'b0;

      // Write after the shift and read the new words back
      for (int k = 0; k < WORDS; k++) begin
        address = draw_address();
        data = draw_data();
        cycle(1'b0, 1'b1, address, data, address, what);
        idle(address, what, 1'b1, data);
      end
      check_all_words(what);
      cycle(1'b1, 1'b0, 0, '0, 0, what);
      check_all_words(what);
    end
  endtask

  // Random traffic with clears and core resets in mid-traffic
  task automatic case_random();
    string what = "random traffic";
    int previous = 0;
    int address;
    int read;
    int pick;
    int reset_cycles = 0;
    $display("[latch_array] %s: %s, %0d cycles", name, what, random_cycles);
    for (int i = 0; i < random_cycles; i++) begin
      address = (draw() % 10 < 3) ? previous : draw_address();
      pick = int'(draw() % 10);
      read = (pick < 4) ? address : (pick < 7) ? previous : draw_address();
      clear = (draw() % 100 < 2);
      write_enable = (draw() % 10 < 6);
      write_address = ADDRESS_BITS'(address);
      write_data = draw_data();
      read_address = ADDRESS_BITS'(read);
      if (reset_cycles > 0) begin
        reset_cycles--;
        if (reset_cycles == 0)
          rst_n = 1'b1;
      end
      if (rst_n === 1'b1 && draw() % 1000 < 3) begin
        reset_cycles = 1 + int'(draw() % 3);
        reset_within(0.2 + 0.7 * real'(draw() % 1000) / 1000.0, what);
      end else begin
        step(what);
      end
      if (write_enable)
        previous = address;
      if (i % 2000 == 1999)
        $display("[latch_array] %s: %0d random cycles, %0d checks, %0d errors", name, i + 1, checks, errors);
    end
    rst_n = 1'b1;
    check_all_words(what);
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    name = $sformatf("%0dx%0d", WORDS, WIDTH);
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    prng_state = seed * 32'h9e3779b9 + 32'h1234567 + WORDS * WIDTH;
    drive_delay = period * 0.15;
    check_lead = period * 0.08;
    $display("[latch_array] %s: seed %0d, period %.3f ns", name, seed, period);

    // Start in reset, with an edge for the four-state simulator
    rst_n = 1'b0;
    model_reset();
    @(posedge clk);
    edge_time = $realtime;
    #(drive_delay);
    for (int k = 0; k < 3; k++)
      idle(draw_address(), "initial reset", 1'b1, '0);
    check_all_words("initial reset");

    // Write and read in the first cycle after the initial reset
    rst_n = 1'b1;
    cycle(1'b0, 1'b1, 1, '1, 1, "first cycle after reset", 1'b1, '0);
    idle(1, "first cycle after reset", 1'b1, '1);

    case_request_cycle();
    case_same_word();
    case_different_words();
    case_clear();
    foreach (reset_points[i])
      case_reset(reset_points[i]);
    case_all_words();
    case_shift();
    case_random();

    $display("[latch_array] %s: %0d checks, %0d skipped after shifts, %0d resets, %0d errors", name, checks, skipped, resets, errors);
    done = 1'b1;
  end

endmodule
