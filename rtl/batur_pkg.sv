// Batur-CAL constants
package batur_pkg;

  // calibrated stages per half, 3 to 5
  localparam int CAL_STAGES = 3;

  localparam int CHANNELS = 4;
  localparam int STAGES = 7;
  localparam int CODE_BITS = 25;
  localparam int WORD_BITS = 14;
  localparam int COEF_BITS = 16;
  localparam int DIFF_BITS = 17;
  localparam int BIN_BITS = 32;

endpackage
