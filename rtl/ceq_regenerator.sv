// Interference regenerator

module ceq_regenerator
  import ceq_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         flush,
  input  logic         rg_prep,
  input  logic [7:0]   rg_addr,
  input  logic         bc_load,
  input  logic         load_pass,
  input  logic         ld_valid,
  input  logic [5:0]   ld_index,
  input  logic [23:0]  ld_chan,
  input  logic [9:0]   cfg_amp,
  output logic         dr_req,
  output logic [7:0]   dr_addr,
  input  logic [11:0]  dr_data,
  output logic [159:0] rg_sub,
  output logic [35:0]  rg_add,
  output logic         rg_busy
);

  // Two complex multipliers keep up with a 32-cycle chip step, four with shorter ones
  localparam int RUN = (TAPS + LANES - 1) / LANES;
  localparam int MULTS = (2 * RUN >= 32) ? 2 : 4;
  localparam int GROUP = SPAN / MULTS;
  localparam int GROUP_BITS = (MULTS == 2) ? 3 : 2;

  // Start late enough that no result lands before the current pass-2 broadcast has taken its own
  localparam int DELAY = (RUN - GROUP - 2 > 4) ? RUN - GROUP - 2 : 4;

  logic advance;
  logic accept;

  assign advance = !stall;
  assign accept = rg_prep && advance;

  // Channel file g[s][o], entry {s, o}, one clock gate a word
  logic [23:0] chan [64];

  for (genvar e = 0; e < 64; e++) begin : g_chan
    logic write_enable;
    logic word_clk;
    logic [23:0] word;

    assign write_enable = ld_valid && (ld_index == {1'(e / 32), 4'(e % 16), 1'((e / 16) % 2)});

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
        word <= ld_chan;
      end
    end

    assign chan[e] = word;
  end

  // Latch the slicer amplitude with the last channel tap
  logic [9:0] amp;
  logic signed [10:0] gain;

  assign gain = {1'b0, amp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp <= '0;
    end else if (ld_valid && (ld_index == 6'd63)) begin
      amp <= cfg_amp;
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
  logic [5:0] wait_count;
  logic       mac_on;
  logic [5:0] mac_count;
  logic       shift_now;
  logic [1:0] mac_sample;
  logic [GROUP_BITS-1:0] mac_round;

  assign shift_now = waiting && (wait_count == 6'(DELAY));
  assign mac_sample = mac_count[GROUP_BITS +: 2];
  assign mac_round = mac_count[GROUP_BITS-1:0];

  // Pipeline stages
  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic [1:0]         op_sample;
  logic [23:0]        op_tap [MULTS];
  logic [11:0]        op_code [MULTS];

  logic               pr_valid;
  logic               pr_first;
  logic               pr_last;
  logic [1:0]         pr_sample;
  logic signed [18:0] pr_i [MULTS];
  logic signed [18:0] pr_q [MULTS];

  logic               acc_final;
  logic [1:0]         acc_sample;
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;

  logic [1:0]         amp_step;
  logic [1:0]         amp_sample;
  logic signed [23:0] amp_i;
  logic signed [23:0] amp_q;

  logic               ap_valid;
  logic               ap_quadrature;
  logic [1:0]         ap_sample;
  logic signed [34:0] ap;
  logic signed [23:0] amp_operand;

  assign amp_operand = (amp_step == 2'd2) ? amp_q : amp_i;

  logic busy;
  logic prep_enable;
  logic prep_clk;

  assign busy = waiting || mac_on || op_valid || pr_valid || acc_final || (amp_step != 2'd0) || ap_valid;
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

  // Operand selection, oldest code sums first
  logic [23:0] tap_select [MULTS];
  logic [11:0] code_select [MULTS];

  for (genvar m = 0; m < MULTS; m++) begin : g_select
    logic [3:0] element;

    assign element = 4'(MULTS * mac_round + m);
    assign code_select[m] = window[element];
    assign tap_select[m] = chan[{mac_sample, 4'd15 - element}];
  end

  // Complex products, summed across the multipliers
  logic signed [18:0] product_i [MULTS];
  logic signed [18:0] product_q [MULTS];
  logic signed [23:0] round_i;
  logic signed [23:0] round_q;

  for (genvar m = 0; m < MULTS; m++) begin : g_product
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [5:0]  code_i;
    logic signed [5:0]  code_q;

    assign tap_i = op_tap[m][11:0];
    assign tap_q = op_tap[m][23:12];
    assign code_i = op_code[m][5:0];
    assign code_q = op_code[m][11:6];
    assign product_i[m] = 19'(tap_i * code_i) - 19'(tap_q * code_q);
    assign product_q[m] = 19'(tap_i * code_q) + 19'(tap_q * code_i);
  end

  always_comb begin
    round_i = acc_i;
    round_q = acc_q;
    if (pr_first) begin
      round_i = '0;
      round_q = '0;
    end
    for (int m = 0; m < MULTS; m++) begin
      round_i = round_i + 24'(pr_i[m]);
      round_q = round_q + 24'(pr_q[m]);
    end
  end

  always_ff @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
      mac_on <= 1'b0;
      mac_count <= '0;
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_sample <= '0;
      pr_valid <= 1'b0;
      pr_first <= 1'b0;
      pr_last <= 1'b0;
      pr_sample <= '0;
      acc_final <= 1'b0;
      acc_sample <= '0;
      acc_i <= '0;
      acc_q <= '0;
      amp_step <= '0;
      amp_sample <= '0;
      amp_i <= '0;
      amp_q <= '0;
      ap_valid <= 1'b0;
      ap_quadrature <= 1'b0;
      ap_sample <= '0;
      ap <= '0;
      for (int m = 0; m < MULTS; m++) begin
        op_tap[m] <= '0;
        op_code[m] <= '0;
        pr_i[m] <= '0;
        pr_q[m] <= '0;
      end
    end else if (flush) begin
      waiting <= 1'b0;
      mac_on <= 1'b0;
      op_valid <= 1'b0;
      pr_valid <= 1'b0;
      acc_final <= 1'b0;
      amp_step <= '0;
      ap_valid <= 1'b0;
    end else begin
      // Wait for the code sum, then shift it in
      if (accept) begin
        waiting <= 1'b1;
        wait_count <= 6'd1;
      end else if (shift_now) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        wait_count <= wait_count + 6'd1;
      end

      // Step through the taps, one group of MULTS a cycle
      if (shift_now) begin
        mac_on <= 1'b1;
        mac_count <= '0;
      end else if (mac_on) begin
        mac_on <= mac_count != 6'(4 * GROUP - 1);
        mac_count <= mac_count + 6'd1;
      end

      op_valid <= mac_on;
      op_first <= mac_round == '0;
      op_last <= mac_round == GROUP_BITS'(GROUP - 1);
      op_sample <= mac_sample;
      for (int m = 0; m < MULTS; m++) begin
        op_tap[m] <= tap_select[m];
        op_code[m] <= code_select[m];
      end

      pr_valid <= op_valid;
      pr_first <= op_first;
      pr_last <= op_last;
      pr_sample <= op_sample;
      for (int m = 0; m < MULTS; m++) begin
        pr_i[m] <= product_i[m];
        pr_q[m] <= product_q[m];
      end

      // Accumulate r_s over the sixteen taps
      if (pr_valid) begin
        acc_i <= round_i;
        acc_q <= round_q;
      end
      acc_final <= pr_valid && pr_last;
      acc_sample <= pr_sample;

      // Scale by the amplitude, I then Q
      if (acc_final) begin
        amp_step <= 2'd1;
        amp_sample <= acc_sample;
        amp_i <= acc_i;
        amp_q <= acc_q;
      end else if (amp_step == 2'd1) begin
        amp_step <= 2'd2;
      end else begin
        amp_step <= 2'd0;
      end

      ap_valid <= amp_step != 2'd0;
      ap_quadrature <= amp_step == 2'd2;
      ap_sample <= amp_sample;
      ap <= amp_operand * gain;
    end
  end

  // Results for the next pass-2 broadcast
  logic [19:0] ap_rounded;
  logic signed [5:0] oldest_i;
  logic signed [5:0] oldest_q;
  logic [35:0] add_next;

  assign ap_rounded = 20'((ap + 35'sd2048) >>> 12);
  assign oldest_i = window[0][5:0];
  assign oldest_q = window[0][11:6];

  always_ff @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_sub <= '0;
      add_next <= '0;
    end else if (!flush && ap_valid) begin
      rg_sub[40 * ap_sample + 20 * ap_quadrature +: 20] <= ap_rounded;
      if (!ap_quadrature && (ap_sample == 2'd0)) begin
        add_next[17:0] <= 18'(oldest_i * gain) <<< 2;
        add_next[35:18] <= 18'(oldest_q * gain) <<< 2;
      end
    end
  end

  // Hand u[K] over when its pass-2 broadcast loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_add <= '0;
    end else if (advance && bc_load && load_pass) begin
      rg_add <= add_next;
    end
  end

endmodule
