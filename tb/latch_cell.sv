// Latch cell for Verilator

// In Verilator the kit model's delayed pins are driven only from $setuphold,
// so its reset, which only $recrem names, stays asserted and the latch never
// opens. The Verilator builds list this model ahead of the kit's library, and
// the first declaration stands.
module sg13g2_dlhrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

endmodule
