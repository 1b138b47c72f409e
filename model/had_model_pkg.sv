// Colonsay-HAD reference model

package had_model_pkg;

  localparam int BANDS = 128;
  localparam int VECTORS = 8;
  localparam int BEATS = 64;
  localparam int MAX_SAMPLES = 32;
  localparam int FRAME_PASSES = 10;
  localparam int WORK_BITS = 20;
  localparam longint RESET_NORM_Y = 4194432;
  localparam int RESET_NORM_H = -2;
  localparam int ESTIMATES_BEFORE_FLAGS = 3;

  typedef struct packed {
    bit [30:0] score;
    bit flag;
    bit tuser;
    bit tlast;
  } had_result_t;

  typedef struct {
    int image;
    int line;
    int length;
    int samples;
    bit complete;
    bit estimated;
    int swaps;
    bit swapped;
    bit step_ran;
    int step_samples;
    int step_exponent;
    int step_needed;
    int step_frames;
    int update_passes;
    bit step_complete;
  } had_line_t;

  typedef enum int {
    PASS_IDLE,
    PASS_DIVIDE,
    PASS_SAMPLE_ENERGY,
    PASS_SAMPLE_DOT,
    PASS_SAMPLE_ACCUMULATE,
    PASS_NARROW,
    PASS_GS_DOT,
    PASS_SUBTRACT,
    PASS_NORM,
    PASS_SCALE,
    PASS_STORED_NORM
  } had_pass_e;

  // Faults a test can switch on to see its checks fail
  typedef enum int {
    FAULT_NONE,
    FAULT_NO_NORM_SCALE,
    FAULT_NO_SHIFT,
    FAULT_SUM_FIELD_16,
    FAULT_ENERGY_ACTIVE_MEANS,
    FAULT_WORK_16
  } had_fault_e;

  // Round half to even
  function automatic longint rne(longint v, int n);
    longint q;
    longint r;
    longint half;
    if (n <= 0)
      return v;
    q = v >>> n;
    r = v - (q <<< n);
    half = 64'sd1 <<< (n - 1);
    if (r > half || (r == half && (q & 1) != 0))
      q = q + 1;
    return q;
  endfunction

  function automatic longint shift(longint v, int t);
    if (t >= 0)
      return v <<< t;
    return rne(v, -t);
  endfunction

  function automatic longint sat(longint v, int w);
    longint high;
    longint low;
    high = (64'sd1 <<< (w - 1)) - 1;
    low = -(64'sd1 <<< (w - 1));
    if (v > high)
      return high;
    if (v < low)
      return low;
    return v;
  endfunction

  function automatic int bitlen(longint v);
    int n;
    n = 0;
    while (v > 0) begin
      v = v >>> 1;
      n++;
    end
    return n;
  endfunction

  function automatic longint magnitude(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic bit fits_signed(longint v, int w);
    return v == sat(v, w);
  endfunction

  function automatic longint rne_div(longint s, longint m);
    longint q;
    longint r;
    q = s / m;
    r = s - q * m;
    if (2 * r > m)
      return q + 1;
    if (2 * r == m)
      return q + (q % 2);
    return q;
  endfunction

  function automatic longint rsqrt_seed(int i);
    case (i)
      4: return 7908855;
      5: return 7153829;
      6: return 6580566;
      7: return 6126173;
      8: return 5754538;
      9: return 5443248;
      10: return 5177561;
      11: return 4947331;
      12: return 4745313;
      13: return 4566180;
      14: return 4405913;
      15: return 4261417;
      default: return 0;
    endcase
  endfunction

  // Reciprocal square root, 1/sqrt(x) close to y * 2^(h - 34)
  function automatic void rsqrt(longint x, output longint y, output int h);
    longint z;
    longint a;
    longint f;
    y = 0;
    h = 0;
    if (x <= 0)
      return;

    // find the exponent
    while (((h >= 0) ? (x <<< (2 * h)) : (x >>> (-2 * h))) >= (64'sd1 <<< 24))
      h--;
    while (((h >= 0) ? (x <<< (2 * h)) : (x >>> (-2 * h))) < (64'sd1 <<< 22))
      h++;

    // scale into the table range
    if (h >= 0)
      z = x <<< (2 * h);
    else begin
      z = rne(x, -2 * h);
      if (z > (64'sd1 <<< 24) - 1)
        z = (64'sd1 <<< 24) - 1;
    end

    // refine the seed
    y = rsqrt_seed(int'(z >>> 20));
    for (int n = 0; n < 3; n++) begin
      a = rne(y * y, 23);
      f = rne(z * a, 22);
      y = rne(y * (3 * (64'sd1 <<< 23) - f), 24);
      if (y < 0)
        y = 0;
      if (y > (64'sd1 <<< 23))
        y = 64'sd1 <<< 23;
    end
  endfunction

  // First Gram-Schmidt pass of vector k, counted from G = 2 + 17m
  function automatic int gram_schmidt_start(int k);
    return k * k + 3 * k + 2 * ((k > 1) ? k - 1 : 0);
  endfunction

  // Update pass of step index s for a step on m samples
  function automatic had_pass_e step_pass(int s, int m, output int j, output int k, output int i);
    int offset;
    j = 0;
    k = 0;
    i = 0;
    if (s < 0)
      return PASS_IDLE;
    if (s < 2)
      return PASS_DIVIDE;

    // sample passes, 17 for each sample
    if (s < 2 + 17 * m) begin
      j = (s - 2) / 17;
      offset = (s - 2) % 17;
      if (offset == 0)
        return PASS_SAMPLE_ENERGY;
      k = (offset - 1) / 2;
      return ((offset - 1) % 2 == 0) ? PASS_SAMPLE_DOT : PASS_SAMPLE_ACCUMULATE;
    end

    // Gram-Schmidt passes, 102 in all
    offset = s - (2 + 17 * m);
    if (offset >= gram_schmidt_start(VECTORS))
      return PASS_IDLE;
    while (offset >= gram_schmidt_start(k + 1))
      k++;
    offset = offset - gram_schmidt_start(k);
    if (offset == 0)
      return PASS_NARROW;

    // first sweep over u'_0 .. u'_{k-1}, then u'_0 once more
    if (offset <= 2 * k + ((k > 0) ? 2 : 0)) begin
      i = (offset - 1) / 2;
      if (i >= k)
        i = 0;
      return ((offset - 1) % 2 == 0) ? PASS_GS_DOT : PASS_SUBTRACT;
    end
    offset = offset - 2 * k - ((k > 0) ? 2 : 0);
    if (offset == 1)
      return PASS_NORM;
    if (offset == 2)
      return PASS_SCALE;
    return PASS_STORED_NORM;
  endfunction

  // Frames of the step's line that must have started, the last at step index 17m + 104
  function automatic int step_frames_needed(int m);
    return 17 * m + 105;
  endfunction

  class had_model #(int LANES = 8);

    localparam int LANE_BANDS = (BANDS + LANES - 1) / LANES;
    localparam int SLOT_WORDS = (LANE_BANDS * 12 + 63) / 64;
    localparam int VECTOR_WORDS = (LANE_BANDS + 3) / 4;
    localparam int SUM_WORDS = (LANE_BANDS + 1) / 2;
    localparam int BASIS_BASE = MAX_SAMPLES * SLOT_WORDS;
    localparam int MEAN_WORDS = (LANE_BANDS + 3) / 4;
    localparam int CENTRED_SUM_WORDS = (LANE_BANDS + 1) / 2;
    localparam int SUM_BASE = BASIS_BASE + 2 * VECTORS * VECTOR_WORDS;
    localparam int MEAN_BASE = SUM_BASE + VECTORS * SUM_WORDS;
    localparam int CENTRED_SUM_BASE = MEAN_BASE + 2 * MEAN_WORDS;
    localparam int WORDS_USED = CENTRED_SUM_BASE + CENTRED_SUM_WORDS;
    localparam int FRAME_CYCLES = FRAME_PASSES * LANE_BANDS;

    // active set
    int active_basis[VECTORS][BANDS];
    int means[BANDS];
    longint norm_y[VECTORS];
    int norm_h[VECTORS];
    bit estimated;
    int swaps;

    // threshold reference
    longint reference[VECTORS];
    bit reference_valid;
    longint running_max[VECTORS];

    // image and line position
    bit in_image;
    int line_length;
    int rank;
    int threshold;
    int floor_value;
    int image_count;
    int line_index;
    int pixel_index;
    int beat_index;
    int pixel[BANDS];
    had_line_t line_record;

    // samples of the line in flight
    int line_samples[MAX_SAMPLES][BANDS];
    longint band_sums[BANDS];

    // last complete line
    bit previous_complete;
    int previous_count;
    int previous_samples[MAX_SAMPLES][BANDS];
    longint previous_sums[BANDS];

    // power step
    bit step_running;
    int step_samples;
    int step_frames;
    int step_passes;
    int step_exponent;
    int step_inputs[MAX_SAMPLES][BANDS];
    longint step_sums[BANDS];
    longint sample_energy;
    longint step_energy;
    int mean_next[BANDS];
    int centred_sample[BANDS];
    longint sample_weight;
    longint coefficient;
    int coefficient_exponent;
    longint sums[VECTORS][BANDS];
    int sum_length[VECTORS];
    int new_basis[VECTORS][BANDS];
    int work[BANDS];
    int work_length;
    longint scale_y16;
    int scale_h;
    longint new_norm_y[VECTORS];
    int new_norm_h[VECTORS];

    // update pass of the last frame
    had_pass_e frame_pass;
    int frame_sample;
    int frame_vector;
    int frame_target;

    // results
    had_result_t results[$];
    had_line_t lines[$];
    bit [3:0] status;
    int format_errors;
    had_fault_e fault;

    // last scored pixel
    int last_centred[BANDS];
    longint last_energy;
    longint last_projection[VECTORS];
    longint last_q[VECTORS];
    longint last_scores[VECTORS];

    function new();
      fault = FAULT_NONE;
      format_errors = 0;
      status = 0;
      reset();
    endfunction

    // Memory map of one lane
    static function int words_per_lane();
      return WORDS_USED;
    endfunction

    // Words with every value at its own width across word boundaries: 12-bit samples and means, 16-bit basis
    // entries, 32-bit sums and 18-bit centred band sums
    static function int packed_words_per_lane();
      return (MAX_SAMPLES * LANE_BANDS * 12 + 63) / 64
           + (2 * VECTORS * LANE_BANDS * 16 + 63) / 64
           + (VECTORS * LANE_BANDS * 32 + 63) / 64
           + (2 * LANE_BANDS * 12 + 63) / 64
           + (LANE_BANDS * 18 + 63) / 64;
    endfunction

    static function int bands_per_lane();
      return LANE_BANDS;
    endfunction

    static function int frame_cycles();
      return FRAME_CYCLES;
    endfunction

    static function int sample_address(int slot, int w);
      return slot * SLOT_WORDS + w;
    endfunction

    static function int basis_address(int buffer, int k, int w);
      return BASIS_BASE + buffer * VECTORS * VECTOR_WORDS + k * VECTOR_WORDS + w;
    endfunction

    static function int sum_address(int k, int w);
      return SUM_BASE + k * SUM_WORDS + w;
    endfunction

    // Word w of mean buffer b, which pairs with basis buffer b
    static function int mean_address(int buffer, int w);
      return MEAN_BASE + buffer * MEAN_WORDS + w;
    endfunction

    static function int centred_sum_address(int w);
      return CENTRED_SUM_BASE + w;
    endfunction

    static function int slot_words();
      return SLOT_WORDS;
    endfunction

    static function int vector_words();
      return VECTOR_WORDS;
    endfunction

    static function int sum_words();
      return SUM_WORDS;
    endfunction

    static function int mean_words();
      return MEAN_WORDS;
    endfunction

    static function int centred_sum_words();
      return CENTRED_SUM_WORDS;
    endfunction

    // Band of the reset basis entry of vector k
    static function int reset_band(int k);
      return (k % LANES) * LANE_BANDS + k / LANES;
    endfunction

    // Core reset
    function void reset();
      for (int k = 0; k < VECTORS; k++) begin
        for (int b = 0; b < BANDS; b++) begin
          active_basis[k][b] = 0;
          new_basis[k][b] = 0;
          sums[k][b] = 0;
        end
        active_basis[k][reset_band(k)] = 32767;
        norm_y[k] = RESET_NORM_Y;
        norm_h[k] = RESET_NORM_H;
        new_norm_y[k] = 0;
        new_norm_h[k] = 0;
        reference[k] = 0;
        running_max[k] = 0;
        sum_length[k] = 0;
      end
      for (int b = 0; b < BANDS; b++) begin
        means[b] = 0;
        mean_next[b] = 0;
        pixel[b] = 0;
        band_sums[b] = 0;
        work[b] = 0;
      end
      estimated = 0;
      swaps = 0;
      reference_valid = 0;
      in_image = 0;
      line_length = 256;
      rank = 8;
      threshold = 24;
      floor_value = 0;
      image_count = -1;
      line_index = 0;
      pixel_index = 0;
      beat_index = 0;
      previous_complete = 0;
      previous_count = 0;
      step_running = 0;
      step_samples = 0;
      step_frames = 0;
      step_passes = 0;
      step_exponent = 0;
      sample_energy = 0;
      step_energy = 0;
      scale_y16 = 0;
      scale_h = 0;
      work_length = 0;
      frame_pass = PASS_IDLE;
      frame_sample = 0;
      frame_vector = 0;
      frame_target = 0;
      results.delete();
    endfunction

    // Accepted beat, returns the STATUS events it caused
    // A caller that gives no floor gets 0, which leaves every flag as in release 2.0.
    function bit [3:0] beat(bit [31:0] data, bit tuser, bit tlast, int settings_line_length,
                            int settings_rank, int settings_threshold, int settings_floor = 0);
      bit [3:0] events;
      bit line_last;
      events = 0;
      if (!in_image && !tuser)
        return events;

      // start an image
      if (tuser) begin
        if (in_image) begin
          if (beat_index != 0)
            events[2] = 1;
          if (pixel_index != 0) begin
            events[3] = 1;
            discard_line();
          end
        end
        in_image = 1;
        line_length = settings_line_length;
        rank = settings_rank;
        threshold = settings_threshold;
        floor_value = settings_floor;
        image_count++;
        line_index = 0;
        pixel_index = 0;
        beat_index = 0;
      end

      // take the samples
      pixel[2 * beat_index] = int'(data[11:0]);
      pixel[2 * beat_index + 1] = int'(data[27:16]);

      // check tlast
      line_last = (beat_index == BEATS - 1) && (pixel_index == line_length - 1);
      if (tlast && !line_last)
        events[0] = 1;
      if (!tlast && line_last)
        events[1] = 1;

      if (beat_index == BEATS - 1) begin
        beat_index = 0;
        complete_pixel();
      end
      else
        beat_index++;
      status = status | events;
      return events;
    endfunction

    function bit pop_result(output had_result_t result);
      if (results.size() == 0)
        return 0;
      result = results.pop_front();
      return 1;
    endfunction

    function int line_samples_of(int length);
      return length / 32;
    endfunction

    // Complete pixel, one frame
    function void complete_pixel();
      int j;
      if (pixel_index == 0)
        start_line();
      score_pixel();

      // keep a sample pixel
      if (pixel_index % 32 == 31 && pixel_index / 32 < line_samples_of(line_length)) begin
        j = pixel_index / 32;
        for (int b = 0; b < BANDS; b++) begin
          line_samples[j][b] = pixel[b];
          band_sums[b] += longint'(pixel[b]);
        end
        for (int r = 0; r < VECTORS; r++)
          if (last_scores[r] > running_max[r])
            running_max[r] = last_scores[r];
      end

      frame_pass = PASS_IDLE;
      frame_sample = 0;
      frame_vector = 0;
      frame_target = 0;
      if (step_running)
        advance_step();

      if (pixel_index == line_length - 1)
        end_line();
      else
        pixel_index++;
    endfunction

    // Swap, abandon and start rules at a line's first pixel
    function void start_line();
      line_record = '{default: 0};
      line_record.image = image_count;
      line_record.line = line_index;
      line_record.length = line_length;
      line_record.samples = line_samples_of(line_length);

      if (step_running && step_frames >= step_frames_needed(step_samples)) begin
        for (int k = 0; k < VECTORS; k++) begin
          for (int b = 0; b < BANDS; b++)
            active_basis[k][b] = new_basis[k][b];
          norm_y[k] = new_norm_y[k];
          norm_h[k] = new_norm_h[k];
        end
        for (int b = 0; b < BANDS; b++)
          means[b] = mean_next[b];
        estimated = 1;
        swaps++;
        line_record.swapped = 1;
      end
      step_running = 0;

      if (previous_complete)
        start_step();
      previous_complete = 0;
      line_record.estimated = estimated;
      line_record.swaps = swaps;
      for (int b = 0; b < BANDS; b++)
        band_sums[b] = 0;
    endfunction

    function void start_step();
      step_running = 1;
      step_samples = previous_count;
      step_frames = 0;
      step_passes = 0;
      step_exponent = 0;
      sample_energy = 0;
      step_energy = 0;
      for (int b = 0; b < BANDS; b++) begin
        step_sums[b] = previous_sums[b];
        for (int j = 0; j < MAX_SAMPLES; j++)
          step_inputs[j][b] = previous_samples[j][b];
      end
      line_record.step_ran = 1;
      line_record.step_samples = step_samples;
      line_record.step_needed = step_frames_needed(step_samples);
    endfunction

    function void end_line();
      for (int r = 0; r < VECTORS; r++) begin
        reference[r] = running_max[r];
        running_max[r] = 0;
      end
      // Trust only a line scored with the third or a later estimate, since the first two start from the
      // reset basis and may leave bright background scoring near zero.
      reference_valid = line_record.swaps >= ESTIMATES_BEFORE_FLAGS;

      // hand the samples to the next step
      previous_complete = 1;
      previous_count = line_samples_of(line_length);
      for (int b = 0; b < BANDS; b++) begin
        previous_sums[b] = band_sums[b];
        for (int j = 0; j < MAX_SAMPLES; j++)
          previous_samples[j][b] = line_samples[j][b];
      end

      line_record.complete = 1;
      record_step();
      lines.push_back(line_record);
      line_index++;
      pixel_index = 0;
    endfunction

    // New image inside a line
    function void discard_line();
      for (int r = 0; r < VECTORS; r++)
        running_max[r] = 0;
      for (int b = 0; b < BANDS; b++)
        band_sums[b] = 0;
      record_step();
      step_running = 0;
      previous_complete = 0;
      line_record.complete = 0;
      lines.push_back(line_record);
      pixel_index = 0;
    endfunction

    function void record_step();
      if (!line_record.step_ran)
        return;
      line_record.step_frames = step_frames;
      line_record.step_exponent = step_exponent;
      line_record.update_passes = step_passes;
      line_record.step_complete = step_frames >= step_frames_needed(step_samples);
    endfunction

    // Energy, projections, score and flag
    function void score_pixel();
      longint energy;
      longint partial;
      longint score;
      had_result_t result;
      energy = 0;
      for (int b = 0; b < BANDS; b++) begin
        last_centred[b] = pixel[b] - means[b];
        energy += longint'(last_centred[b]) * last_centred[b];
      end
      last_energy = energy;
      if (energy >= (64'sd1 <<< 31))
        report_format("E", energy);

      partial = energy <<< 16;
      for (int k = 0; k < VECTORS; k++) begin
        last_projection[k] = 0;
        for (int b = 0; b < BANDS; b++)
          last_projection[k] += longint'(last_centred[b]) * active_basis[k][b];
        if (!fits_signed(last_projection[k], 36))
          report_format("p_k", last_projection[k]);
        if (fault == FAULT_NO_NORM_SCALE)
          last_q[k] = rne(last_projection[k], 7);
        else
          last_q[k] = shift(last_projection[k] * norm_y[k], norm_h[k] - 27);
        if (!fits_signed(last_q[k], 25))
          report_format("q_k", last_q[k]);
        last_q[k] = sat(last_q[k], 25);
        partial -= last_q[k] * last_q[k];
        score = rne(partial, 16);
        last_scores[k] = (score < 0) ? 0 : score;
      end

      result.score = last_scores[rank - 1][30:0];
      result.flag = reference_valid && (16 * last_scores[rank - 1] > threshold * reference[rank - 1])
                    && last_scores[rank - 1] > floor_value;
      result.tuser = (line_index == 0 && pixel_index == 0);
      result.tlast = (pixel_index == line_length - 1);
      results.push_back(result);
    endfunction

    function void report_format(string name, longint value);
      format_errors++;
      $display("had_model: %s = %0d is outside its format", name, value);
    endfunction

    // One update pass of the running step
    function void advance_step();
      had_pass_e pass;
      int j;
      int k;
      int i;
      pass = step_pass(step_frames, step_samples, j, k, i);
      frame_pass = pass;
      frame_sample = j;
      frame_vector = k;
      frame_target = i;
      case (pass)
        PASS_DIVIDE: if (step_frames == 1) divide_sums();
        PASS_SAMPLE_ENERGY: sample_energy_pass(j);
        PASS_SAMPLE_DOT: sample_dot(j, k);
        PASS_SAMPLE_ACCUMULATE: sample_accumulate(j, k);
        PASS_NARROW: narrow(k);
        PASS_GS_DOT: gram_schmidt_dot(i);
        PASS_SUBTRACT: subtract(i);
        PASS_NORM: norm();
        PASS_SCALE: scale(k);
        PASS_STORED_NORM: stored_norm(k);
        default: ;
      endcase
      if (pass != PASS_IDLE && pass != PASS_DIVIDE)
        step_passes++;
      step_frames++;
    endfunction

    function void divide_sums();
      for (int b = 0; b < BANDS; b++)
        mean_next[b] = int'(rne_div(step_sums[b], longint'(step_samples)));
    endfunction

    // Load and centre sample j, add its energy to T, and take the shift exponent after the last sample
    function void sample_energy_pass(int j);
      longint c;
      sample_energy = 0;
      for (int b = 0; b < BANDS; b++) begin
        centred_sample[b] = step_inputs[j][b] - mean_next[b];
        c = (fault == FAULT_ENERGY_ACTIVE_MEANS) ? longint'(step_inputs[j][b] - means[b]) : longint'(centred_sample[b]);
        sample_energy += c * c;
      end
      step_energy += sample_energy;
      if (step_energy >= (64'sd1 <<< 37))
        report_format("T", step_energy);
      if (j == step_samples - 1) begin
        step_exponent = bitlen(step_energy) - 25;
        if (step_exponent < 0)
          step_exponent = 0;
        if (step_exponent > 12)
          step_exponent = 12;
      end
    endfunction

    function void sample_dot(int j, int k);
      longint d;
      d = 0;
      for (int b = 0; b < BANDS; b++)
        d += longint'(centred_sample[b]) * active_basis[k][b];
      sample_weight = rne(d, 17);
      if (!fits_signed(sample_weight, 16))
        report_format("w", sample_weight);
    endfunction

    function void sample_accumulate(int j, int k);
      longint largest;
      largest = 0;
      for (int b = 0; b < BANDS; b++) begin
        if (j == 0)
          sums[k][b] = 0;
        sums[k][b] += centred_sample[b] * sample_weight;
        if (j == step_samples - 1 && fault != FAULT_NO_SHIFT)
          sums[k][b] += longint'(active_basis[k][b]) <<< step_exponent;
        if (fault == FAULT_SUM_FIELD_16)
          sums[k][b] = rne(sums[k][b], 17) <<< 17;
        if (!fits_signed(sums[k][b], 32))
          report_format("V", sums[k][b]);
        if (magnitude(sums[k][b]) > largest)
          largest = magnitude(sums[k][b]);
      end
      if (j == step_samples - 1)
        sum_length[k] = bitlen(largest);
    endfunction

    // Bit length of the largest working entry, Mg
    function void measure_work();
      longint largest;
      largest = 0;
      for (int b = 0; b < BANDS; b++)
        if (magnitude(longint'(work[b])) > largest)
          largest = magnitude(longint'(work[b]));
      work_length = bitlen(largest);
    endfunction

    // Bring the working vector to 16 bits with the Mg of the last narrowing or subtraction
    function void renormalise();
      int t;
      t = 15 - work_length;
      for (int b = 0; b < BANDS; b++)
        work[b] = int'(sat(shift(longint'(work[b]), t), 16));
    endfunction

    function void narrow(int k);
      int exponent;
      exponent = sum_length[k] - 15;
      if (exponent < 0)
        exponent = 0;
      for (int b = 0; b < BANDS; b++)
        work[b] = int'(sat(rne(sums[k][b], exponent), 16));
      measure_work();
    endfunction

    function void gram_schmidt_dot(int i);
      longint d;
      renormalise();
      d = 0;
      for (int b = 0; b < BANDS; b++)
        d += longint'(work[b]) * new_basis[i][b];
      if (!fits_signed(d, 39))
        report_format("d", d);

      // Keep 16 bits of d. A mantissa that rounds up to 32768 saturates to 32767, which is intended.
      coefficient_exponent = bitlen(magnitude(d)) - 15;
      if (coefficient_exponent < 0)
        coefficient_exponent = 0;
      coefficient = sat(rne(d, coefficient_exponent), 16);
    endfunction

    function void subtract(int i);
      longint v;
      for (int b = 0; b < BANDS; b++) begin
        v = longint'(work[b]) - rne(coefficient * new_basis[i][b], 30 - coefficient_exponent);
        if (!fits_signed(v, WORK_BITS))
          report_format("v", v);
        work[b] = int'(sat(v, (fault == FAULT_WORK_16) ? 16 : WORK_BITS));
      end
      measure_work();
    endfunction

    function void norm();
      longint n;
      longint y;
      int h;
      renormalise();
      n = 0;
      for (int b = 0; b < BANDS; b++)
        n += longint'(work[b]) * work[b];
      if (n >= (64'sd1 <<< 37))
        report_format("n", n);
      rsqrt(n, y, h);
      scale_y16 = rne(y, 8);
      if (scale_y16 > 32767)
        scale_y16 = 32767;
      scale_h = h;
    endfunction

    function void scale(int k);
      for (int b = 0; b < BANDS; b++) begin
        work[b] = int'(sat(shift(longint'(work[b]) * scale_y16, scale_h - 11), 16));
        new_basis[k][b] = work[b];
      end
    endfunction

    // Take h + 1 since the score shifts by h_k - 27
    function void stored_norm(int k);
      longint n;
      longint y;
      int h;
      n = 0;
      for (int b = 0; b < BANDS; b++)
        n += longint'(new_basis[k][b]) * new_basis[k][b];
      rsqrt(n, y, h);
      new_norm_y[k] = y;
      new_norm_h[k] = h + 1;
    endfunction

    // Pass that the running step makes in the next frame
    function had_pass_e next_pass(output int j, output int k, output int i);
      if (!step_running) begin
        j = 0;
        k = 0;
        i = 0;
        return PASS_IDLE;
      end
      return step_pass(step_frames, step_samples, j, k, i);
    endfunction

  endclass

endpackage
