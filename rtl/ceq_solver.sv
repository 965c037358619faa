// Weight solver

module ceq_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  cfg_load,
  input  logic [3:0]  cfg_sweeps,

  input  logic        est_done,
  input  logic        est_half,
  input  logic        est_block0,

  output logic        sm_req,
  output logic [7:0]  sm_addr,
  input  logic [47:0] sm_rdata,

  output logic        sol_ready,
  output logic        sol_ok,
  input  logic        load_req,

  output logic        ld_valid,
  output logic [5:0]  ld_index,
  output logic [23:0] ld_coef,
  output logic [23:0] ld_chan,
  output logic [59:0] ld_gain,
  output logic        ld_done,

  output logic        st_saturated
);

  // Operations in the pipeline
  typedef enum logic [3:0] {
    OP_NONE,
    OP_HEAD,
    OP_TERM,
    OP_END_I,
    OP_END_Q,
    OP_RAW,
    OP_DIAG,
    OP_SCALE,
    OP_GAIN,
    OP_LOAD
  } op_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_RAW,
    S_EXPONENT,
    S_DIAG,
    S_SCALE,
    S_RECIP,
    S_SWEEP,
    S_DRAIN,
    S_GAIN,
    S_FINISH,
    S_WAIT,
    S_LOAD
  } state_t;

  localparam int PIPE = 8;
  localparam int READ_RUN_MAX = 7;
  localparam int QUEUE_DEPTH = 10;
  localparam int QUEUE_PRELOAD = 8;

  state_t state;
  logic [3:0] step;

  // Solve request with its settings, newest wins
  logic       request;
  logic       request_half;
  logic [7:0] request_load;
  logic [3:0] request_sweeps;
  logic       able;
  logic       launch;

  // A load request in the same cycle goes first, and the solve follows it.
  // A result that a newer estimate replaces is never offered.
  assign able = !stop && !start
             && (state == S_IDLE || state == S_FINISH || (state == S_WAIT && !load_req));
  assign launch = able && (request || est_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_half <= 1'b0;
      request_load <= '0;
      request_sweeps <= 4'd1;
    end else begin
      if (start || stop || launch) begin
        request <= 1'b0;
      end else if (est_done) begin
        request <= 1'b1;
      end
      if (est_done) begin
        request_half <= est_half;
        request_load <= cfg_load;
        if (est_block0) begin
          request_sweeps <= 4'(ceq_pkg::FIRST_SWEEPS);
        end else if (cfg_sweeps == 4'd0) begin
          request_sweeps <= 4'd1;
        end else if (cfg_sweeps > 4'(ceq_pkg::MAX_SWEEPS)) begin
          request_sweeps <= 4'(ceq_pkg::MAX_SWEEPS);
        end else begin
          request_sweeps <= cfg_sweeps;
        end
      end
    end
  end

  // Settings of the running solve
  logic       half;
  logic [7:0] loading;
  logic [3:0] sweeps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      loading <= '0;
      sweeps <= 4'd1;
    end else if (state == S_RAW && step == 4'd0) begin
      half <= request_half;
      loading <= request_load;
      sweeps <= request_sweeps;
    end
  end

  // Pipeline tags: stage 0 drives the memory request, stage 2 sees its data
  op_t        kind [PIPE];
  logic       flag [PIPE];
  logic [5:0] column [3];
  logic       pipe_busy;

  always_comb begin
    pipe_busy = 1'b0;
    for (int s = 0; s < PIPE; s++) begin
      if (kind[s] != OP_NONE) begin
        pipe_busy = 1'b1;
      end
    end
  end

  // Row geometry of the sweep
  logic [5:0] row;
  logic [5:0] col;
  logic       antenna;
  logic [4:0] position;
  logic [4:0] low_0;
  logic [4:0] high_0;
  logic [4:0] low_1;
  logic [4:0] high_1;

  assign antenna = row[5];
  assign position = row[4:0];

  always_comb begin
    low_0 = 5'd0;
    if (antenna && position >= 5'd16) begin
      low_0 = position - 5'd16;
    end else if (!antenna && position >= 5'd15) begin
      low_0 = position - 5'd15;
    end
    low_1 = position >= 5'd15 ? position - 5'd15 : 5'd0;
    high_0 = position <= 5'd16 ? position + 5'd15 : 5'd31;
    high_1 = high_0;
    if (!antenna && position <= 5'd15) begin
      high_1 = position + 5'd16;
    end
  end

  // Step to the next column of the band
  function automatic logic [6:0] band_step(input logic [5:0] c, input logic [4:0] last_0,
                                           input logic [4:0] first_1, input logic [4:0] last_1);
    logic [6:0] next;
    if (!c[5]) begin
      next = c[4:0] == last_0 ? {2'b01, first_1} : {1'b0, c + 6'd1};
    end else begin
      next = c[4:0] == last_1 ? 7'h40 : {1'b0, c + 6'd1};
    end
    return next;
  endfunction

  logic [5:0] first_col;
  logic [6:0] step_try;
  logic [6:0] next_col;

  // Only row 0 begins on its own diagonal
  assign first_col = row == 6'd0 ? 6'd1 : {1'b0, low_0};

  // Skip the diagonal
  assign step_try = band_step(col, high_0, low_1, high_1);
  assign next_col = !step_try[6] && step_try[5:0] == row
                  ? band_step(step_try[5:0], high_0, low_1, high_1) : step_try;

  // Lag word and conjugation of A[row][col]
  logic [5:0] lag_word;
  logic       lag_conj;
  logic [5:0] distance;

  always_comb begin
    distance = {1'b0, col[4:0]} - {1'b0, position};
    if (col[5] == antenna) begin
      lag_conj = distance[5];
      lag_word = {1'b0, antenna, distance[5] ? 4'(-distance) : distance[3:0]};
    end else if (!antenna) begin
      lag_conj = 1'b0;
      lag_word = distance + 6'd47;
    end else begin
      lag_conj = 1'b1;
      lag_word = 6'd47 - distance;
    end
  end

  // Sweep issue state
  logic       in_row;
  logic       rows_left;
  logic [3:0] sweeps_left;
  logic [2:0] read_run;
  logic       end_pending;
  logic [1:0] end_wait;
  logic       end_second;
  logic [5:0] end_row;
  logic [3:0] hazard_wait;
  logic       hazard;
  logic [6:0] load_count;

  assign hazard = hazard_wait != 4'd0 && col == end_row;

  // Operation for the next cycle
  op_t        next_kind;
  logic       next_flag;
  logic [7:0] next_addr;
  logic       next_read;
  logic       read_allowed;

  assign read_allowed = read_run < 3'(READ_RUN_MAX);

  always_comb begin
    next_kind = OP_NONE;
    next_flag = 1'b0;
    next_addr = '0;
    case (state)
      S_RAW: begin
        if (step == 4'd1 || step == 4'd2) begin
          next_kind = OP_RAW;
          next_flag = step[1];
          next_addr = {half, 2'b10, step[1], 4'd0};
        end
      end
      S_DIAG: begin
        if (step < 4'd2) begin
          next_kind = OP_DIAG;
          next_flag = step[0];
          next_addr = {half, 2'b10, step[0], 4'd0};
        end
      end
      S_SCALE: begin
        if (step == 4'd0) begin
          next_kind = OP_SCALE;
        end
      end
      S_SWEEP: begin
        if (end_second) begin
          next_kind = OP_END_Q;
        end else if (end_pending && end_wait == 2'd0) begin
          next_kind = OP_END_I;
        end else if (!read_allowed || !rows_left) begin
          next_kind = OP_NONE;
        end else if (!in_row) begin
          next_kind = OP_HEAD;
          next_addr = {half, 1'b0, row[5], row[0], row[4:1]};
        end else if (!hazard) begin
          next_kind = OP_TERM;
          next_flag = lag_conj;
          next_addr = {half, 1'b1, lag_word};
        end
      end
      S_GAIN: begin
        // Issue every other cycle, because each term passes the operand registers twice
        if (kind[0] != OP_GAIN && !load_count[6]) begin
          next_kind = OP_GAIN;
          next_addr = {half, 1'b0, load_count[5], load_count[0], load_count[4:1]};
        end
      end
      S_LOAD: begin
        if (read_allowed && !load_count[6]) begin
          next_kind = OP_LOAD;
          next_addr = {half, 1'b0, load_count[5], load_count[0], load_count[4:1]};
        end
      end
      default: begin
      end
    endcase
  end

  assign next_read = next_kind == OP_HEAD || next_kind == OP_TERM || next_kind == OP_RAW
                  || next_kind == OP_DIAG || next_kind == OP_GAIN || next_kind == OP_LOAD;

  // Advance the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      col <= '0;
      in_row <= 1'b0;
      rows_left <= 1'b0;
      sweeps_left <= '0;
      end_pending <= 1'b0;
      end_wait <= '0;
      end_second <= 1'b0;
      end_row <= '0;
      hazard_wait <= '0;
      read_run <= '0;
      load_count <= '0;
    end else begin
      read_run <= next_read ? read_run + 3'd1 : 3'd0;
      end_second <= next_kind == OP_END_I;
      if (next_kind == OP_END_I) begin
        end_pending <= 1'b0;
      end
      if (end_wait != 2'd0) begin
        end_wait <= end_wait - 2'd1;
      end
      if (hazard_wait != 4'd0) begin
        hazard_wait <= hazard_wait - 4'd1;
      end

      if (state == S_RECIP) begin
        row <= '0;
        in_row <= 1'b0;
        rows_left <= 1'b1;
        sweeps_left <= sweeps;
        end_pending <= 1'b0;
        hazard_wait <= '0;
      end else if (next_kind == OP_HEAD) begin
        in_row <= 1'b1;
        col <= first_col;
      end else if (next_kind == OP_TERM) begin
        col <= next_col[5:0];
        if (next_col[6]) begin
          // The row result leaves the accumulator six cycles after this
          // term, and its first reader may take it ten cycles after
          in_row <= 1'b0;
          row <= row + 6'd1;
          end_pending <= 1'b1;
          end_wait <= 2'd3;
          end_row <= row;
          hazard_wait <= 4'd9;
          if (row == 6'd63) begin
            sweeps_left <= sweeps_left - 4'd1;
            if (sweeps_left == 4'd1) begin
              rows_left <= 1'b0;
            end
          end
        end
      end

      if (state != S_GAIN && state != S_LOAD) begin
        load_count <= '0;
      end else if (next_kind == OP_GAIN || next_kind == OP_LOAD) begin
        load_count <= load_count + 7'd1;
      end
    end
  end

  // Pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < PIPE; s++) begin
        kind[s] <= OP_NONE;
        flag[s] <= 1'b0;
      end
      for (int s = 0; s < 3; s++) begin
        column[s] <= '0;
      end
      sm_req <= 1'b0;
      sm_addr <= '0;
    end else begin
      kind[0] <= start || stop ? OP_NONE : next_kind;
      flag[0] <= next_flag;
      column[0] <= state == S_GAIN ? load_count[5:0] : col;
      sm_req <= next_read && !start && !stop;
      sm_addr <= next_addr;
      for (int s = 1; s < PIPE; s++) begin
        kind[s] <= start || stop ? OP_NONE : kind[s-1];
        flag[s] <= flag[s-1];
      end
      for (int s = 1; s < 3; s++) begin
        column[s] <= column[s-1];
      end
    end
  end

  // Normalize the read word in stages 2 and 3
  logic [4:0]         exponent_shift;
  logic signed [15:0] norm_i;
  logic signed [15:0] norm_q;

  ceq_solver_norm u_norm_i (
    .clk(clk),
    .rst_n(rst_n),
    .value(sm_rdata[23:0]),
    .shift(exponent_shift),
    .result(norm_i)
  );

  ceq_solver_norm u_norm_q (
    .clk(clk),
    .rst_n(rst_n),
    .value(sm_rdata[47:24]),
    .shift(exponent_shift),
    .result(norm_q)
  );

  // Take the raw diagonal words and find the block exponent
  logic signed [23:0] raw_0;
  logic signed [23:0] raw_1;
  logic signed [23:0] diagonal;
  logic               failed;

  assign diagonal = raw_0 > raw_1 ? raw_0 : raw_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_0 <= '0;
      raw_1 <= '0;
    end else if (kind[2] == OP_RAW) begin
      if (flag[2]) begin
        raw_1 <= sm_rdata[23:0];
      end else begin
        raw_0 <= sm_rdata[23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_shift <= '0;
      failed <= 1'b0;
    end else if (state == S_EXPONENT) begin
      failed <= diagonal <= 24'sd0;
      exponent_shift <= '0;
      for (int b = 0; b < 23; b++) begin
        if (diagonal[b]) begin
          exponent_shift <= 5'(b);
        end
      end
    end
  end

  // Iterate, one clock gate per complex word
  logic [31:0] iterate [ceq_pkg::TAPS];
  logic [31:0] write_data;
  logic        write_enable;
  logic [5:0]  write_row;
  logic        clear;
  logic [31:0] word_data;

  assign word_data = clear ? 32'd0 : write_data;

  for (genvar k = 0; k < ceq_pkg::TAPS; k++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(clear || (write_enable && write_row == 6'(k))),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= word_data;
      end
    end

    assign iterate[k] = word;
  end

  // Read one iterate word for the multiplier or the load stream
  logic [5:0]  read_index;
  logic [31:0] read_word;
  logic        out_run;
  logic [5:0]  out_count;

  assign read_word = iterate[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= out_run ? out_count : column[2];
    end
  end

  // Diagonal terms, loading and reciprocals
  logic signed [15:0] diag_0;
  logic signed [15:0] diag_1;
  logic signed [15:0] diag_max;
  logic [15:0]        loaded_0;
  logic [15:0]        loaded_1;
  logic [17:0]        recip_0;
  logic [17:0]        recip_1;
  logic [17:0]        recip_row;

  assign diag_max = diag_0 > diag_1 ? diag_0 : diag_1;
  assign recip_row = end_row[5] ? recip_1 : recip_0;

  // Multiplier operands in stage 3
  logic signed [15:0] op_a_i;
  logic signed [15:0] op_a_q;
  logic signed [15:0] op_w_i;
  logic signed [15:0] op_w_q;
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;
  logic signed [23:0] acc_q_held;

  // Channel tap g[i] from a normalized tap in the operand register
  logic [11:0] chan_i;
  logic [11:0] chan_q;

  function automatic logic [11:0] round_12(input logic signed [15:0] v, input int shift);
    logic signed [16:0] r;
    logic [11:0] out;
    r = (17'(v) + (17'sd1 <<< (shift - 1))) >>> shift;
    if (r > 17'sd2047) begin
      out = 12'h7ff;
    end else if (r < -17'sd2048) begin
      out = 12'h800;
    end else begin
      out = r[11:0];
    end
    return out;
  endfunction

  assign chan_i = round_12(op_a_i, 4);
  assign chan_q = round_12(op_a_q, 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_a_i <= '0;
      op_a_q <= '0;
      op_w_i <= '0;
      op_w_q <= '0;
    end else if (kind[4] == OP_GAIN) begin
      // Take g[i] and v[i] back in for the gain product
      op_a_i <= {{4{chan_i[11]}}, chan_i};
      op_a_q <= {{4{chan_q[11]}}, chan_q};
      op_w_i <= {{4{ld_coef[11]}}, ld_coef[11:0]};
      op_w_q <= {{4{ld_coef[23]}}, ld_coef[23:12]};
    end else begin
      case (kind[3])
        OP_HEAD: begin
          op_a_i <= norm_i;
          op_a_q <= norm_q;
          op_w_i <= 16'sd8192;
          op_w_q <= '0;
        end
        OP_END_I: begin
          // Split acc * r into four products that fit the multipliers
          op_a_i <= {acc_i[23], acc_i[23:9]};
          op_a_q <= {7'd0, acc_i[8:0]};
          op_w_i <= {7'd0, recip_row[17:9]};
          op_w_q <= {7'd0, recip_row[8:0]};
        end
        OP_END_Q: begin
          op_a_i <= {acc_q_held[23], acc_q_held[23:9]};
          op_a_q <= {7'd0, acc_q_held[8:0]};
          op_w_i <= {7'd0, recip_row[17:9]};
          op_w_q <= {7'd0, recip_row[8:0]};
        end
        OP_SCALE: begin
          // L * 32 turns the 13-bit product rounding into rnd(Dn * L, 8)
          op_a_i <= diag_max;
          op_a_q <= '0;
          op_w_i <= {3'd0, loading, 5'd0};
          op_w_q <= '0;
        end
        default: begin
          op_a_i <= norm_i;
          op_a_q <= norm_q;
          op_w_i <= read_word[15:0];
          op_w_q <= read_word[31:16];
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q_held <= '0;
    end else if (kind[3] == OP_END_I) begin
      acc_q_held <= acc_q;
    end
  end

  // Multiply in stage 4
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= op_a_i * op_w_i;
      product_qq <= op_a_q * op_w_q;
      product_iq <= op_a_i * op_w_q;
      product_qi <= op_a_q * op_w_i;
    end
  end

  // Combine and round in stage 5
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [32:0] half_step;
  logic signed [33:0] row_sum;
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;
  logic signed [25:0] row_rounded;

  // A gain product, one stage later than the others, is summed exactly
  assign half_step = kind[6] == OP_GAIN ? 33'sd0 : 33'sd4096;

  always_comb begin
    if (flag[5]) begin
      sum_i = 33'(product_ii) + 33'(product_qq) + half_step;
      sum_q = 33'(product_iq) - 33'(product_qi) + half_step;
    end else begin
      sum_i = 33'(product_ii) - 33'(product_qq) + half_step;
      sum_q = 33'(product_iq) + 33'(product_qi) + half_step;
    end
  end

  // Form rnd(acc * r, 16) from the four row-end products. The low product
  // is below 2^18, so it joins the high one by concatenation, and its low
  // nine bits, which nothing else reaches, drop out before the add.
  assign row_sum = 34'($signed({product_ii[23:0], product_qq[17:9]})) + 34'(product_iq)
                 + 34'(product_qi) + 34'sd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
      row_rounded <= '0;
    end else begin
      term_i <= 20'(sum_i >>> 13);
      term_q <= 20'(sum_q >>> 13);
      row_rounded <= 26'(row_sum >>> 7);
    end
  end

  // Accumulate in stage 6
  logic signed [24:0] diff_i;
  logic signed [24:0] diff_q;
  logic signed [15:0] row_word;
  logic               row_clipped;
  logic signed [16:0] loaded_sum_0;
  logic signed [16:0] loaded_sum_1;

  assign diff_i = 25'(acc_i) - 25'(term_i);
  assign diff_q = 25'(acc_q) - 25'(term_q);

  always_comb begin
    row_clipped = 1'b1;
    if (row_rounded > 26'sd32767) begin
      row_word = 16'sh7fff;
    end else if (row_rounded < -26'sd32768) begin
      row_word = -16'sh8000;
    end else begin
      row_word = row_rounded[15:0];
      row_clipped = 1'b0;
    end
  end

  function automatic logic signed [23:0] clamp_24(input logic signed [24:0] v);
    logic signed [23:0] r;
    if (v > 25'sd8388607) begin
      r = 24'sh7fffff;
    end else if (v < -25'sd8388608) begin
      r = -24'sh800000;
    end else begin
      r = v[23:0];
    end
    return r;
  endfunction

  // Load the diagonal and keep it above the floor
  logic [15:0] loaded_floor_0;
  logic [15:0] loaded_floor_1;

  assign loaded_sum_0 = 17'(diag_0) + 17'(term_i);
  assign loaded_sum_1 = 17'(diag_1) + 17'(term_i);
  assign loaded_floor_0 = loaded_sum_0 < 17'(ceq_pkg::DIAG_FLOOR) ? 16'(ceq_pkg::DIAG_FLOOR) : loaded_sum_0[15:0];
  assign loaded_floor_1 = loaded_sum_1 < 17'(ceq_pkg::DIAG_FLOOR) ? 16'(ceq_pkg::DIAG_FLOOR) : loaded_sum_1[15:0];

  logic signed [15:0] row_word_i;
  logic               saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      row_word_i <= '0;
      write_data <= '0;
      write_enable <= 1'b0;
      write_row <= '0;
      saturated <= 1'b0;
      loaded_0 <= 16'(ceq_pkg::DIAG_FLOOR);
      loaded_1 <= 16'(ceq_pkg::DIAG_FLOOR);
    end else begin
      write_enable <= kind[6] == OP_END_Q;
      case (kind[6])
        OP_HEAD: begin
          acc_i <= 24'(term_i);
          acc_q <= 24'(term_q);
        end
        OP_TERM: begin
          acc_i <= clamp_24(diff_i);
          acc_q <= clamp_24(diff_q);
        end
        OP_GAIN: begin
          // v[i] g[i] stays within 24 bits, because v[i] never has a Q part of -2048
          acc_i <= 24'(sum_i);
          acc_q <= 24'(sum_q);
        end
        OP_END_I: begin
          row_word_i <= row_word;
        end
        OP_END_Q: begin
          write_data <= {row_word, row_word_i};
          write_row <= end_row;
        end
        OP_SCALE: begin
          loaded_0 <= loaded_floor_0;
          loaded_1 <= loaded_floor_1;
        end
        default: begin
        end
      endcase

      if (state == S_RECIP) begin
        saturated <= 1'b0;
      end else if ((kind[6] == OP_END_I || kind[6] == OP_END_Q) && row_clipped) begin
        saturated <= 1'b1;
      end
    end
  end

  // Sum the gain G over the 64 taps in stage 7
  logic signed [29:0] gain_i;
  logic signed [29:0] gain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= '0;
      gain_q <= '0;
    end else if (state == S_DRAIN) begin
      gain_i <= '0;
      gain_q <= '0;
    end else if (kind[7] == OP_GAIN) begin
      gain_i <= gain_i + 30'(acc_i);
      gain_q <= gain_q + 30'(acc_q);
    end
  end

  assign ld_gain = {gain_q, gain_i};

  // Diagonal terms after normalization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_0 <= '0;
      diag_1 <= '0;
    end else if (kind[4] == OP_DIAG) begin
      if (flag[4]) begin
        diag_1 <= op_a_i;
      end else begin
        diag_0 <= op_a_i;
      end
    end
  end

  // Reciprocals, antenna 0 then antenna 1
  logic        divide_begin;
  logic        divide_busy;
  logic        divide_antenna;
  logic [17:0] divide_quotient;

  assign divide_begin = state == S_RECIP && step == 4'd0;

  ceq_solver_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .begin_divide(divide_begin),
    .divisor(divide_antenna ? loaded_1 : loaded_0),
    .busy(divide_busy),
    .quotient(divide_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_0 <= '0;
      recip_1 <= '0;
    end else if (state == S_RECIP && step == 4'd2 && !divide_busy) begin
      if (divide_antenna) begin
        recip_1 <= divide_quotient;
      end else begin
        recip_0 <= divide_quotient;
      end
    end
  end

  // Channel taps for the load, queued against the one-in-eight free cycles
  logic [23:0] queue [16];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_fill;

  for (genvar e = 0; e < 16; e++) begin : g_queue
    if (e < QUEUE_DEPTH) begin : g_entry
      logic        entry_clk;
      logic [23:0] entry;

      ceq_clock_gate u_gate (
        .clk(clk),
        .enable(kind[4] == OP_LOAD && queue_write == 4'(e)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= {chan_q, chan_i};
        end
      end

      assign queue[e] = entry;
    end else begin : g_spare
      assign queue[e] = '0;
    end
  end

  // Coefficient from the iterate: conj(sat(rnd(w, 3), 12)), where the one
  // value that conjugation takes out of range is clipped to 2047
  logic [11:0] coef_i;
  logic [11:0] coef_q_raw;
  logic [11:0] coef_q;

  assign coef_i = round_12(read_word[15:0], 3);
  assign coef_q_raw = round_12(read_word[31:16], 3);
  assign coef_q = coef_q_raw == 12'h800 ? 12'h7ff : 12'(-coef_q_raw);

  // Stream 64 cycles once enough taps are queued
  logic out_stage;
  logic out_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
      out_run <= 1'b0;
      out_count <= '0;
      out_stage <= 1'b0;
      out_started <= 1'b0;
      ld_valid <= 1'b0;
      ld_index <= '0;
      ld_coef <= '0;
      ld_chan <= '0;
    end else if (state != S_LOAD || stop || start) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
      out_run <= 1'b0;
      out_count <= '0;
      out_stage <= 1'b0;
      out_started <= 1'b0;
      ld_valid <= 1'b0;

      // Lend the coefficient register to the gain terms, as the lanes take it only with ld_valid
      if (kind[3] == OP_GAIN) begin
        ld_coef <= {coef_q, coef_i};
      end
    end else begin
      if (kind[4] == OP_LOAD) begin
        queue_write <= queue_write == 4'(QUEUE_DEPTH - 1) ? 4'd0 : queue_write + 4'd1;
        if (queue_fill != 4'(QUEUE_PRELOAD)) begin
          queue_fill <= queue_fill + 4'd1;
        end
      end
      if (queue_fill == 4'(QUEUE_PRELOAD) && !out_started) begin
        out_run <= 1'b1;
        out_started <= 1'b1;
      end
      if (out_run) begin
        out_count <= out_count + 6'd1;
        out_run <= out_count != 6'd63;
      end
      out_stage <= out_run;
      ld_valid <= out_stage;
      if (out_stage) begin
        ld_index <= read_index;
        ld_coef <= {coef_q, coef_i};
        ld_chan <= queue[queue_read];
        queue_read <= queue_read == 4'(QUEUE_DEPTH - 1) ? 4'd0 : queue_read + 4'd1;
      end
    end
  end

  // Solve sequence
  logic finish_bad;

  assign finish_bad = failed || saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= '0;
      divide_antenna <= 1'b0;
      sol_ok <= 1'b0;
      clear <= 1'b0;
      st_saturated <= 1'b0;
      ld_done <= 1'b0;
    end else begin
      clear <= start || (state == S_FINISH && finish_bad);
      st_saturated <= state == S_FINISH && finish_bad;
      ld_done <= 1'b0;
      step <= step + 4'd1;
      if (state == S_FINISH) begin
        sol_ok <= !finish_bad;
      end
      if (start || stop) begin
        state <= S_IDLE;
        sol_ok <= 1'b0;
      end else if (launch) begin
        state <= S_RAW;
        step <= '0;
      end else begin
        case (state)
          S_RAW: begin
            if (step == 4'd5) begin
              state <= S_EXPONENT;
            end
          end
          S_EXPONENT: begin
            state <= S_DIAG;
            step <= '0;
          end
          S_DIAG: begin
            if (failed) begin
              state <= S_FINISH;
            end else if (step == 4'd6) begin
              state <= S_SCALE;
              step <= '0;
            end
          end
          S_SCALE: begin
            if (step == 4'd7) begin
              state <= S_RECIP;
              step <= '0;
              divide_antenna <= 1'b0;
            end
          end
          S_RECIP: begin
            if (step == 4'd2) begin
              step <= 4'd2;
              if (!divide_busy) begin
                step <= '0;
                divide_antenna <= 1'b1;
                if (divide_antenna) begin
                  state <= S_SWEEP;
                end
              end
            end
          end
          S_SWEEP: begin
            if (!rows_left && !end_pending && !end_second) begin
              state <= S_DRAIN;
            end
          end
          S_DRAIN: begin
            if (!pipe_busy && !write_enable) begin
              state <= saturated ? S_FINISH : S_GAIN;
            end
          end
          S_GAIN: begin
            if (load_count[6] && !pipe_busy) begin
              state <= S_FINISH;
            end
          end
          S_FINISH: begin
            state <= S_WAIT;
          end
          S_WAIT: begin
            if (load_req) begin
              if (sol_ok) begin
                state <= S_LOAD;
              end else begin
                state <= S_IDLE;
                ld_done <= 1'b1;
              end
            end
          end
          S_LOAD: begin
            if (ld_valid && ld_index == 6'd63) begin
              state <= S_IDLE;
              ld_done <= 1'b1;
            end
          end
          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  assign sol_ready = state == S_WAIT;

  // A gain term meets no other operation in the stages that it shares
  a_gain_alone : assert property (@(posedge clk) disable iff (!rst_n)
    kind[6] == OP_GAIN |-> kind[5] == OP_NONE && !flag[5] && kind[3] == OP_NONE);

endmodule
