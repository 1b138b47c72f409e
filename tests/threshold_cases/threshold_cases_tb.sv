// Refused THRESHOLD writes

`timescale 1ns / 1ps

module threshold_cases_tb;

  import had_model_pkg::*;
  import had_bench_pkg::*;

  localparam int LINE = 256;
  localparam int WARM_LINES = 5;
  localparam int MAX_ERRORS = 10;
  localparam longint WATCHDOG_CYCLES = 4_000_000;
  localparam logic [31:0] EXPECTED_ID = 32'h4841_4402;

  // After a core reset no pixel is flagged before line 5, so an image that must show its multiple has six lines
  localparam int CORE_RESET_LINES = 6;

  // The reset values count as transferred 64 clk_cfg cycles after a register reset ends
  localparam int RESET_WINDOW = 64;

  // Two multiples that leave most of the background unflagged, where a multiple of 0 flags every pixel that scores
  // above 0 once the reference is valid
  localparam int THRESHOLD_A = 8'h30;
  localparam int THRESHOLD_B = 8'h20;

  // A refused write presented to an idle port is acknowledged at the next falling clk_cfg edge. Held on behind an
  // acknowledge, it is seen one cycle later. After a register reset, the synchronizer adds two edges.
  localparam int ACK_EDGES = 1;
  localparam int ACK_EDGES_BEHIND = 2;
  localparam int ACK_EDGES_AFTER_CFG_RESET = 3;

  typedef struct {
    logic [31:0] data;
    bit tuser;
    bit tlast;
  } threshold_beat_t;

  // Scores of one stretch of pixels, with the pixels whose flag a multiple of 0 would change
  typedef struct {
    int scores;
    int flags;
    int zero_differs;
  } segment_t;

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
  int refused_checked = 0;

  // Refused values under test
  logic [31:0] values[$];

  // Registers as the port holds them, and the settings that the core's shadow holds
  had_settings_t registers;
  had_settings_t shadow;
  bit shadow_known = 1;

  // Pixel driver
  had_scene scene;
  threshold_beat_t beat_queue[$];
  threshold_beat_t offered;
  bit offering = 0;
  int image_starts = 0;

  // Model, fed with every beat since the core reset
  had_candidate candidate;

  // Score tracking
  longint scores_taken = 0;
  string pixel_segments[$];
  bit zero_flags[$];
  string segment = "warm-up";
  segment_t segments[string];

  // Reporting

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, phase, text);
  endfunction

  function automatic void finish_run();
    if (candidate.model.format_errors > 0) begin
      errors++;
      $display("[%0d] %s: ERROR the model saw %0d values outside their formats", core_cycle, phase,
               candidate.model.format_errors);
    end
    if (errors == 0) begin
      $display("threshold cases: PASS, %0d refused writes and %0d scores checked", refused_checked, scores_taken);
      $finish;
      return;
    end
    $display("threshold cases: FAIL, %0d errors", errors);
    $fatal(1);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("[%0d] %s: ERROR %s", core_cycle, phase, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  // Pixel input

  function automatic void take_beat(threshold_beat_t beat);
    int produced;
    bit valid_before;
    bit zero_flag;
    if (beat.tuser) begin
      if (!shadow_known)
        error("image started while the shadow's value is not known, the case is not decided");
      candidate.settings = shadow;
      image_starts++;
    end

    // Keep the flag that a multiple of 0 would give, from the reference the pixel is scored against
    valid_before = candidate.model.reference_valid;
    produced = candidate.model.results.size();
    void'(candidate.model.beat(beat.data, beat.tuser, beat.tlast, candidate.settings.line_length,
                               candidate.settings.rank, candidate.settings.threshold,
                               candidate.settings.floor_value));
    if (candidate.model.results.size() == produced)
      return;
    zero_flag = valid_before && candidate.model.last_scores[candidate.model.rank - 1] > candidate.model.floor_value;
    pixel_segments.push_back(segment);
    zero_flags.push_back(zero_flag);
  endfunction

  function automatic had_scene_e pixel_kind(int pixel);
    if (pixel % 50 == 7)
      return SCENE_ANOMALY;
    if (pixel % 50 == 17)
      return SCENE_MODERATE;
    return SCENE_BACKGROUND;
  endfunction

  // Queue whole lines, bright anomalies at pixels 7, 57, ... and moderate ones at 17, 67, ...
  function automatic void push_lines(int lines, bit image_start);
    had_beat_t beat[BEATS];
    threshold_beat_t next;
    for (int p = 0; p < lines * LINE; p++) begin
      scene.beats(pixel_kind(p % LINE), beat);
      for (int i = 0; i < BEATS; i++) begin
        next.data = beat[i].data;
        next.tuser = image_start && p == 0 && i == 0;
        next.tlast = (p % LINE == LINE - 1) && i == BEATS - 1;
        beat_queue.push_back(next);
      end
    end
  endfunction

  // Score output

  function automatic void take_score();
    had_result_t expected;
    had_result_t got;
    string name;
    bit zero_flag;
    got.score = m_score_tdata[30:0];
    got.flag = m_score_tdata[31];
    got.tuser = m_score_tuser;
    got.tlast = m_score_tlast;
    if ($isunknown({m_score_tdata, m_score_tuser, m_score_tlast})) begin
      error("unknown score beat");
      return;
    end
    if (pixel_segments.size() == 0 || !candidate.model.pop_result(expected)) begin
      error("score beat with no pixel accepted");
      return;
    end
    name = pixel_segments.pop_front();
    zero_flag = zero_flags.pop_front();
    if (got != expected)
      error($sformatf("score beat %0d (%s): expected score %0d flag %0d tuser %0d tlast %0d, got score %0d flag %0d tuser %0d tlast %0d",
                      scores_taken, name, expected.score, expected.flag, expected.tuser, expected.tlast, got.score,
                      got.flag, got.tuser, got.tlast));
    if (!segments.exists(name))
      segments[name] = '{default: 0};
    segments[name].scores++;
    if (got.flag)
      segments[name].flags++;
    if (zero_flag != expected.flag)
      segments[name].zero_differs++;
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
    else if (s_pix_tready !== 1'b0 || m_score_tvalid !== 1'b0)
      error("s_pix_tready or m_score_tvalid not low during the core reset");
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

  // Hold the acknowledge to one cycle and to a request at the edge that raised it, sampled before each edge
  always @(posedge clk_cfg) begin
    static bit previous_ack = 0;
    static bit previous_req = 0;
    if (rst_cfg_n === 1'b0 && cfg_ack !== 1'b0)
      error("cfg_ack not low during the register reset");
    if (cfg_ack === 1'b1 && previous_ack)
      error("cfg_ack high for two cycles");
    if (cfg_ack === 1'b1 && !previous_req)
      error("cfg_ack without a request");
    previous_ack = (cfg_ack === 1'b1);
    previous_req = cfg_req;
  end

  // Register port

  // Raise a request now, at a falling clk_cfg edge
  task automatic cfg_raise(bit write, int address, logic [31:0] value);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = 4'(address);
    cfg_wdata = value;
  endtask

  task automatic cfg_present(bit write, int address, logic [31:0] value);
    if (!cfg_req)
      @(negedge clk_cfg);
    cfg_raise(write, address, value);
  endtask

  // Wait for the acknowledge, counting falling clk_cfg edges, and follow the registers
  task automatic cfg_complete(bit keep_request, output int edges, output logic [31:0] read_data);
    edges = 0;
    read_data = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
      if (edges > 1000) begin
        error($sformatf("no acknowledge for address %0d", cfg_addr));
        cfg_req = 0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    if (cfg_we && cfg_addr == 4'd3 && cfg_wdata[7:0] != 8'd0) begin
      registers.threshold = int'(cfg_wdata[7:0]);
      shadow = registers;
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

  task automatic cfg_read(int address, output logic [31:0] value);
    int edges;
    cfg_present(0, address, 0);
    cfg_complete(0, edges, value);
  endtask

  task automatic clear_status();
    logic [31:0] value;
    cfg_write(4, 32'h10);
    cfg_read(4, value);
    if (value[4] !== 1'b0)
      error("STATUS bit 4 still set after its clear");
  endtask

  // Check the acknowledge of a refused write, raised or changed at the last falling edge
  task automatic refused_complete(logic [31:0] value, string where, int expected_edges, bit keep_request);
    int edges;
    logic [31:0] ignored;
    cfg_complete(keep_request, edges, ignored);
    refused_checked++;
    if (edges != expected_edges)
      error($sformatf("refused write of 0x%08h (%s): acknowledged after %0d clk_cfg edges, expected %0d", value, where,
                      edges, expected_edges));
  endtask

  task automatic refused_write(logic [31:0] value, string where);
    cfg_present(1, 3, value);
    refused_complete(value, where, ACK_EDGES, 0);
  endtask

  // See STATUS bit 4 set and THRESHOLD unchanged after a refused write, then clear the bit
  task automatic check_refused(logic [31:0] value, string where);
    logic [31:0] status;
    logic [31:0] threshold;
    cfg_read(4, status);
    if (status[4] !== 1'b1)
      error($sformatf("refused write of 0x%08h (%s): STATUS bit 4 clear", value, where));
    cfg_read(3, threshold);
    if (threshold !== 32'(registers.threshold))
      error($sformatf("refused write of 0x%08h (%s): THRESHOLD read 0x%08h, expected 0x%08h", value, where, threshold,
                      registers.threshold));
    clear_status();
  endtask

  // Waits

  task automatic wait_sent();
    while (beat_queue.size() > 0 || offering)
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
    pixel_segments.delete();
    zero_flags.delete();
    candidate = new();
  endtask

  // Release the core reset, after which the core takes the registers before its first beat
  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1;
    shadow = registers;
  endtask

  function automatic void registers_reset();
    had_candidate fresh;
    fresh = new();
    registers = fresh.settings;
  endfunction

  // Report a segment, which must hold a pixel whose flag a multiple of 0 would change
  function automatic void report_segment(string name);
    if (!segments.exists(name)) begin
      error($sformatf("%s: no score", name));
      return;
    end
    note($sformatf("%s: %0d scores, %0d flagged, %0d that a multiple of 0 would flag otherwise", name,
                   segments[name].scores, segments[name].flags, segments[name].zero_differs));
    if (segments[name].zero_differs == 0)
      error($sformatf("%s: no flag that a multiple of 0 would change, the case is not decided", name));
  endfunction

  // Give the core a valid reference, with a core reset and five lines where there is none
  task automatic ensure_reference();
    if (candidate.model.reference_valid)
      return;
    core_reset_assert();
    repeat (4) @(negedge clk_core);
    core_reset_release();
    segment = "warm-up";
    push_lines(WARM_LINES, 1);
    wait_scores();
    if (!candidate.model.reference_valid)
      error("no valid reference after the warm-up");
  endtask

  // Phases

  // ID, refused writes with the core idle, the taken limits 0x101 and 0xFFFFFFFF, and STATUS clears right behind
  task automatic run_port();
    logic [31:0] value;
    int edges;
    logic [31:0] ignored;
    cfg_read(0, value);
    if (value !== EXPECTED_ID)
      error($sformatf("ID read 0x%08h, expected 0x%08h", value, EXPECTED_ID));
    cfg_write(3, THRESHOLD_A);
    foreach (values[n]) begin
      clear_status();
      refused_write(values[n], "core idle");
      check_refused(values[n], "core idle");
    end

    // Bits 31:8 are ignored on the taken writes too
    cfg_write(3, 32'h0000_0101);
    cfg_read(3, value);
    if (value !== 32'h01)
      error($sformatf("THRESHOLD read 0x%08h after a write of 0x00000101, expected 0x00000001", value));
    cfg_write(3, 32'hffff_ffff);
    cfg_read(3, value);
    if (value !== 32'hff)
      error($sformatf("THRESHOLD read 0x%08h after a write of 0xffffffff, expected 0x000000ff", value));
    cfg_read(4, value);
    if (value[4] !== 1'b0)
      error("STATUS bit 4 set by a THRESHOLD write in range");

    // Clear STATUS right behind each refused write, and refuse right behind each clear
    foreach (values[n]) begin
      cfg_present(1, 3, values[n]);
      refused_complete(values[n], "before a STATUS clear", ACK_EDGES, 1);
      cfg_raise(1, 4, 32'h10);
      cfg_complete(1, edges, ignored);
      cfg_read(4, value);
      if (value[4] !== 1'b0)
        error($sformatf("STATUS bit 4 set after a clear right behind the refused write of 0x%08h", values[n]));
      cfg_present(1, 4, 32'h10);
      cfg_complete(1, edges, ignored);
      cfg_raise(1, 3, values[n]);
      refused_complete(values[n], "behind a STATUS clear", ACK_EDGES_BEHIND, 0);
      check_refused(values[n], "behind a STATUS clear");
    end
    cfg_write(3, 8'h18);
  endtask

  // A refused write with the core reset asserted in its cycle, one while the reset is held and one in the first
  // clk_cfg cycle after it ends. The first image after the reset must use the multiple written before.
  task automatic run_core_reset();
    string name;
    foreach (values[n]) begin
      cfg_write(3, (n % 2 == 0) ? THRESHOLD_A : THRESHOLD_B);
      clear_status();
      segment = "traffic cut by the core reset";
      push_lines(1, 1);
      repeat (400) @(negedge clk_cfg);

      @(negedge clk_cfg);
      cfg_raise(1, 3, values[n]);
      core_reset_assert();
      refused_complete(values[n], "core reset asserted", ACK_EDGES, 0);
      check_refused(values[n], "core reset asserted");

      repeat (5) @(negedge clk_cfg);
      refused_write(values[n], "core in reset");
      check_refused(values[n], "core in reset");

      core_reset_release();
      @(negedge clk_cfg);
      cfg_raise(1, 3, values[n]);
      refused_complete(values[n], "first cycle after the core reset", ACK_EDGES, 0);
      check_refused(values[n], "first cycle after the core reset");

      name = $sformatf("image after the core reset, refused 0x%08h", values[n]);
      segment = name;
      push_lines(CORE_RESET_LINES, 1);
      wait_scores();
      report_segment(name);
    end
  endtask

  // A refused write lost in a register reset, an image started while the reset is held, a refused write as the first
  // request after it, and an image on the reset values
  task automatic run_cfg_reset();
    string held;
    string released;
    int starts;
    ensure_reference();
    foreach (values[n]) begin
      held = $sformatf("image in the register reset, refused 0x%08h", values[n]);
      released = $sformatf("image after the register reset, refused 0x%08h", values[n]);
      cfg_write(3, THRESHOLD_A);
      clear_status();

      // Lose the refused write in the reset, before its acknowledge
      @(negedge clk_cfg);
      cfg_raise(1, 3, values[n]);
      #5;
      rst_cfg_n = 0;
      registers_reset();
      repeat (3) @(negedge clk_cfg);
      cfg_req = 0;
      cfg_we = 0;

      // Start an image while the reset is held: no transfer runs, so the shadow keeps the multiple written before
      segment = held;
      starts = image_starts;
      push_lines(1, 1);
      while (image_starts == starts)
        @(posedge clk_core);
      repeat (4) @(negedge clk_cfg);

      // Refuse in the first cycle after the reset ends
      @(negedge clk_cfg);
      rst_cfg_n = 1;
      shadow_known = 0;
      cfg_raise(1, 3, values[n]);
      refused_complete(values[n], "first request after the register reset", ACK_EDGES_AFTER_CFG_RESET, 0);
      check_refused(values[n], "first request after the register reset");
      wait_sent();

      // Start an image on the reset values once they have reached the shadow
      repeat (RESET_WINDOW) @(negedge clk_cfg);
      shadow = registers;
      shadow_known = 1;
      segment = released;
      push_lines(1, 1);
      wait_scores();
      report_segment(held);
      report_segment(released);
    end
  endtask

  // A refused write presented two cycles before an image start, in its clk_cfg cycle and after it
  task automatic run_image_start();
    string name;
    string moments[3] = '{"before", "same cycle", "after"};
    int starts;
    ensure_reference();
    cfg_write(3, THRESHOLD_B);
    foreach (values[n]) begin
      for (int offset = 0; offset < 3; offset++) begin
        clear_status();
        wait_sent();
        name = $sformatf("image start, refused 0x%08h %0s", values[n], moments[offset]);
        segment = name;
        starts = image_starts;
        case (offset)
          0: begin
            refused_write(values[n], name);
            @(negedge clk_cfg);
            push_lines(1, 1);
          end
          1: begin
            @(negedge clk_cfg);
            push_lines(1, 1);
            cfg_raise(1, 3, values[n]);
            refused_complete(values[n], name, ACK_EDGES, 0);
          end
          default: begin
            push_lines(1, 1);
            while (image_starts == starts)
              @(posedge clk_core);
            refused_write(values[n], name);
          end
        endcase
        check_refused(values[n], name);
      end
    end
    wait_scores();
    foreach (values[n])
      for (int offset = 0; offset < 3; offset++)
        report_segment($sformatf("image start, refused 0x%08h %0s", values[n], moments[offset]));
  endtask

  // A refused write right behind a taken write's acknowledge, and a taken write right behind a refused one's
  task automatic run_valid_write();
    string taken_first;
    string refused_first;
    int edges;
    logic [31:0] ignored;
    ensure_reference();
    foreach (values[n]) begin
      taken_first = $sformatf("taken 0x%02h, then refused 0x%08h", THRESHOLD_A, values[n]);
      refused_first = $sformatf("refused 0x%08h, then taken 0x%02h", values[n], THRESHOLD_B);
      clear_status();
      cfg_present(1, 3, THRESHOLD_A);
      cfg_complete(1, edges, ignored);
      cfg_wdata = values[n];
      refused_complete(values[n], "behind a taken write", ACK_EDGES_BEHIND, 0);
      check_refused(values[n], "behind a taken write");
      segment = taken_first;
      push_lines(1, 1);
      wait_sent();

      cfg_present(1, 3, values[n]);
      refused_complete(values[n], "before a taken write", ACK_EDGES, 1);
      cfg_wdata = THRESHOLD_B;
      cfg_complete(0, edges, ignored);
      check_refused(values[n], "before a taken write");
      segment = refused_first;
      push_lines(1, 1);
      wait_sent();
    end
    wait_scores();
    foreach (values[n]) begin
      report_segment($sformatf("taken 0x%02h, then refused 0x%08h", THRESHOLD_A, values[n]));
      report_segment($sformatf("refused 0x%08h, then taken 0x%02h", values[n], THRESHOLD_B));
    end
  endtask

  // A THRESHOLD of 0 left by a scan shift, then the resets that the integration notes ask for after a scan test. The
  // register reset must return THRESHOLD to 0x18 before the first image. +scan_reset=core gives the core reset alone.
  task automatic run_scan_state();
    string name;
    string resets;
    logic [31:0] value;
    resets = "both";
    void'($value$plusargs("scan_reset=%s", resets));
    ensure_reference();
    cfg_write(3, THRESHOLD_A);

    // Deposit the shift's 0 into the register, as chain 7 can leave it
    @(negedge clk_cfg);
    force dut.u_config.threshold = 8'd0;
    @(negedge clk_cfg);
    release dut.u_config.threshold;
    core_reset_assert();
    if (resets != "core") begin
      rst_cfg_n = 0;
      registers_reset();
    end
    repeat (4) @(negedge clk_cfg);
    rst_cfg_n = 1;
    repeat (4) @(negedge clk_cfg);
    core_reset_release();
    if (resets == "core")
      note("core reset alone after the scan state");

    cfg_read(3, value);
    if (value !== 32'h18)
      error($sformatf("THRESHOLD read 0x%08h after the scan state and the resets, expected 0x00000018", value));
    name = "image after the scan state and the resets";
    segment = name;
    push_lines(CORE_RESET_LINES, 1);
    wait_scores();
    report_segment(name);
  endtask

  // Read a comma-separated list of hexadecimal values
  function automatic void parse_values(string text);
    int stop;
    logic [31:0] value;
    values.delete();
    for (int start = 0; start < text.len(); start = stop + 1) begin
      stop = start;
      while (stop < text.len() && text[stop] != ",")
        stop++;
      if ($sscanf(text.substr(start, stop - 1), "%h", value) != 1 || value[7:0] != 8'd0)
        error($sformatf("+values: %0s is not a value whose bits 7:0 are 0", text.substr(start, stop - 1)));
      else
        values.push_back(value);
    end
  endfunction

  initial begin
    string phases;
    string value_text;
    string name;
    int stop;
    phases = "port,core_reset,cfg_reset,image_start,valid_write,scan_state";
    value_text = "0,100,ffffff00";
    void'($value$plusargs("phases=%s", phases));
    void'($value$plusargs("values=%s", value_text));
    scene = new();
    candidate = new();
    registers = candidate.settings;
    shadow = registers;
    parse_values(value_text);
    $display("threshold cases: phases %0s, refused values %0s", phases, value_text);

    // Release the register reset first, then the core
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1;
    repeat (4) @(negedge clk_cfg);
    core_reset_release();
    repeat (60) @(negedge clk_core);

    for (int start = 0; start < phases.len(); start = stop + 1) begin
      stop = start;
      while (stop < phases.len() && phases[stop] != ",")
        stop++;
      name = phases.substr(start, stop - 1);
      phase = name;
      note("phase starts");
      case (name)
        "port": run_port();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "image_start": run_image_start();
        "valid_write": run_valid_write();
        "scan_state": run_scan_state();
        default: error($sformatf("unknown phase %0s", name));
      endcase
      note($sformatf("phase ends, %0d refused writes and %0d scores checked so far", refused_checked, scores_taken));
    end
    phase = "end";
    if (refused_checked == 0)
      error("no refused write was checked");
    finish_run();
  end

endmodule
