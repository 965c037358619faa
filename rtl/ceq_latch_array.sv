// Latch array

module ceq_latch_array #(
  parameter int WORDS = 64,
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // Stage the write, so that the word opens in the low half of the next cycle.
  // The staged clear is active low and held on by the core reset, so every
  // word loads the reset's zero data in each low half-cycle of the reset.
  logic                    held_clear_n;
  logic                    held_enable;
  logic [ADDRESS_BITS-1:0] held_address;
  logic [WIDTH-1:0]        held_data;
  logic                    data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_clear_n <= 1'b0;
      held_enable <= 1'b0;
      held_address <= '0;
    end else begin
      held_clear_n <= !clear;
      held_enable <= write_enable;
      held_address <= write_address;
    end
  end

  ceq_clock_gate u_data_gate (
    .clk(clk),
    .enable(clear || write_enable),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= clear ? '0 : write_data;
    end
  end

  // Open a word while the clock is low; it closes on the rising edge that
  // also launches the next staged write, so the latch hold is timed there.
  logic clk_n;

  assign clk_n = ~clk;

  logic [WIDTH-1:0] words [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_gate;

    ceq_clock_gate u_gate (
      .clk(clk_n),
      .enable(!held_clear_n || (held_enable && held_address == ADDRESS_BITS'(w))),
      .scan_en(scan_en),
      .gated_clk(word_gate)
    );

    // Hold the word in latches
    logic [WIDTH-1:0] latches;

    always_latch begin
      if (word_gate) begin
        latches = held_data;
      end
    end

    assign words[w] = latches;
  end

  // Read one word
  assign read_data = words[read_address];

endmodule
