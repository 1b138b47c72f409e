// Score unit

module had_score (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                frame_start,
  input  logic [3:0]          frame_rank,
  input  logic [7:0]          frame_threshold,
  input  logic [30:0]         frame_floor,
  input  logic                frame_sample,
  input  logic                frame_line_start,
  input  logic                frame_prev_complete,
  input  logic                frame_image_start,
  input  logic                frame_line_last,
  input  logic                frame_swap,
  input  logic                frame_estimated,
  input  logic                tree_valid,
  input  logic [3:0]          tree_pass,
  input  logic signed [35:0]  tree_sum,
  input  logic [8*24-1:0]     next_scale_y,
  input  logic [8*5-1:0]      next_scale_h,
  output logic                score_valid,
  output logic [31:0]         score_data,
  output logic                score_tuser,
  output logic                score_tlast
);

  localparam int RANKS = 8;
  localparam int SCORE_BITS = 31;
  localparam int SCALE_WORD_BITS = had_pkg::SCALE_BITS + had_pkg::SCALE_EXP_BITS;
  localparam int DIGIT_BITS = 6;

  // steps after a projection's tree_valid
  localparam logic [3:0] STEP_PRODUCT = 4'd1;
  localparam logic [3:0] STEP_ROUND = 4'd5;
  localparam logic [3:0] STEP_SQUARE = 4'd6;
  localparam logic [3:0] STEP_STORE = 4'd10;
  localparam logic [3:0] STEP_SCORE = 4'd11;

  // steps after the energy's tree_valid
  localparam logic [3:0] SETUP_RING_LAST = 4'd8;
  localparam logic [3:0] SETUP_LIMIT_LOW = 4'd9;
  localparam logic [3:0] SETUP_LIMIT_HIGH = 4'd10;

  // frame attributes
  logic [3:0] rank;
  logic [7:0] threshold;
  logic [30:0] flag_floor;
  logic       sample;
  logic       line_start;
  logic       prev_complete;
  logic       image_start;
  logic       line_last;
  logic       swap;
  logic       reference_valid;
  logic       line_estimated;

  // sequence
  logic       energy_valid;
  logic       projection_valid;
  logic [3:0] step;
  logic [3:0] setup;
  logic [2:0] projection;
  logic       product_cycle;
  logic       square_cycle;
  logic       ring_cycle;
  logic       limit_cycle;
  logic       first;

  // norm scales
  logic [RANKS*SCALE_WORD_BITS-1:0] scales;
  logic [SCALE_WORD_BITS-1:0]       scales_tail;
  logic                        scale_wanted;
  logic [23:0]                 scale_y;
  logic [4:0]                  scale_h;

  // multiplier
  logic signed [35:0] operand;
  logic [5:0]         digit;
  logic signed [42:0] partial;
  logic signed [48:0] base;
  logic signed [48:0] sum;
  logic signed [42:0] accumulator;
  logic [23:0]        low;

  // q rounding
  logic [59:0]        product;
  logic               negative;
  logic signed [48:0] aligned;
  logic [4:0]         shift;
  logic [24:0]        shifted;
  logic [30:0]        below;
  logic               sticky;
  logic               overflow;
  logic [23:0]        floor_bits;
  logic               half;
  logic               q_up;
  logic [24:0]        q_rounded;
  logic               q_limit;
  logic [23:0]        q_magnitude;

  // residual, score and threshold
  logic signed [48:0]    complement;
  logic                  exhausted;
  logic [46:0]           residual;
  logic [SCORE_BITS-1:0] score_now;
  logic [SCORE_BITS-1:0] compared;
  logic                  above;
  logic                  above_floor;
  logic                  flag_now;

  // maxima and reference rings
  logic [RANKS*SCORE_BITS-1:0] maxima;
  logic [RANKS*SCORE_BITS-1:0] reference;
  logic [2:0]                  phase;
  logic [SCORE_BITS-1:0]       maxima_head;
  logic [SCORE_BITS-1:0]       reference_head;
  logic [SCORE_BITS-1:0]       maxima_tail;
  logic [SCORE_BITS-1:0]       reference_tail;
  logic                        maxima_pending;
  logic [2:0]                  maxima_entry;
  logic                        maxima_update;

  // Latch the frame attributes
  // The next frame_start comes in cycle 160 of this frame at the earliest, after the last read of these.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank <= 4'd0;
      threshold <= 8'd0;
      flag_floor <= '0;
      sample <= 1'b0;
      line_start <= 1'b0;
      prev_complete <= 1'b0;
      image_start <= 1'b0;
      line_last <= 1'b0;
      swap <= 1'b0;
    end else if (frame_start) begin
      rank <= frame_rank;
      threshold <= frame_threshold;
      flag_floor <= frame_floor;
      sample <= frame_sample;
      line_start <= frame_line_start;
      prev_complete <= frame_prev_complete;
      image_start <= frame_image_start;
      line_last <= frame_line_last;
      swap <= frame_swap;
    end
  end

  // Mark the reference valid at a line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      line_estimated <= 1'b0;
    end else if (frame_start && frame_line_start) begin
      if (frame_prev_complete) begin
        reference_valid <= line_estimated;
      end
      line_estimated <= frame_estimated;
    end
  end

  // Count the steps of each projection and of the frame setup
  // The energy pass points the projection index at entry 7, so that the scale of entry 0 is taken next.
  assign energy_valid = tree_valid && tree_pass == 4'd0;
  assign projection_valid = tree_valid && tree_pass != 4'd0 && tree_pass <= 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      setup <= 4'd0;
      projection <= 3'd0;
    end else begin
      if (projection_valid) begin
        step <= STEP_PRODUCT;
        projection <= 3'(tree_pass - 4'd1);
      end else if (step == STEP_SCORE) begin
        step <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
      if (energy_valid) begin
        setup <= 4'd1;
        projection <= 3'd7;
      end else if (setup == SETUP_LIMIT_HIGH) begin
        setup <= 4'd0;
      end else if (setup != 4'd0) begin
        setup <= setup + 4'd1;
      end
    end
  end

  assign product_cycle = step >= STEP_PRODUCT && step < STEP_ROUND;
  assign square_cycle = step >= STEP_SQUARE && step < STEP_STORE;
  assign ring_cycle = setup != 4'd0 && setup <= SETUP_RING_LAST;
  assign limit_cycle = setup == SETUP_LIMIT_LOW || setup == SETUP_LIMIT_HIGH;
  assign first = step == STEP_PRODUCT || step == STEP_SQUARE || setup == SETUP_LIMIT_LOW;

  // Rotate the norm scales and load new ones after a swap
  // The load reads next_scale_y and next_scale_h during the ring pass after the energy pass. The update engine
  // holds them still until its next step's stored-vector norms, many frames later.
  assign scales_tail = ring_cycle && swap ? {next_scale_h[5*phase +: 5], next_scale_y[24*phase +: 24]} : scales[SCALE_WORD_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scales <= {RANKS{had_pkg::RESET_SCALE_H, had_pkg::RESET_SCALE_Y}};
    end else begin
      scales <= {scales_tail, scales[RANKS*SCALE_WORD_BITS-1:SCALE_WORD_BITS]};
    end
  end

  // Take the next projection's scale as it passes the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_wanted <= 1'b0;
    end else if (setup == SETUP_RING_LAST || (step == STEP_SQUARE && projection != 3'd7)) begin
      scale_wanted <= 1'b1;
    end else if (phase == projection + 3'd1) begin
      scale_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_wanted && phase == projection + 3'd1) begin
      scale_y <= scales[23:0];
      scale_h <= scales[28:24];
    end
  end

  // Pick the multiplier digit
  always_comb begin
    digit = '0;
    if (product_cycle) begin
      digit = scale_y[DIGIT_BITS*2'(step - STEP_PRODUCT) +: DIGIT_BITS];
    end else if (square_cycle) begin
      digit = operand[DIGIT_BITS*2'(step - STEP_SQUARE) +: DIGIT_BITS];
    end else if (setup == SETUP_LIMIT_LOW) begin
      digit = threshold[5:0];
    end else if (setup == SETUP_LIMIT_HIGH) begin
      digit = {4'd0, threshold[7:6]};
    end
  end

  // Multiply by one digit and accumulate, lowest digit first
  // The operands are widened by hand, since the simulator's optimiser got the implicit signed widening wrong.
  assign partial = $signed({{7{operand[35]}}, operand}) * $signed({37'd0, digit});

  always_comb begin
    if (first) begin
      base = square_cycle ? complement : '0;
    end else begin
      base = 49'(accumulator);
    end
  end

  assign sum = base + 49'(partial);

  always_ff @(posedge clk) begin
    accumulator <= 43'(sum >>> DIGIT_BITS);
    low <= {sum[DIGIT_BITS-1:0], low[23:DIGIT_BITS]};
  end

  // Round |p y| half to even at 2^(27-h)
  // The shift is at least 12, so bits 10 to 0 only reach the sticky bit. A negative product is rounded
  // in its ones' complement, where a tie shows as all ones below the half bit.
  assign product = {accumulator[35:0], low};
  assign negative = product[59];
  assign aligned = product[59:11];
  assign shift = {scale_h[4], ~scale_h[3:0]};
  assign shifted = 25'(aligned >>> shift);
  assign below = ~({31{1'b1}} << shift);
  assign sticky = (|product[10:0]) || (|(aligned[30:0] & below[30:0]));
  assign overflow = |((aligned[48:25] ^ {24{negative}}) & ~below[23:0]);
  assign floor_bits = shifted[24:1] ^ {24{negative}};
  assign half = shifted[0] ^ negative;
  assign q_up = negative ? half || (!sticky && floor_bits[0]) : half && (sticky || floor_bits[0]);
  assign q_rounded = {1'b0, floor_bits} + 25'(q_up);
  assign q_limit = overflow || q_rounded[24];

  // Saturate |q| to 2^24 - 1
  // This stands in for -2^24 as well, since either square drives any residual negative.
  assign q_magnitude = q_limit ? '1 : q_rounded[23:0];

  // Load the multiplicand
  // The limit's reference is taken as entry rank - 1 enters the reference ring's tail.
  always_ff @(posedge clk) begin
    if (projection_valid) begin
      operand <= tree_sum;
    end else if (step == STEP_ROUND) begin
      operand <= 36'(q_magnitude);
    end else if (ring_cycle && phase == 3'(rank - 4'd1)) begin
      operand <= 36'(reference_tail);
    end
  end

  // Load E * 2^16 + 2^15 and take away each square
  // The residual is held as its ones' complement, so each square is added. The bias of 2^15 turns the
  // score's rounding into a truncation. A negative residual is no longer updated.
  always_ff @(posedge clk) begin
    if (energy_valid) begin
      complement <= ~{2'b00, tree_sum[30:0], 1'b1, 15'd0};
    end else if (step == STEP_STORE && complement[48]) begin
      complement <= {accumulator[24:0], low};
    end
  end

  assign exhausted = !complement[48];
  assign residual = ~complement[46:0];

  // Truncate the residual to the score, clearing the last bit on a tie
  assign score_now = exhausted ? '0 : {residual[46:17], residual[16] && (|residual[15:0])};

  // Compare the score with the limit, or with a maximum after the score step
  // Until the rank's score replaces it, score_data holds the limit floor(M * reference / 16) in bits 30 to 0
  // and in bit 31 whether the limit reaches 2^31, out of any score's reach.
  assign compared = step == STEP_SCORE ? score_data[30:0] : maxima_head;
  assign above = score_now > compared;
  assign above_floor = score_now > flag_floor;
  assign flag_now = reference_valid && !exhausted && !score_data[31] && above && above_floor;

  // Send the score of the frame's rank after the last projection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_data <= 32'd0;
      score_tuser <= 1'b0;
      score_tlast <= 1'b0;
    end else begin
      score_valid <= step == STEP_SCORE && projection == 3'd7;
      if (setup == SETUP_LIMIT_HIGH) begin
        score_data <= {|sum[32:29], sum[28:0], low[23:22]};
      end else if (step == STEP_SCORE && 4'(projection) + 4'd1 == rank) begin
        score_data <= {flag_now, score_now};
      end
      if (step == STEP_SCORE && projection == 3'd7) begin
        score_tuser <= image_start;
        score_tlast <= line_last;
      end
    end
  end

  // Rotate the maxima and the reference every cycle
  // Entry phase sits at the head, so a write waits at most seven cycles for its entry. At a line start the
  // rings pass once round after the energy pass, when the previous frame's last maximum has been written.
  assign maxima_head = maxima[SCORE_BITS-1:0];
  assign reference_head = reference[SCORE_BITS-1:0];
  assign maxima_update = maxima_pending && phase == maxima_entry;

  always_comb begin
    if (ring_cycle && line_start) begin
      maxima_tail = '0;
    end else if (maxima_update && above) begin
      maxima_tail = score_now;
    end else begin
      maxima_tail = maxima_head;
    end
  end

  assign reference_tail = ring_cycle && line_start && prev_complete ? maxima_head : reference_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maxima <= '0;
      reference <= '0;
      phase <= 3'd0;
    end else begin
      maxima <= {maxima_tail, maxima[RANKS*SCORE_BITS-1:SCORE_BITS]};
      reference <= {reference_tail, reference[RANKS*SCORE_BITS-1:SCORE_BITS]};
      phase <= phase + 3'd1;
    end
  end

  // Queue a sample pixel's score for its entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maxima_pending <= 1'b0;
      maxima_entry <= 3'd0;
    end else if (step == STEP_SCORE) begin
      maxima_pending <= sample;
      maxima_entry <= projection;
    end else if (maxima_update) begin
      maxima_pending <= 1'b0;
    end
  end

  // Check the pass spacing, the sharing of the multiplier and the scale load
  pass_overlap: assert property (@(posedge clk) disable iff (!rst_n) tree_valid |-> step == 4'd0 && setup == 4'd0);
  multiplier_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(limit_cycle && step != 4'd0));
  maxima_overlap: assert property (@(posedge clk) disable iff (!rst_n) !(maxima_pending && (ring_cycle || step == STEP_SCORE)));
  scale_ready: assert property (@(posedge clk) disable iff (!rst_n) step == STEP_PRODUCT |-> !scale_wanted);
  scale_still: assert property (@(posedge clk) disable iff (!rst_n) ring_cycle && swap |-> $stable(next_scale_y) && $stable(next_scale_h));

endmodule
