// Kit cells as boxes for proofs

(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule

(* blackbox *)
module sg13g2_dlhrq_1 (
  output Q,
  input  D,
  input  GATE,
  input  RESET_B
);
endmodule
