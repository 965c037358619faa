// Diagonal reciprocal

module ceq_solver_recip (
  input  logic        clk,
  input  logic        rst_n,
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

  assign trial = {remainder, bit_index == 5'd29};
  assign fits = trial >= {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      bit_index <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= busy && bit_index == 5'd0;
      if (begin_divide) begin
        remainder <= '0;
        bit_index <= 5'd29;
        busy <= 1'b1;
        quotient <= '0;
      end else if (busy) begin
        remainder <= fits ? 16'(trial - {1'b0, divisor}) : trial[15:0];
        quotient <= {quotient[16:0], fits};
        bit_index <= bit_index - 5'd1;
        busy <= bit_index != 5'd0;
      end
    end
  end

endmodule
