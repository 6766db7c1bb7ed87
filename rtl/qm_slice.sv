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

  logic [PORTS-1:0][STAGE_DEPTH-1:0][CELL_SLICE_BITS-1:0] staging;
  logic [BANKS-1:0]                      write_bank;
  logic [ROW_W-1:0]                      write_row;
  logic [CELL_SLICE_BITS-1:0]            write_data;
  logic [BANKS-1:0]                      read_bank;
  logic [ROW_W-1:0]                      read_row;
  logic [BANKS-1:0][CELL_SLICE_BITS-1:0] bank_rdata;
  logic                                  load_en;
  logic [PORT_W-1:0]                     load_port;
  logic [SLOT_W-1:0]                     load_slot;
  logic [CELL_SLICE_BITS-1:0]            read_data;
  logic [BANKS-1:0]                      bank_ce;
  logic [BANKS-1:0][ROW_W-1:0]           bank_addr;
  logic [BANKS-1:0]                      bist_en;
  logic [BANKS-1:0]                      bist_ce;
  logic [BANKS-1:0]                      bist_we;
  logic [BANKS-1:0][ROW_W-1:0]           bist_addr;
  logic [BANKS-1:0][CELL_SLICE_BITS-1:0] bist_wdata;

  // INGRESS
  qm_slice_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rx_data      (rx_data),
    .cmd_cap_en   (cmd_cap_en),
    .cmd_cap_slot (cmd_cap_slot),
    .cmd_cap_beat (cmd_cap_beat),
    .staging      (staging)
  );

  // WRITE
  qm_slice_write u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_wr_en   (cmd_wr_en),
    .cmd_wr_port (cmd_wr_port),
    .cmd_wr_slot (cmd_wr_slot),
    .cmd_wr_bank (cmd_wr_bank),
    .cmd_wr_row  (cmd_wr_row),
    .staging     (staging),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  // READ
  qm_slice_read u_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cmd_rd_en   (cmd_rd_en),
    .cmd_rd_bank (cmd_rd_bank),
    .cmd_rd_row  (cmd_rd_row),
    .cmd_rd_port (cmd_rd_port),
    .cmd_rd_slot (cmd_rd_slot),
    .cmd_ld_en   (cmd_ld_en),
    .read_bank   (read_bank),
    .read_row    (read_row),
    .bank_rdata  (bank_rdata),
    .load_en     (load_en),
    .load_port   (load_port),
    .load_slot   (load_slot),
    .read_data   (read_data)
  );

  // BANK ACCESS
  // The core never reads and writes one bank in the same cycle, so the write strobe picks the row.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = write_bank[b] | read_bank[b];
      bank_addr[b] = write_bank[b] ? write_row : read_row;
    end
  end

  qm_bank_ram #(.INDEX(0)) u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (write_bank[0]),
    .addr       (bank_addr[0]),
    .wdata      (write_data),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en[0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0])
  );

  qm_bank_ram #(.INDEX(1)) u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (write_bank[1]),
    .addr       (bank_addr[1]),
    .wdata      (write_data),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en[1]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1])
  );

  qm_bank_ram #(.INDEX(2)) u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (write_bank[2]),
    .addr       (bank_addr[2]),
    .wdata      (write_data),
    .rdata      (bank_rdata[2]),
    .bist_en    (bist_en[2]),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2])
  );

  qm_bank_ram #(.INDEX(3)) u_bank3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (write_bank[3]),
    .addr       (bank_addr[3]),
    .wdata      (write_data),
    .rdata      (bank_rdata[3]),
    .bist_en    (bist_en[3]),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3])
  );

  // EGRESS
  qm_slice_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_en      (load_en),
    .load_port    (load_port),
    .load_slot    (load_slot),
    .read_data    (read_data),
    .cmd_snd_en   (cmd_snd_en),
    .cmd_snd_slot (cmd_snd_slot),
    .cmd_snd_beat (cmd_snd_beat),
    .tx_data      (tx_data)
  );

  // BIST
  qm_slice_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_bist_start (cmd_bist_start),
    .sts_bist_busy  (sts_bist_busy),
    .sts_bist_done  (sts_bist_done),
    .sts_bist_fail  (sts_bist_fail),
    .sts_bist_row   (sts_bist_row),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bank_rdata     (bank_rdata)
  );

  // SCAN
  // Chains are stitched in the layout, which drives scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
