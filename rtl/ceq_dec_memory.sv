// Decision memory

module ceq_dec_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dm_we,
  input  logic [7:0]  dm_addr,
  input  logic [11:0] dm_wdata,
  output logic        dm_gnt,

  input  logic        dr_req,
  input  logic [7:0]  dr_addr,
  output logic [11:0] dr_data,

  input  logic        et_req,
  input  logic        et_we,
  input  logic [7:0]  et_addr,
  input  logic [23:0] et_wdata,
  output logic        et_gnt,
  output logic [23:0] et_rdata
);

  // Give the regenerator's reads first priority, the despreader's writes second and the estimator the rest
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;

  assign dm_gnt = dm_we && !dr_req;
  assign et_gnt = et_req && !dr_req && !dm_we;
  assign enable = dr_req || dm_we || et_req;
  assign write = !dr_req && (dm_we || et_we);
  assign addr = dr_req ? dr_addr : (dm_we ? dm_addr : et_addr);
  assign wdata = dm_we ? {20'd0, dm_wdata} : {8'd0, et_wdata};

  ceq_sram_256x32 u_dec_ram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // Register the read data at the macro pins, one register per reader, each held to its next read
  logic       read_pending;
  logic       et_pending;
  logic [7:0] unused_rdata;

  assign unused_rdata = rdata[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      et_pending <= 1'b0;
      dr_data <= '0;
      et_rdata <= '0;
    end else begin
      read_pending <= dr_req;
      et_pending <= et_gnt && !et_we;
      if (read_pending) begin
        dr_data <= rdata[11:0];
      end
      if (et_pending) begin
        et_rdata <= rdata[23:0];
      end
    end
  end

endmodule
