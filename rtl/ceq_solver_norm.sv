// Estimate normalizer

module ceq_solver_norm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [23:0] value,
  input  logic [4:0]         shift,
  output logic signed [15:0] result,
  output logic               clipped
);

  // Scale up by 2^14 and append a guard bit, so that one arithmetic right
  // shift by msb(D) covers both signs of the exponent and leaves the
  // rounding bit at the bottom
  logic signed [38:0] scaled;
  logic signed [38:0] shifted;
  logic signed [37:0] quotient;

  assign scaled = {value, 15'd0};
  assign shifted = scaled >>> shift;
  assign quotient = shifted[38:1];

  // Register the low bits and the range flags
  logic [15:0] low;
  logic        round_bit;
  logic        above;
  logic        below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      round_bit <= 1'b0;
      above <= 1'b0;
      below <= 1'b0;
    end else begin
      low <= quotient[15:0];
      round_bit <= shifted[0];
      above <= quotient > 38'sd32767 || (quotient == 38'sd32767 && shifted[0]);
      below <= quotient < -38'sd32768;
    end
  end

  // Round half-up and saturate to 16 bits
  always_comb begin
    if (above) begin
      result = 16'sh7fff;
    end else if (below) begin
      result = -16'sh8000;
    end else begin
      result = $signed(low + {15'd0, round_bit});
    end
  end

  // Flag a value that the saturation changed
  assign clipped = above || below;

endmodule
