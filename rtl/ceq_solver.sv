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
  input  logic        est_block0,

  output logic        sm_req,
  output logic [7:0]  sm_addr,
  input  logic [47:0] sm_rdata,

  output logic        sd_req,
  output logic        sd_we,
  output logic [7:0]  sd_addr,
  output logic [23:0] sd_wdata,
  input  logic        sd_gnt,
  input  logic [23:0] sd_rdata,

  output logic        sl_req,
  output logic [5:0]  sl_addr,
  input  logic        sl_gnt,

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

  // Operations in the lag pipeline
  typedef enum logic [3:0] {
    OP_NONE,
    OP_RAW,
    OP_SCALE,
    OP_DIAG,
    OP_TERM,
    OP_ROW1,
    OP_END0,
    OP_END1,
    OP_GAIN
  } op_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_RAW,
    S_EXPONENT,
    S_SCALE,
    S_DIAG,
    S_SWEEP,
    S_DRAIN,
    S_CHANNEL,
    S_FINISH,
    S_WAIT,
    S_LOAD
  } state_t;

  // Tap reads from the decision memory
  typedef enum logic [1:0] {
    TAP_IDLE,
    TAP_PEAK,
    TAP_HEADS,
    TAP_CHANNEL
  } tap_mode_t;

  localparam int PIPE = 8;

  // Slots of a pair's frame: 68 lag reads, with the previous pair's row ends at three fixed slots
  localparam int SLOT_END0 = 3;
  localparam int SLOT_ROW1 = 8;
  localparam int SLOT_END1 = 13;
  localparam int SLOT_LAST = 70;
  localparam int SLOT_FETCH = 16;

  state_t     state;
  logic [3:0] step;

  // Solve request with its settings, newest wins
  logic       request;
  logic       request_block0;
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
      request_block0 <= 1'b0;
      request_load <= '0;
      request_sweeps <= 4'd1;
    end else begin
      if (start || stop || launch) begin
        request <= 1'b0;
      end else if (est_done) begin
        request <= 1'b1;
      end
      if (est_done) begin
        request_block0 <= est_block0;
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
  logic       block0;
  logic [7:0] loading;
  logic [3:0] sweeps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block0 <= 1'b0;
      loading <= '0;
      sweeps <= 4'd1;
    end else if (state == S_RAW && step == 4'd0) begin
      block0 <= request_block0;
      loading <= request_load;
      sweeps <= request_sweeps;
    end
  end

  // Pipeline tags: stage 0 drives the memory request, stage 3 holds its data
  // (one-bit tags are packed vectors, so that every reader of the RTL numbers their bits as written)
  op_t        kind [PIPE];
  logic [6:0] conj;
  logic [PIPE-1:0] take0;
  logic [PIPE-1:0] take1;
  logic [PIPE-1:0] first;
  logic [PIPE-1:0] last;
  logic [5:0] column [4];
  logic       pipe_idle;

  always_comb begin
    pipe_idle = 1'b1;
    for (int k = 0; k < PIPE; k++) begin
      if (kind[k] != OP_NONE) begin
        pipe_idle = 1'b0;
      end
    end
  end

  // Frame of the current pair (s, o0) and its read (r, j)
  logic [6:0] slot;
  logic [1:0] group;
  logic [4:0] lag;
  logic [4:0] pair;
  logic [4:0] prev_pair;
  logic       prev_valid;
  logic [3:0] sweeps_left;
  logic       live;
  logic       sweep_over;
  logic       heads_ready;

  logic [1:0]        stream;
  logic [3:0]        first_tap;
  logic [1:0]        other;
  logic signed [5:0] lag_m;
  logic [3:0]        lag_abs;
  logic              direct;
  logic              own;
  logic              own0;
  logic              own1;
  logic [7:0]        term_addr;
  logic              term_take0;
  logic              term_take1;
  logic [1:0]        prev_stream;
  logic [5:0]        prev_row0;

  assign stream = pair[4:3];
  assign first_tap = {pair[2:0], 1'b0};
  assign other = stream + group + 2'd1;
  assign lag_m = $signed({1'b0, lag}) - $signed({2'b00, first_tap}) - 6'sd1;
  assign lag_abs = lag_m[5] ? 4'(-lag_m) : lag_m[3:0];

  // L(s, r, m) is word 16|m| + 4s + r, or the conjugate of word 16|m| + 4r + s
  assign direct = !lag_m[5] && (lag_m != 6'sd0 || stream <= other);
  assign term_addr = direct ? {lag_abs, stream, other} : {lag_abs, other, stream};

  // Row (s, o0) takes column j - 1 and row (s, o0 + 1) column j; neither takes its own diagonal,
  // and row (s, o0 + 1) leaves column (s, o0) for last
  assign own = group == 2'd3;
  assign own0 = own && lag == {1'b0, first_tap} + 5'd1;
  assign own1 = own && (lag == {1'b0, first_tap} || lag == {1'b0, first_tap} + 5'd1);
  assign term_take0 = lag != 5'd0 && !own0;
  assign term_take1 = lag != 5'd16 && !own1;

  assign prev_stream = prev_pair[4:3];
  assign prev_row0 = {prev_stream[1], prev_pair[2:0], 1'b0, prev_stream[0]};

  logic end_slot;
  logic frame_wait;
  logic frame_end;
  logic more_pairs;

  assign end_slot = slot == 7'(SLOT_END0) || slot == 7'(SLOT_ROW1) || slot == 7'(SLOT_END1);
  assign frame_wait = slot == 7'd0 && live && !heads_ready;
  assign frame_end = live ? slot == 7'(SLOT_LAST) : slot == 7'(SLOT_END1);
  assign more_pairs = !(pair == 5'd31 && sweeps_left == 4'd1);

  // Setup and gain counters
  logic [1:0] diag_stream;
  logic       diag_issued;
  logic       divide_done;
  logic [5:0] gain_count;
  logic [1:0] peak_stream;

  // Tap pipeline and channel words, declared here for the stages that use them
  logic [4:1]  tap_valid;
  tap_mode_t   tap_kind [1:4];
  logic [1:0]  tap_part [1:4];
  logic        tap_clipped;
  logic        gain_enter;
  logic        chan_full;
  logic [23:0] chan_word;

  // Operation for the next cycle
  op_t        next_kind;
  logic       next_conj;
  logic       next_take0;
  logic       next_take1;
  logic       next_first;
  logic       next_last;
  logic [5:0] next_column;
  logic [7:0] next_addr;
  logic       next_read;
  logic       failed;

  always_comb begin
    next_kind = OP_NONE;
    next_conj = 1'b0;
    next_take0 = 1'b0;
    next_take1 = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_column = '0;
    next_addr = '0;
    case (state)
      S_RAW: begin
        if (step < 4'd4) begin
          next_kind = OP_RAW;
          next_column = {4'd0, step[1:0]};
          next_addr = {4'd0, step[1:0], step[1:0]};
        end
      end
      S_SCALE: begin
        if (step == 4'd0 && !failed) begin
          next_kind = OP_SCALE;
          next_addr = {4'd0, peak_stream, peak_stream};
        end
      end
      S_DIAG: begin
        if (!diag_issued) begin
          next_kind = OP_DIAG;
          next_addr = {4'd0, diag_stream, diag_stream};
        end
      end
      S_SWEEP: begin
        if (!frame_wait && !sweep_over) begin
          if (end_slot) begin
            if (prev_valid) begin
              if (slot == 7'(SLOT_END0)) begin
                next_kind = OP_END0;
              end else if (slot == 7'(SLOT_ROW1)) begin
                // Read L(s, s, -1) again for row (s, o0 + 1)'s last term, with the new w[(s, o0)]
                next_kind = OP_ROW1;
                next_conj = 1'b1;
                next_take1 = 1'b1;
                next_column = prev_row0;
                next_addr = {4'd1, prev_stream, prev_stream};
              end else begin
                next_kind = OP_END1;
              end
            end
          end else if (live) begin
            next_kind = OP_TERM;
            next_conj = !direct;
            next_take0 = term_take0;
            next_take1 = term_take1;
            next_first = group == 2'd0 && lag == 5'd0;
            next_last = group == 2'd3 && lag == 5'd16;
            next_column = {other[1], lag[3:0], other[0]};
            next_addr = term_addr;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign next_read = next_kind == OP_RAW || next_kind == OP_SCALE || next_kind == OP_DIAG
                  || next_kind == OP_TERM || next_kind == OP_ROW1;

  // Advance the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      group <= '0;
      lag <= '0;
      pair <= '0;
      prev_pair <= '0;
      prev_valid <= 1'b0;
      sweeps_left <= '0;
      live <= 1'b0;
      sweep_over <= 1'b0;
    end else if (state != S_SWEEP) begin
      slot <= '0;
      group <= '0;
      lag <= '0;
      pair <= '0;
      prev_valid <= 1'b0;
      sweeps_left <= sweeps;
      live <= 1'b1;
      sweep_over <= 1'b0;
    end else if (!frame_wait && !sweep_over) begin
      slot <= frame_end ? 7'd0 : slot + 7'd1;
      if (next_kind == OP_TERM) begin
        lag <= lag == 5'd16 ? 5'd0 : lag + 5'd1;
        if (lag == 5'd16) begin
          group <= group + 2'd1;
        end
      end
      if (frame_end) begin
        if (live) begin
          prev_valid <= 1'b1;
          prev_pair <= pair;
          pair <= pair + 5'd1;
          if (pair == 5'd31) begin
            sweeps_left <= sweeps_left - 4'd1;
          end
          live <= more_pairs;
        end else begin
          prev_valid <= 1'b0;
          sweep_over <= 1'b1;
        end
      end
    end
  end

  // Pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PIPE; k++) begin
        kind[k] <= OP_NONE;
        take0[k] <= 1'b0;
        take1[k] <= 1'b0;
        first[k] <= 1'b0;
        last[k] <= 1'b0;
      end
      for (int k = 0; k < 7; k++) begin
        conj[k] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        column[k] <= '0;
      end
      sm_req <= 1'b0;
      sm_addr <= '0;
    end else begin
      kind[0] <= start || stop ? OP_NONE : next_kind;
      conj[0] <= next_conj;
      take0[0] <= next_take0;
      take1[0] <= next_take1;
      first[0] <= next_first;
      last[0] <= next_last;
      column[0] <= next_column;
      sm_req <= next_read && !start && !stop;
      sm_addr <= next_addr;
      for (int k = 1; k < PIPE; k++) begin
        kind[k] <= start || stop ? OP_NONE : kind[k-1];
        take0[k] <= take0[k-1];
        take1[k] <= take1[k-1];
        first[k] <= first[k-1];
        last[k] <= last[k-1];
      end
      for (int k = 1; k < 7; k++) begin
        conj[k] <= conj[k-1];
      end
      for (int k = 1; k < 4; k++) begin
        column[k] <= column[k-1];
      end

      // Enter each channel word's gain term at stage 4, where its coefficient is read
      if (gain_enter) begin
        kind[4] <= OP_GAIN;
        conj[4] <= 1'b0;
      end
    end
  end

  // Take the lag word on from the macro pins, which lie far from here
  logic [47:0] raw_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_word <= '0;
    end else begin
      raw_word <= sm_rdata;
    end
  end

  // Largest raw diagonal term and the block exponent
  logic signed [23:0] peak_raw;
  logic [4:0]         exponent_shift;

  logic peak_raw_clk;

  ceq_clock_gate u_peak_raw_gate (
    .clk(clk),
    .enable(kind[3] == OP_RAW && (column[3][1:0] == 2'd0 || $signed(raw_word[23:0]) > peak_raw)),
    .scan_en(scan_en),
    .gated_clk(peak_raw_clk)
  );

  always_ff @(posedge peak_raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_raw <= '0;
      peak_stream <= '0;
    end else begin
      peak_raw <= raw_word[23:0];
      peak_stream <= column[3][1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_shift <= '0;
      failed <= 1'b0;
    end else if (state == S_EXPONENT) begin
      failed <= peak_raw <= 24'sd0;
      exponent_shift <= '0;
      for (int b = 0; b < 23; b++) begin
        if (peak_raw[b]) begin
          exponent_shift <= 5'(b);
        end
      end
    end
  end

  // Normalize the lag word in stage 4
  logic signed [15:0] norm_i;
  logic signed [15:0] norm_q;

  ceq_solver_norm u_norm_i (
    .clk(clk),
    .rst_n(rst_n),
    .value(raw_word[23:0]),
    .shift(exponent_shift),
    .result(norm_i),
    .clipped()
  );

  ceq_solver_norm u_norm_q (
    .clk(clk),
    .rst_n(rst_n),
    .value(raw_word[47:24]),
    .shift(exponent_shift),
    .result(norm_q),
    .clipped()
  );

  // Iterate, one complex word a tap
  logic [31:0] write_data;
  logic        write_enable;
  logic [5:0]  write_row;
  logic        clear;
  logic [5:0]  read_index;
  logic [31:0] read_word;

  ceq_latch_array #(
    .WORDS(ceq_pkg::TAPS),
    .WIDTH(32),
    .DECODED(1'b1)
  ) u_iterate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .write_enable(write_enable),
    .write_address(write_row),
    .write_data(write_data),
    .read_address(read_index),
    .read_data(read_word)
  );

  // Address the iterate in stage 3, for the multipliers or the load stream
  logic [2:1]  load_valid;
  logic [5:0]  load_index [1:2];

  always_comb begin
    if (state == S_LOAD) begin
      read_index = load_index[1];
    end else if (gain_enter) begin
      read_index = gain_count;
    end else begin
      read_index = column[3];
    end
  end

  // Register the word straight from the select, so that nothing else takes the
  // half period after the latches open. Every word read here was requested at
  // least a cycle before (a_word_settled), so this is the word that a read in
  // stage 4 would give.
  logic [31:0] iterate_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterate_word <= '0;
    end else begin
      iterate_word <= read_word;
    end
  end

  // Round a 16-bit value to 12 bits with saturation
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

  // Coefficient v = conj(sat(rnd(w, 3), 12)). The negated Q part is rnd(~wQ, 3),
  // clamped to 2047 on both sides, because the conjugate of -2048 saturates.
  logic [11:0]        coef_i;
  logic signed [16:0] coef_q_wide;
  logic [11:0]        coef_q;

  assign coef_i = round_12(iterate_word[15:0], 3);
  assign coef_q_wide = (17'($signed(~iterate_word[31:16])) + 17'sd4) >>> 3;
  assign coef_q = coef_q_wide > 17'sd2047 ? 12'h7ff
                : coef_q_wide < -17'sd2047 ? 12'h801 : coef_q_wide[11:0];

  // Reciprocals r_s and the diagonal load
  logic [17:0] recip [4];
  logic [17:0] recip_row;
  logic [15:0] diag_load;

  assign recip_row = recip[prev_stream];

  // Row accumulators and the finished rows of the previous pair
  logic signed [23:0] acc0_i;
  logic signed [23:0] acc0_q;
  logic signed [23:0] acc1_i;
  logic signed [23:0] acc1_q;
  logic signed [23:0] hold0_i;
  logic signed [23:0] hold0_q;
  logic signed [23:0] hold1_i;
  logic signed [23:0] hold1_q;

  // Right-hand side of the current pair
  logic signed [15:0] head0_i;
  logic signed [15:0] head0_q;
  logic signed [15:0] head1_i;
  logic signed [15:0] head1_q;

  // Operands in stage 5: a is shared, b0 and b1 belong to the two MACs
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b0_i;
  logic signed [15:0] b0_q;
  logic signed [15:0] b1_i;
  logic signed [15:0] b1_q;
  logic signed [15:0] skew_i;
  logic signed [15:0] skew_q;
  logic signed [23:0] end_i;
  logic signed [23:0] end_q;

  assign end_i = kind[4] == OP_END0 ? hold0_i : hold1_i;
  assign end_q = kind[4] == OP_END0 ? hold0_q : hold1_q;

  // Sums of the operand parts for the third product of each MAC
  logic signed [16:0] a_sum;
  logic signed [16:0] b0_sum;
  logic signed [16:0] b1_sum;
  logic signed [16:0] read_sum;

  assign read_sum = 17'(signed'(iterate_word[15:0])) + 17'(signed'(iterate_word[31:16]));

  // A read's row (s, o0 + 1) takes column j, and row (s, o0) column j - 1, which the
  // read before fetched, so each read takes one word of the iterate. No operation
  // reads an operand that it did not load, so an operand is never held. The row-end
  // operands, which are still between solves, stand in for the others.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      a_sum <= '0;
    end else begin
      case (kind[4])
        OP_TERM, OP_ROW1, OP_SCALE, OP_DIAG: begin
          a_i <= norm_i;
          a_q <= norm_q;
          a_sum <= conj[4] ? 17'(norm_i) - 17'(norm_q) : 17'(norm_i) + 17'(norm_q);
        end
        OP_GAIN: begin
          a_i <= {{4{chan_word[11]}}, chan_word[11:0]};
          a_q <= {{4{chan_word[23]}}, chan_word[23:12]};
          a_sum <= 17'(recip_row[17:9]) + 17'(recip_row[8:0]);
        end
        default: begin
          // Split acc and r into parts that fit the multipliers
          a_i <= {7'd0, recip_row[17:9]};
          a_q <= {7'd0, recip_row[8:0]};
          a_sum <= 17'(recip_row[17:9]) + 17'(recip_row[8:0]);
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_i <= '0;
      b0_q <= '0;
      b0_sum <= '0;
    end else begin
      case (kind[4])
        OP_TERM: begin
          b0_i <= skew_i;
          b0_q <= skew_q;
          b0_sum <= 17'(skew_i) + 17'(skew_q);
        end
        OP_SCALE: begin
          // L * 32 turns the 13-bit product rounding into rnd(Dn * L, 8)
          b0_i <= {3'd0, loading, 5'd0};
          b0_q <= '0;
          b0_sum <= 17'(signed'({end_i[23], end_i[23:9]})) + 17'({1'b0, end_i[8:0]});
        end
        OP_GAIN: begin
          b0_i <= {{4{coef_i[11]}}, coef_i};
          b0_q <= {{4{coef_q[11]}}, coef_q};
          b0_sum <= 17'(signed'({end_i[23], end_i[23:9]})) + 17'({1'b0, end_i[8:0]});
        end
        default: begin
          b0_i <= {end_i[23], end_i[23:9]};
          b0_q <= {7'd0, end_i[8:0]};
          b0_sum <= 17'(signed'({end_i[23], end_i[23:9]})) + 17'({1'b0, end_i[8:0]});
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_i <= '0;
      b1_q <= '0;
      b1_sum <= '0;
    end else begin
      case (kind[4])
        OP_TERM, OP_ROW1: begin
          b1_i <= iterate_word[15:0];
          b1_q <= iterate_word[31:16];
          b1_sum <= read_sum;
        end
        OP_GAIN: begin
          // MAC 1 takes the coefficient with its parts swapped, for the Q part of G
          b1_i <= {{4{coef_q[11]}}, coef_q};
          b1_q <= {{4{coef_i[11]}}, coef_i};
          b1_sum <= 17'(signed'({end_q[23], end_q[23:9]})) + 17'({1'b0, end_q[8:0]});
        end
        default: begin
          b1_i <= {end_q[23], end_q[23:9]};
          b1_q <= {7'd0, end_q[8:0]};
          b1_sum <= 17'(signed'({end_q[23], end_q[23:9]})) + 17'({1'b0, end_q[8:0]});
        end
      endcase
    end
  end

  // Keep each term's word for the next read's row (s, o0)
  logic skew_clk;

  ceq_clock_gate u_skew_gate (
    .clk(clk),
    .enable(kind[4] == OP_TERM),
    .scan_en(scan_en),
    .gated_clk(skew_clk)
  );

  always_ff @(posedge skew_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_i <= '0;
      skew_q <= '0;
    end else begin
      skew_i <= iterate_word[15:0];
      skew_q <= iterate_word[31:16];
    end
  end

  // Multiply in stage 6, three products for each complex one
  logic signed [31:0] p0_ii;
  logic signed [31:0] p0_qq;
  logic signed [33:0] p0_sum;
  logic signed [31:0] p1_ii;
  logic signed [31:0] p1_qq;
  logic signed [33:0] p1_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_ii <= '0;
      p0_qq <= '0;
      p0_sum <= '0;
      p1_ii <= '0;
      p1_qq <= '0;
      p1_sum <= '0;
    end else begin
      p0_ii <= a_i * b0_i;
      p0_qq <= a_q * b0_q;
      p0_sum <= a_sum * b0_sum;
      p1_ii <= a_i * b1_i;
      p1_qq <= a_q * b1_q;
      p1_sum <= a_sum * b1_sum;
    end
  end

  // Combine and round in stage 7
  logic signed [29:0] gain_i;
  logic signed [29:0] gain_q;
  logic               row_mode;
  logic               gain_mode;
  logic               plus1;
  logic signed [34:0] qq0;
  logic signed [34:0] qq1;
  logic signed [34:0] addend0;
  logic signed [34:0] addend1;
  logic signed [34:0] wide0;
  logic signed [34:0] wide1;
  logic signed [34:0] round_q;
  logic signed [34:0] sum0_i;
  logic signed [34:0] sum0_q;
  logic signed [34:0] sum1_i;
  logic signed [34:0] sum1_q;

  // Decode the stage 6 operation a cycle early, since it steers every adder of stage 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_mode <= 1'b0;
      gain_mode <= 1'b0;
    end else begin
      row_mode <= !start && !stop && (kind[5] == OP_END0 || kind[5] == OP_END1);
      gain_mode <= !start && !stop && kind[5] == OP_GAIN;
    end
  end

  // The QQ product adds for conj(a) b and subtracts for a b, in the I and the Q
  // part alike. The Q part of G is the I adder of MAC 1 with QQ added.
  assign plus1 = conj[6] || gain_mode;
  assign qq0 = conj[6] ? 35'(p0_qq) : -35'(p0_qq);
  assign qq1 = plus1 ? 35'(p1_qq) : -35'(p1_qq);

  // A gain term adds into G exactly, in place of the rounding constant
  assign addend0 = gain_mode ? 35'(gain_i) : 35'sd4096;
  assign addend1 = gain_mode ? 35'(gain_q) : 35'sd4096;

  // Form rnd(acc * r, 16) from the row-end products in the Q adders. The low
  // product is below 2^18, so it joins the high one by concatenation, and its
  // low nine bits, which nothing else reaches, drop out before the add.
  assign wide0 = row_mode ? 35'($signed({p0_ii[23:0], p0_qq[17:9]})) : 35'sd0;
  assign wide1 = row_mode ? 35'($signed({p1_ii[23:0], p1_qq[17:9]})) : 35'sd0;
  assign round_q = row_mode ? 35'sd64 : 35'sd4096;

  assign sum0_i = 35'(p0_ii) + qq0 + addend0;
  assign sum0_q = 35'(p0_sum) - 35'(p0_ii) + qq0 + wide0 + round_q;
  assign sum1_i = 35'(p1_ii) + qq1 + addend1;
  assign sum1_q = 35'(p1_sum) - 35'(p1_ii) + qq1 + wide1 + round_q;

  logic signed [25:0] out0_i;
  logic signed [19:0] out0_q;
  logic signed [25:0] out1_i;
  logic signed [19:0] out1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out0_i <= '0;
      out0_q <= '0;
      out1_i <= '0;
      out1_q <= '0;
    end else begin
      out0_i <= row_mode ? 26'(sum0_q >>> 7) : 26'(sum0_i >>> 13);
      out0_q <= 20'(sum0_q >>> 13);
      out1_i <= row_mode ? 26'(sum1_q >>> 7) : 26'(sum1_i >>> 13);
      out1_q <= 20'(sum1_q >>> 13);
    end
  end

  // Sum the gain G over the 64 taps
  logic gain_clk;

  ceq_clock_gate u_gain_gate (
    .clk(clk),
    .enable(state == S_DRAIN || gain_mode),
    .scan_en(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= '0;
      gain_q <= '0;
    end else if (state == S_DRAIN) begin
      gain_i <= '0;
      gain_q <= '0;
    end else begin
      gain_i <= sum0_i[29:0];
      gain_q <= sum1_i[29:0];
    end
  end

  assign ld_gain = {gain_q, gain_i};

  // Accumulate in stage 8
  function automatic logic signed [23:0] clamp_24(input logic signed [25:0] v);
    logic signed [23:0] r;
    if (v > 26'sd8388607) begin
      r = 24'sh7fffff;
    end else if (v < -26'sd8388608) begin
      r = -24'sh800000;
    end else begin
      r = v[23:0];
    end
    return r;
  endfunction

  function automatic logic signed [15:0] clamp_16(input logic signed [25:0] v);
    logic signed [15:0] r;
    if (v > 26'sd32767) begin
      r = 16'sh7fff;
    end else if (v < -26'sd32768) begin
      r = -16'sh8000;
    end else begin
      r = v[15:0];
    end
    return r;
  endfunction

  logic signed [23:0] base0_i;
  logic signed [23:0] base0_q;
  logic signed [23:0] base1_i;
  logic signed [23:0] base1_q;
  logic signed [23:0] next0_i;
  logic signed [23:0] next0_q;
  logic signed [23:0] next1_i;
  logic signed [23:0] next1_q;
  logic               row_clipped;
  logic               saturated;

  assign base0_i = first[7] ? 24'(head0_i) : acc0_i;
  assign base0_q = first[7] ? 24'(head0_q) : acc0_q;
  // Row (s, o0 + 1)'s last term subtracts from its held sum
  assign base1_i = kind[7] == OP_ROW1 ? hold1_i : first[7] ? 24'(head1_i) : acc1_i;
  assign base1_q = kind[7] == OP_ROW1 ? hold1_q : first[7] ? 24'(head1_q) : acc1_q;
  assign next0_i = take0[7] ? clamp_24(26'(base0_i) - out0_i) : base0_i;
  assign next0_q = take0[7] ? clamp_24(26'(base0_q) - 26'(out0_q)) : base0_q;
  assign next1_i = take1[7] ? clamp_24(26'(base1_i) - out1_i) : base1_i;
  assign next1_q = take1[7] ? clamp_24(26'(base1_q) - 26'(out1_q)) : base1_q;
  assign row_clipped = out0_i > 26'sd32767 || out0_i < -26'sd32768
                    || out1_i > 26'sd32767 || out1_i < -26'sd32768;

  // Write each row end into the iterate straight from stage 8
  assign write_enable = kind[7] == OP_END0 || kind[7] == OP_END1;
  assign write_row = {prev_row0[5:2], kind[7] == OP_END1, prev_row0[0]};
  assign write_data = {clamp_16(out1_i), clamp_16(out0_i)};

  // Clock each group of stage 8 only in the operations that write it
  logic acc_clk;
  logic hold0_clk;
  logic hold1_clk;
  logic diag_load_clk;

  ceq_clock_gate u_acc_gate (
    .clk(clk),
    .enable(kind[7] == OP_TERM),
    .scan_en(scan_en),
    .gated_clk(acc_clk)
  );

  ceq_clock_gate u_hold0_gate (
    .clk(clk),
    .enable(kind[7] == OP_TERM && last[7]),
    .scan_en(scan_en),
    .gated_clk(hold0_clk)
  );

  ceq_clock_gate u_hold1_gate (
    .clk(clk),
    .enable((kind[7] == OP_TERM && last[7]) || kind[7] == OP_ROW1),
    .scan_en(scan_en),
    .gated_clk(hold1_clk)
  );

  ceq_clock_gate u_diag_load_gate (
    .clk(clk),
    .enable(kind[7] == OP_SCALE),
    .scan_en(scan_en),
    .gated_clk(diag_load_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc0_i <= '0;
      acc0_q <= '0;
      acc1_i <= '0;
      acc1_q <= '0;
    end else begin
      acc0_i <= next0_i;
      acc0_q <= next0_q;
      acc1_i <= next1_i;
      acc1_q <= next1_q;
    end
  end

  always_ff @(posedge hold0_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold0_i <= '0;
      hold0_q <= '0;
    end else begin
      hold0_i <= next0_i;
      hold0_q <= next0_q;
    end
  end

  always_ff @(posedge hold1_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold1_i <= '0;
      hold1_q <= '0;
    end else begin
      hold1_i <= next1_i;
      hold1_q <= next1_q;
    end
  end

  always_ff @(posedge diag_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_load <= '0;
    end else begin
      diag_load <= out0_i[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (state == S_RAW) begin
      saturated <= 1'b0;
    end else if ((kind[7] == OP_END0 || kind[7] == OP_END1) && row_clipped) begin
      saturated <= 1'b1;
    end else if (tap_valid[4] && tap_kind[4] != TAP_CHANNEL && tap_clipped) begin
      // A tap that normalizing clips rejects the solve too
      saturated <= 1'b1;
    end
  end

  // Load the diagonal and keep it above the floor, then divide
  logic signed [16:0] loaded_sum;
  logic [15:0]        divisor;
  logic [17:0]        divide_quotient;

  assign loaded_sum = 17'(a_i) + $signed({1'b0, diag_load});

  logic divisor_clk;

  ceq_clock_gate u_divisor_gate (
    .clk(clk),
    .enable(kind[5] == OP_DIAG),
    .scan_en(scan_en),
    .gated_clk(divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= 16'(ceq_pkg::DIAG_FLOOR);
    end else begin
      divisor <= loaded_sum < $signed(17'(ceq_pkg::DIAG_FLOOR)) ? 16'(ceq_pkg::DIAG_FLOOR) : loaded_sum[15:0];
    end
  end

  ceq_solver_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .begin_divide(kind[6] == OP_DIAG),
    .divisor(divisor),
    .done(divide_done),
    .quotient(divide_quotient)
  );

  for (genvar s = 0; s < 4; s++) begin : g_recip
    logic        recip_clk;
    logic [17:0] value;

    ceq_clock_gate u_gate (
      .clk(clk),
      .enable(state == S_DIAG && divide_done && diag_stream == 2'(s)),
      .scan_en(scan_en),
      .gated_clk(recip_clk)
    );

    always_ff @(posedge recip_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= divide_quotient;
      end
    end

    assign recip[s] = value;
  end

  // Tap reads: the peak T on block 0, each pair's right-hand side, and the channel pass
  tap_mode_t  tap_mode;
  logic [6:0] tap_count;
  logic [4:0] fetch_pair;
  logic       tap_begin;
  tap_mode_t  tap_begin_mode;
  logic [4:0] tap_begin_pair;
  logic [6:0] tap_addr;
  logic [1:0] tap_part_now;
  logic       tap_last;
  tap_mode_t  req_mode;
  logic [1:0] req_part;

  // Channel pass order: I and Q of tap k, then the write of tap k - 1's channel word
  logic [1:0] chan_phase;
  logic [5:0] write_index;
  logic       chan_write;

  always_comb begin
    tap_begin = 1'b0;
    tap_begin_mode = TAP_HEADS;
    tap_begin_pair = '0;
    if (state == S_SCALE && step == 4'd0 && !failed) begin
      tap_begin = 1'b1;
      tap_begin_mode = block0 ? TAP_PEAK : TAP_HEADS;
    end else if (state == S_SWEEP && live && !frame_wait && slot == 7'(SLOT_FETCH) && more_pairs) begin
      tap_begin = 1'b1;
      tap_begin_pair = pair + 5'd1;
    end else if (state == S_DRAIN && pipe_idle && !saturated) begin
      tap_begin = 1'b1;
      tap_begin_mode = TAP_CHANNEL;
    end
  end

  // I of H[s][o] lies at 128 + 16 s + o and Q at 192 + 16 s + o. The peak pass takes I and Q
  // of each (s, o), the heads I and Q of (s, o0) and then of (s, o0 + 1), the channel pass
  // I and Q of each tap i.
  always_comb begin
    case (tap_mode)
      TAP_HEADS: begin
        tap_addr = {tap_count[0], fetch_pair, tap_count[1]};
        tap_part_now = tap_count[1:0];
        tap_last = tap_count[1:0] == 2'd3;
      end
      TAP_CHANNEL: begin
        tap_addr = {chan_phase[0], tap_count[5], tap_count[0], tap_count[4:1]};
        tap_part_now = {1'b0, chan_phase[0]};
        tap_last = 1'b0;
      end
      default: begin
        tap_addr = {tap_count[0], tap_count[6:1]};
        tap_part_now = {1'b0, tap_count[0]};
        tap_last = tap_count == 7'd127;
      end
    endcase
  end

  assign chan_write = tap_mode == TAP_CHANNEL && chan_phase == 2'd2;

  // Hold each request until it is granted; a channel word is written once it is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_mode <= TAP_IDLE;
      tap_count <= '0;
      fetch_pair <= '0;
      chan_phase <= '0;
      write_index <= '0;
      sd_req <= 1'b0;
      sd_we <= 1'b0;
      sd_addr <= '0;
      sd_wdata <= '0;
      req_mode <= TAP_IDLE;
      req_part <= '0;
    end else if (start || stop || launch) begin
      tap_mode <= TAP_IDLE;
      sd_req <= 1'b0;
      sd_we <= 1'b0;
    end else begin
      if (!sd_req || sd_gnt) begin
        sd_req <= 1'b0;
        sd_we <= 1'b0;
        if (chan_write) begin
          if (chan_full) begin
            sd_req <= 1'b1;
            sd_we <= 1'b1;
            sd_addr <= {2'b01, write_index};
            sd_wdata <= chan_word;
            write_index <= write_index + 6'd1;
            if (write_index == 6'd63) begin
              tap_mode <= TAP_IDLE;
            end else if (!tap_count[6]) begin
              chan_phase <= 2'd0;
            end
          end
        end else if (tap_mode != TAP_IDLE) begin
          sd_req <= 1'b1;
          sd_addr <= {1'b1, tap_addr};
          req_mode <= tap_mode;
          req_part <= tap_part_now;
          if (tap_mode == TAP_CHANNEL) begin
            if (!chan_phase[0]) begin
              chan_phase <= 2'd1;
            end else begin
              tap_count <= tap_count + 7'd1;
              chan_phase <= tap_count == 7'd0 ? 2'd0 : 2'd2;
            end
          end else begin
            tap_count <= tap_count + 7'd1;
          end
          if (tap_last) begin
            // The peak pass goes straight on to the first pair's right-hand side
            tap_mode <= tap_mode == TAP_PEAK ? TAP_HEADS : TAP_IDLE;
            tap_count <= '0;
            fetch_pair <= '0;
          end
        end
      end
      if (tap_begin) begin
        tap_mode <= tap_begin_mode;
        tap_count <= '0;
        fetch_pair <= tap_begin_pair;
        chan_phase <= '0;
        write_index <= '0;
      end
    end
  end

  // Follow each granted read to its data
  logic [23:0] tap_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        tap_valid[k] <= 1'b0;
        tap_kind[k] <= TAP_IDLE;
        tap_part[k] <= '0;
      end
      tap_raw <= '0;
    end else begin
      tap_valid[1] <= sd_req && sd_gnt && !sd_we && !start && !stop;
      tap_kind[1] <= req_mode;
      tap_part[1] <= req_part;
      for (int k = 2; k <= 4; k++) begin
        tap_valid[k] <= tap_valid[k-1] && !start && !stop;
        tap_kind[k] <= tap_kind[k-1];
        tap_part[k] <= tap_part[k-1];
      end
      tap_raw <= sd_rdata;
    end
  end

  logic signed [15:0] tap_value;
  logic [16:0]        tap_magnitude;

  ceq_solver_norm u_norm_tap (
    .clk(clk),
    .rst_n(rst_n),
    .value(tap_raw),
    .shift(exponent_shift),
    .result(tap_value),
    .clipped(tap_clipped)
  );

  assign tap_magnitude = tap_value[15] ? 17'(-17'(tap_value)) : 17'(tap_value);

  // Stage I and Q of a tap with their magnitudes
  logic signed [15:0] stage_i;
  logic signed [15:0] stage_q;
  logic [16:0]        stage_abs_i;
  logic [16:0]        stage_abs_q;
  logic               commit;
  tap_mode_t          commit_kind;
  logic               commit_second;

  logic stage_i_clk;
  logic stage_q_clk;

  ceq_clock_gate u_stage_i_gate (
    .clk(clk),
    .enable(tap_valid[4] && !tap_part[4][0]),
    .scan_en(scan_en),
    .gated_clk(stage_i_clk)
  );

  ceq_clock_gate u_stage_q_gate (
    .clk(clk),
    .enable(tap_valid[4] && tap_part[4][0]),
    .scan_en(scan_en),
    .gated_clk(stage_q_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= tap_valid[4] && tap_part[4][0] && !start && !stop;
    end
  end

  always_ff @(posedge stage_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_i <= '0;
      stage_abs_i <= '0;
    end else begin
      stage_i <= tap_value;
      stage_abs_i <= tap_magnitude;
    end
  end

  always_ff @(posedge stage_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      stage_abs_q <= '0;
      commit_kind <= TAP_IDLE;
      commit_second <= 1'b0;
    end else begin
      stage_q <= tap_value;
      stage_abs_q <= tap_magnitude;
      commit_kind <= tap_kind[4];
      commit_second <= tap_part[4][1];
    end
  end

  // Size of the committed tap, max(|hI|, |hQ|) + floor(min(|hI|, |hQ|) / 2), and its channel word
  logic [16:0] size_larger;
  logic [16:0] size_smaller;
  logic [16:0] size;
  logic        sized;
  tap_mode_t   sized_kind;
  logic        sized_second;
  logic [16:0] sized_value;
  logic [23:0] sized_word;

  assign size_larger = stage_abs_i > stage_abs_q ? stage_abs_i : stage_abs_q;
  assign size_smaller = stage_abs_i > stage_abs_q ? stage_abs_q : stage_abs_i;
  assign size = size_larger + {1'b0, size_smaller[16:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sized <= 1'b0;
      sized_kind <= TAP_IDLE;
      sized_second <= 1'b0;
      sized_value <= '0;
      sized_word <= '0;
    end else begin
      sized <= commit && !start && !stop;
      sized_kind <= commit_kind;
      sized_second <= commit_second;
      sized_value <= size;
      sized_word <= {round_12(stage_q, 4), round_12(stage_i, 4)};
    end
  end

  // Keep the peak T on block 0, and zero a tap of its solve when 16 mag < 6 T
  logic [16:0] peak;
  logic [20:0] peak_six;
  logic        zero_tap;

  assign peak_six = 21'({peak, 2'd0}) + 21'({peak, 1'd0});
  assign zero_tap = block0 && {sized_value, 4'd0} < peak_six;

  logic peak_clk;

  ceq_clock_gate u_peak_gate (
    .clk(clk),
    .enable(state == S_RAW || (sized && sized_kind == TAP_PEAK && sized_value > peak)),
    .scan_en(scan_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (state == S_RAW) begin
      peak <= '0;
    end else begin
      peak <= sized_value;
    end
  end

  // Take the right-hand side of a pair, and clear a zeroed tap a cycle later
  logic head_take;
  logic head_zero;
  logic head0_clk;
  logic head1_clk;

  assign head_take = commit && commit_kind == TAP_HEADS;
  assign head_zero = sized && sized_kind == TAP_HEADS && zero_tap;

  ceq_clock_gate u_head0_gate (
    .clk(clk),
    .enable((head_take && !commit_second) || (head_zero && !sized_second)),
    .scan_en(scan_en),
    .gated_clk(head0_clk)
  );

  ceq_clock_gate u_head1_gate (
    .clk(clk),
    .enable((head_take && commit_second) || (head_zero && sized_second)),
    .scan_en(scan_en),
    .gated_clk(head1_clk)
  );

  always_ff @(posedge head0_clk or negedge rst_n) begin
    if (!rst_n) begin
      head0_i <= '0;
      head0_q <= '0;
    end else if (head_zero && !sized_second) begin
      head0_i <= '0;
      head0_q <= '0;
    end else begin
      head0_i <= stage_i;
      head0_q <= stage_q;
    end
  end

  always_ff @(posedge head1_clk or negedge rst_n) begin
    if (!rst_n) begin
      head1_i <= '0;
      head1_q <= '0;
    end else if (head_zero && sized_second) begin
      head1_i <= '0;
      head1_q <= '0;
    end else begin
      head1_i <= stage_i;
      head1_q <= stage_q;
    end
  end

  // The right-hand side is ready once both rows are in, and taken by the pair's first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heads_ready <= 1'b0;
    end else if (start || stop || launch) begin
      heads_ready <= 1'b0;
    end else if (sized && sized_kind == TAP_HEADS && sized_second) begin
      heads_ready <= 1'b1;
    end else if (next_kind == OP_TERM && next_first) begin
      heads_ready <= 1'b0;
    end
  end

  // Hold each channel word until its write is issued, and enter its gain term
  assign gain_enter = sized && sized_kind == TAP_CHANNEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_full <= 1'b0;
    end else if (start || stop || launch) begin
      chan_full <= 1'b0;
    end else if (gain_enter) begin
      chan_full <= 1'b1;
    end else if (chan_write && chan_full && (!sd_req || sd_gnt)) begin
      chan_full <= 1'b0;
    end
  end

  logic chan_clk;

  ceq_clock_gate u_chan_gate (
    .clk(clk),
    .enable(gain_enter && !start && !stop && !launch),
    .scan_en(scan_en),
    .gated_clk(chan_clk)
  );

  always_ff @(posedge chan_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_word <= '0;
    end else begin
      chan_word <= zero_tap ? 24'd0 : sized_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_count <= '0;
    end else if (state != S_CHANNEL) begin
      gain_count <= '0;
    end else if (gain_enter) begin
      gain_count <= gain_count + 6'd1;
    end
  end

  // Stream 64 coefficients and channel words in index order. The load's reads are
  // granted after the regenerator's only, so a read that meets one leaves a gap.
  logic [6:0] load_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      sl_req <= 1'b0;
      sl_addr <= '0;
      for (int k = 1; k <= 2; k++) begin
        load_valid[k] <= 1'b0;
        load_index[k] <= '0;
      end
      ld_valid <= 1'b0;
    end else if (state != S_LOAD || stop || start) begin
      load_count <= '0;
      sl_req <= 1'b0;
      load_valid[1] <= 1'b0;
      load_valid[2] <= 1'b0;
      ld_valid <= 1'b0;
    end else begin
      if (!sl_req || sl_gnt) begin
        sl_req <= !load_count[6];
        sl_addr <= load_count[5:0];
        if (!load_count[6]) begin
          load_count <= load_count + 7'd1;
        end
      end
      load_valid[1] <= sl_req && sl_gnt;
      load_index[1] <= sl_addr;
      load_valid[2] <= load_valid[1];
      load_index[2] <= load_index[1];
      ld_valid <= load_valid[2];
    end
  end

  logic load_out_clk;

  ceq_clock_gate u_load_out_gate (
    .clk(clk),
    .enable(state == S_LOAD && !stop && !start && load_valid[2]),
    .scan_en(scan_en),
    .gated_clk(load_out_clk)
  );

  always_ff @(posedge load_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_index <= '0;
      ld_coef <= '0;
      ld_chan <= '0;
    end else begin
      ld_index <= load_index[2];
      ld_coef <= {coef_q, coef_i};
      ld_chan <= sd_rdata;
    end
  end

  // Solve sequence
  logic finish_bad;

  assign finish_bad = failed || saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= '0;
      diag_stream <= '0;
      diag_issued <= 1'b0;
      sol_ok <= 1'b0;
      clear <= 1'b0;
      st_saturated <= 1'b0;
      ld_done <= 1'b0;
    end else begin
      clear <= start || (state == S_FINISH && finish_bad);
      st_saturated <= state == S_FINISH && finish_bad;
      ld_done <= 1'b0;
      step <= step == 4'hf ? step : step + 4'd1;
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
            if (step > 4'd4 && pipe_idle) begin
              state <= S_EXPONENT;
            end
          end
          S_EXPONENT: begin
            state <= S_SCALE;
            step <= '0;
          end
          S_SCALE: begin
            if (failed) begin
              state <= S_FINISH;
            end else if (step != 4'd0 && pipe_idle) begin
              state <= S_DIAG;
              diag_stream <= '0;
              diag_issued <= 1'b0;
            end
          end
          S_DIAG: begin
            if (next_kind == OP_DIAG) begin
              diag_issued <= 1'b1;
            end
            if (divide_done) begin
              diag_stream <= diag_stream + 2'd1;
              diag_issued <= 1'b0;
              if (diag_stream == 2'd3) begin
                state <= S_SWEEP;
              end
            end
          end
          S_SWEEP: begin
            if (sweep_over) begin
              state <= S_DRAIN;
            end
          end
          S_DRAIN: begin
            if (pipe_idle) begin
              state <= saturated ? S_FINISH : S_CHANNEL;
            end
          end
          S_CHANNEL: begin
            if (tap_mode == TAP_IDLE && !sd_req && pipe_idle) begin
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

  // A tap pass starts only when the last one has ended
  a_tap_idle : assert property (@(posedge clk) disable iff (!rst_n)
    tap_begin |-> tap_mode == TAP_IDLE && !sd_req);

  // A channel word is written before the next one is in
  a_channel_held : assert property (@(posedge clk) disable iff (!rst_n)
    gain_enter |-> !chan_full || (chan_write && (!sd_req || sd_gnt)));

  // No word is requested or cleared in the cycle that an operation addresses it,
  // which the read a cycle ahead of its operands needs
  a_word_settled : assert property (@(posedge clk) disable iff (!rst_n)
    kind[3] == OP_TERM || kind[3] == OP_ROW1 || gain_enter || (state == S_LOAD && load_valid[1])
    |-> !clear && !(write_enable && write_row == read_index));

endmodule
