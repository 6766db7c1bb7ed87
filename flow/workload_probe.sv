// Activity over time of a bench run, to choose the power workload and its window.
//
// Bound into the register-file wrappers and the buffer-bank wrappers of the RTL, each probe
// prints, for every slice of SLICE_CYCLES cycles, the time at its end in ns and the number of cycles
// in which the macro's read and write enables were high. flow/workload_probe.py sums them by
// class. The bench itself is not changed.
`timescale 1ns / 1ps

module qm_workload_probe #(
  parameter string CLASS = "macro",
  parameter int    SLICE_CYCLES = 250
) (
  input logic clk,
  input logic ren,
  input logic wen
);

  int cycles = 0;
  int reads = 0;
  int writes = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    reads <= reads + int'(ren === 1'b1);
    writes <= writes + int'(wen === 1'b1);
    if (cycles == SLICE_CYCLES - 1) begin
      $display("PROBE %s %m %0d %0d %0d %0d", CLASS, longint'($realtime), SLICE_CYCLES, reads + int'(ren === 1'b1),
               writes + int'(wen === 1'b1));
      cycles <= 0;
      reads <= 0;
      writes <= 0;
    end
  end

endmodule

bind qm_rf_128x64 qm_workload_probe #(.CLASS("pointer")) u_workload_probe (
  .clk (clk),
  .ren (macro_ren),
  .wen (macro_wen)
);

bind qm_rf_64x64 qm_workload_probe #(.CLASS("free")) u_workload_probe (
  .clk (clk),
  .ren (macro_ren),
  .wen (macro_wen)
);

bind qm_bank_ram qm_workload_probe #(.CLASS("bank")) u_workload_probe (
  .clk (clk),
  .ren (macro_ce && !macro_we),
  .wen (macro_ce && macro_we)
);
