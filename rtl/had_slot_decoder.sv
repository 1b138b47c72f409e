// Lane memory control decoder

module had_slot_decoder
  import had_pkg::*;
  import had_control_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_load,
  input  logic         frame_swap,
  input  logic         frame_line_last,
  input  logic         frame_sample,
  input  logic         frame_first_sample,
  input  logic         step_complete,
  input  logic [3:0]   broadcast_pass,
  input  logic [2:0]   broadcast_vector,
  input  logic [2:0]   broadcast_other,
  input  logic [4:0]   broadcast_sample,
  input  logic         broadcast_first,
  input  logic         broadcast_last,
  output had_control_t control_word
);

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

  // Counters, two cycles ahead of the lanes
  logic [7:0] frame_cycle;
  logic [7:0] frame_cycle_next;
  logic [7:0] update_cycle;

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
  logic       broadcast_step;

  // Attributes of the running frame
  logic active_buffer;
  logic frame_buffer;
  logic line_last;
  logic sums_running;
  logic sums_restarting;
  logic sum_buffer;
  logic detect_next;
  logic centre_next;
  logic [3:0] centre_band;

  // Means
  logic       mean_first_read;
  logic       mean_deferred;
  logic       mean_hold_read;
  logic [1:0] mean_read_word;
  logic       prefetch_read;
  logic       prefetch_other;
  logic       prefetch_swap;
  logic       prefetch_done;
  logic       next_mean_read;
  logic [1:0] next_mean_word;

  // Centred band sums
  logic       sums_read;
  logic [2:0] sums_read_word;
  logic       sums_write;
  logic [2:0] sums_write_word;

  // Divider
  logic       divide_window;
  logic [7:0] divide_offset;
  logic [3:0] divide_position;
  logic [3:0] divide_band;
  logic       divide_sum_read;
  logic       divide_mean_read;
  logic       divide_load;
  logic       divide_add;
  logic       divide_iterate;
  logic       divide_round;
  logic       mean_write;
  logic [1:0] mean_write_word;

  // Fixed slots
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
  logic       fixed_to_read;
  logic       fixed_to_hold;
  logic       fixed_write;
  logic [7:0] fixed_address;

  // Centred sample
  logic sample_load;
  logic sample_window;

  // Update windows
  logic dot_window;
  logic term_window;
  logic prestage_window;
  logic operand_window;
  logic sum_window;
  logic round_valid;
  logic round_valid_q;

  // Word of the lane cycle two ahead
  logic         busy;
  had_control_t decoded;

  // Count the frame cycles
  assign frame_cycle_next = frame_load ? 8'd0 : ((frame_cycle == CYCLE_IDLE) ? CYCLE_IDLE : frame_cycle + 8'd1);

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
      update_pass <= broadcast_pass;
      update_vector <= broadcast_vector;
      update_other <= broadcast_other;
      update_first <= broadcast_first;
      update_last <= broadcast_last;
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

  // The broadcast pass is read straight from the update engine, which changes it one cycle before the lanes used to
  // take it. No decode reads it before cycle 5, so the words are those of the lanes' own copies.
  assign frame_sample_energy = broadcast_pass == STEP_SAMPLE_ENERGY;
  assign frame_divide = (broadcast_pass == STEP_DIVIDE) | (broadcast_pass == STEP_DIVIDE_WAIT);

  // Hold the swap, the line's end and the band sum work of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_buffer <= 1'b0;
      line_last <= 1'b0;
      sums_running <= 1'b0;
      sums_restarting <= 1'b0;
      sum_buffer <= 1'b0;
    end else if (frame_load) begin
      active_buffer <= active_buffer ^ frame_swap;
      line_last <= frame_line_last;
      sums_running <= frame_sample;
      sums_restarting <= frame_first_sample;
      if (frame_first_sample) begin
        sum_buffer <= active_buffer ^ frame_swap;
      end
    end
  end

  // Take the frame's buffer in its load cycle, before the swap reaches the register
  assign frame_buffer = active_buffer ^ (frame_load & frame_swap);

  // Place the detection and the centring in its first pass
  assign detect_next = frame_load | (frame_cycle <= DETECT_NEXT_LAST);
  assign centre_next = frame_load | (frame_cycle <= CENTRE_LAST);
  assign centre_band = frame_load ? 4'd0 : 4'(frame_cycle + 8'd1);

  // Read the frame's mean words. Word 1 waits a cycle when an accumulation write of the last frame holds the port.
  assign mean_first_read = (frame_load & ~sum_write) | mean_deferred;
  assign mean_hold_read = (frame_cycle == 8'd4) | (frame_cycle == 8'd8);
  assign mean_read_word = (frame_cycle == 8'd8) ? 2'd3 : 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_deferred <= 1'b0;
    end else begin
      mean_deferred <= frame_load & sum_write;
    end
  end

  // Prefetch word 0 of the next frame's means from the buffer that the next pixel makes active. Only the pixel after a
  // line's last swaps, and only with the step complete, which is settled long before this cycle.
  assign prefetch_read = frame_sample_energy ? (frame_cycle == PREFETCH_LATE_DECODE) : (frame_cycle == PREFETCH_DECODE);
  assign prefetch_other = line_last & step_complete;

  // Read the next means for the sample energy pass
  assign next_mean_read = frame_sample_energy & (frame_cycle >= 8'd140) & (frame_cycle <= 8'd152) & (frame_cycle[1:0] == 2'b00);
  assign next_mean_word = 2'((frame_cycle - 8'd140) >> 2);

  // Read and write back the centred sums of a sample pixel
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

  // Divide the band sums, one band in each 16-cycle slot from cycle 16 of the step's first two frames
  assign divide_window = frame_divide & (frame_cycle >= 8'd16) & (frame_cycle <= 8'd146);
  assign divide_offset = frame_cycle - 8'd16;
  assign divide_position = divide_offset[3:0];
  assign divide_band = {broadcast_pass == STEP_DIVIDE_WAIT, divide_offset[6:4]};
  assign divide_sum_read = divide_window & ~divide_offset[7] & (divide_position == 4'd0);
  assign divide_mean_read = divide_window & ~divide_offset[7] & (divide_position == 4'd2);
  assign divide_load = divide_window & ~divide_offset[7] & (divide_position == 4'd3);
  assign divide_add = divide_window & ~divide_offset[7] & (divide_position == 4'd5);
  assign divide_iterate = divide_window & ((~divide_offset[7] & (divide_position >= 4'd6)) | ((divide_offset >= 8'd16) & (divide_position <= 4'd1)));
  assign divide_round = divide_window & (divide_offset >= 8'd16) & (divide_position == 4'd2);

  // Write the next means once the last quotient is in
  assign mean_write = (broadcast_pass == STEP_DIVIDE_WAIT) & (frame_cycle >= 8'd147) & (frame_cycle <= 8'd150);
  assign mean_write_word = 2'(frame_cycle - 8'd147);

  // Decode the fixed slots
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

  assign fixed_to_read = detect_read | sample_read | basis_read | sum_read | mean_first_read;
  assign fixed_to_hold = mean_hold_read | prefetch_read | next_mean_read | sums_read | divide_sum_read | divide_mean_read;
  assign fixed_write = sum_write | scale_write | sums_write | mean_write;

  // Address the slot of the cycle. At most one slot is active, so the order is free.
  always_comb begin
    fixed_address = '0;
    if (sample_read) begin
      fixed_address = 8'(3 * broadcast_sample) + 8'(sample_read_word);
    end
    if (detect_read) begin
      fixed_address = BASIS_BASE + {2'b00, active_buffer, detect_word};
    end
    if (basis_read) begin
      fixed_address = BASIS_BASE + {2'b00, active_buffer ^ basis_read_new, basis_read_vector, basis_read_word};
    end
    if (sum_read) begin
      fixed_address = SUM_BASE + {2'b00, update_vector, sum_read_word};
    end
    if (sum_write) begin
      fixed_address = SUM_BASE + {2'b00, update_vector, sum_write_word};
    end
    if (scale_write) begin
      fixed_address = BASIS_BASE + {2'b00, ~active_buffer, update_vector, scale_write_word};
    end
    if (mean_first_read) begin
      fixed_address = MEAN_BASE + {5'd0, frame_buffer, 2'd1};
    end
    if (mean_hold_read) begin
      fixed_address = MEAN_BASE + {5'd0, active_buffer, mean_read_word};
    end
    if (prefetch_read) begin
      fixed_address = MEAN_BASE + {5'd0, active_buffer ^ prefetch_other, 2'd0};
    end
    if (next_mean_read) begin
      fixed_address = MEAN_BASE + {5'd0, ~active_buffer, next_mean_word};
    end
    if (sums_read) begin
      fixed_address = CENTRED_SUM_BASE + {5'd0, sums_read_word};
    end
    if (sums_write) begin
      fixed_address = CENTRED_SUM_BASE + {5'd0, sums_write_word};
    end
    if (divide_sum_read) begin
      fixed_address = CENTRED_SUM_BASE + {5'd0, divide_band[3:1]};
    end
    if (divide_mean_read) begin
      fixed_address = MEAN_BASE + {5'd0, sum_buffer, divide_band[3:2]};
    end
    if (mean_write) begin
      fixed_address = MEAN_BASE + {5'd0, ~active_buffer, mean_write_word};
    end
  end

  // Load the sample a word at a time, then rotate it with every sample pass
  assign sample_load = frame_sample_energy & (frame_cycle >= 8'd8) & (frame_cycle <= 8'd10);
  assign sample_window = (pass_energy | pass_dot | pass_accumulate) & (update_cycle >= 8'd143) & (update_cycle <= 8'd158);

  // Place the update stages in the pass
  assign dot_window = pass_dot & (update_cycle >= 8'd144) & (update_cycle <= 8'd159);
  assign term_window = pass_accumulate & (update_cycle >= 8'd145) & (update_cycle <= 8'd160);
  assign prestage_window = (pass_renormalise & (update_cycle >= 8'd141) & (update_cycle <= 8'd157))
                         | (pass_stored & (update_cycle >= 8'd143) & (update_cycle <= 8'd158))
                         | (pass_scale & (update_cycle >= 8'd143) & (update_cycle <= 8'd162));
  assign operand_window = (update_cycle >= 8'd143) & (update_cycle <= 8'd158);
  assign sum_window = pass_accumulate & (update_cycle >= 8'd146) & (update_cycle <= 8'd161);
  assign round_valid = ((pass_narrow | pass_gs_sub | pass_scale) & (update_cycle >= 8'd146) & (update_cycle <= 8'd161))
                     | (pass_renormalise & (update_cycle >= 8'd141) & (update_cycle <= 8'd156));

  // A rounded value reaches the working register a cycle after the rounder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= round_valid;
    end
  end

  // Assemble the word. Fields outside their window stay 0, and the whole word is 0 while the lanes have nothing to do.
  assign busy = frame_load | (frame_cycle != CYCLE_IDLE) | (update_cycle != UPDATE_IDLE);

  always_comb begin
    decoded = '0;
    decoded.busy = 1'b1;

    // Port request
    decoded.to_read = fixed_to_read;
    decoded.to_hold = fixed_to_hold;
    decoded.write = fixed_write;
    decoded.request = fixed_to_read | fixed_to_hold | fixed_write;
    decoded.address = fixed_address;

    // Write data
    decoded.from_result = sum_write;
    decoded.from_work = scale_write | mean_write;
    decoded.from_sums = sums_write;
    decoded.work_word = scale_write ? scale_write_word : (mean_write ? mean_write_word : 2'd0);
    decoded.sums_odd = sums_write & sums_write_word[0];
    decoded.sums_restart = sums_write & sums_restarting;

    // Detection
    decoded.load = frame_load;
    decoded.centre = centre_next;
    decoded.detect = detect_next;
    decoded.centre_from_read = centre_next & (centre_band[3:2] == 2'd1);
    decoded.centre_field = centre_next ? centre_band[1:0] : 2'd0;

    // Centred sample
    decoded.sample_load = sample_load;
    decoded.sample_word = sample_load ? 2'(frame_cycle - 8'd8) : 2'd0;
    decoded.sample_rotate = sample_window;
    decoded.sample_field = sample_window ? 2'(update_cycle - 8'd143) : 2'd0;

    // Divider
    decoded.divide_load = divide_load;
    decoded.divide_add = divide_add;
    decoded.divide_iterate = divide_iterate;
    decoded.divide_round = divide_round;
    decoded.divide_band = divide_window ? divide_band[1:0] : 2'd0;

    // Update pass
    decoded.pass_energy = pass_energy;
    decoded.pass_dot = pass_dot;
    decoded.pass_narrow = pass_narrow;
    decoded.pass_renormalise = pass_renormalise;
    decoded.pass_subtract = pass_gs_sub;
    decoded.first = update_first;
    decoded.last = update_last;

    // Operands. The detection owns operand A up to cycle 143, the update from 143.
    decoded.a_from_sample = ~detect_next & operand_window & (pass_energy | pass_dot | pass_accumulate);
    decoded.a_from_prestage = ~detect_next & operand_window & (pass_gs_dot | pass_norm | pass_stored);
    decoded.a_from_scalar = ~detect_next & operand_window & (pass_gs_sub | pass_scale);
    decoded.b_from_scalar = operand_window & pass_accumulate;
    decoded.b_from_prestage = operand_window & (pass_norm | pass_scale | pass_stored);

    // Multiplier's B port in the lane cycle
    decoded.b_from_a = (frame_cycle <= 8'd15) | ((frame_cycle >= 8'd144) & (frame_cycle <= 8'd159) & pass_energy);
    decoded.b_from_read = ((frame_cycle >= 8'd16) & (frame_cycle <= DETECT_LAST))
                        | ((frame_cycle >= 8'd144) & (frame_cycle <= 8'd159) & (pass_dot | pass_gs_dot | pass_gs_sub));
    decoded.read_lane = decoded.b_from_read ? frame_cycle[1:0] : 2'd0;

    // Working register
    decoded.work_rotate = dot_window | term_window | prestage_window | round_valid_q | divide_round;

    // Accumulation and rounder
    decoded.sum_high = update_cycle[0] & (pass_accumulate | pass_narrow) & (update_cycle >= 8'd146) & (update_cycle <= 8'd161);
    decoded.sum_window = sum_window;
    decoded.round_result = round_valid_q;

    // Magnitude report
    decoded.length_clear = update_cycle == 8'd143;
    decoded.report_load = update_cycle == REPORT_CYCLE;
    decoded.report_valid = (update_cycle == REPORT_CYCLE) & (pass_accumulate | pass_narrow | pass_gs_sub);
  end

  // Register the word once here; every lane registers it again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_word <= '0;
    end else begin
      control_word <= busy ? decoded : '0;
    end
  end

  // Slot checks
  one_requester: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0({detect_read, sample_read, basis_read, sum_read, sum_write, scale_write, mean_first_read, mean_hold_read,
              prefetch_read, next_mean_read, sums_read, sums_write, divide_sum_read, divide_mean_read, mean_write})
  );

  one_operand_source: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0({decoded.a_from_sample, decoded.a_from_prestage, decoded.a_from_scalar})
    && $onehot0({decoded.b_from_scalar, decoded.b_from_prestage})
    && $onehot0({decoded.b_from_a, decoded.b_from_read})
    && $onehot0({decoded.from_result, decoded.from_work, decoded.from_sums})
  );

  // The decodes that read the broadcast find it settled. The engine may copy an idle or finished pass late in a frame
  // while its clock is stopped, which no decode tells apart.
  assign broadcast_step = (broadcast_pass != STEP_IDLE) & (broadcast_pass != STEP_DONE);

  broadcast_settled: assert property (
    @(posedge clk) disable iff (!rst_n)
    (frame_cycle >= 8'd5) && (frame_cycle <= 8'd159) && broadcast_step
    |-> $stable({broadcast_pass, broadcast_vector, broadcast_other, broadcast_sample, broadcast_first, broadcast_last})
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
    frame_load && prefetch_done |-> prefetch_swap == frame_swap
  );

endmodule
