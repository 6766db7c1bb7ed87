module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  int index;
  logic [127:0] word;

  initial begin
    index = qm_fault_pkg::macro_index($sformatf("%m"));
  end

  bank_enable_check u_enable_check (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in));

  // Read data hold their value in write cycles and while ce_in is low.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      word = memory[addr_in];
      if (qm_fault_pkg::stuck_here(index, int'(addr_in))) begin
        word[qm_fault_pkg::stuck_bit] = qm_fault_pkg::stuck_value;
      end
      rd_out <= word;
    end
  end

endmodule
