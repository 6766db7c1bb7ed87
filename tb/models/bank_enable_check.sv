module bank_enable_check #(
  parameter int ADDR_W = 8
) (
  input logic              clk,
  input logic              ce,
  input logic              we,
  input logic [ADDR_W-1:0] addr
);

  // Every run holds the main reset from time zero, and the bank controls take it at the fourth
  // edge, so the first edges of a run from a random or all-ones start are not judged.
  localparam int SETTLE_EDGES = 16;

  bit                active;
  int                edges = 0;
  bit                written [2**ADDR_W];
  bit                read_now;
  bit                read_last = 1'b0;
  logic [ADDR_W-1:0] row_last;
  bit                judged;

  initial begin
    active = !$test$plusargs("bank_enable_off");
    foreach (written[row]) begin
      written[row] = 1'b0;
    end
  end

  // RULES
  // A planted link fault can send a cancelled pick to any row, so both rules are off while the
  // fault package has one armed.
  always @(posedge clk) begin
    read_now = ce === 1'b1 && we === 1'b0 && !$isunknown(addr);
    judged = active && edges >= SETTLE_EDGES && qm_fault_pkg::link_kind == 0;
    if (judged && read_now && !written[addr]) begin
      $error("bank enabled to read row %0d, which was never written", addr);
    end
    if (judged && read_now && read_last && addr == row_last) begin
      $error("bank enabled to read row %0d in two cycles running", addr);
    end

    // STATE
    if (ce === 1'b1 && we === 1'b1 && !$isunknown(addr)) begin
      written[addr] = 1'b1;
    end
    if (edges < SETTLE_EDGES) begin
      edges++;
    end
    read_last = read_now;
    row_last = addr;
  end

endmodule
