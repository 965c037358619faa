// Lane-count throughput bench

`timescale 1ns/1ps

module lanes_tb #(
  parameter int LANES = 5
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

  ceq_bench #(.LANES(LANES)) u_bench (.*);

  maringa_ceq #(.LANES(LANES)) dut (.*);

endmodule
