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

  // Tell whether a span's propagate at this level is read by a later node
  function automatic bit propagate_read(input int level, input int i);
    int low_end;
    if (level >= LEVELS) begin
      return 1'b0;
    end
    if (((i >> level) & 1) == 1) begin
      return 1'b1;
    end
    if (propagate_read(level + 1, i)) begin
      return 1'b1;
    end
    low_end = (1 << level) - 1;
    if ((i & low_end) == low_end) begin
      for (int k = i + 1; k <= i + (1 << level) && k < WIDTH; k++) begin
        if (propagate_read(level + 1, k)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH:0]   carry;

  // Synthesis trades a carry tree that its estimate finds early enough for a ripple chain, which then misses setup
  // once placed. Keeping the spans' nets holds the tree's depth, and spans that no node reads are left at 0.
  (* keep = "true" *) logic [WIDTH-1:0] group_generate [LEVELS];
  (* keep = "true" *) logic [WIDTH-1:0] group_propagate [LEVELS];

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
      localparam int LOW = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
      localparam bit COMBINE = ((i >> level) & 1) == 1;

      if (level == LEVELS - 1) begin : g_carry
        if (COMBINE) begin : g_combine
          assign carry[i+1] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOW]);
        end else begin : g_pass
          assign carry[i+1] = group_generate[level][i];
        end
      end else begin : g_span
        if (COMBINE) begin : g_combine
          assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOW]);
        end else begin : g_pass
          assign group_generate[level+1][i] = group_generate[level][i];
        end

        if (!propagate_read(level + 1, i)) begin : g_unread
          assign group_propagate[level+1][i] = 1'b0;
        end else if (COMBINE) begin : g_combine_propagate
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOW];
        end else begin : g_pass_propagate
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // Take the carry into each bit and form the sum
  assign carry[0] = carry_in;
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
