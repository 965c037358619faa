// Output sum and chip FIFO

module ceq_output
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        flush,
  input  logic        restart,
  input  logic        start,
  input  logic        stop,
  input  logic [15:0] pass_start_chip,
  input  logic        p2_valid,
  input  logic [15:0] p2_chip,
  input  logic [23:0] p2_i,
  input  logic [23:0] p2_q,
  input  logic [47:0] rg_add,
  input  logic        chip_ready,
  output logic        chip_valid,
  output logic [19:0] chip_data,
  output logic [2:0]  fifo_level
);

  localparam logic [15:0] FIRST_OUTPUT = 16'(FIRST_STEP_CHIP + 8);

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

  logic advance;

  assign advance = !stall;

  // Add the respread chip back to the pass-2 result
  logic        sum_valid;
  logic [15:0] sum_chip;
  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic        sum_enable;
  logic        sum_clk;

  assign sum_enable = !(flush || start) && advance && p2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (flush || start) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= p2_valid;
    end
  end

  ceq_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_chip <= '0;
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_chip <= p2_chip;
      sum_i <= p2_i + rg_add[23:0];
      sum_q <= p2_q + rg_add[47:24];
    end
  end

  // Chip numbering, zero chips after a restart
  logic [15:0] next_chip;
  logic [15:0] zero_end;
  logic [15:0] gap_end;
  logic        gap_on;
  logic        zero_on;
  logic        write_sum;
  logic        write_gap;
  logic        push;
  logic        pop;
  logic        room;
  logic        zeroed;
  logic [19:0] push_data;
  logic        gap_next;
  logic        sum_next;

  // FIFO, entry 0 drives the port
  logic [19:0] entry [FIFO_DEPTH];
  logic [19:0] entry_load [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_enable;
  logic [FIFO_DEPTH-1:0] full;
  logic [FIFO_DEPTH-1:0] full_next;
  logic [2:0]  level_next;

  assign pop = full[0] && chip_ready;
  assign room = !full[FIFO_DEPTH - 1] || pop;
  assign zeroed = zero_on && (16'(sum_chip - zero_end) >= 16'h8000);
  assign write_sum = advance && sum_valid;
  assign write_gap = gap_on && !write_sum && !full[FIFO_DEPTH - 1];
  assign push = write_sum || write_gap;
  assign push_data = (write_gap || zeroed) ? 20'd0 : {round_output(sum_q), round_output(sum_i)};
  assign gap_next = gap_on && !(write_gap && (next_chip + 16'd1 == gap_end));
  assign sum_next = !flush && (advance ? p2_valid : sum_valid);

  // Shift out on a transfer, then write behind the last full entry
  always_comb begin
    logic [FIFO_DEPTH-1:0] shifted;
    logic                  write_here;
    shifted = pop ? (full >> 1) : full;
    full_next = shifted;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      write_here = push && !shifted[i] && (i == 0 || shifted[(i + FIFO_DEPTH - 1) % FIFO_DEPTH]);
      entry_enable[i] = pop || write_here;
      entry_load[i] = (i + 1 < FIFO_DEPTH) ? entry[(i + 1) % FIFO_DEPTH] : 20'd0;
      if (write_here) begin
        full_next[i] = 1'b1;
        entry_load[i] = push_data;
      end
    end
  end

  // Count chips downstream of the lanes, and read as full while zero chips wait. A start keeps the count, because
  // the chips that a stopped run left in the FIFO still leave and hold back the new run until they have gone.
  always_comb begin
    logic [3:0] level;
    level = 4'(sum_next);
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      level = level + 4'(full_next[i]);
    end
    if (gap_next) begin
      level = level + 4'(FIFO_DEPTH);
    end
    level_next = (level > 4'd7) ? 3'd7 : level[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      fifo_level <= '0;
    end else begin
      full <= full_next;
      fifo_level <= level_next;
    end
  end

  // Clock each entry only when it shifts or takes the new chip
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    ceq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else begin
        entry[i] <= entry_load[i];
      end
    end
  end

  assign chip_valid = full[0];
  assign chip_data = entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_chip <= FIRST_OUTPUT;
      gap_on <= 1'b0;
      zero_on <= 1'b0;
    end else if (start) begin
      next_chip <= FIRST_OUTPUT;
      gap_on <= 1'b0;
      zero_on <= 1'b0;
    end else if (stop) begin
      next_chip <= next_chip + 16'(push);
      gap_on <= 1'b0;
      zero_on <= 1'b0;
    end else if (restart) begin
      // Fill every dropped chip up to the restart block, and zero its first sixteen
      next_chip <= next_chip + 16'(push);
      gap_on <= (next_chip + 16'(push)) != pass_start_chip;
      zero_on <= 1'b1;
    end else begin
      next_chip <= next_chip + 16'(push);
      gap_on <= gap_next;
      if (write_sum && !zeroed) begin
        zero_on <= 1'b0;
      end
    end
  end

  // Take the restart block's bounds
  logic restart_enable;
  logic restart_clk;

  assign restart_enable = !start && !stop && restart;

  ceq_clock_gate u_restart_gate (
    .clk(clk),
    .enable(restart_enable),
    .scan_en(scan_en),
    .gated_clk(restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_end <= FIRST_OUTPUT;
      gap_end <= FIRST_OUTPUT;
    end else begin
      gap_end <= pass_start_chip;
      zero_end <= pass_start_chip + 16'd16;
    end
  end

  // The FIFO never overflows, and zero chips never meet pipeline chips
  a_room : assert property (@(posedge clk) disable iff (!rst_n) push |-> room);
  a_order : assert property (@(posedge clk) disable iff (!rst_n) write_sum |-> !gap_on);

  // The stop before a start has flushed every chip on its way to the FIFO
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n) start |-> !(p2_valid || sum_valid || gap_on));

endmodule
