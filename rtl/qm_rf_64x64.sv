// Register file of 64 64-bit words: one fakeregfile_64x64 with its BIST mux.
module qm_rf_64x64 #(
  parameter int INDEX = 16                 // BIST macro index
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        read_clk;
  logic        write_clk;

  // BIST MUX
  assign macro_ren = bist_en ? bist_ren : ren;
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_wen = bist_en ? bist_wen : wen;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? '1 : wmask;  // BIST writes whole words

  // MACRO CLOCKS
  // The macro's clock pins draw their energy on every edge, enabled or not, so each clock runs
  // only in the cycles of an access. The read data hold between reads.
  qm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (macro_ren),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  qm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (macro_wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
