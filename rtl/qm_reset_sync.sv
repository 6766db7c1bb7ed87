// Reset synchronizer that turns a reset pin into its domain's synchronous reset.
module qm_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,      // asynchronous to clk
  output logic rst_n
);

  logic stage;

  // No reset on these flops, because ASAP7 has no scan flop with an asynchronous one.
  always_ff @(posedge clk) begin
    stage <= pin_rst_n;
    rst_n <= stage;
  end

endmodule
