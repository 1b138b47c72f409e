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
  input  logic        frame_line_last,
  input  logic        step_complete,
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
  localparam logic [5:0] RESET_WORD = 6'(4 * LANE);
  localparam logic [5:0] INIT_LAST = 6'd35;
  localparam logic [7:0] CYCLE_IDLE = 8'd255;
  localparam logic [7:0] UPDATE_IDLE = 8'd0;
  localparam logic [7:0] UPDATE_LATCH = 8'd135;
  localparam logic [7:0] UPDATE_FIRST = 8'd136;
  localparam logic [7:0] UPDATE_LAST = 8'd191;
  localparam logic [7:0] REPORT_CYCLE = 8'd165;
  localparam logic [7:0] DETECT_NEXT_LAST = 8'd142;
  localparam logic [7:0] DETECT_LAST = 8'd143;
  localparam logic [7:0] CENTRE_LAST = 8'd14;
  localparam logic [7:0] PREFETCH_DECODE = 8'd140;
  localparam logic [7:0] PREFETCH_LATE_DECODE = 8'd156;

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

  // Take the low 12 bits of each 16-bit field of a word, as the mean register holds them
  function automatic logic [47:0] packed_fields(input logic [63:0] word);
    return {word[59:48], word[43:32], word[27:16], word[11:0]};
  endfunction

  // Spread a packed 48-bit value over the low 12 bits of a word's 16-bit fields
  function automatic logic [63:0] spread_fields(input logic [47:0] value);
    return {4'd0, value[47:36], 4'd0, value[35:24], 4'd0, value[23:12], 4'd0, value[11:0]};
  endfunction

  // Pick a 12-bit mean from a packed mean word
  function automatic logic [SAMPLE_BITS-1:0] mean_field(input logic [47:0] word, input logic [1:0] field);
    return word[SAMPLE_BITS*field +: SAMPLE_BITS];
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
  logic        frame_line_last_q;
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
  logic       frame_sample_energy;
  logic       frame_divide;

  // Assembly register
  logic [7:0][23:0] assembly;
  logic [191:0]     assembly_bits;
  logic             slice_end;
  logic             slice_sample;

  // Attributes of the running frame
  logic active_buffer;
  logic frame_buffer;
  logic sums_running;
  logic sums_restarting;
  logic sum_buffer;
  logic detect_next;
  logic centre_next;

  // Centred pixel, loaded raw and centred in place during the energy pass
  logic [LANE_BANDS-1:0][CENTRED_BITS-1:0] centred;
  logic [SAMPLE_BITS-1:0]                  raw_head;
  logic [3:0]                              centre_band;
  logic [SAMPLE_BITS-1:0]                  centre_mean;
  logic signed [CENTRED_BITS-1:0]          centred_value;
  logic signed [CENTRED_BITS-1:0]          detect_operand;

  // Mean word register, the second destination of a read
  logic [47:0] mean_hold;

  // Centred band sums of the line's samples
  logic        sums_read;
  logic [2:0]  sums_read_word;
  logic        sums_write;
  logic [2:0]  sums_write_word;
  logic [63:0] sums_data;
  logic signed [CENTRED_BITS-1:0] sums_low_band;
  logic signed [CENTRED_BITS-1:0] sums_high_band;
  logic signed [17:0] sums_low_old;
  logic signed [17:0] sums_high_old;
  logic signed [17:0] sums_low_new;
  logic signed [17:0] sums_high_new;

  // Mean divider
  logic        divide_window;
  logic [7:0]  divide_offset;
  logic [3:0]  divide_position;
  logic [3:0]  divide_band;
  logic        divide_sum_read;
  logic        divide_mean_read;
  logic        divide_load;
  logic        divide_add;
  logic        divide_iterate;
  logic        divide_round;
  logic [5:0]  divide_remainder;
  logic [11:0] divide_quotient;
  logic signed [23:0] divide_sum_field;
  logic [17:0] divide_product;
  logic [5:0]  divide_trial;
  logic        divide_fits;
  logic [6:0]  divide_twice;
  logic        divide_up;
  logic        mean_write;
  logic [1:0]  mean_write_word;

  // Means of the frame and the next means of the sample energy pass
  logic        mean_first_read;
  logic        mean_deferred;
  logic        mean_hold_read;
  logic [1:0]  mean_read_word;
  logic        mean_read_other;
  logic        prefetch_read;
  logic        prefetch_other;
  logic        prefetch_swap;
  logic        prefetch_done;
  logic        next_mean_read;
  logic [1:0]  next_mean_word;

  // Sample write of the intake
  logic        slice_complete;
  logic        sample_pending;
  logic [1:0]  sample_word;
  logic [4:0]  sample_slot;
  logic        sample_pixel_ended;
  logic        sample_issue;

  // Reset basis and means
  logic [5:0] init_word;

  // Memory port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        ram_to_read;
  logic        ram_to_hold;
  logic        read_load;
  logic        hold_load;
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
  logic        work_write;
  logic [1:0]  work_write_word;
  logic        init_write;
  logic        fixed_request;
  logic        fixed_write;
  logic        fixed_to_hold;
  logic        fixed_to_read;
  logic [4:0]  slot_select;
  logic [1:0]  slot_word;
  logic [7:0]  slot_address;
  logic [7:0]  next_address;
  logic [63:0] sample_data;
  logic [63:0] work_data;
  logic [63:0] init_data;
  logic [63:0] next_write_data;

  // Centred sample of the power step
  logic [LANE_BANDS-1:0][CENTRED_BITS-1:0] sample_centred;
  logic                                    sample_load;
  logic [1:0]                              sample_load_word;
  logic                                    sample_window;
  logic signed [CENTRED_BITS-1:0]          sample_value;
  logic signed [CENTRED_BITS-1:0]          sample_operand;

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
  assign frame_sample_energy = frame_pass == STEP_SAMPLE_ENERGY;
  assign frame_divide = (frame_pass == STEP_DIVIDE) | (frame_pass == STEP_DIVIDE_WAIT);

  // Write each beat into its own slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (beat_valid_q && beat_position_q == 3'(i)) begin
        assembly[i] <= beat_data_q;
      end
    end
  end

  assign assembly_bits = assembly;

  // Note whether the slice just completed is a sample
  assign slice_end = beat_valid_q & (beat_position_q == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_sample <= 1'b0;
    end else if (slice_end) begin
      slice_sample <= beat_sample_q;
    end
  end

  // Hold the swap, the line's end and the band sum work of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_buffer <= 1'b0;
      frame_line_last_q <= 1'b0;
      sums_running <= 1'b0;
      sums_restarting <= 1'b0;
      sum_buffer <= 1'b0;
    end else if (frame_load_q) begin
      active_buffer <= active_buffer ^ frame_swap_q;
      frame_line_last_q <= frame_line_last;
      sums_running <= slice_sample;
      sums_restarting <= sample_slot == 5'd0;
      if (slice_sample && sample_slot == 5'd0) begin
        sum_buffer <= active_buffer ^ frame_swap_q;
      end
    end
  end

  // Take the frame's buffer in its load cycle, before the swap reaches the register
  assign frame_buffer = active_buffer ^ (frame_load_q & frame_swap_q);

  // Place the detection, whose next cycle is one of its passes, and the centring in its first pass
  assign detect_next = frame_load_q | (frame_cycle <= DETECT_NEXT_LAST);
  assign centre_next = frame_load_q | (frame_cycle <= CENTRE_LAST);

  // Centre the band at the head by its mean. Word 0 of the means was prefetched, word 1 is in the read register and
  // words 2 and 3 follow word 0 into the mean register.
  assign raw_head = frame_load_q ? assembly_bits[11:0] : centred[0][SAMPLE_BITS-1:0];
  assign centre_band = frame_load_q ? 4'd0 : 4'(frame_cycle + 8'd1);
  assign centre_mean = (centre_band[3:2] == 2'd1) ? mean_field(packed_fields(read_q), centre_band[1:0]) : mean_field(mean_hold, centre_band[1:0]);
  assign centred_value = signed'({1'b0, raw_head}) - signed'({1'b0, centre_mean});
  assign detect_operand = centre_next ? centred_value : signed'(centred[0]);

  // The pixel is loaded one band ahead, since the load cycle centres band 0 straight from the assembly register. Each
  // centred band replaces its raw value at the tail, and the register then rotates freely through the projections.
  always_ff @(posedge clk) begin
    if (frame_load_q) begin
      for (int b = 0; b < LANE_BANDS - 1; b++) begin
        centred[b] <= CENTRED_BITS'(assembly_bits[12*(b+1) +: 12]);
      end
      centred[LANE_BANDS-1] <= centred_value;
    end else if (detect_next) begin
      centred <= {detect_operand, centred[LANE_BANDS-1:1]};
    end
  end

  // Read the frame's mean words. Word 1 waits a cycle when an accumulation write of the last frame holds the port,
  // and still arrives before band 4.
  assign mean_first_read = (frame_load_q & ~sum_write) | mean_deferred;
  assign mean_hold_read = (frame_cycle == 8'd4) | (frame_cycle == 8'd8);
  assign mean_read_word = (frame_cycle == 8'd8) ? 2'd3 : 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_deferred <= 1'b0;
    end else begin
      mean_deferred <= frame_load_q & sum_write;
    end
  end

  // Prefetch word 0 of the next frame's means from the buffer that the next pixel makes active. Only the pixel after a
  // line's last swaps, and only with the step complete, which is settled long before this cycle. The sample energy
  // pass holds the mean register until cycle 158, so its frame prefetches later.
  assign prefetch_read = frame_sample_energy ? (frame_cycle == PREFETCH_LATE_DECODE) : (frame_cycle == PREFETCH_DECODE);
  assign prefetch_other = frame_line_last_q & step_complete;

  // Read the next means for the sample energy pass
  assign next_mean_read = frame_sample_energy & (frame_cycle >= 8'd140) & (frame_cycle <= 8'd152) & (frame_cycle[1:0] == 2'b00);
  assign next_mean_word = 2'((frame_cycle - 8'd140) >> 2);

  // Add the centred sample pixel into the line's sums, two bands a word, read and written back within a projection pass.
  // Each word lands when its bands sit at fixed places of the rotating register.
  always_comb begin
    sums_read = 1'b0;
    sums_read_word = '0;
    sums_write = 1'b0;
    sums_write_word = '0;
    case (frame_cycle)
      8'd27: begin sums_read = 1'b1; sums_read_word = 3'd0; end
      8'd43: begin sums_read = 1'b1; sums_read_word = 3'd1; end
      8'd47: begin sums_read = 1'b1; sums_read_word = 3'd2; end
      8'd63: begin sums_read = 1'b1; sums_read_word = 3'd3; end
      8'd67: begin sums_read = 1'b1; sums_read_word = 3'd4; end
      8'd83: begin sums_read = 1'b1; sums_read_word = 3'd5; end
      8'd87: begin sums_read = 1'b1; sums_read_word = 3'd6; end
      8'd103: begin sums_read = 1'b1; sums_read_word = 3'd7; end
      8'd30: begin sums_write = 1'b1; sums_write_word = 3'd0; end
      8'd46: begin sums_write = 1'b1; sums_write_word = 3'd1; end
      8'd50: begin sums_write = 1'b1; sums_write_word = 3'd2; end
      8'd66: begin sums_write = 1'b1; sums_write_word = 3'd3; end
      8'd70: begin sums_write = 1'b1; sums_write_word = 3'd4; end
      8'd86: begin sums_write = 1'b1; sums_write_word = 3'd5; end
      8'd90: begin sums_write = 1'b1; sums_write_word = 3'd6; end
      8'd106: begin sums_write = 1'b1; sums_write_word = 3'd7; end
      default: begin end
    endcase
    sums_read = sums_read & sums_running;
    sums_write = sums_write & sums_running;
  end

  assign sums_low_band = sums_write_word[0] ? signed'(centred[3]) : signed'(centred[1]);
  assign sums_high_band = sums_write_word[0] ? signed'(centred[4]) : signed'(centred[2]);
  assign sums_low_old = sums_restarting ? 18'sd0 : signed'(mean_hold[17:0]);
  assign sums_high_old = sums_restarting ? 18'sd0 : signed'(mean_hold[41:24]);
  assign sums_low_new = sums_low_old + 18'(sums_low_band);
  assign sums_high_new = sums_high_old + 18'(sums_high_band);
  assign sums_data = spread_fields({24'(sums_high_new), 24'(sums_low_new)});

  // Divide the line's band sums by the sample count, one band in each 16-cycle slot from cycle 16 of the step's first two
  // frames. A slot reads the centred sum and the mean that it was centred by, restores the sum and divides it; its quotient
  // enters the working register, which no pass uses in these frames.
  assign divide_window = frame_divide & (frame_cycle >= 8'd16) & (frame_cycle <= 8'd146);
  assign divide_offset = frame_cycle - 8'd16;
  assign divide_position = divide_offset[3:0];
  assign divide_band = {frame_pass == STEP_DIVIDE_WAIT, divide_offset[6:4]};
  assign divide_sum_read = divide_window & ~divide_offset[7] & (divide_position == 4'd0);
  assign divide_mean_read = divide_window & ~divide_offset[7] & (divide_position == 4'd2);
  assign divide_load = divide_window & ~divide_offset[7] & (divide_position == 4'd3);
  assign divide_add = divide_window & ~divide_offset[7] & (divide_position == 4'd5);
  assign divide_iterate = divide_window & ((~divide_offset[7] & (divide_position >= 4'd6)) | ((divide_offset >= 8'd16) & (divide_position <= 4'd1)));
  assign divide_round = divide_window & (divide_offset >= 8'd16) & (divide_position == 4'd2);

  assign divide_sum_field = divide_band[0] ? signed'(mean_hold[47:24]) : signed'(mean_hold[23:0]);
  assign divide_product = 18'(frame_samples) * 18'(mean_field(mean_hold, divide_band[1:0]));
  assign divide_trial = {divide_remainder[4:0], divide_quotient[11]};
  assign divide_fits = divide_trial >= frame_samples;
  assign divide_twice = {divide_remainder, 1'b0};
  assign divide_up = (divide_twice > 7'(frame_samples)) | ((divide_twice == 7'(frame_samples)) & divide_quotient[0]);

  // The remainder and quotient registers first hold the sum, whose top bit is clear once the mean is added back, then
  // the dividend's low bits leave the quotient register at the top as the quotient bits enter at the bottom.
  always_ff @(posedge clk) begin
    if (divide_load) begin
      {divide_remainder, divide_quotient} <= 18'(divide_sum_field);
    end else if (divide_add) begin
      {divide_remainder, divide_quotient} <= {divide_remainder, divide_quotient} + divide_product;
    end else if (divide_iterate) begin
      divide_remainder <= divide_fits ? divide_trial - frame_samples : divide_trial;
      divide_quotient <= {divide_quotient[10:0], divide_fits};
    end
  end

  // Write the next means from the working register once the last quotient is in
  assign mean_write = (frame_pass == STEP_DIVIDE_WAIT) & (frame_cycle >= 8'd147) & (frame_cycle <= 8'd150);
  assign mean_write_word = 2'(frame_cycle - 8'd147);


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

  // Write the reset basis into buffer 0, then zero means into mean buffer 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_word <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_word <= init_word + 6'd1;
      if (init_word == INIT_LAST) begin
        init_done <= 1'b1;
      end
    end
  end

  // Decode the fixed slots of the next cycle
  assign detect_read = (frame_cycle >= 8'd13) & (frame_cycle <= 8'd137) & (frame_cycle[1:0] == 2'b01);
  assign detect_word = 5'((frame_cycle - 8'd13) >> 2);

  assign sample_read = (frame_cycle >= 8'd5) & (frame_cycle <= 8'd7) & frame_sample_energy;
  assign sample_read_word = 2'(frame_cycle - 8'd5);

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

  // Write the scaled vector in cycles 10 to 13 of the next frame, which no other slot of any frame uses. The next frame
  // may also be a new step's first, whose divider reads from cycle 17.
  assign scale_write = pass_scale & (frame_cycle >= 8'd9) & (frame_cycle <= 8'd12);
  assign scale_write_word = 2'(frame_cycle - 8'd9);
  assign init_write = ~init_done;

  assign fixed_to_read = detect_read | sample_read | basis_read | sum_read | mean_first_read;
  assign fixed_to_hold = mean_hold_read | prefetch_read | next_mean_read | sums_read | divide_sum_read | divide_mean_read;
  assign fixed_write = sum_write | scale_write | sums_write | mean_write | init_write;
  assign fixed_request = fixed_to_read | fixed_to_hold | fixed_write;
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
    if (mean_first_read) begin
      next_address = MEAN_BASE + {5'd0, frame_buffer, 2'd1};
    end
    if (mean_hold_read) begin
      next_address = MEAN_BASE + {5'd0, active_buffer, mean_read_word};
    end
    if (prefetch_read) begin
      next_address = MEAN_BASE + {5'd0, active_buffer ^ prefetch_other, 2'd0};
    end
    if (next_mean_read) begin
      next_address = MEAN_BASE + {5'd0, ~active_buffer, next_mean_word};
    end
    if (sums_read) begin
      next_address = CENTRED_SUM_BASE + {5'd0, sums_read_word};
    end
    if (sums_write) begin
      next_address = CENTRED_SUM_BASE + {5'd0, sums_write_word};
    end
    if (divide_sum_read) begin
      next_address = CENTRED_SUM_BASE + {5'd0, divide_band[3:1]};
    end
    if (divide_mean_read) begin
      next_address = MEAN_BASE + {5'd0, sum_buffer, divide_band[3:2]};
    end
    if (mean_write) begin
      next_address = MEAN_BASE + {5'd0, ~active_buffer, mean_write_word};
    end
    if (init_write) begin
      next_address = init_word[5] ? MEAN_BASE + {6'd0, init_word[1:0]} : BASIS_BASE + {3'b000, init_word[4:0]};
    end
  end

  // Take a sample word from the assembly register, and a basis or mean word from the working register at rest, whose
  // quotients fill the low 12 bits of each entry
  assign work_write = scale_write | mean_write;
  assign work_write_word = scale_write ? scale_write_word : mean_write_word;

  always_comb begin
    case (sample_word)
      2'd0: sample_data = assembly_bits[63:0];
      2'd1: sample_data = assembly_bits[127:64];
      default: sample_data = assembly_bits[191:128];
    endcase
  end

  always_comb begin
    case (work_write_word)
      2'd0: work_data = {work[3][15:0], work[2][15:0], work[1][15:0], work[0][15:0]};
      2'd1: work_data = {work[7][15:0], work[6][15:0], work[5][15:0], work[4][15:0]};
      2'd2: work_data = {work[11][15:0], work[10][15:0], work[9][15:0], work[8][15:0]};
      default: work_data = {work[15][15:0], work[14][15:0], work[13][15:0], work[12][15:0]};
    endcase
  end

  assign init_data = (init_word == RESET_WORD) ? 64'(RESET_BASIS_ENTRY) : 64'd0;

  // The writers are merged without priority, since at most one fixed slot is active and the intake writes only in a
  // cycle without one.
  assign next_write_data = ({64{~fixed_write}} & sample_data) | ({64{sum_write}} & {result_q, low_result_q})
                         | ({64{work_write}} & work_data) | ({64{sums_write}} & sums_data) | ({64{init_write}} & init_data);

  // Register the port request and the destination of a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_to_read <= 1'b0;
      ram_to_hold <= 1'b0;
      read_load <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      ram_enable <= fixed_request | sample_issue;
      ram_write <= fixed_write | sample_issue;
      ram_address <= next_address;
      ram_to_read <= fixed_to_read;
      ram_to_hold <= fixed_to_hold;
      read_load <= ram_to_read;
      hold_load <= ram_to_hold;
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

  // Both read destinations take the macro's output with no logic in front, because its clock-to-output leaves little
  // of the cycle. Their enables become clock gates.
  always_ff @(posedge clk) begin
    if (read_load) begin
      read_q <= ram_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_hold <= '0;
    end else if (hold_load) begin
      mean_hold <= packed_fields(ram_read_data);
    end
  end

  // Load the sample a word at a time into its bands, then centre it by the next means in the sample energy pass and
  // rotate it with every sample pass
  assign sample_load = frame_sample_energy & (frame_cycle >= 8'd8) & (frame_cycle <= 8'd10);
  assign sample_load_word = 2'(frame_cycle - 8'd8);
  assign sample_window = (pass_energy | pass_dot | pass_accumulate) & (update_cycle >= 8'd143) & (update_cycle <= 8'd158);
  assign sample_value = signed'({1'b0, sample_centred[0][SAMPLE_BITS-1:0]}) - signed'({1'b0, mean_field(mean_hold, 2'(update_cycle - 8'd143))});
  assign sample_operand = pass_energy ? sample_value : signed'(sample_centred[0]);

  always_ff @(posedge clk) begin
    if (sample_load) begin
      for (int b = 0; b < LANE_BANDS; b++) begin
        for (int i = 0; i < SAMPLE_BITS; i++) begin
          if (sample_load_word == 2'((12 * b + i) / 64)) begin
            sample_centred[b][i] <= read_q[(12 * b + i) % 64];
          end
        end
        sample_centred[b][SAMPLE_BITS] <= 1'b0;
      end
    end else if (sample_window) begin
      sample_centred <= {sample_operand, sample_centred[LANE_BANDS-1:1]};
    end
  end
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
  assign work_rotate = dot_window | term_window | prestage_window | round_valid_q | divide_round;

  always_comb begin
    work_tail = work_head;
    if (pass_dot) begin
      work_tail = WORK_BITS'(read_entry);
    end
    if (round_valid_q) begin
      work_tail = round_entry;
    end
    if (divide_round) begin
      work_tail = WORK_BITS'(divide_quotient + 12'(divide_up));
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
      operand_a_next = OPERAND_BITS'(detect_operand);
    end else if (operand_window) begin
      if (pass_energy || pass_dot || pass_accumulate) begin
        operand_a_next = OPERAND_BITS'(sample_operand);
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
  assign clock_enable = ~init_done | own_beat | beat_valid_q | frame_load | frame_load_q | (frame_cycle != CYCLE_IDLE) | (update_cycle != UPDATE_IDLE) | sample_pending | ram_enable | read_load | hold_load | report_valid;

  // Port checks
  one_requester: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0({detect_read, sample_read, basis_read, sum_read, sum_write, scale_write, init_write, mean_first_read, mean_hold_read,
              prefetch_read, next_mean_read, sums_read, sums_write, divide_sum_read, divide_mean_read, mean_write})
  );

  sample_written_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_valid_q && sample_pending && !slice_complete && !(sample_issue && sample_word == 2'd2) |-> !sample_pixel_ended
  );

  // The prefetched mean word came from the buffer that the next frame made active
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_done <= 1'b0;
      prefetch_swap <= 1'b0;
    end else if (prefetch_read) begin
      prefetch_done <= 1'b1;
      prefetch_swap <= prefetch_other;
    end
  end

  prefetch_from_active_buffer: assert property (
    @(posedge clk) disable iff (!rst_n)
    frame_load_q && prefetch_done |-> prefetch_swap == frame_swap_q
  );

endmodule
