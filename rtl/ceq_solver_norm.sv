// Estimate normalizer

module ceq_solver_norm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [23:0] value,
  input  logic [4:0]         shift,
  output logic signed [15:0] result,
  output logic               clipped
);

  // Scale up by 2^14 and append a guard bit, so that one right shift by
  // msb(D) covers both signs of the exponent and leaves the rounding bit at
  // the bottom. The shift is at most 22, so the low 17 bits need no sign.
  logic [16:0] bottom;

  assign bottom = 17'({value, 15'd0} >> shift);

  // Mark the bits of the value that land above the 16-bit quotient; a positive
  // value must have them clear and a negative one set, or the quotient leaves 16 bits
  logic [22:0] upper;
  logic        high_set;
  logic        high_clear;

  always_comb begin
    for (int j = 0; j < 23; j++) begin
      upper[j] = 5'(j) > shift;
    end
  end

  assign high_set = |(value[22:0] & upper);
  assign high_clear = |(~value[22:0] & upper);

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
      low <= bottom[16:1];
      round_bit <= bottom[0];
      above <= !value[23] && (high_set || bottom == 17'h0ffff);
      below <= value[23] && high_clear;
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
