// Channel and covariance estimator

module ceq_estimator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        stop,
  input  logic        blk_done,
  input  logic [35:0] code_state [0:3],

  output logic        est_rd_req,
  output logic        est_rd_bank,
  output logic [7:0]  est_rd_addr,
  input  logic        est_rd_gnt,
  input  logic [31:0] est_rd_data_a0,
  input  logic [31:0] est_rd_data_a1,

  output logic        em_req,
  output logic        em_we,
  output logic [7:0]  em_addr,
  output logic [47:0] em_wdata,
  input  logic        em_gnt,
  input  logic [47:0] em_rdata,

  output logic        et_req,
  output logic        et_we,
  output logic [7:0]  et_addr,
  output logic [23:0] et_wdata,
  input  logic        et_gnt,
  input  logic [23:0] et_rdata,

  output logic        est_done,
  output logic        est_block0
);

  // Placeholder for the channel-tap port until the estimator takes it
  logic        unused_et_gnt;
  logic [23:0] unused_et_rdata;

  assign et_req = 1'b0;
  assign et_we = 1'b0;
  assign et_addr = '0;
  assign et_wdata = '0;
  assign unused_et_gnt = et_gnt;
  assign unused_et_rdata = et_rdata;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    STREAM,
    DRAIN,
    FETCH,
    WAIT,
    SUM,
    STORE
  } state_t;

  state_t state;

  logic clear;

  assign clear = start || stop;

  // Count blocks from the start
  logic       pending;
  logic       next_is_zero;
  logic       next_in_slot0;
  logic       next_slot_odd;
  logic [3:0] next_mod10;
  logic [1:0] next_mod4;
  logic       launch;

  assign launch = (state == IDLE) && pending;

  logic       cur_bank;
  logic [1:0] cur_code;
  logic       cur_half;
  logic       cur_first;
  logic       cur_last;
  logic       cur_block0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      next_is_zero <= 1'b1;
      next_in_slot0 <= 1'b1;
      next_slot_odd <= 1'b0;
      next_mod10 <= '0;
      next_mod4 <= '0;
    end else if (clear) begin
      pending <= 1'b0;
      next_is_zero <= 1'b1;
      next_in_slot0 <= 1'b1;
      next_slot_odd <= 1'b0;
      next_mod10 <= '0;
      next_mod4 <= '0;
    end else begin
      if (blk_done) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      if (launch) begin
        next_is_zero <= 1'b0;
        next_mod4 <= next_mod4 + 2'd1;
        if (next_mod10 == 4'd9) begin
          next_mod10 <= '0;
          next_in_slot0 <= 1'b0;
          next_slot_odd <= !next_slot_odd;
        end else begin
          next_mod10 <= next_mod10 + 4'd1;
        end
      end
    end
  end

  // Block 0 goes alone into half 1, slot s into half s mod 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_bank <= 1'b0;
      cur_code <= '0;
      cur_half <= 1'b0;
      cur_first <= 1'b0;
      cur_last <= 1'b0;
      cur_block0 <= 1'b0;
    end else if (launch) begin
      cur_bank <= next_mod4[0];
      cur_code <= next_mod4;
      cur_half <= next_is_zero || next_slot_odd;
      cur_first <= next_is_zero || (next_in_slot0 ? next_mod10 == 4'd1 : next_mod10 == 4'd0);
      cur_last <= next_is_zero || next_mod10 == 4'd9;
      cur_block0 <= next_is_zero;
    end
  end

  // Derive the window taps for lag words 4i to 4i+3
  logic [3:0] sweep;
  logic [3:0] lead_value;
  logic [3:0] partner_pos_value [0:3];
  logic [3:0] partner_phase_value;

  always_comb begin
    int lag_word;
    int lag [0:3];
    int delay [0:3];
    int lead_chips;
    for (int j = 0; j < 4; j++) begin
      lag_word = 4 * int'(sweep) + j;
      if (lag_word < 16) begin
        lag[j] = lag_word;
      end else if (lag_word < 32) begin
        lag[j] = lag_word - 16;
      end else begin
        lag[j] = lag_word - 47;
      end
      delay[j] = lag[j] >>> 1;
      partner_phase_value[j] = lag[j][0];
    end
    lead_chips = (delay[3] > 0) ? delay[3] : 0;
    lead_value = lead_chips[3:0];
    for (int j = 0; j < 4; j++) begin
      partner_pos_value[j] = 4'(lead_chips - delay[j]);
    end
  end

  // Hold the taps for the whole sweep
  logic [3:0] lead;
  logic [3:0] partner_pos [0:3];
  logic [3:0] partner_phase;
  logic       anchor_ant;
  logic       partner_ant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
      partner_phase <= '0;
      anchor_ant <= 1'b0;
      partner_ant <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        partner_pos[j] <= '0;
      end
    end else if (state == SETUP) begin
      lead <= lead_value;
      partner_phase <= partner_phase_value;
      anchor_ant <= sweep[3:2] == 2'd1;
      partner_ant <= sweep[3:2] != 2'd0;
      for (int j = 0; j < 4; j++) begin
        partner_pos[j] <= partner_pos_value[j];
      end
    end
  end

  // Issue one chip of both antennas per granted read
  logic [8:0] step;
  logic       read_active;
  logic [7:0] read_addr;
  logic       step_go;
  logic       last_step;

  assign step_go = (state == STREAM) && (!read_active || est_rd_gnt);
  assign last_step = step == 9'd263 + 9'(lead);

  assign est_rd_req = read_active;
  assign est_rd_addr = read_addr;
  assign est_rd_bank = cur_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      read_active <= 1'b0;
      read_addr <= '0;
    end else if (clear || state == SETUP) begin
      step <= '0;
      read_active <= 1'b0;
      read_addr <= '0;
    end else if (step_go) begin
      step <= step + 9'd1;
      if (step == 9'd7) begin
        read_active <= 1'b1;
      end
      if (read_active) begin
        read_addr <= read_addr + 8'd1;
        if (read_addr == 8'd255) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // Track each step until its data arrives
  logic [1:0] issue_valid;
  logic [1:0] issue_read;
  logic       a_valid;
  logic       b_valid;
  logic       m_valid;
  logic       c_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_read <= '0;
      b_valid <= 1'b0;
      m_valid <= 1'b0;
      c_valid <= 1'b0;
    end else if (clear) begin
      issue_valid <= '0;
      issue_read <= '0;
      b_valid <= 1'b0;
      m_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      issue_valid <= {issue_valid[0], step_go};
      issue_read <= {issue_read[0], step_go && read_active};
      b_valid <= a_valid;
      m_valid <= b_valid;
      c_valid <= m_valid;
    end
  end

  assign a_valid = issue_valid[1];

  // Feed zeros for chips outside the block, which leaves their products out of every sum
  logic [63:0] a_data;

  assign a_data = issue_read[1] ? {est_rd_data_a1, est_rd_data_a0} : 64'd0;

  // Generate the pilot code one chip per step
  logic [8:0]  strobe_step;
  logic        code_i;
  logic        code_q;
  logic [1:0]  pilot_line [0:14];
  logic [1:0]  pilot_now;
  logic [1:0]  pilot;
  logic        pilot_ok;
  logic [35:0] block_code;
  logic [17:0] unused_state_x;
  logic [17:0] unused_state_y;

  assign block_code = code_state[cur_code];

  ceq_scrambler u_scrambler (
    .clk(clk),
    .rst_n(rst_n),
    .load(state == SETUP),
    .load_x(block_code[17:0]),
    .load_y(block_code[35:18]),
    .step(a_valid),
    .state_x(unused_state_x),
    .state_y(unused_state_y),
    .code_i(code_i),
    .code_q(code_q)
  );

  // Pick the pilot chip 8 - i ahead of the sample chip
  always_comb begin
    pilot_now = {code_i, code_q};
    for (int k = 0; k < 15; k++) begin
      if (sweep == 4'(k + 1)) begin
        pilot_now = pilot_line[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_step <= '0;
      pilot <= '0;
      pilot_ok <= 1'b0;
      for (int k = 0; k < 15; k++) begin
        pilot_line[k] <= '0;
      end
    end else if (state == SETUP) begin
      strobe_step <= '0;
      pilot_ok <= 1'b0;
    end else if (a_valid) begin
      strobe_step <= strobe_step + 9'd1;
      pilot <= pilot_now;
      pilot_ok <= (strobe_step >= 9'(sweep)) && (strobe_step - 9'(sweep) <= 9'd255);
      pilot_line[0] <= {code_i, code_q};
      for (int k = 1; k < 15; k++) begin
        pilot_line[k] <= pilot_line[k - 1];
      end
    end
  end

  // Keep the newest chip whole and eight older ones of the selected antennas
  logic [63:0] raw;
  logic [47:0] window [1:8];
  logic [47:0] newest;

  assign newest[15:0] = anchor_ant ? raw[47:32] : raw[15:0];
  assign newest[47:16] = partner_ant ? raw[63:32] : raw[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw <= '0;
      for (int k = 1; k <= 8; k++) begin
        window[k] <= '0;
      end
    end else if (state == SETUP) begin
      raw <= '0;
      for (int k = 1; k <= 8; k++) begin
        window[k] <= '0;
      end
    end else if (a_valid) begin
      raw <= a_data;
      window[1] <= newest;
      for (int k = 2; k <= 8; k++) begin
        window[k] <= window[k - 1];
      end
    end
  end

  logic [47:0] position [0:8];

  always_comb begin
    position[0] = newest;
    for (int k = 1; k <= 8; k++) begin
      position[k] = window[k];
    end
  end

  function automatic logic [15:0] pick_anchor(input logic [47:0] entries [0:8], input logic [3:0] index);
    pick_anchor = '0;
    for (int k = 0; k <= 8; k++) begin
      if (index == 4'(k)) begin
        pick_anchor = entries[k][15:0];
      end
    end
  endfunction

  function automatic logic [31:0] pick_partner(input logic [47:0] entries [0:8], input logic [3:0] index);
    pick_partner = '0;
    for (int k = 0; k <= 8; k++) begin
      if (index == 4'(k)) begin
        pick_partner = entries[k][47:16];
      end
    end
  endfunction

  // Rotate by the conjugate pilot and accumulate the taps
  logic signed [16:0] tap_i [0:3];
  logic signed [16:0] tap_q [0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        tap_i[s] <= '0;
        tap_q[s] <= '0;
      end
    end else if (state == SETUP) begin
      for (int s = 0; s < 4; s++) begin
        tap_i[s] <= '0;
        tap_q[s] <= '0;
      end
    end else if (b_valid && pilot_ok) begin
      for (int s = 0; s < 4; s++) begin
        logic signed [7:0] sample_i;
        logic signed [7:0] sample_q;
        logic signed [7:0] source_i;
        logic signed [7:0] source_q;
        sample_i = raw[16 * s +: 8];
        sample_q = raw[16 * s + 8 +: 8];
        source_i = (pilot[1] == pilot[0]) ? sample_q : sample_i;
        source_q = (pilot[1] == pilot[0]) ? sample_i : sample_q;
        if (pilot[1]) begin
          tap_i[s] <= tap_i[s] - 17'(source_i);
        end else begin
          tap_i[s] <= tap_i[s] + 17'(source_i);
        end
        if (pilot[0]) begin
          tap_q[s] <= tap_q[s] + 17'(source_q);
        end else begin
          tap_q[s] <= tap_q[s] - 17'(source_q);
        end
      end
    end
  end

  // Select the lag operands from the window
  logic [15:0] anchor;
  logic [15:0] partner [0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor <= '0;
      for (int j = 0; j < 4; j++) begin
        partner[j] <= '0;
      end
    end else if (b_valid) begin
      anchor <= pick_anchor(position, lead);
      for (int j = 0; j < 4; j++) begin
        logic [31:0] entry;
        entry = pick_partner(position, partner_pos[j]);
        partner[j] <= partner_phase[j] ? entry[31:16] : entry[15:0];
      end
    end
  end

  // Multiply and register each complex product whole
  logic signed [16:0] prod_i [0:3];
  logic signed [16:0] prod_q [0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        prod_i[j] <= '0;
        prod_q[j] <= '0;
      end
    end else if (m_valid) begin
      for (int j = 0; j < 4; j++) begin
        logic signed [7:0]  anchor_i;
        logic signed [7:0]  anchor_q;
        logic signed [7:0]  partner_i;
        logic signed [7:0]  partner_q;
        logic signed [16:0] product_ii;
        logic signed [16:0] product_qq;
        logic signed [16:0] product_qi;
        logic signed [16:0] product_iq;
        anchor_i = anchor[7:0];
        anchor_q = anchor[15:8];
        partner_i = partner[j][7:0];
        partner_q = partner[j][15:8];
        product_ii = anchor_i * partner_i;
        product_qq = anchor_q * partner_q;
        product_qi = anchor_q * partner_i;
        product_iq = anchor_i * partner_q;
        prod_i[j] <= product_ii + product_qq;
        prod_q[j] <= product_qi - product_iq;
      end
    end
  end

  // Round each product by one bit and accumulate the lags
  logic signed [23:0] lag_i [0:3];
  logic signed [23:0] lag_q [0:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        lag_i[j] <= '0;
        lag_q[j] <= '0;
      end
    end else if (state == SETUP) begin
      for (int j = 0; j < 4; j++) begin
        lag_i[j] <= '0;
        lag_q[j] <= '0;
      end
    end else if (c_valid) begin
      // Round half-up as the halved value plus the bit shifted out, so one adder does both
      for (int j = 0; j < 4; j++) begin
        logic signed [23:0] half_i;
        logic signed [23:0] half_q;
        half_i = 24'(prod_i[j] >>> 1);
        half_q = 24'(prod_q[j] >>> 1);
        lag_i[j] <= lag_i[j] + half_i + 24'(prod_i[j][0]);
        lag_q[j] <= lag_q[j] + half_q + 24'(prod_q[j][0]);
      end
    end
  end

  // Round the lags by three more bits for the read-modify-write
  logic [2:0]         word;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;

  always_comb begin
    logic signed [23:0] lag_sum_i;
    logic signed [23:0] lag_sum_q;
    logic signed [23:0] scaled_i;
    logic signed [23:0] scaled_q;
    lag_sum_i = lag_i[word[1:0]];
    lag_sum_q = lag_q[word[1:0]];
    scaled_i = lag_sum_i >>> 3;
    scaled_q = lag_sum_q >>> 3;
    if (word[2]) begin
      sum_i = scaled_i + 24'(lag_sum_i[2]);
      sum_q = scaled_q + 24'(lag_sum_q[2]);
    end else begin
      sum_i = 24'(tap_i[word[1:0]]);
      sum_q = 24'(tap_q[word[1:0]]);
    end
  end

  // Address taps at 16 s + o and lag words at 64 + w
  assign em_addr = word[2] ? {cur_half, 1'b1, sweep, word[1:0]} : {cur_half, 1'b0, word[1:0], sweep};
  assign em_req = (state == FETCH && !cur_first) || (state == STORE);
  assign em_we = state == STORE;

  logic drained;

  assign drained = !(|issue_valid) && !b_valid && !m_valid && !c_valid;

  // Sequence the sweeps and the read-modify-writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep <= '0;
      word <= '0;
      em_wdata <= '0;
      est_done <= 1'b0;
      est_block0 <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      sweep <= '0;
      word <= '0;
      est_done <= 1'b0;
    end else begin
      est_done <= 1'b0;
      case (state)
        IDLE: begin
          if (launch) begin
            sweep <= '0;
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= STREAM;
        end
        STREAM: begin
          if (step_go && last_step) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            word <= '0;
            state <= FETCH;
          end
        end
        FETCH: begin
          if (cur_first) begin
            em_wdata <= {sum_q, sum_i};
            state <= STORE;
          end else if (em_gnt) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= SUM;
        end
        SUM: begin
          em_wdata[23:0] <= em_rdata[23:0] + sum_i;
          em_wdata[47:24] <= em_rdata[47:24] + sum_q;
          state <= STORE;
        end
        STORE: begin
          if (em_gnt) begin
            word <= word + 3'd1;
            if (word != 3'd7) begin
              state <= FETCH;
            end else if (sweep != 4'd15) begin
              sweep <= sweep + 4'd1;
              state <= SETUP;
            end else begin
              est_done <= cur_last;
              if (cur_last) begin
                est_block0 <= cur_block0;
              end
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
