// Reciprocal square root

module had_rsqrt (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [37:0]       x,
  output logic              busy,
  output logic              done,
  output logic [23:0]       y,
  output logic signed [4:0] h
);

  typedef enum logic [2:0] {
    IDLE,
    LENGTH,
    ALIGN,
    ROUND,
    LOOKUP,
    MULTIPLY
  } state_t;

  localparam logic [1:0] STEP_SQUARE = 2'd0;
  localparam logic [1:0] STEP_SCALE = 2'd1;
  localparam logic [1:0] STEP_NEWTON = 2'd2;

  state_t      state;
  logic [1:0]  step;
  logic [1:0]  iteration;
  logic [2:0]  slice;

  logic [37:0] operand;
  logic [24:0] term;
  logic [32:0] partial;
  logic [48:0] accumulator;

  logic [5:0]        bit_length;
  logic signed [6:0] length_offset;
  logic signed [4:0] exponent;
  logic [5:0]        align_shift;
  logic [37:0]       aligned;
  logic              align_up;
  logic [24:0]       align_rounded;
  logic [23:0]       normalized;
  logic [23:0]       estimate;

  logic [24:0] factor_wide;
  logic [23:0] factor_narrow;
  logic [7:0]  factor_slice;

  logic        square_up;
  logic [23:0] square_rounded;
  logic        scale_up;
  logic [26:0] scale_quotient;
  logic [27:0] difference;
  logic [24:0] correction;
  logic        newton_up;
  logic [25:0] newton_rounded;
  logic [23:0] newton_clamped;

  // Find the bit length of x
  always_comb begin
    bit_length = 6'd0;
    for (int i = 0; i < 38; i++) begin
      if (operand[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  end

  // Pick the even exponent that puts z in [2^22, 2^24)
  assign length_offset = 7'sd24 - signed'({1'b0, bit_length});
  assign exponent = 5'(length_offset >>> 1);

  // Align x so that z sits above 14 fraction bits
  assign align_shift = 6'({h[4], h, 1'b0} + 7'd14);
  assign aligned = operand << align_shift;

  // Round z half to even and clamp below 2^24
  assign align_up = operand[13] & ((|operand[12:0]) | operand[14]);
  assign align_rounded = {1'b0, operand[37:14]} + 25'(align_up);
  assign normalized = align_rounded[24] ? 24'hFF_FFFF : align_rounded[23:0];

  // Look up the starting value
  always_comb begin
    case (operand[23:20])
      4'd4: estimate = 24'd7908855;
      4'd5: estimate = 24'd7153829;
      4'd6: estimate = 24'd6580566;
      4'd7: estimate = 24'd6126173;
      4'd8: estimate = 24'd5754538;
      4'd9: estimate = 24'd5443248;
      4'd10: estimate = 24'd5177561;
      4'd11: estimate = 24'd4947331;
      4'd12: estimate = 24'd4745313;
      4'd13: estimate = 24'd4566180;
      4'd14: estimate = 24'd4405913;
      4'd15: estimate = 24'd4261417;
      default: estimate = 24'd0;
    endcase
  end

  // Select the multiplier operands of the step
  always_comb begin
    case (step)
      STEP_SQUARE: factor_wide = {1'b0, y};
      STEP_SCALE: factor_wide = {1'b0, operand[23:0]};
      default: factor_wide = term;
    endcase
  end

  assign factor_narrow = (step == STEP_SCALE) ? term[23:0] : y;

  always_comb begin
    case (slice)
      3'd0: factor_slice = factor_narrow[7:0];
      3'd1: factor_slice = factor_narrow[15:8];
      default: factor_slice = factor_narrow[23:16];
    endcase
  end

  // Round y * y by 2^23
  assign square_up = accumulator[22] & ((|accumulator[21:0]) | accumulator[23]);
  assign square_rounded = accumulator[46:23] + 24'(square_up);

  // Round z * a by 2^22 and subtract it from 3 * 2^23
  // The complement and the inverted round bit form 3 * 2^23 - f in one adder.
  assign scale_up = accumulator[21] & ((|accumulator[20:0]) | accumulator[22]);
  assign scale_quotient = accumulator[48:22];
  assign difference = 28'd25165824 + ~{1'b0, scale_quotient} + 28'(!scale_up);
  assign correction = (difference[27] || difference == 28'd0) ? 25'd0 : difference[24:0];

  // Round y * d by 2^24 and clamp at 2^23
  assign newton_up = accumulator[23] & ((|accumulator[22:0]) | accumulator[24]);
  assign newton_rounded = {1'b0, accumulator[48:24]} + 26'(newton_up);
  assign newton_clamped = (newton_rounded > 26'd8388608) ? 24'd8388608 : newton_rounded[23:0];

  // Sequence the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= STEP_SQUARE;
      iteration <= 2'd0;
      slice <= 3'd0;
      done <= 1'b0;
      y <= 24'd0;
      h <= 5'sd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= LENGTH;
      end else begin
        case (state)
          LENGTH: begin
            if (bit_length == 6'd0) begin
              y <= 24'd0;
              h <= 5'sd0;
              done <= 1'b1;
              state <= IDLE;
            end else begin
              h <= exponent;
              state <= ALIGN;
            end
          end
          ALIGN: begin
            state <= ROUND;
          end
          ROUND: begin
            state <= LOOKUP;
          end
          LOOKUP: begin
            y <= estimate;
            step <= STEP_SQUARE;
            iteration <= 2'd0;
            slice <= 3'd0;
            state <= MULTIPLY;
          end
          MULTIPLY: begin
            if (slice != 3'd4) begin
              slice <= slice + 3'd1;
            end else begin
              slice <= 3'd0;
              if (step != STEP_NEWTON) begin
                step <= step + 2'd1;
              end else begin
                y <= newton_clamped;
                step <= STEP_SQUARE;
                iteration <= iteration + 2'd1;
                if (iteration == 2'd2) begin
                  done <= 1'b1;
                  state <= IDLE;
                end
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE);

  // Hold x, then its aligned form, then z
  always_ff @(posedge clk) begin
    if (start) begin
      operand <= x;
    end else if (state == ALIGN) begin
      operand <= aligned;
    end else if (state == ROUND) begin
      operand <= {14'd0, normalized};
    end
  end

  // Multiply one byte of the narrow factor a cycle and accumulate
  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      if (slice < 3'd3) begin
        partial <= factor_wide * factor_slice;
      end
      case (slice)
        3'd1: accumulator <= 49'(partial);
        3'd2: accumulator <= accumulator + (49'(partial) << 8);
        3'd3: accumulator <= accumulator + (49'(partial) << 16);
        default: accumulator <= accumulator;
      endcase
    end
  end

  // Keep a, then 3 * 2^23 - f clamped at zero
  always_ff @(posedge clk) begin
    if (state == MULTIPLY && slice == 3'd4) begin
      if (step == STEP_SQUARE) begin
        term <= {1'b0, square_rounded};
      end else if (step == STEP_SCALE) begin
        term <= correction;
      end
    end
  end

endmodule
