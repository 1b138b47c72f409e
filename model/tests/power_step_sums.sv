// Power step against exact sums

module power_step_sums;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  localparam int LENGTH = 1024;
  localparam int SAMPLES = LENGTH / 32;

  had_model model;
  real gram_schmidt_bound = 3.5e-4;
  real minor_ratio_bound = 0.02;
  real major[BANDS];
  real minor[BANDS];

  // Floor division by a power of two, written apart from the model's rounding
  function automatic longint exact_rne(longint v, int n);
    longint d;
    longint q;
    longint r;
    if (n == 0)
      return v;
    d = 64'sd1 <<< n;
    q = (v >= 0) ? v / d : -((-v + d - 1) / d);
    r = v - q * d;
    if (2 * r > d)
      return q + 1;
    if (2 * r == d && (q % 2) != 0)
      return q + 1;
    return q;
  endfunction

  // Pixel of the scene: a full-scale strong direction and a 16-count weak one
  function automatic void scene_pixel(int j, output int x[BANDS]);
    real a;
    real c;
    a = -1.0 + 2.0 * real'(j % 32) / 31.0;
    c = ((j / 2) % 2 == 0) ? 1.0 : -1.0;
    for (int b = 0; b < BANDS; b++)
      x[b] = clamp_sample(2047.5 + 2000.0 * a * major[b] + 16.0 * c * minor[b] + 0.5);
  endfunction

  function automatic void send_line(int line);
    int x[BANDS];
    for (int p = 0; p < LENGTH; p++) begin
      scene_pixel((p * 7 + line * 3 + 1) % 32, x);
      if (p % 32 == 31)
        scene_pixel(p / 32, x);
      void'(send_pixel(model, x, line == 0 && p == 0, p == LENGTH - 1, LENGTH, 8, 8'h18));
    end
  endfunction

  // Sums V of a step, computed directly from the line's samples
  function automatic void direct_sums(int basis[VECTORS][BANDS], output longint v[VECTORS][BANDS],
                                      output real ideal[VECTORS][BANDS]);
    int x[BANDS];
    longint s[BANDS];
    int mean[BANDS];
    int cs[SAMPLES][BANDS];
    longint energy;
    longint d;
    longint w;
    int exponent;

    // band means
    for (int b = 0; b < BANDS; b++)
      s[b] = 0;
    for (int j = 0; j < SAMPLES; j++) begin
      scene_pixel(j, x);
      for (int b = 0; b < BANDS; b++)
        s[b] += x[b];
    end
    for (int b = 0; b < BANDS; b++) begin
      mean[b] = int'(s[b] / SAMPLES);
      if (2 * (s[b] % SAMPLES) > SAMPLES || (2 * (s[b] % SAMPLES) == SAMPLES && mean[b] % 2 == 1))
        mean[b]++;
    end
    for (int b = 0; b < BANDS; b++)
        check(model.mean_next[b] == mean[b], $sformatf("mean of band %0d is %0d, expected %0d", b, model.mean_next[b], mean[b]));

    // centred samples and their energy about the new means
    energy = 0;
    for (int j = 0; j < SAMPLES; j++) begin
      scene_pixel(j, x);
      for (int b = 0; b < BANDS; b++) begin
        cs[j][b] = x[b] - mean[b];
        energy += longint'(cs[j][b]) * cs[j][b];
      end
    end
    check(model.step_energy == energy, $sformatf("sample energy T %0d, expected %0d", model.step_energy, energy));

    // shift exponent from the bit length of T
    exponent = 0;
    while ((64'sd1 <<< exponent) <= energy)
      exponent++;
    exponent = exponent - 25;
    exponent = (exponent < 0) ? 0 : (exponent > 12) ? 12 : exponent;
    check(model.step_exponent == exponent, $sformatf("shift exponent %0d, expected %0d", model.step_exponent, exponent));

    // exact sums
    for (int k = 0; k < VECTORS; k++) begin
      for (int b = 0; b < BANDS; b++) begin
        v[k][b] = longint'(basis[k][b]) * (64'sd1 <<< exponent);
        ideal[k][b] = real'(v[k][b]);
      end
      for (int j = 0; j < SAMPLES; j++) begin
        d = 0;
        for (int b = 0; b < BANDS; b++)
          d += longint'(cs[j][b]) * basis[k][b];
        w = exact_rne(d, 17);
        for (int b = 0; b < BANDS; b++) begin
          v[k][b] += longint'(cs[j][b]) * w;
          ideal[k][b] += real'(cs[j][b]) * real'(d) / 131072.0;
        end
      end
    end
    $display("power_step_sums: shift exponent %0d, sample energy %0d", exponent, energy);
  endfunction

  // Minor direction with its part in the span of the old basis and the major direction removed
  function automatic void minor_remainder(int basis[VECTORS][BANDS], output real remainder[BANDS]);
    real e[VECTORS + 1][BANDS];
    real dot;
    real length;
    for (int k = 0; k <= VECTORS; k++)
      for (int b = 0; b < BANDS; b++)
        e[k][b] = (k < VECTORS) ? real'(basis[k][b]) : major[b];
    for (int k = 0; k <= VECTORS; k++) begin
      for (int i = 0; i < k; i++) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++)
          dot += e[k][b] * e[i][b];
        for (int b = 0; b < BANDS; b++)
          e[k][b] -= dot * e[i][b];
      end
      length = 0.0;
      for (int b = 0; b < BANDS; b++)
        length += e[k][b] * e[k][b];
      for (int b = 0; b < BANDS; b++)
        e[k][b] /= $sqrt(length);
    end
    for (int b = 0; b < BANDS; b++)
      remainder[b] = minor[b];
    for (int k = 0; k <= VECTORS; k++) begin
      dot = 0.0;
      for (int b = 0; b < BANDS; b++)
        dot += remainder[b] * e[k][b];
      for (int b = 0; b < BANDS; b++)
        remainder[b] -= dot * e[k][b];
    end
    length = 0.0;
    for (int b = 0; b < BANDS; b++)
      length += remainder[b] * remainder[b];
    for (int b = 0; b < BANDS; b++)
      remainder[b] /= $sqrt(length);
  endfunction

  // Energy of a unit vector inside the span of a basis given in double
  function automatic real captured(real vectors[VECTORS][BANDS], real direction[BANDS]);
    real e[VECTORS][BANDS];
    real dot;
    real length;
    real total;
    for (int k = 0; k < VECTORS; k++) begin
      for (int b = 0; b < BANDS; b++)
        e[k][b] = vectors[k][b];
      for (int i = 0; i < k; i++) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++)
          dot += e[k][b] * e[i][b];
        for (int b = 0; b < BANDS; b++)
          e[k][b] -= dot * e[i][b];
      end
      length = 0.0;
      for (int b = 0; b < BANDS; b++)
        length += e[k][b] * e[k][b];
      for (int b = 0; b < BANDS; b++)
        e[k][b] /= $sqrt(length);
    end
    total = 0.0;
    for (int k = 0; k < VECTORS; k++) begin
      dot = 0.0;
      for (int b = 0; b < BANDS; b++)
        dot += direction[b] * e[k][b];
      total += dot * dot;
    end
    return total;
  endfunction

  function automatic void check_sums(string name, longint expected[VECTORS][BANDS]);
    int mismatches;
    longint largest;
    mismatches = 0;
    largest = 0;
    for (int k = 0; k < VECTORS; k++)
      for (int b = 0; b < BANDS; b++) begin
        if (model.sums[k][b] != expected[k][b])
          mismatches++;
        if (magnitude(expected[k][b]) > largest)
          largest = magnitude(expected[k][b]);
      end
    $display("power_step_sums: %s, largest sum %0d, %0d of %0d sums differ", name, largest, mismatches, VECTORS * BANDS);
    check(mismatches == 0, $sformatf("%s: %0d sums differ from the exact sums", name, mismatches));
    check(largest < (64'sd1 <<< 31), $sformatf("%s: sum %0d does not fit 32 bits", name, largest));
  endfunction

  // Entries of the new basis against a double-precision Gram-Schmidt of the sums V
  function automatic void check_gram_schmidt(string name);
    real e[VECTORS][BANDS];
    real dot;
    real length;
    real error;
    real worst;
    worst = 0.0;
    for (int k = 0; k < VECTORS; k++) begin
      for (int b = 0; b < BANDS; b++)
        e[k][b] = real'(model.sums[k][b]);
      for (int i = 0; i < k; i++) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++)
          dot += e[k][b] * e[i][b];
        for (int b = 0; b < BANDS; b++)
          e[k][b] -= dot * e[i][b];
      end
      length = 0.0;
      for (int b = 0; b < BANDS; b++)
        length += e[k][b] * e[k][b];
      for (int b = 0; b < BANDS; b++) begin
        e[k][b] /= $sqrt(length);
        error = absolute(real'(model.new_basis[k][b]) / 32768.0 - e[k][b]);
        if (error > worst)
          worst = error;
      end
    end
    $display("power_step_sums: %s, largest entry of the new basis %e from a double-precision Gram-Schmidt, bound %e",
             name, worst, gram_schmidt_bound);
    check(worst <= gram_schmidt_bound, $sformatf("%s: new basis entry %e from a double-precision Gram-Schmidt", name, worst));
  endfunction

  // Check one step: exact sums, and the minor direction carried into the new basis
  function automatic void check_step(string name, int basis[VECTORS][BANDS]);
    longint expected[VECTORS][BANDS];
    real ideal[VECTORS][BANDS];
    real stored[VECTORS][BANDS];
    real remainder[BANDS];
    real ideal_part;
    real model_part;
    direct_sums(basis, expected, ideal);
    check_sums(name, expected);
    check_gram_schmidt(name);
    minor_remainder(basis, remainder);
    for (int k = 0; k < VECTORS; k++)
      for (int b = 0; b < BANDS; b++)
        stored[k][b] = real'(model.new_basis[k][b]);
    ideal_part = captured(ideal, remainder);
    model_part = captured(stored, remainder);
    $display("power_step_sums: %s, new minor direction in the new basis %e, in a double-precision step %e",
             name, model_part, ideal_part);
    check(absolute(model_part - ideal_part) <= minor_ratio_bound * ideal_part,
          $sformatf("%s: new basis holds %e of the minor direction, the double-precision step %e", name, model_part, ideal_part));
  endfunction

  initial begin
    int basis[VECTORS][BANDS];
    string fault_name;

    // Show a failure with +fault=sum_field_16, which rounds every sum to a 16-bit field,
    // or +fault=energy_active_means, which centres the sample energy by the active means
    model = new();
    if ($value$plusargs("fault=%s", fault_name)) begin
      if (fault_name == "sum_field_16")
        model.fault = FAULT_SUM_FIELD_16;
      if (fault_name == "energy_active_means")
        model.fault = FAULT_ENERGY_ACTIVE_MEANS;
    end

    // major and minor spectral directions, orthogonal
    for (int b = 0; b < BANDS; b++) begin
      major[b] = $cos(6.283185307179586 * real'(b) / 128.0);
      minor[b] = ((b / 8) % 2 == 0) ? 1.0 : -1.0;
    end

    // run four lines, each step works on the previous line
    for (int line = 0; line < 4; line++) begin
      $display("power_step_sums: line %0d", line);
      send_line(line);

      // check the step with the basis active during the line
      if (line > 0) begin
        for (int k = 0; k < VECTORS; k++)
          for (int b = 0; b < BANDS; b++)
            basis[k][b] = model.active_basis[k][b];
        check(model.lines[line].step_complete, $sformatf("step during line %0d did not complete", line));
        check_step($sformatf("step on line %0d", line - 1), basis);
      end
    end
    check(model.format_errors == 0, "a value left its format");
    finish_test("power_step_sums");
    $finish;
  end

endmodule
