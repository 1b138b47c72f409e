// Parallel-prefix adder

module had_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH:0]   carry;

  // Form each bit's generate and propagate, with the carry in folded into bit 0
  assign propagate = a ^ b;
  assign generate_bit = a & b;
  assign group_propagate[0] = propagate;
  assign group_generate[0][0] = generate_bit[0] | (propagate[0] & carry_in);

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign group_generate[0][i] = generate_bit[i];
  end

  // Combine spans in the Sklansky pattern, each level doubling the span that ends at every bit
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (((i >> level) & 1) == 1) begin : g_combine
        localparam int LOW = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOW]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOW];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // Take the carry into each bit and form the sum
  assign carry[0] = carry_in;
  assign carry[WIDTH:1] = group_generate[LEVELS];
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
