// Colonsay-HAD top

module colonsay_had
  import had_pkg::*;
  import had_control_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  output logic        s_pix_tready,
  output logic [31:0] m_score_tdata,
  output logic        m_score_tvalid,
  output logic        m_score_tlast,
  output logic        m_score_tuser,
  input  logic        m_score_tready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic status_rst_n;

  // Shadow registers and status
  logic        shadow_valid;
  logic [10:0] shadow_line_length;
  logic [3:0]  shadow_rank;
  logic [7:0]  shadow_threshold;
  logic [30:0] shadow_floor;
  logic [3:0]  status_event;

  // Beat distribution
  logic        beat_valid;
  logic [5:0]  beat_index;
  logic [23:0] beat_data;
  logic        beat_sample;
  logic [4:0]  beat_slot;

  // Accepted pixel
  logic        pix_done;
  logic [9:0]  pix_index;
  logic        pix_line_start;
  logic        pix_line_last;
  logic        pix_image_start;
  logic        pix_prev_complete;
  logic        pix_sample;
  logic [4:0]  pix_slot;
  logic [5:0]  pix_samples;
  logic [3:0]  pix_rank;
  logic [7:0]  pix_threshold;
  logic [30:0] pix_floor;

  // Frame
  logic             core_ready;
  logic             score_room;
  logic             frame_load;
  logic             tree_frame_start;
  logic             frame_start;
  logic [3:0]       frame_rank;
  logic [7:0]       frame_threshold;
  logic [30:0]      frame_floor;
  logic             frame_sample;
  logic             frame_first_sample;
  logic             frame_line_start;
  logic             frame_prev_complete;
  logic             frame_image_start;
  logic             frame_line_last;
  logic             frame_swap;
  logic             frame_estimated;
  logic             frame_step_start;
  logic [5:0]       frame_step_samples;

  // Lane memory control word
  had_control_t control_word;

  // Lanes
  logic [LANES-1:0]              lane_clock_enable;
  logic [LANES-1:0]              lane_clock;
  logic [LANES*PRODUCT_BITS-1:0] lane_product;
  logic [LANES-1:0]              lane_report_valid;
  logic [LANES*LENGTH_BITS-1:0]  lane_report_length;
  logic [LANES-1:0]              lane_init_done;

  // Broadcast
  logic [3:0]          decoder_pass;
  logic [2:0]          decoder_vector;
  logic [2:0]          decoder_other;
  logic [4:0]          decoder_sample;
  logic                decoder_first;
  logic                decoder_last;
  logic [LANES*6-1:0]  lane_samples;
  logic [LANES*16-1:0] lane_scalar;
  logic [LANES*5-1:0]  lane_shift;

  // Tree
  logic                            tree_valid;
  logic [3:0]                      tree_pass;
  logic signed [PASS_SUM_BITS-1:0] tree_sum;

  // Update engine
  logic                          engine_clock_enable;
  logic                          engine_clock;
  logic                          step_complete;
  logic [8*SCALE_BITS-1:0]       next_scale_y;
  logic [8*SCALE_EXP_BITS-1:0]   next_scale_h;
  logic                          rsqrt_start;
  logic [37:0]                   rsqrt_x;
  logic                          rsqrt_busy;
  logic                          rsqrt_done;
  logic [23:0]                   rsqrt_y;
  logic signed [4:0]             rsqrt_h;

  // Score
  logic        score_valid;
  logic [31:0] score_data;
  logic        score_tuser;
  logic        score_tlast;

  // Scan chains are stitched in the layout, so the outputs stay low until then.
  assign scan_out = 8'd0;

  // Reset synchronizers
  had_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  had_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // The register reset, released on clk_core, for the STATUS events on their
  // way from the core, so that a core reset does not cut them short
  had_reset_sync u_status_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(status_rst_n)
  );

  // Register file and crossing
  had_config u_config (
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .status_rst_n(status_rst_n),
    .shadow_valid(shadow_valid),
    .shadow_line_length(shadow_line_length),
    .shadow_rank(shadow_rank),
    .shadow_threshold(shadow_threshold),
    .shadow_floor(shadow_floor),
    .status_event(status_event)
  );

  // Pixel intake
  had_intake u_intake (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tready(s_pix_tready),
    .shadow_valid(shadow_valid),
    .shadow_line_length(shadow_line_length),
    .shadow_rank(shadow_rank),
    .shadow_threshold(shadow_threshold),
    .shadow_floor(shadow_floor),
    .core_ready(core_ready),
    .score_room(score_room),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .beat_sample(beat_sample),
    .beat_slot(beat_slot),
    .pix_done(pix_done),
    .pix_index(pix_index),
    .pix_line_start(pix_line_start),
    .pix_line_last(pix_line_last),
    .pix_image_start(pix_image_start),
    .pix_prev_complete(pix_prev_complete),
    .pix_sample(pix_sample),
    .pix_slot(pix_slot),
    .pix_samples(pix_samples),
    .pix_rank(pix_rank),
    .pix_threshold(pix_threshold),
    .pix_floor(pix_floor),
    .status_event(status_event)
  );

  // Frame control
  had_frame_control u_frame_control (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pix_done(pix_done),
    .pix_index(pix_index),
    .pix_line_start(pix_line_start),
    .pix_line_last(pix_line_last),
    .pix_image_start(pix_image_start),
    .pix_prev_complete(pix_prev_complete),
    .pix_sample(pix_sample),
    .pix_slot(pix_slot),
    .pix_samples(pix_samples),
    .pix_rank(pix_rank),
    .pix_threshold(pix_threshold),
    .pix_floor(pix_floor),
    .step_complete(step_complete),
    .lane_init_done(lane_init_done),
    .core_ready(core_ready),
    .frame_load(frame_load),
    .tree_frame_start(tree_frame_start),
    .frame_start(frame_start),
    .frame_rank(frame_rank),
    .frame_threshold(frame_threshold),
    .frame_floor(frame_floor),
    .frame_sample(frame_sample),
    .frame_first_sample(frame_first_sample),
    .frame_line_start(frame_line_start),
    .frame_prev_complete(frame_prev_complete),
    .frame_image_start(frame_image_start),
    .frame_line_last(frame_line_last),
    .frame_swap(frame_swap),
    .frame_estimated(frame_estimated),
    .frame_step_start(frame_step_start),
    .frame_step_samples(frame_step_samples)
  );

  // Lane memory control, decoded once for every lane from the first copy of the broadcast
  had_slot_decoder u_slot_decoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .frame_load(frame_load),
    .frame_swap(frame_swap),
    .frame_line_last(frame_line_last),
    .frame_sample(frame_sample),
    .frame_first_sample(frame_first_sample),
    .step_complete(step_complete),
    .broadcast_pass(decoder_pass),
    .broadcast_vector(decoder_vector),
    .broadcast_other(decoder_other),
    .broadcast_sample(decoder_sample),
    .broadcast_first(decoder_first),
    .broadcast_last(decoder_last),
    .control_word(control_word)
  );

  // Band lanes, each on its own gated clock
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    had_clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(lane_clock_enable[lane]),
      .test_mode(test_mode),
      .gated_clk(lane_clock[lane])
    );

    had_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(lane_clock[lane]),
      .rst_n(core_rst_n),
      .clock_enable(lane_clock_enable[lane]),
      .beat_valid(beat_valid),
      .beat_index(beat_index),
      .beat_data(beat_data),
      .beat_sample(beat_sample),
      .beat_slot(beat_slot),
      .control_word(control_word),
      .broadcast_samples(lane_samples[6*lane +: 6]),
      .broadcast_scalar(lane_scalar[16*lane +: 16]),
      .broadcast_shift(lane_shift[5*lane +: 5]),
      .product(lane_product[PRODUCT_BITS*lane +: PRODUCT_BITS]),
      .report_valid(lane_report_valid[lane]),
      .report_length(lane_report_length[LENGTH_BITS*lane +: LENGTH_BITS]),
      .init_done(lane_init_done[lane])
    );
  end

  // Reduction tree
  had_reduction_tree u_tree (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .frame_start(tree_frame_start),
    .lane_product(lane_product),
    .tree_valid(tree_valid),
    .tree_pass(tree_pass),
    .tree_sum(tree_sum)
  );

  // Update engine and its reciprocal square root, on their own gated clock
  had_clock_gate u_engine_clock_gate (
    .clk(clk_core),
    .enable(engine_clock_enable),
    .test_mode(test_mode),
    .gated_clk(engine_clock)
  );

  had_update_engine u_update_engine (
    .clk(engine_clock),
    .rst_n(core_rst_n),
    .clock_enable(engine_clock_enable),
    .frame_start(frame_start),
    .frame_step_start(frame_step_start),
    .frame_line_start(frame_line_start),
    .frame_swap(frame_swap),
    .frame_step_samples(frame_step_samples),
    .tree_valid(tree_valid),
    .tree_pass(tree_pass),
    .tree_sum(tree_sum),
    .report_valid(lane_report_valid),
    .report_length(lane_report_length),
    .rsqrt_start(rsqrt_start),
    .rsqrt_x(rsqrt_x),
    .rsqrt_busy(rsqrt_busy),
    .rsqrt_done(rsqrt_done),
    .rsqrt_y(rsqrt_y),
    .rsqrt_h(rsqrt_h),
    .step_complete(step_complete),
    .next_scale_y(next_scale_y),
    .next_scale_h(next_scale_h),
    .decoder_pass(decoder_pass),
    .decoder_vector(decoder_vector),
    .decoder_other(decoder_other),
    .decoder_sample(decoder_sample),
    .decoder_first(decoder_first),
    .decoder_last(decoder_last),
    .lane_samples(lane_samples),
    .lane_scalar(lane_scalar),
    .lane_shift(lane_shift)
  );

  had_rsqrt u_rsqrt (
    .clk(engine_clock),
    .rst_n(core_rst_n),
    .start(rsqrt_start),
    .x(rsqrt_x),
    .busy(rsqrt_busy),
    .done(rsqrt_done),
    .y(rsqrt_y),
    .h(rsqrt_h)
  );

  // Score unit
  had_score u_score (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .frame_start(frame_start),
    .frame_rank(frame_rank),
    .frame_threshold(frame_threshold),
    .frame_floor(frame_floor),
    .frame_sample(frame_sample),
    .frame_line_start(frame_line_start),
    .frame_prev_complete(frame_prev_complete),
    .frame_image_start(frame_image_start),
    .frame_line_last(frame_line_last),
    .frame_swap(frame_swap),
    .frame_estimated(frame_estimated),
    .tree_valid(tree_valid),
    .tree_pass(tree_pass),
    .tree_sum(tree_sum[DETECT_SUM_BITS-1:0]),
    .next_scale_y(next_scale_y),
    .next_scale_h(next_scale_h),
    .score_valid(score_valid),
    .score_data(score_data),
    .score_tuser(score_tuser),
    .score_tlast(score_tlast)
  );

  // Score FIFO and port
  had_output u_output (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pix_done(pix_done),
    .score_valid(score_valid),
    .score_data(score_data),
    .score_tuser(score_tuser),
    .score_tlast(score_tlast),
    .score_room(score_room),
    .m_score_tdata(m_score_tdata),
    .m_score_tvalid(m_score_tvalid),
    .m_score_tlast(m_score_tlast),
    .m_score_tuser(m_score_tuser),
    .m_score_tready(m_score_tready)
  );

endmodule
