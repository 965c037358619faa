// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD = 20.0;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // Hold the functional inputs still while shifting
  maringa_ceq dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .smp_valid(1'b0),
    .smp_frame(1'b0),
    .smp_data(32'd0),
    .chip_valid(),
    .chip_data(),
    .chip_ready(1'b0),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_out(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at the tester's 25 MHz
  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
  end

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_ring = ~clk_ring;

  int length [CHAINS];
  int longest;
  int shifts;
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int arrival [CHAINS];
  int failed_chains;

  // Step the LFSR that draws a chain's pattern bits
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Compare one chain's output with what it should show after some shifts
  task automatic check_output(int chain, int shifted, bit flushing);
    logic expected;
    if (flushing || shifted < length[chain]) begin
      expected = 1'b0;
    end else begin
      expected = pattern[chain][shifted - length[chain]];
    end
    if (!flushing && arrival[chain] < 0 && scan_out[chain] === 1'b1) begin
      arrival[chain] = shifted;
    end
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < 5) begin
        $display("[scan_shift] chain %0d after %0d shifts: scan_out %b, expected %b", chain, shifted, scan_out[chain],
                 expected);
      end
      errors[chain]++;
    end
  endtask

  initial begin
    logic [15:0] lfsr;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("[scan_shift] no length given for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      arrival[chain] = -1;
    end
    shifts = longest + 64;

    // Build each pattern as a marker bit followed by pseudo-random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 + 16'(chain * 4099);
      pattern[chain].push_back(1'b1);
      for (int index = 1; index < shifts; index++) begin
        lfsr = lfsr_step(lfsr);
        pattern[chain].push_back(lfsr[0]);
      end
    end
    $display("[scan_shift] shift mode held, %0d chains, longest %0d flops", CHAINS, longest);

    // Flush every chain with zeros, then check that zeros come out
    $display("[scan_shift] flushing with %0d shifts of zero", longest + 16);
    for (int cycle = 0; cycle < longest + 16; cycle++) begin
      @(negedge clk_core);
      if (cycle >= longest) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          check_output(chain, 0, 1'b1);
        end
      end
      scan_in = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("[scan_shift] chain %0d did not flush to zero", chain);
      end
    end

    // Shift the patterns in and watch every output at each shift
    $display("[scan_shift] shifting %0d pattern bits into each chain", shifts);
    for (int cycle = 0; cycle <= shifts; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, cycle, 1'b0);
        scan_in[chain] = (cycle < shifts) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle > 0 && cycle % 500 == 0) begin
        $display("[scan_shift] %0d of %0d shifts done", cycle, shifts);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && arrival[chain] == length[chain]) begin
        $display("[scan_shift] chain %0d: PASS, %0d flops, marker out after %0d shifts", chain, length[chain],
                 arrival[chain]);
      end else begin
        $display("[scan_shift] chain %0d: FAIL, %0d flops, marker out after %0d shifts, %0d wrong bits", chain,
                 length[chain], arrival[chain], errors[chain]);
        failed_chains++;
      end
    end
    $display("[scan_shift] %0d of %0d chains shifted correctly", CHAINS - failed_chains, CHAINS);
    if (failed_chains == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(HALF_PERIOD * 2 * 10000);
    $display("[scan_shift] watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
