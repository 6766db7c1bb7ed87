// One pointer macro with its write buffer, read forwarding and BIST engine.
module qm_pointer_bank #(
  parameter int INDEX = 16                  // BIST macro index
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // READ, data in the following cycle
  input  logic       read_en,
  input  logic [8:0] read_addr,             // row [8:2], entry [1:0]
  output logic [9:0] read_data,

  // WRITES, one entry each
  input  logic       write_en,
  input  logic [8:0] write_addr,
  input  logic [9:0] write_data,
  input  logic       extra_en,              // given only while spare is 1
  input  logic [8:0] extra_addr,
  input  logic [9:0] extra_data,
  output logic       pending,               // a write waits in the buffer
  output logic       spare,                 // a buffer slot is free

  // BIST
  input  logic       bist_start,
  output logic       bist_busy,
  output logic       bist_done,
  output logic       bist_fail,
  output logic [7:0] bist_row
);

  // A slot holds the waiting entries of one row, so a row is never in two slots and the slot
  // always has the newest value of its entries. Two slots are enough because only the extra
  // write can add a second one, and it is held off while both are in use.
  localparam int SLOTS = 2;
  localparam int ITEMS = SLOTS + 2;

  // BUFFER STATE
  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][6:0]            slot_row;
  logic [SLOTS-1:0][3:0]            slot_mask;
  logic [SLOTS-1:0][3:0][9:0]       slot_data;
  logic                             older;   // index of the older slot when both are valid

  // CANDIDATES: two slots, the write, the extra write
  logic [ITEMS-1:0]                 item_valid;
  logic [ITEMS-1:0][6:0]            item_row;
  logic [ITEMS-1:0][3:0]            item_mask;
  logic [ITEMS-1:0][3:0][9:0]       item_data;
  logic [ITEMS-1:0]                 item_ready;
  logic                             write_merged;
  logic                             extra_merged;
  logic [6:0]                       read_row;

  // MACRO WRITE CHOICE
  logic                             store_valid;
  logic [1:0]                       store_item;
  logic [6:0]                       store_row;
  logic [3:0]                       store_mask;
  logic [3:0][9:0]                  store_data;
  logic [63:0]                      macro_wdata;
  logic [63:0]                      macro_wmask;

  // NEXT BUFFER STATE
  logic [SLOTS-1:0]                 keep;
  logic                             place_write;
  logic                             place_extra;
  logic                             write_slot;
  logic                             extra_slot;
  logic [SLOTS-1:0]                 slot_valid_next;
  logic                             older_next;

  // READ SIDE
  logic [6:0]                       read_row_q;
  logic [1:0]                       read_entry_q;
  logic [63:0]                      macro_rdata;
  logic [9:0]                       macro_entry;

  // BIST
  logic                             bist_en;
  logic                             bist_select_q;
  logic                             bist_ren;
  logic                             bist_wen;
  logic [6:0]                       bist_raddr;
  logic [6:0]                       bist_waddr;
  logic [63:0]                      bist_wdata;
  logic                             march_enable;
  logic                             march_clk;

  assign read_row = read_addr[8:2];

  // MERGE INCOMING WRITES
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      item_valid[i] = slot_valid[i];
      item_row[i] = slot_row[i];
      item_mask[i] = slot_mask[i];
      item_data[i] = slot_data[i];
    end
    item_valid[2] = 1'b0;
    item_row[2] = write_addr[8:2];
    item_mask[2] = '0;
    item_data[2] = '0;
    item_valid[3] = 1'b0;
    item_row[3] = extra_addr[8:2];
    item_mask[3] = '0;
    item_data[3] = '0;

    write_merged = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (write_en && slot_valid[i] && slot_row[i] == write_addr[8:2]) begin
        item_mask[i][write_addr[1:0]] = 1'b1;
        item_data[i][write_addr[1:0]] = write_data;
        write_merged = 1'b1;
      end
    end
    if (write_en && !write_merged) begin
      item_valid[2] = 1'b1;
      item_mask[2][write_addr[1:0]] = 1'b1;
      item_data[2][write_addr[1:0]] = write_data;
    end

    extra_merged = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (extra_en && slot_valid[i] && slot_row[i] == extra_addr[8:2]) begin
        item_mask[i][extra_addr[1:0]] = 1'b1;
        item_data[i][extra_addr[1:0]] = extra_data;
        extra_merged = 1'b1;
      end
    end
    if (extra_en && !extra_merged && item_valid[2] && item_row[2] == extra_addr[8:2]) begin
      item_mask[2][extra_addr[1:0]] = 1'b1;
      item_data[2][extra_addr[1:0]] = extra_data;
      extra_merged = 1'b1;
    end
    if (extra_en && !extra_merged) begin
      item_valid[3] = 1'b1;
      item_mask[3][extra_addr[1:0]] = 1'b1;
      item_data[3][extra_addr[1:0]] = extra_data;
    end

    for (int k = 0; k < ITEMS; k++) begin
      item_ready[k] = item_valid[k] && !(read_en && item_row[k] == read_row);
    end
  end

  // CHOOSE THE MACRO WRITE
  // The older slot goes first so that a slot cannot starve behind a stream of new writes.
  always_comb begin
    store_valid = 1'b1;
    store_item = 2'd2;
    if (item_ready[{1'b0, older}]) begin
      store_item = {1'b0, older};
    end else if (item_ready[{1'b0, !older}]) begin
      store_item = {1'b0, !older};
    end else if (item_ready[2]) begin
      store_item = 2'd2;
    end else if (item_ready[3]) begin
      store_item = 2'd3;
    end else begin
      store_valid = 1'b0;
    end
    store_row = item_row[store_item];
    store_mask = item_mask[store_item];
    store_data = item_data[store_item];
  end

  // Only bits 9:0 of an entry are written, so a merged row of four entries never carries a
  // full mask, which the macro model takes for a BIST write.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      macro_wdata[16 * e +: 16] = {6'b0, store_data[e]};
      macro_wmask[16 * e +: 16] = {6'b0, {10{store_mask[e]}}};
    end
  end

  // PLACE WHAT IS LEFT
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      keep[i] = item_valid[i] && !(store_valid && store_item == 2'(i));
    end
    place_write = item_valid[2] && !(store_valid && store_item == 2'd2);
    place_extra = item_valid[3] && !(store_valid && store_item == 2'd3);
    write_slot = keep[0];
    extra_slot = place_write ? !write_slot : keep[0];
    slot_valid_next = keep;
    if (place_write) begin
      slot_valid_next[write_slot] = 1'b1;
    end
    if (place_extra) begin
      slot_valid_next[extra_slot] = 1'b1;
    end
    older_next = older;
    if (keep[0] && !keep[1]) begin
      older_next = 1'b0;
    end else if (keep[1] && !keep[0]) begin
      older_next = 1'b1;
    end else if (!keep[0] && !keep[1]) begin
      older_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      older <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      older <= older_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (keep[i]) begin
        slot_mask[i] <= item_mask[i];
        slot_data[i] <= item_data[i];
      end
    end
    if (place_write) begin
      slot_row[write_slot] <= item_row[2];
      slot_mask[write_slot] <= item_mask[2];
      slot_data[write_slot] <= item_data[2];
    end
    if (place_extra) begin
      slot_row[extra_slot] <= item_row[3];
      slot_mask[extra_slot] <= item_mask[3];
      slot_data[extra_slot] <= item_data[3];
    end
  end

  assign pending = |slot_valid;
  assign spare = !(&slot_valid);

  // READ AND FORWARD
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_row_q <= read_row;
      read_entry_q <= read_addr[1:0];
    end
  end

  assign macro_entry = macro_rdata[16 * read_entry_q +: 10];

  always_comb begin
    read_data = macro_entry;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_valid[i] && slot_row[i] == read_row_q && slot_mask[i][read_entry_q]) begin
        read_data = slot_data[i][read_entry_q];
      end
    end
  end

  // MACRO
  qm_rf_128x64 #(
    .INDEX (INDEX)
  ) u_rf (
    .clk        (clk),
    .scan_en    (scan_en),
    .ren        (read_en),
    .raddr      (read_row),
    .rdata      (macro_rdata),
    .wen        (store_valid),
    .waddr      (store_row),
    .wdata      (macro_wdata),
    .wmask      (macro_wmask),
    .bist_en    (bist_select_q),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata)
  );

  // BIST
  // The macro follows the march engine one cycle late, from a register that drives nothing
  // but the wrapper's mux. The engine issues no access in its first and last active cycles,
  // and a test only starts and ends with the list idle and traffic off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select_q <= 1'b0;
    end else begin
      bist_select_q <= bist_en;
    end
  end

  // The engine's registers move only in a reset, at a start and while it is busy. Its pipeline
  // settles in the drain before busy falls, and within the four cycles that a reset lasts at least.
  // The one exception is the compare result, which would follow the read data of functional reads
  // and is read only in a run, after it has been refreshed.
  assign march_enable = !rst_n || bist_start || bist_busy;

  qm_clock_gate u_march_gate (
    .clk       (clk),
    .enable    (march_enable),
    .scan_en   (scan_en),
    .gated_clk (march_clk)
  );

  qm_march #(
    .ADDR_W   (7),
    .DATA_W   (64),
    .ROWS     (128)
  ) u_march (
    .clk       (march_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_row  (bist_row),
    .mem_en    (bist_en),
    .mem_rd    (bist_ren),
    .mem_wr    (bist_wen),
    .mem_raddr (bist_raddr),
    .mem_waddr (bist_waddr),
    .mem_wdata (bist_wdata),
    .mem_rdata (macro_rdata)
  );

endmodule
