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
  output logic [11:0] dr_data
);

  // Give reads first priority
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] rdata;

  assign dm_gnt = dm_we && !dr_req;
  assign enable = dr_req || dm_we;
  assign write = !dr_req;
  assign addr = dr_req ? dr_addr : dm_addr;

  ceq_sram_256x32 u_dec_ram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata({20'd0, dm_wdata}),
    .rdata(rdata)
  );

  // Register the read data at the macro pins and hold it to the next read
  logic        read_pending;
  logic [19:0] unused_rdata;

  assign unused_rdata = rdata[31:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      dr_data <= '0;
    end else begin
      read_pending <= dr_req;
      if (read_pending) begin
        dr_data <= rdata[11:0];
      end
    end
  end

endmodule
