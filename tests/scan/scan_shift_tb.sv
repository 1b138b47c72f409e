// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20.0ns;
  localparam int REPORT_LIMIT = 5;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tlast = 1'b0;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tready;
  logic [31:0] m_score_tdata;
  logic        m_score_tvalid;
  logic        m_score_tlast;
  logic        m_score_tuser;
  logic        m_score_tready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  colonsay_had dut (.*);

  // Run both clocks in phase
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_cfg = ~clk_cfg;

  int delay [CHAINS];
  int preload;
  int cycles;
  int flip_chain = -1;
  int flip_cycle = -1;
  int length_error_chain = -1;
  int checked [CHAINS];
  int pattern_checked [CHAINS];
  int mismatches [CHAINS];

  // Fill the chains with ones first, so that the first 0 of the pattern shows each chain's exact length
  function automatic logic stimulus(int cycle);
    if (cycle < preload) begin
      return 1'b1;
    end
    return ((cycle - preload) % 4) >= 2;
  endfunction

  initial begin
    int longest;
    int total_checked;
    int total_mismatches;

    // Read the chain delays and the fault to inject
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_delay_%0d=%%d", chain), delay[chain]) || delay[chain] <= 0) begin
        $fatal(1, "scan shift: FAIL, no delay given for chain %0d", chain);
      end
      longest = delay[chain] > longest ? delay[chain] : longest;
    end
    void'($value$plusargs("flip_chain=%d", flip_chain));
    void'($value$plusargs("flip_cycle=%d", flip_cycle));
    void'($value$plusargs("length_error_chain=%d", length_error_chain));
    if (length_error_chain >= 0) begin
      delay[length_error_chain] += 1;
      $display("scan shift: fault, chain %0d expected one cycle longer", length_error_chain);
    end

    // Shift the pattern until a whole chain of it has come out at every scan_out
    preload = longest + 8;
    cycles = preload + 2 * longest + 16;
    if (flip_chain >= 0 && flip_cycle < 0) begin
      flip_cycle = preload + longest;
    end
    if (flip_chain >= 0) begin
      $display("scan shift: fault, chain %0d scan_in flipped in cycle %0d", flip_chain, flip_cycle);
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles of ones then %0d of 0011",
             CHAINS, longest, preload, cycles - preload);

    // Shift, driving on the falling edge and checking after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(cycle) ^ (chain == flip_chain && cycle == flip_cycle);
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - delay[chain] + 1;
        if (source < 0) begin
          continue;
        end
        checked[chain]++;
        pattern_checked[chain] += source >= preload;
        if (scan_out[chain] !== stimulus(source)) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("scan shift: chain %0d cycle %0d, scan_out %b, expected %b (scan_in of cycle %0d)",
                     chain, cycle, scan_out[chain], stimulus(source), source);
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan shift: cycle %0d of %0d, mismatches so far %0d", cycle + 1, cycles,
                 mismatches.sum());
      end
    end

    // Report each chain and the verdict
    total_checked = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, delay %0d, %0d bits checked, %0d of them 0011, %0d mismatches",
               chain, delay[chain], checked[chain], pattern_checked[chain], mismatches[chain]);
      total_checked += checked[chain];
      total_mismatches += mismatches[chain];
      if (pattern_checked[chain] < delay[chain] + 8) begin
        total_mismatches++;
        $display("scan shift: chain %0d saw too little of the pattern", chain);
      end
    end
    if (total_mismatches != 0) begin
      $fatal(1, "scan shift: FAIL, %0d mismatches in %0d bits", total_mismatches, total_checked);
    end
    $display("scan shift: PASS, %0d chains, %0d bits checked over %0d cycles", CHAINS, total_checked, cycles);
    $finish;
  end

endmodule
