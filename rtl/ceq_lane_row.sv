// Equalizer lane row

module ceq_lane_row
  import ceq_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [LANES-1:0] stall_lane,
  input  logic [LANES-1:0] flush_lane,
  input  logic             bc_valid,
  input  logic             bc_pass,
  input  logic [15:0]      bc_chip,
  input  logic             bc_emit,
  input  logic [63:0]      bc_sample,
  input  logic             ld_valid,
  input  logic [5:0]       ld_index,
  input  logic [23:0]      ld_coef,
  input  logic             eq_rd_en,
  output logic             p1_valid,
  output logic [15:0]      p1_chip,
  output logic [19:0]      p1_data,
  output logic             p2_valid,
  output logic [15:0]      p2_chip,
  output logic [23:0]      p2_i,
  output logic [23:0]      p2_q
);

  // Round half-up by 5 bits and saturate to 10
  function automatic logic [9:0] round_output(logic signed [23:0] value);
    logic signed [19:0] rounded;
    rounded = 20'((25'(value) + 25'sd16) >>> 5);
    if (rounded > 20'sd511) begin
      return 10'h1ff;
    end else if (rounded < -20'sd512) begin
      return 10'h200;
    end
    return rounded[9:0];
  endfunction

  // Lanes, lane 0 at the output end
  logic [47:0] sum0 [LANES + 1];
  logic [47:0] sum1 [LANES + 1];
  logic [LANES-1:0] move;
  logic [LANES-1:0] move_pass;
  logic [LANES-1:0] first_add;

  assign sum0[LANES] = '0;
  assign sum1[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ceq_lane #(
      .LANES(LANES),
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .stall(stall_lane[l]),
      .flush(flush_lane[l]),
      .bc_valid(bc_valid),
      .bc_pass(bc_pass),
      .bc_sample(bc_sample),
      .ld_valid(ld_valid),
      .ld_index(ld_index),
      .ld_coef(ld_coef),
      .next_sum0(sum0[l + 1]),
      .next_sum1(sum1[l + 1]),
      .sum0(sum0[l]),
      .sum1(sum1[l]),
      .move(move[l]),
      .move_pass(move_pass[l]),
      .first_add(first_add[l])
    );
  end

  logic advance;
  logic flush;
  logic output_move;
  logic output_pass;
  logic [47:0] total;

  assign advance = !stall_lane[0];
  assign flush = flush_lane[0];
  assign output_move = advance && move[0];
  assign output_pass = move_pass[0];
  assign total = sum0[0];

  // Chip tags of the broadcast in each pass, one clock gate a pass
  logic [15:0] tag_chip [2];
  logic [1:0]  tag_emit;

  for (genvar p = 0; p < 2; p++) begin : g_tag
    logic        tag_enable;
    logic        tag_clk;
    logic [15:0] chip;

    assign tag_enable = !flush && advance && bc_valid && (bc_pass == 1'(p));

    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(tag_enable),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        chip <= '0;
      end else begin
        chip <= bc_chip;
      end
    end

    assign tag_chip[p] = chip;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_emit <= '0;
    end else if (flush) begin
      tag_emit <= '0;
    end else if (advance && bc_valid) begin
      tag_emit[bc_pass] <= bc_emit;
    end
  end

  // Pass 1 leaves as a pulse, since the despreader never stalls
  logic p1_enable;
  logic p1_clk;

  assign p1_enable = output_move && !output_pass;

  ceq_clock_gate u_p1_gate (
    .clk(clk),
    .enable(p1_enable),
    .scan_en(scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= !flush && p1_enable && tag_emit[0];
    end
  end

  always_ff @(posedge p1_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_chip <= '0;
      p1_data <= '0;
    end else begin
      p1_chip <= tag_chip[0] - 16'd7;
      p1_data <= {round_output(total[47:24]), round_output(total[23:0])};
    end
  end

  // Pass 2 waits for the output stage through a stall
  logic p2_enable;
  logic p2_clk;

  assign p2_enable = !flush && advance && move[0] && output_pass;

  ceq_clock_gate u_p2_gate (
    .clk(clk),
    .enable(p2_enable),
    .scan_en(scan_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (flush) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= move[0] && output_pass && tag_emit[1];
    end
  end

  always_ff @(posedge p2_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_chip <= '0;
      p2_i <= '0;
      p2_q <= '0;
    end else begin
      p2_chip <= tag_chip[1] - 16'd7;
      p2_i <= total[23:0];
      p2_q <= total[47:24];
    end
  end

  // Count advance cycles from each equalizer read to its first product
  logic       read_open;
  logic [3:0] read_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open <= 1'b0;
      read_age <= '0;
    end else if (flush) begin
      read_open <= 1'b0;
    end else if (eq_rd_en) begin
      read_open <= 1'b1;
      read_age <= advance ? 4'd1 : 4'd0;
    end else if (read_open && advance) begin
      read_open <= !first_add[0];
      read_age <= read_age + 4'd1;
    end
  end

  // Six cycles: read, read register, broadcast, operand, multiplier, accumulator
  a_read_to_product : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    (advance && first_add[0]) |-> (read_open && read_age == 4'd5)
  );

  a_read_reaches_lane : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    read_open |-> (read_age <= 4'd5)
  );

  // Every lane steps in lockstep with lane 0
  a_lanes_together : assert property (
    @(posedge clk) disable iff (!rst_n)
    (move == {LANES{move[0]}}) && (move_pass == {LANES{move_pass[0]}}) && (first_add == {LANES{first_add[0]}})
  );

endmodule
