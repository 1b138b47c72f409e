// Lane SRAM port, cycle by cycle

module sram_port;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  localparam int FRAME_START = 5;
  localparam int WRITE_AFTER_BEAT = 5;
  localparam int DEADLINE_AFTER_BEAT = 4;
  localparam int SHORTEST_WINDOW = 57;
  localparam int TAIL_CYCLES = 1024;

  typedef enum int {
    ACCESS_READ,
    ACCESS_WRITE
  } access_e;

  // Read destinations
  typedef enum int {
    TO_READ_REGISTER,
    TO_MEAN_REGISTER
  } target_e;

  // What an access reads or writes, the tag a read expects and when its word is used
  typedef struct {
    access_e kind;
    target_e target;
    int address;
    int tag;
    int first_use;
    int last_use;
    string name;
  } access_t;

  typedef struct {
    int ready;
    int deadline;
    int slot;
    int tag;
    int words_left;
  } sample_write_t;

  // One frame as the model ran it
  typedef struct {
    int start;
    int line;
    int pixel;
    int length;
    had_pass_e pass;
    int sample;
    int vector;
    int target;
    int step_index;
    int step_samples;
    bit step_complete;
    bit swap;
    bit line_last;
    bit sample_pixel;
    int slot;
    int generation;
    int active;
  } frame_t;

  // One line of a scenario
  typedef struct {
    int length;
    int count;
    bit image_start;
  } line_t;

  had_model model;
  string inject = "";
  access_t fixed[int][$];
  int memory_tag[256];
  int accept[];
  frame_t frames[];
  int line_first[$];
  int line_generation[$];
  int line_buffer[$];
  int last_cycle;
  int deferred_reads;
  int other_prefetches;

  function automatic int sample_tag(int line, int j);
    return 100000 + line * 100 + j;
  endfunction

  function automatic int basis_tag(int step, int k);
    return 200000 + (step + 1) * 100 + k;
  endfunction

  function automatic int sum_tag(int step, int k, int j);
    return 300000 + step * 1000 + k * 32 + j;
  endfunction

  function automatic int mean_tag(int step);
    return 400000 + step + 1;
  endfunction

  function automatic int centred_tag(int line, int j);
    return 500000 + line * 100 + j;
  endfunction

  function automatic void add_read(int cycle, target_e target, int address, int tag, int first_use, int last_use, string name);
    access_t access;
    access.kind = ACCESS_READ;
    access.target = target;
    access.address = address;
    access.tag = tag;
    access.first_use = first_use;
    access.last_use = last_use;
    access.name = name;
    fixed[cycle].push_back(access);
  endfunction

  function automatic void add_write(int cycle, int address, int tag, string name);
    access_t access;
    access.kind = ACCESS_WRITE;
    access.target = TO_READ_REGISTER;
    access.address = address;
    access.tag = tag;
    access.first_use = 0;
    access.last_use = 0;
    access.name = name;
    fixed[cycle].push_back(access);
  endfunction

  function automatic bit is_sample_pixel(int pixel);
    return pixel % 32 == 31;
  endfunction

  // Accept the beats: one a cycle, each last beat held until 160 cycles after the previous one. Spacing adds 0 to 8
  // cycles to that hold, and burst sends every sample pixel as one 64-beat burst whose last beat comes 0 to 71 cycles
  // after the hold ends.
  function automatic void make_stream(line_t lines[$], string timing);
    int pixels;
    int cycle;
    int previous_last;
    int last;
    int p;
    int bursts;
    pixels = 0;
    foreach (lines[n])
      pixels += lines[n].count;
    accept = new[pixels * BEATS];
    cycle = 0;
    previous_last = -1000;
    p = 0;
    bursts = 0;
    foreach (lines[n])
      for (int pixel = 0; pixel < lines[n].count; pixel++) begin
        if (timing == "burst" && is_sample_pixel(pixel)) begin
          last = previous_last + 160 + (17 * bursts) % 72;
          if (last < cycle + BEATS - 1)
            last = cycle + BEATS - 1;
          for (int i = 0; i < BEATS; i++)
            accept[p * BEATS + i] = last - (BEATS - 1) + i;
          bursts++;
        end
        else begin
          for (int i = 0; i < BEATS - 1; i++)
            accept[p * BEATS + i] = cycle + i;
          last = cycle + BEATS - 1;
          if (last < previous_last + 160 + ((timing == "spacing") ? p % 9 : 0))
            last = previous_last + 160 + ((timing == "spacing") ? p % 9 : 0);
          accept[p * BEATS + BEATS - 1] = last;
        end
        previous_last = last;
        cycle = last + 1;
        p++;
      end
  endfunction

  // Run the model and keep what every frame did
  function automatic void run_model(line_t lines[$]);
    int x[BANDS];
    int p;
    int active;
    int generation;
    frame_t frame;
    frames = new[accept.size() / BEATS];
    line_first.delete();
    line_generation.delete();
    line_buffer.delete();
    p = 0;
    active = 0;
    generation = -1;
    foreach (lines[n]) begin
      line_first.push_back(p);
      for (int pixel = 0; pixel < lines[n].count; pixel++) begin
        for (int b = 0; b < BANDS; b++)
          x[b] = clamp_sample(1500.0 + 800.0 * random_unit() + 300.0 * $sin(real'(b + p) / 9.0));
        void'(send_pixel(model, x, lines[n].image_start && pixel == 0, pixel == lines[n].length - 1, lines[n].length, 8, 8'h18));
        frame.start = accept[p * BEATS + BEATS - 1] + FRAME_START;
        frame.line = n;
        frame.pixel = pixel;
        frame.length = lines[n].length;
        frame.pass = model.frame_pass;
        frame.sample = model.frame_sample;
        frame.vector = model.frame_vector;
        frame.target = model.frame_target;
        frame.step_index = model.step_running ? model.step_frames - 1 : -1;
        frame.step_samples = model.step_samples;
        frame.step_complete = model.step_running && model.step_frames >= step_frames_needed(model.step_samples);
        frame.swap = (pixel == 0) && model.line_record.swapped;
        frame.line_last = pixel == lines[n].length - 1;
        frame.sample_pixel = is_sample_pixel(pixel);
        frame.slot = pixel / 32;

        // track the active buffer and the estimate in it
        if (frame.swap) begin
          active = 1 - active;
          generation = n - 1;
        end
        frame.generation = generation;
        frame.active = active;
        frames[p] = frame;
        p++;
      end
      line_generation.push_back(generation);
      line_buffer.push_back(active);
    end
    last_cycle = frames[frames.size() - 1].start + 160 + TAIL_CYCLES;
  endfunction

  // Place the fixed accesses of every frame from the slot table
  function automatic void place_frames();
    frame_t f;
    int c;
    int t;
    int act;
    int previous;
    int m;
    bit other;
    int spacing;
    int sum_offset[8] = '{28, 44, 48, 64, 68, 84, 88, 104};
    fixed.delete();
    deferred_reads = 0;
    other_prefetches = 0;
    foreach (frames[n]) begin
      f = frames[n];
      c = f.start;
      act = f.active;
      m = f.step_samples;

      // mean word 1, a cycle late when an accumulation write of the previous frame takes cycle 0
      t = c;
      if (n > 0) begin
        spacing = c - frames[n - 1].start;
        if (frames[n - 1].pass == PASS_SAMPLE_ACCUMULATE && (spacing == 161 || spacing == 163) && inject != "no_deferral") begin
          t = c + 1;
          deferred_reads++;
        end
      end
      add_read(t, TO_READ_REGISTER, had_model#(8)::mean_address(act, 1), mean_tag(f.generation), c + 3, c + 6, "mean word 1");

      // mean words 2 and 3
      add_read(c + 5, TO_MEAN_REGISTER, had_model#(8)::mean_address(act, 2), mean_tag(f.generation), c + 7, c + 10, "mean word 2");
      add_read(c + 9, TO_MEAN_REGISTER, had_model#(8)::mean_address(act, 3), mean_tag(f.generation), c + 11, c + 14, "mean word 3");

      // mean word 0 of the next frame, from the other buffer when the next pixel swaps
      other = f.line_last && f.step_complete && inject != "prefetch_buffer";
      t = c + 141;
      if (f.pass == PASS_SAMPLE_ENERGY)
        t = c + ((inject == "mean_register") ? 155 : 157);
      if (other)
        other_prefetches++;
      if (n + 1 < frames.size()) begin
        check((act ^ other) == frames[n + 1].active, $sformatf("line %0d pixel %0d: prefetch from buffer %0d, next frame uses %0d",
                                                           f.line, f.pixel, act ^ other, frames[n + 1].active));
        add_read(t, TO_MEAN_REGISTER, had_model#(8)::mean_address(act ^ other, 0), mean_tag(frames[n + 1].generation),
                 frames[n + 1].start - 1, frames[n + 1].start + 2, "mean word 0 prefetch");
      end
      else
        add_read(t, TO_MEAN_REGISTER, had_model#(8)::mean_address(act ^ other, 0), -1, t + 2, t + 2, "mean word 0 prefetch");

      // projections read the active buffer
      for (int v = 0; v < VECTORS; v++)
        for (int w = 0; w < 4; w++)
          add_read(c + 14 + 16 * v + 4 * w, TO_READ_REGISTER, had_model#(8)::basis_address(act, v, w), basis_tag(f.generation, v),
                   c + 16 + 16 * v + 4 * w, c + 19 + 16 * v + 4 * w, $sformatf("projection %0d", v));

      // centred band sums of a sample pixel
      if (f.sample_pixel) begin
        for (int w = 0; w < 8; w++) begin
          t = c + sum_offset[w];
          add_read(t, TO_MEAN_REGISTER, had_model#(8)::centred_sum_address(w), (f.slot == 0) ? -1 : centred_tag(f.line, f.slot - 1),
                   t + 2, t + 2, "centred-sum read");
          add_write(t + 3, had_model#(8)::centred_sum_address(w), centred_tag(f.line, f.slot), "centred-sum write");
        end
      end

      // update pass
      case (f.pass)
        PASS_DIVIDE: begin
          previous = f.line - 1;
          for (int i = 0; i < 8; i++) begin
            t = c + 17 + 16 * i;
            add_read(t, TO_MEAN_REGISTER, had_model#(8)::centred_sum_address((8 * f.step_index + i) / 2), centred_tag(previous, m - 1),
                     t + 2, t + 2, "divider sum");
            add_read(t + 2, TO_MEAN_REGISTER, had_model#(8)::mean_address(line_buffer[previous], (8 * f.step_index + i) / 4),
                     mean_tag(line_generation[previous]), t + 4, t + 4, "divider mean");
          end
          if (f.step_index == 1)
            for (int w = 0; w < 4; w++)
              add_write(c + 148 + w, had_model#(8)::mean_address(1 - act, w), mean_tag(f.line), "next-mean write");
        end
        PASS_SAMPLE_ENERGY: begin
          for (int w = 0; w < 3; w++)
            add_read(c + 6 + w, TO_READ_REGISTER, had_model#(8)::sample_address(f.sample, w), sample_tag(f.line - 1, f.sample),
                     c + 8 + w, c + 8 + w, "sample read");
          for (int w = 0; w < 4; w++)
            add_read(c + 141 + 4 * w, TO_MEAN_REGISTER, had_model#(8)::mean_address(1 - act, w), mean_tag(f.line),
                     c + 143 + 4 * w, c + 146 + 4 * w, "next-mean read");
        end
        PASS_SAMPLE_DOT:
          for (int w = 0; w < 4; w++)
            add_read(c + 142 + 4 * w, TO_READ_REGISTER, had_model#(8)::basis_address(act, f.vector, w),
                     basis_tag(f.generation, f.vector), c + 144 + 4 * w, c + 147 + 4 * w, "sample dot basis");
        PASS_SAMPLE_ACCUMULATE:
          for (int w = 0; w < 8; w++) begin
            add_read(c + 144 + 2 * w, TO_READ_REGISTER, had_model#(8)::sum_address(f.vector, w),
                     (f.sample == 0) ? -1 : sum_tag(f.line, f.vector, f.sample - 1), c + 146 + 2 * w, c + 147 + 2 * w,
                     "accumulation read");
            if (!(inject == "stale_sum" && w == 0))
              add_write(c + ((inject == "collision") ? 148 : 149) + 2 * w, had_model#(8)::sum_address(f.vector, w),
                        sum_tag(f.line, f.vector, f.sample), "accumulation write");
          end
        PASS_NARROW:
          for (int w = 0; w < 8; w++)
            add_read(c + 144 + 2 * w, TO_READ_REGISTER, had_model#(8)::sum_address(f.vector, w), sum_tag(f.line, f.vector, m - 1),
                     c + 146 + 2 * w, c + 147 + 2 * w, "narrowing");
        PASS_GS_DOT, PASS_SUBTRACT:
          for (int w = 0; w < 4; w++)
            add_read(c + 142 + 4 * w, TO_READ_REGISTER, had_model#(8)::basis_address(1 - act, f.target, w),
                     basis_tag(f.line, f.target), c + 144 + 4 * w, c + 147 + 4 * w, "Gram-Schmidt");
        PASS_SCALE:
          if (n + 1 < frames.size())
            for (int w = 0; w < 4; w++)
              add_write(frames[n + 1].start + ((inject == "scale_slots") ? 13 + 4 * w : 10 + w),
                        had_model#(8)::basis_address(1 - frames[n + 1].active, f.vector, w), basis_tag(f.line, f.vector), "scale write");
        default: ;
      endcase
    end
  endfunction

  // Simulate one lane's port
  function automatic void run_lane(int lane, output int longest_wait, output int shortest_window);
    sample_write_t waiting[$];
    sample_write_t request;
    int next_pixel;
    int busy_from[2];
    int busy_until[2];
    int used;
    int land;
    access_t access;
    longest_wait = 0;
    shortest_window = 1 << 30;

    // reset basis and zero means in buffer 0
    foreach (memory_tag[a])
      memory_tag[a] = -2;
    for (int k = 0; k < VECTORS; k++)
      for (int w = 0; w < 4; w++)
        memory_tag[had_model#(8)::basis_address(0, k, w)] = basis_tag(-1, k);
    for (int w = 0; w < 4; w++)
      memory_tag[had_model#(8)::mean_address(0, w)] = mean_tag(-1);
    busy_from = '{-1000, -1000};
    busy_until = '{-1000, -1000};

    next_pixel = 0;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin

      // queue the sample writes whose slice is complete, due before the lane's next beat
      while (next_pixel < frames.size() && accept[next_pixel * BEATS + 8 * lane + 7] + WRITE_AFTER_BEAT <= cycle) begin
        if (frames[next_pixel].sample_pixel) begin
          request.ready = accept[next_pixel * BEATS + 8 * lane + 7] + WRITE_AFTER_BEAT;
          request.deadline = (next_pixel + 1 < frames.size()) ? accept[(next_pixel + 1) * BEATS + 8 * lane] + DEADLINE_AFTER_BEAT
                                                              : last_cycle;
          if (request.deadline - request.ready + 1 < shortest_window)
            shortest_window = request.deadline - request.ready + 1;
          request.slot = frames[next_pixel].slot;
          request.tag = sample_tag(frames[next_pixel].line, frames[next_pixel].slot);
          request.words_left = 3;
          waiting.push_back(request);
        end
        next_pixel++;
      end

      // fixed accesses
      used = 0;
      if (fixed.exists(cycle)) begin
        used = fixed[cycle].size();
        if (used == 1)
          check(1, "");
        else
          check(0, $sformatf("lane %0d cycle %0d: %0d accesses (%s and %s)", lane, cycle, used, fixed[cycle][0].name,
                             fixed[cycle][used - 1].name));
        for (int n = 0; n < used; n++) begin
          access = fixed[cycle][n];
          if (access.kind == ACCESS_WRITE) begin
            memory_tag[access.address] = access.tag;
            continue;
          end
          if (access.tag == -1 || memory_tag[access.address] == access.tag)
            check(1, "");
          else
            check(0, $sformatf("lane %0d cycle %0d: %s reads word %0d holding %0d, expected %0d", lane, cycle, access.name,
                               access.address, memory_tag[access.address], access.tag));

          // the word lands in its own register two cycles on, after that register's word is used
          land = cycle + 2;
          if (land > busy_until[access.target] && access.first_use >= land)
            check(1, "");
          else
            check(0, $sformatf("lane %0d cycle %0d: %s lands in the %s register at %0d, whose word is used from %0d until %0d, and is first used at %0d",
                               lane, cycle, access.name, (access.target == TO_MEAN_REGISTER) ? "mean" : "read", land,
                               busy_from[access.target], busy_until[access.target], access.first_use));
          busy_from[access.target] = access.first_use;
          busy_until[access.target] = access.last_use;
        end
      end

      // sample writes take free cycles
      if (used == 0 && waiting.size() > 0 && cycle >= waiting[0].ready
          && !(inject == "late_write" && cycle < waiting[0].ready + SHORTEST_WINDOW)) begin
        memory_tag[had_model#(8)::sample_address(waiting[0].slot, 3 - waiting[0].words_left)] = waiting[0].tag;
        if (cycle <= waiting[0].deadline)
          check(1, "");
        else
          check(0, $sformatf("lane %0d cycle %0d: sample write of slot %0d waited %0d cycles, %0d allowed", lane, cycle,
                             waiting[0].slot, cycle - waiting[0].ready, waiting[0].deadline - waiting[0].ready));
        if (cycle - waiting[0].ready > longest_wait)
          longest_wait = cycle - waiting[0].ready;
        waiting[0].words_left--;
        if (waiting[0].words_left == 0)
          void'(waiting.pop_front());
      end
    end
    check(waiting.size() == 0, $sformatf("lane %0d: %0d sample writes never done", lane, waiting.size()));
  endfunction

  // Fewest free cycles in any window of the shortest sample-write window, wherever a slice completes
  function automatic int fewest_free_cycles();
    int busy[];
    int free_count;
    int fewest;
    busy = new[last_cycle];
    foreach (busy[cycle])
      busy[cycle] = fixed.exists(cycle) ? 1 : 0;
    free_count = 0;
    for (int cycle = 0; cycle < SHORTEST_WINDOW; cycle++)
      free_count += 1 - busy[cycle];
    fewest = free_count;
    for (int cycle = SHORTEST_WINDOW; cycle < last_cycle; cycle++) begin
      free_count += busy[cycle - SHORTEST_WINDOW] - busy[cycle];
      if (free_count < fewest)
        fewest = free_count;
    end
    return fewest;
  endfunction

  // Gram-Schmidt order of vector k: narrowing, dot and subtraction against u'_0 .. u'_{k-1}, u'_0 again for
  // k >= 1, norm, scale and stored-vector norm
  function automatic void check_gram_schmidt(int line, int m);
    int frame;
    int p;
    string order;
    frame = 2 + 17 * m;
    for (int k = 0; k < VECTORS; k++) begin
      check(frame == 2 + 17 * m + k * k + 3 * k + 2 * ((k > 1) ? k - 1 : 0),
            $sformatf("line %0d: vector %0d starts at frame %0d", line, k, frame));
      order = "";
      for (int n = 0; n < 2 * k + ((k > 0) ? 6 : 4); n++) begin
        p = line_first[line] + frame + n;
        order = {order, $sformatf(" %s/%0d/%0d", frames[p].pass.name(), frames[p].vector, frames[p].target)};
        check(frames[p].vector == k, $sformatf("line %0d frame %0d: vector %0d, expected %0d", line, frame + n, frames[p].vector, k));
      end
      for (int i = 0; i < k + ((k > 0) ? 1 : 0); i++) begin
        p = line_first[line] + frame + 1 + 2 * i;
        check(frames[p].pass == PASS_GS_DOT && frames[p + 1].pass == PASS_SUBTRACT && frames[p].target == ((i < k) ? i : 0)
              && frames[p + 1].target == frames[p].target,
              $sformatf("line %0d vector %0d: sweep %0d is%s", line, k, i, order));
      end
      p = line_first[line] + frame + 2 * k + ((k > 0) ? 3 : 1);
      check(frames[line_first[line] + frame].pass == PASS_NARROW && frames[p].pass == PASS_NORM && frames[p + 1].pass == PASS_SCALE
            && frames[p + 2].pass == PASS_STORED_NORM, $sformatf("line %0d vector %0d: passes%s", line, k, order));
      frame = frame + 2 * k + ((k > 0) ? 6 : 4);
    end
    check(frame == 17 * m + 104 && frames[line_first[line] + frame].pass == PASS_IDLE,
          $sformatf("line %0d: Gram-Schmidt ends before frame %0d", line, frame));
  endfunction

  // Update frames of every line with a step, checked against release 1.1 at 256-pixel lines
  function automatic void check_update_frames(bit full_lines);
    int first;
    int last;
    int m;
    int p;
    string outcome;
    foreach (model.lines[n]) begin
      if (!model.lines[n].step_ran)
        continue;
      m = model.lines[n].step_samples;
      first = -1;
      last = -1;
      for (int pixel = 0; pixel < model.lines[n].length; pixel++) begin
        p = line_first[n] + pixel;
        if (frames[p].pass != PASS_IDLE && frames[p].pass != PASS_DIVIDE) begin
          if (first < 0)
            first = pixel;
          last = pixel;
        end
      end
      outcome = "abandoned";
      if (model.lines[n].step_complete)
        outcome = "complete";
      $display("sram_port:   line %0d of %0d pixels, step on %0d samples, %0d update passes in frames %0d to %0d, %s after %0d of %0d frames",
               n, model.lines[n].length, m, model.lines[n].update_passes, first, last,
               outcome, model.lines[n].step_needed, model.lines[n].step_frames);
      if (!full_lines)
        continue;
      check(model.lines[n].step_complete, $sformatf("line %0d: step did not complete", n));
      check(model.lines[n].update_passes == 17 * m + 102 && first == 2 && last == 17 * m + 103,
            $sformatf("line %0d: %0d update passes in frames %0d to %0d, expected %0d in 2 to %0d", n, model.lines[n].update_passes,
                      first, last, 17 * m + 102, 17 * m + 103));
      check_gram_schmidt(n, m);
      check(model.lines[n].step_needed == 17 * m + 105 && model.lines[n].step_needed <= model.lines[n].length,
            $sformatf("line %0d: update needs %0d frames", n, model.lines[n].step_needed));
    end
  endfunction

  // Run one scenario through the model and every lane's port
  function automatic void run_scenario(string name, line_t lines[$], string timing);
    int longest_wait;
    int shortest_window;
    int fewest;
    $display("sram_port: %s", name);
    model = new();
    make_stream(lines, timing);
    run_model(lines);
    place_frames();
    fewest = fewest_free_cycles();
    $display("sram_port:   %0d frames, %0d mean word 1 reads moved to cycle 1, %0d prefetches from the other buffer, at least %0d free cycles in any %0d",
             frames.size(), deferred_reads, other_prefetches, fewest, SHORTEST_WINDOW);
    check(fewest >= 3, $sformatf("%s: only %0d free cycles in %0d", name, fewest, SHORTEST_WINDOW));
    check_update_frames(name == "256-pixel lines at rank 8, full rate");
    for (int lane = 0; lane < 8; lane++) begin
      run_lane(lane, longest_wait, shortest_window);
      $display("sram_port:   lane %0d, sample writes waited at most %0d cycles, shortest window %0d cycles", lane, longest_wait,
               shortest_window);
    end
  endfunction

  // Frame of a line's pixel
  function automatic frame_t frame_at(int line, int pixel);
    return frames[line_first[line] + pixel];
  endfunction

  initial begin
    line_t lines[$];
    frame_t f;
    int bursts;

    // Show a failure with +inject=NAME: collision, late_write, stale_sum, prefetch_buffer, mean_register, scale_slots
    // or no_deferral
    void'($value$plusargs("inject=%s", inject));
    seed_random(64'h51075107c0de0011);

    // frames per line as in release 1.1
    lines = '{'{256, 256, 1}, '{256, 256, 0}, '{256, 256, 0}, '{256, 256, 0}, '{256, 256, 0}, '{256, 256, 0}};
    run_scenario("256-pixel lines at rank 8, full rate", lines, "full");

    // a scale pass in a line's last frame, then a new step
    lines = '{'{288, 288, 1}, '{256, 256, 1}, '{256, 256, 0}, '{256, 256, 0}, '{256, 20, 0}};
    run_scenario("a 288-pixel line, then 256-pixel lines", lines, "full");
    f = frame_at(1, 255);
    check(f.pass == PASS_SCALE && frame_at(2, 0).pass == PASS_DIVIDE,
          $sformatf("288 then 256: line 1 ends on %s, line 2 starts with %s", f.pass.name(), frame_at(2, 0).pass.name()));
    lines = '{'{512, 512, 1}, '{277, 277, 1}, '{277, 277, 0}, '{277, 20, 0}};
    run_scenario("a 512-pixel line, then 277-pixel lines", lines, "full");
    f = frame_at(1, 276);
    check(f.pass == PASS_SCALE && frame_at(2, 0).pass == PASS_DIVIDE,
          $sformatf("512 then 277: line 1 ends on %s, line 2 starts with %s", f.pass.name(), frame_at(2, 0).pass.name()));

    // the step completes in the line's last frame
    lines = '{'{512, 512, 1}, '{377, 377, 1}, '{377, 377, 0}, '{377, 20, 0}};
    run_scenario("a 512-pixel line, then 377-pixel lines", lines, "full");
    f = frame_at(1, 376);
    check(f.step_complete && f.step_index == 17 * 16 + 104 && frame_at(2, 0).swap,
          $sformatf("512 then 377: line 1 ends at step index %0d, complete %0d", f.step_index, f.step_complete));

    // frames not back to back
    lines = '{'{256, 256, 1}, '{256, 256, 0}, '{256, 256, 0}, '{256, 256, 0}, '{256, 20, 0}};
    run_scenario("256-pixel lines, last beats 160 to 168 cycles apart", lines, "spacing");
    check(deferred_reads > 0, "spacing: mean word 1 was never moved");

    // sample pixels as bursts, many after an accumulation frame
    lines = '{'{1024, 1024, 1}, '{1024, 1024, 0}, '{1024, 20, 0}};
    run_scenario("1,024-pixel lines, every sample pixel one 64-beat burst", lines, "burst");
    bursts = 0;
    foreach (frames[p])
      if (p > 0 && frames[p].sample_pixel && frames[p - 1].pass == PASS_SAMPLE_ACCUMULATE)
        bursts++;
    $display("sram_port:   %0d bursts during an accumulation frame", bursts);
    check(bursts > 0, "burst: no sample pixel follows an accumulation frame");

    finish_test("sram_port");
    $finish;
  end

endmodule
