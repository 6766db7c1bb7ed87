// Two-flop synchronizer for one level crossing into the domain of clk.
module qm_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,          // synchronous, destination domain
  input  logic d,
  output logic q
);

  logic meta;

  // The reset acts on the first stage only, so that nothing stands between the two flops.
  // The output shows RESET_VALUE from the second edge in reset until two edges after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      meta <= RESET_VALUE;
    else
      meta <= d;
  end

  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
