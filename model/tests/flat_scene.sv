// Flat-spectrum scene

module flat_scene;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  // Use 1,024-pixel lines, which have 32 samples. With the 8 samples of a 256-pixel line the estimated
  // brightness direction is off by about 1e-3 rad, and even an exact residual against it exceeds 1.5 times
  // the reference for some of the brightest background pixels.
  localparam int LENGTH = 1024;
  localparam int LINES = 8;

  had_model model;
  int anomaly = 0;

  // Hold rank 1 to the rounding of q_k and twice the error of the reciprocal square root. Rank 8 adds the
  // stored vectors' departure from orthogonality, which is largest in the first estimate.
  real score_bound = 256.0;
  real rank_1_bound = 6.0e-7;
  real first_bound = 6.0e-5;
  real second_bound = 4.0e-7;
  real later_bound = 2.5e-7;

  // Allowed error per unit of E
  function automatic real energy_bound(int rank, int line);
    if (rank == 1)
      return rank_1_bound;
    if (line == 2)
      return first_bound;
    return (line == 3) ? second_bound : later_bound;
  endfunction

  // Run one image at a rank and compare every score with the double-precision residual
  function automatic void run_rank(int rank);
    int x[BANDS];
    had_result_t result;
    real brightness;
    real residual;
    real error;
    real excess;
    real allowed;
    real line_error;
    real line_excess;
    real worst_error;
    real worst_excess;
    longint largest_score;
    longint largest_reference;
    int flagged;
    int compared;
    int outside;

    model.reset();
    worst_error = 0.0;
    worst_excess = 0.0;
    largest_score = 0;
    largest_reference = 0;
    flagged = 0;
    compared = 0;
    outside = 0;
    for (int line = 0; line < LINES; line++) begin
      line_error = 0.0;
      line_excess = 0.0;
      for (int p = 0; p < LENGTH; p++) begin

        // flat spectrum with brightness and noise
        brightness = 100.0 + 3950.0 * random_unit();
        for (int b = 0; b < BANDS; b++)
          x[b] = clamp_sample(brightness + 4.0 * gaussian() + 0.5);
        if (anomaly != 0 && line == LINES - 1 && p == 100)
          for (int b = 40; b < 56; b++)
            x[b] = clamp_sample(real'(x[b]) - 400.0);

        void'(send_pixel(model, x, line == 0 && p == 0, p == LENGTH - 1, LENGTH, rank, 8'h18));
        void'(model.pop_result(result));
        if (line < 2)
          continue;

        // compare with the residual against the stored basis
        residual = double_residual(model.last_centred, model.active_basis, rank);
        error = absolute(real'(result.score) - (residual < 0.0 ? 0.0 : residual));
        excess = (error > score_bound && model.last_energy > 0) ? (error - score_bound) / real'(model.last_energy) : 0.0;
        allowed = score_bound + energy_bound(rank, line) * real'(model.last_energy);
        compared++;
        if (error > line_error)
          line_error = error;
        if (excess > line_excess)
          line_excess = excess;
        if (error > allowed) begin
          outside++;
          check(0, $sformatf("rank %0d line %0d pixel %0d: score %0d, residual %f, energy %0d",
                             rank, line, p, result.score, residual, model.last_energy));
        end
        if (result.score > largest_score)
          largest_score = result.score;
        if (result.flag) begin
          flagged++;
          check(0, $sformatf("rank %0d line %0d pixel %0d flagged: score %0d, reference %0d",
                             rank, line, p, result.score, model.reference[rank - 1]));
        end
      end
      if (model.reference[rank - 1] > largest_reference)
        largest_reference = model.reference[rank - 1];
      $display("flat_scene: rank %0d line %0d, estimate %0d, |G - I| %e, reference %0d (valid %0d), %0d flagged so far",
               rank, line, model.swaps, gram_error(model.active_basis), model.reference[rank - 1],
               model.reference_valid, flagged);
      if (line >= 2)
        $display("flat_scene: rank %0d line %0d, largest error %0.1f, largest (error - %0.0f) / E %e, bound %e",
                 rank, line, line_error, score_bound, line_excess, energy_bound(rank, line));
      if (line_error > worst_error)
        worst_error = line_error;
      if (line_excess > worst_excess)
        worst_excess = line_excess;
    end
    check(model.estimated, $sformatf("rank %0d: no estimate became active", rank));
    check(compared > 0, "no score was compared");
    $display("flat_scene: rank %0d, %0d scores compared, largest error %0.1f, largest (error - %0.0f) / E %e",
             rank, compared, worst_error, score_bound, worst_excess);
    $display("flat_scene: rank %0d, largest score %0d, largest reference %0d, %0d flagged, %0d outside the bound",
             rank, largest_score, largest_reference, flagged, outside);
  endfunction

  initial begin
    string fault_name;
    longint unsigned seed;

    // Show a failure with +fault=no_norm_scale, +anomaly=1 or +score_bound=0
    model = new();
    if ($value$plusargs("fault=%s", fault_name) && fault_name == "no_norm_scale")
      model.fault = FAULT_NO_NORM_SCALE;
    void'($value$plusargs("anomaly=%d", anomaly));
    if ($value$plusargs("score_bound=%f", score_bound)) begin
      rank_1_bound = 0.0;
      first_bound = 0.0;
      second_bound = 0.0;
      later_bound = 0.0;
    end

    // Take another scene with +seed=N
    seed_random(64'h5eed0f1a7c0ffee1);
    if ($value$plusargs("seed=%d", seed))
      seed_random(seed);

    $display("flat_scene: bound |score - residual| <= %0.0f + %e E at rank 1", score_bound, rank_1_bound);
    $display("flat_scene: bound |score - residual| <= %0.0f + %e E at rank 8 in line 2, the first estimate",
             score_bound, first_bound);
    $display("flat_scene: bound |score - residual| <= %0.0f + %e E at rank 8 in line 3, the second estimate",
             score_bound, second_bound);
    $display("flat_scene: bound |score - residual| <= %0.0f + %e E at rank 8 from line 4", score_bound, later_bound);
    run_rank(1);
    run_rank(8);
    check(model.format_errors == 0, "a value left its format");
    finish_test("flat_scene");
    $finish;
  end

endmodule
