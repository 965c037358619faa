// Channel and covariance estimator

module ceq_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PRESTEP,
    READY,
    STREAM,
    TAIL,
    DRAIN,
    FINISH
  } state_t;

  localparam int LAST_SWEEP = 24;
  localparam int TAP_SWEEPS = 16;

  state_t state;

  logic clear;

  assign clear = start || stop;

  // Count blocks from the start and keep the next one to sweep
  logic       block_zero;
  logic       block_slot0;
  logic [3:0] block_mod10;
  logic [1:0] block_mod4;
  logic       swept;
  logic       pending;
  logic       launch;

  assign swept = block_zero || (block_slot0 ? block_mod10 >= 4'd2 : block_mod10 >= 4'd4);
  assign launch = (state == IDLE) && pending;

  logic       next_bank;
  logic [1:0] next_code;
  logic       next_first;
  logic       next_last;
  logic       next_block0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_zero <= 1'b1;
      block_slot0 <= 1'b1;
      block_mod10 <= '0;
      block_mod4 <= '0;
      pending <= 1'b0;
      next_bank <= 1'b0;
      next_code <= '0;
      next_first <= 1'b0;
      next_last <= 1'b0;
      next_block0 <= 1'b0;
    end else if (clear) begin
      block_zero <= 1'b1;
      block_slot0 <= 1'b1;
      block_mod10 <= '0;
      block_mod4 <= '0;
      pending <= 1'b0;
    end else begin
      if (blk_done && swept) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      if (blk_done && swept) begin
        next_bank <= block_mod4[0];
        next_code <= block_mod4;
        next_first <= block_zero || (block_mod10 == (block_slot0 ? 4'd2 : 4'd4));
        next_last <= block_zero || (block_mod10 == 4'd9);
        next_block0 <= block_zero;
      end
      if (blk_done) begin
        block_zero <= 1'b0;
        block_mod4 <= block_mod4 + 2'd1;
        if (block_mod10 == 4'd9) begin
          block_mod10 <= '0;
          block_slot0 <= 1'b0;
        end else begin
          block_mod10 <= block_mod10 + 4'd1;
        end
      end
    end
  end

  // Hold the block being swept
  logic       cur_bank;
  logic [1:0] cur_code;
  logic       cur_first;
  logic       cur_last;
  logic       cur_block0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_bank <= 1'b0;
      cur_code <= '0;
      cur_first <= 1'b0;
      cur_last <= 1'b0;
      cur_block0 <= 1'b0;
    end else if (launch) begin
      cur_bank <= next_bank;
      cur_code <= next_code;
      cur_first <= next_first;
      cur_last <= next_last;
      cur_block0 <= next_block0;
    end
  end

  // Derive the sweep's window fields and tap window. Sweep i from 1 on takes the lag words
  // 10i+6 to 10i+15 from groups u0 to u0+2 (words 4u to 4u+3), and group u takes sample
  // u mod 4 at a delay of u/4. Field 0 holds group u0+1, field 1 the other full group and
  // field 2 the group of two words. The window is read at the smallest delay, and fields one
  // chip further take the chip before. The sweep count holds from the sweep's load until its
  // products are drained, so the tap window follows from it without registers of its own.
  logic [4:0] sweep;
  logic [1:0] field_sample_value [0:2];
  logic [2:0] older_value;
  logic [3:0] window_delay_value;
  logic       taps_on;
  logic [3:0] tap_low;
  logic [3:0] tap_lead;

  always_comb begin
    logic [7:0] word_base;
    logic [5:0] first_group;
    logic [5:0] group [0:2];
    word_base = 8'(10 * int'(sweep) + 6);
    first_group = word_base[7:2];
    group[0] = first_group + 6'd1;
    group[1] = sweep[0] ? first_group : first_group + 6'd2;
    group[2] = sweep[0] ? first_group + 6'd2 : first_group;

    // Read at delay 1 in sweep 0, which leaves the window unused
    window_delay_value = (first_group[5:2] == 4'd0) ? 4'd1 : first_group[5:2];
    for (int f = 0; f < 3; f++) begin
      field_sample_value[f] = group[f][1:0];
      older_value[f] = group[f][5:2] != window_delay_value;
    end
    taps_on = sweep < 5'(TAP_SWEEPS);
    tap_low = (sweep > 5'd8) ? 4'(sweep - 5'd8) : 4'd0;
    tap_lead = (sweep < 5'd8) ? 4'(5'd8 - sweep) : 4'd0;
  end

  // Register the window's read delay and fields, the first-sweep and parity flags, which select
  // operands of the product trees, and the prestep count
  logic       first_sweep;
  logic       odd_sweep;
  logic [1:0] field_sample [0:2];
  logic [2:0] older;
  logic [3:0] window_delay;
  logic [3:0] prestep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sweep <= 1'b0;
      odd_sweep <= 1'b0;
      older <= '0;
      window_delay <= '0;
      prestep <= '0;
      for (int f = 0; f < 3; f++) begin
        field_sample[f] <= '0;
      end
    end else if (state == LOAD) begin
      first_sweep <= sweep == 5'd0;
      odd_sweep <= sweep[0];
      older <= older_value;
      window_delay <= window_delay_value;
      prestep <= tap_lead;
      for (int f = 0; f < 3; f++) begin
        field_sample[f] <= field_sample_value[f];
      end
    end else if (state == PRESTEP && prestep != 4'd0) begin
      prestep <= prestep - 4'd1;
    end
  end

  // Issue one chip of both antennas per granted read, once both chains are free
  logic stream_end;
  logic lag_released;
  logic tap_released;

  assign stream_end = est_rd_req && est_rd_gnt && (est_rd_addr == 8'd255);
  assign est_rd_bank = cur_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_req <= 1'b0;
      est_rd_addr <= '0;
    end else if (clear) begin
      est_rd_req <= 1'b0;
      est_rd_addr <= '0;
    end else if (state == READY && lag_released && tap_released) begin
      est_rd_req <= 1'b1;
      est_rd_addr <= '0;
    end else if (est_rd_req && est_rd_gnt) begin
      est_rd_addr <= est_rd_addr + 8'd1;
      if (stream_end) begin
        est_rd_req <= 1'b0;
      end
    end
  end

  // Follow each granted read to its products, two cycles to the data and one to the sums
  logic       granted;
  logic       arrive;
  logic       product_valid;
  logic [7:0] arrivals;
  logic       drained;

  assign drained = !est_rd_req && !granted && !arrive && !product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      arrive <= 1'b0;
      product_valid <= 1'b0;
      arrivals <= '0;
    end else if (clear) begin
      granted <= 1'b0;
      arrive <= 1'b0;
      product_valid <= 1'b0;
      arrivals <= '0;
    end else begin
      granted <= est_rd_req && est_rd_gnt;
      arrive <= granted;
      product_valid <= arrive;
      if (state == LOAD) begin
        arrivals <= '0;
      end else if (arrive) begin
        arrivals <= arrivals + 8'd1;
      end
    end
  end

  // Multiply the lag pairs
  logic [47:0] lag_head;
  logic [1:0]  lag_head_carry;
  logic [63:0] newest;
  logic [3:0]  lag_head_index;
  logic        flush;

  ceq_est_lags u_lags (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .arrive(arrive),
    .chip_data({est_rd_data_a1, est_rd_data_a0}),
    .chip_index(arrivals),
    .product_valid(product_valid),
    .first_sweep(first_sweep),
    .odd_sweep(odd_sweep),
    .field_sample(field_sample),
    .older(older),
    .window_delay(window_delay),
    .head_index(lag_head_index),
    .head(lag_head),
    .head_carry(lag_head_carry),
    .newest(newest)
  );

  // Step the pilot with the samples. Tap o of sample chip t takes the pilot of chip t + 8 - o,
  // so the pilot is stepped ahead by that lead before the sweep, or held until chip o - 8.
  logic       tap_valid;
  logic       pilot_step;
  logic       code_i;
  logic       code_q;
  logic [35:0] block_code;
  logic [17:0] unused_state_x;
  logic [17:0] unused_state_y;

  assign block_code = code_state[cur_code];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      pilot_step <= 1'b0;
    end else begin
      tap_valid <= arrive && taps_on && (arrivals >= 8'(tap_low)) && (arrivals <= 8'd255 - 8'(tap_lead));
      pilot_step <= arrive && (arrivals >= 8'(tap_low));
    end
  end

  ceq_scrambler u_scrambler (
    .clk(clk),
    .rst_n(rst_n),
    .load(state == LOAD),
    .load_x(block_code[17:0]),
    .load_y(block_code[35:18]),
    .step(pilot_step || (state == PRESTEP && prestep != 4'd0)),
    .state_x(unused_state_x),
    .state_y(unused_state_y),
    .code_i(code_i),
    .code_q(code_q)
  );

  // Rotate each sample by the conjugate pilot and accumulate the taps, I of samples 0 to 3
  // in entries 0 to 3 and Q in entries 4 to 7, moving down the chain for the read-modify-write
  logic signed [16:0] tap [0:7];
  logic               tap_shift;
  logic               tap_capture;
  logic               tap_clk;

  assign tap_shift = tap_capture || flush;

  ceq_clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_shift || tap_valid),
    .scan_en(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        tap[k] <= '0;
      end
    end else if (tap_shift) begin
      for (int k = 0; k < 7; k++) begin
        tap[k] <= tap[k + 1];
      end
      tap[7] <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic signed [7:0] sample_i;
        logic signed [7:0] sample_q;
        logic signed [7:0] source_i;
        logic signed [7:0] source_q;
        sample_i = newest[16 * s +: 8];
        sample_q = newest[16 * s + 8 +: 8];
        source_i = (code_i == code_q) ? sample_q : sample_i;
        source_q = (code_i == code_q) ? sample_i : sample_q;
        if (code_i) begin
          tap[s] <= tap[s] - 17'(source_i);
        end else begin
          tap[s] <= tap[s] + 17'(source_i);
        end
        if (code_q) begin
          tap[4 + s] <= tap[4 + s] + 17'(source_q);
        end else begin
          tap[4 + s] <= tap[4 + s] - 17'(source_q);
        end
      end
    end
  end

  // Empty the tap chain after a start or stop, since a cut sweep leaves partial sums
  logic [3:0] flush_count;

  assign flush = flush_count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (clear) begin
      flush_count <= 4'd12;
    end else if (flush) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  // Start both read-modify-writes one cycle after the last read, so that no read data
  // reaches the port before the sums are final
  logic       begin_sweep;
  logic       tap_begin;
  logic       lag_busy;
  logic       tap_busy;
  logic [4:0] written_sweep;

  assign begin_sweep = (state == TAIL) && !lag_busy && !tap_busy;
  assign tap_begin = begin_sweep && taps_on;

  // Keep the count of the sweep being written, from which both ports form their addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_sweep <= '0;
    end else if (begin_sweep) begin
      written_sweep <= sweep;
    end
  end

  // Address the lag word of each multiplier, sweep 0 by table and the others from the sweep's
  // first word, whose place in its group alternates with the parity
  localparam logic [7:0] FIRST_WORDS [0:15] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd15, 8'd5, 8'd6, 8'd7, 8'd10, 8'd11, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};

  function automatic logic [7:0] lag_address(input logic [4:0] count, input logic [3:0] index);
    logic [7:0] base;
    base = 8'(10 * int'(count) + 6);
    if (count == 5'd0) begin
      lag_address = FIRST_WORDS[index];
    end else if (count[0]) begin
      if (index < 4'd4) begin
        lag_address = base + 8'd4 + 8'(index);
      end else if (index < 4'd8) begin
        lag_address = base + 8'(index) - 8'd4;
      end else begin
        lag_address = base + 8'(index);
      end
    end else begin
      if (index < 4'd8) begin
        lag_address = base + 8'd2 + 8'(index);
      end else begin
        lag_address = base + 8'(index) - 8'd8;
      end
    end
  endfunction

  logic [3:0] lag_read_index;
  logic [3:0] lag_write_index;
  logic [3:0] tap_read_index;
  logic [3:0] tap_write_index;
  logic [4:0] read_sweep;

  // Address the first read from the sweep that ends, before its count is taken
  assign read_sweep = begin_sweep ? sweep : written_sweep;

  ceq_est_rmw #(.FIELDS(2)) u_lag_rmw (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .begin_sweep(begin_sweep),
    .fresh(cur_first),
    .count(4'd10),
    .drained(drained),
    .read_index(lag_read_index),
    .write_index(lag_write_index),
    .read_addr(lag_address(read_sweep, lag_read_index)),
    .write_addr(lag_address(written_sweep, lag_write_index)),
    .head_index(lag_head_index),
    .head(lag_head),
    .head_carry(lag_head_carry),
    .capture(),
    .released(lag_released),
    .busy(lag_busy),
    .mem_req(em_req),
    .mem_we(em_we),
    .mem_addr(em_addr),
    .mem_wdata(em_wdata),
    .mem_gnt(em_gnt),
    .mem_rdata(em_rdata)
  );

  ceq_est_rmw #(.FIELDS(1)) u_tap_rmw (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .begin_sweep(tap_begin),
    .fresh(cur_first),
    .count(4'd8),
    .drained(drained),
    .read_index(tap_read_index),
    .write_index(tap_write_index),
    .read_addr(8'd128 + 8'(read_sweep) + {tap_read_index, 4'd0}),
    .write_addr(8'd128 + 8'(written_sweep) + {tap_write_index, 4'd0}),
    .head_index(),
    .head(24'(tap[0])),
    .head_carry(1'b0),
    .capture(tap_capture),
    .released(tap_released),
    .busy(tap_busy),
    .mem_req(et_req),
    .mem_we(et_we),
    .mem_addr(et_addr),
    .mem_wdata(et_wdata),
    .mem_gnt(et_gnt),
    .mem_rdata(et_rdata)
  );

  // Sequence the sweeps of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep <= '0;
      est_done <= 1'b0;
      est_block0 <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      sweep <= '0;
      est_done <= 1'b0;
    end else begin
      est_done <= 1'b0;
      case (state)
        IDLE: begin
          if (launch) begin
            sweep <= '0;
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= PRESTEP;
        end
        PRESTEP: begin
          if (prestep == 4'd0) begin
            state <= READY;
          end
        end
        READY: begin
          if (lag_released && tap_released) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (stream_end) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (begin_sweep) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            if (sweep == 5'(LAST_SWEEP)) begin
              state <= FINISH;
            end else begin
              sweep <= sweep + 5'd1;
              state <= LOAD;
            end
          end
        end
        FINISH: begin
          if (!lag_busy && !tap_busy) begin
            est_done <= cur_last;
            if (cur_last) begin
              est_block0 <= cur_block0;
            end
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
