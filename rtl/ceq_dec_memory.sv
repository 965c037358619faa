// Decision memory

module ceq_dec_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dr_req,
  input  logic [6:0]  dr_addr,
  output logic [11:0] dr_data,

  input  logic        dm_we,
  input  logic [6:0]  dm_addr,
  input  logic [11:0] dm_wdata,
  output logic        dm_gnt,

  input  logic        sd_req,
  input  logic [6:0]  sd_addr,
  output logic        sd_gnt,
  output logic [23:0] sd_rdata,

  input  logic        et_req,
  input  logic        et_we,
  input  logic [7:0]  et_addr,
  input  logic [23:0] et_wdata,
  output logic        et_gnt,
  output logic [23:0] et_rdata
);

  // Regenerator read, despreader write, solver tap read, estimator tap access
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;

  assign dm_gnt = dm_we && !dr_req;
  assign sd_gnt = sd_req && !dr_req && !dm_we;
  assign et_gnt = et_req && !dr_req && !dm_we && !sd_req;
  assign enable = dr_req || dm_we || sd_req || et_req;
  assign write = dm_gnt || (et_gnt && et_we);

  // Code sums fill the lower half, channel taps the upper half
  always_comb begin
    if (dr_req) begin
      addr = {1'b0, dr_addr};
    end else if (dm_we) begin
      addr = {1'b0, dm_addr};
    end else if (sd_req) begin
      addr = {1'b1, sd_addr};
    end else begin
      addr = et_addr;
    end
  end

  assign wdata = dm_we ? {20'd0, dm_wdata} : {8'd0, et_wdata};

  ceq_sram_256x32 u_dec_ram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // Register the read data at the macro pins and hold it to the next read. The
  // solver and the estimator share one register, as they never read together.
  logic       code_pending;
  logic       tap_pending;
  logic [7:0] unused_rdata;

  assign unused_rdata = rdata[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= 1'b0;
      tap_pending <= 1'b0;
      dr_data <= '0;
      sd_rdata <= '0;
    end else begin
      code_pending <= dr_req;
      tap_pending <= sd_gnt || (et_gnt && !et_we);
      if (code_pending) begin
        dr_data <= rdata[11:0];
      end
      if (tap_pending) begin
        sd_rdata <= rdata[23:0];
      end
    end
  end

  assign et_rdata = sd_rdata;

endmodule
