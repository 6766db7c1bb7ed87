// Framing, staging slots and ready of one ingress port.
module qm_ingress_ctrl
  import qm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               traffic_enable,

  // PORT, raw pins
  input  logic               rx_valid,
  input  logic               rx_first,
  input  logic [PORT_W-1:0]  rx_dest,
  input  logic [1:0]         rx_class,
  output logic               rx_ready,

  // CAPTURE FIELD
  output logic               cap_en,
  output logic [SLOT_W-1:0]  cap_slot,
  output logic [BEAT_W-1:0]  cap_beat,

  // OLDEST COMPLETE CELL
  output logic               cell_valid,
  output logic [SLOT_W-1:0]  cell_slot,
  output logic [QUEUE_W-1:0] cell_queue,
  output logic               cell_failed,    // its queue was failed in the last cycle
  input  logic               cell_taken,     // written or dropped in this cycle
  input  logic [QUEUES-1:0]  queue_failed,
  output logic               cell_allowed,   // its output may take a row
  input  logic [PORTS-1:0]   allowed_next,
  input  logic               clear,

  output logic               staged
);

  localparam int DEPTH = STAGE_DEPTH;

  logic [DEPTH-1:0][QUEUE_W-1:0] slot_queue_q;
  logic [SLOT_W-1:0]             fill_slot_q;      // slot of the cell being received
  logic [SLOT_W-1:0]             oldest_slot_q;
  logic [2:0]                    complete_q;       // cells that may be written
  logic                          last_q;           // beat 7 moved at the last edge
  logic                          partial_q;
  logic [BEAT_W-1:0]             beat_q;           // next beat of the partial cell

  logic                          take;
  logic                          start;
  logic                          follow;
  logic                          finish;
  logic                          partial_d;
  logic [2:0]                    complete_kept;
  logic [2:0]                    complete_d;
  logic [2:0]                    occupied_kept;
  logic                          ready_kept;
  logic                          ready_taken;
  logic                          ready_d;
  logic [SLOT_W-1:0]             oldest_slot_d;
  logic [QUEUE_W-1:0]            oldest_queue_q;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    if (slot == SLOT_W'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // FRAMING
  assign take = rx_valid & rx_ready;
  assign start = take & rx_first;
  assign follow = take & ~rx_first & partial_q;
  assign finish = follow & (beat_q == 3'd7);

  // READY FOR THE NEXT EDGE
  // A beat that moves at this edge is counted at once, so a port can never start a cell without a free slot.
  // Both outcomes of the write arbiter are prepared, because cell_taken comes late.
  assign partial_d = start | (partial_q & ~finish);
  assign complete_kept = complete_q + {2'b0, last_q};
  assign complete_d = complete_kept - {2'b0, cell_taken};
  assign occupied_kept = complete_kept + {2'b0, finish};
  assign ready_kept = partial_d | (traffic_enable & (occupied_kept < 3'(DEPTH)));
  assign ready_taken = partial_d | (traffic_enable & (occupied_kept <= 3'(DEPTH)));
  assign ready_d = cell_taken ? ready_taken : ready_kept;
  assign oldest_slot_d = cell_taken ? next_slot(oldest_slot_q) : oldest_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      partial_q <= 1'b0;
      beat_q <= '0;
      last_q <= 1'b0;
      complete_q <= '0;
      fill_slot_q <= '0;
      oldest_slot_q <= '0;
      cap_en <= 1'b0;
      cap_slot <= '0;
      cap_beat <= '0;
    end else begin
      rx_ready <= ready_d;
      partial_q <= partial_d;
      last_q <= finish;
      complete_q <= complete_d;

      if (start) begin
        beat_q <= 3'd1;
      end else if (follow) begin
        beat_q <= beat_q + 3'd1;
      end

      if (finish) begin
        fill_slot_q <= next_slot(fill_slot_q);
      end

      oldest_slot_q <= oldest_slot_d;

      cap_en <= start | follow;
      cap_slot <= fill_slot_q;
      cap_beat <= start ? '0 : beat_q;
    end
  end

  // QUEUE OF EACH SLOT
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (start && fill_slot_q == SLOT_W'(slot)) begin
        slot_queue_q[slot] <= {rx_dest, rx_class};
      end
    end
  end

  // QUEUES OF THE OLDEST TWO SLOTS
  // Kept in registers of their own, which take a queue written at the same edge.
  logic [SLOT_W-1:0]             second_slot;
  logic [SLOT_W-1:0]             third_slot;
  logic [QUEUE_W-1:0]            second_queue_q;
  logic [QUEUE_W-1:0]            first_kept;
  logic [QUEUE_W-1:0]            second_kept;
  logic [QUEUE_W-1:0]            third_kept;

  assign second_slot = next_slot(oldest_slot_q);
  assign third_slot = next_slot(second_slot);

  always_comb begin
    first_kept = slot_queue_q[oldest_slot_q];
    if (start && fill_slot_q == oldest_slot_q) begin
      first_kept = {rx_dest, rx_class};
    end
    second_kept = slot_queue_q[second_slot];
    if (start && fill_slot_q == second_slot) begin
      second_kept = {rx_dest, rx_class};
    end
    third_kept = slot_queue_q[third_slot];
    if (start && fill_slot_q == third_slot) begin
      third_kept = {rx_dest, rx_class};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_queue_q <= '0;
      second_queue_q <= '0;
    end else begin
      oldest_queue_q <= cell_taken ? second_kept : first_kept;
      second_queue_q <= cell_taken ? third_kept : second_kept;
    end
  end

  assign cell_valid = complete_q != '0;
  assign cell_slot = oldest_slot_q;
  assign cell_queue = oldest_queue_q;

  // ADMISSION FLAG
  // Looked up a cycle ahead from the reservation's next flags, like the failed flag below, so
  // the write arbiter starts from a register. While a cell is staged, the value equals the
  // flag of its output.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cell_allowed <= 1'b1;
    end else if (cell_taken) begin
      cell_allowed <= allowed_next[second_kept[4:2]];
    end else begin
      cell_allowed <= allowed_next[first_kept[4:2]];
    end
  end

  // FAILED FLAG
  // Looked up a cycle ahead for the cell that will be oldest, which keeps the 32-way select
  // off the write arbiter. The write side thus sees a queue failure one cycle late, which
  // looks the same as a repair test that finished one cycle later.
  always_ff @(posedge clk) begin
    if (cell_taken) begin
      cell_failed <= queue_failed[second_queue_q];
    end else begin
      cell_failed <= queue_failed[oldest_queue_q];
    end
  end
  assign staged = partial_q | last_q | (complete_q != '0);

endmodule
