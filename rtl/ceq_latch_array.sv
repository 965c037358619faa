// Latch array

module ceq_latch_array #(
  parameter int WORDS = 64,
  parameter int WIDTH = 32,
  parameter bit DECODED = 1'b0,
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
  logic             held_clear_n;
  logic [WORDS-1:0] word_enable;
  logic [WIDTH-1:0] held_data;
  logic             data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_clear_n <= 1'b0;
    end else begin
      held_clear_n <= !clear;
    end
  end

  if (DECODED) begin : g_decoded
    // Stage the address decoded in two halves, the upper one with the enable,
    // so that a word's enable is one AND after the flops and meets the falling edge
    localparam int LOW_BITS = ADDRESS_BITS / 2;
    localparam int HIGH_BITS = ADDRESS_BITS - LOW_BITS;

    logic [2**HIGH_BITS-1:0] held_high;
    logic [2**LOW_BITS-1:0]  held_low;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_high <= '0;
        held_low <= '0;
      end else begin
        for (int h = 0; h < 2**HIGH_BITS; h++) begin
          held_high[h] <= write_enable && write_address[ADDRESS_BITS-1:LOW_BITS] == HIGH_BITS'(h);
        end
        for (int l = 0; l < 2**LOW_BITS; l++) begin
          held_low[l] <= write_address[LOW_BITS-1:0] == LOW_BITS'(l);
        end
      end
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_enable
      assign word_enable[w] = held_high[w >> LOW_BITS] && held_low[w % (2**LOW_BITS)];
    end
  end else begin : g_binary
    logic                    held_enable;
    logic [ADDRESS_BITS-1:0] held_address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_enable <= 1'b0;
        held_address <= '0;
      end else begin
        held_enable <= write_enable;
        held_address <= write_address;
      end
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_enable
      assign word_enable[w] = held_enable && held_address == ADDRESS_BITS'(w);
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
      .enable(!held_clear_n || word_enable[w]),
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
