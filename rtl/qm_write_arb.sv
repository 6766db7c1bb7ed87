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

  logic [PORT_W-1:0]              next_port_q;     // round-robin start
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
  logic [PORTS-1:0]               upper;
  logic [PORTS-1:0]               first_upper;
  logic [PORTS-1:0]               first_any;
  logic [PORTS-1:0]               write_taken;
  logic                           contested;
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
    for (int p = 0; p < PORTS; p++) begin
      failed[p] = cell_failed[p];
      write_request[p] = cell_valid[p] && !stop && !failed[p] && cell_allowed[p] && any_bank;
      drop_request[p] = cell_valid[p] && !stop && failed[p];
    end
  end

  // ROUND ROBIN OF WRITES
  // Ports from next_port_q upwards go first, then the rest from port 0. The start moves past the
  // port taken only when another port asked in the same cycle. A port that asks and loses then
  // comes nearer the start at each write, so it is taken at its eighth request at the latest, even
  // when it asks only in the cycles in which its output frees a row.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      upper[p] = PORT_W'(p) >= next_port_q;
    end
    first_upper = '0;
    first_any = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (write_request[p] && upper[p]) begin
        first_upper = PORTS'(1) << p;
      end
      if (write_request[p]) begin
        first_any = PORTS'(1) << p;
      end
    end
    write_taken = (|(write_request & upper)) ? first_upper : first_any;
    contested = |(write_request & ~write_taken);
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

  assign wr_en = |write_request;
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
      next_port_q <= '0;
      bank_turn_q <= '0;
    end else begin
      if (wr_en && contested) begin
        next_port_q <= port + 3'd1;
      end
      if (wr_en) begin
        bank_turn_q <= wr_bank + 2'd1;
      end
    end
  end

endmodule
