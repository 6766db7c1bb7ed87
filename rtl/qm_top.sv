// Top of the queue manager: control, register port, and the four bit slices of the buffer.
module qm_top
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,

  // INGRESS
  input  logic [PORTS-1:0][63:0]            rx_data,
  input  logic [PORTS-1:0]                  rx_valid,
  input  logic [PORTS-1:0]                  rx_first,
  input  logic [PORTS-1:0][PORT_W-1:0]      rx_dest,
  input  logic [PORTS-1:0][1:0]             rx_class,
  output logic [PORTS-1:0]                  rx_ready,

  // EGRESS
  output logic [PORTS-1:0][63:0]            tx_data,
  output logic [PORTS-1:0]                  tx_valid,
  output logic [PORTS-1:0]                  tx_first,
  output logic [PORTS-1:0][1:0]             tx_class,
  input  logic [PORTS-1:0]                  tx_credit,

  // REGISTER PORT
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  // SCAN
  input  logic                              scan_en,
  input  logic [SCAN_PORTS-1:0]             scan_in,
  output logic [SCAN_PORTS-1:0]             scan_out
);

  // RESETS
  logic main_rst_n;                       // clk domain
  logic port_rst_n;                       // reg_clk domain

  qm_reset_sync u_main_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (main_rst_n)
  );

  qm_reset_sync u_port_reset (
    .clk       (reg_clk),
    .pin_rst_n (reg_rst_n),
    .rst_n     (port_rst_n)
  );

  // REGISTER PORT
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  qm_reg_cdc u_reg_cdc (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (main_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // REGISTER BLOCK
  logic                          traffic_enable;
  logic                          reinit_start;
  logic                          reinit_busy;
  logic                          idle;
  logic [QUEUES-1:0]             queue_failed;
  logic [QUEUES-1:0]             queue_repair;
  logic [QUEUES-1:0][COUNT_W-1:0] queue_count;
  logic [QUEUES-1:0][1:0]        queue_state;
  logic                          drop_pulse;
  logic                          repair_pulse;
  logic                          credit_overflow_pulse;
  logic [10:0]                   buffer_used;
  logic [PORTS-1:0][CREDIT_W-1:0] credit_count;
  logic [MACROS-1:0]             bist_start;
  logic [MACROS-1:0]             bist_busy;
  logic [MACROS-1:0]             bist_done;
  logic [MACROS-1:0]             bist_fail;
  logic [MACROS-1:0][ROW_W-1:0]  bist_row;

  qm_regs u_regs (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .scan_en               (scan_en),
    .access                (access),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_rdata          (access_rdata),
    .traffic_enable        (traffic_enable),
    .reinit_start          (reinit_start),
    .reinit_busy           (reinit_busy),
    .idle                  (idle),
    .queue_failed          (queue_failed),
    .queue_repair          (queue_repair),
    .queue_count           (queue_count),
    .queue_state           (queue_state),
    .drop_pulse            (drop_pulse),
    .repair_pulse          (repair_pulse),
    .credit_overflow_pulse (credit_overflow_pulse),
    .buffer_used           (buffer_used),
    .credit_count          (credit_count),
    .bist_start            (bist_start),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_row              (bist_row)
  );

  // QUEUE MANAGER
  logic [PORTS-1:0]              cmd_cap_en;
  logic [PORTS-1:0][SLOT_W-1:0]  cmd_cap_slot;
  logic [PORTS-1:0][BEAT_W-1:0]  cmd_cap_beat;
  logic                          cmd_wr_en;
  logic [PORT_W-1:0]             cmd_wr_port;
  logic [SLOT_W-1:0]             cmd_wr_slot;
  logic [BANK_W-1:0]             cmd_wr_bank;
  logic [ROW_W-1:0]              cmd_wr_row;
  logic                          cmd_rd_en;
  logic [BANK_W-1:0]             cmd_rd_bank;
  logic [ROW_W-1:0]              cmd_rd_row;
  logic [PORT_W-1:0]             cmd_rd_port;
  logic [SLOT_W-1:0]             cmd_rd_slot;
  logic                          cmd_ld_en;
  logic [PORTS-1:0]              cmd_snd_en;
  logic [PORTS-1:0][SLOT_W-1:0]  cmd_snd_slot;
  logic [PORTS-1:0][BEAT_W-1:0]  cmd_snd_beat;

  qm_core u_core (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .scan_en               (scan_en),
    .rx_valid              (rx_valid),
    .rx_first              (rx_first),
    .rx_dest               (rx_dest),
    .rx_class              (rx_class),
    .rx_ready              (rx_ready),
    .tx_valid              (tx_valid),
    .tx_first              (tx_first),
    .tx_class              (tx_class),
    .tx_credit             (tx_credit),
    .cmd_cap_en            (cmd_cap_en),
    .cmd_cap_slot          (cmd_cap_slot),
    .cmd_cap_beat          (cmd_cap_beat),
    .cmd_wr_en             (cmd_wr_en),
    .cmd_wr_port           (cmd_wr_port),
    .cmd_wr_slot           (cmd_wr_slot),
    .cmd_wr_bank           (cmd_wr_bank),
    .cmd_wr_row            (cmd_wr_row),
    .cmd_rd_en             (cmd_rd_en),
    .cmd_rd_bank           (cmd_rd_bank),
    .cmd_rd_row            (cmd_rd_row),
    .cmd_rd_port           (cmd_rd_port),
    .cmd_rd_slot           (cmd_rd_slot),
    .cmd_ld_en             (cmd_ld_en),
    .cmd_snd_en            (cmd_snd_en),
    .cmd_snd_slot          (cmd_snd_slot),
    .cmd_snd_beat          (cmd_snd_beat),
    .traffic_enable        (traffic_enable),
    .reinit_start          (reinit_start),
    .reinit_busy           (reinit_busy),
    .idle                  (idle),
    .queue_failed          (queue_failed),
    .queue_repair          (queue_repair),
    .queue_count           (queue_count),
    .queue_state           (queue_state),
    .drop_pulse            (drop_pulse),
    .repair_pulse          (repair_pulse),
    .credit_overflow_pulse (credit_overflow_pulse),
    .buffer_used           (buffer_used),
    .credit_count          (credit_count),
    .bist_start            (bist_start[MACROS-1:BIST_NEXT_LO]),
    .bist_busy             (bist_busy[MACROS-1:BIST_NEXT_LO]),
    .bist_done             (bist_done[MACROS-1:BIST_NEXT_LO]),
    .bist_fail             (bist_fail[MACROS-1:BIST_NEXT_LO]),
    .bist_row              (bist_row[MACROS-1:BIST_NEXT_LO])
  );

  // SLICE DATA
  // Slice s carries bits 16s+15 to 16s of every port's beat.
  logic [SLICES-1:0][PORTS-1:0][SLICE_BITS-1:0] slice_rx_data;
  logic [SLICES-1:0][PORTS-1:0][SLICE_BITS-1:0] slice_tx_data;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        slice_rx_data[s][p] = rx_data[p][s*SLICE_BITS +: SLICE_BITS];
        tx_data[p][s*SLICE_BITS +: SLICE_BITS] = slice_tx_data[s][p];
      end
    end
  end

  // SCAN
  // The top's own chains are stitched in layout, so their outputs are tied here.
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  assign scan_out = {{TOP_CHAINS{1'b0}}, slice_scan_out};

  // SLICE COMMANDS
  logic [SLICES-1:0]                          slice_rst_n;
  logic [SLICES-1:0][PORTS-1:0]               slice_cap_en;
  logic [SLICES-1:0][PORTS-1:0][SLOT_W-1:0]   slice_cap_slot;
  logic [SLICES-1:0][PORTS-1:0][BEAT_W-1:0]   slice_cap_beat;
  logic [SLICES-1:0]                          slice_wr_en;
  logic [SLICES-1:0][PORT_W-1:0]              slice_wr_port;
  logic [SLICES-1:0][SLOT_W-1:0]              slice_wr_slot;
  logic [SLICES-1:0][BANK_W-1:0]              slice_wr_bank;
  logic [SLICES-1:0][ROW_W-1:0]               slice_wr_row;
  logic [SLICES-1:0]                          slice_rd_en;
  logic [SLICES-1:0][BANK_W-1:0]              slice_rd_bank;
  logic [SLICES-1:0][ROW_W-1:0]               slice_rd_row;
  logic [SLICES-1:0][PORT_W-1:0]              slice_rd_port;
  logic [SLICES-1:0][SLOT_W-1:0]              slice_rd_slot;
  logic [SLICES-1:0]                          slice_ld_en;
  logic [SLICES-1:0][PORTS-1:0]               slice_snd_en;
  logic [SLICES-1:0][PORTS-1:0][SLOT_W-1:0]   slice_snd_slot;
  logic [SLICES-1:0][PORTS-1:0][BEAT_W-1:0]   slice_snd_beat;
  logic [SLICES-1:0][BANKS-1:0]               slice_bist_start;
  logic [SLICES-1:0][BANKS-1:0]               slice_bist_busy;
  logic [SLICES-1:0][BANKS-1:0]               slice_bist_done;
  logic [SLICES-1:0][BANKS-1:0]               slice_bist_fail;
  logic [SLICES-1:0][BANKS-1:0][ROW_W-1:0]    slice_bist_row;

  // SLICE 0
  qm_slice_cmd u_cmd0 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .cmd_cap_en       (cmd_cap_en),
    .cmd_cap_slot     (cmd_cap_slot),
    .cmd_cap_beat     (cmd_cap_beat),
    .cmd_wr_en        (cmd_wr_en),
    .cmd_wr_port      (cmd_wr_port),
    .cmd_wr_slot      (cmd_wr_slot),
    .cmd_wr_bank      (cmd_wr_bank),
    .cmd_wr_row       (cmd_wr_row),
    .cmd_rd_en        (cmd_rd_en),
    .cmd_rd_bank      (cmd_rd_bank),
    .cmd_rd_row       (cmd_rd_row),
    .cmd_rd_port      (cmd_rd_port),
    .cmd_rd_slot      (cmd_rd_slot),
    .cmd_ld_en        (cmd_ld_en),
    .cmd_snd_en       (cmd_snd_en),
    .cmd_snd_slot     (cmd_snd_slot),
    .cmd_snd_beat     (cmd_snd_beat),
    .cmd_bist_start   (bist_start[0+:BANKS]),
    .bist_busy        (bist_busy[0+:BANKS]),
    .bist_done        (bist_done[0+:BANKS]),
    .bist_fail        (bist_fail[0+:BANKS]),
    .bist_row         (bist_row[0+:BANKS]),
    .slice_rst_n      (slice_rst_n[0]),
    .slice_cap_en     (slice_cap_en[0]),
    .slice_cap_slot   (slice_cap_slot[0]),
    .slice_cap_beat   (slice_cap_beat[0]),
    .slice_wr_en      (slice_wr_en[0]),
    .slice_wr_port    (slice_wr_port[0]),
    .slice_wr_slot    (slice_wr_slot[0]),
    .slice_wr_bank    (slice_wr_bank[0]),
    .slice_wr_row     (slice_wr_row[0]),
    .slice_rd_en      (slice_rd_en[0]),
    .slice_rd_bank    (slice_rd_bank[0]),
    .slice_rd_row     (slice_rd_row[0]),
    .slice_rd_port    (slice_rd_port[0]),
    .slice_rd_slot    (slice_rd_slot[0]),
    .slice_ld_en      (slice_ld_en[0]),
    .slice_snd_en     (slice_snd_en[0]),
    .slice_snd_slot   (slice_snd_slot[0]),
    .slice_snd_beat   (slice_snd_beat[0]),
    .slice_bist_start (slice_bist_start[0]),
    .slice_bist_busy  (slice_bist_busy[0]),
    .slice_bist_done  (slice_bist_done[0]),
    .slice_bist_fail  (slice_bist_fail[0]),
    .slice_bist_row   (slice_bist_row[0])
  );

  qm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .rx_data        (slice_rx_data[0]),
    .tx_data        (slice_tx_data[0]),
    .cmd_cap_en     (slice_cap_en[0]),
    .cmd_cap_slot   (slice_cap_slot[0]),
    .cmd_cap_beat   (slice_cap_beat[0]),
    .cmd_wr_en      (slice_wr_en[0]),
    .cmd_wr_port    (slice_wr_port[0]),
    .cmd_wr_slot    (slice_wr_slot[0]),
    .cmd_wr_bank    (slice_wr_bank[0]),
    .cmd_wr_row     (slice_wr_row[0]),
    .cmd_rd_en      (slice_rd_en[0]),
    .cmd_rd_bank    (slice_rd_bank[0]),
    .cmd_rd_row     (slice_rd_row[0]),
    .cmd_rd_port    (slice_rd_port[0]),
    .cmd_rd_slot    (slice_rd_slot[0]),
    .cmd_ld_en      (slice_ld_en[0]),
    .cmd_snd_en     (slice_snd_en[0]),
    .cmd_snd_slot   (slice_snd_slot[0]),
    .cmd_snd_beat   (slice_snd_beat[0]),
    .cmd_bist_start (slice_bist_start[0]),
    .sts_bist_busy  (slice_bist_busy[0]),
    .sts_bist_done  (slice_bist_done[0]),
    .sts_bist_fail  (slice_bist_fail[0]),
    .sts_bist_row   (slice_bist_row[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[0])
  );

  // SLICE 1
  qm_slice_cmd u_cmd1 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .cmd_cap_en       (cmd_cap_en),
    .cmd_cap_slot     (cmd_cap_slot),
    .cmd_cap_beat     (cmd_cap_beat),
    .cmd_wr_en        (cmd_wr_en),
    .cmd_wr_port      (cmd_wr_port),
    .cmd_wr_slot      (cmd_wr_slot),
    .cmd_wr_bank      (cmd_wr_bank),
    .cmd_wr_row       (cmd_wr_row),
    .cmd_rd_en        (cmd_rd_en),
    .cmd_rd_bank      (cmd_rd_bank),
    .cmd_rd_row       (cmd_rd_row),
    .cmd_rd_port      (cmd_rd_port),
    .cmd_rd_slot      (cmd_rd_slot),
    .cmd_ld_en        (cmd_ld_en),
    .cmd_snd_en       (cmd_snd_en),
    .cmd_snd_slot     (cmd_snd_slot),
    .cmd_snd_beat     (cmd_snd_beat),
    .cmd_bist_start   (bist_start[4+:BANKS]),
    .bist_busy        (bist_busy[4+:BANKS]),
    .bist_done        (bist_done[4+:BANKS]),
    .bist_fail        (bist_fail[4+:BANKS]),
    .bist_row         (bist_row[4+:BANKS]),
    .slice_rst_n      (slice_rst_n[1]),
    .slice_cap_en     (slice_cap_en[1]),
    .slice_cap_slot   (slice_cap_slot[1]),
    .slice_cap_beat   (slice_cap_beat[1]),
    .slice_wr_en      (slice_wr_en[1]),
    .slice_wr_port    (slice_wr_port[1]),
    .slice_wr_slot    (slice_wr_slot[1]),
    .slice_wr_bank    (slice_wr_bank[1]),
    .slice_wr_row     (slice_wr_row[1]),
    .slice_rd_en      (slice_rd_en[1]),
    .slice_rd_bank    (slice_rd_bank[1]),
    .slice_rd_row     (slice_rd_row[1]),
    .slice_rd_port    (slice_rd_port[1]),
    .slice_rd_slot    (slice_rd_slot[1]),
    .slice_ld_en      (slice_ld_en[1]),
    .slice_snd_en     (slice_snd_en[1]),
    .slice_snd_slot   (slice_snd_slot[1]),
    .slice_snd_beat   (slice_snd_beat[1]),
    .slice_bist_start (slice_bist_start[1]),
    .slice_bist_busy  (slice_bist_busy[1]),
    .slice_bist_done  (slice_bist_done[1]),
    .slice_bist_fail  (slice_bist_fail[1]),
    .slice_bist_row   (slice_bist_row[1])
  );

  qm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .rx_data        (slice_rx_data[1]),
    .tx_data        (slice_tx_data[1]),
    .cmd_cap_en     (slice_cap_en[1]),
    .cmd_cap_slot   (slice_cap_slot[1]),
    .cmd_cap_beat   (slice_cap_beat[1]),
    .cmd_wr_en      (slice_wr_en[1]),
    .cmd_wr_port    (slice_wr_port[1]),
    .cmd_wr_slot    (slice_wr_slot[1]),
    .cmd_wr_bank    (slice_wr_bank[1]),
    .cmd_wr_row     (slice_wr_row[1]),
    .cmd_rd_en      (slice_rd_en[1]),
    .cmd_rd_bank    (slice_rd_bank[1]),
    .cmd_rd_row     (slice_rd_row[1]),
    .cmd_rd_port    (slice_rd_port[1]),
    .cmd_rd_slot    (slice_rd_slot[1]),
    .cmd_ld_en      (slice_ld_en[1]),
    .cmd_snd_en     (slice_snd_en[1]),
    .cmd_snd_slot   (slice_snd_slot[1]),
    .cmd_snd_beat   (slice_snd_beat[1]),
    .cmd_bist_start (slice_bist_start[1]),
    .sts_bist_busy  (slice_bist_busy[1]),
    .sts_bist_done  (slice_bist_done[1]),
    .sts_bist_fail  (slice_bist_fail[1]),
    .sts_bist_row   (slice_bist_row[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[1])
  );

  // SLICE 2
  qm_slice_cmd u_cmd2 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .cmd_cap_en       (cmd_cap_en),
    .cmd_cap_slot     (cmd_cap_slot),
    .cmd_cap_beat     (cmd_cap_beat),
    .cmd_wr_en        (cmd_wr_en),
    .cmd_wr_port      (cmd_wr_port),
    .cmd_wr_slot      (cmd_wr_slot),
    .cmd_wr_bank      (cmd_wr_bank),
    .cmd_wr_row       (cmd_wr_row),
    .cmd_rd_en        (cmd_rd_en),
    .cmd_rd_bank      (cmd_rd_bank),
    .cmd_rd_row       (cmd_rd_row),
    .cmd_rd_port      (cmd_rd_port),
    .cmd_rd_slot      (cmd_rd_slot),
    .cmd_ld_en        (cmd_ld_en),
    .cmd_snd_en       (cmd_snd_en),
    .cmd_snd_slot     (cmd_snd_slot),
    .cmd_snd_beat     (cmd_snd_beat),
    .cmd_bist_start   (bist_start[8+:BANKS]),
    .bist_busy        (bist_busy[8+:BANKS]),
    .bist_done        (bist_done[8+:BANKS]),
    .bist_fail        (bist_fail[8+:BANKS]),
    .bist_row         (bist_row[8+:BANKS]),
    .slice_rst_n      (slice_rst_n[2]),
    .slice_cap_en     (slice_cap_en[2]),
    .slice_cap_slot   (slice_cap_slot[2]),
    .slice_cap_beat   (slice_cap_beat[2]),
    .slice_wr_en      (slice_wr_en[2]),
    .slice_wr_port    (slice_wr_port[2]),
    .slice_wr_slot    (slice_wr_slot[2]),
    .slice_wr_bank    (slice_wr_bank[2]),
    .slice_wr_row     (slice_wr_row[2]),
    .slice_rd_en      (slice_rd_en[2]),
    .slice_rd_bank    (slice_rd_bank[2]),
    .slice_rd_row     (slice_rd_row[2]),
    .slice_rd_port    (slice_rd_port[2]),
    .slice_rd_slot    (slice_rd_slot[2]),
    .slice_ld_en      (slice_ld_en[2]),
    .slice_snd_en     (slice_snd_en[2]),
    .slice_snd_slot   (slice_snd_slot[2]),
    .slice_snd_beat   (slice_snd_beat[2]),
    .slice_bist_start (slice_bist_start[2]),
    .slice_bist_busy  (slice_bist_busy[2]),
    .slice_bist_done  (slice_bist_done[2]),
    .slice_bist_fail  (slice_bist_fail[2]),
    .slice_bist_row   (slice_bist_row[2])
  );

  qm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .rx_data        (slice_rx_data[2]),
    .tx_data        (slice_tx_data[2]),
    .cmd_cap_en     (slice_cap_en[2]),
    .cmd_cap_slot   (slice_cap_slot[2]),
    .cmd_cap_beat   (slice_cap_beat[2]),
    .cmd_wr_en      (slice_wr_en[2]),
    .cmd_wr_port    (slice_wr_port[2]),
    .cmd_wr_slot    (slice_wr_slot[2]),
    .cmd_wr_bank    (slice_wr_bank[2]),
    .cmd_wr_row     (slice_wr_row[2]),
    .cmd_rd_en      (slice_rd_en[2]),
    .cmd_rd_bank    (slice_rd_bank[2]),
    .cmd_rd_row     (slice_rd_row[2]),
    .cmd_rd_port    (slice_rd_port[2]),
    .cmd_rd_slot    (slice_rd_slot[2]),
    .cmd_ld_en      (slice_ld_en[2]),
    .cmd_snd_en     (slice_snd_en[2]),
    .cmd_snd_slot   (slice_snd_slot[2]),
    .cmd_snd_beat   (slice_snd_beat[2]),
    .cmd_bist_start (slice_bist_start[2]),
    .sts_bist_busy  (slice_bist_busy[2]),
    .sts_bist_done  (slice_bist_done[2]),
    .sts_bist_fail  (slice_bist_fail[2]),
    .sts_bist_row   (slice_bist_row[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[2])
  );

  // SLICE 3
  qm_slice_cmd u_cmd3 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .cmd_cap_en       (cmd_cap_en),
    .cmd_cap_slot     (cmd_cap_slot),
    .cmd_cap_beat     (cmd_cap_beat),
    .cmd_wr_en        (cmd_wr_en),
    .cmd_wr_port      (cmd_wr_port),
    .cmd_wr_slot      (cmd_wr_slot),
    .cmd_wr_bank      (cmd_wr_bank),
    .cmd_wr_row       (cmd_wr_row),
    .cmd_rd_en        (cmd_rd_en),
    .cmd_rd_bank      (cmd_rd_bank),
    .cmd_rd_row       (cmd_rd_row),
    .cmd_rd_port      (cmd_rd_port),
    .cmd_rd_slot      (cmd_rd_slot),
    .cmd_ld_en        (cmd_ld_en),
    .cmd_snd_en       (cmd_snd_en),
    .cmd_snd_slot     (cmd_snd_slot),
    .cmd_snd_beat     (cmd_snd_beat),
    .cmd_bist_start   (bist_start[12+:BANKS]),
    .bist_busy        (bist_busy[12+:BANKS]),
    .bist_done        (bist_done[12+:BANKS]),
    .bist_fail        (bist_fail[12+:BANKS]),
    .bist_row         (bist_row[12+:BANKS]),
    .slice_rst_n      (slice_rst_n[3]),
    .slice_cap_en     (slice_cap_en[3]),
    .slice_cap_slot   (slice_cap_slot[3]),
    .slice_cap_beat   (slice_cap_beat[3]),
    .slice_wr_en      (slice_wr_en[3]),
    .slice_wr_port    (slice_wr_port[3]),
    .slice_wr_slot    (slice_wr_slot[3]),
    .slice_wr_bank    (slice_wr_bank[3]),
    .slice_wr_row     (slice_wr_row[3]),
    .slice_rd_en      (slice_rd_en[3]),
    .slice_rd_bank    (slice_rd_bank[3]),
    .slice_rd_row     (slice_rd_row[3]),
    .slice_rd_port    (slice_rd_port[3]),
    .slice_rd_slot    (slice_rd_slot[3]),
    .slice_ld_en      (slice_ld_en[3]),
    .slice_snd_en     (slice_snd_en[3]),
    .slice_snd_slot   (slice_snd_slot[3]),
    .slice_snd_beat   (slice_snd_beat[3]),
    .slice_bist_start (slice_bist_start[3]),
    .slice_bist_busy  (slice_bist_busy[3]),
    .slice_bist_done  (slice_bist_done[3]),
    .slice_bist_fail  (slice_bist_fail[3]),
    .slice_bist_row   (slice_bist_row[3])
  );

  qm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .rx_data        (slice_rx_data[3]),
    .tx_data        (slice_tx_data[3]),
    .cmd_cap_en     (slice_cap_en[3]),
    .cmd_cap_slot   (slice_cap_slot[3]),
    .cmd_cap_beat   (slice_cap_beat[3]),
    .cmd_wr_en      (slice_wr_en[3]),
    .cmd_wr_port    (slice_wr_port[3]),
    .cmd_wr_slot    (slice_wr_slot[3]),
    .cmd_wr_bank    (slice_wr_bank[3]),
    .cmd_wr_row     (slice_wr_row[3]),
    .cmd_rd_en      (slice_rd_en[3]),
    .cmd_rd_bank    (slice_rd_bank[3]),
    .cmd_rd_row     (slice_rd_row[3]),
    .cmd_rd_port    (slice_rd_port[3]),
    .cmd_rd_slot    (slice_rd_slot[3]),
    .cmd_ld_en      (slice_ld_en[3]),
    .cmd_snd_en     (slice_snd_en[3]),
    .cmd_snd_slot   (slice_snd_slot[3]),
    .cmd_snd_beat   (slice_snd_beat[3]),
    .cmd_bist_start (slice_bist_start[3]),
    .sts_bist_busy  (slice_bist_busy[3]),
    .sts_bist_done  (slice_bist_done[3]),
    .sts_bist_fail  (slice_bist_fail[3]),
    .sts_bist_row   (slice_bist_row[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (slice_scan_out[3])
  );

endmodule
