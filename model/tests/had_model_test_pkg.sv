// Model test helpers

package had_model_test_pkg;

  import had_model_pkg::*;

  longint unsigned random_state = 64'h2545f4914f6cdd1d;
  int failures = 0;
  int checks = 0;

  function automatic void seed_random(longint unsigned seed);
    random_state = (seed == 0) ? 64'h9e3779b97f4a7c15 : seed;
  endfunction

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Uniform integer in low to high
  function automatic longint random_range(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(next_random() % span);
  endfunction

  function automatic real random_unit();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = random_unit();
    u2 = random_unit();
    if (u1 < 1.0e-300)
      u1 = 1.0e-300;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic int clamp_sample(real v);
    int x;
    x = int'(v);
    if (x < 0)
      return 0;
    if (x > 4095)
      return 4095;
    return x;
  endfunction

  function automatic real absolute(real v);
    return (v < 0.0) ? -v : v;
  endfunction

  // Record one check
  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20)
        $display("  check failed: %s", message);
    end
  endfunction

  function automatic void finish_test(string name);
    $display("%s: %0d checks, %0d failed", name, checks, failures);
    if (failures == 0 && checks > 0)
      $display("PASS %s", name);
    else
      $display("FAIL %s", name);
  endfunction

  // Send one pixel as 64 beats
  function automatic bit [3:0] send_pixel(had_model model, int x[BANDS], bit tuser, bit tlast,
                                          int line_length, int rank, int threshold);
    bit [3:0] events;
    bit [31:0] data;
    events = 0;
    for (int i = 0; i < BEATS; i++) begin
      data = 0;
      data[11:0] = x[2 * i][11:0];
      data[27:16] = x[2 * i + 1][11:0];
      events = events | model.beat(data, tuser && i == 0, tlast && i == BEATS - 1,
                                   line_length, rank, threshold);
    end
    return events;
  endfunction

  // Residual of c outside the span of the first rank stored vectors, in double
  function automatic real double_residual(int c[BANDS], int basis[VECTORS][BANDS], int rank);
    real e[VECTORS][BANDS];
    real length;
    real dot;
    real residual;
    int used;
    used = 0;
    for (int k = 0; k < rank; k++) begin
      for (int b = 0; b < BANDS; b++)
        e[used][b] = real'(basis[k][b]);
      for (int i = 0; i < used; i++) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++)
          dot += e[used][b] * e[i][b];
        for (int b = 0; b < BANDS; b++)
          e[used][b] -= dot * e[i][b];
      end
      length = 0.0;
      for (int b = 0; b < BANDS; b++)
        length += e[used][b] * e[used][b];
      if (length > 0.0) begin
        length = $sqrt(length);
        for (int b = 0; b < BANDS; b++)
          e[used][b] /= length;
        used++;
      end
    end
    residual = 0.0;
    for (int b = 0; b < BANDS; b++)
      residual += real'(c[b]) * real'(c[b]);
    for (int k = 0; k < used; k++) begin
      dot = 0.0;
      for (int b = 0; b < BANDS; b++)
        dot += real'(c[b]) * e[k][b];
      residual -= dot * dot;
    end
    return residual;
  endfunction

  // Largest entry of the stored basis's Gram matrix minus identity
  function automatic real gram_error(int basis[VECTORS][BANDS]);
    real worst;
    real dot;
    worst = 0.0;
    for (int i = 0; i < VECTORS; i++)
      for (int k = 0; k < VECTORS; k++) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++)
          dot += real'(basis[i][b]) * real'(basis[k][b]);
        dot = dot / (32768.0 * 32768.0);
        if (i == k)
          dot -= 1.0;
        if (absolute(dot) > worst)
          worst = absolute(dot);
      end
    return worst;
  endfunction

endpackage
