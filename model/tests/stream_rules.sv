// Stream framing and update rules

module stream_rules;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  had_model model;

  function automatic void background(output int x[BANDS]);
    real a;
    real c;
    a = random_unit();
    c = random_unit();
    for (int b = 0; b < BANDS; b++)
      x[b] = clamp_sample(1000.0 + 1500.0 * a * real'(b) / 128.0 + 800.0 * c * $cos(real'(b) / 20.0) + 3.0 * gaussian() + 0.5);
  endfunction

  // Send pixels of background with tuser on the first and tlast on the given pixel
  function automatic bit [3:0] send_background(int count, bit tuser, int tlast_at, int length, int rank);
    int x[BANDS];
    bit [3:0] events;
    events = 0;
    for (int p = 0; p < count; p++) begin
      background(x);
      events = events | send_pixel(model, x, tuser && p == 0, p == tlast_at, length, rank, 8'h18);
    end
    return events;
  endfunction

  function automatic void drain(output int count, output int flags, output int tusers, output int tlasts);
    had_result_t result;
    count = 0;
    flags = 0;
    tusers = 0;
    tlasts = 0;
    while (model.pop_result(result)) begin
      count++;
      flags += result.flag;
      tusers += result.tuser;
      tlasts += result.tlast;
    end
  endfunction

  initial begin
    int count;
    int flags;
    int tusers;
    int tlasts;
    int x[BANDS];
    bit [3:0] events;
    int first;
    int late_tlast;
    had_result_t result;

    // Show a failure with +late_tlast=1, which moves tlast off the last pixel of the first lines
    late_tlast = 0;
    void'($value$plusargs("late_tlast=%d", late_tlast));
    model = new();
    seed_random(64'h7777aaaa5555cccc);

    // beats before the first tuser
    $display("stream_rules: beats before the first image");
    events = send_background(3, 0, 2, 256, 8);
    drain(count, flags, tusers, tlasts);
    check(count == 0 && events == 0, $sformatf("%0d scores and events %b before the first tuser", count, events));

    // first image, five lines
    $display("stream_rules: five lines of 256 pixels");
    for (int line = 0; line < 5; line++) begin
      events = send_background(256, line == 0, 255 - late_tlast, 256, 8);
      check(events == 0, $sformatf("line %0d: events %b", line, events));
      if (line == 3)
        check(!model.reference_valid, "the reference of line 3, scored with the second estimate, is valid");
    end
    drain(count, flags, tusers, tlasts);
    check(count == 1280 && tusers == 1 && tlasts == 5, $sformatf("%0d scores, %0d tuser, %0d tlast", count, tusers, tlasts));
    check(flags == 0, $sformatf("%0d background pixels flagged", flags));
    check(!model.lines[0].estimated && !model.lines[1].estimated && model.lines[2].estimated,
          "the first estimate is not active from line 2");
    check(model.lines[2].swapped && !model.lines[1].swapped, "the swap is not at line 2");
    check(!model.lines[0].step_ran && model.lines[1].step_ran, "the first step does not run in line 1");
    check(model.lines[1].step_needed == 241 && model.lines[1].update_passes == 238,
          $sformatf("step needs %0d frames and made %0d passes", model.lines[1].step_needed, model.lines[1].update_passes));
    check(model.lines[2].swaps == 1 && model.lines[3].swaps == 2 && model.lines[4].swaps == 3,
          "lines 2 to 4 are not scored with estimates 1 to 3");
    check(model.reference_valid, "the reference of line 4 is not valid");

    // an anomaly in line 5 is flagged
    $display("stream_rules: anomaly in line 5");
    for (int p = 0; p < 256; p++) begin
      background(x);
      if (p == 77)
        for (int b = 30; b < 46; b++)
          x[b] = x[b] + 1000;
      void'(send_pixel(model, x, 0, p == 255, 256, 8, 8'h18));
      void'(model.pop_result(result));
      check(result.flag == (p == 77), $sformatf("line 5 pixel %0d: flag %0d, score %0d, reference %0d", p, result.flag,
                                                result.score, model.reference[7]));
    end

    // tlast early and missing
    $display("stream_rules: early and missing tlast");
    events = send_background(256, 0, 100, 256, 8);
    check(events == 4'b0011, $sformatf("tlast early and missing gave events %b", events));
    drain(count, flags, tusers, tlasts);
    check(count == 256 && tlasts == 1, "tlast is not on the line's last score");

    // tuser on beat 0 inside a line
    $display("stream_rules: new image inside a line");
    first = model.lines.size();
    events = send_background(100, 0, -1, 256, 8);
    check(events == 0, "events inside a line");
    events = send_background(256, 1, 255, 256, 8);
    check(events == 4'b1000, $sformatf("tuser inside a line gave events %b", events));
    check(!model.lines[first].complete, "the partial line is not discarded");
    check(model.lines[first].step_ran && !model.lines[first].step_complete, "the running step is not abandoned");
    check(!model.lines[first + 1].step_ran, "a step runs on the discarded line");
    drain(count, flags, tusers, tlasts);
    check(count == 356 && tusers == 1 && tlasts == 1, $sformatf("%0d scores, %0d tuser, %0d tlast", count, tusers, tlasts));

    // tuser on a later beat inside a pixel and inside a line
    $display("stream_rules: new image inside a pixel");
    events = send_background(10, 0, -1, 256, 8);
    for (int i = 0; i < 20; i++)
      events = events | model.beat(32'h0, 0, 0, 256, 8, 8'h18);
    for (int i = 0; i < BEATS; i++)
      events = events | model.beat(32'h0, i == 0, 0, 256, 8, 8'h18);
    check(events == 4'b1100, $sformatf("tuser inside a pixel and a line gave events %b", events));
    drain(count, flags, tusers, tlasts);
    check(count == 11 && tusers == 1, $sformatf("%0d scores, %0d tuser after a dropped pixel", count, tusers));

    // tuser inside the first pixel of a line
    events = send_background(255, 0, 254, 256, 8);
    for (int i = 0; i < 5; i++)
      events = events | model.beat(32'h0, 0, 0, 256, 8, 8'h18);
    events = events | send_background(256, 1, 255, 256, 8);
    check(events == 4'b0100, $sformatf("tuser inside the first pixel of a line gave events %b", events));
    drain(count, flags, tusers, tlasts);
    check(count == 511 && tusers == 1 && tlasts == 2, $sformatf("%0d scores, %0d tuser, %0d tlast", count, tusers, tlasts));

    // long lines, then an image of short lines abandons the step
    $display("stream_rules: 1,024-pixel lines, then 256-pixel lines");
    for (int line = 0; line < 3; line++)
      void'(send_background(1024, line == 0, 1023, 1024, 8));
    first = model.lines.size();
    for (int line = 0; line < 3; line++)
      void'(send_background(256, line == 0, 255, 256, 8));
    check(model.lines[first - 1].step_complete, "step on a 1,024-pixel line did not complete in the next one");
    check(model.lines[first].step_ran && model.lines[first].step_needed == 649 && !model.lines[first].step_complete,
          "step on the last long line was not abandoned in the short line");
    check(!model.lines[first + 1].swapped && model.lines[first + 2].swapped, "the short image swaps at the wrong line");
    drain(count, flags, tusers, tlasts);

    // step completes exactly when the next line has 17m + 105 pixels
    $display("stream_rules: 512-pixel lines, then lines of 376 and of 377 pixels");
    for (int length = 376; length <= 377; length++) begin
      for (int line = 0; line < 2; line++)
        void'(send_background(512, line == 0, 511, 512, 8));
      first = model.lines.size();
      for (int line = 0; line < 2; line++)
        void'(send_background(length, line == 0, length - 1, length, 8));
      check(model.lines[first].step_needed == 377 && model.lines[first].step_complete == (length == 377)
            && model.lines[first + 1].swapped == (length == 377),
            $sformatf("step on 16 samples during a %0d-pixel line: needs %0d frames, complete %0d, swap %0d", length,
                      model.lines[first].step_needed, model.lines[first].step_complete, model.lines[first + 1].swapped));
    end
    drain(count, flags, tusers, tlasts);

    // reset: no flag before line 5, rank taken at the image start
    $display("stream_rules: core reset inside a line, then an anomaly in lines 0 to 5");
    void'(send_background(50, 0, -1, 256, 8));
    model.reset();
    check(model.results.size() == 0, "reset keeps scores");
    first = model.lines.size();
    for (int line = 0; line < 6; line++)
      for (int p = 0; p < 256; p++) begin
        background(x);
        if (p == 40)
          for (int b = 0; b < BANDS; b++)
            x[b] = (b < 64) ? 4095 : 0;
        void'(send_pixel(model, x, line == 0 && p == 0, p == 255, 256, 2, 8'h18));
        void'(model.pop_result(result));
        if (line < 5)
          check(!result.flag, $sformatf("line %0d pixel %0d flagged after a reset", line, p));
        else
          check(result.flag == (p == 40), $sformatf("line 5 pixel %0d: flag %0d, score %0d, reference %0d", p, result.flag,
                                                    result.score, model.reference[1]));
      end
    check(model.rank == 2, "rank not taken from the tuser beat");
    check(model.lines[first + 2].swaps == 1 && model.lines[first + 3].swaps == 2 && model.lines[first + 4].swaps == 3,
          "swaps not counted from the core reset");

    check(model.format_errors == 0, "a value left its format");
    finish_test("stream_rules");
    $finish;
  end

endmodule
