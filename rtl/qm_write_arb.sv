// Round-robin choice of the staged cell to write, and the bank and row it goes to.
module qm_write_arb
  import qm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            stop,            // no writes or drops

  // STAGED CELLS
  input  logic [PORTS-1:0]                cell_valid,
  input  logic [PORTS-1:0][SLOT_W-1:0]    cell_slot,
  input  logic [PORTS-1:0][QUEUE_W-1:0]   cell_queue,
  input  logic [PORTS-1:0]                cell_failed,
  output logic [PORTS-1:0]                cell_taken,

  input  logic [PORTS-1:0]                allowed,

  // FREE LISTS
  input  logic [BANKS-1:0][8:0]           free_count,
  input  logic [BANKS-1:0][ROW_W-1:0]     head_row,
  output logic [BANKS-1:0]                pop,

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

  logic [BANKS-1:0]               bank_open;
  logic [BANKS-1:0][BANK_W-1:0]   turn;
  logic [BANKS-1:0][BANKS-1:0]    prefer;
  logic [BANKS-1:0]               bank_pick;
  logic                           any_bank;
  logic [PORTS-1:0]               failed;
  logic [PORTS-1:0]               write_request;
  logic [PORTS-1:0]               drop_request;
  logic [PORTS-1:0]               upper;
  logic [PORTS-1:0]               first_upper;
  logic [PORTS-1:0]               first_any;
  logic [PORTS-1:0]               write_taken;
  logic [PORTS-1:0]               drop_taken;
  logic [PORT_W-1:0]              port;

  // BANKS OPEN TO A WRITE
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = free_count[bank] != '0 && !(read_valid && read_bank == BANK_W'(bank));
    end
    any_bank = |bank_open;
  end

  // FULLEST OPEN BANK
  // prefer[a][b] is set when bank a beats bank b, by free rows and then by turn.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      turn[bank] = BANK_W'(bank) - bank_turn_q;
    end
    for (int a = 0; a < BANKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        prefer[a][b] = free_count[a] > free_count[b] || (free_count[a] == free_count[b] && turn[a] < turn[b]);
      end
    end
    for (int a = 0; a < BANKS; a++) begin
      bank_pick[a] = bank_open[a];
      for (int b = 0; b < BANKS; b++) begin
        if (b != a && bank_open[b] && !prefer[a][b]) begin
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

  // REQUESTS
  // A cell of a failed queue needs no row and leaves staging as a drop.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      failed[p] = cell_failed[p];
      write_request[p] = cell_valid[p] && !stop && !failed[p] && allowed[cell_queue[p][4:2]] && any_bank;
      drop_request[p] = cell_valid[p] && !stop && failed[p];
    end
  end

  // ROUND ROBIN OF WRITES
  // Ports from next_port_q upwards go first, then the rest from port 0.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_port_q <= '0;
      bank_turn_q <= '0;
    end else begin
      if (wr_en) begin
        next_port_q <= port + 3'd1;
      end
      if (wr_en) begin
        bank_turn_q <= wr_bank + 2'd1;
      end
    end
  end

endmodule
