// Reset from X bench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_HALF = 3.571ns;
  localparam realtime CFG_HALF = 10.0ns;
  localparam realtime CFG_OFFSET = 2.3ns;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] s_pix_tdata;
  logic        s_pix_tvalid;
  logic        s_pix_tlast;
  logic        s_pix_tuser;
  logic        s_pix_tready;
  logic [31:0] m_score_tdata;
  logic        m_score_tvalid;
  logic        m_score_tlast;
  logic        m_score_tuser;
  logic        m_score_tready;
  logic        cfg_req;
  logic        cfg_we;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  colonsay_had dut (.*);

  // Run the clocks, clk_cfg out of phase with clk_core
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #(CFG_OFFSET);
    forever #(CFG_HALF) clk_cfg = ~clk_cfg;
  end

  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  // Sample the control outputs on each clock's falling edge
  task automatic check_outputs(string edge_name);
    logic [4:0] controls;
    controls = {s_pix_tready, m_score_tvalid, m_score_tuser, m_score_tlast, cfg_ack};
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("four state: %t on %s, s_pix_tready %b m_score_tvalid %b m_score_tuser %b m_score_tlast %b cfg_ack %b",
                 $realtime, edge_name, s_pix_tready, m_score_tvalid, m_score_tuser, m_score_tlast, cfg_ack);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_outputs("clk_core");
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      check_outputs("clk_cfg");
    end
  end

  initial begin
    string fault;

    $timeformat(-9, 3, " ns", 0);

    // Drive functional mode with idle inputs, at time 0 so that every input leaves X with an event
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_pix_tdata = '0;
    s_pix_tvalid = 1'b0;
    s_pix_tlast = 1'b0;
    s_pix_tuser = 1'b0;
    m_score_tready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rst_cfg_n = 1'b0;
    rst_core_n = 1'b0;

    // Take the fault to inject, if any
    fault = "";
    void'($value$plusargs("reset_fault=%s", fault));
    if (fault == "x") begin
      rst_core_n = 1'bx;
      $display("four state: fault, rst_core_n left at X");
    end else if (fault == "never") begin
      rst_core_n = 1'b1;
      $display("four state: fault, rst_core_n never asserted");
    end else if (fault != "") begin
      $fatal(1, "four state: FAIL, unknown fault %s", fault);
    end

    // Hold both resets with the clocks running, then check from the first edge in reset
    $display("four state: resets asserted for %0d cycles", RESET_CYCLES);
    @(posedge clk_core);
    @(posedge clk_cfg);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_cfg);

    // Release each reset away from its own clock's edge
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    if (fault == "") begin
      rst_core_n = 1'b1;
    end
    $display("four state: resets released at %t", $realtime);

    // Run idle and report
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 50 == 0) begin
        $display("four state: cycle %0d of %0d, %0d samples, %0d with X or Z", cycle, RUN_CYCLES, samples, unknown);
      end
    end
    checking = 1'b0;
    $display("four state: after the run s_pix_tready %b m_score_tvalid %b m_score_tuser %b m_score_tlast %b cfg_ack %b",
             s_pix_tready, m_score_tvalid, m_score_tuser, m_score_tlast, cfg_ack);
    if (unknown != 0 || samples == 0) begin
      $fatal(1, "four state: FAIL, %0d of %0d samples of the control outputs held X or Z", unknown, samples);
    end
    $display("four state: PASS, %0d samples of five control outputs, none X or Z", samples);
    $finish;
  end

endmodule
