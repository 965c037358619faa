// Latch cell for Verilator

// The kit's latch model drives its delayed reset from a $recrem check, which the Verilator
// builds ignore, so there the latch would stay in reset. Those builds read this model ahead
// of the kit's, and the later definition is dropped as a duplicate.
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
