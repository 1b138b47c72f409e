// Reciprocal square root accuracy

module rsqrt_accuracy;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  real bound = 3.0e-7;
  real worst = 0.0;
  longint worst_input = 0;
  longint inject = 0;
  int count = 0;

  // Compare one input against double precision
  function automatic void check_input(longint x);
    longint y;
    int h;
    real error;
    rsqrt(x, y, h);
    y = y + inject;
    count++;
    check(y > 0 && y <= (64'sd1 <<< 23), $sformatf("x = %0d: y = %0d out of range", x, y));
    check(h >= -7 && h <= 11, $sformatf("x = %0d: h = %0d out of range", x, h));
    error = absolute(real'(y) * (2.0 ** (h - 34)) * $sqrt(real'(x)) - 1.0);
    if (error > worst) begin
      worst = error;
      worst_input = x;
    end
    check(error <= bound, $sformatf("x = %0d: y = %0d, h = %0d, relative error %e", x, y, h, error));
  endfunction

  initial begin
    longint y;
    int h;
    longint x;
    real seed;

    // Show a failure with +inject=N, which adds N to every mantissa
    void'($value$plusargs("inject=%d", inject));

    // check the seed table
    $display("rsqrt_accuracy: seed table");
    for (int i = 4; i < 16; i++) begin
      seed = (2.0 ** 23) / $sqrt((real'(i) + 0.5) / 4.0);
      check(rsqrt_seed(i) == longint'($floor(seed + 0.5)), $sformatf("Y0[%0d] = %0d, expected %f", i, rsqrt_seed(i), seed));
    end

    // zero
    rsqrt(0, y, h);
    check(y == 0 && h == 0, "rsqrt(0) is not y = 0, h = 0");

    // edge cases
    $display("rsqrt_accuracy: edge cases");
    for (longint v = 1; v < 64; v++)
      check_input(v);
    check_input((64'sd1 <<< 38) - 1);
    for (int n = 0; n < 38; n++) begin
      check_input(64'sd1 <<< n);
      if (n > 1)
        check_input((64'sd1 <<< n) - 1);
      check_input((64'sd1 <<< n) + 1);
    end

    // z near 2^24, including inputs that round up to 2^24 and are clamped
    for (int n = -7; n <= 11; n++)
      for (int d = -4; d <= 4; d++) begin
        if (n >= 0)
          x = ((64'sd1 <<< 24) >>> (2 * n)) + longint'(d);
        else
          x = ((64'sd1 <<< 24) <<< (-2 * n)) + longint'(d);
        if (x > 0 && x < (64'sd1 <<< 38))
          check_input(x);
      end
    for (int n = 1; n <= 7; n++) begin
      x = ((64'sd1 <<< 24) <<< (2 * n)) - (64'sd1 <<< (2 * n - 1));
      check_input(x);
      check_input(x - 1);
      x = ((64'sd1 <<< 22) <<< (2 * n)) - (64'sd1 <<< (2 * n - 1));
      check_input(x);
    end

    // every seed interval boundary
    for (int i = 4; i <= 16; i++)
      for (int d = -2; d <= 2; d++)
        check_input((longint'(i) <<< 20) + longint'(d));

    // the reset basis norm, measured as the stored-vector norm passes do
    rsqrt(longint'(32767) * 32767, y, h);
    $display("rsqrt_accuracy: rsqrt(32767^2) gives y = %0d, h = %0d, norm scale (%0d, %0d)", y, h, y, h + 1);
    check(y == RESET_NORM_Y && h + 1 == RESET_NORM_H, "reset norm scale differs from rsqrt(32767^2) with h + 1");

    // random inputs, uniform in bit length and then in value
    $display("rsqrt_accuracy: random inputs");
    seed_random(64'h0123456789abcdef);
    for (int n = 0; n < 400000; n++) begin
      x = random_range(1, 38);
      x = random_range(64'sd1 <<< (x - 1), (64'sd1 <<< x) - 1);
      check_input(x);
    end
    for (int n = 0; n < 100000; n++)
      check_input(random_range(1, (64'sd1 <<< 38) - 1));

    $display("rsqrt_accuracy: %0d inputs, largest relative error %e at x = %0d, bound %e",
             count, worst, worst_input, bound);
    finish_test("rsqrt_accuracy");
    $finish;
  end

endmodule
