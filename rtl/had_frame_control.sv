// Frame control

module had_frame_control
  import had_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pix_done,
  input  logic [9:0]       pix_index,
  input  logic             pix_line_start,
  input  logic             pix_line_last,
  input  logic             pix_image_start,
  input  logic             pix_prev_complete,
  input  logic             pix_sample,
  input  logic [4:0]       pix_slot,
  input  logic [5:0]       pix_samples,
  input  logic [3:0]       pix_rank,
  input  logic [7:0]       pix_threshold,
  input  logic [30:0]      pix_floor,
  input  logic             step_complete,
  input  logic [LANES-1:0] lane_init_done,
  output logic             core_ready,
  output logic             frame_load,
  output logic             tree_frame_start,
  output logic             frame_start,
  output logic [3:0]       frame_rank,
  output logic [7:0]       frame_threshold,
  output logic [30:0]      frame_floor,
  output logic             frame_sample,
  output logic             frame_first_sample,
  output logic             frame_line_start,
  output logic             frame_prev_complete,
  output logic             frame_image_start,
  output logic             frame_line_last,
  output logic             frame_swap,
  output logic             frame_estimated,
  output logic             frame_step_start,
  output logic [5:0]       frame_step_samples
);

  localparam int SWAP_COUNT_BITS = $clog2(ESTIMATES_BEFORE_FLAGS + 1);

  // Decision at the first pixel of a line
  logic swap;
  logic step_start;

  // State across lines
  logic [SWAP_COUNT_BITS-1:0] swaps;
  logic [SWAP_COUNT_BITS-1:0] swaps_next;
  logic [5:0]                 line_samples;

  // Frame start delay, one stage per cycle from T+2 to T+5
  logic load_pulse;
  logic start_t3;
  logic start_t4;

  // Per-unit copies, kept apart so that each drives one destination
  (* keep = "true" *) logic             tree_start_copy;
  (* keep = "true" *) logic             frame_start_copy;

  // Swap only a complete step, and only when the previous line ended complete, since a discarded line has already abandoned the step.
  assign swap = pix_line_start & pix_prev_complete & step_complete;
  assign step_start = pix_line_start & pix_prev_complete;

  // Hold the pixel's attributes until its frame has started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_rank <= '0;
      frame_threshold <= '0;
      frame_floor <= '0;
      frame_sample <= 1'b0;
      frame_first_sample <= 1'b0;
      frame_line_start <= 1'b0;
      frame_prev_complete <= 1'b0;
      frame_image_start <= 1'b0;
      frame_line_last <= 1'b0;
      frame_swap <= 1'b0;
      frame_estimated <= 1'b0;
      frame_step_start <= 1'b0;
      frame_step_samples <= '0;
    end else if (pix_done) begin
      frame_rank <= pix_rank;
      frame_threshold <= pix_threshold;
      frame_floor <= pix_floor;
      frame_sample <= pix_sample;
      frame_first_sample <= pix_sample & (pix_slot == 5'd0);
      frame_line_start <= pix_line_start;
      frame_prev_complete <= pix_prev_complete;
      frame_image_start <= pix_image_start;
      frame_line_last <= pix_line_last;
      frame_swap <= swap;
      frame_estimated <= 32'(swaps_next) >= ESTIMATES_BEFORE_FLAGS;
      frame_step_start <= step_start;
      if (pix_line_start) begin
        frame_step_samples <= line_samples;
      end
    end
  end

  // Count the swaps since the core reset, up to the number that lets a line's reference flag
  assign swaps_next = (swap && 32'(swaps) < ESTIMATES_BEFORE_FLAGS) ? swaps + 1'b1 : swaps;

  // Track the swaps and the sample count of the line in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swaps <= '0;
      line_samples <= '0;
    end else if (pix_done) begin
      swaps <= swaps_next;
      if (pix_line_start) begin
        line_samples <= pix_samples;
      end
    end
  end

  // Delay the frame start to lane frame cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pulse <= 1'b0;
      start_t3 <= 1'b0;
      start_t4 <= 1'b0;
      tree_start_copy <= 1'b0;
      frame_start_copy <= 1'b0;
    end else begin
      load_pulse <= pix_done;
      start_t3 <= load_pulse;
      start_t4 <= start_t3;
      tree_start_copy <= start_t4;
      frame_start_copy <= start_t4;
    end
  end

  // The slot decoder takes the load two cycles before the lanes' load cycle
  assign frame_load = load_pulse;
  assign tree_frame_start = tree_start_copy;
  assign frame_start = frame_start_copy;

  // Open the core once every lane holds the reset basis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &lane_init_done;
    end
  end

  // A line starts exactly at pixel 0
  line_start_at_pixel_zero: assert property (
    @(posedge clk) disable iff (!rst_n)
    pix_done |-> pix_line_start == (pix_index == 10'd0)
  );

  // Sample j is pixel 32j + 31, whose slot the lanes write
  sample_slot_of_index: assert property (
    @(posedge clk) disable iff (!rst_n)
    pix_done && pix_sample |-> pix_slot == pix_index[9:5] && pix_index[4:0] == 5'd31
  );

endmodule
