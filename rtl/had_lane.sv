// Band lane

module had_lane
  import had_pkg::*;
  import had_control_pkg::*;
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
  input  had_control_t control_word,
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

  // Control word of the lane cycle and the broadcast registers
  had_control_t control;
  logic [5:0]   frame_samples;
  logic [15:0]  operand_scalar;
  logic [4:0]   operand_shift;

  // Pass of the running update
  logic update_first;
  logic update_last;
  logic pass_dot;
  logic pass_narrow;
  logic pass_gs_sub;
  logic pass_renormalise;

  // Assembly register
  logic [7:0][23:0] assembly;
  logic [191:0]     assembly_bits;
  logic             slice_end;

  // Centred pixel, loaded raw and centred in place during the energy pass
  logic [LANE_BANDS-1:0][CENTRED_BITS-1:0] centred;
  logic [SAMPLE_BITS-1:0]                  raw_head;
  logic [SAMPLE_BITS-1:0]                  centre_mean;
  logic signed [CENTRED_BITS-1:0]          centred_value;
  logic signed [CENTRED_BITS-1:0]          detect_operand;

  // Mean word register, the second destination of a read
  logic [47:0] mean_hold;

  // Centred band sums of the line's samples
  logic [63:0] sums_data;
  logic signed [CENTRED_BITS-1:0] sums_low_band;
  logic signed [CENTRED_BITS-1:0] sums_high_band;
  logic signed [17:0] sums_low_old;
  logic signed [17:0] sums_high_old;
  logic signed [17:0] sums_low_new;
  logic signed [17:0] sums_high_new;

  // Mean divider
  logic [5:0]  divide_remainder;
  logic [11:0] divide_quotient;
  logic signed [23:0] divide_sum_field;
  logic [17:0] divide_product;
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

  // Reset basis and means
  logic [5:0] init_word;
  logic       init_write;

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

  // Requests of the next cycle
  logic        fixed_request;
  logic        fixed_write;
  logic [7:0]  slot_address;
  logic [7:0]  next_address;
  logic [63:0] sample_data;
  logic [63:0] work_data;
  logic [63:0] init_data;
  logic [63:0] next_write_data;

  // Centred sample of the power step
  logic [LANE_BANDS-1:0][CENTRED_BITS-1:0] sample_centred;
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

  // Operands
  logic signed [15:0]             prestage_value;
  logic signed [OPERAND_BITS-1:0] operand_a;
  logic signed [OPERAND_BITS-1:0] operand_a_next;
  logic signed [OPERAND_BITS-1:0] operand_b;
  logic signed [OPERAND_BITS-1:0] operand_b_next;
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
  logic [PRODUCT_BITS-1:0]        product_total;
  logic signed [PRODUCT_BITS-1:0] product_q;

  // Accumulation of the power-step sums
  logic signed [27:0] unit_term_q;
  logic signed [31:0] sum_old;
  logic [31:0]        sum_base;
  logic [31:0]        unit_term_wide;
  logic [31:0]        sum_row;
  logic [31:0]        carry_row;
  logic [31:0]        sum_new;
  logic signed [31:0] result_q;
  logic               sum_window;
  logic               result_valid_q;
  logic signed [31:0] low_result_q;

  // Rounder
  logic signed [31:0]          round_input;
  logic [4:0]                  round_amount;
  logic signed [31:0]          round_floor;
  logic                        round_guard;
  logic                        round_sticky;
  logic                        round_up;
  logic signed [20:0]          round_clamped;
  logic signed [20:0]          round_floor_q;
  logic                        round_up_q;
  logic [21:0]                 round_base;
  logic [21:0]                 round_addend;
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

  // Register the control word and the broadcast operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      frame_samples <= '0;
      operand_scalar <= '0;
      operand_shift <= '0;
    end else begin
      control <= control_word;
      frame_samples <= broadcast_samples;
      operand_scalar <= broadcast_scalar;
      operand_shift <= broadcast_shift;
    end
  end

  // Take the update pass from the word
  assign update_first = control.first;
  assign update_last = control.last;
  assign pass_dot = control.pass_dot;
  assign pass_narrow = control.pass_narrow;
  assign pass_gs_sub = control.pass_subtract;
  assign pass_renormalise = control.pass_renormalise;

  // Write each beat into its own slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (beat_valid_q && beat_position_q == 3'(i)) begin
        assembly[i] <= beat_data_q;
      end
    end
  end

  assign assembly_bits = assembly;

  // Note the end of the lane's slice
  assign slice_end = beat_valid_q & (beat_position_q == 3'd7);

  // Centre the band at the head by its mean. Word 0 of the means was prefetched, word 1 is in the read register and
  // words 2 and 3 follow word 0 into the mean register.
  assign raw_head = control.load ? assembly_bits[11:0] : centred[0][SAMPLE_BITS-1:0];
  assign centre_mean = control.centre_from_read ? mean_field(packed_fields(read_q), control.centre_field)
                                                : mean_field(mean_hold, control.centre_field);
  assign centred_value = signed'({1'b0, raw_head}) - signed'({1'b0, centre_mean});
  assign detect_operand = control.centre ? centred_value : signed'(centred[0]);

  // The pixel is loaded one band ahead, since the load cycle centres band 0 straight from the assembly register. Each
  // centred band replaces its raw value at the tail, and the register then rotates freely through the projections.
  always_ff @(posedge clk) begin
    if (control.load) begin
      for (int b = 0; b < LANE_BANDS - 1; b++) begin
        centred[b] <= CENTRED_BITS'(assembly_bits[12*(b+1) +: 12]);
      end
      centred[LANE_BANDS-1] <= centred_value;
    end else if (control.detect) begin
      centred <= {detect_operand, centred[LANE_BANDS-1:1]};
    end
  end

  // Add the centred sample pixel into the line's sums, two bands a word. Each word lands when its bands sit at fixed
  // places of the rotating register.
  assign sums_low_band = control.sums_odd ? signed'(centred[3]) : signed'(centred[1]);
  assign sums_high_band = control.sums_odd ? signed'(centred[4]) : signed'(centred[2]);
  assign sums_low_old = control.sums_restart ? 18'sd0 : signed'(mean_hold[17:0]);
  assign sums_high_old = control.sums_restart ? 18'sd0 : signed'(mean_hold[41:24]);
  assign sums_low_new = sums_low_old + 18'(sums_low_band);
  assign sums_high_new = sums_high_old + 18'(sums_high_band);
  assign sums_data = spread_fields({24'(sums_high_new), 24'(sums_low_new)});

  // Divide the line's band sums by the sample count. A slot restores a centred sum with the mean that it was centred by
  // and divides it, and its quotient enters the working register, which no pass uses in these frames.
  assign divide_sum_field = control.divide_band[0] ? signed'(mean_hold[47:24]) : signed'(mean_hold[23:0]);
  assign divide_product = 18'(frame_samples) * 18'(mean_field(mean_hold, control.divide_band));
  assign divide_trial = {divide_remainder[4:0], divide_quotient[11]};
  assign divide_fits = divide_trial >= frame_samples;
  assign divide_twice = {divide_remainder, 1'b0};
  assign divide_up = (divide_twice > 7'(frame_samples)) | ((divide_twice == 7'(frame_samples)) & divide_quotient[0]);

  // The remainder and quotient registers first hold the sum, whose top bit is clear once the mean is added back, then
  // the dividend's low bits leave the quotient register at the top as the quotient bits enter at the bottom.
  always_ff @(posedge clk) begin
    if (control.divide_load) begin
      {divide_remainder, divide_quotient} <= 18'(divide_sum_field);
    end else if (control.divide_add) begin
      {divide_remainder, divide_quotient} <= {divide_remainder, divide_quotient} + divide_product;
    end else if (control.divide_iterate) begin
      divide_remainder <= divide_fits ? divide_trial - frame_samples : divide_trial;
      divide_quotient <= {divide_quotient[10:0], divide_fits};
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

  // The intake's sample write takes the port in a cycle that the word and the reset sequence leave free
  assign init_write = ~init_done;
  assign fixed_request = control.request | init_write;
  assign fixed_write = control.write | init_write;
  assign sample_issue = sample_pending & ~fixed_request;

  // Address the slot of the word, the reset sequence's word or the sample's slot word
  assign slot_address = 8'(3 * sample_slot) + 8'(sample_word);

  always_comb begin
    next_address = slot_address;
    if (control.request) begin
      next_address = control.address;
    end
    if (init_write) begin
      next_address = init_word[5] ? MEAN_BASE + {6'd0, init_word[1:0]} : BASIS_BASE + {3'b000, init_word[4:0]};
    end
  end

  // Take a sample word from the assembly register, and a basis or mean word from the working register at rest, whose
  // quotients fill the low 12 bits of each entry
  always_comb begin
    case (sample_word)
      2'd0: sample_data = assembly_bits[63:0];
      2'd1: sample_data = assembly_bits[127:64];
      default: sample_data = assembly_bits[191:128];
    endcase
  end

  always_comb begin
    case (control.work_word)
      2'd0: work_data = {work[3][15:0], work[2][15:0], work[1][15:0], work[0][15:0]};
      2'd1: work_data = {work[7][15:0], work[6][15:0], work[5][15:0], work[4][15:0]};
      2'd2: work_data = {work[11][15:0], work[10][15:0], work[9][15:0], work[8][15:0]};
      default: work_data = {work[15][15:0], work[14][15:0], work[13][15:0], work[12][15:0]};
    endcase
  end

  assign init_data = (init_word == RESET_WORD) ? 64'(RESET_BASIS_ENTRY) : 64'd0;

  // The writers are merged without priority, since at most one fixed slot is active and the intake writes only in a
  // cycle without one.
  assign next_write_data = ({64{~fixed_write}} & sample_data) | ({64{control.from_result}} & {result_q, low_result_q})
                         | ({64{control.from_work}} & work_data) | ({64{control.from_sums}} & sums_data)
                         | ({64{init_write}} & init_data);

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
      ram_to_read <= control.to_read;
      ram_to_hold <= control.to_hold;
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
  assign sample_value = signed'({1'b0, sample_centred[0][SAMPLE_BITS-1:0]}) - signed'({1'b0, mean_field(mean_hold, control.sample_field)});
  assign sample_operand = control.pass_energy ? sample_value : signed'(sample_centred[0]);

  always_ff @(posedge clk) begin
    if (control.sample_load) begin
      for (int b = 0; b < LANE_BANDS; b++) begin
        for (int i = 0; i < SAMPLE_BITS; i++) begin
          if (control.sample_word == 2'((12 * b + i) / 64)) begin
            sample_centred[b][i] <= read_q[(12 * b + i) % 64];
          end
        end
        sample_centred[b][SAMPLE_BITS] <= 1'b0;
      end
    end else if (control.sample_rotate) begin
      sample_centred <= {sample_operand, sample_centred[LANE_BANDS-1:1]};
    end
  end

  // Shift the working head left for the unit term and the upward renormalisation
  assign work_head = work[0];
  assign shift_amount = operand_shift[4] ? 4'd0 : operand_shift[3:0];
  assign work_shifted = 28'(work_head) <<< shift_amount;

  // Every new entry enters at the tail as the old one leaves the head. A pass whose results arrive d cycles after their
  // entries were read rotates 16 + d times, so each result takes the place of the entry d bands on and the vector ends
  // at rest: one extra rotation for the renormalisation, four for the scale.
  assign work_rotate = control.work_rotate;

  always_comb begin
    work_tail = work_head;
    if (pass_dot) begin
      work_tail = WORK_BITS'(read_entry);
    end
    if (control.round_result) begin
      work_tail = round_entry;
    end
    if (control.divide_round) begin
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

  // Form the operands, the centred band in the detection and the update operands after it. The word selects at most
  // one source of each.
  assign operand_a_next = ({OPERAND_BITS{control.detect}} & OPERAND_BITS'(detect_operand))
                        | ({OPERAND_BITS{control.a_from_sample}} & OPERAND_BITS'(sample_operand))
                        | ({OPERAND_BITS{control.a_from_prestage}} & prestage_value)
                        | ({OPERAND_BITS{control.a_from_scalar}} & operand_scalar);
  assign operand_b_next = ({OPERAND_BITS{control.b_from_scalar}} & operand_scalar)
                        | ({OPERAND_BITS{control.b_from_prestage}} & prestage_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
    end
  end

  // Pick the entry of the cycle from the read register
  always_comb begin
    case (control.read_lane)
      2'd0: read_entry = read_q[15:0];
      2'd1: read_entry = read_q[31:16];
      2'd2: read_entry = read_q[47:32];
      default: read_entry = read_q[63:48];
    endcase
  end

  // Take the B operand from the A register, the read entry or its own register
  assign multiplier_b = control.b_from_a ? operand_a : (control.b_from_read ? read_entry : operand_b);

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
  had_prefix_adder #(
    .WIDTH(PRODUCT_BITS)
  ) u_product_adder (
    .a(product_sum_q),
    .b(product_carry_q),
    .carry_in(1'b0),
    .sum(product_total),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    product_q <= signed'(product_total);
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
  assign sum_old = control.sum_high ? signed'(read_q[63:32]) : signed'(read_q[31:0]);

  // Reduce the old sum, the product and the unit term to two rows, taking the half and the first sample's zero from
  // the registered control word
  assign sum_base = ({32{control.sum_high & ~update_first}} & read_q[63:32])
                  | ({32{~control.sum_high & ~update_first}} & read_q[31:0]);
  assign unit_term_wide = 32'(unit_term_q);
  assign sum_row = sum_base ^ product_q ^ unit_term_wide;
  assign carry_row = ((sum_base & product_q) | (sum_base & unit_term_wide) | (product_q & unit_term_wide)) << 1;

  // Add the two rows
  had_prefix_adder #(
    .WIDTH(32)
  ) u_sum_adder (
    .a(sum_row),
    .b(carry_row),
    .carry_in(1'b0),
    .sum(sum_new),
    .carry_out()
  );

  // Round a sum, a subtraction term, a scaled entry or a working entry on its way down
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

  always_ff @(posedge clk) begin
    round_floor_q <= round_clamped;
    round_up_q <= round_up;
  end

  // Subtract from the working head, or take the rounded value. The difference adds the inverted floor and the inverted
  // round-up bit, since -f - u = ~f + ~u for a single bit u.
  assign round_base = pass_gs_sub ? 22'(work_head) : 22'd0;
  assign round_addend = 22'(round_floor_q) ^ {22{pass_gs_sub}};

  had_prefix_adder #(
    .WIDTH(22)
  ) u_round_adder (
    .a(round_base),
    .b(round_addend),
    .carry_in(round_up_q ^ pass_gs_sub),
    .sum(round_sum),
    .carry_out()
  );

  assign round_entry = pass_gs_sub ? saturate_work(round_sum) : WORK_BITS'(saturate16(round_sum));

  // Hold the newest result for the port and the report
  assign sum_window = control.sum_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= sum_window | control.round_result;
    end
  end

  always_ff @(posedge clk) begin
    result_q <= sum_window ? signed'(sum_new) : 32'(round_entry);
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
      if (control.length_clear) begin
        length_max <= '0;
      end else if (length_q > length_max) begin
        length_max <= length_q;
      end
      report_valid <= control.report_valid;
      if (control.report_load) begin
        report_length <= length_max;
      end
    end
  end

  // Run the clock while anything can still change. The incoming word is busy a cycle before the registered one, so the
  // lane takes the first word of a frame and the idle word after its last.
  assign clock_enable = ~init_done | own_beat | beat_valid_q | control_word.busy | control.busy | sample_pending | ram_enable | read_load | hold_load | report_valid;

  // Port checks
  init_alone: assert property (
    @(posedge clk) disable iff (!rst_n)
    init_write |-> !control.request
  );

  sample_written_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_valid_q && sample_pending && !slice_complete && !(sample_issue && sample_word == 2'd2) |-> !sample_pixel_ended
  );

endmodule
