// Colonsay-HAD shared constants

package had_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int LANE_BANDS = 16;
  localparam int SAMPLE_BITS = 12;
  localparam int CENTRED_BITS = 13;
  localparam int BASIS_BITS = 16;
  localparam int OPERAND_BITS = 16;
  localparam int PRODUCT_BITS = 32;
  localparam int CYCLE_SUM_BITS = 35;
  localparam int PASS_SUM_BITS = 39;
  localparam int DETECT_SUM_BITS = 36;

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
  localparam logic [23:0] RESET_SCALE_Y = 24'd4194432;
  localparam logic signed [4:0] RESET_SCALE_H = -5'sd2;

  // lane memory map
  localparam logic [7:0] BASIS_BASE = 8'd96;
  localparam logic [7:0] SUM_BASE = 8'd160;
  localparam logic [7:0] MEAN_BASE = 8'd224;
  localparam logic [7:0] CENTRED_SUM_BASE = 8'd232;
  localparam logic [15:0] RESET_BASIS_ENTRY = 16'd32767;

  // update passes, as the engine broadcasts them with each frame
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_DIVIDE = 4'd1;
  localparam logic [3:0] STEP_DIVIDE_WAIT = 4'd2;
  localparam logic [3:0] STEP_SAMPLE_ENERGY = 4'd3;
  localparam logic [3:0] STEP_SAMPLE_DOT = 4'd4;
  localparam logic [3:0] STEP_SAMPLE_ACC = 4'd5;
  localparam logic [3:0] STEP_NARROW = 4'd6;
  localparam logic [3:0] STEP_GS_DOT = 4'd7;
  localparam logic [3:0] STEP_GS_SUB = 4'd8;
  localparam logic [3:0] STEP_NORM = 4'd9;
  localparam logic [3:0] STEP_SCALE = 4'd10;
  localparam logic [3:0] STEP_STORED_NORM = 4'd11;
  localparam logic [3:0] STEP_DONE = 4'd12;

  // Gram-Schmidt working entry
  localparam int WORK_BITS = 20;

  // swaps since the core reset before a line's reference may flag
  localparam int ESTIMATES_BEFORE_FLAGS = 3;

  // broadcast timing in engine frame cycles
  localparam logic [7:0] BROADCAST_PASS_CYCLE = 8'd1;
  localparam logic [7:0] BROADCAST_OPERAND_CYCLE = 8'd136;
  localparam logic [7:0] RESULT_PASS_CYCLE = 8'd143;

  // magnitude report, bit length of a lane's largest new entry
  localparam int LENGTH_BITS = 6;

endpackage
