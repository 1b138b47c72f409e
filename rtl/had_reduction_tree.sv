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

  // Input registers
  logic signed [PRODUCT_BITS-1:0] product_q [LANES];
  logic [SUM_BITS-1:0]            term [LANES];

  // Carry-save levels
  logic [SUM_BITS-1:0] level1 [6];
  logic [SUM_BITS-1:0] level2 [4];
  logic [SUM_BITS-1:0] level3 [3];
  logic [SUM_BITS-1:0] level4 [2];
  logic signed [SUM_BITS-1:0] cycle_sum;

  // Pass position
  logic [3:0] start_delay;
  (* keep = "true" *) logic [7:0] position;
  logic       running;
  logic [3:0] band;

  // Register the lane products at the tree
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_q[lane] <= signed'(lane_product[PRODUCT_BITS*lane +: PRODUCT_BITS]);
    end
  end

  // Reduce the eight products to two vectors
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      term[lane] = SUM_BITS'(product_q[lane]);
    end
    {level1[1], level1[0]} = carry_save(term[0], term[1], term[2]);
    {level1[3], level1[2]} = carry_save(term[3], term[4], term[5]);
    level1[4] = term[6];
    level1[5] = term[7];
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
  end

  // Add the cycle's sum
  always_ff @(posedge clk) begin
    cycle_sum <= signed'(level4[0] + level4[1]);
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

  // Accumulate the sixteen cycles of a pass
  always_ff @(posedge clk) begin
    if (running) begin
      tree_sum <= ((band == 4'd0) ? '0 : tree_sum) + PASS_SUM_BITS'(cycle_sum);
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
