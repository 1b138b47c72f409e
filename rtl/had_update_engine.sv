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
  output logic [3:0]                     decoder_pass,
  output logic [2:0]                     decoder_vector,
  output logic [2:0]                     decoder_other,
  output logic [4:0]                     decoder_sample,
  output logic                           decoder_first,
  output logic                           decoder_last,
  output logic [LANES*6-1:0]             lane_samples,
  output logic [LANES*16-1:0]            lane_scalar,
  output logic [LANES*5-1:0]             lane_shift
);

  localparam int VECTORS = 8;
  localparam logic [7:0] CYCLE_IDLE = 8'd255;
  localparam logic [3:0] UPDATE_TREE_PASS = 4'(PASS_UPDATE);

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
  logic       second_sweep;
  logic [5:0] samples;
  logic       sample_last;
  logic [3:0] phase_next;
  logic [4:0] sample_next;
  logic [2:0] vector_next;
  logic [2:0] other_next;
  logic       second_next;
  logic       step_running;

  // Pass whose tree sum and reports come back
  logic [3:0] result_phase;
  logic [2:0] result_vector;
  logic       result_first;
  logic       result_last;
  logic       result_current;
  logic       update_result;

  // Sample weight
  logic signed [20:0] tree_floor17;
  logic               tree_up17;
  logic [15:0]        w_rounded;
  logic signed [15:0] w_value;

  // Sample energy T and the shift exponent
  logic [36:0] energy_sum;
  logic [36:0] energy_base;
  logic [36:0] energy_total;
  logic [5:0]  energy_length;
  logic [3:0]  shift_e;

  // Gram-Schmidt coefficient, normalised one bit a cycle
  logic        coefficient_negative;
  logic [37:0] coefficient_magnitude;
  logic [37:0] tree_magnitude;
  logic [4:0]  coefficient_exponent;
  logic        coefficient_guard;
  logic        coefficient_sticky;
  logic        coefficient_wide;
  logic        coefficient_up;
  logic [15:0] coefficient_rounded;
  logic [14:0] coefficient_clamped;
  logic [15:0] g_value;
  logic [4:0]  subtract_shift;

  // Norm scale of the working vector
  logic [15:0] y_floor;
  logic        y_up;
  logic [16:0] y_rounded;
  logic [14:0] y16_value;
  logic [4:0]  scale_shift;

  // Reciprocal square root in use
  logic       rsqrt_current;
  logic       rsqrt_stored;
  logic [2:0] rsqrt_vector;
  logic       scales_done;

  // Magnitude reports
  logic [LANES-1:0] report_valid_q;
  logic [5:0]       report_q [LANES];
  logic             pair_valid;
  logic [5:0]       pair_q [LANES/2];
  logic             length_valid;
  logic [5:0]       length_max;
  logic [5:0]       quad_low;
  logic [5:0]       quad_high;
  logic [5:0]       sum_length [VECTORS];
  logic [5:0]       gs_length;
  logic [4:0]       narrow_shift;
  logic [4:0]       renorm_shift;

  // Operands of the next pass
  logic [15:0] scalar_value;
  logic [4:0]  shift_value;

  // Broadcast copies, one per lane and kept apart so that each drives one lane; the pass goes to the slot decoder alone
  logic [3:0]                      copy_pass;
  logic [2:0]                      copy_vector;
  logic [2:0]                      copy_other;
  logic [4:0]                      copy_sample;
  logic                            copy_first;
  logic                            copy_last;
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
    second_next = second_sweep;
    case (phase)
      STEP_DIVIDE: begin
        phase_next = STEP_DIVIDE_WAIT;
      end
      STEP_DIVIDE_WAIT: begin
        phase_next = STEP_SAMPLE_ENERGY;
        sample_next = '0;
        vector_next = '0;
      end
      STEP_SAMPLE_ENERGY: begin
        phase_next = STEP_SAMPLE_DOT;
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
            phase_next = STEP_SAMPLE_ENERGY;
            sample_next = sample_index + 5'd1;
          end
        end
      end
      STEP_NARROW: begin
        other_next = '0;
        second_next = 1'b0;
        phase_next = (vector_index == 3'd0) ? STEP_NORM : STEP_GS_DOT;
      end
      STEP_GS_DOT: begin
        phase_next = STEP_GS_SUB;
      end
      STEP_GS_SUB: begin
        other_next = other_index + 3'd1;
        phase_next = STEP_GS_DOT;

        // End the first sweep with one more dot and subtraction against vector 0
        if (second_sweep) begin
          phase_next = STEP_NORM;
        end else if (other_index == vector_index - 3'd1) begin
          other_next = '0;
          second_next = 1'b1;
        end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= STEP_IDLE;
      sample_index <= '0;
      vector_index <= '0;
      other_index <= '0;
      second_sweep <= 1'b0;
      samples <= '0;
    end else if (frame_start) begin
      if (frame_step_start) begin
        phase <= STEP_DIVIDE;
        sample_index <= '0;
        vector_index <= '0;
        other_index <= '0;
        second_sweep <= 1'b0;
        samples <= frame_step_samples;
      end else if (frame_line_start) begin
        phase <= STEP_IDLE;
      end else begin
        phase <= phase_next;
        sample_index <= sample_next;
        vector_index <= vector_next;
        other_index <= other_next;
        second_sweep <= second_next;
      end
    end
  end

  assign step_running = ((phase != STEP_IDLE) & (phase != STEP_DONE)) | ((result_phase != STEP_IDLE) & (result_phase != STEP_DONE)) | ((copy_pass != STEP_IDLE) & (copy_pass != STEP_DONE));

  // Keep the pass of this frame for its results, which a new line disowns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_phase <= STEP_IDLE;
      result_vector <= '0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      result_current <= 1'b0;
    end else if (frame_start && frame_line_start) begin
      result_current <= 1'b0;
    end else if (frame_cycle == RESULT_PASS_CYCLE) begin
      result_phase <= phase;
      result_vector <= vector_index;
      result_first <= sample_index == 5'd0;
      result_last <= sample_last;
      result_current <= 1'b1;
    end
  end

  assign update_result = tree_valid & (tree_pass == UPDATE_TREE_PASS) & result_current;

  // Round the sample dot product to the weight
  assign tree_floor17 = 21'(tree_sum >>> 17);
  assign tree_up17 = tree_sum[16] & ((|tree_sum[15:0]) | tree_floor17[0]);

  had_prefix_adder #(
    .WIDTH(16)
  ) u_weight_adder (
    .a(tree_floor17[15:0]),
    .b(16'd0),
    .carry_in(tree_up17),
    .sum(w_rounded),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    if (update_result && result_phase == STEP_SAMPLE_DOT) begin
      w_value <= signed'(w_rounded);
    end
  end

  // Add up the sample energy passes of the line into T
  assign energy_base = energy_sum & {37{~result_first}};

  had_prefix_adder #(
    .WIDTH(37)
  ) u_energy_adder (
    .a(energy_base),
    .b(37'(tree_sum[30:0])),
    .carry_in(1'b0),
    .sum(energy_total),
    .carry_out()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
    end else if (update_result && result_phase == STEP_SAMPLE_ENERGY) begin
      energy_sum <= energy_total;
    end
  end

  // Take the shift exponent from T at every frame start. Only the last accumulations use it, and they come after the
  // last sample energy pass.
  assign energy_length = bit_length(energy_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_e <= '0;
    end else if (frame_start) begin
      shift_e <= (energy_length > 6'd25) ? 4'(energy_length - 6'd25) : 4'd0;
    end
  end

  // Narrow the Gram-Schmidt dot to a 16-bit coefficient, shifting its magnitude down until it fits 15 bits. Rounding
  // half to even is symmetric, so the sign is put back afterwards.
  assign coefficient_wide = |coefficient_magnitude[37:15];

  // Take the dot's magnitude as its ones' complement plus the sign
  had_prefix_adder #(
    .WIDTH(38)
  ) u_magnitude_adder (
    .a(tree_sum[37:0] ^ {38{tree_sum[PASS_SUM_BITS-1]}}),
    .b(38'd0),
    .carry_in(tree_sum[PASS_SUM_BITS-1]),
    .sum(tree_magnitude),
    .carry_out()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_negative <= 1'b0;
      coefficient_magnitude <= '0;
      coefficient_exponent <= '0;
      coefficient_guard <= 1'b0;
      coefficient_sticky <= 1'b0;
    end else if (update_result && result_phase == STEP_GS_DOT) begin
      coefficient_negative <= tree_sum[PASS_SUM_BITS-1];
      coefficient_magnitude <= tree_magnitude;
      coefficient_exponent <= '0;
      coefficient_guard <= 1'b0;
      coefficient_sticky <= 1'b0;
    end else if (coefficient_wide) begin
      coefficient_magnitude <= coefficient_magnitude >> 1;
      coefficient_exponent <= coefficient_exponent + 5'd1;
      coefficient_guard <= coefficient_magnitude[0];
      coefficient_sticky <= coefficient_sticky | coefficient_guard;
    end
  end

  // A mantissa that rounds up to 32768 saturates to 32767 when positive and stays -32768 when negative
  assign coefficient_up = coefficient_guard & (coefficient_sticky | coefficient_magnitude[0]);
  assign coefficient_rounded = 16'(coefficient_magnitude[14:0]) + 16'(coefficient_up);
  assign coefficient_clamped = coefficient_rounded[15] ? 15'd32767 : coefficient_rounded[14:0];
  assign g_value = coefficient_negative ? 16'(-coefficient_rounded) : {1'b0, coefficient_clamped};
  assign subtract_shift = 5'd30 - coefficient_exponent;

  // Send the norms of the working vector and of the stored vector to the reciprocal square root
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
        rsqrt_x <= tree_sum[37:0];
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

  // Take the 16-bit scale of the working vector and the shift 11 - h, or the norm scale of a stored vector
  assign y_floor = rsqrt_y[23:8];
  assign y_up = rsqrt_y[7] & ((|rsqrt_y[6:0]) | y_floor[0]);
  assign y_rounded = 17'(y_floor) + 17'(y_up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y16_value <= '0;
      scale_shift <= '0;
      scales_done <= 1'b0;
      next_scale_y <= {VECTORS{RESET_SCALE_Y}};
      next_scale_h <= {VECTORS{RESET_SCALE_H}};
    end else begin
      if (rsqrt_done && rsqrt_current && !rsqrt_stored) begin
        y16_value <= (y_rounded > 17'd32767) ? 15'd32767 : y_rounded[14:0];
        scale_shift <= 5'(5'sd11 - rsqrt_h);
      end
      // Write the norm scale by decoded vector. Read by one synthesis front end, a write to a
      // part-select at a variable offset lost every vector but 0.
      for (int vector = 0; vector < VECTORS; vector++) begin
        if (rsqrt_done && rsqrt_current && rsqrt_stored && rsqrt_vector == 3'(vector)) begin
          next_scale_y[SCALE_BITS*vector +: SCALE_BITS] <= rsqrt_y;
          next_scale_h[SCALE_EXP_BITS*vector +: SCALE_EXP_BITS] <= rsqrt_h + 5'sd1;
        end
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

  // Derive the shifts of the next pass. The renormalisation sends t = 15 - Mg as a left shift, or with bit 4 set as a
  // right shift by Mg - 15.
  assign narrow_shift = (sum_length[vector_index] > 6'd15) ? 5'(sum_length[vector_index] - 6'd15) : 5'd0;
  assign renorm_shift = (gs_length > 6'd15) ? {1'b1, 4'(gs_length - 6'd15)} : {1'b0, 4'(6'd15 - gs_length)};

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
        shift_value = renorm_shift;
      end
      STEP_GS_SUB: begin
        scalar_value = g_value;
        shift_value = subtract_shift;
      end
      STEP_SCALE: begin
        scalar_value = {1'b0, y16_value};
        shift_value = scale_shift;
      end
      default: begin
        scalar_value = '0;
      end
    endcase
  end

  // Broadcast the pass early in the frame, and its operands before the update slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pass <= STEP_IDLE;
      copy_vector <= '0;
      copy_other <= '0;
      copy_sample <= '0;
      copy_first <= 1'b0;
      copy_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        copy_samples[lane] <= '0;
        copy_scalar[lane] <= '0;
        copy_shift[lane] <= '0;
      end
    end else begin
      if (frame_cycle == BROADCAST_PASS_CYCLE) begin
        copy_pass <= phase;
        copy_vector <= vector_index;
        copy_other <= other_index;
        copy_sample <= sample_index;
        copy_first <= sample_index == 5'd0;
        copy_last <= sample_last;
        for (int lane = 0; lane < LANES; lane++) begin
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

  assign decoder_pass = copy_pass;
  assign decoder_vector = copy_vector;
  assign decoder_other = copy_other;
  assign decoder_sample = copy_sample;
  assign decoder_first = copy_first;
  assign decoder_last = copy_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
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
