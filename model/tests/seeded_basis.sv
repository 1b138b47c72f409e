// Seeded basis on featureless lines

module seeded_basis;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  typedef enum int {
    LINE_ZERO,
    LINE_FULL,
    LINE_CONSTANT_SEED_BANDS,
    LINE_SCENE
  } line_kind_e;

  had_model model;
  // The first two estimates start from the reset basis and leave up to about 2e-3 between stored vectors
  real gram_bound = 2.3e-3;
  real later_gram_bound = 8.5e-4;
  real worst_gram = 0.0;
  real worst_length = 0.0;
  real worst_angle = 0.0;
  real endmember[3][BANDS];

  function automatic void scene_pixel(line_kind_e kind, output int x[BANDS]);
    real a[3];
    for (int i = 0; i < 3; i++)
      a[i] = random_unit();
    for (int b = 0; b < BANDS; b++) begin
      case (kind)
        LINE_ZERO: x[b] = 0;
        LINE_FULL: x[b] = 4095;
        default: x[b] = clamp_sample(a[0] * endmember[0][b] + a[1] * endmember[1][b]
                                     + a[2] * endmember[2][b] + 4.0 * gaussian() + 0.5);
      endcase
      if (kind == LINE_CONSTANT_SEED_BANDS && b % 16 == 0)
        x[b] = 2000;
    end
  endfunction

  function automatic void send_line(line_kind_e kind, bit image_start, int length, int rank);
    int x[BANDS];
    for (int p = 0; p < length; p++) begin
      scene_pixel(kind, x);
      void'(send_pixel(model, x, image_start && p == 0, p == length - 1, length, rank, 8'h18));
    end
  endfunction

  // Largest departure of a stored length from one, and of a stored dot product from zero
  function automatic void gram_parts(output real length, output real angle);
    real dot;
    length = 0.0;
    angle = 0.0;
    for (int i = 0; i < VECTORS; i++)
      for (int k = 0; k <= i; k++) begin
        dot = 0.0;
        for (int b = 0; b < BANDS; b++)
          dot += real'(model.active_basis[i][b]) * real'(model.active_basis[k][b]);
        dot = dot / (32768.0 * 32768.0);
        if (i == k && absolute(dot - 1.0) > length)
          length = absolute(dot - 1.0);
        if (i != k && absolute(dot) > angle)
          angle = absolute(dot);
      end
  endfunction

  // No zero vector, and the Gram matrix close to identity
  function automatic void check_basis(string name);
    bit zero;
    real error;
    real length;
    real angle;
    real bound;
    for (int k = 0; k < VECTORS; k++) begin
      zero = 1;
      for (int b = 0; b < BANDS; b++)
        if (model.active_basis[k][b] != 0)
          zero = 0;
      check(!zero, $sformatf("%s: vector %0d is zero", name, k));
      check(model.norm_y[k] != 0, $sformatf("%s: norm scale %0d is zero", name, k));
    end
    error = gram_error(model.active_basis);
    gram_parts(length, angle);
    if (error > worst_gram)
      worst_gram = error;
    if (length > worst_length)
      worst_length = length;
    if (angle > worst_angle)
      worst_angle = angle;
    bound = (model.swaps >= 3) ? later_gram_bound : gram_bound;
    $display("seeded_basis: %s, estimate %0d, largest |G - I| %e (length %e, off the diagonal %e), bound %e", name,
             model.swaps, error, length, angle, bound);
    check(error <= bound, $sformatf("%s: Gram matrix %e from identity", name, error));
  endfunction

  // Featureless line, then check two lines later
  function automatic void run_featureless(line_kind_e kind, string name, int rank);
    model.reset();
    $display("seeded_basis: %s at rank %0d after a reset", name, rank);
    send_line(kind, 1, 256, rank);
    send_line(LINE_SCENE, 0, 256, rank);
    check(model.lines[model.lines.size() - 1].step_complete, $sformatf("%s: step did not complete", name));
    send_line(LINE_SCENE, 0, 256, rank);
    check_basis({name, ", two lines later"});
    send_line(kind, 0, 256, rank);
    send_line(LINE_SCENE, 0, 256, rank);
    send_line(LINE_SCENE, 0, 256, rank);
    check_basis({name, " after an estimate, two lines later"});
  endfunction

  initial begin
    string fault_name;
    longint unsigned seed;
    int first_line;

    // Show a failure with +fault=no_shift, +fault=work_16 (subtraction saturates to 16 bits) or +gram_bound=0
    model = new();
    if ($value$plusargs("fault=%s", fault_name)) begin
      if (fault_name == "no_shift")
        model.fault = FAULT_NO_SHIFT;
      if (fault_name == "work_16")
        model.fault = FAULT_WORK_16;
    end
    if ($value$plusargs("gram_bound=%f", gram_bound))
      later_gram_bound = gram_bound;

    // Take other scenes with +seed=N
    seed_random(64'h0bad5eed12345678);
    if ($value$plusargs("seed=%d", seed))
      seed_random(seed);

    // three smooth endmember spectra
    for (int b = 0; b < BANDS; b++) begin
      endmember[0][b] = 1200.0 + 600.0 * $sin(6.283185307179586 * real'(b) / 128.0);
      endmember[1][b] = 900.0 + 500.0 * $cos(6.283185307179586 * real'(b) / 64.0);
      endmember[2][b] = 1000.0 * real'(b) / 128.0;
    end
    $display("seeded_basis: bound |G - I| <= %e for the first two estimates, %e from the third", gram_bound,
             later_gram_bound);

    // featureless lines
    run_featureless(LINE_ZERO, "all-0 line", 8);
    run_featureless(LINE_FULL, "all-4095 line", 8);
    run_featureless(LINE_CONSTANT_SEED_BANDS, "constant bands under the seed vectors", 8);
    run_featureless(LINE_ZERO, "all-0 line", 1);

    // 256-pixel lines at rank 8
    model.reset();
    first_line = model.lines.size();
    $display("seeded_basis: 256-pixel lines at rank 8");
    for (int line = 0; line < 12; line++) begin
      send_line(LINE_SCENE, line == 0, 256, 8);
      if (line >= 2)
        check_basis($sformatf("256-pixel line %0d", line));
    end
    for (int line = 2; line < 12; line++)
      check(model.lines[first_line + line].step_complete, $sformatf("step during line %0d did not complete", line));

    // reset at rank 1, then rank 8 in the next image
    model.reset();
    $display("seeded_basis: reset at rank 1, then an image at rank 8");
    for (int line = 0; line < 4; line++)
      send_line(LINE_SCENE, line == 0, 256, 1);
    check_basis("rank 1, line 3");
    for (int line = 0; line < 3; line++) begin
      send_line(LINE_SCENE, line == 0, 256, 8);
      check_basis($sformatf("rank 8 after rank 1, line %0d", line));
    end

    // core reset inside a rank 1 image, then an image at rank 8
    $display("seeded_basis: reset inside a rank 1 image, then an image at rank 8");
    send_line(LINE_SCENE, 0, 128, 1);
    model.reset();
    for (int line = 0; line < 3; line++)
      send_line(LINE_SCENE, line == 0, 256, 8);
    check_basis("rank 8 after a reset at rank 1, line 2");

    $display("seeded_basis: largest |G - I| %e (length %e, off the diagonal %e)", worst_gram, worst_length,
             worst_angle);
    check(model.format_errors == 0, "a value left its format");
    finish_test("seeded_basis");
    $finish;
  end

endmodule
