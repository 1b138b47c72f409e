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
  output logic [31:0] product,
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
  localparam logic [7:0] DETECT_LAST = 8'd143;
  localparam logic [7:0] DETECT_NEXT_LAST = 8'd142;
  localparam logic [7:0] FIRST_PASS_LAST = 8'd14;

  localparam logic [1:0] DIVIDE_LOAD = 2'd0;
  localparam logic [1:0] DIVIDE_ITERATE = 2'd1;
  localparam logic [1:0] DIVIDE_ROUND = 2'd2;

  // The sign corrections of the eight partial product rows. Bits 14 and 15 are clear, so the last digit's increment
  // shares the row.
  localparam logic [PRODUCT_BITS-1:0] BOOTH_CONSTANT = 32'hAAAB_0000;

  // Add three rows into a sum row and a carry row
  function automatic logic [2*PRODUCT_BITS-1:0] carry_save(input logic [PRODUCT_BITS-1:0] x, input logic [PRODUCT_BITS-1:0] y,
                                                           input logic [PRODUCT_BITS-1:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Saturate to a signed 16-bit entry
  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end
    if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Saturate to a signed working entry
  function automatic logic signed [WORK_BITS-1:0] saturate_work(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'sd524287;
    end
    if (value < -22'sd524288) begin
      return -20'sd524288;
    end
    return value[WORK_BITS-1:0];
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
  logic       pass_energy;
  logic       pass_dot;
  logic       pass_accumulate;
  logic       pass_narrow;
  logic       pass_gs_dot;
  logic       pass_gs_sub;
  logic       pass_norm;
  logic       pass_scale;
  logic       pass_stored;
  logic       pass_renormalise;

  // Assembly register
  logic [7:0][23:0] assembly;
  logic [191:0]     assembly_bits;
  logic [11:0]      assembly_first_band;
  logic             slice_end;
  logic             slice_sample;

  // Attributes of the running frame
  logic active_buffer;
  logic swap_running;
  logic sums_running;
  logic sums_restarting;
  logic detect_next;
  logic swap_window;
  logic accumulate_window;
  logic accumulate_restart;

  // Frame slice, means and band sums
  logic [LANE_BANDS-1:0][SAMPLE_BITS-1:0] slice;
  logic [SAMPLE_BITS-1:0]                 slice_head;
  logic [LANE_BANDS-1:0][SAMPLE_BITS-1:0] mean;
  logic [SAMPLE_BITS-1:0]                 mean_head;
  logic [LANE_BANDS-1:0][SAMPLE_BITS-1:0] mean_next;
  logic                                   mean_next_rotate;
  logic [SAMPLE_BITS-1:0]                 mean_next_tail;
  logic [LANE_BANDS-1:0][16:0]            band_sum;
  logic                                   band_sum_rotate;
  logic [16:0]                            band_sum_tail;
  logic signed [CENTRED_BITS-1:0]         centred;

  // Mean divider
  logic        divide_start;
  logic        divide_busy;
  logic [1:0]  divide_phase;
  logic [3:0]  divide_band;
  logic [3:0]  divide_count;
  logic [5:0]  divide_samples;
  logic        divide_load;
  logic        divide_round;
  logic [5:0]  divide_remainder;
  logic [11:0] divide_quotient;
  logic [5:0]  divide_trial;
  logic        divide_fits;
  logic [6:0]  divide_twice;
  logic        divide_up;

  // Sample write of the intake
  logic        slice_complete;
  logic        sample_pending;
  logic [1:0]  sample_word;
  logic [4:0]  sample_slot;
  logic        sample_pixel_ended;
  logic        sample_issue;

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
  logic        detect_read;
  logic [4:0]  detect_word;
  logic        sample_read;
  logic [1:0]  sample_read_word;
  logic        basis_read;
  logic        basis_read_new;
  logic [2:0]  basis_read_vector;
  logic [1:0]  basis_read_word;
  logic        sum_read;
  logic [2:0]  sum_read_word;
  logic        sum_write;
  logic [2:0]  sum_write_word;
  logic        scale_write;
  logic [1:0]  scale_write_word;
  logic        init_write;
  logic        fixed_request;
  logic        fixed_write;
  logic [4:0]  slot_select;
  logic [1:0]  slot_word;
  logic [7:0]  slot_address;
  logic [7:0]  next_address;
  logic [63:0] sample_data;
  logic [63:0] scale_data;
  logic [63:0] init_data;
  logic [63:0] next_write_data;

  // Sample register
  logic [191:0]       sample_register;
  logic               sample_load;
  logic               sample_window;
  logic signed [12:0] centred_sample;

  // Working register
  logic [LANE_BANDS-1:0][WORK_BITS-1:0] work;
  logic signed [WORK_BITS-1:0]          work_head;
  logic                                 work_rotate;
  logic signed [WORK_BITS-1:0]          work_tail;
  logic [3:0]                           shift_amount;
  logic signed [27:0]                   work_shifted;
  logic signed [15:0]                   renormalised_q;

  // Update windows
  logic dot_window;
  logic term_window;
  logic prestage_window;
  logic operand_window;
  logic sum_window;

  // Operands
  logic signed [15:0]             prestage_value;
  logic signed [OPERAND_BITS-1:0] operand_a;
  logic signed [OPERAND_BITS-1:0] operand_a_next;
  logic signed [OPERAND_BITS-1:0] operand_b;
  logic                           select_energy;
  logic                           select_read;
  logic [1:0]                     read_lane;
  logic                           energy_next;
  logic                           projection_next;
  logic                           update_next;
  logic signed [15:0]             read_entry;
  logic signed [OPERAND_BITS-1:0] multiplier_b;

  // Multiplier
  logic [2:0]                     booth_triple [8];
  logic                           booth_one [8];
  logic                           booth_two [8];
  logic                           booth_negative [8];
  logic [OPERAND_BITS:0]          booth_selected [8];
  logic [OPERAND_BITS:0]          booth_partial [8];
  logic [PRODUCT_BITS-1:0]        booth_row [9];
  logic [PRODUCT_BITS-1:0]        level1 [6];
  logic [PRODUCT_BITS-1:0]        level2 [4];
  logic [PRODUCT_BITS-1:0]        level3 [3];
  logic [PRODUCT_BITS-1:0]        level4 [2];
  logic [PRODUCT_BITS-1:0]        product_sum_q;
  logic [PRODUCT_BITS-1:0]        product_carry_q;
  logic signed [PRODUCT_BITS-1:0] product_q;

  // Accumulation of the power-step sums
  logic signed [27:0] unit_term_q;
  logic signed [31:0] sum_old;
  logic signed [31:0] sum_new;
  logic signed [31:0] result_q;
  logic               result_valid_q;
  logic signed [31:0] low_result_q;

  // Rounder
  logic                        round_valid;
  logic signed [31:0]          round_input;
  logic [4:0]                  round_amount;
  logic signed [31:0]          round_floor;
  logic                        round_guard;
  logic                        round_sticky;
  logic                        round_up;
  logic signed [20:0]          round_clamped;
  logic                        round_valid_q;
  logic signed [20:0]          round_floor_q;
  logic                        round_up_q;
  logic signed [21:0]          round_base;
  logic signed [21:0]          round_sum;
  logic signed [WORK_BITS-1:0] round_entry;

  // Magnitude report
  logic [31:0] result_magnitude;
  logic [5:0]  result_length;
  logic [5:0]  length_q;
  logic [5:0]  length_max;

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

  assign pass_energy = update_pass == STEP_SAMPLE_ENERGY;
  assign pass_dot = update_pass == STEP_SAMPLE_DOT;
  assign pass_accumulate = update_pass == STEP_SAMPLE_ACC;
  assign pass_narrow = update_pass == STEP_NARROW;
  assign pass_gs_dot = update_pass == STEP_GS_DOT;
  assign pass_gs_sub = update_pass == STEP_GS_SUB;
  assign pass_norm = update_pass == STEP_NORM;
  assign pass_scale = update_pass == STEP_SCALE;
  assign pass_stored = update_pass == STEP_STORED_NORM;
  assign pass_renormalise = pass_gs_dot | pass_norm;

  // Write each beat into its own slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (beat_valid_q && beat_position_q == 3'(i)) begin
        assembly[i] <= beat_data_q;
      end
    end
  end

  assign assembly_bits = assembly;
  assign assembly_first_band = assembly_bits[11:0];

  // Note whether the slice just completed is a sample
  assign slice_end = beat_valid_q & (beat_position_q == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_sample <= 1'b0;
    end else if (slice_end) begin
      slice_sample <= beat_sample_q;
    end
  end

  // Hold the swap and the band sum work of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_buffer <= 1'b0;
      swap_running <= 1'b0;
      sums_running <= 1'b0;
      sums_restarting <= 1'b0;
    end else if (frame_load_q) begin
      active_buffer <= active_buffer ^ frame_swap_q;
      swap_running <= frame_swap_q;
      sums_running <= slice_sample;
      sums_restarting <= sample_slot == 5'd0;
    end
  end

  // Place the rotations of the detection, whose next cycle is one of the detection passes
  assign detect_next = frame_load_q | (frame_cycle <= DETECT_NEXT_LAST);
  assign swap_window = frame_load_q ? frame_swap_q : (swap_running & (frame_cycle <= FIRST_PASS_LAST));
  assign accumulate_window = frame_load_q ? slice_sample : (sums_running & (frame_cycle <= FIRST_PASS_LAST));
  assign accumulate_restart = frame_load_q ? (sample_slot == 5'd0) : sums_restarting;

  // The slice is loaded one band ahead and rotates freely, because the load cycle centres band 0 straight from the
  // assembly register and every frame reloads it.
  always_ff @(posedge clk) begin
    for (int b = 0; b < LANE_BANDS; b++) begin
      if (frame_load_q) begin
        slice[b] <= assembly_bits[12*((b+1)%LANE_BANDS) +: 12];
      end else begin
        slice[b] <= slice[(b+1)%LANE_BANDS];
      end
    end
  end

  assign slice_head = frame_load_q ? assembly_first_band : slice[0];

  // Rotate the means in step with the slice. A swap frame centres with the next means during its first pass and
  // copies them in at the tail, so the active means hold the new values from the second pass on.
  assign mean_head = swap_window ? mean_next[0] : mean[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
    end else if (detect_next) begin
      mean <= {mean_head, mean[LANE_BANDS-1:1]};
    end
  end

  // Centre the band of the next cycle
  assign centred = signed'({1'b0, slice_head}) - signed'({1'b0, mean_head});

  // Add a sample slice into the band sums during the first pass
  assign band_sum_rotate = accumulate_window | divide_load;
  assign band_sum_tail = accumulate_window ? ((accumulate_restart ? 17'd0 : band_sum[0]) + 17'(slice_head)) : band_sum[0];

  always_ff @(posedge clk) begin
    if (band_sum_rotate) begin
      band_sum <= {band_sum_tail, band_sum[LANE_BANDS-1:1]};
    end
  end

  // Divide the band sums by the sample count, taking each from the head
  assign divide_start = (frame_cycle == 8'd4) & (frame_pass == STEP_DIVIDE);
  assign divide_load = divide_busy & (divide_phase == DIVIDE_LOAD);
  assign divide_round = divide_busy & (divide_phase == DIVIDE_ROUND);
  assign divide_trial = {divide_remainder[4:0], divide_quotient[11]};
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

  // The dividend's low bits leave the quotient register at the top as the quotient bits enter at the bottom. The
  // quotient fits 12 bits, since a sum never exceeds 4095 times the count.
  always_ff @(posedge clk) begin
    if (divide_load) begin
      divide_remainder <= {1'b0, band_sum[0][16:12]};
      divide_quotient <= band_sum[0][11:0];
    end else if (divide_busy && divide_phase == DIVIDE_ITERATE) begin
      divide_remainder <= divide_fits ? divide_trial - divide_samples : divide_trial;
      divide_quotient <= {divide_quotient[10:0], divide_fits};
    end
  end

  // Rotate the next means with the sample passes and the swap, and shift each new mean in at the tail
  assign mean_next_rotate = swap_window | sample_window | divide_round;
  assign mean_next_tail = divide_round ? divide_quotient + 12'(divide_up) : mean_next[0];

  always_ff @(posedge clk) begin
    if (mean_next_rotate) begin
      mean_next <= {mean_next_tail, mean_next[LANE_BANDS-1:1]};
    end
  end

  // Queue the sample slice for its slot
  assign slice_complete = slice_end & beat_sample_q;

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

  assign sample_read = (frame_cycle >= 8'd7) & (frame_cycle <= 8'd9) & (frame_pass == STEP_SAMPLE_ENERGY);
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

  // Address a sample slot word for the intake's write or the sample read
  assign slot_select = sample_read ? frame_sample_slot : sample_slot;
  assign slot_word = sample_read ? sample_read_word : sample_word;
  assign slot_address = 8'(3 * slot_select) + 8'(slot_word);

  always_comb begin
    next_address = slot_address;
    if (detect_read) begin
      next_address = BASIS_BASE + {2'b00, active_buffer, detect_word};
    end
    if (sample_read) begin
      next_address = slot_address;
    end
    if (basis_read) begin
      next_address = BASIS_BASE + {2'b00, active_buffer ^ basis_read_new, basis_read_vector, basis_read_word};
    end
    if (sum_read) begin
      next_address = SUM_BASE + {2'b00, update_vector, sum_read_word};
    end
    if (sum_write) begin
      next_address = SUM_BASE + {2'b00, update_vector, sum_write_word};
    end
    if (scale_write) begin
      next_address = BASIS_BASE + {2'b00, ~active_buffer, update_vector, scale_write_word};
    end
    if (init_write) begin
      next_address = BASIS_BASE + {3'b000, init_word};
    end
  end

  // Take a sample word from the assembly register and a basis word from the working register at rest
  always_comb begin
    case (sample_word)
      2'd0: sample_data = assembly_bits[63:0];
      2'd1: sample_data = assembly_bits[127:64];
      default: sample_data = assembly_bits[191:128];
    endcase
  end

  always_comb begin
    case (scale_write_word)
      2'd0: scale_data = {work[3][15:0], work[2][15:0], work[1][15:0], work[0][15:0]};
      2'd1: scale_data = {work[7][15:0], work[6][15:0], work[5][15:0], work[4][15:0]};
      2'd2: scale_data = {work[11][15:0], work[10][15:0], work[9][15:0], work[8][15:0]};
      default: scale_data = {work[15][15:0], work[14][15:0], work[13][15:0], work[12][15:0]};
    endcase
  end

  assign init_data = (init_word == RESET_WORD) ? 64'(RESET_BASIS_ENTRY) : 64'd0;

  // The writers are merged without priority, since at most one fixed slot is active and the intake writes only in a
  // cycle without one.
  assign next_write_data = ({64{~fixed_write}} & sample_data) | ({64{sum_write}} & {result_q, low_result_q})
                         | ({64{scale_write}} & scale_data) | ({64{init_write}} & init_data);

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

  // Shift the sample in a word at a time, then rotate it with the next means in each operand window
  assign sample_load = (frame_cycle >= 8'd10) & (frame_cycle <= 8'd12) & (frame_pass == STEP_SAMPLE_ENERGY);
  assign sample_window = (pass_energy | pass_dot | pass_accumulate) & (update_cycle >= 8'd143) & (update_cycle <= 8'd158);

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_register <= {read_q, sample_register[191:64]};
    end else if (sample_window) begin
      sample_register <= {sample_register[11:0], sample_register[191:12]};
    end
  end

  // Centre the sample by the next means
  assign centred_sample = signed'({1'b0, sample_register[11:0]}) - signed'({1'b0, mean_next[0]});

  // Place the update stages in the pass
  assign dot_window = pass_dot & (update_cycle >= 8'd144) & (update_cycle <= 8'd159);
  assign term_window = pass_accumulate & (update_cycle >= 8'd145) & (update_cycle <= 8'd160);
  assign prestage_window = (pass_renormalise & (update_cycle >= 8'd141) & (update_cycle <= 8'd157))
                         | (pass_stored & (update_cycle >= 8'd143) & (update_cycle <= 8'd158))
                         | (pass_scale & (update_cycle >= 8'd143) & (update_cycle <= 8'd162));
  assign operand_window = (update_cycle >= 8'd143) & (update_cycle <= 8'd158);
  assign sum_window = pass_accumulate & (update_cycle >= 8'd146) & (update_cycle <= 8'd161);

  // Shift the working head left for the unit term and the upward renormalisation
  assign work_head = work[0];
  assign shift_amount = operand_shift[4] ? 4'd0 : operand_shift[3:0];
  assign work_shifted = 28'(work_head) <<< shift_amount;

  // Every new entry enters at the tail as the old one leaves the head. A pass whose results arrive d cycles after their
  // entries were read rotates 16 + d times, so each result takes the place of the entry d bands on and the vector ends
  // at rest: one extra rotation for the renormalisation, four for the scale.
  assign work_rotate = dot_window | term_window | prestage_window | round_valid_q;

  always_comb begin
    work_tail = work_head;
    if (pass_dot) begin
      work_tail = WORK_BITS'(read_entry);
    end
    if (round_valid_q) begin
      work_tail = round_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (work_rotate) begin
      work <= {work_tail, work[LANE_BANDS-1:1]};
    end
  end

  // Hold the renormalised entry for the operands, a cycle after the rounder
  always_ff @(posedge clk) begin
    renormalised_q <= round_entry[15:0];
  end

  // Take the renormalised entry, or the stored entry straight from the head
  assign prestage_value = pass_renormalise ? renormalised_q : work_head[15:0];

  // Form the first operand, the centred band in the detection and the update operand after it
  always_comb begin
    operand_a_next = '0;
    if (detect_next) begin
      operand_a_next = OPERAND_BITS'(centred);
    end else if (operand_window) begin
      if (pass_energy || pass_dot || pass_accumulate) begin
        operand_a_next = OPERAND_BITS'(centred_sample);
      end
      if (pass_gs_dot || pass_norm || pass_stored) begin
        operand_a_next = prestage_value;
      end
      if (pass_gs_sub || pass_scale) begin
        operand_a_next = operand_scalar;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= operand_a_next;
      operand_b <= '0;
      if (operand_window) begin
        if (pass_accumulate) begin
          operand_b <= operand_scalar;
        end
        if (pass_norm || pass_scale || pass_stored) begin
          operand_b <= prestage_value;
        end
      end
    end
  end

  // Select the operand sources of the next cycle
  assign energy_next = frame_cycle_next <= 8'd15;
  assign projection_next = (frame_cycle_next >= 8'd16) & (frame_cycle_next <= DETECT_LAST);
  assign update_next = (frame_cycle_next >= 8'd144) & (frame_cycle_next <= 8'd159);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_energy <= 1'b0;
      select_read <= 1'b0;
      read_lane <= '0;
    end else begin
      select_energy <= energy_next | (update_next & pass_energy);
      select_read <= projection_next | (update_next & (pass_dot | pass_gs_dot | pass_gs_sub));
      read_lane <= frame_cycle_next[1:0];
    end
  end

  // Pick the entry of the cycle from the read register
  always_comb begin
    case (read_lane)
      2'd0: read_entry = read_q[15:0];
      2'd1: read_entry = read_q[31:16];
      2'd2: read_entry = read_q[47:32];
      default: read_entry = read_q[63:48];
    endcase
  end

  // Take the B operand from the A register, the read entry or its own register
  assign multiplier_b = select_energy ? operand_a : (select_read ? read_entry : operand_b);

  // Recode the B operand into eight radix-4 digits, each selecting 0, A or 2A and inverting it when negative. A row keeps its
  // sign as an inverted top bit, takes the previous digit's increment in a free low bit, and the last row holds the constants.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      booth_triple[k] = {multiplier_b[2*k+1], multiplier_b[2*k], (k == 0) ? 1'b0 : multiplier_b[2*k-1]};
      booth_one[k] = booth_triple[k][0] ^ booth_triple[k][1];
      booth_two[k] = (booth_triple[k] == 3'b011) | (booth_triple[k] == 3'b100);
      booth_negative[k] = booth_triple[k][2];
      booth_selected[k] = booth_one[k] ? (OPERAND_BITS+1)'(operand_a) : (booth_two[k] ? (OPERAND_BITS+1)'(operand_a) << 1 : '0);
      booth_partial[k] = booth_selected[k] ^ {(OPERAND_BITS+1){booth_negative[k]}};
      booth_row[k] = PRODUCT_BITS'({~booth_partial[k][OPERAND_BITS], booth_partial[k][OPERAND_BITS-1:0]}) << (2*k);
      if (k > 0) begin
        booth_row[k][2*k-2] = booth_negative[k-1];
      end
    end
    booth_row[8] = BOOTH_CONSTANT | (PRODUCT_BITS'(booth_negative[7]) << 14);
  end

  // Reduce the nine rows to a sum and a carry row
  always_comb begin
    {level1[1], level1[0]} = carry_save(booth_row[0], booth_row[1], booth_row[2]);
    {level1[3], level1[2]} = carry_save(booth_row[3], booth_row[4], booth_row[5]);
    {level1[5], level1[4]} = carry_save(booth_row[6], booth_row[7], booth_row[8]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    product_sum_q <= level4[0];
    product_carry_q <= level4[1];
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    product_q <= signed'(product_sum_q + product_carry_q);
  end

  // Lane output register
  always_ff @(posedge clk) begin
    product <= product_q;
  end

  // Add the sample term and the shift term into the power-step sums
  always_ff @(posedge clk) begin
    unit_term_q <= update_last ? work_shifted[27:0] : 28'sd0;
  end

  // A sum word arrives in the read register just as its two bands reach the adder
  assign sum_old = update_cycle[0] ? signed'(read_q[63:32]) : signed'(read_q[31:0]);
  assign sum_new = (update_first ? 32'sd0 : sum_old) + 32'(product_q) + 32'(unit_term_q);

  // Round a sum, a subtraction term, a scaled entry or a working entry on its way down
  assign round_valid = ((pass_narrow | pass_gs_sub | pass_scale) & (update_cycle >= 8'd146) & (update_cycle <= 8'd161))
                     | (pass_renormalise & (update_cycle >= 8'd141) & (update_cycle <= 8'd156));

  always_comb begin
    round_input = product_q;
    round_amount = operand_shift;
    if (pass_narrow) begin
      round_input = sum_old;
    end
    if (pass_renormalise) begin
      round_input = 32'(work_shifted);
      round_amount = operand_shift[4] ? {1'b0, operand_shift[3:0]} : 5'd0;
    end
  end

  // Shift in five stages from the smallest, so the last stage that shifts drops the guard bit, and gather the rest as sticky
  always_comb begin
    round_floor = round_input;
    round_guard = 1'b0;
    round_sticky = 1'b0;
    for (int s = 0; s < 5; s++) begin
      if (round_amount[s]) begin
        round_sticky = round_sticky | round_guard | ((round_floor & ((32'd1 << ((1 << s) - 1)) - 32'd1)) != 32'd0);
        round_guard = round_floor[(1 << s) - 1];
        round_floor = round_floor >>> (1 << s);
      end
    end
  end

  assign round_up = round_guard & (round_sticky | round_floor[0]);

  // A floor clamped to 21 bits still saturates every result and difference as the full value would
  always_comb begin
    round_clamped = round_floor[20:0];
    if (round_floor > 32'sd1048575) begin
      round_clamped = 21'sd1048575;
    end
    if (round_floor < -32'sd1048576) begin
      round_clamped = -21'sd1048576;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_floor_q <= round_clamped;
    round_up_q <= round_up;
  end

  // Subtract from the working head, or take the rounded value. The difference adds the inverted floor and the inverted
  // round-up bit, since -f - u = ~f + ~u for a single bit u.
  assign round_base = pass_gs_sub ? 22'(work_head) : 22'sd0;
  assign round_sum = round_base + (22'(round_floor_q) ^ {22{pass_gs_sub}}) + 22'(round_up_q ^ pass_gs_sub);
  assign round_entry = pass_gs_sub ? saturate_work(round_sum) : WORK_BITS'(saturate16(round_sum));

  // Hold the newest result for the port and the report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= sum_window | round_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result_q <= sum_window ? sum_new : 32'(round_entry);
    low_result_q <= result_q;
  end

  // Report the bit length of the largest new magnitude, one register after the result
  assign result_magnitude = result_q[31] ? 32'(-result_q) : 32'(result_q);
  assign result_length = bit_length(result_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= '0;
      length_max <= '0;
      report_valid <= 1'b0;
      report_length <= '0;
    end else begin
      length_q <= result_valid_q ? result_length : 6'd0;
      if (update_cycle == 8'd143) begin
        length_max <= '0;
      end else if (length_q > length_max) begin
        length_max <= length_q;
      end
      report_valid <= (update_cycle == REPORT_CYCLE) & (pass_accumulate | pass_narrow | pass_gs_sub);
      if (update_cycle == REPORT_CYCLE) begin
        report_length <= length_max;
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
