// STATUS events across a core reset and a register reset

`timescale 1ns / 1ps

module status_reset_cases_tb;

  import had_model_pkg::*;
  import had_bench_pkg::*;

  localparam int LINE = 256;
  localparam int EVENT_BEAT = 10;
  localparam int FILL_BEATS = 16;
  localparam int DELAY_LAST = 8;
  localparam int DELAY_KEPT = 2;
  localparam int PHASES = 8;
  localparam int RESET_CYCLES = 10;
  localparam int ARRIVAL_CFG_CYCLES = 18;
  localparam int CASE_CYCLES = 60_000;
  localparam real CORE_PERIOD = 7.142;
  localparam real CFG_PERIOD = 20.0;
  localparam real PHASE_STEP = CFG_PERIOD / PHASES;

  // The clk_core edges fall every 1.43 ns of the clk_cfg period, so a window of 1.5 ns always holds one within 14
  // cycles. The event beat waits in a gap of tvalid for that edge.
  localparam real PHASE_WINDOW = 1.5;
  localparam int PHASE_WAIT_LIMIT = 40;

  // Register reset cases
  localparam int CFG_RESET_CYCLES = 3;
  localparam int WINDOW_EDGE_LAST = 28;
  localparam int LINE_EDGE_LAST = 12;
  localparam int LINE_PHASE_STEP = 2;
  localparam int TEST_MODE_PULSES = 4;

  // An event's pulse rises two clk_core edges after the edge that accepts its beat. u_cfg_reset_sync releases the
  // register file at the second clk_cfg edge after rst_cfg_n rises, and the settle count then runs for three
  // cycles, so a pulse already high at the third edge is taken as a level and never counted. That edge falls at
  // most three clk_cfg cycles after the release, and no event accepted later than this may be lost.
  localparam real WINDOW_BOUND = 3 * CFG_PERIOD - 2 * CORE_PERIOD;
  real window_bound = WINDOW_BOUND;

  typedef struct {
    logic [31:0] data;
    bit tuser;
    bit tlast;
    bit timed;
    bit planned;
    bit second;
  } status_beat_t;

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
  string bits = "0,1,2,3";
  string parts = "core_reset,release,register_reset";
  int max_errors = 10;
  string case_name = "start";
  longint core_cycle = 0;
  int errors = 0;

  // Pixel driver
  had_scene scene;
  had_beat_t pixel_beats[BEATS];
  int pixel_position = BEATS;
  status_beat_t beat_queue[$];
  status_beat_t offered;
  bit offering = 0;
  real phase_target = 0.0;
  int phase_wait = 0;
  real last_core_rise = 0.0;

  // Planned beat, accepted at a given clk_core edge after a planned release of rst_cfg_n
  bit plan_ready = 0;
  real release_plan = 0.0;
  int planned_edge = 0;

  // Event beat and its arrival in STATUS
  longint case_start = 0;
  bit event_taken = 0;
  real event_time = 0.0;
  real event_phase = 0.0;
  bit second_taken = 0;
  real second_time = 0.0;
  longint cfg_edges = 0;
  longint event_cfg_edge = 0;
  real last_cfg_rise = 0.0;
  int watch_bit = -1;
  bit status_seen = 0;
  int status_edges = 0;

  // Results of the core reset cases
  int cases = 0;
  int kept_cases = 0;
  int kept_set = 0;
  int early_cases = 0;
  int early_lost = 0;
  int fewest_edges = 1_000;
  int most_edges = 0;

  // Results of the release cases
  int releases_checked = 0;
  bit [7:0] release_eighths = '0;
  int pair_cases = 0;
  int test_mode_pulses = 0;

  // Results of the register reset cases
  int window_cases = 0;
  int window_lost = 0;
  real latest_lost = -1.0;
  real earliest_set = 1.0e9;
  real bit_latest_lost[4];
  real set_delays[$];

  function automatic string event_name(int bit_index);
    case (bit_index)
      0: return "s_pix_tlast on beat 10 of pixel 1";
      1: return "no s_pix_tlast on the line's last beat";
      2: return "s_pix_tuser on beat 10 of pixel 0";
      default: return "s_pix_tuser on beat 0 of pixel 1";
    endcase
  endfunction

  // Report helpers

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, case_name, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("status reset cases: PASS, %0d core reset cases, %0d release pairs, %0d register reset cases, %0d releases of rst_cfg_n checked",
               cases, pair_cases, window_cases, releases_checked);
      $finish;
      return;
    end
    $display("status reset cases: FAIL, %0d errors", errors);
    $fatal(1);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("[%0d] %s: ERROR %s", core_cycle, case_name, text);
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic bit listed(string list, string name);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == name)
          return 1;
        start = i + 1;
      end
    return 0;
  endfunction

  function automatic bit bit_selected(int bit_index);
    return listed(bits, $sformatf("%0d", bit_index));
  endfunction

  function automatic real cycles_of(real delay);
    return delay / CFG_PERIOD;
  endfunction

  // Offset of a time after the last rising clk_cfg edge
  function automatic real cfg_offset(real at);
    real offset;
    offset = at - last_cfg_rise;
    while (offset >= CFG_PERIOD)
      offset -= CFG_PERIOD;
    return offset;
  endfunction

  // Beats of background pixels, with the side bands added by the caller
  function automatic status_beat_t plain_beat();
    status_beat_t beat;
    if (pixel_position == BEATS) begin
      scene.beats(SCENE_BACKGROUND, pixel_beats);
      pixel_position = 0;
    end
    beat.data = pixel_beats[pixel_position].data;
    beat.tuser = 0;
    beat.tlast = 0;
    beat.timed = 0;
    beat.planned = 0;
    beat.second = 0;
    pixel_position++;
    return beat;
  endfunction

  function automatic void push_plain(int count, bit image_start);
    status_beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat = plain_beat();
      beat.tuser = image_start && i == 0;
      beat_queue.push_back(beat);
    end
  endfunction

  // Queue an image up to the beat of the event
  function automatic void push_lead(int bit_index);
    pixel_position = BEATS;
    case (bit_index)
      0: push_plain(BEATS + EVENT_BEAT, 1);
      1: push_plain(LINE * BEATS - 1, 1);
      2: push_plain(EVENT_BEAT, 1);
      default: push_plain(BEATS, 1);
    endcase
  endfunction

  function automatic status_beat_t event_beat(int bit_index);
    status_beat_t beat;
    beat = plain_beat();
    beat.tlast = bit_index == 0;
    beat.tuser = bit_index >= 2;
    beat.timed = 1;
    return beat;
  endfunction

  // Queue an image up to the beat of the event, that beat and the beats that follow it into the reset
  function automatic void push_event(int bit_index);
    push_lead(bit_index);
    beat_queue.push_back(event_beat(bit_index));
    push_plain(FILL_BEATS, 0);
  endfunction

  // Offer beats at the falling edge, where s_pix_tready already shows the next rising edge. A timed beat waits
  // for an edge of its phase with s_pix_tready high, a planned one for its edge after the release.
  function automatic void offer_phased();
    real offset;
    offset = cfg_offset($realtime + CORE_PERIOD / 2);
    if (s_pix_tready === 1'b1 && offset >= phase_target && offset < phase_target + PHASE_WINDOW) begin
      offered = beat_queue.pop_front();
      offering = 1;
    end
    else if (s_pix_tready === 1'b1) begin
      phase_wait++;
      if (phase_wait > PHASE_WAIT_LIMIT) begin
        error($sformatf("no clk_core edge at %.2f ns after a clk_cfg edge in %0d cycles", phase_target,
                        PHASE_WAIT_LIMIT));
        finish_run();
      end
    end
  endfunction

  function automatic void offer_planned();
    int edge_number;
    if (!plan_ready)
      return;
    edge_number = int'($ceil(($realtime + CORE_PERIOD / 2 - release_plan) / CORE_PERIOD));
    if (edge_number == planned_edge) begin
      if (s_pix_tready !== 1'b1) begin
        error($sformatf("s_pix_tready low at clk_core edge %0d after the release", planned_edge));
        finish_run();
      end
      offered = beat_queue.pop_front();
      offering = 1;
    end
    else if (edge_number > planned_edge) begin
      error($sformatf("clk_core edge %0d after the release passed before the beat was offered", planned_edge));
      finish_run();
    end
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n && !offering && beat_queue.size() > 0) begin
      if (!beat_queue[0].timed) begin
        offered = beat_queue.pop_front();
        offering = 1;
      end
      else if (beat_queue[0].planned)
        offer_planned();
      else
        offer_phased();
    end
    s_pix_tvalid = offering;
    s_pix_tdata = offering ? offered.data : 32'd0;
    s_pix_tuser = offering && offered.tuser;
    s_pix_tlast = offering && offered.tlast;
  end

  // Take beats at the rising edge and note the event's edge
  always @(posedge clk_core) begin
    core_cycle++;
    last_core_rise = $realtime;
    if (rst_core_n && offering && s_pix_tready === 1'b1) begin
      if (offered.timed) begin
        event_taken = 1;
        event_time = $realtime;
        event_phase = cfg_offset($realtime);
        event_cfg_edge = cfg_edges;
      end
      if (offered.second) begin
        second_taken = 1;
        second_time = $realtime;
      end
      offering = 0;
    end
    if (core_cycle - case_start > CASE_CYCLES) begin
      error($sformatf("watchdog: case not done after %0d cycles", CASE_CYCLES));
      finish_run();
    end
  end

  // Count clk_cfg edges up to the one that sets the STATUS bit
  always @(posedge clk_cfg) begin
    cfg_edges++;
    last_cfg_rise = $realtime;
  end

  always @(negedge clk_cfg) begin
    if (event_taken && watch_bit >= 0 && !status_seen && dut.u_config.status[watch_bit] === 1'b1) begin
      status_seen = 1;
      status_edges = int'(cfg_edges - event_cfg_edge);
    end
  end

  // Check every release of rst_cfg_n in functional mode. The stretcher's reset must hold through the first
  // clk_core edge after rst_cfg_n rises and end at the second.
  always @(posedge rst_cfg_n) begin
    if (test_mode === 1'b0) begin
      real fraction;
      fraction = ($realtime - last_core_rise) / CORE_PERIOD;
      @(posedge clk_core);
      @(negedge clk_core);
      if (dut.status_rst_n !== 1'b0)
        error($sformatf("status_rst_n high after the first clk_core edge after rst_cfg_n rose %.3f cycle after an edge",
                        fraction));
      @(posedge clk_core);
      @(negedge clk_core);
      if (rst_cfg_n === 1'b1 && dut.status_rst_n !== 1'b1)
        error($sformatf("status_rst_n low after the second clk_core edge after rst_cfg_n rose %.3f cycle after an edge",
                        fraction));
      releases_checked++;
      release_eighths[int'($floor(fraction * 8)) % 8] = 1'b1;
    end
  end

  // Register port

  task automatic cfg_access(bit write, int address, logic [31:0] value, output logic [31:0] read_data);
    int edges;
    @(negedge clk_cfg);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = 4'(address);
    cfg_wdata = value;
    edges = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 1000);
    if (cfg_ack !== 1'b1)
      error($sformatf("no acknowledge for address %0d", address));
    read_data = cfg_rdata;
    cfg_req = 0;
    cfg_we = 0;
  endtask

  task automatic cfg_write(int address, logic [31:0] value);
    logic [31:0] ignored;
    cfg_access(1, address, value, ignored);
  endtask

  task automatic cfg_read(int address, output logic [31:0] value);
    cfg_access(0, address, 0, value);
  endtask

  // Waits

  task automatic wait_ready(string when);
    int edges;
    edges = 0;
    while (s_pix_tready !== 1'b1 && edges < 200) begin
      @(posedge clk_core);
      edges++;
    end
    if (s_pix_tready !== 1'b1)
      error($sformatf("s_pix_tready not high 200 cycles %0s", when));
  endtask

  // Both resets, the registers through the crossing and STATUS cleared
  task automatic bring_up();
    logic [31:0] status;
    rst_core_n = 0;
    rst_cfg_n = 0;
    beat_queue.delete();
    offering = 0;
    plan_ready = 0;
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1;
    repeat (4) @(negedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1;
    wait_ready("after the resets");
    cfg_write(1, LINE);
    cfg_write(2, 4);
    cfg_write(3, 8'h20);
    cfg_write(5, 1000);
    cfg_write(4, 32'h1F);
    cfg_read(4, status);
    if (status !== 32'd0)
      error($sformatf("STATUS read 0x%02x after its clear, expected 0", status));
  endtask

  function automatic void start_case(string name);
    case_name = name;
    case_start = core_cycle;
    event_taken = 0;
    second_taken = 0;
    status_seen = 0;
    phase_wait = 0;
  endfunction

  // Make the event at edge k, assert rst_core_n between edges k + d and k + d + 1, and read STATUS once it has had
  // time to arrive
  task automatic run_case(int bit_index, int delay, int phase_index, output bit set);
    logic [31:0] status;
    logic [31:0] expected;
    real reset_fraction;
    string timing;
    string where;
    start_case($sformatf("bit %0d d %0d phase %0d", bit_index, delay, phase_index));
    bring_up();

    watch_bit = bit_index;
    phase_target = phase_index * PHASE_STEP;
    push_event(bit_index);
    wait (event_taken);

    // Move the reset through the clk_core cycle with the phase
    reset_fraction = 0.125 + 0.25 * (phase_index % 4);
    #(event_time + (delay + reset_fraction) * CORE_PERIOD - $realtime);
    rst_core_n = 0;
    beat_queue.delete();
    offering = 0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    wait_ready("after the core reset");
    repeat (ARRIVAL_CFG_CYCLES) @(posedge clk_cfg);
    cfg_read(4, status);
    watch_bit = -1;
    cases++;

    // Judge the bit and the other bits, which no beat of the case sets
    expected = 32'd1 << bit_index;
    timing = $sformatf("edge k %.2f ns after a clk_cfg edge, rst_core_n %.3f cycle after edge k + d", event_phase,
                       reset_fraction);
    where = $sformatf("d %0d, phase %0d (%0s), read 0x%02x", delay, phase_index, timing, status);
    if (status_seen)
      $display("- %s: %0s, STATUS 0x%02x, bit set at clk_cfg edge %0d after edge k", case_name, timing, status,
               status_edges);
    else
      $display("- %s: %0s, STATUS 0x%02x, bit not set", case_name, timing, status);
    if ((status & ~expected) !== 32'd0)
      error($sformatf("STATUS bits other than %0d set: %0s", bit_index, where));
    set = status[bit_index] === 1'b1;
    if (delay < DELAY_KEPT) begin
      early_cases++;
      if (!set)
        early_lost++;
    end
    else begin
      kept_cases++;
      kept_set += set;
      if (!set)
        error($sformatf("STATUS bit %0d not set, %0s", bit_index, where));
    end
    if (status_seen && set) begin
      if (status_edges < fewest_edges)
        fewest_edges = status_edges;
      if (status_edges > most_edges)
        most_edges = status_edges;
    end
  endtask

  task automatic core_reset_part();
    int set_count;
    bit set;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (!bit_selected(bit_index))
        continue;
      for (int delay = 0; delay <= DELAY_LAST; delay++) begin
        set_count = 0;
        for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
          run_case(bit_index, delay, phase_index, set);
          set_count += set;
        end
        case_name = $sformatf("bit %0d d %0d", bit_index, delay);
        if (delay < DELAY_KEPT)
          note($sformatf("%0s, set in %0d of %0d phases, inside the window that loses it with the image in flight",
                         event_name(bit_index), set_count, PHASES));
        else
          note($sformatf("%0s, set in %0d of %0d phases", event_name(bit_index), set_count, PHASES));
      end
    end

    case_name = "core reset";
    note($sformatf("d 0 and 1: the event lost in %0d of %0d cases", early_lost, early_cases));
    note($sformatf("d %0d to %0d: the event kept in %0d of %0d cases", DELAY_KEPT, DELAY_LAST, kept_set, kept_cases));
    if (most_edges > 0)
      note($sformatf("STATUS bit set %0d to %0d clk_cfg edges after the accepting clk_core edge", fewest_edges,
                     most_edges));
  endtask

  // Accept one event beat while rst_cfg_n is low and one of the same bit at the next edge, with rst_cfg_n released
  // between the two. The stretcher's reset clears the first at its second clk_core edge, and the second's pulse
  // rises before the register file counts edges, so STATUS must stay 0. A stretcher released one edge early holds
  // the second event pending behind the first, and its later pulse then reaches STATUS.
  task automatic run_pair(int bit_index, int phase_index);
    logic [31:0] status;
    real release_fraction;
    status_beat_t beat;
    string timing;
    start_case($sformatf("release bit %0d phase %0d", bit_index, phase_index));
    bring_up();
    rst_cfg_n = 0;

    phase_target = phase_index * PHASE_STEP;
    push_lead(bit_index);
    beat_queue.push_back(event_beat(bit_index));
    beat = event_beat(bit_index);
    beat.timed = 0;
    beat.second = 1;
    beat_queue.push_back(beat);
    wait (event_taken);

    // Release rst_cfg_n at a moving point of the clk_core cycle after the first beat
    release_fraction = 0.0625 + 0.125 * phase_index;
    #(event_time + release_fraction * CORE_PERIOD - $realtime);
    rst_cfg_n = 1;
    wait (second_taken);
    if (second_time - event_time > CORE_PERIOD + 0.01)
      error($sformatf("second beat accepted %.3f ns after the first, not at the next clk_core edge",
                      second_time - event_time));

    repeat (ARRIVAL_CFG_CYCLES) @(posedge clk_cfg);
    cfg_read(4, status);
    pair_cases++;
    timing = $sformatf("first beat %.2f ns after a clk_cfg edge, rst_cfg_n %.4f cycle after it", event_phase,
                       release_fraction);
    $display("- %s: %0s, STATUS 0x%02x", case_name, timing, status);
    if (status[bit_index] === 1'b1)
      error($sformatf("STATUS bit %0d set after a release between two events, read 0x%02x, %0s", bit_index, status,
                      timing));
    else if (status !== 32'd0)
      error($sformatf("STATUS read 0x%02x after a release between two bit %0d events, expected 0, %0s", status,
                      bit_index, timing));
  endtask

  // With test_mode at 1 and the core held in reset, status_rst_n must follow rst_cfg_n at once
  task automatic run_test_mode();
    start_case("release test_mode");
    rst_core_n = 0;
    beat_queue.delete();
    offering = 0;
    repeat (2) @(negedge clk_cfg);
    test_mode = 1;
    for (int pulse = 0; pulse < TEST_MODE_PULSES; pulse++) begin
      @(posedge clk_cfg);
      #(1.25 + pulse * 4.5);
      rst_cfg_n = 0;
      #0.1;
      if (dut.status_rst_n !== 1'b0)
        error($sformatf("pulse %0d: status_rst_n high with rst_cfg_n low in test mode", pulse));
      repeat (3) @(posedge clk_cfg);
      #(2.75 + pulse * 4.5);
      rst_cfg_n = 1;
      #0.1;
      if (dut.status_rst_n !== 1'b1)
        error($sformatf("pulse %0d: status_rst_n low just after rst_cfg_n rose in test mode", pulse));
      @(posedge clk_core);
      @(negedge clk_core);
      if (dut.status_rst_n !== 1'b1)
        error($sformatf("pulse %0d: status_rst_n low after the first clk_core edge in test mode", pulse));
      test_mode_pulses++;
    end
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 0;
    #0.1;
    if (dut.status_rst_n !== 1'b1)
      error("status_rst_n low when test_mode returned to 0");
  endtask

  task automatic release_part();
    for (int bit_index = 0; bit_index <= 2; bit_index += 2) begin
      if (!bit_selected(bit_index))
        continue;
      for (int phase_index = 0; phase_index < PHASES; phase_index++)
        run_pair(bit_index, phase_index);
    end
    run_test_mode();
    case_name = "release";
    note($sformatf("STATUS 0 after %0d releases between two events of bit 0 or 2", pair_cases));
    note($sformatf("status_rst_n followed rst_cfg_n in %0d pulses with test_mode at 1", test_mode_pulses));
  endtask

  // Release rst_cfg_n with the core running and accept the event beat at clk_core edge e after the release
  task automatic run_window(int bit_index, int edge_index, int phase_index, output bit set);
    logic [31:0] status;
    logic [31:0] expected;
    real release_offset;
    real release_time;
    real delay;
    status_beat_t beat;
    string timing;
    start_case($sformatf("register reset bit %0d e %0d phase %0d", bit_index, edge_index, phase_index));
    bring_up();

    push_lead(bit_index);
    beat = event_beat(bit_index);
    beat.planned = 1;
    beat_queue.push_back(beat);
    while (beat_queue.size() > 1 || offering)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    wait_ready("before the register reset");

    // Plan the release a clk_cfg cycle ahead, so that the beat can be offered before it
    @(negedge clk_cfg);
    rst_cfg_n = 0;
    repeat (CFG_RESET_CYCLES - 1) @(posedge clk_cfg);
    release_offset = (phase_index + 0.5) * PHASE_STEP;
    release_plan = $realtime + CFG_PERIOD + release_offset;
    planned_edge = edge_index;
    plan_ready = 1;
    @(posedge clk_cfg);
    #(release_offset);
    rst_cfg_n = 1;
    release_time = $realtime;
    wait (event_taken);
    plan_ready = 0;
    delay = event_time - release_time;
    if (delay <= (edge_index - 1) * CORE_PERIOD || delay > edge_index * CORE_PERIOD + 0.01)
      error($sformatf("event beat accepted %.3f ns after the release, not at clk_core edge %0d", delay, edge_index));

    repeat (ARRIVAL_CFG_CYCLES) @(posedge clk_cfg);
    cfg_read(4, status);
    window_cases++;

    // Judge the bit against the bound and the other bits
    expected = 32'd1 << bit_index;
    set = status[bit_index] === 1'b1;
    timing = $sformatf("release %.2f ns after a clk_cfg edge, beat %.2f ns (%.3f clk_cfg cycles) after it",
                       release_offset, delay, cycles_of(delay));
    $display("- %s: %0s, STATUS 0x%02x", case_name, timing, status);
    if ((status & ~expected) !== 32'd0)
      error($sformatf("STATUS bits other than %0d set, %0s, read 0x%02x", bit_index, timing, status));
    if (set)
      set_delays.push_back(delay);
    else begin
      window_lost++;
      if (delay > latest_lost)
        latest_lost = delay;
      if (delay > bit_latest_lost[bit_index])
        bit_latest_lost[bit_index] = delay;
      if (delay > window_bound)
        error($sformatf("STATUS bit %0d not set after a register reset, %0s, past the bound of %.2f ns", bit_index,
                        timing, window_bound));
    end
  endtask

  task automatic register_reset_part();
    int set_count;
    int phase_count;
    int edge_last;
    int phase_step;
    bit set;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      bit_latest_lost[bit_index] = -1.0;

    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (!bit_selected(bit_index))
        continue;

      // Run the line's last beat on a coarser grid, since each of its cases takes a whole line
      edge_last = bit_index == 1 ? LINE_EDGE_LAST : WINDOW_EDGE_LAST;
      phase_step = bit_index == 1 ? LINE_PHASE_STEP : 1;
      for (int edge_index = 1; edge_index <= edge_last; edge_index++) begin
        set_count = 0;
        phase_count = 0;
        for (int phase_index = 0; phase_index < PHASES; phase_index += phase_step) begin
          run_window(bit_index, edge_index, phase_index, set);
          set_count += set;
          phase_count++;
        end
        $display("- register reset bit %0d e %0d: set in %0d of %0d phases", bit_index, edge_index, set_count,
                 phase_count);
      end
      case_name = $sformatf("register reset bit %0d", bit_index);
      if (bit_latest_lost[bit_index] < 0.0)
        note($sformatf("%0s, set in every case", event_name(bit_index)));
      else
        note($sformatf("%0s, lost up to %.2f ns (%.2f clk_cfg cycles) after the release", event_name(bit_index),
                       bit_latest_lost[bit_index], cycles_of(bit_latest_lost[bit_index])));
    end

    // Report the window over every bit
    case_name = "register reset";
    foreach (set_delays[i])
      if (set_delays[i] > latest_lost && set_delays[i] < earliest_set)
        earliest_set = set_delays[i];
    note($sformatf("event lost in %0d of %0d cases, the latest accepted %.2f ns (%.2f clk_cfg cycles) after the release",
                   window_lost, window_cases, latest_lost, cycles_of(latest_lost)));
    note($sformatf("every event accepted from %.2f ns (%.2f clk_cfg cycles) after the release reached STATUS, bound %.2f ns (%.2f cycles)",
                   earliest_set, cycles_of(earliest_set), window_bound, cycles_of(window_bound)));
  endtask

  initial begin
    void'($value$plusargs("bits=%s", bits));
    void'($value$plusargs("parts=%s", parts));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("window_bound=%f", window_bound));
    scene = new();
    $display("status reset cases: parts %0s, bits %0s", parts, bits);

    if (listed(parts, "core_reset"))
      core_reset_part();
    if (listed(parts, "release"))
      release_part();
    if (listed(parts, "register_reset"))
      register_reset_part();

    case_name = "end";
    if (cases + pair_cases + test_mode_pulses + window_cases == 0)
      error($sformatf("no case run for parts %0s and bits %0s", parts, bits));
    note($sformatf("status_rst_n held through the first clk_core edge and released at the second after %0d releases, at %0d of 8 eighths of the clk_core cycle",
                   releases_checked, $countones(release_eighths)));
    finish_run();
  end

endmodule
