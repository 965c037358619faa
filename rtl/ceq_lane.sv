// Equalizer lane

module ceq_lane
  import ceq_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        flush,
  input  logic        bc_valid,
  input  logic        bc_pass,
  input  logic [63:0] bc_sample,
  input  logic        ld_valid,
  input  logic [5:0]  ld_index,
  input  logic [23:0] ld_coef,
  input  logic [47:0] next_sum0,
  input  logic [47:0] next_sum1,
  output logic [47:0] sum0,
  output logic [47:0] sum1,
  output logic        move,
  output logic        move_pass,
  output logic        first_add
);

  // Products of this lane and the output chips they reach
  localparam int RUN = (TAPS + LANES - 1) / LANES;
  localparam int FIRST = LANE * RUN;
  localparam int STOP = (FIRST + RUN < TAPS) ? FIRST + RUN : TAPS;
  localparam int COUNT = STOP - FIRST;
  localparam int POS_LOW = FIRST / 4;
  localparam int POSITIONS = (STOP - 1) / 4 - POS_LOW + 1;
  localparam bit SPLIT_LOW = (FIRST % 4) != 0;
  localparam bit SPLIT_HIGH = (STOP % 4) != 0;
  localparam bit LAST_LANE = LANE == LANES - 1;

  // Coefficient i = 32a + 2o + p for product 4q + s, with s = 2a + p and o = 15 - q
  function automatic logic [5:0] coef_index(int product);
    int sample;
    int offset;
    sample = product % 4;
    offset = 15 - product / 4;
    return 6'(32 * (sample / 2) + 2 * offset + sample % 2);
  endfunction

  logic advance;
  logic pipe_enable;
  logic pipe_clk;

  assign advance = !stall;

  // Coefficient slice, one clock gate a word
  logic [23:0] coef_table [16];

  for (genvar e = 0; e < 16; e++) begin : g_coef
    if (e < COUNT) begin : g_word
      logic write_enable;
      logic word_clk;
      logic [23:0] word;

      assign write_enable = ld_valid && (ld_index == coef_index(FIRST + e));

      ceq_clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .scan_en(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= ld_coef;
        end
      end

      assign coef_table[e] = word;
    end else begin : g_spare
      assign coef_table[e] = '0;
    end
  end

  // Product sequencing
  logic       running;
  logic [3:0] step;
  logic       run_pass;
  logic       select_active;
  logic [3:0] select_index;
  logic       select_pass;
  logic [4:0] select_product;
  logic [1:0] select_sample;

  assign select_active = bc_valid || running;
  assign select_index = bc_valid ? 4'd0 : step;
  assign select_pass = bc_valid ? bc_pass : run_pass;
  assign select_product = 5'(FIRST % 4) + {1'b0, select_index};
  assign select_sample = select_product[1:0];

  // Operand, multiplier and accumulator stages
  logic              op_slot;
  logic              op_valid;
  logic              op_pass;
  logic              op_last;
  logic              op_first;
  logic              op_end;
  logic signed [7:0] op_xi;
  logic signed [7:0] op_xq;
  logic signed [11:0] op_ci;
  logic signed [11:0] op_cq;

  logic               m1_slot;
  logic               m1_valid;
  logic               m1_pass;
  logic               m1_last;
  logic               m1_first;
  logic               m1_end;
  logic signed [20:0] m1_i;
  logic signed [20:0] m1_q;

  logic               m2_slot;
  logic               m2_pass;
  logic               m2_last;

  logic move_pending;
  logic pending_pass;
  logic busy;

  logic [15:0] sample_word;
  logic [23:0] coef_word;
  logic signed [20:0] product_i;
  logic signed [20:0] product_q;

  assign sample_word = bc_sample[16 * select_sample +: 16];
  assign coef_word = coef_table[select_index];

  // Take each part of the complex product as one sum of two products
  assign product_i = op_ci * op_xi - op_cq * op_xq;
  assign product_q = op_ci * op_xq + op_cq * op_xi;

  assign busy = select_active || op_slot || m1_slot || m2_slot || move_pending;
  assign pipe_enable = flush || (advance && busy);

  ceq_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  // Clear the slots on a flush
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      op_slot <= 1'b0;
      op_valid <= 1'b0;
      m1_slot <= 1'b0;
      m1_valid <= 1'b0;
      m2_slot <= 1'b0;
      move_pending <= 1'b0;
    end else if (flush) begin
      running <= 1'b0;
      op_slot <= 1'b0;
      op_valid <= 1'b0;
      m1_slot <= 1'b0;
      m1_valid <= 1'b0;
      m2_slot <= 1'b0;
      move_pending <= 1'b0;
    end else begin
      running <= select_active && (select_index != 4'(RUN - 1));
      op_slot <= select_active;
      op_valid <= select_active && ({1'b0, select_index} < 5'(COUNT));
      m1_slot <= op_slot;
      m1_valid <= op_valid;
      m2_slot <= m1_slot;
      move_pending <= m2_slot && m2_last;
    end
  end

  // Load the data stages through a flush too, since no valid slot reads them then
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      run_pass <= 1'b0;
      op_pass <= 1'b0;
      op_last <= 1'b0;
      op_first <= 1'b0;
      op_end <= 1'b0;
      op_xi <= '0;
      op_xq <= '0;
      op_ci <= '0;
      op_cq <= '0;
      m1_pass <= 1'b0;
      m1_last <= 1'b0;
      m1_first <= 1'b0;
      m1_end <= 1'b0;
      m1_i <= '0;
      m1_q <= '0;
      m2_pass <= 1'b0;
      m2_last <= 1'b0;
      pending_pass <= 1'b0;
    end else begin
      // Step through the run of this broadcast
      step <= select_index + 4'd1;
      run_pass <= select_pass;

      // Pick the sample and the coefficient
      op_pass <= select_pass;
      op_last <= select_index == 4'(RUN - 1);
      op_first <= select_index == 4'd0;
      op_end <= (select_sample == 2'd3) || (select_index == 4'(COUNT - 1));
      op_xi <= sample_word[7:0];
      op_xq <= sample_word[15:8];
      op_ci <= coef_word[11:0];
      op_cq <= coef_word[23:12];

      // Form the complex product
      m1_pass <= op_pass;
      m1_last <= op_last;
      m1_first <= op_first;
      m1_end <= op_end;
      m1_i <= product_i;
      m1_q <= product_q;

      // Delay the move by a cycle to keep the output timing
      m2_pass <= m1_pass;
      m2_last <= m1_last;

      // Note the pass of a move
      pending_pass <= m2_pass;
    end
  end

  assign move = move_pending;
  assign move_pass = pending_pass;
  assign first_add = m1_valid && m1_first;

  // Partial sums of both passes, {Q, I}
  logic [47:0] sums [2][8];
  logic [47:0] add_old;
  logic [47:0] add_new;
  logic [47:0] split_total;

  assign add_old = sums[m1_pass][0];
  assign add_new[23:0] = add_old[23:0] + 24'(m1_i);
  assign add_new[47:24] = add_old[47:24] + 24'(m1_q);

  // Add the upper lane's share of a split output chip as it moves
  assign split_total[23:0] = sums[pending_pass][POSITIONS - 1][23:0] + next_sum0[23:0];
  assign split_total[47:24] = sums[pending_pass][POSITIONS - 1][47:24] + next_sum0[47:24];

  if (POSITIONS < 2) begin : g_too_few
    $error("a lane needs two output chips or more");
  end

  // Each pass keeps its sums in a ring that the accumulator adds into at the head. The last product
  // of an output chip is added into the tail as the ring turns by one, so that after a broadcast
  // every sum is back in the slot of its output chip when the move comes.
  for (genvar p = 0; p < 2; p++) begin : g_pass
    logic moving;
    logic adding;
    logic turning;
    logic head_enable;
    logic head_clk;
    logic ring_enable;
    logic ring_clk;

    assign moving = move_pending && (pending_pass == 1'(p));
    assign adding = m1_valid && (m1_pass == 1'(p));
    assign turning = adding && m1_end;
    assign head_enable = flush || (advance && (moving || adding));
    assign ring_enable = flush || (advance && (moving || turning));

    ceq_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_enable),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    ceq_clock_gate u_ring_gate (
      .clk(clk),
      .enable(ring_enable),
      .scan_en(scan_en),
      .gated_clk(ring_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_position
      if (k < POSITIONS) begin : g_sum
        logic [47:0] move_value;
        logic [47:0] turn_value;
        logic [47:0] value;

        // Take the next output chip's sum
        if (k == 0 && SPLIT_LOW) begin : g_share
          assign move_value = '0;
        end else if (k == POSITIONS - 2 && SPLIT_HIGH) begin : g_split
          assign move_value = split_total;
        end else if (k < POSITIONS - 1) begin : g_inner
          assign move_value = sums[p][k + 1];
        end else if (LAST_LANE) begin : g_newest
          assign move_value = '0;
        end else if (SPLIT_HIGH) begin : g_skip
          assign move_value = next_sum1;
        end else begin : g_edge
          assign move_value = next_sum0;
        end

        // Turn the ring, the finished sum into the tail
        if (k < POSITIONS - 1) begin : g_follow
          assign turn_value = sums[p][k + 1];
        end else begin : g_tail
          assign turn_value = add_new;
        end

        if (k == 0) begin : g_head
          always_ff @(posedge head_clk or negedge rst_n) begin
            if (!rst_n) begin
              value <= '0;
            end else if (flush) begin
              value <= '0;
            end else if (moving) begin
              value <= move_value;
            end else if (turning) begin
              value <= turn_value;
            end else begin
              value <= add_new;
            end
          end
        end else begin : g_ring
          always_ff @(posedge ring_clk or negedge rst_n) begin
            if (!rst_n) begin
              value <= '0;
            end else if (flush) begin
              value <= '0;
            end else if (moving) begin
              value <= move_value;
            end else begin
              value <= turn_value;
            end
          end
        end

        assign sums[p][k] = value;
      end else begin : g_spare
        assign sums[p][k] = '0;
      end
    end
  end

  // Hand the two lowest sums of the moving pass to the lower lane
  assign sum0 = sums[pending_pass][0];
  assign sum1 = sums[pending_pass][1];

  // A broadcast cut short would leave its pass's ring turned, so each runs to its end
  a_whole_broadcast : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    !(advance && running && bc_valid)
  );

  // A move overrides an add of the same pass, so the two never meet
  a_add_apart_from_move : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    !(advance && move_pending && m1_valid && (m1_pass == pending_pass))
  );

endmodule
