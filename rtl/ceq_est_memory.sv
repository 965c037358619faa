// Estimate memory

module ceq_est_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        em_req,
  input  logic        em_we,
  input  logic [7:0]  em_addr,
  input  logic [47:0] em_wdata,
  output logic        em_gnt,
  output logic [47:0] em_rdata,

  input  logic        sm_req,
  input  logic [7:0]  sm_addr,
  output logic [47:0] sm_rdata
);

  // Grant the solver first
  logic       enable;
  logic       write;
  logic [7:0] addr;

  assign em_gnt = em_req && !sm_req;
  assign enable = sm_req || em_req;
  assign write = em_gnt && em_we;
  assign addr = sm_req ? sm_addr : em_addr;

  logic [47:0] dout;

  ceq_sram_256x48 u_est_ram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(em_wdata),
    .rdata(dout)
  );

  // Capture every read at the pins in one register, which both ports share
  // because the solver reads only while the estimator sweeps no block
  logic        read_done;
  logic [47:0] read_data;

  logic        read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sm_req || (em_gnt && !em_we);
    end
  end

  ceq_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  assign sm_rdata = read_data;
  assign em_rdata = read_data;

endmodule
