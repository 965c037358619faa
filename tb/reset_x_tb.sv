// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_ring_n;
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

  int errors = 0;
  bit checking = 0;
  bit gates_on = 0;

  maringa_ceq dut (.*);

  // Every clock gate reports an unknown enable at a core edge once the core reset is asserted
  bind ceq_clock_gate reset_x_gate_check u_reset_x_check (.clk(clk), .enable(enable));

  int gate_errors = 0;
  int gates_checked = 0;

  always #3.6165 clk_core = ~clk_core;

  initial begin
    #5.171;
    forever #16.6665 clk_ring = ~clk_ring;
  end

  // Check the control outputs on every core edge once the resets have acted
  always @(negedge clk_core) begin
    if (checking && ($isunknown(chip_valid) || $isunknown(ring_out) || $isunknown(scan_out))) begin
      errors++;
      if (errors <= 5)
        $display("[reset_x] %0t: unknown control output: chip_valid %b, ring_out %b, scan_out %b", $time, chip_valid, ring_out, scan_out);
    end
  end

  initial begin
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    #1.3;
    rst_ring_n = 1'b0;
    #0.9;
    rst_core_n = 1'b0;
    #0.5;
    checking = 1;
    gates_on = 1;
    $display("[reset_x] both resets asserted");
    if (chip_valid !== 1'b0) begin
      errors++;
      $display("[reset_x] chip_valid is %b in reset", chip_valid);
    end
    repeat (8)
      @(posedge clk_core);
    #2.4;
    rst_ring_n = 1'b1;
    repeat (7)
      @(posedge clk_core);
    #1.9;
    rst_core_n = 1'b1;
    $display("[reset_x] resets released");

    // Shift a pattern round the ring and capture, with the core idle
    repeat (4)
      @(negedge clk_ring);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    repeat (39) begin
      ring_in = ~ring_in;
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    repeat (400)
      @(posedge clk_core);
    $display("[reset_x] %0d unknown control outputs after reset", errors);
    $display("[reset_x] %0d clock-gate enables checked at every core edge from the core reset on, %0d unknown", gates_checked,
             gate_errors);
    if (errors == 0 && gate_errors == 0 && gates_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// Clock-gate enable check

module reset_x_gate_check (
  input logic clk,
  input logic enable
);

  bit counted = 0;

  // The core reset is asserted asynchronously, so no enable may wait for a clock edge to become known
  always @(posedge clk) begin
    if (reset_x_tb.gates_on) begin
      if (!counted) begin
        counted = 1;
        reset_x_tb.gates_checked++;
      end
      if ($isunknown(enable)) begin
        reset_x_tb.gate_errors++;
        if (reset_x_tb.gate_errors <= 5)
          $display("[reset_x] %0t: clock gate %m has an unknown enable", $time);
      end
    end
  end

endmodule
