// Lane control word cases

`timescale 1ns / 1ps

module control_cases_tb;

  import had_pkg::*;
  import had_control_pkg::*;
  import had_model_pkg::*;
  import had_bench_pkg::*;

  localparam int FRAME = 160;
  localparam int SPACING_SPAN = 33;
  localparam int MAX_ERRORS = 10;
  localparam longint WATCHDOG_CYCLES = 2_000_000;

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
  int spacing_base = 0;

  // Intake tracking
  had_model #(8) model;
  int position = 0;
  int images_started = 0;
  longint pixels_done = 0;
  longint last_pixel_cycle = 0;

  // Score tracking, off from a deposit of random state to the core reset that clears it
  bit scores_checked = 1;
  longint scores_taken = 0;
  longint scores_since_reset = 0;
  int flags = 0;

  // Case counts of the phase
  int loads_at_update[int];
  int loads_after_accumulation = 0;

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, phase, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("control cases: PASS");
      $finish;
      return;
    end
    $display("control cases: FAIL, %0d errors", errors);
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
    last_pixel_cycle = core_cycle;
    pixels_done++;

    // Report each line that the model closes
    while (model.lines.size() > 0) begin
      record = model.lines.pop_front();
      if (record.step_ran)
        note($sformatf("image %0d line %0d of %0d pixels, %0s, step on %0d samples %0s after %0d of %0d frames",
                       record.image, record.line, record.length, record.swapped ? "swapped" : "no swap",
                       record.step_samples, record.step_complete ? "complete" : "abandoned", record.step_frames,
                       record.step_needed));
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
    if (got != expected)
      error($sformatf("score beat %0d: expected score %0d flag %0d tuser %0d tlast %0d, got score %0d flag %0d tuser %0d tlast %0d",
                      scores_taken, expected.score, expected.flag, expected.tuser, expected.tlast, got.score, got.flag,
                      got.tuser, got.tlast));
    scores_taken++;
    scores_since_reset++;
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
      if (m_score_tvalid === 1'b1 && scores_checked)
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

  // Note the decoder's update cycle at each frame load. The decoder runs two cycles ahead of the lanes, so its load and
  // its counters are those of the lanes' load cycle.
  always @(negedge clk_core) begin
    if (rst_core_n && dut.u_slot_decoder.frame_load) begin
      int cycle;
      cycle = int'(dut.u_slot_decoder.update_cycle);
      if (!loads_at_update.exists(cycle))
        loads_at_update[cycle] = 0;
      loads_at_update[cycle]++;
      if (cycle >= 160 && cycle <= 162 && dut.u_slot_decoder.update_pass == STEP_SAMPLE_ACC)
        loads_after_accumulation++;
    end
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

  // Queue an image of full lines and a partial one. With spaced set, the last beats of pixel p come 160 + (p mod 33)
  // cycles apart, counted over the phase, so that a frame load meets every cycle of the last frame's update pass.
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
        next.spacing = (spaced && i == BEATS - 1) ? FRAME + (spacing_base + p) % SPACING_SPAN : 0;
        beat_queue.push_back(next);
      end
    end
    if (spaced)
      spacing_base += count;
    images_queued++;
    pixels_queued += count;
    note($sformatf("image of %0d-pixel lines queued, %0d pixels%0s", length, count,
                   spaced ? ", last beats 160 to 192 cycles apart" : ""));
  endtask

  // Clear the stream and start a fresh model, as a core reset loses the image in flight
  task automatic restart_stream();
    beat_queue.delete();
    offering = 0;
    model = new();
    position = 0;
    images_queued = 0;
    images_started = 0;
    pixels_queued = 0;
    pixels_done = 0;
    scores_since_reset = 0;
  endtask

  // Core reset, held for four cycles, then the registers that the phase sets
  task automatic core_reset(string why);
    @(negedge clk_core);
    rst_core_n = 0;
    restart_stream();
    scores_checked = 1;
    $asserton;
    note($sformatf("core reset asserted, %0s", why));
    repeat (4) @(negedge clk_core);
    rst_core_n = 1;
    note("core reset released");
  endtask

  // Core reset and a fresh model and counts for the phase
  task automatic start_phase(string name, int phase_rank);
    phase = name;
    scores_taken = 0;
    flags = 0;
    spacing_base = 0;
    loads_at_update.delete();
    loads_after_accumulation = 0;
    core_reset("phase start");
    cfg_write(2, phase_rank);
    cfg_write(3, 8'h18);
    note($sformatf("rank %0d, threshold 0x%02h", rank, threshold));
  endtask

  // Wait for every score of the stream since the last reset
  task automatic end_phase();
    wait (scores_since_reset == pixels_queued);
    repeat (200) @(posedge clk_core);
    if (model.results.size() != 0)
      error($sformatf("%0d expected scores never came out", model.results.size()));
    note($sformatf("%0d scores compared, %0d since the last core reset, %0d flags", scores_taken, scores_since_reset,
                   flags));
  endtask

  // Stream an image, reset the core at a chosen point of the lanes' control, then check a new image from its first frame
  task automatic run_reset(string name);
    start_phase(name, 8);
    queue_image(256, 3, 0, 0);
    if (name == "reset_frame") begin
      // Lane cycle 66 of the line's first sample pixel, whose word carries the write of centred-sum word 3
      wait (dut.u_slot_decoder.sums_running && dut.u_slot_decoder.frame_cycle == 8'd68);
      note($sformatf("lanes at frame cycle 66 of pixel %0d, the word holds a centred-sum write", pixels_done - 1));
    end else begin
      // Lane cycle 160 of an accumulation pass, past its frame's end, whose word carries a sum write
      wait (dut.u_slot_decoder.update_pass == STEP_SAMPLE_ACC && dut.u_slot_decoder.update_cycle == 8'd162);
      note($sformatf("lanes at update cycle 160 of an accumulation pass, after pixel %0d", pixels_done - 1));
    end
    core_reset("in mid-frame");
    queue_image(256, 3, 20, 0);
    end_phase();
  endtask

  // Frame loads at every cycle of the last frame's update pass, across an image start
  task automatic run_load_in_update();
    string counts;
    start_phase("load_in_update", 8);
    queue_image(256, 2, 0, 1);
    queue_image(256, 2, 20, 1);
    end_phase();
    counts = "";
    for (int cycle = 159; cycle <= 191; cycle++) begin
      if (!loads_at_update.exists(cycle)) begin
        error($sformatf("no frame load at update cycle %0d, the case was not reached", cycle));
      end else if (cycle == 159 || cycle == 160 || cycle == 175 || cycle == 191) begin
        counts = {counts, $sformatf(" %0d:%0d", cycle, loads_at_update[cycle])};
      end
    end
    note($sformatf("frame loads at update cycles (cycle:count)%0s, %0d during an accumulation's last writes", counts,
                   loads_after_accumulation));
    if (loads_after_accumulation == 0)
      error("no frame load met an accumulation's last sum writes, the case was not reached");
  endtask

  // Random state in the control word registers and the decoder, as a scan capture leaves it, then a core reset
  task automatic run_scan_garbage();
    logic [7:0] cycles [2];
    logic [6:0] pass;
    had_control_t words [LANES+1];
    start_phase("scan_garbage", 8);
    queue_image(256, 3, 0, 0);
    wait (pixels_done >= 300 && dut.u_slot_decoder.frame_cycle == 8'd100);

    // Draw the state first, since a forced expression would be drawn again on every change
    cycles[0] = 8'($urandom_range(0, 159));
    cycles[1] = 8'($urandom_range(136, 191));
    pass = 7'($urandom);
    for (int i = 0; i <= LANES; i++)
      words[i] = had_control_t'({$urandom, $urandom});
    @(negedge clk_core);
    $assertoff;
    scores_checked = 0;
    force dut.u_slot_decoder.frame_cycle = cycles[0];
    force dut.u_slot_decoder.update_cycle = cycles[1];
    force dut.u_slot_decoder.update_pass = pass[3:0];
    force dut.u_slot_decoder.update_vector = pass[6:4];
    force dut.u_slot_decoder.active_buffer = pass[0];
    force dut.u_slot_decoder.sums_running = 1'b1;
    force dut.u_slot_decoder.mean_deferred = 1'b1;
    force dut.u_slot_decoder.round_valid_q = 1'b1;
    force dut.u_slot_decoder.control_word = words[LANES];
    force dut.g_lane[0].u_lane.control = words[0];
    force dut.g_lane[1].u_lane.control = words[1];
    force dut.g_lane[2].u_lane.control = words[2];
    force dut.g_lane[3].u_lane.control = words[3];
    force dut.g_lane[4].u_lane.control = words[4];
    force dut.g_lane[5].u_lane.control = words[5];
    force dut.g_lane[6].u_lane.control = words[6];
    force dut.g_lane[7].u_lane.control = words[7];
    @(negedge clk_core);
    release dut.u_slot_decoder.frame_cycle;
    release dut.u_slot_decoder.update_cycle;
    release dut.u_slot_decoder.update_pass;
    release dut.u_slot_decoder.update_vector;
    release dut.u_slot_decoder.active_buffer;
    release dut.u_slot_decoder.sums_running;
    release dut.u_slot_decoder.mean_deferred;
    release dut.u_slot_decoder.round_valid_q;
    release dut.u_slot_decoder.control_word;
    release dut.g_lane[0].u_lane.control;
    release dut.g_lane[1].u_lane.control;
    release dut.g_lane[2].u_lane.control;
    release dut.g_lane[3].u_lane.control;
    release dut.g_lane[4].u_lane.control;
    release dut.g_lane[5].u_lane.control;
    release dut.g_lane[6].u_lane.control;
    release dut.g_lane[7].u_lane.control;
    note($sformatf("random state deposited after pixel %0d: decoder frame cycle %0d, update cycle %0d, pass %0d",
                   pixels_done - 1, cycles[0], cycles[1], pass[3:0]));

    // Run on for a cycle with the random words, as a core clock edge before the reset would
    @(posedge clk_core);
    core_reset("after the deposit");
    queue_image(256, 3, 20, 0);
    end_phase();
  endtask

  initial begin
    string phases;
    phases = "reset_frame,reset_update,load_in_update,scan_garbage";
    void'($value$plusargs("phases=%s", phases));
    scene = new();
    model = new();
    $display("control cases: phases %0s", phases);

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
        "reset_frame", "reset_update": run_reset(name);
        "load_in_update": run_load_in_update();
        "scan_garbage": run_scan_garbage();
        default: error($sformatf("unknown phase %0s", name));
      endcase
    end
    phase = "end";
    finish_run();
  end

endmodule
