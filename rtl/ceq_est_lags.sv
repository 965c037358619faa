// Estimator lag multipliers

module ceq_est_lags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        arrive,
  input  logic [63:0] chip_data,
  input  logic [7:0]  chip_index,
  input  logic        product_valid,

  input  logic        first_sweep,
  input  logic        odd_sweep,
  input  logic [1:0]  field_sample [0:2],
  input  logic [2:0]  older,
  input  logic [3:0]  window_delay,

  input  logic [3:0]  head_index,
  output logic [47:0] head,
  output logic [1:0]  head_carry,
  output logic [63:0] newest
);

  // Keep the newest chip in flops, since every product and tap takes it
  logic        window_clk;

  ceq_clock_gate u_window_gate (
    .clk(clk),
    .enable(arrive),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else begin
      newest <= chip_data;
    end
  end

  // Write each chip at its index, field f holding the earlier sample for multipliers 4f to
  // 4f+3. A field one chip further back than the window delay takes the chip before, still
  // in the newest register, so that one read serves all three fields.
  logic [47:0] window_in;
  logic [47:0] window_out;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      window_in[16 * f +: 16] = older[f] ? newest[16 * field_sample[f] +: 16] : chip_data[16 * field_sample[f] +: 16];
    end
  end

  ceq_latch_array #(
    .WORDS(16),
    .WIDTH(48)
  ) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(1'b0),
    .write_enable(arrive),
    .write_address(chip_index[3:0]),
    .write_data(window_in),
    .read_address(chip_index[3:0] - window_delay),
    .read_data(window_out)
  );

  // Register the reference of each field, zero in sweep 0 and before chip 0 of the sweep.
  // The read comes from a latch that opens at the falling edge, so this register has half
  // a period for it.
  logic [15:0] reference [0:2];
  logic [2:0]  in_block;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      in_block[f] = !first_sweep && (chip_index >= 8'(window_delay) + 8'(older[f]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 3; f++) begin
        reference[f] <= '0;
      end
    end else begin
      for (int f = 0; f < 3; f++) begin
        reference[f] <= (arrive && in_block[f]) ? window_out[16 * f +: 16] : 16'd0;
      end
    end
  end

  // Multiplier j takes the reference of field j/4 and the later sample j mod 4, or for
  // multipliers 8 and 9 the two samples of field 2's words, which move with the sweep's parity.
  // Sweep 0 holds the lag-0 words, so there every multiplier takes its earlier sample from the
  // newest chip as well, and multiplier 4 takes word 15 with later sample 3, which four lag-0
  // words share. The sums are clocked only for a product, so the first sweep takes the newest
  // chip without checking for a product.
  localparam int EARLY_SAMPLE [0:9] = '{0, 0, 0, 0, 3, 1, 1, 1, 2, 2};

  logic [15:0] early [0:9];
  logic [15:0] late [0:9];

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      early[j] = reference[j / 4];
      late[j] = newest[16 * (j % 4) +: 16];
    end
    late[8] = odd_sweep ? newest[15:0] : newest[47:32];
    late[9] = odd_sweep ? newest[31:16] : newest[63:48];
    if (first_sweep) begin
      for (int j = 0; j < 10; j++) begin
        early[j] = newest[16 * EARLY_SAMPLE[j] +: 16];
      end
      late[4] = newest[63:48];
    end
  end

  // Multiply by the conjugate and accumulate, starting from zero at chip 0 of the sweep.
  // The sums stay in place for the read-modify-write, which takes them by index.
  logic signed [23:0] sum_i [0:9];
  logic signed [23:0] sum_q [0:9];
  logic               sum_clk;
  logic [3:0]         restart;

  // Mark the product of chip 0 from a register, one copy for three multipliers, so that
  // the clear of the sums comes early and does not hold back the product trees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else begin
      restart <= {4{arrive && chip_index == 8'd0}};
    end
  end

  ceq_clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 10; j++) begin
        sum_i[j] <= '0;
        sum_q[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 10; j++) begin
        logic signed [7:0] early_i;
        logic signed [7:0] early_q;
        logic signed [7:0] late_i;
        logic signed [7:0] late_q;
        early_i = early[j][7:0];
        early_q = early[j][15:8];
        late_i = late[j][7:0];
        late_q = late[j][15:8];
        sum_i[j] <= (sum_i[j] & {24{!restart[j / 3]}}) + 24'(early_i * late_i) + 24'(early_q * late_q);
        sum_q[j] <= (sum_q[j] & {24{!restart[j / 3]}}) + 24'(early_q * late_i) - 24'(early_i * late_q);
      end
    end
  end

  // Select the sum that the read-modify-write takes next
  logic signed [23:0] head_i;
  logic signed [23:0] head_q;

  always_comb begin
    head_i = '0;
    head_q = '0;
    for (int j = 0; j < 10; j++) begin
      if (head_index == 4'(j)) begin
        head_i = sum_i[j];
        head_q = sum_q[j];
      end
    end
  end

  // Shift the head sum down by four bits, leaving the rounding bit to the read-modify-write's
  // carry. Only a full-scale lag-0 I sum reaches 2^23, which wraps to -2^23, below any real
  // sum, so that value is read as +2^23.
  logic signed [23:0] shifted_i;
  logic signed [23:0] shifted_q;

  always_comb begin
    shifted_i = head_i >>> 4;
    shifted_q = head_q >>> 4;
    if (head_i == 24'sh800000) begin
      shifted_i = 24'sh080000;
    end
  end

  assign head = {shifted_q, shifted_i};
  assign head_carry = {head_q[3], head_i[3]};

endmodule
