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
  // Both a write and a free of one output can land in one cycle, so the pool follows the net change.
  logic [PORTS-1:0]              add;
  logic [PORTS-1:0]              remove;

  always_comb begin
    shared_d = shared_q;
    for (int out = 0; out < PORTS; out++) begin
      add[out] = write_valid && write_output == PORT_W'(out);
      remove[out] = free_valid && free_output == PORT_W'(out);
      held_d[out] = held_q[out] + {10'd0, add[out]} - {10'd0, remove[out]};
      if (add[out] && !remove[out] && held_q[out] >= COUNT_W'(RESERVED_ROWS)) begin
        shared_d = shared_d + 11'd1;
      end
      if (remove[out] && !add[out] && held_q[out] > COUNT_W'(RESERVED_ROWS)) begin
        shared_d = shared_d - 11'd1;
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
        allowed[out] <= held_d[out] < COUNT_W'(RESERVED_ROWS) || shared_d < COUNT_W'(SHARED_ROWS);
      end
    end
  end

endmodule
