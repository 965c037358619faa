// Scrambling code preset

module ceq_code_preset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch,
  input  logic        clear,
  input  logic [12:0] code_number,
  output logic [17:0] start_x,
  output logic        ready
);

  logic [12:0] remaining;
  logic        busy;

  // Step x from 1,0,...,0 once per cycle, code_number times
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x <= 18'h00001;
      remaining <= '0;
      busy <= 1'b0;
      ready <= 1'b0;
    end else if (clear) begin
      remaining <= '0;
      busy <= 1'b0;
      ready <= 1'b0;
    end else if (launch) begin
      start_x <= 18'h00001;
      remaining <= code_number;
      busy <= 1'b1;
      ready <= 1'b0;
    end else if (busy) begin
      if (remaining == 13'd0) begin
        busy <= 1'b0;
        ready <= 1'b1;
      end else begin
        start_x <= {start_x[0] ^ start_x[7], start_x[17:1]};
        remaining <= remaining - 13'd1;
      end
    end
  end

endmodule
