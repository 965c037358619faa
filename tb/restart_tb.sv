// Overrun and restart count check

`timescale 1ns/1ps

module restart_tb;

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

  ceq_bench u_bench (.*);

  maringa_ceq dut (.*);

  // An overrun in block m restarts pass 2 at chip 256m - 8, while the writer
  // is at most at chip 256m + 255. The next overrun needs the writer at
  // 256m + 504, so two overruns lie at least 249 chips of the air apart.
  localparam int OVERRUN_SPACING = 2 * 256 - 8 - 255;

  int overruns = 0;
  int restarts = 0;
  int errors = 0;
  int last_overrun_chip = -1;
  int last_restart_chip = -1;
  int restarts_owed = 0;

  task automatic error(input string message);
    errors++;
    u_bench.fail({"restart: ", message});
  endtask

  // Chips of the air that the bench has sent since the case began
  function automatic int air_chip();
    return u_bench.case_word / 2;
  endfunction

  // Follow the sequencer's overrun and restart pulses
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && u_bench.sb_on) begin
      if (dut.u_sequencer.st_overrun === 1'b1) begin
        overruns++;
        restarts_owed++;
        $display("[restart] overrun %0d at air chip %0d, cycle %0d", overruns, air_chip(), u_bench.cycle);
        if (last_overrun_chip >= 0 && air_chip() - last_overrun_chip < OVERRUN_SPACING)
          error($sformatf("overrun %0d only %0d chips of the air after the one before, at least %0d expected", overruns,
                          air_chip() - last_overrun_chip, OVERRUN_SPACING));
        last_overrun_chip = air_chip();
      end
      if (dut.u_sequencer.restart_out === 1'b1) begin
        restarts++;
        $display("[restart] restart %0d at air chip %0d, cycle %0d", restarts, air_chip(), u_bench.cycle);
        if (restarts_owed == 0)
          error($sformatf("restart %0d follows no overrun", restarts));
        else
          restarts_owed--;
        if (last_restart_chip >= 0 && air_chip() - last_restart_chip < OVERRUN_SPACING)
          error($sformatf("restart %0d only %0d chips of the air after the one before", restarts,
                          air_chip() - last_restart_chip));
        last_restart_chip = air_chip();
      end
      if ($isunknown(dut.u_sequencer.st_overrun) || $isunknown(dut.u_sequencer.restart_out))
        error("overrun or restart pulse unknown");
    end
  end

  // Each overrun shows at the port as one run of zero chips
  final begin
    $display("[restart] %0d overruns, %0d restarts, %0d zero runs at the port", overruns, restarts, u_bench.zero_runs);
    if (overruns == 0 || overruns != u_bench.zero_runs || restarts != overruns)
      errors++;
    $display("[restart] %0d restart errors", errors);
  end

endmodule
