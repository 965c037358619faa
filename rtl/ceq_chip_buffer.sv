// Chip buffer

module ceq_chip_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_req,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data_a0,
  input  logic [31:0] wr_data_a1,
  output logic        wr_gnt,

  input  logic        eq_rd_en,
  input  logic        eq_rd_bank,
  input  logic [7:0]  eq_rd_addr,
  output logic [31:0] eq_rd_data_a0,
  output logic [31:0] eq_rd_data_a1,

  input  logic        est_rd_req,
  input  logic        est_rd_bank,
  input  logic [7:0]  est_rd_addr,
  output logic        est_rd_gnt,
  output logic [31:0] est_rd_data_a0,
  output logic [31:0] est_rd_data_a1
);

  // Grant each bank to the equalizer, then the writer, then the estimator
  logic [1:0] eq_sel;
  logic [1:0] wr_sel;
  logic [1:0] est_sel;
  logic [1:0] bank_enable;
  logic [7:0] bank_addr [0:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      eq_sel[bank] = eq_rd_en && (eq_rd_bank == bank[0]);
      wr_sel[bank] = wr_req && (wr_bank == bank[0]) && !eq_sel[bank];
      est_sel[bank] = est_rd_req && (est_rd_bank == bank[0]) && !eq_sel[bank] && !wr_sel[bank];
      bank_enable[bank] = eq_sel[bank] || wr_sel[bank] || est_sel[bank];
      if (eq_sel[bank]) begin
        bank_addr[bank] = eq_rd_addr;
      end else if (wr_sel[bank]) begin
        bank_addr[bank] = wr_addr;
      end else begin
        bank_addr[bank] = est_rd_addr;
      end
    end
  end

  assign wr_gnt = |wr_sel;
  assign est_rd_gnt = |est_sel;

  // Instantiate the bank macros
  logic [31:0] dout_a0_b0;
  logic [31:0] dout_a1_b0;
  logic [31:0] dout_a0_b1;
  logic [31:0] dout_a1_b1;

  ceq_sram_256x32 u_cbuf_a0_b0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(wr_sel[0]),
    .addr(bank_addr[0]),
    .wdata(wr_data_a0),
    .rdata(dout_a0_b0)
  );

  ceq_sram_256x32 u_cbuf_a1_b0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(wr_sel[0]),
    .addr(bank_addr[0]),
    .wdata(wr_data_a1),
    .rdata(dout_a1_b0)
  );

  ceq_sram_256x32 u_cbuf_a0_b1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(wr_sel[1]),
    .addr(bank_addr[1]),
    .wdata(wr_data_a0),
    .rdata(dout_a0_b1)
  );

  ceq_sram_256x32 u_cbuf_a1_b1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(wr_sel[1]),
    .addr(bank_addr[1]),
    .wdata(wr_data_a1),
    .rdata(dout_a1_b1)
  );

  // Note which reader owns each bank's output in the next cycle
  logic [1:0] eq_read_done;
  logic [1:0] est_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_read_done <= '0;
      est_read_done <= '0;
    end else begin
      eq_read_done <= eq_sel;
      est_read_done <= est_sel;
    end
  end

  // Capture reads at the pins of every macro, one register per reader. The two banks
  // stand at opposite core edges, so a shared register could not sit at both.
  logic [31:0] eq_reg_a0_b0;
  logic [31:0] eq_reg_a1_b0;
  logic [31:0] eq_reg_a0_b1;
  logic [31:0] eq_reg_a1_b1;
  logic [31:0] est_reg_a0_b0;
  logic [31:0] est_reg_a1_b0;
  logic [31:0] est_reg_a0_b1;
  logic [31:0] est_reg_a1_b1;

  // Clock each read register only in the cycle that it takes the macro output
  logic [1:0] eq_clk;
  logic [1:0] est_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_read_gate
    ceq_clock_gate u_eq_gate (
      .clk(clk),
      .enable(eq_read_done[bank]),
      .scan_en(scan_en),
      .gated_clk(eq_clk[bank])
    );

    ceq_clock_gate u_est_gate (
      .clk(clk),
      .enable(est_read_done[bank]),
      .scan_en(scan_en),
      .gated_clk(est_clk[bank])
    );
  end

  always_ff @(posedge eq_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      eq_reg_a0_b0 <= '0;
      eq_reg_a1_b0 <= '0;
    end else begin
      eq_reg_a0_b0 <= dout_a0_b0;
      eq_reg_a1_b0 <= dout_a1_b0;
    end
  end

  always_ff @(posedge est_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      est_reg_a0_b0 <= '0;
      est_reg_a1_b0 <= '0;
    end else begin
      est_reg_a0_b0 <= dout_a0_b0;
      est_reg_a1_b0 <= dout_a1_b0;
    end
  end

  always_ff @(posedge eq_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      eq_reg_a0_b1 <= '0;
      eq_reg_a1_b1 <= '0;
    end else begin
      eq_reg_a0_b1 <= dout_a0_b1;
      eq_reg_a1_b1 <= dout_a1_b1;
    end
  end

  always_ff @(posedge est_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      est_reg_a0_b1 <= '0;
      est_reg_a1_b1 <= '0;
    end else begin
      est_reg_a0_b1 <= dout_a0_b1;
      est_reg_a1_b1 <= dout_a1_b1;
    end
  end

  // Select the bank of each reader's last read
  logic eq_last_bank;
  logic est_last_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_last_bank <= 1'b0;
      est_last_bank <= 1'b0;
    end else begin
      if (|eq_read_done) begin
        eq_last_bank <= eq_read_done[1];
      end
      if (|est_read_done) begin
        est_last_bank <= est_read_done[1];
      end
    end
  end

  assign eq_rd_data_a0 = eq_last_bank ? eq_reg_a0_b1 : eq_reg_a0_b0;
  assign eq_rd_data_a1 = eq_last_bank ? eq_reg_a1_b1 : eq_reg_a1_b0;
  assign est_rd_data_a0 = est_last_bank ? est_reg_a0_b1 : est_reg_a0_b0;
  assign est_rd_data_a1 = est_last_bank ? est_reg_a1_b1 : est_reg_a1_b0;

endmodule
