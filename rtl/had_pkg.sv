// Colonsay-HAD shared constants

package had_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int LANE_BANDS = 16;
  localparam int SAMPLE_BITS = 12;
  localparam int CENTRED_BITS = 13;
  localparam int BASIS_BITS = 16;
  localparam int PRODUCT_BITS = 29;
  localparam int PASS_SUM_BITS = 36;

  // frame schedule
  localparam int FRAME_CYCLES = 160;
  localparam int PASS_CYCLES = 16;
  localparam int PASS_ENERGY = 0;
  localparam int PASS_UPDATE = 9;

  // norm scale format
  localparam int SCALE_BITS = 24;
  localparam int SCALE_EXP_BITS = 5;

  // register port
  localparam logic [31:0] DEVICE_ID = 32'h4841_4401;
  localparam logic [10:0] RESET_LINE_LENGTH = 11'd256;
  localparam logic [3:0] RESET_RANK = 4'd8;
  localparam logic [7:0] RESET_THRESHOLD = 8'h18;

  // norm scale of the reset basis
  localparam logic [23:0] RESET_SCALE_Y = 24'd4194368;
  localparam logic signed [4:0] RESET_SCALE_H = -5'sd2;

endpackage
