// Reset, crossing and floor timing cases

`timescale 1ns / 1ps

module survivor_cases_tb;

  import had_model_pkg::*;
  import had_bench_pkg::*;

  localparam int LINE = 256;
  localparam int WARM_LINES = 5;
  localparam int MAX_ERRORS = 10;
  localparam longint WATCHDOG_CYCLES = 2_000_000;

  // s_pix_tready is first sampled high at the 41st clk_core edge after rst_core_n rises. Two edges release the
  // synchronizer, 36 write the reset basis and zero means, and core_ready and tready take one edge each.
  localparam int FIRST_READY_EDGE = 41;
  localparam int RELEASES = 24;

  // A shadow write presented right after another's acknowledge waits for the crossing to settle, three clk_cfg cycles
  // and a low acknowledge, and is acknowledged no sooner than the 9th clk_cfg edge
  localparam int SETTLED_ACK_EDGES = 9;
  localparam int WRITE_PAIRS = 24;

  // A threshold multiple of 0.5 lets the background through, so the floor alone decides the flags. Bright anomalies
  // score about 6,000,000 to 13,000,000, between the two floors.
  localparam int THRESHOLD_SCENE = 8'h08;
  localparam int FLOOR_HIGH = 2_000_000;
  localparam int FLOOR_TOP = 50_000_000;

  typedef struct {
    logic [31:0] data;
    bit tuser;
    bit tlast;
  } survivor_beat_t;

  typedef struct {
    int scores;
    int flags;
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

  // Register mirror, as acknowledged
  had_settings_t registers;
  bit write_pending = 0;

  // Pixel driver
  had_scene scene;
  survivor_beat_t beat_queue[$];
  survivor_beat_t offered;
  bit offering = 0;

  // Model, fed with every beat since the core reset
  had_candidate candidate;
  bit in_image = 0;
  int position = 0;
  longint pixels_done = 0;

  // Score tracking
  longint scores_taken = 0;
  string pixel_segments[$];
  string segment = "warm-up";
  segment_t segments[string];

  // Release measurement
  bit measuring = 0;
  int release_edges = 0;
  int first_ready = 0;

  // Report helpers

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, phase, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("survivor cases: PASS");
      $finish;
      return;
    end
    $display("survivor cases: FAIL, %0d errors", errors);
    $fatal(1);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("[%0d] %s: ERROR %s", core_cycle, phase, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  // Pixel input

  function automatic void take_beat(survivor_beat_t beat);
    if (beat.tuser) begin
      if (write_pending)
        error("image started while a shadow write was waiting, the case is not decided");
      candidate.settings = registers;
      in_image = 1;
      position = 0;
    end
    void'(candidate.model.beat(beat.data, beat.tuser, beat.tlast, candidate.settings.line_length,
                               candidate.settings.rank, candidate.settings.threshold,
                               candidate.settings.floor_value));
    if (!in_image)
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
    if (pixel % 50 == 7)
      return SCENE_ANOMALY;
    if (pixel % 50 == 17)
      return SCENE_MODERATE;
    return SCENE_BACKGROUND;
  endfunction

  // Queue whole lines, bright anomalies at pixels 7, 57, ... and moderate ones at 17, 67, ...
  function automatic void push_lines(int lines, bit image_start);
    had_beat_t beat[BEATS];
    survivor_beat_t next;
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
    if (got != expected)
      error($sformatf("score beat %0d (%s): expected score %0d flag %0d tuser %0d tlast %0d, got score %0d flag %0d tuser %0d tlast %0d",
                      scores_taken, name, expected.score, expected.flag, expected.tuser, expected.tlast, got.score,
                      got.flag, got.tuser, got.tlast));
    if (!segments.exists(name))
      segments[name] = '{default: 0};
    segments[name].scores++;
    if (got.flag)
      segments[name].flags++;
    scores_taken++;
  endfunction

  // Sample the ports before the edge, then offer the next beat
  always @(posedge clk_core) begin
    bit accepted;
    core_cycle++;
    if (measuring) begin
      release_edges++;
      if (first_ready == 0 && s_pix_tready === 1'b1)
        first_ready = release_edges;
    end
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

  // Register port

  // Present a request at a falling clk_cfg edge
  task automatic cfg_present(bit write, int address, logic [31:0] value);
    if (!cfg_req)
      @(negedge clk_cfg);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = 4'(address);
    cfg_wdata = value;
    write_pending = write;
  endtask

  // Wait for the acknowledge, counting falling clk_cfg edges, and follow the registers
  task automatic cfg_complete(bit keep_request, output int edges, output logic [31:0] read_data);
    edges = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
      if (edges > 1000) begin
        error($sformatf("no acknowledge for address %0d", cfg_addr));
        cfg_req = 0;
        write_pending = 0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    if (cfg_we) begin
      case (int'(cfg_addr))
        3: registers.threshold = int'(cfg_wdata[7:0]);
        5: registers.floor_value = int'(cfg_wdata[30:0]);
        default: ;
      endcase
    end
    write_pending = 0;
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

  // Core reset

  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 0;
    beat_queue.delete();
    offering = 0;
    in_image = 0;
    position = 0;
    pixel_segments.delete();
    candidate = new();
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1;
  endtask

  function automatic segment_t report_segment(string name);
    if (!segments.exists(name)) begin
      error($sformatf("%s: no score", name));
      return '{default: 0};
    end
    note($sformatf("%s: %0d scores, %0d flagged", name, segments[name].scores, segments[name].flags));
    return segments[name];
  endfunction

  // Phases

  // Release the core reset at moving points of both clocks and see that s_pix_tready waits for the synchronizer and
  // the reset sequence, with a beat offered all along
  task automatic run_core_release();
    int shortest;
    int longest;
    survivor_beat_t beat;
    shortest = 1_000_000;
    longest = 0;
    for (int i = 0; i < RELEASES; i++) begin
      core_reset_assert();
      repeat (4 + i % 5) @(negedge clk_core);
      #(0.29 * i);
      rst_core_n = 1;
      release_edges = 0;
      first_ready = 0;
      measuring = 1;
      beat.data = $urandom();
      beat.tuser = 0;
      beat.tlast = 0;
      beat_queue.push_back(beat);
      while (first_ready == 0 && release_edges < 200)
        @(posedge clk_core);
      measuring = 0;
      if (first_ready == 0)
        error("s_pix_tready not high 200 edges after the core reset ended");
      else if (first_ready < FIRST_READY_EDGE)
        error($sformatf("release %0d: s_pix_tready first sampled high at edge %0d after the core reset ended, before edge %0d",
                        i, first_ready, FIRST_READY_EDGE));
      else if (first_ready > FIRST_READY_EDGE + 1)
        error($sformatf("release %0d: s_pix_tready first sampled high at edge %0d after the core reset ended, after edge %0d",
                        i, first_ready, FIRST_READY_EDGE + 1));
      if (first_ready < shortest)
        shortest = first_ready;
      if (first_ready > longest)
        longest = first_ready;
      wait_sent();
    end
    note($sformatf("%0d releases: s_pix_tready first high at edges %0d to %0d", RELEASES, shortest, longest));
  endtask

  // Write THRESHOLD twice back to back at moving points of both clocks and count the second acknowledge's edges
  task automatic run_ack_spacing();
    int edges;
    int shortest;
    int longest;
    logic [31:0] ignored;
    shortest = 1_000_000;
    longest = 0;
    for (int i = 0; i < WRITE_PAIRS; i++) begin
      #(0.71 * i);
      cfg_present(1, 3, 8'h20 + 2 * i);
      cfg_complete(1, edges, ignored);
      cfg_wdata = 8'h21 + 2 * i;
      write_pending = 1;
      cfg_complete(0, edges, ignored);
      if (edges < SETTLED_ACK_EDGES)
        error($sformatf("pair %0d: second THRESHOLD write acknowledged after %0d clk_cfg edges, before edge %0d", i,
                        edges, SETTLED_ACK_EDGES));
      if (edges < shortest)
        shortest = edges;
      if (edges > longest)
        longest = edges;
      repeat (3) @(negedge clk_cfg);
    end
    note($sformatf("%0d pairs: second acknowledge after %0d to %0d clk_cfg edges", WRITE_PAIRS, shortest, longest));
    cfg_write(3, 8'h18);
  endtask

  // A FLOOR write inside an image leaves the image on its old floor, and the next image takes the new one
  task automatic run_floor_in_image();
    segment_t s;
    longint first;
    cfg_write(3, THRESHOLD_SCENE);
    cfg_write(5, FLOOR_HIGH);
    core_reset_assert();
    repeat (4) @(negedge clk_core);
    core_reset_release();
    segment = "warm-up";
    first = pixels_done;
    push_lines(WARM_LINES + 2, 1);
    wait_pixels(first + WARM_LINES * LINE);
    segment = "high, before the write";
    wait_pixels(first + WARM_LINES * LINE + 40);
    cfg_write(5, FLOOR_TOP);
    note("FLOOR written inside the image");
    segment = "high, after the write";
    wait_sent();
    segment = "top, next image";
    push_lines(1, 1);
    wait_scores();
    void'(report_segment("high, before the write"));
    s = report_segment("high, after the write");
    if (s.flags == 0)
      error("high, after the write: no flag, the old floor was not seen in force");
    s = report_segment("top, next image");
    if (s.flags != 0)
      error("top, next image: flags above the new floor");
    cfg_write(5, 0);
    cfg_write(3, 8'h18);
  endtask

  initial begin
    string phases;
    string name;
    int stop;
    phases = "core_release,ack_spacing,floor_in_image";
    void'($value$plusargs("phases=%s", phases));
    scene = new();
    candidate = new();
    registers = candidate.settings;
    $display("survivor cases: phases %0s", phases);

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
        "core_release": run_core_release();
        "ack_spacing": run_ack_spacing();
        "floor_in_image": run_floor_in_image();
        default: error($sformatf("unknown phase %0s", name));
      endcase
      note($sformatf("phase ends, %0d scores compared so far", scores_taken));
    end
    phase = "end";
    finish_run();
  end

endmodule
