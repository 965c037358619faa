// Interference regenerator

module ceq_regenerator
  import ceq_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         stall,
  input  logic         flush,
  input  logic         rg_prep,
  input  logic [5:0]   rg_addr,
  input  logic         bcast_load,
  input  logic         bcast_pass,
  input  logic         ld_valid,
  input  logic [5:0]   ld_index,
  input  logic [23:0]  ld_chan,
  input  logic [59:0]  ld_gain,
  input  logic [9:0]   cfg_amp,
  output logic         dr_req,
  output logic [5:0]   dr_addr,
  input  logic [11:0]  dr_data,
  output logic [159:0] rg_sub,
  output logic [47:0]  rg_add,
  output logic         rg_busy
);

  // Two multipliers keep up with a 32-cycle chip step, four with the shorter ones
  localparam int RUN = (TAPS + LANES - 1) / LANES;
  localparam int MULTIPLIERS = (2 * RUN >= 32) ? 2 : 4;
  localparam int LENGTH = TAPS / MULTIPLIERS;
  localparam int BLOCK = LENGTH / 2;
  localparam int CODES = MULTIPLIERS / 2;
  localparam int ARRAY_BITS = (MULTIPLIERS == 2) ? 1 : 2;
  localparam int WORD_BITS = $clog2(LENGTH);

  // Wait four cycles for the newest code sum; the first result then lands after the current pass-2 broadcast
  localparam int DELAY = 4;

  logic advance;
  logic accept;

  assign advance = !stall;
  assign accept = rg_prep && advance;

  // Form the add-back gain AG = sat(rnd(Amp G, 10), 20) during the load, one
  // amplitude bit a cycle from the low end. Stepping x = floor((x + bit G) / 2)
  // from x = 512 keeps the rounding exact, because the ten steps shift out
  // exactly the ten bits that rnd drops. Nothing reads the amplitude or AG
  // while a load runs.
  logic [9:0]         amp;
  logic signed [10:0] amp_value;
  logic [15:0]        amp_bits;
  logic               amp_bit;
  logic signed [29:0] load_gain_i;
  logic signed [29:0] load_gain_q;
  logic signed [30:0] back_gain_i;
  logic signed [30:0] back_gain_q;
  logic signed [30:0] gain_sum_i;
  logic signed [30:0] gain_sum_q;

  assign amp_value = {1'b0, amp};
  assign amp_bits = {6'd0, amp};
  assign amp_bit = amp_bits[4'(ld_index[3:0] - 4'd1)];
  assign load_gain_i = ld_gain[29:0];
  assign load_gain_q = ld_gain[59:30];
  assign gain_sum_i = back_gain_i + (amp_bit ? 31'(load_gain_i) : 31'sd0);
  assign gain_sum_q = back_gain_q + (amp_bit ? 31'(load_gain_q) : 31'sd0);

  localparam logic signed [30:0] GAIN_MAX = (31'sd1 <<< (GAIN_W - 1)) - 31'sd1;
  localparam logic signed [30:0] GAIN_MIN = -(31'sd1 <<< (GAIN_W - 1));
  localparam logic signed [30:0] GAIN_HALF = 31'sd1 <<< (GAIN_SHIFT - 1);

  function automatic logic signed [30:0] clamp_gain(input logic signed [30:0] v);
    logic signed [30:0] r;
    if (v > GAIN_MAX) begin
      r = GAIN_MAX;
    end else if (v < GAIN_MIN) begin
      r = GAIN_MIN;
    end else begin
      r = v;
    end
    return r;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp <= '0;
      back_gain_i <= '0;
      back_gain_q <= '0;
    end else if (start) begin
      back_gain_i <= '0;
      back_gain_q <= '0;
    end else if (ld_valid) begin
      if (ld_index == 6'd0) begin
        amp <= cfg_amp;
        back_gain_i <= GAIN_HALF;
        back_gain_q <= GAIN_HALF;
      end else if (ld_index <= 6'(GAIN_SHIFT)) begin
        back_gain_i <= gain_sum_i >>> 1;
        back_gain_q <= gain_sum_q >>> 1;
      end else if (ld_index == 6'(GAIN_SHIFT + 1)) begin
        back_gain_i <= clamp_gain(back_gain_i);
        back_gain_q <= clamp_gain(back_gain_q);
      end
    end
  end

  // Read the newest code sum, which arrives two cycles after the request
  logic        read_wait;
  logic        read_ready;
  logic [11:0] code_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_req <= 1'b0;
      dr_addr <= '0;
      read_wait <= 1'b0;
      read_ready <= 1'b0;
      code_next <= '0;
    end else begin
      dr_req <= accept;
      if (accept) begin
        dr_addr <= rg_addr;
      end
      read_wait <= dr_req;
      read_ready <= read_wait;
      if (read_ready) begin
        code_next <= dr_data;
      end
    end
  end

  // Prep sequencing
  logic       waiting;
  logic [2:0] wait_count;
  logic       select_on;
  logic [4:0] select_count;
  logic       shift_now;

  assign shift_now = waiting && (wait_count == 3'(DELAY));

  // Channel file, array c holding tap i = c + MULTIPLIERS k in word k
  logic [23:0]          channel_word [MULTIPLIERS];
  logic [23:0]          head [MULTIPLIERS];
  logic [WORD_BITS-1:0] read_pointer;

  assign read_pointer = select_count[WORD_BITS-1:0];

  for (genvar c = 0; c < MULTIPLIERS; c++) begin : g_array
    logic write_enable;

    assign write_enable = ld_valid && (ld_index[ARRAY_BITS-1:0] == ARRAY_BITS'(c));

    ceq_latch_array #(
      .WORDS(LENGTH),
      .WIDTH(24)
    ) u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(1'b0),
      .write_enable(write_enable),
      .write_address(ld_index[5:ARRAY_BITS]),
      .write_data(ld_chan),
      .read_address(read_pointer),
      .read_data(channel_word[c])
    );
  end

  // Pipeline stages
  logic               code_valid;
  logic               code_first;
  logic               code_last;
  logic               code_block;
  logic [11:0]        code_reg [CODES];

  logic               pr_valid;
  logic               pr_last;
  logic               pr_block;

  logic               acc_final;
  logic               acc_block;
  logic signed [23:0] acc_even_i;
  logic signed [23:0] acc_even_q;
  logic signed [23:0] acc_odd_i;
  logic signed [23:0] acc_odd_q;

  logic [2:0]         amp_step;
  logic               amp_block;
  logic signed [23:0] amp_in [4];

  logic               ap_valid;
  logic [1:0]         ap_sample;
  logic               ap_quadrature;
  logic signed [34:0] ap;

  logic signed [5:0]  back_code;
  logic signed [19:0] back_factor;
  logic signed [25:0] back_product;

  logic busy;
  logic prep_enable;
  logic prep_clk;

  assign busy = waiting || select_on || code_valid || pr_valid || acc_final || (amp_step != 3'd0) || ap_valid;
  assign prep_enable = flush || (advance && (busy || rg_prep));
  assign rg_busy = busy || rg_prep;

  ceq_clock_gate u_prep_gate (
    .clk(clk),
    .enable(prep_enable),
    .scan_en(scan_en),
    .gated_clk(prep_clk)
  );

  // Code-sum window, element i = cs[j - 7 + i] for pass-2 chip j
  logic [11:0] window [16];
  logic        window_enable;
  logic        window_clk;

  assign window_enable = flush || (advance && shift_now);

  ceq_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  // Code sums before the first pass-1 output of the run read as zero
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        window[i] <= '0;
      end
    end else if (flush) begin
      for (int i = 0; i < 16; i++) begin
        window[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 15; i++) begin
        window[i] <= window[i + 1];
      end
      window[15] <= code_next;
    end
  end

  // Pick the code sum of tap o, CODES taps a cycle
  logic [3:0] select_round;
  logic       select_block;
  logic [11:0] code_select [CODES];

  assign select_round = 4'(select_count % BLOCK);
  assign select_block = select_count >= 5'(BLOCK);

  for (genvar h = 0; h < CODES; h++) begin : g_code
    logic [3:0] tap;

    assign tap = 4'(CODES * select_round + h);
    assign code_select[h] = window[4'd15 - tap];
  end

  // Complex products of the head words
  logic signed [18:0] product_i [MULTIPLIERS];
  logic signed [18:0] product_q [MULTIPLIERS];

  for (genvar c = 0; c < MULTIPLIERS; c++) begin : g_product
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [5:0]  code_i;
    logic signed [5:0]  code_q;

    assign tap_i = head[c][11:0];
    assign tap_q = head[c][23:12];
    assign code_i = code_reg[c / 2][5:0];
    assign code_q = code_reg[c / 2][11:6];
    assign product_i[c] = 19'(tap_i * code_i) - 19'(tap_q * code_q);
    assign product_q[c] = 19'(tap_i * code_q) + 19'(tap_q * code_i);
  end

  // Even multipliers build r_2a, odd ones r_2a+1, straight from the products
  logic signed [23:0] sum_even_i;
  logic signed [23:0] sum_even_q;
  logic signed [23:0] sum_odd_i;
  logic signed [23:0] sum_odd_q;

  always_comb begin
    sum_even_i = code_first ? 24'sd0 : acc_even_i;
    sum_even_q = code_first ? 24'sd0 : acc_even_q;
    sum_odd_i = code_first ? 24'sd0 : acc_odd_i;
    sum_odd_q = code_first ? 24'sd0 : acc_odd_q;
    for (int c = 0; c < MULTIPLIERS; c += 2) begin
      sum_even_i = sum_even_i + 24'(product_i[c]);
      sum_even_q = sum_even_q + 24'(product_q[c]);
      sum_odd_i = sum_odd_i + 24'(product_i[c + 1]);
      sum_odd_q = sum_odd_q + 24'(product_q[c + 1]);
    end
  end

  // Step through the amplitude products, I and Q of each sample pair
  logic [2:0] amp_step_next;

  always_comb begin
    if (acc_final) begin
      amp_step_next = 3'd1;
    end else if (amp_step == 3'd4) begin
      amp_step_next = 3'd0;
    end else if (amp_step != 3'd0) begin
      amp_step_next = amp_step + 3'd1;
    end else begin
      amp_step_next = 3'd0;
    end
  end

  // The add-back takes cs_I AG_I, cs_Q AG_Q, cs_I AG_Q and cs_Q AG_I in the
  // four steps, each operand chosen by one bit of the step. The oldest code sum
  // is read in the step itself, which ends long before the next shift of the window.
  logic signed [5:0] oldest_i;
  logic signed [5:0] oldest_q;

  assign oldest_i = window[0][5:0];
  assign oldest_q = window[0][11:6];
  assign back_code = amp_step[0] ? oldest_i : oldest_q;
  assign back_factor = amp_step[1] ? back_gain_q[19:0] : back_gain_i[19:0];

  // Control, cleared by a flush
  always_ff @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
      select_on <= 1'b0;
      select_count <= '0;
      code_valid <= 1'b0;
      code_first <= 1'b0;
      code_last <= 1'b0;
      code_block <= 1'b0;
      pr_valid <= 1'b0;
      pr_last <= 1'b0;
      pr_block <= 1'b0;
      acc_final <= 1'b0;
      acc_block <= 1'b0;
      amp_step <= '0;
      amp_block <= 1'b0;
      ap_valid <= 1'b0;
      ap_sample <= '0;
      ap_quadrature <= 1'b0;
    end else if (flush) begin
      waiting <= 1'b0;
      select_on <= 1'b0;
      code_valid <= 1'b0;
      pr_valid <= 1'b0;
      acc_final <= 1'b0;
      amp_step <= '0;
      ap_valid <= 1'b0;
    end else begin
      // Wait for the code sum, then shift it in
      if (accept) begin
        waiting <= 1'b1;
        wait_count <= 3'd1;
      end else if (shift_now) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        wait_count <= wait_count + 3'd1;
      end

      // Step the code sum and the read pointer together
      if (shift_now) begin
        select_on <= 1'b1;
        select_count <= '0;
      end else if (select_on) begin
        select_on <= select_count != 5'(LENGTH - 1);
        select_count <= select_count + 5'd1;
      end

      code_valid <= select_on;
      code_first <= select_round == 4'd0;
      code_last <= select_round == 4'(BLOCK - 1);
      code_block <= select_block;

      // Multiply from the head words
      pr_valid <= code_valid;
      pr_last <= code_last;
      pr_block <= code_block;
      acc_final <= pr_valid && pr_last;
      acc_block <= pr_block;

      // Scale both samples by the amplitude, I then Q
      amp_step <= amp_step_next;
      if (acc_final) begin
        amp_block <= acc_block;
      end
      ap_valid <= amp_step != 3'd0;
      ap_sample <= {amp_block, amp_step >= 3'd3};
      ap_quadrature <= !amp_step[0];
    end
  end

  // Datapath, which no flush holds, because no valid flag reads it after one
  always_ff @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_even_i <= '0;
      acc_even_q <= '0;
      acc_odd_i <= '0;
      acc_odd_q <= '0;
      back_product <= '0;
      for (int h = 0; h < CODES; h++) begin
        code_reg[h] <= '0;
      end
      for (int c = 0; c < MULTIPLIERS; c++) begin
        head[c] <= '0;
      end
    end else begin
      for (int h = 0; h < CODES; h++) begin
        code_reg[h] <= code_select[h];
      end

      // Register the words at the pointer, because a latch read leaves only the low half of the cycle
      for (int c = 0; c < MULTIPLIERS; c++) begin
        head[c] <= channel_word[c];
      end

      // Accumulate r_s over the sixteen taps. The sums run on between blocks,
      // because the first product of a block restarts them.
      acc_even_i <= sum_even_i;
      acc_even_q <= sum_even_q;
      acc_odd_i <= sum_odd_i;
      acc_odd_q <= sum_odd_q;

      // Multiply by the add-back gain in the step that selects the operands
      back_product <= back_code * back_factor;
    end
  end

  // Take the four sums as they end, and hold them while the amplitude steps through them
  logic amp_in_enable;
  logic amp_in_clk;

  assign amp_in_enable = advance && !flush && pr_valid && pr_last;

  ceq_clock_gate u_amp_in_gate (
    .clk(clk),
    .enable(amp_in_enable),
    .scan_en(scan_en),
    .gated_clk(amp_in_clk)
  );

  always_ff @(posedge amp_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        amp_in[n] <= '0;
      end
    end else begin
      amp_in[0] <= acc_even_i;
      amp_in[1] <= acc_even_q;
      amp_in[2] <= acc_odd_i;
      amp_in[3] <= acc_odd_q;
    end
  end

  // Results for the next pass-2 broadcast
  logic [19:0]        ap_rounded;
  logic signed [25:0] back_partial;
  logic signed [26:0] back_sum;
  logic [47:0]        add_next;
  logic               result_write;

  // Scale by the amplitude in the cycle that writes the field
  assign ap = 35'(amp_in[{ap_sample[0], ap_quadrature}]) * 35'(amp_value);
  assign ap_rounded = 20'((ap + (35'sd1 <<< 11)) >>> 12);
  assign back_sum = ap_sample[0] ? 27'(back_partial) + 27'(back_product) : 27'(back_partial) - 27'(back_product);
  assign result_write = advance && !flush && ap_valid;

  // Write each field of rg_sub on a clock of its own
  for (genvar field = 0; field < 8; field++) begin : g_field
    logic field_enable;
    logic field_clk;

    assign field_enable = result_write && ({ap_sample, ap_quadrature} == 3'(field));

    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(field_enable),
      .scan_en(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        rg_sub[20 * field +: 20] <= '0;
      end else begin
        rg_sub[20 * field +: 20] <= ap_rounded;
      end
    end
  end

  // Keep the rounded I product of a sample one step, for its Q step
  always_ff @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_partial <= '0;
    end else begin
      back_partial <= back_product + (26'sd1 <<< (ADD_BACK_SHIFT - 1));
    end
  end

  // Form u[K] from the products of the first sample pair, I then Q
  for (genvar half = 0; half < 2; half++) begin : g_add
    logic add_enable;
    logic add_clk;

    assign add_enable = result_write && !ap_sample[1] && ap_quadrature && (ap_sample[0] == 1'(half));

    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(add_enable),
      .scan_en(scan_en),
      .gated_clk(add_clk)
    );

    always_ff @(posedge add_clk or negedge rst_n) begin
      if (!rst_n) begin
        add_next[24 * half +: 24] <= '0;
      end else begin
        add_next[24 * half +: 24] <= 24'(back_sum >>> ADD_BACK_SHIFT);
      end
    end
  end

  // Hand u[K] over when its pass-2 broadcast loads
  logic add_clk;

  ceq_clock_gate u_add_gate (
    .clk(clk),
    .enable(advance && bcast_load && bcast_pass),
    .scan_en(scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_add <= '0;
    end else begin
      rg_add <= add_next;
    end
  end

  // The channel file, the amplitude and AG change only while no convolution or scaling runs
  a_load_apart : assert property (@(posedge clk) disable iff (!rst_n) ld_valid |-> !busy);

endmodule
