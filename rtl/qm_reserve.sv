// Buffer rows held by each output against its reservation and the shared pool.
module qm_reserve
  import qm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic                write_valid,   // write issued in the last cycle
  input  logic [PORT_W-1:0]   write_output,
  input  logic                free_valid,
  input  logic [PORT_W-1:0]   free_output,

  output logic [PORTS-1:0]    allowed_next,  // allowed from the next edge, unless cleared
  output logic [PORTS-1:0]    reserve_full,  // the output's next write takes a shared row
  output logic [COUNT_W-1:0]  buffer_used
);

  logic [PORTS-1:0]              allowed;        // a cell for this output may be written
  logic [PORTS-1:0][COUNT_W-1:0] held_q;
  logic [COUNT_W-1:0]            shared_q;     // rows held above the reservations
  logic [PORTS-1:0][COUNT_W-1:0] held_d;
  logic [COUNT_W-1:0]            shared_d;

  // COUNTS
  // Each write is counted one cycle after it is issued, so the counts hold every write up to
  // the last-but-one cycle. The pool is the sum of the rows held above each reservation, so the
  // order in which writes and frees are counted does not change it. The comparisons with the
  // limits are registered with the counts.
  logic [PORTS-1:0]              add;
  logic [PORTS-1:0]              remove;
  logic [PORTS-1:0][3:0]         held_low_q;     // held below 30, 31, 32 and 33
  logic [3:0]                    shared_low_q;   // pool below 766, 767, 768 and 769
  logic [PORTS-1:0][5:0]         held_below;     // held below 29 to 34
  logic [5:0]                    shared_below;   // pool below 765 to 770
  logic [PORTS-1:0][3:0]         held_low_d;
  logic [3:0]                    shared_low_d;
  logic                          grow;
  logic                          shrink;

  always_comb begin
    for (int out = 0; out < PORTS; out++) begin
      add[out] = write_valid && write_output == PORT_W'(out);
      remove[out] = free_valid && free_output == PORT_W'(out);
      for (int k = 0; k < 6; k++) begin
        held_below[out][k] = held_q[out] < COUNT_W'(RESERVED_ROWS - 3 + k);
      end
      held_d[out] = held_q[out];
      held_low_d[out] = held_below[out][4:1];
      if (add[out] && !remove[out]) begin
        held_d[out] = held_q[out] + 11'd1;
        held_low_d[out] = held_below[out][3:0];
      end else if (remove[out] && !add[out]) begin
        held_d[out] = held_q[out] - 11'd1;
        held_low_d[out] = held_below[out][5:2];
      end
    end
    for (int k = 0; k < 6; k++) begin
      shared_below[k] = shared_q < COUNT_W'(SHARED_ROWS - 3 + k);
    end

    grow = 1'b0;
    shrink = 1'b0;
    for (int out = 0; out < PORTS; out++) begin
      grow = grow | (add[out] & ~held_low_q[out][2] & ~remove[out]);
      shrink = shrink | (remove[out] & ~held_low_q[out][3] & ~add[out]);
    end
    shared_d = shared_q;
    shared_low_d = shared_below[4:1];
    if (grow && !shrink) begin
      shared_d = shared_q + 11'd1;
      shared_low_d = shared_below[3:0];
    end else if (shrink && !grow) begin
      shared_d = shared_q - 11'd1;
      shared_low_d = shared_below[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_q <= '0;
      shared_q <= '0;
      held_low_q <= '1;
      shared_low_q <= '1;
      buffer_used <= '0;
    end else begin
      held_q <= held_d;
      shared_q <= shared_d;
      held_low_q <= held_low_d;
      shared_low_q <= shared_low_d;
      buffer_used <= buffer_used + {10'd0, write_valid} - {10'd0, free_valid};
    end
  end

  // ADMISSION
  // The write of this cycle is not known in time, so every output that is allowed now is
  // assumed to take a row. Near a limit, an output that is allowed and not written therefore
  // loses its flag for the next cycle and regains it in the cycle after, for as long as it
  // waits. The write arbiter keeps such an output's place in turn.
  logic [PORTS-1:0][1:0]         held_step;      // rows gained at worst, plus one
  logic [PORTS-1:0]              held_ok;
  logic [PORTS-1:0]              over_after;     // held at or above the reservation, last write in
  logic                          grow_possible;
  logic [1:0]                    shared_step;
  logic                          shared_ok;

  always_comb begin
    grow_possible = 1'b0;
    for (int out = 0; out < PORTS; out++) begin
      held_step[out] = 2'd1 + {1'b0, add[out]} + {1'b0, allowed[out]} - {1'b0, remove[out]};
      held_ok[out] = held_low_q[out][3 - held_step[out]];
      over_after[out] = ~held_low_q[out][2 - {1'b0, add[out]} + {1'b0, remove[out]}];
      grow_possible = grow_possible | (allowed[out] & over_after[out]);
    end
    shared_step = 2'd1 + {1'b0, grow} - {1'b0, shrink} + {1'b0, grow_possible};
    shared_ok = shared_low_q[3 - shared_step];
  end

  assign allowed_next = held_ok | {PORTS{shared_ok}};

  // The write arbiter orders the outputs that take shared rows apart from the others. The flag
  // has the same timing as the admission flags, and like them it assumes a write in this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      allowed <= '1;
      reserve_full <= '0;
    end else begin
      allowed <= allowed_next;
      reserve_full <= ~held_ok;
    end
  end

endmodule
