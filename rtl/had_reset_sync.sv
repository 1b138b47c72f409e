// Reset synchronizer

module had_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Pass the pin straight through in test mode, so that shifting a 0 through
  // these flops cannot reset the design.
  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
