// Diagonal reciprocal

module ceq_solver_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        begin_divide,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [17:0] quotient
);

  // Restoring division of 2^29, one quotient bit a cycle
  logic [15:0] remainder;
  logic [4:0]  bit_index;
  logic [16:0] trial;
  logic        fits;
  logic        busy;
  logic        divide_clk;

  assign trial = {remainder, bit_index == 5'd29};
  assign fits = trial >= {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && bit_index == 5'd0;
      if (begin_divide) begin
        busy <= 1'b1;
      end else if (busy) begin
        busy <= bit_index != 5'd0;
      end
    end
  end

  // Clock the divider only while it runs
  ceq_clock_gate u_gate (
    .clk(clk),
    .enable(begin_divide || busy),
    .scan_en(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      bit_index <= '0;
      quotient <= '0;
    end else if (begin_divide) begin
      remainder <= '0;
      bit_index <= 5'd29;
      quotient <= '0;
    end else begin
      remainder <= fits ? 16'(trial - {1'b0, divisor}) : trial[15:0];
      quotient <= {quotient[16:0], fits};
      bit_index <= bit_index - 5'd1;
    end
  end

endmodule
