// Decision memory

module ceq_dec_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dr_req,
  input  logic [5:0]  dr_addr,
  output logic [11:0] dr_data,

  input  logic        sl_req,
  input  logic [5:0]  sl_addr,
  output logic        sl_gnt,

  input  logic        dm_we,
  input  logic [5:0]  dm_addr,
  input  logic [11:0] dm_wdata,
  output logic        dm_gnt,

  input  logic        sd_req,
  input  logic        sd_we,
  input  logic [7:0]  sd_addr,
  input  logic [23:0] sd_wdata,
  output logic        sd_gnt,
  output logic [23:0] sd_rdata,

  input  logic        et_req,
  input  logic        et_we,
  input  logic [7:0]  et_addr,
  input  logic [23:0] et_wdata,
  output logic        et_gnt,
  output logic [23:0] et_rdata
);

  // Regenerator read, load read, despreader write, solver tap access, estimator tap access
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;

  assign sl_gnt = sl_req && !dr_req;
  assign dm_gnt = dm_we && !dr_req && !sl_req;
  assign sd_gnt = sd_req && !dr_req && !sl_req && !dm_we;
  assign et_gnt = et_req && !dr_req && !sl_req && !dm_we && !sd_req;
  assign enable = dr_req || sl_req || dm_we || sd_req || et_req;
  assign write = dm_gnt || (sd_gnt && sd_we) || (et_gnt && et_we);

  // Code sums at 0 to 63, the channel file at 64 to 127, channel taps above
  always_comb begin
    if (dr_req) begin
      addr = {2'b00, dr_addr};
    end else if (sl_req) begin
      addr = {2'b01, sl_addr};
    end else if (dm_we) begin
      addr = {2'b00, dm_addr};
    end else if (sd_req) begin
      addr = sd_addr;
    end else begin
      addr = et_addr;
    end
  end

  always_comb begin
    if (dm_we) begin
      wdata = {20'd0, dm_wdata};
    end else if (sd_req) begin
      wdata = {8'd0, sd_wdata};
    end else begin
      wdata = {8'd0, et_wdata};
    end
  end

  ceq_sram_256x32 u_dec_ram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // Register the read data at the macro pins and hold it to the next read. The
  // load, the solver and the estimator share one register, and each takes its
  // word exactly two cycles after its grant.
  logic       code_pending;
  logic       tap_pending;
  logic [7:0] unused_rdata;
  logic       code_clk;
  logic       tap_clk;

  assign unused_rdata = rdata[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= 1'b0;
      tap_pending <= 1'b0;
    end else begin
      code_pending <= dr_req;
      tap_pending <= sl_gnt || (sd_gnt && !sd_we) || (et_gnt && !et_we);
    end
  end

  ceq_clock_gate u_code_gate (
    .clk(clk),
    .enable(code_pending),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  ceq_clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_pending),
    .scan_en(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_data <= '0;
    end else begin
      dr_data <= rdata[11:0];
    end
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_rdata <= '0;
    end else begin
      sd_rdata <= rdata[23:0];
    end
  end

  assign et_rdata = sd_rdata;

endmodule
