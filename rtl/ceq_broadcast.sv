// Sample broadcast register

module ceq_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         flush,
  input  logic         bcast_load,
  input  logic         bcast_pass,
  input  logic [15:0]  bcast_chip,
  input  logic         bcast_emit,
  input  logic [31:0]  eq_rd_data_a0,
  input  logic [31:0]  eq_rd_data_a1,
  input  logic [159:0] rg_sub,
  output logic         bc_valid,
  output logic         bc_pass,
  output logic [15:0]  bc_chip,
  output logic         bc_emit,
  output logic [63:0]  bc_sample
);

  // Subtract the regenerated interference and saturate to 8 bits
  function automatic logic [7:0] clean(logic signed [7:0] sample, logic signed [19:0] interference);
    logic signed [20:0] difference;
    difference = 21'(sample) - 21'(interference);
    if (difference > 21'sd127) begin
      return 8'h7f;
    end else if (difference < -21'sd128) begin
      return 8'h80;
    end
    return difference[7:0];
  endfunction

  logic        advance;
  logic        load_enable;
  logic        load_clk;
  logic [63:0] raw;
  logic [63:0] cleaned;

  assign advance = !stall;
  assign load_enable = advance && bcast_load;

  // Samples s = 2a + p, each {Q, I}
  assign raw = {eq_rd_data_a1, eq_rd_data_a0};

  for (genvar s = 0; s < 4; s++) begin : g_sample
    assign cleaned[16 * s +: 8] = clean(raw[16 * s +: 8], rg_sub[40 * s +: 20]);
    assign cleaned[16 * s + 8 +: 8] = clean(raw[16 * s + 8 +: 8], rg_sub[40 * s + 20 +: 20]);
  end

  ceq_clock_gate u_gate (
    .clk(clk),
    .enable(load_enable),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  // Pass 2 takes cleaned samples
  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_sample <= '0;
      bc_pass <= 1'b0;
      bc_chip <= '0;
      bc_emit <= 1'b0;
    end else begin
      bc_sample <= bcast_pass ? cleaned : raw;
      bc_pass <= bcast_pass;
      bc_chip <= bcast_chip;
      bc_emit <= bcast_emit;
    end
  end

  // Start the lanes one cycle after the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else if (flush) begin
      bc_valid <= 1'b0;
    end else if (advance) begin
      bc_valid <= bcast_load;
    end
  end

endmodule
