// Shared constants

package ceq_pkg;

  // Lane count, 4 to 6
  localparam int LANES_DEFAULT = 4;

  // Chip and block geometry
  localparam int CHIPS_PER_BLOCK = 256;
  localparam int BLOCKS_PER_FRAME = 150;
  localparam int BLOCKS_PER_SLOT = 10;
  localparam int TAPS = 64;
  localparam int SPAN = 16;

  // Word widths
  localparam int SAMPLE_W = 8;

  // Equalizer
  localparam int COEF_W = 12;
  localparam int ACC_W = 24;
  localparam int OUT_W = 10;
  localparam int OUT_SHIFT = 5;

  // Schedule
  localparam int FIRST_STEP_CHIP = 504;
  localparam int PASS2_LAG = 64;
  localparam int FIFO_DEPTH = 4;

  // Solver
  localparam int ITER_W = 16;
  localparam int ITER_FRAC = 13;
  localparam int DIAG_FLOOR = 4096;
  localparam int FIRST_SWEEPS = 3;
  localparam int MAX_SWEEPS = 12;

  // Regenerator
  localparam int CODE_SUM_W = 6;
  localparam int AMP_W = 10;
  localparam int REGEN_SHIFT = 12;
  localparam int GAIN_SHIFT = 10;
  localparam int GAIN_W = 20;
  localparam int ADD_BACK_SHIFT = 2;

  // Ring chain
  localparam int CFG_W = 36;
  localparam int STATUS_W = 3;
  localparam int CHAIN_W = CFG_W + STATUS_W;
  localparam logic [CFG_W-1:0] CFG_RESET = {10'd256, 4'd4, 8'd32, 13'd0, 1'b0};

endpackage
