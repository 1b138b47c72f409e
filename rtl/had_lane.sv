// Band lane

module had_lane
  import had_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_enable,
  input  logic        beat_valid,
  input  logic [5:0]  beat_index,
  input  logic [23:0] beat_data,
  input  logic        beat_sample,
  input  logic [4:0]  beat_slot,
  input  logic        frame_load,
  input  logic        frame_swap,
  input  logic [3:0]  broadcast_pass,
  input  logic [2:0]  broadcast_vector,
  input  logic [2:0]  broadcast_other,
  input  logic [4:0]  broadcast_sample,
  input  logic        broadcast_first,
  input  logic        broadcast_last,
  input  logic [5:0]  broadcast_samples,
  input  logic [15:0] broadcast_scalar,
  input  logic [4:0]  broadcast_shift,
  output logic [28:0] product,
  output logic        report_valid,
  output logic [5:0]  report_length,
  output logic        init_done
);

  localparam logic [2:0] LANE_ID = 3'(LANE);
  localparam logic [4:0] RESET_WORD = 5'(4 * LANE);
  localparam logic [7:0] CYCLE_IDLE = 8'd255;
  localparam logic [7:0] UPDATE_IDLE = 8'd0;
  localparam logic [7:0] UPDATE_LATCH = 8'd135;
  localparam logic [7:0] UPDATE_FIRST = 8'd136;
  localparam logic [7:0] UPDATE_LAST = 8'd191;
  localparam logic [7:0] REPORT_CYCLE = 8'd165;

  localparam logic [1:0] DIVIDE_LOAD = 2'd0;
  localparam logic [1:0] DIVIDE_ITERATE = 2'd1;
  localparam logic [1:0] DIVIDE_ROUND = 2'd2;

  // Narrow Q1.15 to Q1.12, rounding half to even and saturating
  function automatic logic signed [12:0] narrow13(input logic signed [15:0] value);
    logic signed [12:0] floor_value;
    logic               up;
    logic signed [13:0] rounded;
    floor_value = value[15:3];
    up = value[2] & ((|value[1:0]) | value[3]);
    rounded = 14'(floor_value) + 14'(up);
    if (rounded > 14'sd4095) begin
      return 13'sd4095;
    end
    return rounded[12:0];
  endfunction

  // Saturate to a signed 16-bit entry
  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sd32767;
    end
    if (value < -32'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Count the bits of an unsigned value
  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // Beat register
  logic        own_beat;
  logic        beat_valid_q;
  logic [2:0]  beat_position_q;
  logic [23:0] beat_data_q;
  logic        beat_sample_q;
  logic [4:0]  beat_slot_q;
  logic        pixel_end_q;

  // Frame load and broadcast registers
  (* keep = "true" *) logic frame_load_q;
  logic        frame_swap_q;
  logic [3:0]  frame_pass;
  logic [2:0]  frame_vector;
  logic [2:0]  frame_other;
  logic [4:0]  frame_sample_slot;
  logic        frame_first;
  logic        frame_last;
  logic [5:0]  frame_samples;
  logic [15:0] operand_scalar;
  logic [4:0]  operand_shift;

  // Counters
  (* keep = "true" *) logic [7:0] frame_cycle;
  (* keep = "true" *) logic [7:0] update_cycle;
  logic [7:0] frame_cycle_next;

  // Pass of the running update
  logic [3:0] update_pass;
  logic [2:0] update_vector;
  logic [2:0] update_other;
  logic       update_first;
  logic       update_last;
  logic       pass_dot;
  logic       pass_accumulate;
  logic       pass_narrow;
  logic       pass_gs_dot;
  logic       pass_gs_sub;
  logic       pass_norm;
  logic       pass_scale;
  logic       pass_stored;

  // Slice, sums, means and centred values
  logic [191:0]       assembly;
  logic [16:0]        band_sum [LANE_BANDS];
  logic [3:0]         band_low;
  logic [3:0]         band_high;
  logic               sums_restart;
  logic [SAMPLE_BITS-1:0]         mean [LANE_BANDS];
  logic [SAMPLE_BITS-1:0]         mean_next [LANE_BANDS];
  logic signed [CENTRED_BITS-1:0] centred [LANE_BANDS];
  logic               active_buffer;

  // Mean divider
  logic        divide_start;
  logic        divide_busy;
  logic [1:0]  divide_phase;
  logic [3:0]  divide_band;
  logic [3:0]  divide_count;
  logic [5:0]  divide_samples;
  logic [5:0]  divide_remainder;
  logic [11:0] divide_low;
  logic [11:0] divide_quotient;
  logic [16:0] divide_sum;
  logic [5:0]  divide_trial;
  logic        divide_fits;
  logic [6:0]  divide_twice;
  logic        divide_up;

  // Sample write of the intake
  logic       slice_complete;
  logic       sample_pending;
  logic [1:0] sample_word;
  logic [4:0] sample_slot;
  logic       sample_pixel_ended;
  logic       sample_issue;

  // Reset basis
  logic [4:0] init_word;

  // Memory port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [63:0] read_q;

  // Fixed slots of the next cycle
  logic       detect_read;
  logic [4:0] detect_word;
  logic       sample_read;
  logic [1:0] sample_read_word;
  logic       basis_read;
  logic       basis_read_new;
  logic [2:0] basis_read_vector;
  logic [1:0] basis_read_word;
  logic       sum_read;
  logic [2:0] sum_read_word;
  logic       sum_write;
  logic [2:0] sum_write_word;
  logic       scale_write;
  logic [1:0] scale_write_word;
  logic       init_write;
  logic       fixed_request;
  logic       fixed_write;
  logic [7:0] next_address;
  logic [63:0] next_write_data;

  // Sample and working registers
  logic [191:0]       sample_register;
  logic signed [BASIS_BITS-1:0] work [LANE_BANDS];
  logic [3:0]         work_index;
  logic [3:0]         work_index_q;
  logic signed [15:0] work_read;
  logic [3:0]         renorm_shift;
  logic signed [15:0] work_shifted;
  logic signed [15:0] work_shifted_q;
  logic               work_write;
  logic [3:0]         work_write_index;
  logic signed [15:0] work_write_value;

  // Update windows
  logic       prestage_window;
  logic [3:0] prestage_band;
  logic       operand_window;
  logic [3:0] operand_band;
  logic       term_window;
  logic       sum_window;

  // Operands
  logic signed [12:0] centred_sample;
  logic signed [12:0] narrowed;
  logic signed [12:0] operand_a;
  logic signed [15:0] operand_b;
  logic               select_centred;
  logic               select_energy;
  logic               select_read;
  logic               select_read_narrow;
  logic [1:0]         read_lane;
  logic               energy_next;
  logic               projection_next;
  logic               update_next;
  logic signed [15:0] read_entry;
  logic signed [12:0] read_floor;
  logic               read_round_up;
  logic               correction_q;
  logic signed [12:0] multiplier_a;
  logic signed [15:0] multiplier_b;

  // Multiplier
  logic signed [17:0] partial [4];
  logic signed [17:0] partial_q [4];
  logic signed [28:0] product_q;

  // Accumulation of the power-step sums
  logic signed [31:0] unit_term_q;
  logic signed [31:0] sum_old;
  logic signed [31:0] sum_new;
  logic signed [31:0] result_q;
  logic               result_valid_q;
  logic signed [31:0] low_result_q;

  // Rounder
  logic               round_valid;
  logic [3:0]         round_band;
  logic signed [31:0] round_input;
  logic [4:0]         round_amount;
  logic signed [4:0]  scale_exponent;
  logic signed [31:0] round_floor;
  logic [31:0]        round_below;
  logic [31:0]        round_sticky_mask;
  logic [31:0]        round_guard_mask;
  logic               round_up;
  logic               round_valid_q;
  logic [3:0]         round_band_q;
  logic signed [31:0] round_floor_q;
  logic               round_up_q;
  logic               round_keep;
  logic signed [31:0] round_result;
  logic signed [31:0] round_difference;
  logic signed [15:0] round_entry;

  // Magnitude report
  logic [31:0] magnitude_q;
  logic [31:0] result_magnitude;

  // Take this lane's beats from the distribution bus
  assign own_beat = beat_valid & (beat_index[5:3] == LANE_ID);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_position_q <= '0;
      beat_sample_q <= 1'b0;
      beat_slot_q <= '0;
      pixel_end_q <= 1'b0;
    end else begin
      beat_valid_q <= own_beat;
      beat_position_q <= beat_index[2:0];
      beat_sample_q <= beat_sample;
      beat_slot_q <= beat_slot;
      pixel_end_q <= beat_valid & (beat_index == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= beat_data;
  end

  // Register the frame load and the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_load_q <= 1'b0;
      frame_swap_q <= 1'b0;
      frame_pass <= STEP_IDLE;
      frame_vector <= '0;
      frame_other <= '0;
      frame_sample_slot <= '0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_samples <= '0;
      operand_scalar <= '0;
      operand_shift <= '0;
    end else begin
      frame_load_q <= frame_load;
      frame_swap_q <= frame_swap;
      frame_pass <= broadcast_pass;
      frame_vector <= broadcast_vector;
      frame_other <= broadcast_other;
      frame_sample_slot <= broadcast_sample;
      frame_first <= broadcast_first;
      frame_last <= broadcast_last;
      frame_samples <= broadcast_samples;
      operand_scalar <= broadcast_scalar;
      operand_shift <= broadcast_shift;
    end
  end

  // Count the frame cycles
  assign frame_cycle_next = frame_load_q ? 8'd0 : ((frame_cycle == CYCLE_IDLE) ? CYCLE_IDLE : frame_cycle + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= CYCLE_IDLE;
    end else begin
      frame_cycle <= frame_cycle_next;
    end
  end

  // Count the update pass, which runs past the end of its frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycle <= UPDATE_IDLE;
    end else if (frame_cycle == UPDATE_LATCH) begin
      update_cycle <= UPDATE_FIRST;
    end else if (update_cycle == UPDATE_LAST) begin
      update_cycle <= UPDATE_IDLE;
    end else if (update_cycle != UPDATE_IDLE) begin
      update_cycle <= update_cycle + 8'd1;
    end
  end

  // Keep the frame's pass for the whole update pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pass <= STEP_IDLE;
      update_vector <= '0;
      update_other <= '0;
      update_first <= 1'b0;
      update_last <= 1'b0;
    end else if (frame_cycle == UPDATE_LATCH) begin
      update_pass <= frame_pass;
      update_vector <= frame_vector;
      update_other <= frame_other;
      update_first <= frame_first;
      update_last <= frame_last;
    end
  end

  assign pass_dot = update_pass == STEP_SAMPLE_DOT;
  assign pass_accumulate = update_pass == STEP_SAMPLE_ACC;
  assign pass_narrow = update_pass == STEP_NARROW;
  assign pass_gs_dot = update_pass == STEP_GS_DOT;
  assign pass_gs_sub = update_pass == STEP_GS_SUB;
  assign pass_norm = update_pass == STEP_NORM;
  assign pass_scale = update_pass == STEP_SCALE;
  assign pass_stored = update_pass == STEP_STORED_NORM;

  // Assemble the lane's slice of the pixel
  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      assembly[24*beat_position_q +: 24] <= beat_data_q;
    end
  end

  // Add the sample pixels into the band sums
  assign band_low = {beat_position_q, 1'b0};
  assign band_high = {beat_position_q, 1'b1};
  assign sums_restart = beat_slot_q == 5'd0;

  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_sample_q) begin
      band_sum[band_low] <= (sums_restart ? 17'd0 : band_sum[band_low]) + 17'(beat_data_q[11:0]);
      band_sum[band_high] <= (sums_restart ? 17'd0 : band_sum[band_high]) + 17'(beat_data_q[23:12]);
    end
  end

  // Swap the means and the basis buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_buffer <= 1'b0;
      for (int b = 0; b < LANE_BANDS; b++) begin
        mean[b] <= '0;
      end
    end else if (frame_load_q && frame_swap_q) begin
      active_buffer <= ~active_buffer;
      for (int b = 0; b < LANE_BANDS; b++) begin
        mean[b] <= mean_next[b];
      end
    end
  end

  // Centre the slice, then rotate it so that the head holds the band of the cycle
  always_ff @(posedge clk) begin
    if (frame_load_q) begin
      for (int b = 0; b < LANE_BANDS; b++) begin
        centred[b] <= signed'({1'b0, assembly[12*b +: 12]}) - signed'({1'b0, (frame_swap_q ? mean_next[b] : mean[b])});
      end
    end else begin
      for (int b = 0; b < LANE_BANDS; b++) begin
        centred[b] <= centred[(b + 1) % LANE_BANDS];
      end
    end
  end

  // Divide the band sums by the sample count
  assign divide_start = (frame_cycle == 8'd4) & (frame_pass == STEP_DIVIDE);
  assign divide_sum = band_sum[divide_band];
  assign divide_trial = {divide_remainder[4:0], divide_low[11]};
  assign divide_fits = divide_trial >= divide_samples;
  assign divide_twice = {divide_remainder, 1'b0};
  assign divide_up = (divide_twice > 7'(divide_samples)) | ((divide_twice == 7'(divide_samples)) & divide_quotient[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_phase <= DIVIDE_LOAD;
      divide_band <= '0;
      divide_count <= '0;
      divide_samples <= '0;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
      divide_phase <= DIVIDE_LOAD;
      divide_band <= '0;
      divide_samples <= frame_samples;
    end else if (divide_busy) begin
      case (divide_phase)
        DIVIDE_LOAD: begin
          divide_phase <= DIVIDE_ITERATE;
          divide_count <= '0;
        end
        DIVIDE_ITERATE: begin
          divide_count <= divide_count + 4'd1;
          if (divide_count == 4'd11) begin
            divide_phase <= DIVIDE_ROUND;
          end
        end
        default: begin
          divide_phase <= DIVIDE_LOAD;
          divide_band <= divide_band + 4'd1;
          if (divide_band == 4'd15) begin
            divide_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // The quotient fits 12 bits, since a sum never exceeds 4095 times the count.
  always_ff @(posedge clk) begin
    if (divide_busy && divide_phase == DIVIDE_LOAD) begin
      divide_remainder <= {1'b0, divide_sum[16:12]};
      divide_low <= divide_sum[11:0];
      divide_quotient <= '0;
    end else if (divide_busy && divide_phase == DIVIDE_ITERATE) begin
      divide_remainder <= divide_fits ? divide_trial - divide_samples : divide_trial;
      divide_low <= {divide_low[10:0], 1'b0};
      divide_quotient <= {divide_quotient[10:0], divide_fits};
    end
  end

  always_ff @(posedge clk) begin
    if (divide_busy && divide_phase == DIVIDE_ROUND) begin
      mean_next[divide_band] <= divide_quotient + 12'(divide_up);
    end
  end

  // Queue the sample slice for its slot
  assign slice_complete = beat_valid_q & beat_sample_q & (beat_position_q == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
      sample_word <= '0;
      sample_slot <= '0;
      sample_pixel_ended <= 1'b0;
    end else if (slice_complete) begin
      sample_pending <= 1'b1;
      sample_word <= '0;
      sample_slot <= beat_slot_q;
      sample_pixel_ended <= pixel_end_q;
    end else begin
      if (beat_valid_q) begin
        sample_pending <= 1'b0;
      end else if (sample_issue) begin
        sample_word <= sample_word + 2'd1;
        if (sample_word == 2'd2) begin
          sample_pending <= 1'b0;
        end
      end
      if (pixel_end_q) begin
        sample_pixel_ended <= 1'b1;
      end
    end
  end

  // Write the reset basis into buffer 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_word <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_word <= init_word + 5'd1;
      if (init_word == 5'd31) begin
        init_done <= 1'b1;
      end
    end
  end

  // Decode the fixed slots of the next cycle
  assign detect_read = (frame_cycle >= 8'd13) & (frame_cycle <= 8'd137) & (frame_cycle[1:0] == 2'b01);
  assign detect_word = 5'((frame_cycle - 8'd13) >> 2);

  assign sample_read = (frame_cycle >= 8'd7) & (frame_cycle <= 8'd9) & (frame_pass == STEP_SAMPLE_DOT) & (frame_vector == 3'd0);
  assign sample_read_word = 2'(frame_cycle - 8'd7);

  always_comb begin
    basis_read = 1'b0;
    basis_read_new = 1'b0;
    basis_read_vector = update_vector;
    basis_read_word = 2'((update_cycle - 8'd141) >> 2);
    if (pass_dot || pass_gs_dot || pass_gs_sub) begin
      basis_read = (update_cycle >= 8'd141) & (update_cycle <= 8'd153) & (update_cycle[1:0] == 2'b01);
    end
    if (pass_gs_dot || pass_gs_sub) begin
      basis_read_new = 1'b1;
      basis_read_vector = update_other;
    end
  end

  assign sum_read = (pass_accumulate | pass_narrow) & (update_cycle >= 8'd143) & (update_cycle <= 8'd157) & update_cycle[0];
  assign sum_read_word = 3'((update_cycle - 8'd143) >> 1);
  assign sum_write = pass_accumulate & (update_cycle >= 8'd148) & (update_cycle <= 8'd162) & ~update_cycle[0];
  assign sum_write_word = 3'((update_cycle - 8'd148) >> 1);
  assign scale_write = pass_scale & (update_cycle >= 8'd163) & (update_cycle <= 8'd166);
  assign scale_write_word = 2'(update_cycle - 8'd163);
  assign init_write = ~init_done;

  assign fixed_request = detect_read | sample_read | basis_read | sum_read | sum_write | scale_write | init_write;
  assign fixed_write = sum_write | scale_write | init_write;
  assign sample_issue = sample_pending & ~fixed_request;

  always_comb begin
    next_address = 8'(3 * sample_slot) + 8'(sample_word);
    next_write_data = assembly[64*sample_word +: 64];
    if (detect_read) begin
      next_address = BASIS_BASE + {2'b00, active_buffer, detect_word};
    end
    if (sample_read) begin
      next_address = 8'(3 * frame_sample_slot) + 8'(sample_read_word);
    end
    if (basis_read) begin
      next_address = BASIS_BASE + {2'b00, active_buffer ^ basis_read_new, basis_read_vector, basis_read_word};
    end
    if (sum_read) begin
      next_address = SUM_BASE + {2'b00, update_vector, sum_read_word};
    end
    if (sum_write) begin
      next_address = SUM_BASE + {2'b00, update_vector, sum_write_word};
      next_write_data = {result_q, low_result_q};
    end
    if (scale_write) begin
      next_address = BASIS_BASE + {2'b00, ~active_buffer, update_vector, scale_write_word};
      next_write_data = {work[{scale_write_word, 2'd3}], work[{scale_write_word, 2'd2}], work[{scale_write_word, 2'd1}], work[{scale_write_word, 2'd0}]};
    end
    if (init_write) begin
      next_address = BASIS_BASE + {3'b000, init_word};
      next_write_data = (init_word == RESET_WORD) ? 64'(RESET_BASIS_ENTRY) : 64'd0;
    end
  end

  // Register the port request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_enable <= fixed_request | sample_issue;
      ram_write <= fixed_write | sample_issue;
      ram_address <= next_address;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_data <= next_write_data;
  end

  // Lane memory on the lane clock
  had_sram u_sram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // The read register takes the macro's output with no logic in front, because its clock-to-output leaves little of the cycle.
  always_ff @(posedge clk) begin
    read_q <= ram_read_data;
  end

  // Load the sample of the step
  always_ff @(posedge clk) begin
    if ((frame_cycle >= 8'd10) && (frame_cycle <= 8'd12) && (frame_pass == STEP_SAMPLE_DOT) && (frame_vector == 3'd0)) begin
      sample_register[64*(frame_cycle - 8'd10) +: 64] <= read_q;
    end
  end

  // Place the update stages in the pass
  assign prestage_window = (pass_gs_dot | pass_norm | pass_scale | pass_stored) & (update_cycle >= 8'd142) & (update_cycle <= 8'd157);
  assign prestage_band = 4'(update_cycle - 8'd142);
  assign operand_window = (update_cycle >= 8'd143) & (update_cycle <= 8'd158);
  assign operand_band = 4'(update_cycle - 8'd143);
  assign term_window = pass_accumulate & (update_cycle >= 8'd145) & (update_cycle <= 8'd160);
  assign sum_window = pass_accumulate & (update_cycle >= 8'd146) & (update_cycle <= 8'd161);

  // Select the working register entry of the next cycle
  always_comb begin
    work_index = round_band;
    if ((pass_gs_dot || pass_norm || pass_scale || pass_stored) && (update_cycle >= 8'd141) && (update_cycle <= 8'd156)) begin
      work_index = 4'(update_cycle - 8'd141);
    end
    if (pass_accumulate && (update_cycle >= 8'd144) && (update_cycle <= 8'd159)) begin
      work_index = 4'(update_cycle - 8'd144);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_index_q <= '0;
    end else begin
      work_index_q <= work_index;
    end
  end

  assign work_read = work[work_index_q];
  assign renorm_shift = (pass_gs_dot | pass_norm) ? operand_shift[3:0] : 4'd0;
  assign work_shifted = work_read <<< renorm_shift;

  // Renormalise the working vector ahead of the operands
  always_ff @(posedge clk) begin
    if (prestage_window) begin
      work_shifted_q <= work_shifted;
    end
  end

  // Write the working register
  always_comb begin
    work_write = 1'b0;
    work_write_index = round_band_q;
    work_write_value = round_entry;
    if (prestage_window && (pass_gs_dot || pass_norm)) begin
      work_write = 1'b1;
      work_write_index = prestage_band;
      work_write_value = work_shifted;
    end
    if (pass_dot && (update_cycle >= 8'd144) && (update_cycle <= 8'd159)) begin
      work_write = 1'b1;
      work_write_index = 4'(update_cycle - 8'd144);
      work_write_value = read_entry;
    end
    if (round_valid_q) begin
      work_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (work_write) begin
      work[work_write_index] <= work_write_value;
    end
  end

  // Form the update operands one cycle ahead of the multiplier
  assign centred_sample = signed'({1'b0, sample_register[12*operand_band +: 12]}) - signed'({1'b0, mean_next[operand_band]});
  assign narrowed = narrow13(work_shifted_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (!operand_window) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= '0;
      operand_b <= '0;
      if (pass_dot || pass_accumulate) begin
        operand_a <= centred_sample;
      end
      if (pass_gs_dot || pass_norm || pass_scale || pass_stored) begin
        operand_a <= narrowed;
      end
      if (pass_accumulate || pass_gs_sub || pass_scale) begin
        operand_b <= operand_scalar;
      end
      if (pass_norm || pass_stored) begin
        operand_b <= work_shifted_q;
      end
    end
  end

  // Select the operand sources of the next cycle
  assign energy_next = frame_cycle_next <= 8'd15;
  assign projection_next = (frame_cycle_next >= 8'd16) & (frame_cycle_next <= 8'd143);
  assign update_next = (frame_cycle_next >= 8'd144) & (frame_cycle_next <= 8'd159);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_centred <= 1'b0;
      select_energy <= 1'b0;
      select_read <= 1'b0;
      select_read_narrow <= 1'b0;
      read_lane <= '0;
    end else begin
      select_centred <= energy_next | projection_next;
      select_energy <= energy_next;
      select_read <= projection_next | (update_next & (pass_dot | pass_gs_dot));
      select_read_narrow <= update_next & pass_gs_sub;
      read_lane <= frame_cycle_next[1:0];
    end
  end

  // The subtraction multiplies g by n13 of an entry as it leaves the read register. The A port takes the entry's floor, and the
  // multiplier's second stage adds g once more where the entry rounds up, so no rounding sits in front of the multiplier.
  assign read_entry = read_q[16*read_lane +: 16];
  assign read_floor = read_entry[15:3];
  assign read_round_up = read_entry[2] & ((|read_entry[1:0]) | read_entry[3]) & (read_entry[15:3] != 13'h0fff);
  assign multiplier_a = select_centred ? centred[0] : (select_read_narrow ? read_floor : operand_a);
  assign multiplier_b = select_energy ? 16'(centred[0]) : (select_read ? read_entry : operand_b);

  // Multiply in two stages, four 13 x 4 partial products first
  assign partial[0] = 18'(multiplier_a) * signed'({14'd0, multiplier_b[3:0]});
  assign partial[1] = 18'(multiplier_a) * signed'({14'd0, multiplier_b[7:4]});
  assign partial[2] = 18'(multiplier_a) * signed'({14'd0, multiplier_b[11:8]});
  assign partial[3] = 18'(multiplier_a) * 18'(signed'(multiplier_b[15:12]));

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_q <= 1'b0;
    end else begin
      correction_q <= select_read_narrow & read_round_up;
    end
  end

  always_ff @(posedge clk) begin
    product_q <= 29'(partial_q[0]) + (29'(partial_q[1]) <<< 4) + (29'(partial_q[2]) <<< 8) + (29'(partial_q[3]) <<< 12) + (correction_q ? 29'(signed'(operand_scalar)) : 29'sd0);
  end

  // Lane output register
  always_ff @(posedge clk) begin
    product <= product_q;
  end

  // Add the sample term and the shift term into the power-step sums
  always_ff @(posedge clk) begin
    if (term_window) begin
      unit_term_q <= update_last ? (32'(work_read) <<< operand_shift[3:0]) : 32'sd0;
    end
  end

  // A sum word arrives in the read register just as its two bands reach the adder
  assign sum_old = update_cycle[0] ? signed'(read_q[63:32]) : signed'(read_q[31:0]);
  assign sum_new = (update_first ? 32'sd0 : sum_old) + 32'(product_q) + unit_term_q;

  always_ff @(posedge clk) begin
    if (pass_accumulate && update_cycle[0] && (update_cycle >= 8'd147) && (update_cycle <= 8'd161)) begin
      low_result_q <= result_q;
    end
  end

  // Round a sum, a correction or a scaled entry
  assign round_valid = (pass_narrow | pass_gs_sub | pass_scale) & (update_cycle >= 8'd146) & (update_cycle <= 8'd161);
  assign scale_exponent = signed'(operand_shift);

  assign round_band = 4'(update_cycle - 8'd146);

  always_comb begin
    round_input = 32'(product_q);
    round_amount = 5'd8;
    if (pass_narrow) begin
      round_input = sum_old;
      round_amount = operand_shift;
    end
    if (pass_scale) begin
      round_input = 32'(product_q) <<< 2;
      round_amount = 5'(5'sd11 - scale_exponent);
    end
  end

  assign round_floor = round_input >>> round_amount;
  assign round_below = (32'd1 << round_amount) - 32'd1;
  assign round_sticky_mask = round_below >> 1;
  assign round_guard_mask = round_below ^ round_sticky_mask;
  assign round_up = (|(round_input & round_guard_mask)) & ((|(round_input & round_sticky_mask)) | round_floor[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
      round_band_q <= '0;
    end else begin
      round_valid_q <= round_valid;
      round_band_q <= round_band;
    end
  end

  always_ff @(posedge clk) begin
    round_floor_q <= round_floor;
    round_up_q <= round_up;
  end

  // The subtraction folds its rounding into the carry: w - (f + u) = w + ~f + (1 - u).
  assign round_keep = ~round_up_q;
  assign round_result = round_floor_q + 32'(round_up_q);
  assign round_difference = 32'(work_read) + ~round_floor_q + 32'(round_keep);
  assign round_entry = saturate16(pass_gs_sub ? round_difference : round_result);

  // Hold the newest result for the port and the report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= sum_window | round_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_window) begin
      result_q <= sum_new;
    end else if (round_valid_q) begin
      result_q <= 32'(round_entry);
    end
  end

  // Report the bit length of the largest new magnitude
  assign result_magnitude = result_q[31] ? 32'(-result_q) : 32'(result_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
      report_valid <= 1'b0;
      report_length <= '0;
    end else begin
      if (update_cycle == 8'd143) begin
        magnitude_q <= '0;
      end else if (result_valid_q) begin
        magnitude_q <= magnitude_q | result_magnitude;
      end
      report_valid <= (update_cycle == REPORT_CYCLE) & (pass_accumulate | pass_narrow | pass_gs_sub);
      if (update_cycle == REPORT_CYCLE) begin
        report_length <= bit_length(magnitude_q);
      end
    end
  end

  // Run the clock while anything can still change
  assign clock_enable = ~init_done | own_beat | beat_valid_q | frame_load | frame_load_q | (frame_cycle != CYCLE_IDLE) | (update_cycle != UPDATE_IDLE) | divide_busy | sample_pending | ram_enable | report_valid;

  // Port checks
  one_requester: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0({detect_read, sample_read, basis_read, sum_read, sum_write, scale_write, init_write})
  );

  sample_written_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_valid_q && sample_pending && !slice_complete && !(sample_issue && sample_word == 2'd2) |-> !sample_pixel_ended
  );

endmodule
