// One bit slice of the cell buffer: staging, four banks, egress and their BIST.
module qm_slice
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,          // synchronous, from the top's reset synchronizer

  // DATA (south edge)
  input  logic [PORTS-1:0][SLICE_BITS-1:0]  rx_data,
  output logic [PORTS-1:0][SLICE_BITS-1:0]  tx_data,

  // CAPTURE COMMAND, one field per port
  input  logic [PORTS-1:0]                  cmd_cap_en,
  input  logic [PORTS-1:0][SLOT_W-1:0]      cmd_cap_slot,
  input  logic [PORTS-1:0][BEAT_W-1:0]      cmd_cap_beat,

  // WRITE COMMAND
  input  logic                              cmd_wr_en,
  input  logic [PORT_W-1:0]                 cmd_wr_port,
  input  logic [SLOT_W-1:0]                 cmd_wr_slot,
  input  logic [BANK_W-1:0]                 cmd_wr_bank,
  input  logic [ROW_W-1:0]                  cmd_wr_row,

  // READ COMMAND AND LOAD
  input  logic                              cmd_rd_en,
  input  logic [BANK_W-1:0]                 cmd_rd_bank,
  input  logic [ROW_W-1:0]                  cmd_rd_row,
  input  logic [PORT_W-1:0]                 cmd_rd_port,
  input  logic [SLOT_W-1:0]                 cmd_rd_slot,
  input  logic                              cmd_ld_en,      // two cycles after the read it confirms

  // SEND COMMAND, one field per port
  input  logic [PORTS-1:0]                  cmd_snd_en,
  input  logic [PORTS-1:0][SLOT_W-1:0]      cmd_snd_slot,
  input  logic [PORTS-1:0][BEAT_W-1:0]      cmd_snd_beat,

  // BIST
  input  logic [BANKS-1:0]                  cmd_bist_start,
  output logic [BANKS-1:0]                  sts_bist_busy,
  output logic [BANKS-1:0]                  sts_bist_done,
  output logic [BANKS-1:0]                  sts_bist_fail,
  output logic [BANKS-1:0][ROW_W-1:0]       sts_bist_row,

  // SCAN
  input  logic                              scan_en,
  input  logic [SLICE_CHAINS-1:0]           scan_in,
  output logic [SLICE_CHAINS-1:0]           scan_out
);

endmodule
