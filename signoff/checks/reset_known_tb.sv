`timescale 1ns/1ps
module reset_known_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [511:0] rx_data = '0;
  logic [7:0] rx_valid = '0;
  logic [7:0] rx_first = '0;
  logic [23:0] rx_dest = '0;
  logic [15:0] rx_class = '0;
  logic [7:0] tx_credit = '0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 0;
  logic [63:0] scan_in = '0;
  wire [7:0] rx_ready;
  wire [511:0] tx_data;
  wire [7:0] tx_valid;
  wire [7:0] tx_first;
  wire [15:0] tx_class;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [63:0] scan_out;

  // Scan widths differ between the RTL and a netlist that predates a chain change, so the
  // scan buses are joined by name and cut to the port.
  qm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_first(rx_first),
    .rx_dest(rx_dest),
    .rx_class(rx_class),
    .rx_ready(rx_ready),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_first(tx_first),
    .tx_class(tx_class),
    .tx_credit(tx_credit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5335 clk = ~clk;
  always #4 reg_clk = ~reg_clk;

  // CONTROL OUTPUTS
  wire [40:0] control = {rx_ready, tx_valid, tx_first, tx_class, reg_ack};
  int unknown_cycles = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (unknown_cycles < 5)
          $display("UNKNOWN at %t: rx_ready %b tx_valid %b tx_first %b tx_class %b reg_ack %b",
                   $time, rx_ready, tx_valid, tx_first, tx_class, reg_ack);
        unknown_cycles++;
      end
    end
    if (unknown_cycles)
      $error("RESET_KNOWN control outputs unknown in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES);
    else
      $display("RESET_KNOWN control outputs known in all %0d cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
