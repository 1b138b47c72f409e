// Reduction tree

module had_reduction_tree
  import had_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            frame_start,
  input  logic [LANES*PRODUCT_BITS-1:0]   lane_product,
  output logic                            tree_valid,
  output logic [3:0]                      tree_pass,
  output logic signed [PASS_SUM_BITS-1:0] tree_sum
);

  localparam int SUM_BITS = CYCLE_SUM_BITS;
  localparam int PAIRS = LANES / 2;
  localparam int PAIR_BITS = PRODUCT_BITS + 1;
  localparam logic [7:0] LAST_POSITION = 8'(FRAME_CYCLES - 1);
  localparam logic [3:0] LAST_BAND = 4'(PASS_CYCLES - 1);

  // Add three vectors into a sum and a carry vector
  function automatic logic [2*SUM_BITS-1:0] carry_save(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b, input logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Pair sums and their input registers
  logic [PAIR_BITS-1:0] pair_sum [PAIRS];
  logic [PAIR_BITS-1:0] pair_q [PAIRS];
  logic [SUM_BITS-1:0]  term [PAIRS];

  // Carry-save levels
  logic [SUM_BITS-1:0] level1 [2];
  logic [SUM_BITS-1:0] level2 [2];
  logic [SUM_BITS-1:0] cycle_total;
  logic signed [SUM_BITS-1:0] cycle_sum;

  // Pass accumulator
  logic                     first_band;
  logic [PASS_SUM_BITS-1:0] pass_base;
  logic [PASS_SUM_BITS-1:0] pass_total;

  // Pass position
  logic [3:0] start_delay;
  (* keep = "true" *) logic [7:0] position;
  logic       running;
  logic [3:0] band;

  // Add each pair of neighbouring lanes' products ahead of the tree's input register. The cycle from the lanes' output
  // registers held only the wire to the spine, so the tree's first level fits there and the latency stays.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    had_prefix_adder #(
      .WIDTH(PAIR_BITS)
    ) u_pair_adder (
      .a(PAIR_BITS'(signed'(lane_product[PRODUCT_BITS*(2*pair) +: PRODUCT_BITS]))),
      .b(PAIR_BITS'(signed'(lane_product[PRODUCT_BITS*(2*pair+1) +: PRODUCT_BITS]))),
      .carry_in(1'b0),
      .sum(pair_sum[pair]),
      .carry_out()
    );
  end

  // Register the pair sums at the tree
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_q[pair] <= pair_sum[pair];
    end
  end

  // Reduce the four pair sums to two vectors
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      term[pair] = SUM_BITS'(signed'(pair_q[pair]));
    end
    {level1[1], level1[0]} = carry_save(term[0], term[1], term[2]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], term[3]);
  end

  // Add the cycle's sum
  had_prefix_adder #(
    .WIDTH(SUM_BITS)
  ) u_cycle_adder (
    .a(level2[0]),
    .b(level2[1]),
    .carry_in(1'b0),
    .sum(cycle_total),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    cycle_sum <= signed'(cycle_total);
  end

  // Follow the frame five cycles behind, when band 0 of pass 0 reaches the cycle sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      position <= '0;
      running <= 1'b0;
    end else begin
      start_delay <= {start_delay[2:0], frame_start};
      if (start_delay[3]) begin
        position <= '0;
        running <= 1'b1;
      end else if (running) begin
        position <= position + 8'd1;
        if (position == LAST_POSITION) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign band = position[3:0];

  // Note a pass's first band a cycle ahead, as the position register will hold it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_band <= 1'b1;
    end else begin
      first_band <= start_delay[3] | (running ? (band == LAST_BAND) : (band == 4'd0));
    end
  end

  // Accumulate the sixteen cycles of a pass
  assign pass_base = tree_sum & {PASS_SUM_BITS{~first_band}};

  had_prefix_adder #(
    .WIDTH(PASS_SUM_BITS)
  ) u_pass_adder (
    .a(pass_base),
    .b(PASS_SUM_BITS'(cycle_sum)),
    .carry_in(1'b0),
    .sum(pass_total),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    if (running) begin
      tree_sum <= signed'(pass_total);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_pass <= '0;
    end else begin
      tree_valid <= running & (band == LAST_BAND);
      if (running && band == LAST_BAND) begin
        tree_pass <= position[7:4];
      end
    end
  end

endmodule
