// Despreader

module ceq_despreader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        stop,
  input  logic [35:0] code_state [0:3],

  input  logic        p1_valid,
  input  logic [15:0] p1_chip,
  input  logic [19:0] p1_data,

  output logic        dm_we,
  output logic [5:0]  dm_addr,
  output logic [11:0] dm_wdata,
  input  logic        dm_gnt,

  output logic [15:0] dec_chip
);

  // Sign of chip i of the SF16 OVSF code k, 1 for -1
  function automatic logic ovsf_sign(input logic [3:0] k, input logic [3:0] i);
    ovsf_sign = ^(k & {i[0], i[1], i[2], i[3]});
  endfunction

  logic clear;

  assign clear = start || stop;

  // Take the chip and reload the scrambler at a block start
  logic        arrived;
  logic [15:0] chip;
  logic [9:0]  data_i;
  logic [9:0]  data_q;
  logic        block_start;
  logic [35:0] block_state;

  assign block_start = p1_valid && (p1_chip[7:0] == 8'd0);
  assign block_state = code_state[p1_chip[9:8]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= p1_valid && !clear;
    end
  end

  logic take_clk;

  ceq_clock_gate u_take_gate (
    .clk(clk),
    .enable(p1_valid),
    .scan_en(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      data_i <= '0;
      data_q <= '0;
    end else begin
      chip <= p1_chip;
      data_i <= p1_data[9:0];
      data_q <= p1_data[19:10];
    end
  end

  logic        code_i;
  logic        code_q;
  logic [17:0] unused_state_x;
  logic [17:0] unused_state_y;

  ceq_scrambler u_scrambler (
    .clk(clk),
    .rst_n(rst_n),
    .load(block_start),
    .load_x(block_state[17:0]),
    .load_y(block_state[35:18]),
    .step(arrived),
    .state_x(unused_state_x),
    .state_y(unused_state_y),
    .code_i(code_i),
    .code_q(code_q)
  );

  // Descramble by conj(S), a sign change per part
  logic signed [11:0] term_yi_zi;
  logic signed [11:0] term_yq_zq;
  logic signed [11:0] term_yq_zi;
  logic signed [11:0] term_yi_zq;

  assign term_yi_zi = code_i ? -12'(signed'(data_i)) : 12'(signed'(data_i));
  assign term_yq_zq = code_q ? -12'(signed'(data_q)) : 12'(signed'(data_q));
  assign term_yq_zi = code_i ? -12'(signed'(data_q)) : 12'(signed'(data_q));
  assign term_yi_zq = code_q ? -12'(signed'(data_i)) : 12'(signed'(data_i));

  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic [3:0]         index;
  logic [15:0]        codes_i;
  logic [15:0]        codes_q;

  logic arrived_clk;

  ceq_clock_gate u_arrived_gate (
    .clk(clk),
    .enable(arrived),
    .scan_en(scan_en),
    .gated_clk(arrived_clk)
  );

  always_ff @(posedge arrived_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
      z_q <= '0;
      index <= '0;
    end else begin
      z_i <= term_yi_zi + term_yq_zq;
      z_q <= term_yq_zi - term_yi_zq;
      index <= chip[3:0];
    end
  end

  // Keep each chip's code bits apart, as each bit has an enable of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codes_i <= '0;
      codes_q <= '0;
    end else if (arrived) begin
      codes_i[chip[3:0]] <= code_i;
      codes_q[chip[3:0]] <= code_q;
    end
  end

  // Rotate the code sums past one adder, one code per cycle
  logic        rotating;
  logic [3:0]  code;
  logic [15:0] symbol_base;

  logic [14:0][15:0] sum_i;
  logic [14:0][15:0] sum_q;

  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic [15:0]        flipped_i;
  logic [15:0]        flipped_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic               negate;
  logic               last_code;
  logic               last_chip;

  // Add or subtract in one adder, with the sign as carry in
  assign negate = ovsf_sign(code, index);
  assign base_i = (index == 4'd0) ? 16'sd0 : signed'(sum_i[0]);
  assign base_q = (index == 4'd0) ? 16'sd0 : signed'(sum_q[0]);
  assign flipped_i = 16'(z_i) ^ {16{negate}};
  assign flipped_q = 16'(z_q) ^ {16{negate}};
  assign next_i = base_i + signed'(flipped_i) + 16'(negate);
  assign next_q = base_q + signed'(flipped_q) + 16'(negate);
  assign last_code = (code == 4'd15);
  assign last_chip = (index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
      code <= 4'd1;
    end else if (clear) begin
      rotating <= 1'b0;
      code <= 4'd1;
    end else if (arrived) begin
      rotating <= 1'b1;
      code <= 4'd1;
    end else if (rotating) begin
      rotating <= !last_code;
      code <= code + 4'd1;
    end
  end

  logic base_enable;
  logic base_clk;

  assign base_enable = arrived && !clear;

  ceq_clock_gate u_base_gate (
    .clk(clk),
    .enable(base_enable),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_base <= '0;
    end else begin
      symbol_base <= {chip[15:4], 4'd0};
    end
  end

  logic rotate_clk;

  ceq_clock_gate u_rotate_gate (
    .clk(clk),
    .enable(rotating),
    .scan_en(scan_en),
    .gated_clk(rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= {next_i, sum_i[14:1]};
      sum_q <= {next_q, sum_q[14:1]};
    end
  end

  // Slice codes 1 to 15 on the last chip of the symbol, sgn(0) = +1
  logic [14:0] sign_i;
  logic [14:0] sign_q;
  logic        sliced;
  logic        slice_enable;
  logic        slice_clk;

  assign slice_enable = rotating && last_chip;

  ceq_clock_gate u_slice_gate (
    .clk(clk),
    .enable(slice_enable),
    .scan_en(scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_i <= '0;
      sign_q <= '0;
    end else begin
      sign_i <= {next_i[15], sign_i[14:1]};
      sign_q <= {next_q[15], sign_q[14:1]};
    end
  end

  // Keep the symbol's scrambling code and base for the writes
  logic [15:0] write_codes_i;
  logic [15:0] write_codes_q;
  logic [15:0] write_base;
  logic        symbol_end;
  logic        symbol_clk;

  assign symbol_end = rotating && last_chip && last_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sliced <= 1'b0;
    end else begin
      sliced <= symbol_end && !clear;
    end
  end

  ceq_clock_gate u_symbol_gate (
    .clk(clk),
    .enable(symbol_end),
    .scan_en(scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_codes_i <= '0;
      write_codes_q <= '0;
      write_base <= '0;
    end else begin
      write_codes_i <= codes_i;
      write_codes_q <= codes_q;
      write_base <= symbol_base;
    end
  end

  // Respread the decisions for chip w as 15 - 2 x (sign disagreements)
  logic [3:0]  word;
  logic [3:0]  word_next;
  logic [14:0] flips_i;
  logic [14:0] flips_q;
  logic [3:0]  count_i;
  logic [3:0]  count_q;

  assign word = sliced ? 4'd0 : word_next;

  always_comb begin
    for (int k = 1; k < 16; k++) begin
      flips_i[k-1] = sign_i[k-1] ^ ovsf_sign(4'(k), word);
      flips_q[k-1] = sign_q[k-1] ^ ovsf_sign(4'(k), word);
    end
  end

  always_comb begin
    count_i = '0;
    count_q = '0;
    for (int k = 0; k < 15; k++) begin
      count_i = count_i + 4'(flips_i[k]);
      count_q = count_q + 4'(flips_q[k]);
    end
  end

  logic signed [5:0] spread_i;
  logic signed [5:0] spread_q;

  assign spread_i = 6'sd15 - signed'({1'b0, count_i, 1'b0});
  assign spread_q = 6'sd15 - signed'({1'b0, count_q, 1'b0});

  // Rescramble by S
  logic              word_code_i;
  logic              word_code_q;
  logic signed [5:0] spread_i_zi;
  logic signed [5:0] spread_q_zq;
  logic signed [5:0] spread_i_zq;
  logic signed [5:0] spread_q_zi;
  logic signed [5:0] sum_word_i;
  logic signed [5:0] sum_word_q;

  assign word_code_i = write_codes_i[word];
  assign word_code_q = write_codes_q[word];
  assign spread_i_zi = word_code_i ? -spread_i : spread_i;
  assign spread_q_zq = word_code_q ? -spread_q : spread_q;
  assign spread_i_zq = word_code_q ? -spread_i : spread_i;
  assign spread_q_zi = word_code_i ? -spread_q : spread_q;
  assign sum_word_i = spread_i_zi - spread_q_zq;
  assign sum_word_q = spread_i_zq + spread_q_zi;

  // Write the 16 code sums in free cycles of the decision memory
  logic write_done;
  logic write_next;
  logic write_clk;

  assign write_done = dm_we && dm_gnt && (word_next == 4'd0);
  assign write_next = !clear && (sliced || (dm_we && dm_gnt && !write_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_we <= 1'b0;
      word_next <= '0;
    end else if (clear) begin
      dm_we <= 1'b0;
      word_next <= '0;
    end else if (write_next) begin
      dm_we <= 1'b1;
      word_next <= word + 4'd1;
    end else if (write_done) begin
      dm_we <= 1'b0;
    end
  end

  ceq_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_next),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_addr <= '0;
      dm_wdata <= '0;
    end else begin
      dm_addr <= {write_base[5:4], word};
      dm_wdata <= {sum_word_q, sum_word_i};
    end
  end

  // Publish the chip below which every code sum is written
  logic publish_enable;
  logic publish_clk;

  assign publish_enable = clear || write_done;

  ceq_clock_gate u_publish_gate (
    .clk(clk),
    .enable(publish_enable),
    .scan_en(scan_en),
    .gated_clk(publish_clk)
  );

  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_chip <= '0;
    end else if (clear) begin
      dec_chip <= '0;
    end else begin
      dec_chip <= write_base + 16'd16;
    end
  end

  // A chip step is longer than a rotation, and a symbol's writes end long
  // before the next symbol is sliced
  a_chip_spacing : assert property (
    @(posedge clk)
    p1_valid |-> !(arrived || rotating)
  );

  a_writes_done : assert property (
    @(posedge clk)
    sliced |-> !dm_we
  );

endmodule
