// Lane SRAM port, cycle by cycle

module sram_port;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  localparam int LENGTH = 256;
  localparam int LINES = 6;
  localparam int PIXELS = LENGTH * LINES;
  localparam int FRAME_START = 5;
  localparam int ASSEMBLY_DELAY = 3;
  localparam int WRITE_WINDOW = 56;
  localparam int CYCLES = PIXELS * 160 + 1024;

  typedef enum int {
    ACCESS_READ,
    ACCESS_WRITE
  } access_e;

  // What an access reads or writes, and the tag a read expects
  typedef struct {
    access_e kind;
    int address;
    int tag;
    string name;
  } access_t;

  typedef struct {
    int ready;
    int deadline;
    int slot;
    int tag;
    int words_left;
  } sample_write_t;

  had_model model;
  string inject = "";
  access_t fixed[int][$];
  int memory_tag[256];
  int accept[PIXELS][BEATS];
  had_pass_e pass_of[PIXELS];
  int sample_of[PIXELS];
  int vector_of[PIXELS];
  int target_of[PIXELS];
  bit swap_at[PIXELS];

  function automatic int sample_tag(int line, int j);
    return 100000 + line * 100 + j;
  endfunction

  function automatic int basis_tag(int step, int k);
    return 200000 + (step + 1) * 100 + k;
  endfunction

  function automatic int sum_tag(int step, int k, int j);
    return 300000 + step * 1000 + k * 32 + j;
  endfunction

  function automatic void add_access(int cycle, access_e kind, int address, int tag, string name);
    access_t access;
    access.kind = kind;
    access.address = address;
    access.tag = tag;
    access.name = name;
    fixed[cycle].push_back(access);
  endfunction

  // Stream at full rate: one beat a cycle, the last beat held until 160 cycles after the previous one
  function automatic void make_stream();
    int cycle;
    cycle = 0;
    for (int p = 0; p < PIXELS; p++) begin
      for (int i = 0; i < BEATS - 1; i++)
        accept[p][i] = cycle + i;
      accept[p][BEATS - 1] = accept[p][BEATS - 2] + 1;
      if (p > 0 && accept[p][BEATS - 1] < accept[p - 1][BEATS - 1] + 160)
        accept[p][BEATS - 1] = accept[p - 1][BEATS - 1] + 160;
      cycle = accept[p][BEATS - 1] + 1;
    end
  endfunction

  // Run the model and keep the update pass of every frame
  function automatic void run_model();
    int x[BANDS];
    for (int p = 0; p < PIXELS; p++) begin
      for (int b = 0; b < BANDS; b++)
        x[b] = clamp_sample(1500.0 + 800.0 * random_unit() + 300.0 * $sin(real'(b + p) / 9.0));
      void'(send_pixel(model, x, p == 0, p % LENGTH == LENGTH - 1, LENGTH, 8, 8'h18));
      pass_of[p] = model.frame_pass;
      sample_of[p] = model.frame_sample;
      vector_of[p] = model.frame_vector;
      target_of[p] = model.frame_target;
      swap_at[p] = (p % LENGTH == 0) && model.line_record.swapped;
    end
  endfunction

  // Place the fixed accesses of every frame from the slot table
  function automatic void place_frames(int active_start);
    int frame;
    int active;
    int step;
    int m;
    int j;
    int k;
    int i;
    int accumulate_write;
    int generation;
    active = active_start;
    generation = -1;
    m = LENGTH / 32;
    for (int p = 0; p < PIXELS; p++) begin
      frame = accept[p][BEATS - 1] + FRAME_START;
      if (swap_at[p]) begin
        active = 1 - active;
        generation = p / LENGTH - 1;
      end
      step = p / LENGTH;
      j = sample_of[p];
      k = vector_of[p];
      i = target_of[p];

      // projections read the active buffer
      for (int v = 0; v < VECTORS; v++)
        for (int w = 0; w < 4; w++)
          add_access(frame + 14 + 16 * v + 4 * w, ACCESS_READ, had_model#(8)::basis_address(active, v, w), basis_tag(generation, v),
                     $sformatf("projection %0d", v));

      // update pass
      accumulate_write = (inject == "collision") ? 148 : 149;
      case (pass_of[p])
        PASS_SAMPLE_ENERGY:
          for (int w = 0; w < 3; w++)
            add_access(frame + 8 + w, ACCESS_READ, had_model#(8)::sample_address(j, w), sample_tag(step - 1, j), "sample energy");
        PASS_SAMPLE_DOT:
          for (int w = 0; w < 4; w++)
            add_access(frame + 142 + 4 * w, ACCESS_READ, had_model#(8)::basis_address(active, k, w), basis_tag(generation, k),
                       "sample dot basis");
        PASS_SAMPLE_ACCUMULATE:
          for (int w = 0; w < 8; w++) begin
            add_access(frame + 144 + 2 * w, ACCESS_READ, had_model#(8)::sum_address(k, w),
                       (j == 0) ? -1 : sum_tag(step, k, j - 1), "accumulation read");
            if (!(inject == "stale_sum" && w == 0))
              add_access(frame + accumulate_write + 2 * w, ACCESS_WRITE, had_model#(8)::sum_address(k, w),
                         sum_tag(step, k, j), "accumulation write");
          end
        PASS_NARROW:
          for (int w = 0; w < 8; w++)
            add_access(frame + 144 + 2 * w, ACCESS_READ, had_model#(8)::sum_address(k, w), sum_tag(step, k, m - 1), "narrowing");
        PASS_GS_DOT, PASS_SUBTRACT:
          for (int w = 0; w < 4; w++)
            add_access(frame + 142 + 4 * w, ACCESS_READ, had_model#(8)::basis_address(1 - active, i, w), basis_tag(step, i),
                       "Gram-Schmidt");
        PASS_SCALE:
          for (int w = 0; w < 4; w++)
            add_access(frame + 164 + w, ACCESS_WRITE, had_model#(8)::basis_address(1 - active, k, w), basis_tag(step, k), "scale");
        default: ;
      endcase
    end
  endfunction

  // Simulate one lane's port
  function automatic void run_lane(int lane, output int largest_wait);
    sample_write_t waiting[$];
    sample_write_t request;
    int next_sample;
    int used;
    int j;
    int line;
    access_t access;
    access_t accesses[$];
    largest_wait = 0;

    // reset basis in buffer 0
    foreach (memory_tag[a])
      memory_tag[a] = -2;
    for (int k = 0; k < VECTORS; k++)
      for (int w = 0; w < 4; w++)
        memory_tag[had_model#(8)::basis_address(0, k, w)] = basis_tag(-1, k);

    next_sample = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin

      // queue the sample writes whose slice is complete
      while (next_sample < PIXELS && accept[next_sample][8 * lane + 7] + ASSEMBLY_DELAY <= cycle) begin
        j = (next_sample % LENGTH) / 32;
        line = next_sample / LENGTH;
        if (next_sample % 32 == 31) begin
          request.ready = accept[next_sample][8 * lane + 7] + ASSEMBLY_DELAY;
          request.deadline = (next_sample + 1 < PIXELS) ? accept[next_sample + 1][8 * lane] + ASSEMBLY_DELAY - 1 : CYCLES;
          if (request.deadline > request.ready + WRITE_WINDOW)
            request.deadline = request.ready + WRITE_WINDOW;
          request.slot = j;
          request.tag = sample_tag(line, j);
          request.words_left = 3;
          waiting.push_back(request);
        end
        next_sample++;
      end

      // fixed accesses
      used = 0;
      if (fixed.exists(cycle)) begin
        accesses = fixed[cycle];
        used = accesses.size();
        check(used == 1, $sformatf("lane %0d cycle %0d: %0d accesses (%s and %s)", lane, cycle, used,
                                   accesses[0].name, accesses[used - 1].name));
        foreach (accesses[n]) begin
          access = accesses[n];
          if (access.kind == ACCESS_WRITE)
            memory_tag[access.address] = access.tag;
          else if (access.tag != -1)
            check(memory_tag[access.address] == access.tag,
                  $sformatf("lane %0d cycle %0d: %s reads word %0d holding %0d, expected %0d", lane, cycle, access.name,
                            access.address, memory_tag[access.address], access.tag));
        end
      end

      // sample writes take free cycles
      if (used == 0 && waiting.size() > 0 && !(inject == "late_write" && cycle < waiting[0].ready + WRITE_WINDOW)) begin
        memory_tag[had_model#(8)::sample_address(waiting[0].slot, 3 - waiting[0].words_left)] = waiting[0].tag;
        check(cycle <= waiting[0].deadline, $sformatf("lane %0d cycle %0d: sample write of slot %0d waited %0d cycles",
                                                      lane, cycle, waiting[0].slot, cycle - waiting[0].ready));
        if (cycle - waiting[0].ready > largest_wait)
          largest_wait = cycle - waiting[0].ready;
        waiting[0].words_left--;
        if (waiting[0].words_left == 0)
          void'(waiting.pop_front());
      end
    end
    check(waiting.size() == 0, $sformatf("lane %0d: %0d sample writes never done", lane, waiting.size()));
  endfunction

  // First and last frame of a line that carry an update pass
  function automatic void update_frames(int line, output int first, output int last);
    first = -1;
    last = -1;
    for (int p = line * LENGTH; p < (line + 1) * LENGTH; p++)
      if (pass_of[p] != PASS_IDLE && pass_of[p] != PASS_DIVIDE) begin
        if (first < 0)
          first = p - line * LENGTH;
        last = p - line * LENGTH;
      end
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
        p = line * LENGTH + frame + n;
        order = {order, $sformatf(" %s/%0d/%0d", pass_of[p].name(), vector_of[p], target_of[p])};
        check(vector_of[p] == k, $sformatf("line %0d frame %0d: vector %0d, expected %0d", line, frame + n, vector_of[p], k));
      end
      for (int i = 0; i < k + ((k > 0) ? 1 : 0); i++) begin
        p = line * LENGTH + frame + 1 + 2 * i;
        check(pass_of[p] == PASS_GS_DOT && pass_of[p + 1] == PASS_SUBTRACT && target_of[p] == ((i < k) ? i : 0)
              && target_of[p + 1] == target_of[p],
              $sformatf("line %0d vector %0d: sweep %0d is%s", line, k, i, order));
      end
      p = line * LENGTH + frame + 2 * k + ((k > 0) ? 3 : 1);
      check(pass_of[frame + line * LENGTH] == PASS_NARROW && pass_of[p] == PASS_NORM && pass_of[p + 1] == PASS_SCALE
            && pass_of[p + 2] == PASS_STORED_NORM, $sformatf("line %0d vector %0d: passes%s", line, k, order));
      frame = frame + 2 * k + ((k > 0) ? 6 : 4);
    end
    check(frame == 17 * m + 104 && pass_of[line * LENGTH + frame] == PASS_IDLE,
          $sformatf("line %0d: Gram-Schmidt ends before frame %0d", line, frame));
  endfunction

  initial begin
    int wait_cycles;
    int frames;
    int passes;
    int m;
    int first;
    int last;
    int most;

    // Show a failure with +inject=collision, +inject=late_write or +inject=stale_sum
    void'($value$plusargs("inject=%s", inject));
    model = new();
    seed_random(64'h51075107c0de0011);

    $display("sram_port: %0d lines of %0d pixels at rank 8, full rate", LINES, LENGTH);
    make_stream();
    run_model();
    place_frames(0);
    $display("sram_port: last beats %0d cycles apart", accept[1][BEATS - 1] - accept[0][BEATS - 1]);

    // frames the update uses per line
    most = 0;
    foreach (model.lines[n]) begin
      frames = model.lines[n].step_frames;
      passes = model.lines[n].update_passes;
      m = model.lines[n].step_samples;
      if (model.lines[n].step_ran) begin
        update_frames(n, first, last);
        $display("sram_port: line %0d, step on %0d samples, %0d update passes in frames %0d to %0d, complete after %0d of %0d frames",
                 n, m, passes, first, last, model.lines[n].step_needed, frames);
        check(model.lines[n].step_complete, $sformatf("line %0d: step did not complete", n));
        check(passes == 17 * m + 102 && first == 2 && last == 17 * m + 103,
              $sformatf("line %0d: %0d update passes in frames %0d to %0d, expected %0d in 2 to %0d", n, passes, first, last,
                        17 * m + 102, 17 * m + 103));
        check_gram_schmidt(n, m);
        check(model.lines[n].step_needed == 17 * m + 105 && model.lines[n].step_needed <= LENGTH,
              $sformatf("line %0d: update needs %0d frames", n, model.lines[n].step_needed));
        if (model.lines[n].step_needed > most)
          most = model.lines[n].step_needed;
      end
    end
    $display("sram_port: the update needs at most %0d of %0d frames a line", most, LENGTH);

    // every lane's port
    for (int lane = 0; lane < 8; lane++) begin
      run_lane(lane, wait_cycles);
      $display("sram_port: lane %0d, longest sample write wait %0d cycles (window %0d)", lane, wait_cycles, WRITE_WINDOW);
    end
    finish_test("sram_port");
    $finish;
  end

endmodule
