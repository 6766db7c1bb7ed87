// Sizes, encodings and register map shared by the top and the slices.
package qm_pkg;

  // SIZES
  parameter int STAGE_DEPTH = 3;          // cells staged per port each way, 1 to 3
  parameter int PORTS = 8;
  parameter int SLICES = 4;
  parameter int BANKS = 4;
  parameter int ROWS = 256;               // rows per bank
  parameter int CELLS = BANKS * ROWS;     // 1,024 buffer addresses
  parameter int CLASSES = 4;
  parameter int QUEUES = PORTS * CLASSES; // q = 4*dest + class
  parameter int BEATS = 8;
  parameter int SLICE_BITS = 16;          // bits of a beat per slice
  parameter int CELL_SLICE_BITS = BEATS * SLICE_BITS;

  parameter int ADDR_W = 10;              // bank [9:8], row [7:0]
  parameter int ROW_W = 8;
  parameter int BANK_W = 2;
  parameter int PORT_W = 3;
  parameter int SLOT_W = 2;
  parameter int BEAT_W = 3;
  parameter int QUEUE_W = 5;
  parameter int COUNT_W = 11;

  // credits and reservation
  parameter int CREDIT_MAX = 63;
  parameter int CREDIT_W = 6;
  parameter int RESERVED_ROWS = 32;       // rows held back for each output
  parameter int SHARED_ROWS = CELLS - PORTS * RESERVED_ROWS;

  // scan
  parameter int SLICE_CHAINS = 12;
  parameter int TOP_CHAINS = 10;
  parameter int SCAN_PORTS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // BIST
  parameter int MACROS = 24;              // index 4*s+b for banks, 16 to 23 at the top
  parameter int BIST_NEXT_LO = 16;
  parameter int BIST_NEXT_HI = 17;
  parameter int BIST_PREV_LO = 18;
  parameter int BIST_PREV_HI = 19;
  parameter int BIST_FREE_0 = 20;

  // queue states
  typedef enum logic [1:0] {
    Q_NORMAL = 2'd0,
    Q_REPAIR = 2'd1,
    Q_FAILED = 2'd2
  } queue_state_t;

  // REGISTER MAP (byte addresses)
  parameter logic [15:0] REG_ID          = 16'h0000;
  parameter logic [15:0] REG_CONTROL     = 16'h0004;
  parameter logic [15:0] REG_COMMAND     = 16'h0008;
  parameter logic [15:0] REG_STATUS      = 16'h000C;
  parameter logic [15:0] REG_QUEUE_FAILED = 16'h0010;
  parameter logic [15:0] REG_QUEUE_REPAIR = 16'h0014;
  parameter logic [15:0] REG_DROP_COUNT  = 16'h0018;
  parameter logic [15:0] REG_REPAIR_COUNT = 16'h001C;
  parameter logic [15:0] REG_BUFFER_USED = 16'h0020;
  parameter logic [15:0] REG_BIST_BASE   = 16'h0100;  // + 4 * macro index
  parameter logic [15:0] REG_QUEUE_BASE  = 16'h0200;  // + 4 * queue
  parameter logic [15:0] REG_CREDIT_BASE = 16'h0300;  // + 4 * output

  parameter logic [31:0] ID_VALUE = 32'h4B51_4D05;

  // STATUS bits
  parameter int ST_REINIT_BUSY = 0;
  parameter int ST_IDLE = 1;
  parameter int ST_BIST_BUSY = 2;
  parameter int ST_REINIT_REFUSED = 3;
  parameter int ST_BIST_REFUSED = 4;
  parameter int ST_CREDIT_OVERFLOW = 5;
  parameter int ST_QUEUE_FAILED = 6;
  parameter int ST_REINIT_REQUIRED = 7;
  parameter int ST_ENABLE_REFUSED = 8;
  parameter int ST_DROP_SEEN = 9;

endpackage
