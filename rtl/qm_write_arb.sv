// Round-robin choice of the staged cell to write, and the bank and row it goes to.
module qm_write_arb
  import qm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            stop,            // no writes or drops
  input  logic                            clear,           // free lists back to full

  // STAGED CELLS
  input  logic [PORTS-1:0]                cell_valid,
  input  logic [PORTS-1:0][SLOT_W-1:0]    cell_slot,
  input  logic [PORTS-1:0][QUEUE_W-1:0]   cell_queue,
  input  logic [PORTS-1:0]                cell_failed,
  output logic [PORTS-1:0]                cell_taken,

  input  logic [PORTS-1:0]                cell_allowed,
  input  logic [PORTS-1:0]                reserve_full,    // by output: a write takes a shared row

  // FREE LISTS
  input  logic [BANKS-1:0]                nonempty,
  input  logic [BANKS-1:0][ROW_W-1:0]     head_row,
  output logic [BANKS-1:0]                pop,
  input  logic [BANKS-1:0]                push,

  // READ OF THIS CYCLE
  input  logic                            read_valid,
  input  logic [BANK_W-1:0]               read_bank,

  // WRITE COMMAND
  output logic                            wr_en,
  output logic [PORT_W-1:0]               wr_port,
  output logic [SLOT_W-1:0]               wr_slot,
  output logic [BANK_W-1:0]               wr_bank,
  output logic [ROW_W-1:0]                wr_row,
  output logic [QUEUE_W-1:0]              wr_queue,
  output logic                            drop
);

  logic [PORTS-1:0][PORT_W-1:0]   port_start_q;    // by output: first port in round-robin order
  logic [PORT_W-1:0]              output_start_q;  // first output in round-robin order
  logic [PORT_W-1:0]              shared_start_q;  // first output for a shared row
  logic [PORTS-1:0]               waited_q;        // asked in the last cycle and not written
  logic [BANK_W-1:0]              bank_turn_q;     // first bank on equal counts

  logic [BANKS-1:0][BANKS-1:0]    prefer_q;        // bank a beats bank b, by free rows and then by turn

  logic [BANKS-1:0]               bank_open;
  logic [BANKS:0][BANKS-1:0][BANKS-1:0] prefer_next; // by the bank popped in this cycle, or none
  logic [BANKS-1:0][BANKS-1:0]    prefer_d;
  logic [BANKS-1:0]               bank_pick;
  logic                           any_bank;
  logic [PORTS-1:0]               failed;
  logic [PORTS-1:0]               write_request;
  logic [PORTS-1:0]               drop_request;
  logic                           write_open;
  logic [PORTS-1:0][PORTS-1:0]    asks_for;        // by output, the ports that ask for it
  logic [PORTS-1:0]               output_asks;
  logic [PORTS-1:0][PORTS-1:0]    port_first;      // by output, the port its round robin takes
  logic [PORTS-1:0]               output_first;
  logic [PORTS-1:0]               order_first;     // first output asking or waiting
  logic                           order_held;
  logic [PORT_W-1:0]              order_index;
  logic [PORTS-1:0]               output_written;
  logic [PORTS-1:0]               shared_first;
  logic                           shared_turn;
  logic [PORTS-1:0]               output_taken;
  logic [PORT_W-1:0]              output_index;
  logic [PORTS-1:0]               write_taken;
  logic [PORTS-1:0]               drop_taken;
  logic [PORT_W-1:0]              port;

  // BANKS OPEN TO A WRITE
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = nonempty[bank] && !(read_valid && read_bank == BANK_W'(bank));
    end
    any_bank = |bank_open;
  end

  // FULLEST OPEN BANK
  always_comb begin
    for (int a = 0; a < BANKS; a++) begin
      bank_pick[a] = bank_open[a];
      for (int b = 0; b < BANKS; b++) begin
        if (b != a && bank_open[b] && !prefer_q[a][b]) begin
          bank_pick[a] = 1'b0;
        end
      end
    end
    wr_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_pick[bank]) begin
        wr_bank = BANK_W'(bank);
      end
    end
  end

  // BANK ORDER OF THE NEXT CYCLE
  // The difference of the free counts of each pair of banks is kept in a register, and the
  // ranking is worked out one cycle ahead for each bank this cycle's write may pop, so the write
  // only selects a ranking. A pop and a returned row move a difference by at most two.
  localparam int PAIRS = BANKS * (BANKS - 1) / 2;

  logic [PAIRS-1:0][9:0]          difference_q;   // free rows of a minus those of b, for a < b
  logic [BANKS:0][PAIRS-1:0][9:0] difference_next;
  logic [PAIRS-1:0][9:0]          difference_d;
  logic [4:0][9:0]                moved;          // difference moved by -2 to 2
  logic [4:0]                     above;          // difference above -2 to 2
  logic [4:0]                     equal;          // difference equal to -2 to 2
  logic signed [3:0]              offset;
  logic signed [3:0]              offset_popped;
  logic [BANK_W-1:0]              turn_next;
  logic [BANK_W-1:0]              turn_a;
  logic [BANK_W-1:0]              turn_b;

  always_comb begin
    prefer_next = '0;
    difference_next = '0;
    for (int a = 0; a < BANKS; a++) begin
      for (int b = a + 1; b < BANKS; b++) begin
        int pair;
        pair = a * (2 * BANKS - a - 1) / 2 + b - a - 1;
        for (int k = 0; k < 5; k++) begin
          moved[k] = difference_q[pair] + 10'(k - 2);
          above[k] = $signed(difference_q[pair]) > $signed(10'(k - 2));
          equal[k] = difference_q[pair] == 10'(k - 2);
        end
        offset = 4'(push[a]) - 4'(push[b]);
        for (int popped = 0; popped <= BANKS; popped++) begin
          offset_popped = offset;
          if (popped == a) begin
            offset_popped = offset_popped - 4'sd1;
          end
          if (popped == b) begin
            offset_popped = offset_popped + 4'sd1;
          end
          turn_next = (popped == BANKS) ? bank_turn_q : BANK_W'(popped + 1);
          turn_a = BANK_W'(a) - turn_next;
          turn_b = BANK_W'(b) - turn_next;
          prefer_next[popped][a][b] = above[2 - offset_popped] || (equal[2 - offset_popped] && turn_a < turn_b);
          prefer_next[popped][b][a] = !prefer_next[popped][a][b];
          difference_next[popped][pair] = moved[2 + offset_popped];
        end
      end
    end

    prefer_d = pop == '0 ? prefer_next[BANKS] : '0;
    difference_d = pop == '0 ? difference_next[BANKS] : '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      prefer_d = prefer_d | (pop[bank] ? prefer_next[bank] : '0);
      difference_d = difference_d | (pop[bank] ? difference_next[bank] : '0);
    end
  end

  // REQUESTS
  // A cell of a failed queue needs no row and leaves staging as a drop.
  always_comb begin
    write_open = !stop && any_bank;
    for (int p = 0; p < PORTS; p++) begin
      failed[p] = cell_failed[p];
      write_request[p] = cell_valid[p] && !failed[p] && cell_allowed[p];
      drop_request[p] = cell_valid[p] && !stop && failed[p];
    end
  end

  // ROUND ROBIN OF WRITES
  // Ports ask only while their output may take a row, so a start that any write moved could pass
  // a waiting port at writes for which it could not ask. Each output has a start over its own
  // ports, moved only at that output's writes. The outputs asking are taken from a start over
  // outputs that moves at every write. An output that asked and was not written cannot ask in
  // the next cycle if the admission flags assumed its write, so the start over outputs stops at
  // it in that cycle instead of passing it. When the output given holds all its reserved rows, the
  // shared row goes to the next output of those that hold all theirs, from a start that moves only
  // at writes of shared rows, at which all of them ask.
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request,
                                                   input logic [PORT_W-1:0] start);
    logic [PORTS-1:0] first_upper;
    logic [PORTS-1:0] first_any;
    first_upper = '0;
    first_any = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (request[i] && PORT_W'(i) >= start) begin
        first_upper = PORTS'(1) << i;
      end
      if (request[i]) begin
        first_any = PORTS'(1) << i;
      end
    end
    return (first_upper != '0) ? first_upper : first_any;
  endfunction

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        asks_for[o][p] = write_request[p] && cell_queue[p][QUEUE_W-1 -: PORT_W] == PORT_W'(o);
      end
      output_asks[o] = |asks_for[o];
      port_first[o] = round_robin(asks_for[o], port_start_q[o]);
    end
    output_first = round_robin(output_asks, output_start_q);
    order_first = round_robin(output_asks | waited_q, output_start_q);
    order_held = |(order_first & ~output_asks);
    shared_first = round_robin(output_asks & reserve_full, shared_start_q);
    shared_turn = |(output_first & reserve_full);
    output_taken = shared_turn ? shared_first : output_first;
    output_written = output_taken & {PORTS{write_open}};
    write_taken = '0;
    output_index = '0;
    order_index = '0;
    for (int o = 0; o < PORTS; o++) begin
      write_taken = write_taken | ({PORTS{output_written[o]}} & port_first[o]);
      output_index = output_index | ({PORT_W{output_taken[o]}} & PORT_W'(o));
      order_index = order_index | ({PORT_W{order_first[o]}} & PORT_W'(o));
    end
  end

  // DROPS
  // Drops take their own lane, lowest port first, so the write enable never waits for the
  // round robin. Only a failed queue makes them, and each leaves in one cycle.
  always_comb begin
    drop_taken = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (drop_request[p]) begin
        drop_taken = PORTS'(1) << p;
      end
    end
  end

  assign cell_taken = write_taken | drop_taken;

  // COMMAND
  always_comb begin
    port = '0;
    wr_slot = '0;
    wr_queue = '0;
    for (int p = 0; p < PORTS; p++) begin
      port = port | ({PORT_W{write_taken[p]}} & PORT_W'(p));
      wr_slot = wr_slot | ({SLOT_W{write_taken[p]}} & cell_slot[p]);
      wr_queue = wr_queue | ({QUEUE_W{write_taken[p]}} & cell_queue[p]);
    end
  end

  assign wr_en = write_open && |write_request;
  assign drop = |drop_request;
  assign wr_port = port;
  assign wr_row = head_row[wr_bank];
  assign pop = bank_pick & {BANKS{wr_en}};

  // BANK ORDER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      difference_q <= '0;
    end else begin
      difference_q <= difference_d;
    end
  end

  // A cleared free list is full, so its ranking goes by turn alone.
  always_ff @(posedge clk) begin
    for (int a = 0; a < BANKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!rst_n) begin
          prefer_q[a][b] <= a < b;
        end else if (clear) begin
          prefer_q[a][b] <= a != b && BANK_W'(a) - bank_turn_q < BANK_W'(b) - bank_turn_q;
        end else begin
          prefer_q[a][b] <= prefer_d[a][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_start_q <= '0;
      output_start_q <= '0;
      shared_start_q <= '0;
      waited_q <= '0;
      bank_turn_q <= '0;
    end else begin
      waited_q <= output_asks & ~output_written;
      if (wr_en) begin
        port_start_q[output_index] <= port + 3'd1;
        output_start_q <= order_held ? order_index : order_index + 3'd1;
      end
      if (wr_en && shared_turn) begin
        shared_start_q <= output_index + 3'd1;
      end
      if (wr_en) begin
        bank_turn_q <= wr_bank + 2'd1;
      end
    end
  end

endmodule
