// Chip-buffer SRAM activity check

`timescale 1ns/1ps

module cbuf_reads_tb;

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

  // Macro pins of both banks, antenna 0 and antenna 1
  logic [1:0]  enable_a0;
  logic [1:0]  enable_a1;
  logic [1:0]  write_a0;
  logic [1:0]  write_a1;
  logic [7:0]  addr_a0 [2];
  logic [7:0]  addr_a1 [2];
  logic [31:0] dout_a0 [2];
  logic [31:0] dout_a1 [2];

  assign enable_a0 = {dut.u_chip_buffer.u_cbuf_a0_b1.u_macro.A_MEN, dut.u_chip_buffer.u_cbuf_a0_b0.u_macro.A_MEN};
  assign enable_a1 = {dut.u_chip_buffer.u_cbuf_a1_b1.u_macro.A_MEN, dut.u_chip_buffer.u_cbuf_a1_b0.u_macro.A_MEN};
  assign write_a0 = {dut.u_chip_buffer.u_cbuf_a0_b1.u_macro.A_WEN, dut.u_chip_buffer.u_cbuf_a0_b0.u_macro.A_WEN};
  assign write_a1 = {dut.u_chip_buffer.u_cbuf_a1_b1.u_macro.A_WEN, dut.u_chip_buffer.u_cbuf_a1_b0.u_macro.A_WEN};
  assign addr_a0[0] = dut.u_chip_buffer.u_cbuf_a0_b0.u_macro.A_ADDR;
  assign addr_a0[1] = dut.u_chip_buffer.u_cbuf_a0_b1.u_macro.A_ADDR;
  assign addr_a1[0] = dut.u_chip_buffer.u_cbuf_a1_b0.u_macro.A_ADDR;
  assign addr_a1[1] = dut.u_chip_buffer.u_cbuf_a1_b1.u_macro.A_ADDR;
  assign dout_a0[0] = dut.u_chip_buffer.u_cbuf_a0_b0.u_macro.A_DOUT;
  assign dout_a0[1] = dut.u_chip_buffer.u_cbuf_a0_b1.u_macro.A_DOUT;
  assign dout_a1[0] = dut.u_chip_buffer.u_cbuf_a1_b0.u_macro.A_DOUT;
  assign dout_a1[1] = dut.u_chip_buffer.u_cbuf_a1_b1.u_macro.A_DOUT;

  // Requests and grants at the chip buffer's ports
  logic       eq_rd_en;
  logic       eq_rd_bank;
  logic [7:0] eq_rd_addr;
  logic       wr_req;
  logic       wr_bank;
  logic [7:0] wr_addr;
  logic       wr_gnt;
  logic       est_rd_req;
  logic       est_rd_bank;
  logic [7:0] est_rd_addr;
  logic       est_rd_gnt;

  assign eq_rd_en = dut.u_chip_buffer.eq_rd_en;
  assign eq_rd_bank = dut.u_chip_buffer.eq_rd_bank;
  assign eq_rd_addr = dut.u_chip_buffer.eq_rd_addr;
  assign wr_req = dut.u_chip_buffer.wr_req;
  assign wr_bank = dut.u_chip_buffer.wr_bank;
  assign wr_addr = dut.u_chip_buffer.wr_addr;
  assign wr_gnt = dut.u_chip_buffer.wr_gnt;
  assign est_rd_req = dut.u_chip_buffer.est_rd_req;
  assign est_rd_bank = dut.u_chip_buffer.est_rd_bank;
  assign est_rd_addr = dut.u_chip_buffer.est_rd_addr;
  assign est_rd_gnt = dut.u_chip_buffer.est_rd_gnt;

  // Counts for the report
  int enabled_cycles [2];
  int eq_reads = 0;
  int est_reads = 0;
  int writes = 0;
  int wr_waits = 0;
  int core_cycles = 0;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    u_bench.fail({"chip buffer: ", message});
  endtask

  // Check every access against the requests of its cycle
  always @(posedge clk_core) begin
    bit eq_ask;
    bit wr_ask;
    bit est_ask;
    bit used;
    if (rst_core_n === 1'b1 && u_bench.sb_on) begin
      core_cycles++;
      for (int bank = 0; bank < 2; bank++) begin
        eq_ask = eq_rd_en === 1'b1 && eq_rd_bank === 1'(bank);
        wr_ask = wr_req === 1'b1 && wr_bank === 1'(bank);
        est_ask = est_rd_req === 1'b1 && est_rd_bank === 1'(bank);
        used = eq_ask || (wr_ask && wr_gnt === 1'b1) || (est_ask && est_rd_gnt === 1'b1);

        // Both antennas of a bank move together
        if (enable_a0[bank] !== enable_a1[bank] || (enable_a0[bank] === 1'b1 && (write_a0[bank] !== write_a1[bank]
            || addr_a0[bank] !== addr_a1[bank])))
          error($sformatf("bank %0d: the antenna SRAMs differ in enable, write or address", bank));

        // An SRAM is enabled exactly when a reader or the writer has the bank
        if (enable_a0[bank] !== used)
          error($sformatf("bank %0d enabled %b with equalizer %b, writer %b (grant %b), estimator %b (grant %b)", bank,
                          enable_a0[bank], eq_ask, wr_ask, wr_gnt, est_ask, est_rd_gnt));

        // The equalizer has the bank first, then the writer, then the estimator
        if (eq_ask && ((wr_ask && wr_gnt === 1'b1) || (est_ask && est_rd_gnt === 1'b1)))
          error($sformatf("bank %0d granted to another port beside an equalizer read", bank));
        if (wr_ask && !eq_ask && wr_gnt !== 1'b1)
          error($sformatf("bank %0d: the writer waits with no equalizer read", bank));
        if (wr_ask && wr_gnt === 1'b1 && est_ask && est_rd_gnt === 1'b1)
          error($sformatf("bank %0d granted to the writer and the estimator at once", bank));
        if (est_ask && !eq_ask && !wr_ask && est_rd_gnt !== 1'b1)
          error($sformatf("bank %0d: the estimator waits for a free bank", bank));

        // Each access uses its requester's address and direction
        if (eq_ask && (write_a0[bank] !== 1'b0 || addr_a0[bank] !== eq_rd_addr))
          error($sformatf("bank %0d: equalizer read of %0d issued as write %b at %0d", bank, eq_rd_addr,
                          write_a0[bank], addr_a0[bank]));
        if (wr_ask && wr_gnt === 1'b1 && (write_a0[bank] !== 1'b1 || addr_a0[bank] !== wr_addr))
          error($sformatf("bank %0d: write of %0d issued as write %b at %0d", bank, wr_addr, write_a0[bank], addr_a0[bank]));
        if (est_ask && est_rd_gnt === 1'b1 && (write_a0[bank] !== 1'b0 || addr_a0[bank] !== est_rd_addr))
          error($sformatf("bank %0d: estimator read of %0d issued as write %b at %0d", bank, est_rd_addr,
                          write_a0[bank], addr_a0[bank]));

        if (enable_a0[bank] === 1'b1)
          enabled_cycles[bank]++;
        eq_reads += int'(eq_ask);
        writes += int'(wr_ask && wr_gnt === 1'b1);
        wr_waits += int'(wr_ask && wr_gnt !== 1'b1);
        est_reads += int'(est_ask && est_rd_gnt === 1'b1);
      end
    end
  end

  // Follow each read to its reader: the SRAM output after the read edge must
  // reach the reader's data port one edge later
  bit          eq_read_last = 0;
  bit          est_read_last = 0;
  bit          eq_check = 0;
  bit          est_check = 0;
  logic        eq_read_bank;
  logic        est_read_bank;
  logic [63:0] eq_taken;
  logic [63:0] est_taken;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      eq_check = 0;
      est_check = 0;
      eq_read_last = 0;
      est_read_last = 0;
    end else begin
      if (eq_check && {dut.u_chip_buffer.eq_rd_data_a1, dut.u_chip_buffer.eq_rd_data_a0} !== eq_taken)
        error($sformatf("equalizer read data %016h, the SRAM gave %016h", {dut.u_chip_buffer.eq_rd_data_a1,
                        dut.u_chip_buffer.eq_rd_data_a0}, eq_taken));
      if (est_check && {dut.u_chip_buffer.est_rd_data_a1, dut.u_chip_buffer.est_rd_data_a0} !== est_taken)
        error($sformatf("estimator read data %016h, the SRAM gave %016h", {dut.u_chip_buffer.est_rd_data_a1,
                        dut.u_chip_buffer.est_rd_data_a0}, est_taken));
      eq_check = eq_read_last;
      est_check = est_read_last;
      if (eq_read_last)
        eq_taken = {dout_a1[eq_read_bank], dout_a0[eq_read_bank]};
      if (est_read_last)
        est_taken = {dout_a1[est_read_bank], dout_a0[est_read_bank]};
      eq_read_last = eq_rd_en === 1'b1;
      eq_read_bank = eq_rd_bank;
      est_read_last = est_rd_req === 1'b1 && est_rd_gnt === 1'b1;
      est_read_bank = est_rd_bank;
    end
  end

  // Report the activity as the bench finishes
  final begin
    $display("[cbuf_reads] %0d core cycles: %0d equalizer reads, %0d estimator reads, %0d writes, %0d writes held a cycle",
             core_cycles, eq_reads, est_reads, writes, wr_waits);
    for (int bank = 0; bank < 2; bank++)
      $display("[cbuf_reads] bank %0d enabled in %0d cycles (%.1f of 36 a chip slot)", bank, enabled_cycles[bank],
               core_cycles > 0 ? 36.0 * enabled_cycles[bank] / core_cycles : 0.0);
    $display("[cbuf_reads] %0d chip-buffer errors", errors);
  end

endmodule
