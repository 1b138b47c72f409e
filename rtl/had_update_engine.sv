// Update engine

module had_update_engine
  import had_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  output logic                           clock_enable,
  input  logic                           frame_start,
  input  logic                           frame_step_start,
  input  logic                           frame_line_start,
  input  logic                           frame_swap,
  input  logic                           frame_sample,
  input  logic [4:0]                     frame_slot,
  input  logic [5:0]                     frame_step_samples,
  input  logic                           tree_valid,
  input  logic [3:0]                     tree_pass,
  input  logic signed [PASS_SUM_BITS-1:0] tree_sum,
  input  logic [LANES-1:0]               report_valid,
  input  logic [LANES*LENGTH_BITS-1:0]   report_length,
  output logic                           rsqrt_start,
  output logic [37:0]                    rsqrt_x,
  input  logic                           rsqrt_busy,
  input  logic                           rsqrt_done,
  input  logic [23:0]                    rsqrt_y,
  input  logic signed [4:0]              rsqrt_h,
  output logic                           step_complete,
  output logic [8*SCALE_BITS-1:0]        next_scale_y,
  output logic [8*SCALE_EXP_BITS-1:0]    next_scale_h,
  output logic [LANES*4-1:0]             lane_pass,
  output logic [LANES*3-1:0]             lane_vector,
  output logic [LANES*3-1:0]             lane_other,
  output logic [LANES*5-1:0]             lane_sample,
  output logic [LANES-1:0]               lane_first,
  output logic [LANES-1:0]               lane_last,
  output logic [LANES*6-1:0]             lane_samples,
  output logic [LANES*16-1:0]            lane_scalar,
  output logic [LANES*5-1:0]             lane_shift
);

  localparam int VECTORS = 8;
  localparam logic [7:0] CYCLE_IDLE = 8'd255;
  localparam logic [3:0] UPDATE_TREE_PASS = 4'(PASS_UPDATE);
  localparam logic [3:0] ENERGY_TREE_PASS = 4'(PASS_ENERGY);

  // Count the bits of the sample energy
  function automatic logic [5:0] bit_length(input logic [36:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 37; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // Frame cycle
  (* keep = "true" *) logic [7:0] frame_cycle;

  // Step sequencer
  logic [3:0] phase;
  logic [4:0] sample_index;
  logic [2:0] vector_index;
  logic [2:0] other_index;
  logic [5:0] samples;
  logic       sample_last;
  logic [3:0] phase_next;
  logic [4:0] sample_next;
  logic [2:0] vector_next;
  logic [2:0] other_next;
  logic       step_running;

  // Pass whose tree sum and reports come back
  logic [3:0] result_phase;
  logic [2:0] result_vector;
  logic       result_last;
  logic       result_current;
  logic       update_result;

  // Scalars
  logic signed [20:0] tree_floor17;
  logic               tree_up17;
  logic signed [15:0] w_value;
  logic signed [20:0] tree_floor16;
  logic               tree_up16;
  logic signed [20:0] g_rounded;
  logic signed [15:0] g_value;
  logic signed [15:0] g_value_q;
  logic [15:0]        y_floor;
  logic               y_up;
  logic [16:0]        y_rounded;
  logic [15:0]        y16_value;
  logic signed [4:0]  h_value;
  logic [3:0]         shift_e;
  logic [5:0]         energy_length;
  logic [5:0]         sum_length [VECTORS];
  logic [5:0]         gs_length;
  logic [4:0]         narrow_shift;
  logic [3:0]         renorm_shift;
  logic [15:0]        scalar_value;
  logic [4:0]         shift_value;

  // Sample energy of the line
  logic        frame_sample_q;
  logic [4:0]  frame_slot_q;
  logic [36:0] energy_run;

  // Reciprocal square root in use
  logic       rsqrt_current;
  logic       rsqrt_stored;
  logic [2:0] rsqrt_vector;
  logic       scales_done;

  // Magnitude reports
  logic [LANES-1:0]       report_valid_q;
  logic [5:0]             report_q [LANES];
  logic                   pair_valid;
  logic [5:0]             pair_q [LANES/2];
  logic                   length_valid;
  logic [5:0]             length_max;
  logic [5:0]             quad_low;
  logic [5:0]             quad_high;

  // Broadcast copies, one per lane and kept apart so that each drives one lane
  (* keep = "true" *) logic [3:0]  copy_pass [LANES];
  (* keep = "true" *) logic [2:0]  copy_vector [LANES];
  (* keep = "true" *) logic [2:0]  copy_other [LANES];
  (* keep = "true" *) logic [4:0]  copy_sample [LANES];
  (* keep = "true" *) logic        copy_first [LANES];
  (* keep = "true" *) logic        copy_last [LANES];
  (* keep = "true" *) logic [5:0]  copy_samples [LANES];
  (* keep = "true" *) logic [15:0] copy_scalar [LANES];
  (* keep = "true" *) logic [4:0]  copy_shift [LANES];

  // Count the frame cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= CYCLE_IDLE;
    end else if (frame_start) begin
      frame_cycle <= 8'd1;
    end else if (frame_cycle != CYCLE_IDLE) begin
      frame_cycle <= frame_cycle + 8'd1;
    end
  end

  // Advance the step by one pass a frame
  assign sample_last = {1'b0, sample_index} == (samples - 6'd1);

  always_comb begin
    phase_next = phase;
    sample_next = sample_index;
    vector_next = vector_index;
    other_next = other_index;
    case (phase)
      STEP_DIVIDE: begin
        phase_next = STEP_DIVIDE_WAIT;
      end
      STEP_DIVIDE_WAIT: begin
        phase_next = STEP_SAMPLE_DOT;
        sample_next = '0;
        vector_next = '0;
      end
      STEP_SAMPLE_DOT: begin
        phase_next = STEP_SAMPLE_ACC;
      end
      STEP_SAMPLE_ACC: begin
        phase_next = STEP_SAMPLE_DOT;
        vector_next = vector_index + 3'd1;
        if (vector_index == 3'd7) begin
          if (sample_last) begin
            phase_next = STEP_NARROW;
          end else begin
            sample_next = sample_index + 5'd1;
          end
        end
      end
      STEP_NARROW: begin
        other_next = '0;
        phase_next = (vector_index == 3'd0) ? STEP_NORM : STEP_GS_DOT;
      end
      STEP_GS_DOT: begin
        phase_next = STEP_GS_SUB;
      end
      STEP_GS_SUB: begin
        other_next = other_index + 3'd1;
        phase_next = (other_index == vector_index - 3'd1) ? STEP_NORM : STEP_GS_DOT;
      end
      STEP_NORM: begin
        phase_next = STEP_SCALE;
      end
      STEP_SCALE: begin
        phase_next = STEP_STORED_NORM;
      end
      STEP_STORED_NORM: begin
        vector_next = vector_index + 3'd1;
        phase_next = (vector_index == 3'd7) ? STEP_DONE : STEP_NARROW;
      end
      default: begin
        phase_next = phase;
      end
    endcase
  end

  // Find the shift exponent of the power step from the sample energy
  assign energy_length = bit_length(energy_run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= STEP_IDLE;
      sample_index <= '0;
      vector_index <= '0;
      other_index <= '0;
      samples <= '0;
      shift_e <= '0;
    end else if (frame_start) begin
      if (frame_step_start) begin
        phase <= STEP_DIVIDE;
        sample_index <= '0;
        vector_index <= '0;
        other_index <= '0;
        samples <= frame_step_samples;
        if (energy_length >= 6'd37) begin
          shift_e <= 4'd12;
        end else if (energy_length > 6'd25) begin
          shift_e <= 4'(energy_length - 6'd25);
        end else begin
          shift_e <= 4'd0;
        end
      end else if (frame_line_start) begin
        phase <= STEP_IDLE;
      end else begin
        phase <= phase_next;
        sample_index <= sample_next;
        vector_index <= vector_next;
        other_index <= other_next;
      end
    end
  end

  assign step_running = ((phase != STEP_IDLE) & (phase != STEP_DONE)) | ((result_phase != STEP_IDLE) & (result_phase != STEP_DONE)) | ((copy_pass[0] != STEP_IDLE) & (copy_pass[0] != STEP_DONE));

  // Keep the pass of this frame for its results, which a new line disowns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_phase <= STEP_IDLE;
      result_vector <= '0;
      result_last <= 1'b0;
      result_current <= 1'b0;
    end else if (frame_start && frame_line_start) begin
      result_current <= 1'b0;
    end else if (frame_cycle == RESULT_PASS_CYCLE) begin
      result_phase <= phase;
      result_vector <= vector_index;
      result_last <= sample_last;
      result_current <= 1'b1;
    end
  end

  assign update_result = tree_valid & (tree_pass == UPDATE_TREE_PASS) & result_current;

  // Round the tree sums of the dot products
  assign tree_floor17 = 21'(tree_sum >>> 17);
  assign tree_up17 = tree_sum[16] & ((|tree_sum[15:0]) | tree_floor17[0]);
  assign tree_floor16 = 21'(tree_sum >>> 16);
  assign tree_up16 = tree_sum[15] & ((|tree_sum[14:0]) | tree_floor16[0]);
  assign g_rounded = tree_floor16 + 21'(tree_up16);

  always_comb begin
    g_value = g_rounded[15:0];
    if (g_rounded > 21'sd32767) begin
      g_value = 16'sd32767;
    end
    if (g_rounded < -21'sd32768) begin
      g_value = -16'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    if (update_result && result_phase == STEP_SAMPLE_DOT) begin
      w_value <= 16'(tree_floor17 + 21'(tree_up17));
    end
  end

  // Send norms to the reciprocal square root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsqrt_start <= 1'b0;
      rsqrt_x <= '0;
      rsqrt_current <= 1'b0;
      rsqrt_stored <= 1'b0;
      rsqrt_vector <= '0;
    end else begin
      rsqrt_start <= 1'b0;
      if (update_result && (result_phase == STEP_NORM || result_phase == STEP_STORED_NORM)) begin
        rsqrt_start <= 1'b1;
        rsqrt_x <= {1'b0, tree_sum, 1'b0};
        rsqrt_current <= 1'b1;
        rsqrt_stored <= result_phase == STEP_STORED_NORM;
        rsqrt_vector <= result_vector;
      end else if (frame_start && frame_line_start) begin
        rsqrt_current <= 1'b0;
      end else if (rsqrt_done) begin
        rsqrt_current <= 1'b0;
      end
    end
  end

  // Take the scale of the working vector, or the norm scale of a stored vector
  assign y_floor = rsqrt_y[23:8];
  assign y_up = rsqrt_y[7] & ((|rsqrt_y[6:0]) | y_floor[0]);
  assign y_rounded = 17'(y_floor) + 17'(y_up);

  always_ff @(posedge clk) begin
    if (update_result && result_phase == STEP_GS_DOT) begin
      g_value_q <= g_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y16_value <= '0;
      h_value <= '0;
      scales_done <= 1'b0;
      next_scale_y <= {VECTORS{RESET_SCALE_Y}};
      next_scale_h <= {VECTORS{RESET_SCALE_H}};
    end else begin
      if (rsqrt_done && rsqrt_current && !rsqrt_stored) begin
        y16_value <= (y_rounded > 17'd32767) ? 16'd32767 : y_rounded[15:0];
        h_value <= rsqrt_h;
      end
      if (rsqrt_done && rsqrt_current && rsqrt_stored) begin
        next_scale_y[SCALE_BITS*rsqrt_vector +: SCALE_BITS] <= rsqrt_y;
        next_scale_h[SCALE_EXP_BITS*rsqrt_vector +: SCALE_EXP_BITS] <= rsqrt_h;
      end
      if (frame_start && frame_line_start) begin
        scales_done <= 1'b0;
      end else if (rsqrt_done && rsqrt_current && rsqrt_stored && rsqrt_vector == 3'd7) begin
        scales_done <= 1'b1;
      end
    end
  end

  // The phase reaches done one frame after the last stored-vector norm, so completion counts frames and never depends on input timing.
  assign step_complete = (phase == STEP_DONE) & scales_done;

  // Add up the energy of the line's sample pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sample_q <= 1'b0;
      frame_slot_q <= '0;
      energy_run <= '0;
    end else begin
      if (frame_start) begin
        frame_sample_q <= frame_sample;
        frame_slot_q <= frame_slot;
      end
      if (tree_valid && tree_pass == ENERGY_TREE_PASS && frame_sample_q) begin
        energy_run <= ((frame_slot_q == 5'd0) ? 37'd0 : energy_run) + 37'(tree_sum[30:0]);
      end
    end
  end

  // Take the largest bit length over the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid_q <= '0;
      pair_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      report_valid_q <= report_valid;
      pair_valid <= |report_valid_q;
      length_valid <= pair_valid;
    end
  end

  assign quad_low = (pair_q[0] > pair_q[1]) ? pair_q[0] : pair_q[1];
  assign quad_high = (pair_q[2] > pair_q[3]) ? pair_q[2] : pair_q[3];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      report_q[lane] <= report_length[LENGTH_BITS*lane +: LENGTH_BITS];
    end
    for (int pair = 0; pair < LANES / 2; pair++) begin
      pair_q[pair] <= (report_q[2*pair] > report_q[2*pair+1]) ? report_q[2*pair] : report_q[2*pair+1];
    end
    length_max <= (quad_low > quad_high) ? quad_low : quad_high;
  end

  always_ff @(posedge clk) begin
    if (length_valid && result_current && result_phase == STEP_SAMPLE_ACC && result_last) begin
      sum_length[result_vector] <= length_max;
    end
    if (length_valid && result_current && (result_phase == STEP_NARROW || result_phase == STEP_GS_SUB)) begin
      gs_length <= length_max;
    end
  end

  // Derive the shifts of the next pass
  assign narrow_shift = (sum_length[vector_index] > 6'd15) ? 5'(sum_length[vector_index] - 6'd15) : 5'd0;
  assign renorm_shift = (gs_length < 6'd15) ? 4'(6'd15 - gs_length) : 4'd0;

  always_comb begin
    scalar_value = '0;
    shift_value = '0;
    case (phase)
      STEP_SAMPLE_ACC: begin
        scalar_value = w_value;
        shift_value = {1'b0, shift_e};
      end
      STEP_NARROW: begin
        shift_value = narrow_shift;
      end
      STEP_GS_DOT, STEP_NORM: begin
        shift_value = {1'b0, renorm_shift};
      end
      STEP_GS_SUB: begin
        scalar_value = g_value_q;
      end
      STEP_SCALE: begin
        scalar_value = y16_value;
        shift_value = h_value;
      end
      default: begin
        scalar_value = '0;
      end
    endcase
  end

  // Broadcast the pass early in the frame, and its operands before the update slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        copy_pass[lane] <= STEP_IDLE;
        copy_vector[lane] <= '0;
        copy_other[lane] <= '0;
        copy_sample[lane] <= '0;
        copy_first[lane] <= 1'b0;
        copy_last[lane] <= 1'b0;
        copy_samples[lane] <= '0;
        copy_scalar[lane] <= '0;
        copy_shift[lane] <= '0;
      end
    end else begin
      if (frame_cycle == BROADCAST_PASS_CYCLE) begin
        for (int lane = 0; lane < LANES; lane++) begin
          copy_pass[lane] <= phase;
          copy_vector[lane] <= vector_index;
          copy_other[lane] <= other_index;
          copy_sample[lane] <= sample_index;
          copy_first[lane] <= sample_index == 5'd0;
          copy_last[lane] <= sample_last;
          copy_samples[lane] <= samples;
        end
      end
      if (frame_cycle == BROADCAST_OPERAND_CYCLE) begin
        for (int lane = 0; lane < LANES; lane++) begin
          copy_scalar[lane] <= scalar_value;
          copy_shift[lane] <= shift_value;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pass[4*lane +: 4] = copy_pass[lane];
      lane_vector[3*lane +: 3] = copy_vector[lane];
      lane_other[3*lane +: 3] = copy_other[lane];
      lane_sample[5*lane +: 5] = copy_sample[lane];
      lane_first[lane] = copy_first[lane];
      lane_last[lane] = copy_last[lane];
      lane_samples[6*lane +: 6] = copy_samples[lane];
      lane_scalar[16*lane +: 16] = copy_scalar[lane];
      lane_shift[5*lane +: 5] = copy_shift[lane];
    end
  end

  // Run the clock while a step runs or an event arrives
  assign clock_enable = frame_start | tree_valid | (|report_valid) | (|report_valid_q) | pair_valid | length_valid | rsqrt_start | rsqrt_busy | rsqrt_done | ((frame_cycle != CYCLE_IDLE) & step_running);

  // A swap needs the finished step
  swap_after_gram_schmidt: assert property (
    @(posedge clk) disable iff (!rst_n)
    frame_start && frame_swap |-> step_complete
  );

endmodule
