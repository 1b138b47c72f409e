// Lane memory map

module memory_map;

  import had_model_pkg::*;
  import had_model_test_pkg::*;

  int sram_words = 256;

  int owner[];
  int overlaps;
  int outside;
  int used;
  int shift_sums = 0;
  int shift_means = 0;

  function automatic void claim(int address, int region);
    if (address < 0 || address >= owner.size()) begin
      outside++;
      return;
    end
    if (owner[address] != 0)
      overlaps++;
    else
      used++;
    owner[address] = region;
  endfunction

  // Mark every word of the map and count the words it takes
  function automatic void walk_map(int lanes, int slot_words, int vector_words, int sum_words, int mean_words,
                                   int centred_sum_words);
    owner = new[1024];
    overlaps = 0;
    outside = 0;
    used = 0;
    for (int slot = 0; slot < MAX_SAMPLES; slot++)
      for (int w = 0; w < slot_words; w++)
        claim((lanes == 8) ? had_model#(8)::sample_address(slot, w) : had_model#(6)::sample_address(slot, w), 1);
    for (int buffer = 0; buffer < 2; buffer++)
      for (int k = 0; k < VECTORS; k++)
        for (int w = 0; w < vector_words; w++)
          claim((lanes == 8) ? had_model#(8)::basis_address(buffer, k, w) : had_model#(6)::basis_address(buffer, k, w), 2 + buffer);
    for (int k = 0; k < VECTORS; k++)
      for (int w = 0; w < sum_words; w++)
        claim(((lanes == 8) ? had_model#(8)::sum_address(k, w) : had_model#(6)::sum_address(k, w)) - shift_sums, 4);
    for (int buffer = 0; buffer < 2; buffer++)
      for (int w = 0; w < mean_words; w++)
        claim(((lanes == 8) ? had_model#(8)::mean_address(buffer, w) : had_model#(6)::mean_address(buffer, w)) - shift_means,
              5 + buffer);
    for (int w = 0; w < centred_sum_words; w++)
      claim((lanes == 8) ? had_model#(8)::centred_sum_address(w) : had_model#(6)::centred_sum_address(w), 7);
  endfunction

  function automatic int highest_word();
    int top;
    top = -1;
    foreach (owner[a])
      if (owner[a] != 0)
        top = a;
    return top + 1;
  endfunction

  initial begin
    int words;
    int packed_words;

    // Show a failure with +inject=N or +inject_means=N, which move the sums or the mean buffers down by N words, or with
    // +sram_words=N
    void'($value$plusargs("inject=%d", shift_sums));
    void'($value$plusargs("inject_means=%d", shift_means));
    void'($value$plusargs("sram_words=%d", sram_words));

    // eight lanes
    $display("memory_map: LANES = 8, %0d bands a lane, %0d-cycle frame", had_model#(8)::bands_per_lane(), had_model#(8)::frame_cycles());
    walk_map(8, had_model#(8)::slot_words(), had_model#(8)::vector_words(), had_model#(8)::sum_words(),
             had_model#(8)::mean_words(), had_model#(8)::centred_sum_words());
    words = had_model#(8)::words_per_lane();
    packed_words = had_model#(8)::packed_words_per_lane();
    $display("memory_map: LANES = 8 uses %0d words a lane (%0d packed), %0d of %0d addresses marked, %0d overlaps",
             words, packed_words, used, sram_words, overlaps);
    check(overlaps == 0, "LANES = 8: regions overlap");
    check(outside == 0, "LANES = 8: an address is negative");
    check(used == words && highest_word() == words, $sformatf("LANES = 8: the map marks %0d words, expected %0d", used, words));
    check(words == 240, $sformatf("LANES = 8: %0d words, the specified map takes 240", words));
    check(had_model#(8)::sample_address(31, 2) == 95 && had_model#(8)::basis_address(0, 0, 0) == 96
          && had_model#(8)::basis_address(1, 0, 0) == 128 && had_model#(8)::sum_address(0, 0) == 160
          && had_model#(8)::sum_address(7, 7) == 223, "LANES = 8: region bases differ from the specified map");
    check(had_model#(8)::mean_address(0, 0) == 224 && had_model#(8)::mean_address(0, 3) == 227
          && had_model#(8)::mean_address(1, 0) == 228 && had_model#(8)::mean_address(1, 3) == 231
          && had_model#(8)::centred_sum_address(0) == 232 && had_model#(8)::centred_sum_address(7) == 239,
          "LANES = 8: mean buffers or centred sums differ from the specified map");
    check(words <= sram_words, $sformatf("LANES = 8: %0d words do not fit %0d", words, sram_words));
    if (words <= sram_words)
      $display("memory_map: LANES = 8 fits, %0d words unused", sram_words - words);

    // six lanes, expected not to fit
    $display("memory_map: LANES = 6, %0d bands a lane, %0d-cycle frame", had_model#(6)::bands_per_lane(), had_model#(6)::frame_cycles());
    walk_map(6, had_model#(6)::slot_words(), had_model#(6)::vector_words(), had_model#(6)::sum_words(),
             had_model#(6)::mean_words(), had_model#(6)::centred_sum_words());
    words = had_model#(6)::words_per_lane();
    packed_words = had_model#(6)::packed_words_per_lane();
    $display("memory_map: LANES = 6 uses %0d words a lane (%0d if packed across word boundaries), %0d overlaps",
             words, packed_words, overlaps);
    check(overlaps == 0, "LANES = 6: regions overlap");
    check(used == words, $sformatf("LANES = 6: the map marks %0d words, expected %0d", used, words));
    check(packed_words == 324, $sformatf("LANES = 6: packed map takes %0d words, expected 324", packed_words));
    if (packed_words > sram_words)
      $display("memory_map: LANES = 6 does not fit %0d words, as expected", sram_words);
    check(packed_words > sram_words, "LANES = 6 was expected not to fit");

    finish_test("memory_map");
    $finish;
  end

endmodule
