// STATUS events across a core reset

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

  typedef struct {
    logic [31:0] data;
    bit tuser;
    bit tlast;
    bit timed;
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

  // Event beat and its arrival in STATUS
  longint case_start = 0;
  bit event_taken = 0;
  real event_time = 0.0;
  real event_phase = 0.0;
  longint cfg_edges = 0;
  longint event_cfg_edge = 0;
  real last_cfg_rise = 0.0;
  int watch_bit = -1;
  bit status_seen = 0;
  int status_edges = 0;

  // Results
  int cases = 0;
  int kept_cases = 0;
  int early_cases = 0;
  int early_lost = 0;
  int fewest_edges = 1_000;
  int most_edges = 0;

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
      $display("status reset cases: PASS, %0d cases, every event kept in the %0d cases from d %0d on", cases, kept_cases,
               DELAY_KEPT);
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

  // Queue an image up to the beat of the event, that beat and the beats that follow it into the reset
  function automatic void push_event(int bit_index);
    status_beat_t beat;
    pixel_position = BEATS;
    case (bit_index)
      0: push_plain(BEATS + EVENT_BEAT, 1);
      1: push_plain(LINE * BEATS - 1, 1);
      2: push_plain(EVENT_BEAT, 1);
      default: push_plain(BEATS, 1);
    endcase
    beat = plain_beat();
    beat.tlast = bit_index == 0;
    beat.tuser = bit_index >= 2;
    beat.timed = 1;
    beat_queue.push_back(beat);
    push_plain(FILL_BEATS, 0);
  endfunction

  // Offer beats at the falling edge, where s_pix_tready already shows the next rising edge. The event beat waits for
  // an edge of its phase with s_pix_tready high.
  always @(negedge clk_core) begin
    if (rst_core_n && !offering && beat_queue.size() > 0) begin
      real offset;
      offset = cfg_offset($realtime + CORE_PERIOD / 2);
      if (!beat_queue[0].timed || (s_pix_tready === 1'b1 && offset >= phase_target
                                   && offset < phase_target + PHASE_WINDOW)) begin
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
    end
    s_pix_tvalid = offering;
    s_pix_tdata = offering ? offered.data : 32'd0;
    s_pix_tuser = offering && offered.tuser;
    s_pix_tlast = offering && offered.tlast;
  end

  // Take beats at the rising edge and note the event's edge
  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n && offering && s_pix_tready === 1'b1) begin
      if (offered.timed) begin
        event_taken = 1;
        event_time = $realtime;
        event_phase = cfg_offset($realtime);
        event_cfg_edge = cfg_edges;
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

  // Make the event at edge k, assert rst_core_n between edges k + d and k + d + 1, and read STATUS once it has had
  // time to arrive
  task automatic run_case(int bit_index, int delay, int phase_index, output bit set);
    logic [31:0] status;
    logic [31:0] expected;
    real reset_fraction;
    string timing;
    string where;
    case_name = $sformatf("bit %0d d %0d phase %0d", bit_index, delay, phase_index);
    case_start = core_cycle;
    bring_up();

    event_taken = 0;
    status_seen = 0;
    watch_bit = bit_index;
    phase_target = phase_index * PHASE_STEP;
    phase_wait = 0;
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

  initial begin
    int set_count;
    bit set;
    void'($value$plusargs("bits=%s", bits));
    void'($value$plusargs("max_errors=%d", max_errors));
    scene = new();
    $display("status reset cases: bits %0s, d 0 to %0d, %0d phases", bits, DELAY_LAST, PHASES);

    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      bit selected;
      selected = 0;
      for (int i = 0; i < bits.len(); i++)
        if (bits[i] == byte'(48 + bit_index))
          selected = 1;
      if (!selected)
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

    case_name = "end";
    if (cases == 0)
      error($sformatf("no case run for bits %0s", bits));
    note($sformatf("d 0 and 1: the event lost in %0d of %0d cases", early_lost, early_cases));
    if (most_edges > 0)
      note($sformatf("STATUS bit set %0d to %0d clk_cfg edges after the accepting clk_core edge", fewest_edges,
                     most_edges));
    finish_run();
  end

endmodule
