// Buffer rows held by each output against its reservation and the shared pool.
module qm_reserve
  import qm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic                write_valid,
  input  logic [PORT_W-1:0]   write_output,
  input  logic                free_valid,
  input  logic [PORT_W-1:0]   free_output,

  output logic [PORTS-1:0]    allowed,       // a cell for this output may be written
  output logic [COUNT_W-1:0]  buffer_used
);

  logic [PORTS-1:0][COUNT_W-1:0] held_q;
  logic [COUNT_W-1:0]            shared_q;     // rows held above the reservations
  logic [PORTS-1:0][COUNT_W-1:0] held_d;
  logic [COUNT_W-1:0]            shared_d;

  // SHARED ROWS
  // A write and a free of one output can land in one cycle, so the pool follows the net
  // change. The write arrives late, so every comparison is made on the registered counts.
  logic [PORTS-1:0]              add;
  logic [PORTS-1:0]              remove;
  logic [PORTS-1:0]              over;           // held at or above the reservation
  logic [PORTS-1:0]              above;          // held above the reservation
  logic [PORTS-1:0][2:0]         held_low;       // held below 31, 32 and 33
  logic [2:0]                    shared_low;     // pool below 767, 768 and 769
  logic                          grow;
  logic                          shrink;
  logic [PORTS-1:0]              held_ok;
  logic                          shared_ok;

  always_comb begin
    for (int out = 0; out < PORTS; out++) begin
      add[out] = write_valid && write_output == PORT_W'(out);
      remove[out] = free_valid && free_output == PORT_W'(out);
      over[out] = held_q[out] >= COUNT_W'(RESERVED_ROWS);
      above[out] = held_q[out] > COUNT_W'(RESERVED_ROWS);
      held_d[out] = held_q[out] + {10'd0, add[out]} - {10'd0, remove[out]};
      for (int k = 0; k < 3; k++) begin
        held_low[out][k] = held_q[out] < COUNT_W'(RESERVED_ROWS - 1 + k);
      end
    end
    for (int k = 0; k < 3; k++) begin
      shared_low[k] = shared_q < COUNT_W'(SHARED_ROWS - 1 + k);
    end

    grow = |(add & over & ~remove);
    shrink = |(remove & above & ~add);
    shared_d = shared_q;
    shared_ok = shared_low[1];
    if (grow && !shrink) begin
      shared_d = shared_q + 11'd1;
      shared_ok = shared_low[0];
    end else if (shrink && !grow) begin
      shared_d = shared_q - 11'd1;
      shared_ok = shared_low[2];
    end

    for (int out = 0; out < PORTS; out++) begin
      held_ok[out] = held_low[out][1];
      if (add[out] && !remove[out]) begin
        held_ok[out] = held_low[out][0];
      end else if (remove[out] && !add[out]) begin
        held_ok[out] = held_low[out][2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_q <= '0;
      shared_q <= '0;
      buffer_used <= '0;
    end else begin
      held_q <= held_d;
      shared_q <= shared_d;
      buffer_used <= buffer_used + {10'd0, write_valid} - {10'd0, free_valid};
    end
  end

  // ADMISSION
  // Registered from the next counts, so the flags are exact in every cycle and off the arbiter's path.
  always_ff @(posedge clk) begin
    for (int out = 0; out < PORTS; out++) begin
      if (!rst_n || clear) begin
        allowed[out] <= 1'b1;
      end else begin
        allowed[out] <= held_ok[out] || shared_ok;
      end
    end
  end

endmodule
