// Threshold floor cases

`timescale 1ns / 1ps

module floor_cases_tb;

  import had_model_pkg::*;
  import had_bench_pkg::*;

  localparam int LINE = 256;
  localparam int WARM_LINES = 5;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_CANDIDATES = 8;
  localparam longint WATCHDOG_CYCLES = 3_000_000;

  // Reset values count as transferred 64 clk_cfg cycles after a register reset ends
  localparam int RESET_WINDOW = 64;

  // A threshold multiple of 0.5 lets the background through, as M * reference does in a uniform scene
  localparam int THRESHOLD_SCENE = 8'h08;

  // Floors against the scene's scores: background about 1,000 to 700,000, moderate anomalies 200,000 to 1,100,000
  // and bright anomalies 6,000,000 to 13,000,000
  localparam int FLOOR_NOISE = 1_000;
  localparam int FLOOR_HIGH = 2_000_000;
  localparam int FLOOR_TOP = 50_000_000;

  // Image starts offered 0, 6, 12 and 18 core cycles after the second of two writes is presented
  localparam int MEETINGS = 4;
  localparam int MEETING_STEP = 6;

  typedef struct {
    logic [31:0] data;
    bit tuser;
    bit tlast;
  } floor_beat_t;

  // Flags of one stretch of pixels, against release 2.0's rule
  typedef struct {
    int scores;
    int release_flags;
    int flags;
    int suppressed;
    longint lowest_flag;
    longint highest_suppressed;
  } segment_t;

  // A register history whose model also keeps release 2.0's flag for each expected result
  class floor_candidate extends had_candidate;
    bit release_flags[$];
  endclass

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

  // Run progress
  string phase = "start";
  longint core_cycle = 0;
  int errors = 0;

  // Register mirror, as acknowledged, and the values the shadow may hold
  had_settings_t registers;
  had_settings_t shadow_options[$];
  bit write_pending = 0;
  bit cfg_window_open = 0;
  int cfg_window_left = 0;

  // Pixel driver
  had_scene scene;
  floor_beat_t beat_queue[$];
  floor_beat_t offered;
  bit offering = 0;

  // Intake tracking
  int position = 0;
  longint pixels_done = 0;
  int images_started = 0;
  real last_tuser_time = 0.0;

  // Model candidates, fed with every beat since the core reset
  floor_candidate candidates[$];
  floor_candidate next_candidates[$];
  floor_candidate kept_candidates[$];
  had_settings_t image_options[$];
  floor_beat_t beat_log[$];
  int forked_image = -1;

  // Score tracking
  longint scores_taken = 0;
  string pixel_segments[$];
  string segment = "warm-up";
  segment_t segments[string];
  bit release_rule[string];

  // Sample pixel 127 carries a bump, which sets the next line's reference well above the background
  bit reference_sample = 0;

  // Report helpers

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, phase, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("floor cases: PASS");
      $finish;
      return;
    end
    $display("floor cases: FAIL, %0d errors", errors);
    $fatal(1);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("[%0d] %s: ERROR %s", core_cycle, phase, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic string settings_text(had_settings_t s);
    return $sformatf("threshold 0x%02h floor %0d", s.threshold, s.floor_value);
  endfunction

  function automatic bit same_settings(had_settings_t a, had_settings_t b);
    return a.line_length == b.line_length && a.rank == b.rank && a.threshold == b.threshold
           && a.floor_value == b.floor_value;
  endfunction

  // Model candidates

  // Feed one beat to a candidate and keep release 2.0's flag of the pixel it completes
  function automatic void feed(floor_candidate candidate, floor_beat_t beat);
    int produced;
    bit valid;
    longint limit;
    longint score;
    valid = candidate.model.reference_valid;
    limit = longint'(candidate.model.threshold) * candidate.model.reference[candidate.model.rank - 1];
    produced = candidate.model.results.size();
    void'(candidate.model.beat(beat.data, beat.tuser, beat.tlast, candidate.settings.line_length,
                               candidate.settings.rank, candidate.settings.threshold, candidate.settings.floor_value));
    if (candidate.model.results.size() > produced) begin
      score = candidate.model.last_scores[candidate.model.rank - 1];
      candidate.release_flags.push_back(valid && 16 * score > limit);
    end
  endfunction

  // Rebuild a candidate from the beats since the core reset
  function automatic floor_candidate replay(floor_candidate parent);
    floor_candidate child;
    int t;
    child = new();
    t = 0;
    foreach (beat_log[i]) begin
      if (beat_log[i].tuser) begin
        child.settings = parent.choices[t];
        child.choices.push_back(parent.choices[t]);
        t++;
      end
      feed(child, beat_log[i]);
    end
    while (child.model.results.size() > parent.model.results.size()) begin
      void'(child.model.results.pop_front());
      void'(child.release_flags.pop_front());
    end
    return child;
  endfunction

  function automatic void reset_candidates();
    floor_candidate fresh;
    fresh = new();
    candidates.delete();
    candidates.push_back(fresh);
    beat_log.delete();
    forked_image = -1;
  endfunction

  // Fork the candidates over every value the shadow may hold at an image start
  function automatic void start_image();
    floor_candidate child;
    bit seen;
    image_options.delete();
    next_candidates.delete();
    foreach (shadow_options[i]) begin
      seen = 0;
      foreach (image_options[j])
        if (same_settings(image_options[j], shadow_options[i]))
          seen = 1;
      if (!seen)
        image_options.push_back(shadow_options[i]);
    end
    if (image_options.size() > 1) begin
      forked_image = images_started;
      foreach (image_options[j])
        note($sformatf("image %0d may start with %s", images_started, settings_text(image_options[j])));
    end
    foreach (candidates[i]) begin
      for (int j = 1; j < image_options.size(); j++) begin
        child = replay(candidates[i]);
        child.settings = image_options[j];
        child.choices.push_back(image_options[j]);
        next_candidates.push_back(child);
      end
      candidates[i].settings = image_options[0];
      candidates[i].choices.push_back(image_options[0]);
      next_candidates.push_front(candidates[i]);
    end
    if (next_candidates.size() > MAX_CANDIDATES)
      error("too many register histories to follow");
    candidates = next_candidates;
    images_started++;
  endfunction

  // Pixel input

  function automatic void take_beat(floor_beat_t beat);
    if (beat.tuser) begin
      start_image();
      position = 0;
      last_tuser_time = $realtime;
    end
    beat_log.push_back(beat);
    foreach (candidates[i])
      feed(candidates[i], beat);
    if (images_started == 0)
      return;
    if (position < BEATS - 1) begin
      position++;
      return;
    end
    position = 0;
    pixels_done++;
    pixel_segments.push_back(segment);
  endfunction

  function automatic had_scene_e pixel_kind(int pixel);
    if (reference_sample && pixel == 127)
      return SCENE_REFERENCE;
    if (pixel % 50 == 7)
      return SCENE_ANOMALY;
    if (pixel % 50 == 17)
      return SCENE_MODERATE;
    return SCENE_BACKGROUND;
  endfunction

  // Beats of pixels first to first+count-1 of a line, bright anomalies at 7, 57, ..., moderate ones at 17, 67, ...
  // and the reference bump at 127 where asked for
  function automatic void plan_pixels(ref floor_beat_t planned[$], input int first, input int count,
                                      input bit image_start);
    had_beat_t beat[BEATS];
    floor_beat_t next;
    for (int p = first; p < first + count; p++) begin
      scene.beats(pixel_kind(p % LINE), beat);
      for (int i = 0; i < BEATS; i++) begin
        next.data = beat[i].data;
        next.tuser = image_start && p == first && i == 0;
        next.tlast = (p % LINE == LINE - 1) && i == BEATS - 1;
        planned.push_back(next);
      end
    end
  endfunction

  function automatic void push_pixels(int first, int count, bit image_start);
    floor_beat_t planned[$];
    plan_pixels(planned, first, count, image_start);
    foreach (planned[i])
      beat_queue.push_back(planned[i]);
  endfunction

  function automatic void push_lines(int lines, bit image_start);
    push_pixels(0, lines * LINE, image_start);
  endfunction

  // Beats before any image, which the core discards
  function automatic void push_discard(int count);
    floor_beat_t next;
    for (int i = 0; i < count; i++) begin
      next.data = $urandom();
      next.tuser = 0;
      next.tlast = 0;
      beat_queue.push_back(next);
    end
  endfunction

  // Score output

  function automatic void count_score(string name, bit flag, bit release_flag, longint score);
    segment_t s;
    if (!segments.exists(name)) begin
      s = '{default: 0};
      s.lowest_flag = 64'h7fff_ffff_ffff_ffff;
      s.highest_suppressed = -1;
      segments[name] = s;
    end
    s = segments[name];
    s.scores++;
    if (release_flag)
      s.release_flags++;
    if (flag) begin
      s.flags++;
      if (score < s.lowest_flag)
        s.lowest_flag = score;
    end
    else if (release_flag) begin
      s.suppressed++;
      if (score > s.highest_suppressed)
        s.highest_suppressed = score;
    end
    segments[name] = s;
    if (release_rule.exists(name) && flag != release_flag)
      error($sformatf("score beat %0d: flag %0d with FLOOR 0, release 2.0's rule gives %0d", scores_taken, flag,
                      release_flag));
  endfunction

  function automatic void take_score();
    had_result_t expected;
    had_result_t got;
    had_result_t first;
    bit release_flag;
    bit first_release;
    bit have_first;
    string name;
    got.score = m_score_tdata[30:0];
    got.flag = m_score_tdata[31];
    got.tuser = m_score_tuser;
    got.tlast = m_score_tlast;
    if ($isunknown({m_score_tdata, m_score_tuser, m_score_tlast})) begin
      error("unknown score beat");
      return;
    end
    if (pixel_segments.size() == 0) begin
      error("score beat with no pixel accepted");
      return;
    end
    name = pixel_segments.pop_front();

    // Keep the register histories that match
    kept_candidates.delete();
    have_first = 0;
    foreach (candidates[i]) begin
      if (!candidates[i].model.pop_result(expected)) begin
        error("score beat with no pixel in the model");
        return;
      end
      release_flag = candidates[i].release_flags.pop_front();
      if (!have_first) begin
        first = expected;
        have_first = 1;
      end
      if (got == expected) begin
        if (kept_candidates.size() == 0)
          first_release = release_flag;
        kept_candidates.push_back(candidates[i]);
      end
    end
    if (kept_candidates.size() == 0) begin
      error($sformatf("score beat %0d: expected score %0d flag %0d tuser %0d tlast %0d, got score %0d flag %0d tuser %0d tlast %0d",
                      scores_taken, first.score, first.flag, first.tuser, first.tlast, got.score, got.flag, got.tuser,
                      got.tlast));
      scores_taken++;
      return;
    end
    if (kept_candidates.size() < candidates.size()) begin
      candidates = kept_candidates;
      if (candidates.size() == 1)
        note($sformatf("flags show that image %0d took %s", forked_image,
                       settings_text(candidates[0].choices[forked_image])));
    end
    count_score(name, got.flag, first_release, longint'(got.score));
    scores_taken++;
  endfunction

  // Sample the ports before the edge, then offer the next beat
  always @(posedge clk_core) begin
    bit accepted;
    core_cycle++;
    accepted = rst_core_n && offering && s_pix_tready === 1'b1;
    if (rst_core_n) begin
      if (accepted)
        take_beat(offered);
      if (m_score_tvalid === 1'b1)
        take_score();
      else if ($isunknown(m_score_tvalid))
        error("m_score_tvalid unknown");
    end
    if (accepted)
      offering = 0;
    if (!offering && beat_queue.size() > 0) begin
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

  // Close the window of a register reset
  always @(posedge clk_cfg) begin
    if (cfg_window_open && rst_cfg_n) begin
      cfg_window_left--;
      if (cfg_window_left <= 0 && !write_pending) begin
        cfg_window_open = 0;
        shadow_options.delete();
        shadow_options.push_back(registers);
      end
    end
  end

  // Register port

  // Present a request at a falling clk_cfg edge; a write to a shadow register opens the shadow to its new value
  task automatic cfg_present(bit write, int address, logic [31:0] value);
    had_settings_t next;
    if (!cfg_req)
      @(negedge clk_cfg);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = 4'(address);
    cfg_wdata = value;
    if (!write)
      return;
    next = registers;
    case (address)
      1: if (value[10:0] >= 256 && value[10:0] <= 1024) next.line_length = int'(value[10:0]);
      2: if (value[3:0] >= 1 && value[3:0] <= 8) next.rank = int'(value[3:0]);
      3: next.threshold = int'(value[7:0]);
      5: next.floor_value = int'(value[30:0]);
      default: ;
    endcase
    if (!same_settings(next, registers)) begin
      write_pending = 1;
      shadow_options.push_back(next);
    end
  endtask

  // Wait for the acknowledge, follow the registers and leave the request up when asked to; edges is 0 when a
  // register reset cut the request off
  task automatic cfg_complete(bit keep_request, output int edges, output logic [31:0] read_data);
    bit write;
    int address;
    logic [31:0] value;
    write = cfg_we;
    address = int'(cfg_addr);
    value = cfg_wdata;
    edges = 0;
    read_data = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
      if (!rst_cfg_n) begin
        edges = 0;
        write_pending = 0;
        return;
      end
      if (edges > 1000) begin
        error($sformatf("no acknowledge for address %0d", address));
        cfg_req = 0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    if (write) begin
      case (address)
        1: if (value[10:0] >= 256 && value[10:0] <= 1024) registers.line_length = int'(value[10:0]);
        2: if (value[3:0] >= 1 && value[3:0] <= 8) registers.rank = int'(value[3:0]);
        3: registers.threshold = int'(value[7:0]);
        5: registers.floor_value = int'(value[30:0]);
        default: ;
      endcase
      if (write_pending) begin
        shadow_options.delete();
        shadow_options.push_back(registers);
        write_pending = 0;
      end
    end
    if (!keep_request) begin
      cfg_req = 0;
      cfg_we = 0;
    end
  endtask

  task automatic cfg_write(int address, logic [31:0] value);
    int edges;
    logic [31:0] ignored;
    cfg_present(1, address, value);
    cfg_complete(0, edges, ignored);
  endtask

  // Read FLOOR and compare it with the mirror
  task automatic check_floor(string when);
    int edges;
    logic [31:0] value;
    cfg_present(0, 5, 0);
    cfg_complete(0, edges, value);
    if (value !== 32'(registers.floor_value))
      error($sformatf("FLOOR read 0x%08h %s, expected 0x%08h", value, when, registers.floor_value));
    else
      note($sformatf("FLOOR reads 0x%08h %s", value, when));
  endtask

  // Waits

  task automatic wait_sent();
    while (beat_queue.size() > 0 || offering)
      @(posedge clk_core);
  endtask

  task automatic wait_pixels(longint count);
    while (pixels_done < count)
      @(posedge clk_core);
  endtask

  task automatic wait_scores();
    wait_sent();
    while (pixel_segments.size() > 0)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
  endtask

  // Resets

  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 0;
    beat_queue.delete();
    offering = 0;
    position = 0;
    images_started = 0;
    pixel_segments.delete();
    reset_candidates();
    note("core reset asserted");
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1;
    note("core reset released");
  endtask

  task automatic cfg_reset_assert();
    @(posedge clk_cfg);
    #4.7;
    rst_cfg_n = 0;
    cfg_req = 0;
    cfg_we = 0;
    write_pending = 0;
    registers.line_length = 256;
    registers.rank = 8;
    registers.threshold = 8'h18;
    registers.floor_value = 0;
    shadow_options.push_back(registers);
    cfg_window_open = 1;
    cfg_window_left = RESET_WINDOW;
    note("register reset asserted");
  endtask

  task automatic cfg_reset_release();
    @(posedge clk_cfg);
    #6.1;
    rst_cfg_n = 1;
    cfg_window_left = RESET_WINDOW;
    note("register reset released");
  endtask

  task automatic wait_reset_window();
    while (cfg_window_open)
      @(posedge clk_cfg);
  endtask

  // Segments

  function automatic void start_segment(string name);
    segment = name;
  endfunction

  function automatic segment_t report_segment(string name);
    segment_t s;
    if (!segments.exists(name)) begin
      error($sformatf("%s: no score", name));
      s = '{default: 0};
      s.lowest_flag = 64'h7fff_ffff_ffff_ffff;
      s.highest_suppressed = -1;
      return s;
    end
    s = segments[name];
    note($sformatf("%s: %0d scores, %0d flags by release 2.0's rule, %0d flagged, %0d suppressed by the floor", name,
                   s.scores, s.release_flags, s.flags, s.suppressed));
    return s;
  endfunction

  // Expect a flag at or below the given floor, so a lower floor was in force
  function automatic void expect_flag_below(string name, longint floor);
    segment_t s;
    s = report_segment(name);
    if (s.lowest_flag > floor)
      error($sformatf("%s: no flag at or below %0d, the case was not reached", name, floor));
  endfunction

  // Expect a pixel suppressed above the given floor, so a higher floor was in force
  function automatic void expect_suppressed_above(string name, longint floor);
    segment_t s;
    s = report_segment(name);
    if (s.highest_suppressed <= floor)
      error($sformatf("%s: no pixel suppressed above %0d, the case was not reached", name, floor));
  endfunction

  // Expect flags suppressed by the floor and flags above it
  function automatic void expect_decided(string name);
    segment_t s;
    s = report_segment(name);
    if (s.suppressed == 0 || s.flags == 0)
      error($sformatf("%s: the floor did not decide between flags, the case was not reached", name));
  endfunction

  // An image start that met an open transfer must show its value in its flags
  function automatic bit resolved(int image);
    if (forked_image != image) begin
      note($sformatf("image %0d started with one possible value", image));
      return 0;
    end
    if (candidates.size() > 1)
      error($sformatf("flags of image %0d do not tell its settings, the case was not reached", image));
    return 1;
  endfunction

  // Phases

  // A core reset, then lines with the current registers until the reference is valid
  task automatic warm_up();
    core_reset_assert();
    repeat (4) @(negedge clk_core);
    core_reset_release();
    start_segment("warm-up");
    push_lines(WARM_LINES, 1);
    wait_sent();
    note($sformatf("%0d lines sent, flags possible from here", WARM_LINES));
  endtask

  function automatic bit warm();
    return candidates.size() > 0 && candidates[0].model.reference_valid && images_started > 0;
  endfunction

  // Warm up where needed, and set the threshold that the floors were chosen for
  task automatic prepare();
    if (!warm())
      warm_up();
    if (registers.threshold != THRESHOLD_SCENE)
      cfg_write(3, THRESHOLD_SCENE);
  endtask

  // FLOOR 0 after a higher floor gives release 2.0's flags
  task automatic run_zero();
    prepare();
    cfg_write(5, FLOOR_HIGH);
    start_segment("high");
    push_lines(1, 1);
    wait_sent();
    cfg_write(5, 0);
    check_floor("after writing 0");
    start_segment("zero");
    release_rule["zero"] = 1;
    push_lines(2, 1);
    wait_scores();
    expect_decided("high");
    expect_flag_below("zero", FLOOR_HIGH);
  endtask

  // A write inside an image waits for the next image, and an image start right after the acknowledge takes it
  task automatic run_image_write();
    prepare();
    cfg_write(5, FLOOR_HIGH);
    start_segment("high, before the write");
    push_lines(2, 1);
    wait_pixels(pixels_done + LINE + 60);
    cfg_write(5, FLOOR_TOP);
    note("FLOOR written inside the image");
    start_segment("high, after the write");
    wait_sent();
    start_segment("top, next image");
    push_lines(1, 1);
    wait_sent();
    cfg_write(5, FLOOR_HIGH);
    start_segment("high, image at the acknowledge");
    push_lines(1, 1);
    wait_scores();
    expect_decided("high, before the write");
    expect_flag_below("high, after the write", FLOOR_TOP);
    expect_suppressed_above("top, next image", FLOOR_HIGH);
    expect_flag_below("high, image at the acknowledge", FLOOR_TOP);
  endtask

  // A write of one register right behind a write of the other, and an image start between their acknowledges
  task automatic meet(int first_address, logic [31:0] first_value, int second_address, logic [31:0] second_value,
                      int delay, inout int took_old, inout int took_new);
    int edges;
    int image;
    logic [31:0] ignored;
    real ack_time;
    wait_sent();
    cfg_present(1, first_address, first_value);
    cfg_complete(1, edges, ignored);
    cfg_present(1, second_address, second_value);
    repeat (delay) @(posedge clk_core);
    image = images_started;
    push_pixels(0, 80, 1);
    cfg_complete(0, edges, ignored);
    ack_time = $realtime;
    wait (images_started > image);
    note($sformatf("image %0d started %0.1f ns %s the acknowledge of address %0d", image,
                   (ack_time > last_tuser_time) ? ack_time - last_tuser_time : last_tuser_time - ack_time,
                   (ack_time > last_tuser_time) ? "before" : "after", second_address));
    wait_scores();
    if (!resolved(image) || candidates.size() > 1)
      return;
    if (same_settings(candidates[0].choices[image], registers))
      took_new++;
    else
      took_old++;
  endtask

  task automatic run_meeting();
    int took_old;
    int took_new;
    prepare();
    start_segment("meeting");

    // The floors differ by the bright anomalies at pixels 7 and 57
    cfg_write(5, FLOOR_HIGH);
    took_old = 0;
    took_new = 0;
    for (int i = 0; i < MEETINGS; i++) begin
      note($sformatf("THRESHOLD then FLOOR, image offered %0d cycles into the FLOOR write", MEETING_STEP * i));
      meet(3, THRESHOLD_SCENE + 1 + i, 5, (i % 2 == 0) ? FLOOR_TOP : FLOOR_HIGH, MEETING_STEP * i, took_old, took_new);
    end
    note($sformatf("images inside a FLOOR write: %0d took the old FLOOR, %0d the new one", took_old, took_new));
    if (took_old + took_new == 0)
      error("no image started inside a FLOOR write, the case was not reached");

    // The thresholds differ by the background between FLOOR_NOISE and 1.5 times the reference
    cfg_write(5, FLOOR_NOISE);
    push_reference_line();
    start_segment("meeting");
    took_old = 0;
    took_new = 0;
    for (int i = 0; i < MEETINGS; i++) begin
      note($sformatf("FLOOR then THRESHOLD, image offered %0d cycles into the THRESHOLD write", MEETING_STEP * i));
      meet(5, FLOOR_NOISE + i, 3, (i % 2 == 0) ? 8'h00 : 8'h18, MEETING_STEP * i, took_old, took_new);
    end
    note($sformatf("images inside a THRESHOLD write: %0d took the old THRESHOLD, %0d the new one", took_old,
                   took_new));
    if (took_old + took_new == 0)
      error("no image started inside a THRESHOLD write, the case was not reached");
    void'(report_segment("meeting"));
  endtask

  // The largest FLOOR flags nothing, and bit 31 alone leaves FLOOR at 0
  task automatic run_largest();
    segment_t s;
    prepare();
    cfg_write(5, 32'hffff_ffff);
    check_floor("after writing 0xffffffff");
    start_segment("largest");
    push_lines(1, 1);
    wait_sent();
    cfg_write(5, 32'h8000_0000);
    check_floor("after writing bit 31 alone");
    start_segment("bit 31 alone");
    release_rule["bit 31 alone"] = 1;
    push_lines(1, 1);
    wait_scores();
    s = report_segment("largest");
    if (s.flags != 0 || s.highest_suppressed <= FLOOR_HIGH)
      error("largest: expected no flag and a bright anomaly suppressed");
    expect_flag_below("bit 31 alone", FLOOR_HIGH);
  endtask

  // Score of one planned pixel, from a copy of the history with the planned beats after it
  function automatic longint predict(ref floor_beat_t planned[$], input int pixel);
    floor_candidate scratch;
    int first;
    scratch = replay(candidates[0]);
    scratch.settings = registers;
    first = scratch.model.results.size();
    foreach (planned[i])
      feed(scratch, planned[i]);
    return longint'(scratch.model.results[first + pixel].score);
  endfunction

  // FLOOR equal to a bright anomaly's score, then one below it
  task automatic run_equal();
    floor_beat_t planned[$];
    segment_t s;
    longint scores[2];
    prepare();
    for (int offset = 0; offset < 2; offset++) begin
      wait_sent();
      planned.delete();
      plan_pixels(planned, 0, 10, 1);
      scores[offset] = predict(planned, 7);
      cfg_write(5, 32'(scores[offset] - offset));
      start_segment(offset == 0 ? "equal to the score" : "one below the score");
      note($sformatf("anomaly at pixel 7 will score %0d, FLOOR %0d", scores[offset], scores[offset] - offset));
      foreach (planned[i])
        beat_queue.push_back(planned[i]);
    end
    wait_scores();
    s = report_segment("equal to the score");
    if (s.flags != 0 || s.highest_suppressed != scores[0])
      error("equal to the score: the anomaly is not the highest score suppressed, the case was not reached");
    s = report_segment("one below the score");
    if (s.flags != 1 || s.lowest_flag != scores[1])
      error("one below the score: the anomaly is not the one flag, the case was not reached");
  endtask

  // A register reset during a FLOOR write, then one held across an image start
  task automatic run_cfg_reset();
    int edges;
    int image;
    logic [31:0] ignored;
    prepare();
    cfg_write(5, FLOOR_HIGH);
    start_segment("high, register reset during a write");
    push_lines(1, 1);
    wait_pixels(pixels_done + 100);
    fork
      begin
        cfg_present(1, 5, FLOOR_TOP);
        cfg_complete(0, edges, ignored);
        if (edges != 0)
          error("the FLOOR write was acknowledged before the register reset");
      end
      begin
        repeat (2) @(posedge clk_cfg);
        cfg_reset_assert();
        repeat (5) @(posedge clk_cfg);
        cfg_reset_release();
      end
    join
    check_floor("after the register reset");
    wait_reset_window();
    cfg_write(3, THRESHOLD_SCENE);
    wait_sent();
    start_segment("reset value");
    push_lines(1, 1);
    wait_sent();

    // Held across an image start, the shadow gives the old value, the lost write or the reset value. Threshold 0
    // and FLOOR 0 flag nearly every pixel, FLOOR_TOP none and the reset values the pixels above 1.5 times the
    // reference.
    cfg_write(3, 8'h00);
    cfg_write(5, 0);
    push_reference_line();
    start_segment("register reset across an image start");
    fork
      begin
        cfg_present(1, 5, FLOOR_TOP);
        cfg_complete(0, edges, ignored);
      end
      begin
        repeat (2) @(posedge clk_cfg);
        cfg_reset_assert();
        image = images_started;
        push_pixels(0, 120, 1);
        wait (images_started > image);
        note("image started while the register reset was held");
        repeat (2) @(posedge clk_cfg);
        cfg_reset_release();
      end
    join
    wait_scores();
    if (!resolved(image))
      error("the image did not start inside the register reset, the case was not reached");
    expect_decided("high, register reset during a write");
    expect_flag_below("reset value", FLOOR_HIGH);
    void'(report_segment("register reset across an image start"));
    wait_reset_window();
  endtask

  // A line whose largest sample score is well above the background
  task automatic push_reference_line();
    wait_sent();
    start_segment("reference line");
    reference_sample = 1;
    push_lines(1, 1);
    reference_sample = 0;
    wait_sent();
  endtask

  // A FLOOR write while the core is held in reset is acknowledged at once and applies after it
  task automatic run_core_reset_write();
    int edges;
    logic [31:0] ignored;
    if (registers.threshold != THRESHOLD_SCENE)
      cfg_write(3, THRESHOLD_SCENE);
    if (registers.floor_value != 0)
      cfg_write(5, 0);
    core_reset_assert();
    repeat (12) @(posedge clk_cfg);
    cfg_present(1, 5, FLOOR_HIGH);
    cfg_complete(0, edges, ignored);
    if (edges > 3)
      error($sformatf("FLOOR write during the core reset acknowledged after %0d cycles", edges));
    else
      note($sformatf("FLOOR write during the core reset acknowledged after %0d cycles", edges));
    check_floor("during the core reset");
    core_reset_release();
    push_discard(10);
    start_segment("warm-up after the core reset");
    push_lines(WARM_LINES, 1);
    wait_sent();
    start_segment("high, written during the core reset");
    push_lines(1, 0);
    wait_scores();
    expect_decided("high, written during the core reset");
  endtask

  // A core reset in mid-line, asserted while a FLOOR write is under way
  task automatic run_core_reset_line();
    int edges;
    logic [31:0] ignored;
    segment_t s;
    prepare();
    cfg_write(5, FLOOR_NOISE);
    start_segment("noise, before the core reset");
    push_lines(1, 1);
    wait_pixels(pixels_done + 100);
    fork
      begin
        cfg_present(1, 5, FLOOR_HIGH);
        cfg_complete(0, edges, ignored);
      end
      begin
        @(posedge clk_cfg);
        #3.3;
        core_reset_assert();
        repeat (20) @(posedge clk_core);
        core_reset_release();
      end
    join
    push_discard(10);
    start_segment("warm-up after the core reset");
    push_lines(WARM_LINES, 1);
    wait_sent();
    start_segment("high, written across the core reset");
    push_lines(1, 0);
    wait_scores();
    s = report_segment("high, written across the core reset");
    if (s.suppressed == 0 || s.flags == 0 || s.highest_suppressed <= FLOOR_NOISE)
      error("high, written across the core reset: the floor did not decide between flags, the case was not reached");
  endtask

  initial begin
    string phases;
    string name;
    int stop;
    phases = "zero,image_write,meeting,largest,equal,cfg_reset,core_reset_write,core_reset_line";
    void'($value$plusargs("phases=%s", phases));
    scene = new();
    registers.line_length = 256;
    registers.rank = 8;
    registers.threshold = 8'h18;
    registers.floor_value = 0;
    shadow_options.push_back(registers);
    reset_candidates();
    $display("floor cases: phases %0s", phases);

    // Release the register reset first
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1;
    repeat (4) @(negedge clk_cfg);

    for (int start = 0; start < phases.len(); start = stop + 1) begin
      stop = start;
      while (stop < phases.len() && phases[stop] != ",")
        stop++;
      name = phases.substr(start, stop - 1);
      phase = name;
      note("phase starts");
      case (name)
        "zero": run_zero();
        "image_write": run_image_write();
        "meeting": run_meeting();
        "largest": run_largest();
        "equal": run_equal();
        "cfg_reset": run_cfg_reset();
        "core_reset_write": run_core_reset_write();
        "core_reset_line": run_core_reset_line();
        default: error($sformatf("unknown phase %0s", name));
      endcase
      note($sformatf("phase ends, %0d scores compared so far", scores_taken));
    end
    phase = "end";
    finish_run();
  end

endmodule
