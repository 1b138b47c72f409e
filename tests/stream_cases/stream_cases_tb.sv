// Lane slot table stream cases

`timescale 1ns / 1ps

module stream_cases_tb;

  import had_model_pkg::*;
  import had_bench_pkg::*;

  localparam int FRAME = 160;
  localparam int MAX_ERRORS = 10;
  localparam longint WATCHDOG_CYCLES = 1_000_000;

  typedef struct {
    logic [31:0] data;
    bit tuser;
    bit tlast;
    int spacing;
  } stream_beat_t;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  // Pixel stream
  logic [31:0] s_pix_tdata = 0;
  logic s_pix_tvalid = 0;
  logic s_pix_tlast = 0;
  logic s_pix_tuser = 0;
  wire s_pix_tready;

  // Score stream
  wire [31:0] m_score_tdata;
  wire m_score_tvalid;
  wire m_score_tlast;
  wire m_score_tuser;
  logic m_score_tready = 1;

  // Register port
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [3:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // Test ports
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  colonsay_had dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tready  (s_pix_tready),
    .m_score_tdata (m_score_tdata),
    .m_score_tvalid(m_score_tvalid),
    .m_score_tlast (m_score_tlast),
    .m_score_tuser (m_score_tuser),
    .m_score_tready(m_score_tready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #3.571 clk_core = !clk_core;
  always #10 clk_cfg = !clk_cfg;

  // Run options and progress
  string phase = "";
  bit fault_score = 0;
  longint core_cycle = 0;
  int errors = 0;

  // Register mirror, as acknowledged
  int line_length = 256;
  int rank = 8;
  int threshold = 8'h18;

  // Pixel driver
  had_scene scene;
  stream_beat_t beat_queue[$];
  stream_beat_t offered;
  bit offering = 0;
  longint pixels_queued = 0;
  int images_queued = 0;

  // Intake tracking
  had_model #(8) model;
  int position = 0;
  int images_started = 0;
  longint pixels_done = 0;
  longint last_pixel_cycle = 0;
  had_pass_e previous_pass = PASS_IDLE;

  // Score tracking
  longint scores_taken = 0;
  int flags = 0;

  // Case counts of the phase
  int deferrals = 0;
  int deferrals_expected = 0;
  int late_after_accumulation[int];
  int scale_in_divide = 0;
  int complete_in_last_frame = 0;
  int complete_cycle = -1;
  int prefetch_other = 0;
  logic step_complete_q = 0;

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, phase, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("stream cases: PASS");
      $finish;
      return;
    end
    $display("stream cases: FAIL, %0d errors", errors);
    $fatal(1);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("[%0d] %s: ERROR %s", core_cycle, phase, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  // Accepted beat into the model
  function automatic void take_beat();
    had_line_t record;
    void'(model.beat(offered.data, offered.tuser, offered.tlast, line_length, rank, threshold));
    if (offered.tuser) begin
      images_started++;
      position = 0;
    end
    if (position < BEATS - 1) begin
      position++;
      return;
    end
    position = 0;

    // Expect a deferred mean read where the frame starts 161 or 163 cycles after an accumulation frame
    if (pixels_done > 0 && previous_pass == PASS_SAMPLE_ACCUMULATE) begin
      int spacing;
      spacing = int'(core_cycle - last_pixel_cycle);
      if (spacing > FRAME && spacing < FRAME + 8) begin
        if (!late_after_accumulation.exists(spacing))
          late_after_accumulation[spacing] = 0;
        late_after_accumulation[spacing]++;
      end
      if (spacing == FRAME + 1 || spacing == FRAME + 3)
        deferrals_expected++;
    end
    previous_pass = model.frame_pass;
    last_pixel_cycle = core_cycle;
    pixels_done++;

    // Report each line that the model closes
    while (model.lines.size() > 0) begin
      record = model.lines.pop_front();
      if (record.step_ran)
        note($sformatf("image %0d line %0d of %0d pixels, %0s, step on %0d samples %0s after %0d of %0d frames, last pass %0s",
                       record.image, record.line, record.length, record.swapped ? "swapped" : "no swap",
                       record.step_samples, record.step_complete ? "complete" : "abandoned", record.step_frames,
                       record.step_needed, model.frame_pass.name()));
      else
        note($sformatf("image %0d line %0d of %0d pixels, %0s, no step", record.image, record.line, record.length,
                       record.swapped ? "swapped" : "no swap"));
    end
  endfunction

  // Score beat against the model
  function automatic void take_score();
    had_result_t expected;
    had_result_t got;
    got.score = m_score_tdata[30:0];
    got.flag = m_score_tdata[31];
    got.tuser = m_score_tuser;
    got.tlast = m_score_tlast;
    if ($isunknown({m_score_tdata, m_score_tuser, m_score_tlast})) begin
      error("unknown score beat");
      return;
    end
    if (!model.pop_result(expected)) begin
      error("score beat with no pixel in the model");
      return;
    end

    // Corrupt one expected score on request
    if (fault_score && scores_taken == 10)
      expected.score[0] = !expected.score[0];

    if (got != expected)
      error($sformatf("score beat %0d: expected score %0d flag %0d tuser %0d tlast %0d, got score %0d flag %0d tuser %0d tlast %0d",
                      scores_taken, expected.score, expected.flag, expected.tuser, expected.tlast, got.score, got.flag,
                      got.tuser, got.tlast));
    scores_taken++;
    flags += got.flag;
  endfunction

  // Sample the ports before the edge, then offer the next beat
  always @(posedge clk_core) begin
    bit accepted;
    core_cycle++;
    accepted = rst_core_n && offering && s_pix_tready === 1'b1;
    if (rst_core_n) begin
      if (accepted)
        take_beat();
      if (m_score_tvalid === 1'b1)
        take_score();
      else if ($isunknown(m_score_tvalid))
        error("m_score_tvalid unknown");
    end
    if (accepted)
      offering = 0;
    if (!offering && beat_queue.size() > 0)
      if (beat_queue[0].spacing == 0 || core_cycle + 1 >= last_pixel_cycle + beat_queue[0].spacing) begin
        offered = beat_queue.pop_front();
        offering = 1;
      end
    s_pix_tvalid <= offering;
    s_pix_tdata <= offering ? offered.data : 32'd0;
    s_pix_tuser <= offering && offered.tuser;
    s_pix_tlast <= offering && offered.tlast;
    if (core_cycle > WATCHDOG_CYCLES) begin
      error($sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // Count the slot table cases in the lanes' decoder between the edges. The decoder runs two cycles ahead of the lanes.
  always @(negedge clk_core) begin
    if (dut.u_slot_decoder.mean_deferred)
      deferrals++;
    if (dut.u_slot_decoder.scale_write && dut.u_slot_decoder.frame_divide
        && dut.u_slot_decoder.scale_write_word == 2'd0)
      scale_in_divide++;
    if (dut.u_slot_decoder.prefetch_read && dut.u_slot_decoder.prefetch_other)
      prefetch_other++;
    if (dut.step_complete && !step_complete_q && dut.u_slot_decoder.line_last
        && dut.u_slot_decoder.frame_cycle != 8'd255) begin
      complete_in_last_frame++;
      complete_cycle = int'(dut.u_slot_decoder.frame_cycle) - 2;
    end
    step_complete_q = dut.step_complete;
  end

  // Register write, held until acknowledged
  task automatic cfg_write(int address, int value);
    @(negedge clk_cfg);
    cfg_req = 1;
    cfg_we = 1;
    cfg_addr = 4'(address);
    cfg_wdata = 32'(value);
    do
      @(negedge clk_cfg);
    while (cfg_ack !== 1'b1);
    cfg_req = 0;
    cfg_we = 0;
    case (address)
      1: line_length = value;
      2: rank = value;
      3: threshold = value;
      default: ;
    endcase
  endtask

  // Queue an image of full lines and a partial one, with a spacing rule for each pixel's last beat
  task automatic queue_image(int length, int lines, int extra, bit spaced);
    had_beat_t beat[BEATS];
    stream_beat_t next;
    int count;

    // Set the line length once the previous image has taken its settings
    wait (images_started == images_queued);
    cfg_write(1, length);

    count = length * lines + extra;
    for (int p = 0; p < count; p++) begin
      scene.beats(SCENE_BACKGROUND, beat);
      for (int i = 0; i < BEATS; i++) begin
        next.data = beat[i].data;
        next.tuser = (p == 0 && i == 0);
        next.tlast = (p % length == length - 1 && i == BEATS - 1);
        next.spacing = (spaced && i == BEATS - 1) ? FRAME + p % 7 : 0;
        beat_queue.push_back(next);
      end
    end
    images_queued++;
    pixels_queued += count;
    note($sformatf("image of %0d-pixel lines queued, %0d pixels%0s", length, count,
                   spaced ? ", last beats 160 to 166 cycles apart" : ""));
  endtask

  // Core reset, and a fresh model and counts for the phase
  task automatic start_phase(string name, int phase_rank, int phase_threshold);
    phase = name;
    @(negedge clk_core);
    rst_core_n = 0;
    beat_queue.delete();
    offering = 0;
    model = new();
    position = 0;
    images_queued = 0;
    images_started = 0;
    pixels_queued = 0;
    pixels_done = 0;
    scores_taken = 0;
    flags = 0;
    previous_pass = PASS_IDLE;
    deferrals = 0;
    deferrals_expected = 0;
    late_after_accumulation.delete();
    scale_in_divide = 0;
    complete_in_last_frame = 0;
    complete_cycle = -1;
    prefetch_other = 0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1;
    note("core reset released");
    cfg_write(2, phase_rank);
    cfg_write(3, phase_threshold);
    note($sformatf("rank %0d, threshold 0x%02h", rank, threshold));
  endtask

  // Wait for every score, then check the counts of the phase
  task automatic end_phase();
    string spacings;
    wait (scores_taken == pixels_queued);
    repeat (200) @(posedge clk_core);
    if (model.results.size() != 0)
      error($sformatf("%0d expected scores never came out", model.results.size()));
    spacings = "";
    foreach (late_after_accumulation[s])
      spacings = {spacings, $sformatf(" %0d:%0d", s, late_after_accumulation[s])};
    note($sformatf("%0d scores compared, %0d flags", scores_taken, flags));
    note($sformatf("slot decoder: scale writes in a divider frame %0d, steps complete in a line's last frame %0d, prefetches from the other buffer %0d",
                   scale_in_divide, complete_in_last_frame, prefetch_other));
    note($sformatf("slot decoder: deferred mean reads %0d, expected %0d; frames late after an accumulation frame (cycles:count)%0s",
                   deferrals, deferrals_expected, (spacings == "") ? " none" : spacings));
    if (deferrals != deferrals_expected)
      error($sformatf("%0d deferred mean reads, but %0d frames started 161 or 163 cycles after an accumulation frame",
                      deferrals, deferrals_expected));
  endtask

  // Scale pass in a line's last frame, then a new step
  task automatic run_scale_then_divide(string name, int first_length, int length);
    start_phase(name, 8, 8'h18);
    queue_image(first_length, 1, 0, 0);
    queue_image(length, 2, 20, 0);
    end_phase();
    if (scale_in_divide == 0)
      error("no scale write fell in a divider frame, the case was not reached");
  endtask

  // Step complete in its line's last frame
  task automatic run_step_last_frame();
    start_phase("step_last_frame", 6, 8'h20);
    queue_image(512, 1, 0, 0);
    queue_image(377, 1, 20, 0);
    end_phase();
    if (complete_in_last_frame == 0)
      error("no step completed in its line's last frame, the case was not reached");
    else
      note($sformatf("step completed at cycle %0d of its line's last frame", complete_cycle));
  endtask

  // Mean word 1 deferred behind an accumulation write
  task automatic run_deferral();
    start_phase("deferral", 8, 8'h18);
    queue_image(256, 3, 0, 1);
    end_phase();
    if (deferrals == 0)
      error("no mean read was deferred, the case was not reached");
  endtask

  initial begin
    string phases;
    phases = "scale_256,scale_277,step_last_frame,deferral";
    void'($value$plusargs("phases=%s", phases));
    fault_score = $test$plusargs("fault_score");
    scene = new();
    model = new();
    $display("stream cases: phases %0s%0s", phases, fault_score ? ", eleventh expected score corrupted" : "");

    // Release the register reset first
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1;

    for (int start = 0; start < phases.len(); ) begin
      int stop;
      string name;
      stop = start;
      while (stop < phases.len() && phases[stop] != ",")
        stop++;
      name = phases.substr(start, stop - 1);
      start = stop + 1;
      case (name)
        "scale_256": run_scale_then_divide(name, 288, 256);
        "scale_277": run_scale_then_divide(name, 512, 277);
        "step_last_frame": run_step_last_frame();
        "deferral": run_deferral();
        default: error($sformatf("unknown phase %0s", name));
      endcase
    end
    phase = "end";
    finish_run();
  end

endmodule
