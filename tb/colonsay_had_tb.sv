// Colonsay-HAD top-level testbench

`timescale 1ns / 1ps

module colonsay_had_tb;

  import had_model_pkg::*;
  import had_bench_pkg::*;

  localparam int LATENCY = 167;
  localparam int FRAME = 160;
  localparam int FIFO_PIXELS = 4;
  localparam real CFG_PERIOD = 20.0;
  localparam int MAX_CANDIDATES = 16;
  localparam int MAX_ERRORS = 10;

  // A core reset releases on the second edge, and the 32 words of the reset basis are written before the first beat
  localparam int RELEASE_TO_ACCEPT = 2 + 32 + 1;

  // Core events reach STATUS in about four clk_cfg cycles, and the bench allows twelve
  localparam real STATUS_DELAY = 12 * CFG_PERIOD;

  // Reset values count as transferred 64 clk_cfg cycles after a register reset, or at the next write
  localparam int WINDOW_CFG_CYCLES = 64;

  // Stated bounds: Gram matrix within 1/16 of identity, flat-scene scores within 64 + E/1024 of the residual
  localparam int GRAM_BOUND = 16;
  localparam real RESIDUAL_BOUND_FLOOR = 64.0;
  localparam real RESIDUAL_BOUND_SHARE = 1024.0;

  typedef struct {
    longint cycle;
    int image;
    int line;
    int pixel;
    int stream_line;
    bit anomaly;
    bit moderate;
    longint limit;
    longint energy;
    longint scores[VECTORS];
  } pixel_info_t;

  typedef enum int {
    STATUS_CLEAR,
    STATUS_SET,
    STATUS_UNKNOWN
  } status_state_e;

  // clocks and resets
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  // pixel stream
  logic [31:0] s_pix_tdata = 0;
  logic s_pix_tvalid = 0;
  logic s_pix_tlast = 0;
  logic s_pix_tuser = 0;
  wire s_pix_tready;

  // score stream
  wire [31:0] m_score_tdata;
  wire m_score_tvalid;
  wire m_score_tlast;
  wire m_score_tuser;
  logic m_score_tready = 0;

  // register port
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [3:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // test ports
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

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.142;
  int inject = 0;
  bit keep_going = 0;
  int error_kinds[string];
  longint watchdog_cycles = 100000;

  // progress and errors
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  int errors = 0;
  bit core_checks = 0;
  bit cfg_checks = 0;
  bit finished = 0;

  // Triggered when a pixel is complete, a score is taken, the last queued beat is accepted or the core is reset
  event progress;

  // reset bookkeeping
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  real core_reset_time = 0.0;
  longint cfg_reset_cycle = 0;
  real cfg_release_time = 0.0;
  bit first_accept_seen = 0;

  // pixel driver
  had_scene scene;
  had_beat_t beat_queue[$];
  had_beat_t offered;
  had_beat_t pending;
  bit offering = 0;
  bit waiting = 0;
  int idle_left = 0;
  bit accepted = 0;

  // score ready driver
  int ready_percent = 100;
  longint stall_start[$];
  longint stall_end[$];
  int stall_by_pixel[longint];
  int random_stall_percent = 0;
  longint last_ready_low = -1;

  // intake tracking
  bit in_image = 0;
  int position = 0;
  int discarded_beats = 0;
  int stream_line = -1;
  int info_image = 0;
  int info_line = 0;
  int info_pixel = 0;
  longint pixels_done = 0;
  longint pixels_since_reset = 0;
  longint scores_since_reset = 0;
  int max_occupancy = 0;
  bit have_last_pixel = 0;
  longint last_pixel_cycle = 0;
  bit full_rate = 0;
  pixel_info_t infos[$];

  // score tracking
  bit score_waiting = 0;
  longint score_first = 0;
  logic [33:0] score_held = 0;
  longint scores_taken = 0;
  bit have_last_score = 0;
  longint last_score_cycle = 0;
  longint first_score_cycle = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int flags_total = 0;
  int flags_by_line[int];
  int anomaly_flags_by_line[int];
  int anomaly_flags = 0;
  int flags_line_start = 5;
  int moderate_flagged = 0;
  int moderate_quiet = 0;
  real moderate_nearest_above = 1.0e9;
  real moderate_nearest_below = 0.0;
  bit previous_ack = 0;

  // model candidates
  int none[$];
  had_candidate candidates[$];
  had_beat_t beat_log[$];
  int tuser_count = 0;
  bit gram_strict = 0;
  longint gram_worst = 0;
  bit residual_strict = 0;
  real residual_worst = 0.0;
  int residual_misses = 0;

  // The candidate functions keep their queues here, since an inlined function's local queue would be built at
  // every core clock edge
  had_settings_t image_options[$];
  had_candidate next_candidates[$];
  had_candidate kept_candidates[$];

  // register mirror
  had_settings_t registers;
  had_settings_t shadow_options[$];
  bit pending_write = 0;
  bit cfg_window_open = 0;
  longint cfg_window_deadline = 0;
  real cfg_last_ack_time = -1.0;
  status_state_e status_state[5];
  real status_arrive[5];
  real status_last_event[5];

  // Report helpers

  function automatic void note(string text);
    $display("[%0d] %s: %s", core_cycle, test_name, text);
  endfunction

  function automatic void end_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("[%0d] %s: %0d scores compared, %0d flags, %0d on anomalies", core_cycle, test_name, scores_taken,
               flags_total, anomaly_flags);
      $display("BENCH PASS");
    end
    else begin
      $display("[%0d] %s: %0d errors", core_cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Stop at the tenth error, or with +keep_going run to the end and print five errors of each kind
  function automatic void error(string text);
    string kind;
    errors++;
    kind = text.substr(0, (text.len() < 16) ? text.len() - 1 : 15);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (!keep_going || error_kinds[kind] <= 5)
      $display("[%0d] %s: ERROR %s", core_cycle, test_name, text);
    if (!keep_going && errors >= MAX_ERRORS)
      end_run();
  endfunction

  function automatic void fatal(string text);
    error(text);
    end_run();
  endfunction

  function automatic had_settings_t reset_settings();
    had_settings_t s;
    s.line_length = 256;
    s.rank = 8;
    s.threshold = 8'h18;
    s.floor_value = 0;
    return s;
  endfunction

  function automatic bit same_settings(had_settings_t a, had_settings_t b);
    return a.line_length == b.line_length && a.rank == b.rank && a.threshold == b.threshold
           && a.floor_value == b.floor_value;
  endfunction

  function automatic string settings_text(had_settings_t s);
    return $sformatf("length %0d rank %0d threshold 0x%02h", s.line_length, s.rank, s.threshold);
  endfunction

  // STATUS expectation

  function automatic void status_event(int b, real delay);
    real now;
    now = $realtime;
    status_last_event[b] = now;
    if (!rst_cfg_n || now < cfg_release_time + STATUS_DELAY) begin
      status_state[b] = STATUS_UNKNOWN;
      return;
    end
    if (status_state[b] != STATUS_SET) begin
      status_state[b] = STATUS_SET;
      status_arrive[b] = now + delay;
    end
  endfunction

  function automatic void status_unknown(int b);
    status_last_event[b] = $realtime;
    status_state[b] = STATUS_UNKNOWN;
  endfunction

  function automatic void status_clear(logic [4:0] mask, real raise_time);
    for (int b = 0; b < 5; b++)
      if (mask[b])
        status_state[b] = (status_last_event[b] + STATUS_DELAY > raise_time) ? STATUS_UNKNOWN : STATUS_CLEAR;
  endfunction

  // Core events in flight may be lost by a reset of either domain
  function automatic void status_reset(int bits);
    real now;
    now = $realtime;
    for (int b = 0; b < bits; b++)
      if (status_last_event[b] + STATUS_DELAY > now)
        status_state[b] = STATUS_UNKNOWN;
      else if (bits == 5)
        status_state[b] = STATUS_CLEAR;
  endfunction

  // Model candidates

  // Rebuild a candidate's model from the beats since the core reset
  function automatic had_candidate replay(had_candidate parent);
    had_candidate child;
    int t;
    child = new();
    t = 0;
    foreach (beat_log[i]) begin
      if (beat_log[i].tuser) begin
        child.settings = parent.choices[t];
        child.choices.push_back(parent.choices[t]);
        t++;
      end
      void'(child.model.beat(beat_log[i].data, beat_log[i].tuser, beat_log[i].tlast, child.settings.line_length,
                             child.settings.rank, child.settings.threshold, child.settings.floor_value));
    end
    while (child.model.results.size() > parent.model.results.size())
      void'(child.model.results.pop_front());
    return child;
  endfunction

  function automatic void reset_candidates();
    had_candidate fresh;
    fresh = new();
    candidates.delete();
    candidates.push_back(fresh);
    beat_log.delete();
    tuser_count = 0;
  endfunction

  // Fork the candidates over every shadow value the image can start with
  function automatic void start_image_settings();
    had_candidate child;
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
      note($sformatf("image starts while a register transfer is open, %0d settings possible", image_options.size()));
      foreach (image_options[j])
        note($sformatf("  possible: %s", settings_text(image_options[j])));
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
      fatal("too many register histories to follow");
    candidates = next_candidates;
    tuser_count++;
  endfunction

  // Pixel input

  function automatic void check_ready_position();
    int last_position;
    last_position = (inject == 15) ? BEATS - 2 : BEATS - 1;
    if (in_image && s_pix_tready === 1'b0 && position != last_position)
      error($sformatf("s_pix_tready low at beat position %0d", position));
  endfunction

  function automatic void pixel_complete();
    pixel_info_t info;
    int occupancy;
    int spacing;
    int minimum;
    if (info_pixel == 0)
      stream_line++;
    info.cycle = core_cycle;
    info.image = info_image;
    info.line = info_line;
    info.pixel = info_pixel;
    info.stream_line = stream_line;
    info.anomaly = offered.anomaly;
    info.moderate = offered.moderate;
    info.limit = -1;
    if (candidates[0].model.reference_valid)
      info.limit = candidates[0].model.threshold * candidates[0].model.reference[candidates[0].model.rank - 1];
    info.energy = candidates[0].model.last_energy;
    for (int r = 0; r < VECTORS; r++)
      info.scores[r] = candidates[0].model.last_scores[r];
    infos.push_back(info);
    pixels_since_reset++;

    // check the FIFO bound
    occupancy = int'(pixels_since_reset - scores_since_reset);
    if (occupancy > max_occupancy)
      max_occupancy = occupancy;
    if (occupancy > ((inject == 14) ? FIFO_PIXELS - 1 : FIFO_PIXELS))
      error($sformatf("%0d pixels accepted without their scores taken", occupancy));

    // check the frame spacing
    minimum = (inject == 6) ? FRAME + 1 : FRAME;
    if (have_last_pixel) begin
      spacing = int'(core_cycle - last_pixel_cycle);
      if (spacing < minimum)
        error($sformatf("last beats of pixels %0d cycles apart", spacing));
      else if (full_rate && spacing != minimum)
        error($sformatf("last beats of pixels %0d cycles apart at full rate", spacing));
    end
    have_last_pixel = 1;
    last_pixel_cycle = core_cycle;

    // plan the score stalls
    if (stall_by_pixel.exists(pixels_done)) begin
      stall_start.push_back(core_cycle + LATENCY);
      stall_end.push_back(core_cycle + LATENCY + stall_by_pixel[pixels_done]);
    end
    if (random_stall_percent > 0 && $urandom_range(99, 0) < random_stall_percent) begin
      stall_start.push_back(core_cycle + LATENCY - 2 + $urandom_range(6, 0));
      stall_end.push_back(stall_start[$] + 1 + $urandom_range(299, 0));
    end
    pixels_done++;
    -> progress;
  endfunction

  function automatic void accept_beat(logic [31:0] data, logic tuser, logic tlast);
    bit [3:0] events_all;
    bit [3:0] events_any;
    bit [3:0] events;
    int produced;
    had_model #(8) primary;
    had_candidate candidate;
    had_beat_t logged;
    if (!first_accept_seen) begin
      first_accept_seen = 1;
      if (core_cycle < core_release_cycle + ((inject == 21) ? 200 : RELEASE_TO_ACCEPT))
        error($sformatf("beat accepted %0d cycles after the core reset ended", core_cycle - core_release_cycle));
      else
        note($sformatf("first beat accepted %0d cycles after the core reset ended", core_cycle - core_release_cycle));
    end

    // discard until the first image
    if (!in_image && !tuser) begin
      discarded_beats++;
      return;
    end

    // start an image
    if (tuser) begin
      if (!in_image && discarded_beats > 0)
        for (int b = 0; b < 4; b++)
          status_unknown(b);
      start_image_settings();
    end
    primary = candidates[0].model;
    info_image = tuser ? primary.image_count + 1 : primary.image_count;
    info_line = tuser ? 0 : primary.line_index;
    info_pixel = tuser ? 0 : primary.pixel_index;

    // feed every candidate
    logged.data = data;
    logged.tuser = tuser;
    logged.tlast = tlast;
    logged.gap = 0;
    logged.anomaly = 0;
    logged.moderate = 0;
    beat_log.push_back(logged);
    events_all = '1;
    events_any = '0;
    foreach (candidates[i]) begin
      candidate = candidates[i];
      produced = candidate.model.results.size();
      events = candidate.model.beat(data, tuser, tlast, candidate.settings.line_length, candidate.settings.rank,
                                    candidate.settings.threshold, candidate.settings.floor_value);
      events_all &= events;
      events_any |= events;
      if (candidate.model.results.size() != produced + ((!tuser && position == BEATS - 1) ? 1 : 0))
        error("model and bench disagree on the pixel framing");
    end
    if (residual_strict && !tuser && position == BEATS - 1)
      check_residual(candidates[0].model, candidates[0].settings.rank);
    for (int b = 0; b < 4; b++)
      if (events_all[b])
        status_event(b, STATUS_DELAY);
      else if (events_any[b])
        status_unknown(b);

    // track the beat position
    if (tuser) begin
      in_image = 1;
      position = 0;
    end
    if (position == BEATS - 1) begin
      pixel_complete();
      position = 0;
    end
    else
      position++;
  endfunction

  // Score output

  function automatic string result_text(had_result_t r);
    return $sformatf("score %0d flag %0d tuser %0d tlast %0d", r.score, r.flag, r.tuser, r.tlast);
  endfunction

  // Gram matrix of the model's active basis against identity
  function automatic void check_gram();
    had_model #(8) primary;
    longint dot;
    longint worst;
    longint bound;
    primary = candidates[0].model;
    if (!primary.estimated)
      return;
    worst = 0;
    for (int i = 0; i < VECTORS; i++)
      for (int j = 0; j <= i; j++) begin
        dot = 0;
        for (int b = 0; b < BANDS; b++)
          dot += longint'(primary.active_basis[i][b]) * primary.active_basis[j][b];
        if (i == j)
          dot -= 64'sd1 <<< 30;
        if (dot < 0)
          dot = -dot;
        if (dot > worst)
          worst = dot;
      end
    bound = (inject == 20) ? 0 : (64'sd1 <<< 30) / GRAM_BOUND;
    if (worst > gram_worst)
      gram_worst = worst;
    note($sformatf("model basis Gram matrix within %0.5f of identity", real'(worst) / 2.0 ** 30));
    if (gram_strict && worst > bound)
      error($sformatf("model basis Gram matrix %0.5f away from identity, beyond 1/%0d", real'(worst) / 2.0 ** 30,
                      GRAM_BOUND));
  endfunction

  // Score of the last pixel against a double-precision residual on the model's stored basis
  function automatic void check_residual(had_model #(8) model, int rank);
    real q[VECTORS][BANDS];
    real length;
    real dot;
    real energy;
    real residual;
    real error_size;
    real bound;
    energy = 0.0;
    for (int b = 0; b < BANDS; b++)
      energy += real'(model.last_centred[b]) * real'(model.last_centred[b]);
    residual = energy;
    for (int k = 0; k < rank; k++) begin
      for (int b = 0; b < BANDS; b++)
        q[k][b] = real'(model.active_basis[k][b]);
      for (int i = 0; i < k; i++) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++)
          dot += q[k][b] * q[i][b];
        for (int b = 0; b < BANDS; b++)
          q[k][b] -= dot * q[i][b];
      end
      length = 0.0;
      for (int b = 0; b < BANDS; b++)
        length += q[k][b] * q[k][b];
      if (length > 0.0) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++) begin
          q[k][b] = q[k][b] / $sqrt(length);
          dot += q[k][b] * real'(model.last_centred[b]);
        end
        residual -= dot * dot;
      end
    end
    error_size = real'(model.last_scores[rank - 1]) - residual;
    if (error_size < 0.0)
      error_size = -error_size;
    bound = RESIDUAL_BOUND_FLOOR + energy / RESIDUAL_BOUND_SHARE;
    if (error_size > residual_worst)
      residual_worst = error_size;
    if (error_size > bound && residual_misses < 3) begin
      residual_misses++;
      error($sformatf("model score %0d is %0.1f from the residual %0.1f on its stored basis (energy %0.0f)",
                      model.last_scores[rank - 1], error_size, residual, energy));
    end
  endfunction

  function automatic void report_lines();
    had_line_t record;
    had_model #(8) primary;
    primary = candidates[0].model;
    while (primary.lines.size() > 0) begin
      record = primary.lines.pop_front();
      note($sformatf("model: image %0d line %0d %s, %0s basis, %0s, update passes %0d of %0d frames",
                     record.image, record.line, record.complete ? "complete" : "discarded",
                     record.estimated ? "estimated" : "reset",
                     record.swapped ? "swapped" : "no swap", record.update_passes, record.length));
      if (record.step_ran && record.update_passes > record.length)
        error("update used more frames than its line has");
    end
  endfunction

  function automatic void compare_score(logic [31:0] data, logic tuser, logic tlast, pixel_info_t info);
    had_result_t got;
    had_result_t expected;
    string failure;
    kept_candidates.delete();
    got.score = data[30:0];
    got.flag = data[31];
    got.tuser = tuser;
    got.tlast = tlast;
    failure = "";
    if ($isunknown({data, tuser, tlast})) begin
      fatal($sformatf("unknown score at image %0d line %0d pixel %0d", info.image, info.line, info.pixel));
      return;
    end
    foreach (candidates[i]) begin
      if (!candidates[i].model.pop_result(expected)) begin
        if (failure == "")
          failure = "score with no pixel left in the model";
        continue;
      end

      // corrupt one expected value on request
      if (scores_taken == 10) begin
        if (inject == 1)
          expected.score[0] = !expected.score[0];
        if (inject == 2)
          expected.flag = !expected.flag;
        if (inject == 3)
          expected.tuser = !expected.tuser;
        if (inject == 4)
          expected.tlast = !expected.tlast;
      end

      if (expected == got)
        kept_candidates.push_back(candidates[i]);
      else if (failure == "")
        failure = $sformatf("mismatch at image %0d line %0d pixel %0d (line %0d after reset): expected %s, got %s",
                            info.image, info.line, info.pixel, info.stream_line, result_text(expected),
                            result_text(got));
    end
    if (kept_candidates.size() == 0) begin
      if (!keep_going || errors < 5)
        note($sformatf("model energy %0d, scores by rank 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d", info.energy,
                       info.scores[0], info.scores[1], info.scores[2], info.scores[3], info.scores[4],
                       info.scores[5], info.scores[6], info.scores[7]));
      if (!keep_going) begin
        fatal(failure);
        return;
      end
      error(failure);
      kept_candidates = candidates;
    end
    if (kept_candidates.size() < candidates.size())
      note($sformatf("%0d of %0d register histories still match", kept_candidates.size(), candidates.size()));
    candidates = kept_candidates;
  endfunction

  function automatic void take_score(logic [31:0] data, logic tuser, logic tlast);
    pixel_info_t info;
    int latency;
    int expected_latency;
    int spacing;
    if (infos.size() == 0) begin
      fatal("score with no complete pixel accepted");
      return;
    end
    info = infos.pop_front();
    scores_since_reset++;
    -> progress;

    // check the latency
    latency = int'(score_first - info.cycle);
    expected_latency = (inject == 5) ? LATENCY + 1 : LATENCY;
    if (latency < expected_latency)
      error($sformatf("score of line %0d pixel %0d after %0d cycles", info.line, info.pixel, latency));
    else if (last_ready_low < info.cycle && latency != expected_latency)
      error($sformatf("score of line %0d pixel %0d after %0d cycles with the stream ready", info.line, info.pixel,
                      latency));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;

    // check the score spacing
    if (have_last_score) begin
      spacing = int'(score_first - last_score_cycle);
      if (full_rate && spacing != ((inject == 6) ? FRAME + 1 : FRAME))
        error($sformatf("scores %0d cycles apart at full rate", spacing));
    end
    else
      first_score_cycle = score_first;
    have_last_score = 1;
    last_score_cycle = score_first;

    compare_score(data, tuser, tlast, info);
    scores_taken++;
    if (info.moderate && info.limit > 0)
      count_moderate(data, info);

    // count the flags
    if (data[31]) begin
      flags_total++;
      if (flags_by_line.exists(info.stream_line))
        flags_by_line[info.stream_line]++;
      else
        flags_by_line[info.stream_line] = 1;
      if (info.anomaly) begin
        anomaly_flags++;
        if (anomaly_flags_by_line.exists(info.stream_line))
          anomaly_flags_by_line[info.stream_line]++;
        else
          anomaly_flags_by_line[info.stream_line] = 1;
      end
      if (info.stream_line < ((inject == 16) ? 1000 : flags_line_start))
        error($sformatf("flag on line %0d after the core reset", info.stream_line));
    end
    if (tlast) begin
      note($sformatf("line %0d (image %0d line %0d) scored, %0d flags, %0d on anomalies", info.stream_line, info.image,
                     info.line, flags_by_line.exists(info.stream_line) ? flags_by_line[info.stream_line] : 0,
                     anomaly_flags_by_line.exists(info.stream_line) ? anomaly_flags_by_line[info.stream_line] : 0));
      report_lines();
      check_gram();
    end
  endfunction

  // Note how close each moderate anomaly came to its limit, 16 * score against M * reference
  function automatic void count_moderate(logic [31:0] data, pixel_info_t info);
    real ratio;
    ratio = 16.0 * real'(data[30:0]) / real'(info.limit);
    if (data[31]) begin
      moderate_flagged++;
      if (ratio < moderate_nearest_above)
        moderate_nearest_above = ratio;
    end
    else begin
      moderate_quiet++;
      if (ratio > moderate_nearest_below)
        moderate_nearest_below = ratio;
    end
  endfunction

  // Expect moderate anomalies on both sides of the limit, so that their flags depend on the reference
  function automatic void check_moderate_flags();
    note($sformatf("moderate anomalies: %0d flagged, nearest at %0.3f of the limit; %0d not flagged, nearest at %0.3f",
                   moderate_flagged, moderate_nearest_above, moderate_quiet, moderate_nearest_below));
    if (moderate_flagged == 0 || moderate_quiet == ((inject == 23) ? moderate_quiet : 0))
      error("moderate anomalies do not straddle the limit");
  endfunction

  // Expect a flagged anomaly in every line from first to last since the core reset
  function automatic void check_anomaly_flags(int first, int last);
    for (int line = (inject == 22) ? first - 1 : first; line <= last; line++)
      if (!anomaly_flags_by_line.exists(line))
        error($sformatf("no anomaly flagged in line %0d after the core reset", line));
  endfunction

  function automatic void watch_scores();
    logic [33:0] current;
    if (m_score_tready === 1'b0)
      last_ready_low = core_cycle;
    if ($isunknown(m_score_tvalid)) begin
      error("m_score_tvalid unknown");
      return;
    end
    current = {m_score_tdata, m_score_tlast, m_score_tuser};
    if (m_score_tvalid) begin
      if (!score_waiting) begin
        score_first = core_cycle;
        score_held = current;
      end
      else if (current !== score_held)
        error("score stream changed while held by m_score_tready");
      if (m_score_tready)
        take_score(m_score_tdata, m_score_tuser, m_score_tlast);
      else begin
        if (!score_waiting && inject == 7)
          score_held[0] = !score_held[0];
        score_waiting = 1;
      end
      if (m_score_tready)
        score_waiting = 0;
    end
    else if (score_waiting)
      error("m_score_tvalid dropped before the score was taken");
  endfunction

  // Drivers

  function automatic void drive_pixels();
    if (accepted)
      offering = 0;
    if (!offering) begin
      if (waiting)
        idle_left--;
      else if (beat_queue.size() > 0) begin
        pending = beat_queue.pop_front();
        waiting = 1;
        idle_left = pending.gap;
      end
      if (waiting && idle_left <= 0) begin
        offered = pending;
        offering = 1;
        waiting = 0;
      end
      if (accepted && !offering && !waiting)
        -> progress;
    end
    if (offering) begin
      s_pix_tvalid <= 1;
      s_pix_tdata <= offered.data;
      s_pix_tuser <= offered.tuser;
      s_pix_tlast <= offered.tlast;
    end
    else begin
      s_pix_tvalid <= 0;
      s_pix_tdata <= $urandom();
      s_pix_tuser <= 1'($urandom());
      s_pix_tlast <= 1'($urandom());
    end
  endfunction

  function automatic void drive_ready();
    bit ready;
    longint next;
    next = core_cycle + 1;
    ready = (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
    while (stall_end.size() > 0 && stall_end[0] <= next) begin
      void'(stall_start.pop_front());
      void'(stall_end.pop_front());
    end
    foreach (stall_start[i])
      if (next >= stall_start[i] && next < stall_end[i])
        ready = 0;
    m_score_tready <= ready;
  endfunction

  // Core clock edge: monitors, then drivers
  always @(posedge clk_core) begin
    core_cycle++;
    accepted = rst_core_n && s_pix_tvalid && (s_pix_tready === 1'b1);
    if (core_checks && !finished) begin
      if (!rst_core_n) begin
        if (core_cycle > core_reset_cycle) begin
          if (s_pix_tready !== ((inject == 12) ? 1'b1 : 1'b0))
            error("s_pix_tready not low during a core reset");
          if (m_score_tvalid !== 1'b0)
            error("m_score_tvalid not low during a core reset");
        end
      end
      else begin
        if ($isunknown(s_pix_tready))
          error("s_pix_tready unknown");
        if (accepted)
          accept_beat(s_pix_tdata, s_pix_tuser, s_pix_tlast);
        else
          check_ready_position();
        watch_scores();
      end
    end
    if (inject == 19)
      watchdog_cycles = 1000;
    if (core_cycle > watchdog_cycles)
      fatal($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
    drive_pixels();
    drive_ready();
  end

  // Register clock edge: protocol checks
  always @(posedge clk_cfg) begin
    cfg_cycle++;
    if (cfg_cycle == 3)
      cfg_checks = 1;
    if (cfg_checks && !finished) begin
      if ($isunknown(cfg_ack))
        error("cfg_ack unknown");
      if (!rst_cfg_n && cfg_cycle > cfg_reset_cycle && cfg_ack !== ((inject == 13) ? 1'b1 : 1'b0))
        error("cfg_ack not low during a register reset");
      if (cfg_ack === 1'b1 && (previous_ack || inject == 10))
        error("cfg_ack high for two cycles");
      if (cfg_ack === 1'b1 && !cfg_req)
        error("cfg_ack without a request");
      if (cfg_ack !== 1'b1 && cfg_rdata !== ((inject == 11) ? 32'd1 : 32'd0))
        error($sformatf("cfg_rdata 0x%08h without an acknowledge", cfg_rdata));
    end
    previous_ack = (cfg_ack === 1'b1);

    // close the window of a register reset
    if (cfg_window_open && rst_cfg_n && cfg_cycle >= cfg_window_deadline && !pending_write) begin
      cfg_window_open = 0;
      shadow_options.delete();
      shadow_options.push_back(registers);
    end
  end

  // Register port

  task automatic cfg_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data,
                            output bit done);
    had_settings_t next;
    bit shadow_write;
    bit out_of_range;
    bit core_held;
    bit cfg_settled;
    real raise_time;
    int edges;
    string access;
    next = registers;
    shadow_write = 0;
    out_of_range = 0;
    read_data = 0;
    done = 0;
    if (write)
      case (address)
        1:
          if (data[10:0] >= 256 && data[10:0] <= 1024) begin
            next.line_length = int'(data[10:0]);
            shadow_write = 1;
          end
          else
            out_of_range = 1;
        2:
          if (data[3:0] >= 1 && data[3:0] <= 8) begin
            next.rank = int'(data[3:0]);
            shadow_write = 1;
          end
          else
            out_of_range = 1;
        3: begin
          next.threshold = int'(data[7:0]);
          shadow_write = 1;
        end
        5: begin
          next.floor_value = int'(data[30:0]);
          shadow_write = 1;
        end
        default: ;
      endcase

    // Raise the request 1 ns after an edge, since Verilator can commit a waiting process's writes before the
    // clocked blocks of the same edge run. A request right behind an acknowledge keeps cfg_req high.
    if ($realtime - cfg_last_ack_time < 0.5 || $realtime - cfg_last_ack_time > 1.5) begin
      @(posedge clk_cfg);
      #1;
    end
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = 4'(address);
    cfg_wdata = data;
    raise_time = $realtime;
    core_held = !rst_core_n && ($realtime - core_reset_time > 10 * CFG_PERIOD);
    cfg_settled = rst_cfg_n && ($realtime - cfg_release_time > 4 * CFG_PERIOD);
    if (shadow_write) begin
      pending_write = 1;
      shadow_options.push_back(next);
    end

    // wait for the acknowledge
    edges = 0;
    while (!done) begin
      @(posedge clk_cfg);
      edges++;
      if (!rst_cfg_n)
        break;
      if (cfg_ack === 1'b1)
        done = 1;
      else if (edges > 1000) begin
        error($sformatf("no acknowledge for address %0d after %0d cycles", address, edges));
        break;
      end
    end
    if (!done) begin
      #1;
      cfg_req = 0;
      pending_write = 0;
      return;
    end
    read_data = cfg_rdata;
    cfg_last_ack_time = $realtime;

    // check the acknowledge time
    access = "read";
    if (write)
      access = "write";
    if (!shadow_write && cfg_settled && edges != ((inject == 17) ? 1 : 2))
      error($sformatf("%s of address %0d acknowledged after %0d cycles", access, address, edges));
    if (!shadow_write && !cfg_settled && edges > 8)
      error($sformatf("first %s after the register reset acknowledged after %0d cycles", access, edges));
    if (shadow_write && core_held && !rst_core_n && cfg_settled && edges > 3)
      error($sformatf("write during a core reset acknowledged after %0d cycles", edges));

    // follow the registers
    if (shadow_write) begin
      registers = next;
      shadow_options.delete();
      shadow_options.push_back(next);
      pending_write = 0;
      cfg_window_open = 0;
    end
    if (out_of_range)
      status_event(4, CFG_PERIOD);
    if (write && address == 4)
      status_clear(data[4:0], raise_time);
    if (!write)
      check_read(address, read_data, raise_time);
    #1;
    cfg_req = 0;
  endtask

  function automatic void check_read(int address, logic [31:0] value, real raise_time);
    logic [31:0] expected;
    bit bit_value;
    case (address)
      0: expected = (inject == 8) ? 32'h4841_4400 : 32'h4841_4401;
      1: expected = 32'(registers.line_length);
      2: expected = 32'(registers.rank);
      3: expected = 32'(registers.threshold);
      5: expected = 32'(registers.floor_value);
      default: expected = 0;
    endcase
    if (address != 4) begin
      if (value !== expected)
        error($sformatf("register %0d read 0x%08h, expected 0x%08h", address, value, expected));
      return;
    end

    // STATUS, bit by bit where the bench knows it
    if (value[31:5] !== 0)
      error($sformatf("STATUS read 0x%08h, unused bits set", value));
    for (int b = 0; b < 5; b++) begin
      bit_value = (inject == 9 && b == 4) ? !value[b] : value[b];
      case (status_state[b])
        STATUS_CLEAR:
          if (bit_value !== 1'b0)
            error($sformatf("STATUS bit %0d set, no event since its clear", b));
        STATUS_SET:
          if (status_arrive[b] <= raise_time && bit_value !== 1'b1)
            error($sformatf("STATUS bit %0d clear after its event", b));
        default: ;
      endcase
    end
  endfunction

  task automatic cfg_write(int address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    cfg_access(1, address, data, ignored, done);
  endtask

  task automatic cfg_read(int address, output logic [31:0] data);
    bit done;
    cfg_access(0, address, 0, data, done);
  endtask

  task automatic read_status(string when);
    logic [31:0] value;
    cfg_read(4, value);
    note($sformatf("STATUS 0x%02h %s", value, when));
  endtask

  task automatic clear_status();
    cfg_write(4, 32'h1f);
  endtask

  // Delays

  // Wait in steps of constant length. As soon as one delay is not a constant, Verilator schedules the whole design
  // for #0 delays, and that made sign-off's runs take 60% longer.
  task automatic wait_ps(int ps);
    repeat (ps / 1024) #1.024;
    if (ps[9]) #0.512;
    if (ps[8]) #0.256;
    if (ps[7]) #0.128;
    if (ps[6]) #0.064;
    if (ps[5]) #0.032;
    if (ps[4]) #0.016;
    if (ps[3]) #0.008;
    if (ps[2]) #0.004;
    if (ps[1]) #0.002;
    if (ps[0]) #0.001;
  endtask

  // Toggle clk_core, in a single step at the default period
  task automatic run_core_clock();
    int half_ps;
    half_ps = int'(period_ns * 500.0);
    forever begin
      if (half_ps == 3571)
        #3.571;
      else
        wait_ps(half_ps);
      clk_core = !clk_core;
    end
  endtask

  // Resets

  function automatic void on_core_reset();
    reset_candidates();
    infos.delete();
    -> progress;
    stall_start.delete();
    stall_end.delete();
    score_waiting = 0;
    in_image = 0;
    position = 0;
    discarded_beats = 0;
    stream_line = -1;
    flags_by_line.delete();
    anomaly_flags_by_line.delete();
    pixels_since_reset = 0;
    scores_since_reset = 0;
    have_last_pixel = 0;
    have_last_score = 0;
    first_accept_seen = 0;
    status_reset(4);

    // keep offering a beat, but one that starts no image
    beat_queue.delete();
    waiting = 0;
    offered.data = $urandom();
    offered.tuser = 0;
    offered.tlast = 0;
    offered.gap = 0;
    offered.anomaly = 0;
    offered.moderate = 0;
    offering = 1;
    s_pix_tvalid <= 1;
    s_pix_tdata <= offered.data;
    s_pix_tuser <= 0;
    s_pix_tlast <= 0;
  endfunction

  task automatic core_reset_pulse(int cycles);
    @(negedge clk_core);
    wait_ps(int'(period_ns * 200.0));
    rst_core_n = 0;
    core_reset_cycle = core_cycle;
    core_reset_time = $realtime;
    on_core_reset();
    note($sformatf("core reset asserted for %0d cycles", cycles));
    repeat (cycles) @(posedge clk_core);
    wait_ps(int'(period_ns * 300.0));
    rst_core_n = 1;
    core_release_cycle = core_cycle;
  endtask

  task automatic cfg_reset_assert();
    @(negedge clk_cfg);
    #4.7;
    rst_cfg_n = 0;
    cfg_reset_cycle = cfg_cycle;
    cfg_req <= 0;
    registers = reset_settings();
    shadow_options.push_back(registers);
    cfg_window_open = 1;
    cfg_window_deadline = 64'h7fff_ffff_ffff_ffff;
    status_reset(5);
    note("register reset asserted");
  endtask

  task automatic cfg_reset_release();
    @(posedge clk_cfg);
    #6.1;
    rst_cfg_n = 1;
    cfg_release_time = $realtime;
    cfg_window_deadline = cfg_cycle + WINDOW_CFG_CYCLES;
    note("register reset released");
  endtask

  task automatic cfg_reset_pulse(int cycles);
    cfg_reset_assert();
    repeat (cycles - 1) @(posedge clk_cfg);
    cfg_reset_release();
  endtask

  // Both resets from time 0, released apart
  task automatic start_up();
    repeat (6) @(posedge clk_core);
    core_checks = 1;
    @(negedge clk_cfg);
    #3.1;
    rst_cfg_n = 1;
    cfg_release_time = $realtime;
    @(negedge clk_core);
    wait_ps(int'(period_ns * 300.0));
    rst_core_n = 1;
    core_release_cycle = core_cycle;
    note("resets released");
  endtask

  // Stimulus

  function automatic void make_pixel(had_scene_e kind, ref had_beat_t beat[BEATS]);
    scene.beats(kind, beat);
  endfunction

  function automatic void push_beats(ref had_beat_t beat[BEATS], input int first, input int last);
    for (int i = first; i <= last; i++)
      beat_queue.push_back(beat[i]);
  endfunction

  // Pixels 0 to count-1 of a line, tlast on its last beat, with anomalies of three sizes at the listed pixels
  function automatic void push_mixed_line(int length, int count, had_scene_e kind, bit image_start, int anomalies[$],
                                          int moderates[$], int references[$]);
    had_beat_t beat[BEATS];
    had_scene_e pixel_kind;
    for (int p = 0; p < count; p++) begin
      pixel_kind = kind;
      foreach (anomalies[i])
        if (anomalies[i] == p)
          pixel_kind = SCENE_ANOMALY;
      foreach (moderates[i])
        if (moderates[i] == p)
          pixel_kind = SCENE_MODERATE;
      foreach (references[i])
        if (references[i] == p)
          pixel_kind = SCENE_REFERENCE;
      make_pixel(pixel_kind, beat);
      beat[0].tuser = image_start && p == 0;
      beat[BEATS - 1].tlast = (p == length - 1);
      push_beats(beat, 0, BEATS - 1);
    end
  endfunction

  function automatic void push_line(int length, int count, had_scene_e kind, bit image_start, int anomalies[$]);
    push_mixed_line(length, count, kind, image_start, anomalies, none, none);
  endfunction

  function automatic void push_discard(int count);
    had_beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data = $urandom();
      beat.tuser = 0;
      beat.tlast = 0;
      beat.gap = 0;
      beat.anomaly = 0;
      beat.moderate = 0;
      beat_queue.push_back(beat);
    end
  endfunction

  // Offer a beat now, between core clock edges
  function automatic void offer_now(had_beat_t beat);
    if (offering || waiting || beat_queue.size() > 0) begin
      beat_queue.push_back(beat);
      return;
    end
    offered = beat;
    offering = 1;
    s_pix_tvalid <= 1;
    s_pix_tdata <= beat.data;
    s_pix_tuser <= beat.tuser;
    s_pix_tlast <= beat.tlast;
  endfunction

  // The waits check their condition at a core clock edge, as a loop of single edges would, but sleep between the
  // edges that can change it. Resuming the test in every cycle costs Verilator about 2% of a run.
  task automatic wait_sent();
    while (beat_queue.size() > 0 || offering || waiting) begin
      @(progress);
      @(posedge clk_core);
    end
  endtask

  task automatic wait_pixels(longint count);
    while (pixels_done < count) begin
      @(progress);
      @(posedge clk_core);
    end
  endtask

  task automatic wait_scores();
    while (infos.size() > 0) begin
      @(progress);
      @(posedge clk_core);
    end
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  // Let every score out, then check that nothing is left or extra
  task automatic finish_run();
    int left;
    wait_sent();
    wait_scores();
    repeat (2 * FRAME) @(posedge clk_core);
    left = (inject == 18) ? 1 : 0;
    foreach (candidates[i])
      left += candidates[i].model.results.size();
    if (left > 0)
      error($sformatf("%0d expected scores never came out", left));
    foreach (candidates[i])
      if (candidates[i].model.format_errors > 0)
        error($sformatf("model reports %0d values outside their formats", candidates[i].model.format_errors));
    report_lines();
    note($sformatf("%0d pixels, %0d scores, latency %0d to %0d, at most %0d pixels waiting for their scores",
                   pixels_done, scores_taken, latency_min, latency_max, max_occupancy));
    if (candidates.size() > 1)
      note($sformatf("%0d register histories match to the end", candidates.size()));
    note($sformatf("model basis at most %0.5f from orthonormal", real'(gram_worst) / 2.0 ** 30));
    if (residual_strict)
      note($sformatf("model scores at most %0.1f from the double-precision residual", residual_worst));
    end_run();
  endtask

  // Tests

  task automatic test_workload();
    int anomalies[$];
    int moderates[$];
    int references[$];
    watchdog_cycles = 7 * 256 * FRAME + 5000;
    full_rate = 1;
    start_up();

    // Sample pixel 127 carries a smaller bump than the moderate anomalies, so it sets the next line's reference
    anomalies = '{40, 100, 170, 230};
    moderates = '{20, 60, 85, 140, 190, 210};
    references = '{127};
    for (int line = 0; line < 7; line++)
      if (line >= 3)
        push_mixed_line(256, 256, SCENE_BACKGROUND, 0, anomalies, moderates, references);
      else
        push_line(256, 256, SCENE_BACKGROUND, line == 0, none);
    note($sformatf("seven lines of 256 pixels at full rate, anomalies from line 3, flags from line %0d",
                   flags_line_start));
    note("moderate anomalies from line 3, near the limit that sample pixel 127 sets");
    wait_sent();
    wait_scores();
    check_anomaly_flags(flags_line_start, 6);
    check_moderate_flags();
    if (scores_taken > 1)
      $display("FIGURE cycles_per_pixel %0d",
               (last_score_cycle - first_score_cycle + (scores_taken - 1) / 2) / (scores_taken - 1));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    finish_run();
  endtask

  task automatic test_anomaly();
    int anomalies[$];
    int flags_before;
    int starts;
    longint base;
    watchdog_cycles = 3400 * FRAME;
    start_up();
    anomalies = '{40, 100, 170, 230};

    // flags before the reset
    note("five lines with anomalies in lines 3 and 4, then anomalies in line 5");
    for (int line = 0; line < 5; line++)
      push_line(256, 256, SCENE_BACKGROUND, line == 0, (line >= 3) ? anomalies : none);
    push_line(256, 60, SCENE_BACKGROUND, 0, '{20, 45});
    wait_pixels(5 * 256 + 50);
    flags_before = flags_total;
    note($sformatf("%0d flags before the core reset", flags_before));
    check_anomaly_flags(flags_line_start, 5);

    // anomalies in lines 2 to 5 after a core reset in line 5
    core_reset_pulse(20);
    base = pixels_done;
    push_discard(10);
    for (int line = 0; line < 6; line++)
      push_line(256, 256, SCENE_BACKGROUND, line == 0, (line >= 2) ? anomalies : none);
    note($sformatf("core reset, then six lines with anomalies in lines 2 to 5, flags from line %0d",
                   flags_line_start));
    wait_pixels(base + 5 * 256 + 20);
    cfg_write(2, 1);
    wait_pixels(base + 6 * 256 - 2);
    check_anomaly_flags(flags_line_start, 5);

    // rank 8 to 1 and 1 to 8 at image starts
    note("image at rank 1, then an image at rank 8");
    push_line(256, 256, SCENE_BACKGROUND, 1, anomalies);
    wait_pixels(base + 6 * 256 + 20);
    cfg_write(2, 8);
    push_line(256, 100, SCENE_BACKGROUND, 1, '{40});
    wait_pixels(base + 7 * 256 + 60);
    check_anomaly_flags(7, 7);

    // threshold 0 for a mid-line image
    cfg_write(2, 1);
    cfg_write(3, 0);
    push_line(256, 40, SCENE_BACKGROUND, 1, none);
    push_line(256, 30, SCENE_BACKGROUND, 1, none);
    note("mid-line image at rank 1, threshold 0");

    // register reset held across the next image start
    wait_pixels(base + 7 * 256 + 100 + 39);
    starts = tuser_count;
    cfg_reset_assert();
    while (tuser_count == starts)
      @(posedge clk_core);
    note("image started while the register reset was held");
    wait_cfg_cycles(2);
    cfg_reset_release();
    wait_pixels(base + 7 * 256 + 100 + 50);
    read_status("after the image restarts");
    finish_run();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint base;
    watchdog_cycles = 300 * FRAME;
    start_up();
    cfg_write(2, 5);
    cfg_write(3, 8'h20);
    note("image at rank 5, threshold 0x20");
    push_line(256, 60, SCENE_BACKGROUND, 1, none);
    wait_pixels(40);

    // core reset across a write, and a write during it
    fork
      begin
        cfg_write(2, 4);
        wait_cfg_cycles(12);
        if (rst_core_n)
          error("bench: core reset ended before the second write");
        cfg_write(3, 8'h28);
      end
      begin
        wait_cfg_cycles(1);
        #3.3;
        core_reset_pulse(150);
      end
    join
    cfg_read(2, value);
    note("core reset ended, beats offered before the image");
    base = pixels_done;
    push_discard(10);
    push_line(256, 60, SCENE_BACKGROUND, 1, none);
    wait_pixels(base + 30);

    // register reset across a write, mid-traffic
    fork
      cfg_write(2, 2);
      begin
        wait_cfg_cycles(2);
        cfg_reset_pulse(6);
      end
    join
    note("register reset ended, request in its first cycle");
    cfg_write(3, 8'h30);
    cfg_read(1, value);
    cfg_read(2, value);
    cfg_read(3, value);
    read_status("after the register reset");
    wait_pixels(base + 50);

    // next image takes the reset values
    note("image after the register reset");
    push_line(256, 30, SCENE_BACKGROUND, 1, none);
    wait_pixels(base + 70);
    wait_cfg_cycles(20);
    read_status("after a mid-line image start");
    clear_status();
    read_status("after its clear");
    finish_run();
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 400 * FRAME;
    start_up();
    stall_by_pixel[5] = 1;
    stall_by_pixel[12] = 3;
    stall_by_pixel[20] = 50;
    stall_by_pixel[30] = 400;
    stall_by_pixel[45] = 1000;
    stall_by_pixel[255] = 400;
    stall_by_pixel[270] = 1;
    push_line(256, 256, SCENE_BACKGROUND, 1, none);
    push_line(256, 30, SCENE_BACKGROUND, 0, none);
    note("stalls of 1, 3, 50, 400 and 1000 cycles");
    wait_pixels(80);
    note("random stalls");
    random_stall_percent = 30;
    wait_pixels(140);
    random_stall_percent = 0;
    note("random ready");
    ready_percent = 60;
    wait_pixels(200);
    ready_percent = 100;
    note("stall on the line's last score");
    wait_sent();
    if (max_occupancy != FIFO_PIXELS)
      error($sformatf("intake stopped at %0d pixels waiting for their scores", max_occupancy));
    finish_run();
  endtask

  task automatic test_gaps();
    had_beat_t beat[BEATS];
    watchdog_cycles = 320 * FRAME;
    start_up();
    note("one-cycle gap before each beat position in turn");
    for (int p = 0; p < 256; p++) begin
      make_pixel(SCENE_BACKGROUND, beat);
      beat[0].tuser = (p == 0);
      beat[BEATS - 1].tlast = (p == 255);
      if (p < BEATS)
        beat[p].gap = 1;
      else
        for (int i = 0; i < BEATS; i++)
          if ($urandom_range(7, 0) == 0)
            beat[i].gap = 1 + $urandom_range(3, 0);
      if (p == 100)
        beat[0].gap = 300;
      if (p == 120)
        beat[BEATS - 1].gap = 300;
      if (p == 140)
        beat[31].gap = 300;
      push_beats(beat, 0, BEATS - 1);
    end
    for (int p = 0; p < 20; p++) begin
      make_pixel(SCENE_BACKGROUND, beat);
      for (int i = 0; i < BEATS; i++)
        if ($urandom_range(3, 0) == 0)
          beat[i].gap = 1 + $urandom_range(7, 0);
      push_beats(beat, 0, BEATS - 1);
    end
    wait_pixels(BEATS);
    note("random gaps");
    finish_run();
  endtask

  task automatic test_config();
    logic [31:0] value;
    had_beat_t beat[BEATS];
    watchdog_cycles = 300 * FRAME;
    start_up();

    // reset values
    note("reads after reset");
    for (int address = 0; address < 16; address++)
      cfg_read(address, value);

    // unused bits are ignored
    cfg_write(1, 32'ha5a5_f900);
    cfg_write(2, 32'h5a5a_5a53);
    cfg_write(3, 32'h1234_5620);
    for (int address = 1; address < 4; address++)
      cfg_read(address, value);

    // out-of-range writes
    note("out-of-range writes");
    cfg_write(1, 255);
    cfg_write(1, 1025);
    cfg_write(1, 0);
    cfg_write(1, 32'h7ff);
    cfg_write(2, 0);
    cfg_write(2, 9);
    cfg_write(2, 15);
    cfg_read(1, value);
    cfg_read(2, value);
    read_status("after out-of-range writes");
    cfg_write(4, 32'h0f);
    read_status("after clearing other bits");
    cfg_write(4, 32'h10);
    read_status("after clearing bit 4");

    // read-only addresses
    note("writes to read-only addresses");
    cfg_write(0, 32'hffff_ffff);
    for (int address = 5; address < 16; address++)
      cfg_write(address, 32'hffff_ffff);
    for (int address = 0; address < 16; address++)
      cfg_read(address, value);

    // image at rank 3, then a write and tuser on the next core cycle
    note("image at rank 3");
    push_line(256, 20, SCENE_BACKGROUND, 1, none);
    wait_sent();
    cfg_write(2, 6);
    make_pixel(SCENE_BACKGROUND, beat);
    beat[0].tuser = 1;
    offer_now(beat[0]);
    push_beats(beat, 1, BEATS - 1);
    push_line(256, 19, SCENE_BACKGROUND, 0, none);
    note("image at rank 6 offered with the acknowledge");

    // new settings for an image right behind the last beat
    cfg_write(2, 2);
    cfg_write(3, 8'h40);
    push_line(256, 20, SCENE_BACKGROUND, 1, none);
    note("image at rank 2 right behind the last beat");
    wait_sent();

    // image start before the acknowledge
    fork
      cfg_write(2, 7);
      begin
        @(posedge clk_cfg);
        make_pixel(SCENE_BACKGROUND, beat);
        beat[0].tuser = 1;
        offer_now(beat[0]);
        push_beats(beat, 1, BEATS - 1);
        push_line(256, 19, SCENE_BACKGROUND, 0, none);
      end
    join
    note("image started before the acknowledge");
    wait_sent();
    wait_cfg_cycles(20);
    read_status("after three image starts at pixel boundaries");
    clear_status();
    read_status("after its clear");
    finish_run();
  endtask

  task automatic test_lengths();
    watchdog_cycles = 2200 * FRAME;
    start_up();
    cfg_write(1, 1024);
    note("image of 1,024-pixel lines");
    push_line(1024, 1024, SCENE_BACKGROUND, 1, none);
    wait_pixels(100);
    cfg_write(1, 256);
    push_line(256, 256, SCENE_BACKGROUND, 1, none);
    push_line(256, 20, SCENE_BACKGROUND, 0, none);
    wait_pixels(1024 + 100);
    note("image of 256-pixel lines");
    cfg_write(1, 512);
    push_line(512, 512, SCENE_BACKGROUND, 1, none);
    wait_pixels(1024 + 276 + 100);
    note("image of 512-pixel lines");
    cfg_write(1, 256);
    push_line(256, 256, SCENE_BACKGROUND, 1, none);
    push_line(256, 20, SCENE_BACKGROUND, 0, none);
    wait_pixels(1024 + 276 + 512 + 10);
    note("image of 256-pixel lines");
    finish_run();
  endtask

  task automatic test_framing();
    had_beat_t beat[BEATS];
    watchdog_cycles = 700 * FRAME;
    start_up();

    // tuser inside a pixel inside a line
    note("tuser on beat 17 of pixel 10");
    push_line(256, 10, SCENE_BACKGROUND, 1, none);
    make_pixel(SCENE_BACKGROUND, beat);
    push_beats(beat, 0, 16);
    push_line(256, 5, SCENE_BACKGROUND, 1, none);
    wait_sent();
    wait_cfg_cycles(20);
    read_status("after tuser inside a pixel");
    clear_status();

    // tuser on beat 0 inside a line
    note("tuser on beat 0 of pixel 5");
    make_pixel(SCENE_BACKGROUND, beat);
    beat[0].tuser = 1;
    push_beats(beat, 0, 4);
    wait_sent();
    wait_cfg_cycles(20);
    read_status("after tuser inside a line");
    clear_status();

    // tuser inside pixel 0
    note("tuser on beat 5 of pixel 0");
    push_line(256, 5, SCENE_BACKGROUND, 1, none);
    wait_sent();
    wait_cfg_cycles(20);
    read_status("after tuser inside the first pixel");
    clear_status();

    // tuser and tlast on one beat
    note("tuser and tlast on one beat");
    make_pixel(SCENE_BACKGROUND, beat);
    beat[0].tuser = 1;
    beat[0].tlast = 1;
    push_beats(beat, 0, BEATS - 1);
    push_line(256, 4, SCENE_BACKGROUND, 0, none);
    wait_sent();
    wait_cfg_cycles(20);
    read_status("after tuser with tlast");
    clear_status();

    // early tlast, then tlast one beat before the line's end
    note("line with an early tlast and tlast on beat 62 of its last pixel");
    for (int p = 0; p < 256; p++) begin
      make_pixel(SCENE_BACKGROUND, beat);
      beat[0].tuser = (p == 0);
      beat[BEATS - 1].tlast = (p == 100);
      beat[BEATS - 2].tlast = (p == 255);
      push_beats(beat, 0, BEATS - 1);
    end
    wait_pixels(25 + 110);
    wait_cfg_cycles(20);
    read_status("after an early tlast");
    clear_status();
    wait_pixels(25 + 256);
    wait_cfg_cycles(20);
    read_status("after tlast on beat 62");
    clear_status();

    // mid-line image after 20 pixels, then a late tlast
    note("image restart after 20 pixels of a line");
    push_line(256, 20, SCENE_BACKGROUND, 0, none);
    for (int p = 0; p < 256; p++) begin
      make_pixel(SCENE_BACKGROUND, beat);
      beat[0].tuser = (p == 0);
      push_beats(beat, 0, BEATS - 1);
    end
    make_pixel(SCENE_BACKGROUND, beat);
    beat[0].tlast = 1;
    push_beats(beat, 0, BEATS - 1);
    push_line(256, 19, SCENE_BACKGROUND, 0, none);
    note("line with a late tlast");
    wait_sent();
    wait_cfg_cycles(20);
    read_status("after the restart and a late tlast");
    clear_status();
    read_status("after its clear");
    finish_run();
  endtask

  task automatic test_scenes();
    watchdog_cycles = 1600 * FRAME;
    gram_strict = 1;
    start_up();
    note("rank 8: background, all-equal, all-0, all-4095, constant seed bands, anomalies");
    push_line(256, 256, SCENE_BACKGROUND, 1, none);
    push_line(256, 256, SCENE_EQUAL, 0, none);
    push_line(256, 256, SCENE_ZERO, 0, none);
    push_line(256, 256, SCENE_FULL, 0, none);
    push_line(256, 256, SCENE_SEED_BANDS, 0, none);
    push_line(256, 256, SCENE_BACKGROUND, 0, '{40, 100, 170, 230});
    push_line(256, 20, SCENE_BACKGROUND, 0, none);
    finish_run();
  endtask

  task automatic test_flat();
    int flat_flags;
    longint base;
    watchdog_cycles = 2100 * FRAME;
    gram_strict = 1;
    residual_strict = 1;
    start_up();
    cfg_write(2, 1);
    note($sformatf("flat spectra at rank 1, flags possible from line %0d", flags_line_start));
    for (int line = 0; line < 5; line++)
      push_line(256, 256, SCENE_FLAT, line == 0, none);
    push_line(256, 64, SCENE_FLAT, 0, none);
    wait_pixels(5 * 256 + 10);
    cfg_write(2, 8);
    note("flat spectra at rank 8");
    push_line(256, 64, SCENE_FLAT, 1, none);
    wait_sent();
    wait_scores();
    flat_flags = 0;
    foreach (flags_by_line[line])
      flat_flags += flags_by_line[line];
    if (flat_flags != 0)
      error($sformatf("%0d flat background pixels flagged", flat_flags));

    // core reset at rank 1, then rank 8
    residual_strict = 0;
    cfg_write(2, 1);
    core_reset_pulse(30);
    base = pixels_done;
    note("core reset, two lines at rank 1, then rank 8");
    push_line(256, 256, SCENE_BACKGROUND, 1, none);
    push_line(256, 256, SCENE_BACKGROUND, 0, none);
    wait_pixels(base + 256 + 100);
    cfg_write(2, 8);
    push_line(256, 40, SCENE_BACKGROUND, 1, none);
    wait_pixels(base + 2 * 256 + 2);
    check_gram();
    if (!candidates[0].model.estimated)
      error("no estimate active two lines after the core reset");
    finish_run();
  endtask

  // Run

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "anomaly": test_anomaly();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "config": test_config();
      "lengths": test_lengths();
      "framing": test_framing();
      "scenes": test_scenes();
      "flat": test_flat();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("inject=%d", inject));
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    scene = new();
    registers = reset_settings();
    shadow_options.push_back(registers);
    for (int b = 0; b < 5; b++) begin
      status_state[b] = STATUS_CLEAR;
      status_arrive[b] = 0.0;
      status_last_event[b] = -1.0e9;
    end
    reset_candidates();
    note($sformatf("seed %0d, clk_core period %0.3f ns, inject %0d", seed, period_ns, inject));
    fork
      run_core_clock();
      begin
        #7.3;
        forever begin
          clk_cfg = !clk_cfg;
          #(CFG_PERIOD / 2.0);
        end
      end
      begin
        run_test();
      end
    join_none
  end

endmodule
