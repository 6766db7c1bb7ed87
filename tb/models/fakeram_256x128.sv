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

  initial begin
    index = qm_fault_pkg::macro_index($sformatf("%m"));
  end

  bank_enable_check u_enable_check (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in));

  // COUPLING FAULTS
  task automatic couple(int row, logic [127:0] written);
    int victim_row;
    int victim_bit;
    for (int f = 0; f < qm_fault_pkg::faults.size(); f++) begin
      if (qm_fault_pkg::coupling_hit(index, f, row, memory[row], written)) begin
        victim_row = qm_fault_pkg::faults[f].row;
        victim_bit = qm_fault_pkg::faults[f].bit_index;
        memory[victim_row][victim_bit] <= qm_fault_pkg::victim_value(f, memory[victim_row][victim_bit]);
      end
    end
  endtask

  // Read data hold their value in write cycles and while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      qm_fault_pkg::note_access(index);
      qm_fault_pkg::note_pins(index, we_in, int'(addr_in));
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      couple(int'(addr_in), wd_in);
    end else if (ce_in) begin
      rd_out <= qm_fault_pkg::read_word(index, int'(addr_in), memory[addr_in]);
    end
  end

endmodule
