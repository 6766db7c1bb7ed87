// Half of the 1.0667 ns main clock period is 533.35 ps, so the bench resolves 10 fs.
`timescale 1ns / 10fs

module qm_directed_tb;
  import qm_pkg::*;

  // EXPECTED VALUES
  localparam logic [31:0] REVISION_ID = 32'h4B51_4D05;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0002;
  localparam int DROP_SEEN = 9;                      // STATUS bit
  localparam int DATA_BANKS = SLICES * BANKS;
  localparam int EARLY_END_CYCLES = 64;              // first mismatching read to DONE, FAIL and not BUSY
  localparam int DONE_MARGIN = 64;                   // a full test's end to DONE

  // TEST SELECTION
  string  test_name = "drop";
  longint watchdog_cycles = 60000;

  // CLOCKS
  real  clk_period = 1.0667;
  real  reg_clk_period = 8.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #(reg_clk_period / 2.0) reg_clk = ~reg_clk;
  end

  // DUT
  logic                         rst_n = 1'b0;
  logic                         reg_rst_n = 1'b0;
  logic [PORTS-1:0][63:0]       rx_data = '0;
  logic [PORTS-1:0]             rx_valid = '0;
  logic [PORTS-1:0]             rx_first = '0;
  logic [PORTS-1:0][PORT_W-1:0] rx_dest = '0;
  logic [PORTS-1:0][1:0]        rx_class = '0;
  logic [PORTS-1:0]             rx_ready;
  logic [PORTS-1:0][63:0]       tx_data;
  logic [PORTS-1:0]             tx_valid;
  logic [PORTS-1:0]             tx_first;
  logic [PORTS-1:0][1:0]        tx_class;
  logic [PORTS-1:0]             tx_credit = '0;
  logic                         reg_req = 1'b0;
  logic                         reg_write = 1'b0;
  logic [15:0]                  reg_addr = '0;
  logic [31:0]                  reg_wdata = '0;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;
  logic                         scan_en = 1'b0;
  logic [SCAN_PORTS-1:0]        scan_in = '0;
  logic [SCAN_PORTS-1:0]        scan_out;

  qm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .rx_dest   (rx_dest),
    .rx_class  (rx_class),
    .rx_ready  (rx_ready),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .tx_class  (tx_class),
    .tx_credit (tx_credit),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CYCLES AND ERRORS
  // Monitors run on the falling edge, where cycle is the number of rising edges so far.
  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic longint cycles_since(input realtime from);
    return longint'(($realtime - from) / clk_period);
  endfunction

  // REGISTER PORT
  realtime request_time = 0.0;                       // last request raised
  longint  request_cycle = 0;
  realtime ack_time = 0.0;                           // its acknowledge seen

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int edges;
    @(posedge reg_clk);
    #(reg_clk_period / 4.0);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    request_cycle = cycle;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (!reg_ack && edges < 200);
    ack_time = $realtime;
    check(reg_ack, $sformatf("register port: access to %h not acknowledged", address));
    read_data = reg_rdata;
    #(reg_clk_period / 4.0);
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack && edges < 200);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int max_cycles, input string what);
    logic [31:0] data;
    realtime started;
    started = $realtime;
    do register_read(REG_STATUS, data);
    while (data[bit_index] != value && cycles_since(started) < max_cycles);
    check(data[bit_index] == value, $sformatf("%s: STATUS bit %0d not %0d after %0d cycles (%h)",
                                              what, bit_index, value, max_cycles, data));
  endtask

  // counter and flag together
  task automatic expect_drops(input logic [31:0] count, input string what);
    logic [31:0] data;
    register_read(REG_DROP_COUNT, data);
    check(data == count, $sformatf("DROP_COUNT %s: reads %0d, expected %0d", what, data, count));
    register_read(REG_STATUS, data);
    check(data[DROP_SEEN] == (count != 0) && data[31:10] == '0,
          $sformatf("DROP_SEEN %s: STATUS reads %h with DROP_COUNT %0d", what, data, count));
  endtask

  // RESETS
  task automatic main_reset();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    tx_credit = '0;
    repeat (8) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    wait_cycles(50);
  endtask

  task automatic register_port_reset();
    @(posedge reg_clk);
    #(reg_clk_period / 4.0);
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    #(reg_clk_period / 4.0);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
  endtask

  // CELL SENDERS
  // Each port sends cells_left cells to one queue. Beats change a quarter period after the
  // edge, because flip-flops behind a clock gate see the edge a delta later in a zero-delay run.
  int          cells_left [PORTS];
  int          cell_dest [PORTS];
  int          cell_class [PORTS];
  int          beat [PORTS];
  int unsigned cell_tag [PORTS];
  int unsigned next_tag = 0;
  int          cell_phase [PORTS];                   // edge modulo BEATS of each first beat, -1 for any
  int          cells_in [PORTS];                     // accepted, by input
  int          cells_out [QUEUES];

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rx_valid[p] && rx_ready[p]) begin
        if (beat[p] == BEATS - 1) begin
          beat[p] = 0;
          cells_left[p]--;
          cells_in[p]++;
          next_tag++;
          cell_tag[p] = next_tag;
        end else begin
          beat[p]++;
        end
      end
    end
    #(clk_period / 4.0);
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = cells_left[p] > 0 && (beat[p] != 0 || cell_phase[p] < 0 || (cycle + 1) % BEATS == cell_phase[p]);
      rx_first[p] = rx_valid[p] && beat[p] == 0;
      rx_data[p] = {32'(cell_tag[p]), 29'd0, 3'(beat[p])};
      rx_dest[p] = 3'(cell_dest[p]);
      rx_class[p] = 2'(cell_class[p]);
    end
  end

  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (rst_n && tx_valid[o] && tx_first[o]) cells_out[4 * o + int'(tx_class[o])]++;
    end
  end

  function automatic void send_cells(input int port, input int dest, input int class_index, input int count);
    cell_dest[port] = dest;
    cell_class[port] = class_index;
    cells_left[port] = count;
    cell_phase[port] = -1;
  endfunction

  // first beats only at edges equal to phase modulo BEATS
  function automatic void send_paced(input int port, input int dest, input int class_index, input int count,
                                     input int phase);
    send_cells(port, dest, class_index, count);
    cell_phase[port] = phase % BEATS;
  endfunction

  function automatic bit senders_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (cells_left[p] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_senders(input int max_cycles, input string what);
    realtime started;
    started = $realtime;
    while (senders_busy() && cycles_since(started) < max_cycles) @(posedge clk);
    check(!senders_busy(), $sformatf("%s: cells still waiting at the ingress ports after %0d cycles", what, max_cycles));
  endtask

  task automatic give_credits(input int output_index, input int count);
    repeat (count) begin
      @(posedge clk);
      #(clk_period / 4.0);
      tx_credit[output_index] = 1'b1;
    end
    @(posedge clk);
    #(clk_period / 4.0);
    tx_credit[output_index] = 1'b0;
  endtask

  // LINK FAULTS
  task automatic arm_link_fault(input int kind, input int victim, input logic [9:0] mask);
    qm_fault_pkg::clear_counters();
    qm_fault_pkg::link_kind = kind;
    qm_fault_pkg::link_victim = victim;
    qm_fault_pkg::link_source = 0;
    qm_fault_pkg::link_xor = mask;
  endtask

  task automatic disarm_link_fault();
    qm_fault_pkg::link_kind = 0;
    qm_fault_pkg::link_victim = 0;
  endtask

  // prev fault once the second next entry is written
  logic prev_fault_pending = 1'b0;

  always @(posedge clk) begin
    if (prev_fault_pending && qm_fault_pkg::next_writes >= 2) begin
      qm_fault_pkg::link_kind = 2;
      qm_fault_pkg::link_victim = 5;
      prev_fault_pending = 1'b0;
    end
  end

  // A queue fails on two link faults, its second next entry and its fifth prev entry. The fault
  // stays armed until the queue has failed, because a dequeue that follows the bad next entry can
  // read a buffer row never written, which the bank models accept only while a fault is armed.
  task automatic fail_queue(input int port, input int dest, input int class_index);
    logic [31:0] data;
    realtime started;
    int q;
    q = 4 * dest + class_index;

    // eight cells, no credit
    arm_link_fault(1, 2, 10'h0B3);
    prev_fault_pending = 1'b1;
    send_cells(port, dest, class_index, 8);
    wait_senders(800, "queue failure set-up");
    wait_cycles(30);
    check(!prev_fault_pending && qm_fault_pkg::next_writes == 7 && qm_fault_pkg::prev_writes == 7,
          $sformatf("queue failure set-up: eight cells wrote %0d next and %0d prev entries",
                    qm_fault_pkg::next_writes, qm_fault_pkg::prev_writes));

    // dequeue until the queue fails
    give_credits(dest, 16);
    started = $realtime;
    do register_read(REG_QUEUE_FAILED, data);
    while (!data[q] && cycles_since(started) < 3000);
    check(data == 32'd1 << q, $sformatf("queue failure set-up: QUEUE_FAILED reads %h, expected queue %0d", data, q));
    disarm_link_fault();
  endtask

  task automatic drop_cell(input int port, input int dest, input int class_index, input logic [31:0] drops);
    send_cells(port, dest, class_index, 1);
    wait_senders(100, "cell to a failed queue");
    wait_cycles(200);
    expect_drops(drops, $sformatf("after cell %0d to the failed queue", drops));
  endtask

  // one link repaired, no drop
  task automatic repair_link(input int port, input int dest, input int class_index);
    int q;
    q = 4 * dest + class_index;
    arm_link_fault(2, 1, 10'h15A);
    send_cells(port, dest, class_index, 4);
    wait_senders(200, "repair set-up");
    wait_cycles(30);
    give_credits(dest, 8);
    wait_cycles(400);
    disarm_link_fault();
    check(cells_out[q] == 4, $sformatf("repair set-up: queue %0d sent %0d of its 4 cells", q, cells_out[q]));
    expect_register(REG_REPAIR_COUNT, 32'd1, 32'hFFFF_FFFF, "REPAIR_COUNT after a repaired link");
    expect_register(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, "QUEUE_FAILED after a repaired link");
  endtask

  // A reinitialization waits for a repair walk in flight. With a prev fault in the second cell of
  // a long queue, the first dequeue starts a walk over the whole queue, and the reinitialization
  // written just after it stays busy for hundreds of cycles, so that STATUS can be read in between.
  task automatic queue_for_repair(input int dest, input int cells_per_port);
    arm_link_fault(2, 1, 10'h0B3);
    for (int p = 4; p < PORTS; p++) send_cells(p, dest, 0, cells_per_port);
    wait_senders(8 * BEATS * cells_per_port, "long queue");
    wait_cycles(30);
  endtask

  task automatic reinitialize(input logic drop_seen_before, input string what, output int busy_reads);
    logic [31:0] data;
    realtime started;
    register_write(REG_COMMAND, 32'd1);
    started = $realtime;
    busy_reads = 0;
    forever begin
      register_read(REG_STATUS, data);
      if (!data[ST_REINIT_BUSY] || cycles_since(started) > 4000) break;
      busy_reads++;
      check(data[DROP_SEEN] == drop_seen_before,
            $sformatf("DROP_SEEN %s: STATUS reads %h while the reinitialization is busy, bit 9 expected %0d",
                      what, data, drop_seen_before));
    end
    check(!data[ST_REINIT_BUSY], $sformatf("%s: reinitialization not complete after 4000 cycles", what));
    disarm_link_fault();
  endtask

  task automatic enable_traffic();
    register_write(REG_CONTROL, 32'd1);
    expect_register(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "traffic enable after reinitialization");
  endtask

  task automatic disable_traffic();
    register_write(REG_CONTROL, 32'd0);
    wait_status(ST_IDLE, 1'b1, 4000, "idle before BIST");
  endtask

  // MARCH C- REFERENCE
  // accesses of a whole test, both backgrounds
  function automatic int test_cycles(input int rows);
    return 20 * rows;
  endfunction

  function automatic int macro_rows(input int macro);
    if (macro < DATA_BANKS) return ROWS;
    if (macro < BIST_FREE_0) return 128;
    return 64;
  endfunction

  // read of row in element 1 to 5 of the solid background, counted from the test's first access
  function automatic int read_index(input int element, input int row);
    case (element)
      1: return ROWS + 2 * row;
      2: return 3 * ROWS + 2 * row;
      3: return 5 * ROWS + 2 * (ROWS - 1 - row);
      4: return 7 * ROWS + 2 * (ROWS - 1 - row);
      default: return 9 * ROWS + row;
    endcase
  endfunction

  // expected bit, checkerboard in the second background
  function automatic logic read_value(input int background, input int element, input int row, input int bit_index);
    return 1'(element % 2 == 0) ^ (1'(background) & (1'(bit_index) ^ 1'(row)));
  endfunction

  // first read from access from on that sees the stuck bit, -1 for none
  function automatic int first_mismatch(input int row, input int bit_index, input logic value, input int from);
    int index;
    for (int background = 0; background < 2; background++) begin
      for (int element = 1; element <= 5; element++) begin
        index = 10 * ROWS * background + read_index(element, row);
        if (index >= from && read_value(background, element, row, bit_index) != value) return index;
      end
    end
    return -1;
  endfunction

  function automatic string element_name(input int index);
    int offset;
    offset = index % (10 * ROWS);
    return $sformatf("element %0d of the %s background", (offset < ROWS) ? 0 : (offset < 9 * ROWS) ? 1 + (offset - ROWS) / (2 * ROWS) : 5,
                     (index < 10 * ROWS) ? "solid" : "checkerboard");
  endfunction

  // BANK ACCESS MONITOR
  // The fault package keeps the time, strobe and row of each data bank's last access. A test
  // accesses its bank at most once an edge, so a new time at a falling edge is one more access.
  realtime seen_time [DATA_BANKS];
  int      accesses [DATA_BANKS];                    // since the monitor was cleared
  longint  first_cycle [DATA_BANKS];
  longint  last_cycle [DATA_BANKS];
  int      plant_index [DATA_BANKS];                 // access from which the late fault acts, -1 none
  int      plant_row [DATA_BANKS];
  int      plant_bit [DATA_BANKS];
  logic    plant_value [DATA_BANKS];
  int      target_index [DATA_BANKS];                // the first mismatching read, -1 none
  int      target_row [DATA_BANKS];
  longint  mismatch_cycle [DATA_BANKS];
  logic    target_missed [DATA_BANKS];
  int      late_accesses [DATA_BANKS];

  function automatic void clear_monitor(input int bank);
    seen_time[bank] = qm_fault_pkg::pins_time[bank];
    accesses[bank] = 0;
    first_cycle[bank] = -1;
    last_cycle[bank] = -1;
    plant_index[bank] = -1;
    target_index[bank] = -1;
    target_row[bank] = 0;
    mismatch_cycle[bank] = -1;
    target_missed[bank] = 1'b0;
    late_accesses[bank] = 0;
  endfunction

  always @(negedge clk) begin
    for (int b = 0; b < DATA_BANKS; b++) begin
      if (qm_fault_pkg::pins_time[b] != seen_time[b]) begin
        seen_time[b] = qm_fault_pkg::pins_time[b];
        if (accesses[b] == 0) first_cycle[b] = cycle;
        last_cycle[b] = cycle;
        if (accesses[b] == target_index[b]) begin
          mismatch_cycle[b] = cycle;
          target_missed[b] = qm_fault_pkg::pins_we[b] || qm_fault_pkg::pins_row[b] != target_row[b];
        end
        if (mismatch_cycle[b] >= 0 && cycle > mismatch_cycle[b] + EARLY_END_CYCLES) late_accesses[b]++;
        accesses[b]++;
        if (accesses[b] == plant_index[b]) begin
          qm_fault_pkg::add_stuck(b, plant_row[b], plant_bit[b], plant_value[b]);
        end
      end
    end
  end

  // BIST
  function automatic logic [15:0] bist_address(input int macro);
    return REG_BIST_BASE + 16'(4 * macro);
  endfunction

  function automatic logic [31:0] bist_word(input logic failed, input int row, input logic busy);
    return {16'd0, 8'(failed ? row : 0), 5'd0, failed, !busy, busy};
  endfunction

  task automatic start_bist(input int macro);
    logic [31:0] data;
    register_write(bist_address(macro), 32'd1);
    register_read(bist_address(macro), data);
    check(data == 32'd1, $sformatf("BIST %0d: reads %h just after its start, expected BUSY alone", macro, data));
  endtask

  task automatic expect_starts_accepted(input string what);
    expect_register(REG_STATUS, 32'd0, 32'd1 << ST_BIST_REFUSED, what);
  endtask

  // EARLY END OF A BANK TEST
  // stuck bit from access plant on, second fault from the start
  typedef struct {
    int   row;
    int   bit_index;
    logic value;
    int   plant;
  } stuck_t;

  task automatic bank_case(input int bank, output stuck_t fault, output stuck_t second_fault);
    second_fault = '{-1, 0, 1'b0, 0};
    case (bank)
      0: fault = '{0, 0, 1'b1, 0};
      1: begin
        fault = '{2, 45, 1'b1, 0};
        second_fault = '{3, 62, 1'b1, 0};            // read two cycles after the first
      end
      2: fault = '{255, 127, 1'b1, 0};
      3: begin
        fault = '{7, 64, 1'b1, 0};
        second_fault = '{250, 10, 1'b1, 0};          // read again in the last element
      end
      4: fault = '{128, 17, 1'b0, 0};
      5: fault = '{100, 5, 1'b1, 1100};
      6: fault = '{31, 96, 1'b0, 1400};
      7: fault = '{224, 33, 1'b1, 2400};
      8: fault = '{1, 127, 1'b1, 0};
      9: fault = '{40, 8, 1'b1, 2500};
      10: fault = '{63, 3, 1'b1, 0};
      11: fault = '{129, 0, 1'b1, 3400};
      12: fault = '{200, 2, 1'b1, 4600};
      13: fault = '{60, 33, 1'b0, 0};
      14: begin
        fault = '{3, 100, 1'b1, 0};
        second_fault = '{4, 117, 1'b1, 0};
      end
      default: fault = '{250, 11, 1'b0, 4000};
    endcase
  endtask

  // The result is read from EARLY_END_CYCLES after the mismatching read on, and the bank must not
  // be accessed after that. A read samples the register some cycles after its request, so a
  // result that comes that much later than the bound can pass the read, but not the bank's check.
  task automatic bank_early_end(input int bank);
    stuck_t      fault;
    stuck_t      second_fault;
    int          expected_index;
    int          second_index;
    int          expected_row;
    logic [31:0] data;
    logic [31:0] expected;
    longint      started;
    longint      read_delay;
    // expected first mismatch
    bank_case(bank, fault, second_fault);
    expected_index = first_mismatch(fault.row, fault.bit_index, fault.value, fault.plant);
    expected_row = fault.row;
    if (second_fault.row >= 0) begin
      second_index = first_mismatch(second_fault.row, second_fault.bit_index, second_fault.value, 0);
      if (second_index < expected_index) begin
        expected_index = second_index;
        expected_row = second_fault.row;
      end
    end
    expected = bist_word(1'b1, expected_row, 1'b0);

    // faults
    qm_fault_pkg::clear_faults();
    clear_monitor(bank);
    target_index[bank] = expected_index;
    target_row[bank] = expected_row;
    if (fault.plant == 0) begin
      qm_fault_pkg::add_stuck(bank, fault.row, fault.bit_index, fault.value);
    end else begin
      plant_row[bank] = fault.row;
      plant_bit[bank] = fault.bit_index;
      plant_value[bank] = fault.value;
      plant_index[bank] = fault.plant;
    end
    if (second_fault.row >= 0) qm_fault_pkg::add_stuck(bank, second_fault.row, second_fault.bit_index, second_fault.value);

    // run to the bound
    started = cycle;
    start_bist(bank);
    while (mismatch_cycle[bank] < 0 && cycle < started + test_cycles(ROWS) + 500) @(negedge clk);
    check(mismatch_cycle[bank] >= 0 && !target_missed[bank],
          $sformatf("BIST %0d set-up: access %0d of the test is not a read of row %0d", bank, expected_index, expected_row));
    wait_until_cycle(mismatch_cycle[bank] + EARLY_END_CYCLES);

    // result and bank accesses
    register_read(bist_address(bank), data);
    read_delay = request_cycle - mismatch_cycle[bank];
    check(data == expected, $sformatf("BIST %0d: reads %h %0d cycles after the read of row %0d that first mismatched, expected %h",
                                      bank, data, read_delay, expected_row, expected));
    expect_register(REG_STATUS, 32'd0, 32'd1 << ST_BIST_BUSY, $sformatf("BIST_BUSY after the early end of BIST %0d", bank));
    check(late_accesses[bank] == 0,
          $sformatf("BIST %0d: bank accessed %0d times more than %0d cycles after the first mismatch, last %0d cycles after it",
                    bank, late_accesses[bank], EARLY_END_CYCLES, last_cycle[bank] - mismatch_cycle[bank]));
    $display("BIST %0d: bit %0d of row %0d stuck at %0d from access %0d, first mismatch at access %0d (row %0d, %s), last access %0d cycles after it, %h read %0d cycles after it",
             bank, fault.bit_index, fault.row, fault.value, fault.plant, expected_index, expected_row, element_name(expected_index),
             last_cycle[bank] - mismatch_cycle[bank], data, read_delay);
    expect_register(bist_address(bank), expected, 32'hFFFF_FFFF, $sformatf("BIST %0d some cycles later", bank));
    qm_fault_pkg::clear_faults();
    plant_index[bank] = -1;
  endtask

  // FULL TESTS
  task automatic banks_passing();
    logic [31:0] data;
    longint      last;
    // all 16 banks without a fault
    qm_fault_pkg::clear_faults();
    for (int b = 0; b < DATA_BANKS; b++) clear_monitor(b);
    for (int b = 0; b < DATA_BANKS; b++) start_bist(b);
    expect_starts_accepted("starts of the 16 passing bank tests");
    while ((accesses[DATA_BANKS - 1] == 0 || cycle < last_cycle[DATA_BANKS - 1] + 20) &&
           cycle < first_cycle[0] + test_cycles(ROWS) + 4000) @(negedge clk);

    // accesses and results
    last = 0;
    for (int b = 0; b < DATA_BANKS; b++) begin
      check(accesses[b] == test_cycles(ROWS) && last_cycle[b] - first_cycle[b] == test_cycles(ROWS) - 1,
            $sformatf("BIST %0d passing: %0d accesses in %0d cycles, expected %0d on consecutive edges", b, accesses[b],
                      last_cycle[b] - first_cycle[b] + 1, test_cycles(ROWS)));
      if (last_cycle[b] > last) last = last_cycle[b];
    end
    wait_until_cycle(last + DONE_MARGIN);
    for (int b = 0; b < DATA_BANKS; b++) begin
      register_read(bist_address(b), data);
      check(data == bist_word(1'b0, 0, 1'b0), $sformatf("BIST %0d passing: reads %h after its last access", b, data));
    end
    $display("BIST 0 to 15 passing: %0d accesses each on consecutive edges, 00000002", test_cycles(ROWS));
  endtask

  // A read acknowledged before a start's request plus a full test must show BUSY, and one raised
  // DONE_MARGIN cycles after the start's acknowledge plus a full test must show DONE. The starts
  // are spaced so that each such read has the register port to itself.
  task automatic top_macros_full(input int first_macro, input int last_macro);
    realtime     write_raised [MACROS];
    realtime     write_acknowledged [MACROS];
    realtime     full_end;
    longint      busy_margin [MACROS];
    int          row;
    logic [31:0] data;
    // spaced starts, each with a stuck bit
    qm_fault_pkg::clear_faults();
    for (int m = first_macro; m <= last_macro; m++) begin
      row = m - first_macro + 2;
      qm_fault_pkg::add_stuck(m, row, (7 * m) % 64, 1'b1);
      register_write(bist_address(m), 32'd1);
      write_raised[m] = request_time;
      write_acknowledged[m] = ack_time;
      wait_cycles(150);
    end
    expect_starts_accepted($sformatf("starts of BIST %0d to %0d", first_macro, last_macro));

    // busy near the full length
    for (int m = first_macro; m <= last_macro; m++) begin
      row = m - first_macro + 2;
      full_end = write_raised[m] + test_cycles(macro_rows(m)) * clk_period;
      while ($realtime < full_end - 150.0 * clk_period) @(negedge clk);
      register_read(bist_address(m), data);
      check(ack_time < full_end, $sformatf("BIST %0d set-up: no read acknowledged before a full test could end", m));
      check(data == bist_word(1'b1, row, 1'b1),
            $sformatf("BIST %0d: reads %h %0d cycles before a full test could end, expected %h", m, data,
                      longint'((full_end - ack_time) / clk_period), bist_word(1'b1, row, 1'b1)));
      busy_margin[m] = longint'((full_end - ack_time) / clk_period);
    end

    // done after it
    for (int m = first_macro; m <= last_macro; m++) begin
      row = m - first_macro + 2;
      full_end = write_acknowledged[m] + (test_cycles(macro_rows(m)) + DONE_MARGIN) * clk_period;
      while ($realtime < full_end) @(negedge clk);
      register_read(bist_address(m), data);
      check(data == bist_word(1'b1, row, 1'b0), $sformatf("BIST %0d: reads %h after a full test, expected %h", m, data,
                                                          bist_word(1'b1, row, 1'b0)));
      $display("BIST %0d: bit %0d of row %0d stuck at 1, BUSY and FAIL %0d cycles before its full length of %0d cycles, then %h", m,
               (7 * m) % 64, row, busy_margin[m], test_cycles(macro_rows(m)), data);
    end
    qm_fault_pkg::clear_faults();
  endtask

  // TRAFFIC AFTER BIST
  task automatic traffic_round(input string what);
    int sent_before [QUEUES];
    int q;
    for (int i = 0; i < QUEUES; i++) sent_before[i] = cells_out[i];
    for (int o = 0; o < PORTS; o++) give_credits(o, 4);
    for (int p = 0; p < PORTS; p++) send_cells(p, (p + 3) % PORTS, p % CLASSES, 4);
    wait_senders(400, what);
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      q = 4 * ((p + 3) % PORTS) + p % CLASSES;
      check(cells_out[q] - sent_before[q] == 4, $sformatf("%s: queue %0d sent %0d of 4 cells", what, q, cells_out[q] - sent_before[q]));
    end
    expect_register(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, what);
  endtask

  // EGRESS MONITOR
  // Each output's cell starts at the edge at which tx_first rises, and its beats must carry the
  // tag it was sent with, class 0 and the beat number, in eight consecutive cycles.
  logic        egress_watch = 1'b0;
  int unsigned expected_tag [PORTS];
  int          starts [PORTS];
  longint      start_edge [PORTS];
  int          beats_out [PORTS];

  function automatic void clear_egress();
    for (int o = 0; o < PORTS; o++) begin
      starts[o] = 0;
      start_edge[o] = -1;
      beats_out[o] = 0;
    end
  endfunction

  function automatic bit egress_busy();
    for (int o = 0; o < PORTS; o++) begin
      if (beats_out[o] > 0 && beats_out[o] < BEATS) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (egress_watch) begin
      for (int o = 0; o < PORTS; o++) begin
        if (tx_valid[o] && tx_first[o]) begin
          check(beats_out[o] == 0 || beats_out[o] == BEATS,
                $sformatf("output %0d: a cell starts after %0d beats of the one before", o, beats_out[o]));
          starts[o]++;
          start_edge[o] = cycle;
          beats_out[o] = 0;
        end
        if (tx_valid[o]) begin
          check(beats_out[o] < BEATS && tx_class[o] == 2'd0 &&
                tx_data[o] == {32'(expected_tag[o]), 29'd0, 3'(beats_out[o])},
                $sformatf("output %0d: beat %0d reads %h class %0d, expected %h class 0", o, beats_out[o], tx_data[o],
                          tx_class[o], {32'(expected_tag[o]), 29'd0, 3'(beats_out[o])}));
          beats_out[o]++;
        end else begin
          check(beats_out[o] == 0 || beats_out[o] == BEATS,
                $sformatf("output %0d: tx_valid low after %0d beats", o, beats_out[o]));
        end
      end
    end
  end

  // one class 0 cell from input 0, which gives every cell its own tag
  task automatic send_one(input int dest);
    expected_tag[dest] = cell_tag[0];
    send_cells(0, dest, 0, 1);
    wait_senders(100, $sformatf("cell for output %0d", dest));
  endtask

  task automatic wait_egress(input int cells, input int max_cycles, input string what);
    longint started;
    int     total;
    started = cycle;
    do begin
      @(negedge clk);
      total = 0;
      for (int o = 0; o < PORTS; o++) total += starts[o];
    end while ((total < cells || egress_busy()) && cycle < started + max_cycles);
    check(total == cells && !egress_busy(), $sformatf("%s: %0d of %0d cells sent after %0d cycles", what, total, cells, max_cycles));
  endtask

  // RECEIVERS
  // These drive tx_credit only while receivers_on is set, so runs that use give_credits keep it.
  localparam int RECEIVE_NONE = 0;
  localparam int RECEIVE_AT_ONCE = 1;                // a credit back at the first beat of each cell
  localparam int RECEIVE_LINE_RATE = 2;              // 5 credits in 48 cycles, one cell in 9.6

  logic receivers_on = 1'b0;
  int   receive_mode [PORTS];
  int   credits_due [PORTS];
  int   line_credits [PORTS];
  int   cells_received [PORTS];
  int   line_phase [PORTS];

  always @(negedge clk) begin
    if (receivers_on) begin
      for (int o = 0; o < PORTS; o++) begin
        line_phase[o] += 5;
        if (tx_valid[o] && tx_first[o]) begin
          cells_received[o]++;
          if (receive_mode[o] == RECEIVE_AT_ONCE) credits_due[o]++;
        end
        if (line_phase[o] >= 48) begin
          line_phase[o] -= 48;
          if (receive_mode[o] == RECEIVE_LINE_RATE) begin
            credits_due[o]++;
            line_credits[o]++;
          end
        end
        tx_credit[o] = credits_due[o] > 0;
        if (credits_due[o] > 0) credits_due[o]--;
      end
    end
  end

  function automatic void start_receivers();
    for (int o = 0; o < PORTS; o++) begin
      receive_mode[o] = RECEIVE_NONE;
      credits_due[o] = 0;
      line_credits[o] = 0;
      cells_received[o] = 0;
      line_phase[o] = 0;
    end
    receivers_on = 1'b1;
  endfunction

  function automatic void set_receiver(input int output_index, input int mode, input int buffers);
    receive_mode[output_index] = mode;
    line_phase[output_index] = 0;
    credits_due[output_index] += buffers;
  endfunction

  task automatic stop_receivers();
    @(negedge clk);
    receivers_on = 1'b0;
    tx_credit = '0;
  endtask

  // RUNS
  task automatic run_drop();
    int busy_reads;

    // first reset
    expect_register(REG_STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after reset");
    expect_drops(0, "after reset");

    // repair and queue failure without a drop
    repair_link(3, 2, 2);
    expect_drops(0, "after a repaired link");
    fail_queue(0, 0, 0);
    expect_register(REG_STATUS, 32'h0000_00C0, 32'h0000_00C0, "STATUS after a queue failure");
    expect_drops(0, "with a failed queue and no drop");
    for (int o = 1; o < 4; o++) begin
      give_credits(o, 4);
      send_cells(o, o, o - 1, 1);
      send_cells(o + 4, o, 3, 1);
    end
    wait_senders(100, "traffic beside a failed queue");
    wait_cycles(100);
    for (int o = 1; o < 4; o++) begin
      check(cells_out[4 * o + o - 1] == 1 && cells_out[4 * o + 3] == 1,
            $sformatf("traffic beside a failed queue: output %0d sent %0d and %0d cells, expected one of each",
                      o, cells_out[4 * o + o - 1], cells_out[4 * o + 3]));
    end
    expect_drops(0, "after traffic to other queues");

    // drops
    drop_cell(0, 0, 0, 32'd1);
    expect_register(REG_STATUS, 32'h0000_02C0, 32'hFFFF_FEC0, "STATUS after a drop");
    drop_cell(0, 0, 0, 32'd2);
    send_cells(2, 2, 1, 1);
    wait_senders(100, "traffic after drops");
    wait_cycles(100);
    expect_drops(2, "after drops and more traffic");
    register_port_reset();
    expect_drops(2, "after a register port reset");

    // held over a refused reinitialization and a repair walk
    queue_for_repair(4, 100);
    expect_drops(2, "with a long queue waiting");
    register_write(REG_COMMAND, 32'd1);
    expect_register(REG_STATUS, 32'h0000_0008, 32'h0000_0009, "refused reinitialization with traffic enabled");
    expect_drops(2, "after a refused reinitialization");
    register_write(REG_CONTROL, 32'd0);
    wait_cycles(50);
    expect_drops(2, "with traffic disabled");

    // cleared by a completed reinitialization
    give_credits(4, 2);
    reinitialize(1'b1, "up to the end of a reinitialization", busy_reads);
    check(busy_reads > 0, "reinitialization set-up: no STATUS read saw REINIT_BUSY");
    $display("reinitialization behind a repair walk: %0d STATUS reads while busy", busy_reads);
    expect_drops(0, "after a reinitialization");
    expect_register(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, "QUEUE_FAILED after a reinitialization");
    enable_traffic();
    expect_drops(0, "after traffic is enabled again");

    // cleared by a main reset
    main_reset();
    expect_register(REG_STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a main reset");
    fail_queue(5, 2, 1);
    drop_cell(5, 2, 1, 32'd1);
    main_reset();
    expect_register(REG_STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a main reset that follows a drop");
    expect_drops(0, "after a main reset");
  endtask

  task automatic run_banks();
    int busy_reads;
    disable_traffic();
    for (int b = 0; b < DATA_BANKS; b++) bank_early_end(b);
    reinitialize(1'b0, "after BIST", busy_reads);
    enable_traffic();
    traffic_round("traffic after the early ends");
  endtask

  task automatic run_full();
    int busy_reads;
    disable_traffic();
    banks_passing();
    top_macros_full(BIST_NEXT_LO, BIST_PREV_HI);
    top_macros_full(BIST_FREE_0, MACROS - 1);
    reinitialize(1'b0, "after BIST", busy_reads);
    enable_traffic();
    traffic_round("traffic after the full tests");
  endtask

  // The first cell moves the round-robin start past output ORDER_FIRST. The eight cells that wait
  // next get their credits at one edge, so the outputs must start in turn from ORDER_FIRST + 1.
  localparam int ORDER_FIRST = 4;

  task automatic run_order();
    int     order [PORTS];
    int     seen [$];
    longint credit_edge;
    string  line;

    // one cell through ORDER_FIRST
    clear_egress();
    egress_watch = 1'b1;
    send_one(ORDER_FIRST);
    wait_cycles(30);
    give_credits(ORDER_FIRST, 1);
    wait_egress(1, 100, "first cell");
    check(starts[ORDER_FIRST] == 1, $sformatf("first cell: output %0d sent %0d cells", ORDER_FIRST, starts[ORDER_FIRST]));

    // one cell waiting for each output
    clear_egress();
    for (int o = 0; o < PORTS; o++) send_one(o);
    wait_cycles(30);
    for (int o = 0; o < PORTS; o++) begin
      expect_register(REG_QUEUE_BASE + 16'(4 * CLASSES * o), 32'd1, 32'h0003_07FF,
                      $sformatf("queue %0d before the credits", CLASSES * o));
      expect_register(REG_CREDIT_BASE + 16'(4 * o), 32'd0, 32'hFFFF_FFFF, $sformatf("output %0d before the credits", o));
    end
    for (int o = 0; o < PORTS; o++) check(starts[o] == 0, $sformatf("output %0d sent a cell without a credit", o));

    // every credit at one edge
    @(posedge clk);
    #(clk_period / 4.0);
    tx_credit = '1;
    credit_edge = cycle + 1;
    @(posedge clk);
    #(clk_period / 4.0);
    tx_credit = '0;
    wait_egress(PORTS, 200, "cells after the credits");
    egress_watch = 1'b0;

    // order of the first beats
    for (int o = 0; o < PORTS; o++) if (starts[o] == 1) seen.push_back(o);
    seen.sort() with (start_edge[item]);
    line = "";
    foreach (seen[i]) line = {line, $sformatf(" %0d@%0d", seen[i], start_edge[seen[i]])};
    $display("order: credits at edge %0d, tx_first (output@edge)%s", credit_edge, line);
    for (int i = 0; i < PORTS; i++) begin
      order[i] = (ORDER_FIRST + 1 + i) % PORTS;
      check(starts[order[i]] == 1, $sformatf("output %0d sent %0d cells after the credits, expected 1", order[i], starts[order[i]]));
      if (i > 0) begin
        check(start_edge[order[i]] > start_edge[order[i - 1]],
              $sformatf("output %0d starts at edge %0d, not after output %0d at edge %0d", order[i], start_edge[order[i]],
                        order[i - 1], start_edge[order[i - 1]]));
      end
    end
    expect_register(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "buffer after the order run");
  endtask

  // SHARED ROWS
  // Two busy inputs send back to back to their own outputs from one edge, and the other six to two
  // hot outputs whose receivers hold back their credits until the buffer is full. The busy outputs
  // lie just below hot output 2, so a turn over the outputs that restarts after every write hands
  // output 2 more than its share of the freed shared rows.
  localparam int BUSY_FIRST = 0;
  localparam int BUSY_SECOND = 1;
  localparam int HOT_FIRST = 2;                      // from inputs 2 to 4
  localparam int HOT_SECOND = 5;                     // from inputs 5 to 7

  // The second hot receiver starts half a cell time after the first. On the same edges both rows
  // come free back to back, and even a turn that restarts after every write then alternates them.
  localparam int HOT_LAG = 5;                        // cycles

  localparam int FULL_USED = 800;                    // BUFFER_USED that counts as full
  localparam int SHARE_WINDOW = 10000;               // cycles of line-rate drain
  localparam int ENDLESS = 1000000;                  // cells, cut short after the window

  // Both hot outputs free rows at the same rate and take the freed shared rows in turn, so each
  // ends within a few rows of where it started (egress slots, dequeues in flight and the skew of
  // two register reads). A bias of one turn in ten moves about 200 rows in the window.
  localparam int SHARE_TOLERANCE = 64;               // rows

  task automatic read_rows(input int output_index, output int rows);
    logic [31:0] data;
    register_read(REG_QUEUE_BASE + 16'(4 * CLASSES * output_index), data);
    rows = int'(data[10:0]);
  endtask

  task automatic run_sharing();
    int          hot [2];
    int          target [PORTS];
    int          rows_before [2];
    int          rows_after [2];
    int          sent [2];
    int          credits [2];
    int          gained [2];
    int          taken [PORTS];
    int          expected [QUEUES];
    int          hot_inputs;
    logic [31:0] used;
    logic        waiting;
    longint      started;
    string       counts;
    hot = '{HOT_FIRST, HOT_SECOND};

    // inputs and receivers
    main_reset();
    hot_inputs = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p == BUSY_FIRST || p == BUSY_SECOND) begin
        target[p] = p;
      end else begin
        target[p] = hot[hot_inputs / 3];
        hot_inputs++;
      end
    end
    start_receivers();
    for (int o = 0; o < PORTS; o++) begin
      if (o != HOT_FIRST && o != HOT_SECOND) set_receiver(o, RECEIVE_AT_ONCE, 16);
    end
    wait_cycles(30);
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) send_cells(p, target[p], 0, ENDLESS);

    // fill
    started = cycle;
    do begin
      wait_cycles(50);
      register_read(REG_BUFFER_USED, used);
      for (int h = 0; h < 2; h++) read_rows(hot[h], rows_before[h]);
      @(negedge clk);
      waiting = 1'b1;
      for (int p = 0; p < PORTS; p++) if (target[p] != p && rx_ready[p]) waiting = 1'b0;
    end while (!(used >= FULL_USED && rows_before[0] >= RESERVED_ROWS && rows_before[1] >= RESERVED_ROWS && waiting) &&
               cycle < started + 6000);
    check(used >= FULL_USED && waiting,
          $sformatf("sharing set-up: BUFFER_USED reads %0d after %0d cycles, hot inputs waiting %0d", used, cycle - started,
                    waiting));
    check(rows_before[0] + rows_before[1] == 2 * RESERVED_ROWS + SHARED_ROWS,
          $sformatf("sharing: full buffer, hot outputs %0d and %0d hold %0d and %0d rows, expected %0d together", hot[0],
                    hot[1], rows_before[0], rows_before[1], 2 * RESERVED_ROWS + SHARED_ROWS));

    // both hot outputs drain at line rate
    for (int p = 0; p < PORTS; p++) taken[p] = cells_in[p];
    for (int h = 0; h < 2; h++) begin
      sent[h] = cells_received[hot[h]];
      credits[h] = line_credits[hot[h]];
    end
    @(negedge clk);
    set_receiver(hot[0], RECEIVE_LINE_RATE, 0);
    repeat (HOT_LAG) @(negedge clk);
    set_receiver(hot[1], RECEIVE_LINE_RATE, 0);
    wait_cycles(SHARE_WINDOW - HOT_LAG);
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) taken[p] = cells_in[p] - taken[p];
    for (int h = 0; h < 2; h++) begin
      sent[h] = cells_received[hot[h]] - sent[h];
      credits[h] = line_credits[hot[h]] - credits[h];
      gained[h] = 0;
      for (int p = 0; p < PORTS; p++) if (target[p] == hot[h]) gained[h] += taken[p];
    end
    for (int h = 0; h < 2; h++) read_rows(hot[h], rows_after[h]);
    counts = "";
    for (int p = 0; p < PORTS; p++) counts = {counts, $sformatf(" %0d", taken[p])};
    $display("sharing: busy inputs %0d and %0d, hot outputs %0d and %0d held %0d and %0d rows, sent %0d and %0d cells in %0d cycles, took %0d and %0d, then held %0d and %0d rows; cells taken by inputs 0 to 7:%s",
             BUSY_FIRST, BUSY_SECOND, hot[0], hot[1], rows_before[0], rows_before[1], sent[0], sent[1], SHARE_WINDOW,
             gained[0], gained[1], rows_after[0], rows_after[1], counts);

    // shares of the pool and of each output
    check(taken[BUSY_FIRST] == taken[BUSY_SECOND],
          $sformatf("sharing set-up: busy inputs took %0d and %0d cells, not in step", taken[BUSY_FIRST], taken[BUSY_SECOND]));
    for (int h = 0; h < 2; h++) begin
      check(sent[h] + 2 * STAGE_DEPTH >= credits[h],
            $sformatf("sharing set-up: hot output %0d sent %0d cells for %0d credits", hot[h], sent[h], credits[h]));
      check(rows_after[h] >= rows_before[h] - SHARE_TOLERANCE && rows_after[h] <= rows_before[h] + SHARE_TOLERANCE,
            $sformatf("sharing: hot output %0d went from %0d to %0d rows, more than %0d off, while output %0d went from %0d to %0d",
                      hot[h], rows_before[h], rows_after[h], SHARE_TOLERANCE, hot[1 - h], rows_before[1 - h],
                      rows_after[1 - h]));
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < 2; h++) begin
        if (target[p] == hot[h]) begin
          check(6 * taken[p] >= gained[h], $sformatf("sharing: input %0d took %0d of the %0d rows that output %0d took for 3 inputs",
                                                    p, taken[p], gained[h], hot[h]));
        end
      end
    end

    // every accepted cell leaves
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) if (cells_left[p] > 1) cells_left[p] = 1;
    for (int h = 0; h < 2; h++) set_receiver(hot[h], RECEIVE_AT_ONCE, 16);
    wait_senders(2000, "sharing drain");
    for (int q = 0; q < QUEUES; q++) expected[q] = 0;
    for (int p = 0; p < PORTS; p++) expected[CLASSES * target[p]] += cells_in[p];
    started = cycle;
    while (cells_out != expected && cycle < started + 8000) @(negedge clk);
    wait_cycles(50);
    stop_receivers();
    for (int q = 0; q < QUEUES; q++) begin
      check(cells_out[q] == expected[q], $sformatf("sharing drain: queue %0d sent %0d of %0d cells", q, cells_out[q], expected[q]));
    end
    expect_register(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "buffer after the sharing run");
    expect_register(REG_STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after the sharing run");
  endtask

  // RECYCLED ROWS
  // Outputs 0 to 3 hold only their reserved rows, each output's rows in a bank of its own, while
  // every other row is in use. The rows that one of them frees as it drains therefore pile up in
  // one bank's list with no pop, and one cell for that output, sent at a swept offset from its
  // first credit, takes its row from that list. Each offset is tried on all four outputs.
  localparam int REFILL_INPUTS = 4;                  // inputs and outputs 0 to 3, never left waiting
  localparam int BUFFER_ROWS = BANKS * ROWS;
  localparam int DRAIN_CREDITS = RESERVED_ROWS + 1;
  localparam int WAITING_CELLS = 1000000;            // cells, stopped by hand
  localparam int EXTRA_CREDITS = 5;                  // cells drained past the offset
  localparam int NEAR_CYCLES = 8;                    // pops at the pins this soon after an eighth row
  int offset_first = 0;
  int offset_last = 279;
  initial begin
    void'($value$plusargs("offset_first=%d", offset_first));
    void'($value$plusargs("offset_last=%d", offset_last));
  end

  // CELL SCOREBOARD
  // Every accepted cell is held by output and tag until it leaves. The first cell of each input
  // carries tag 0, so a tag can be held more than once.
  logic        score_on = 1'b0;
  int          score_cells [longint];
  int          score_held [PORTS];
  int          score_started [PORTS];
  int          score_beat [PORTS];
  int unsigned score_tag [PORTS];
  int          score_errors = 0;

  function automatic longint score_key(input int output_index, input int unsigned tag);
    return (longint'(output_index) << 32) | longint'(tag);
  endfunction

  function automatic void clear_score();
    score_cells.delete();
    for (int o = 0; o < PORTS; o++) begin
      score_held[o] = 0;
      score_started[o] = 0;
      score_beat[o] = 0;
    end
  endfunction

  always @(negedge clk) begin
    longint key;
    if (score_on) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rx_valid[p] && rx_ready[p] && beat[p] == BEATS - 1) begin
          key = score_key(cell_dest[p], rx_data[p][63:32]);
          if (score_cells.exists(key)) score_cells[key]++;
          else score_cells[key] = 1;
          score_held[cell_dest[p]]++;
        end
      end
      for (int o = 0; o < PORTS; o++) begin
        if (tx_valid[o] && tx_first[o]) begin
          check(score_beat[o] == 0 || score_beat[o] == BEATS,
                $sformatf("output %0d: a cell starts after %0d beats of the one before", o, score_beat[o]));
          score_beat[o] = 0;
          score_started[o]++;
          score_tag[o] = tx_data[o][63:32];
          key = score_key(o, score_tag[o]);
          if (score_cells.exists(key)) begin
            score_held[o]--;
            if (--score_cells[key] == 0) score_cells.delete(key);
          end else begin
            score_errors++;
            check(1'b0, $sformatf("output %0d: cell with tag %0d is not held for it, so a row was lost or sent twice",
                                  o, score_tag[o]));
          end
        end
        if (tx_valid[o]) begin
          if (score_beat[o] >= BEATS || tx_class[o] != 2'd0 ||
              tx_data[o] != {32'(score_tag[o]), 29'd0, 3'(score_beat[o])}) begin
            score_errors++;
            check(1'b0, $sformatf("output %0d: beat %0d reads %h class %0d, expected %h class 0", o, score_beat[o],
                                  tx_data[o], tx_class[o], {32'(score_tag[o]), 29'd0, 3'(score_beat[o])}));
          end
          score_beat[o]++;
        end else begin
          check(score_beat[o] == 0 || score_beat[o] == BEATS,
                $sformatf("output %0d: tx_valid low after %0d beats", o, score_beat[o]));
        end
      end
    end
  end

  function automatic int cells_held();
    int total = 0;
    for (int o = 0; o < PORTS; o++) total += score_held[o];
    return total;
  endfunction

  function automatic bit score_busy();
    for (int o = 0; o < PORTS; o++) if (score_beat[o] > 0 && score_beat[o] < BEATS) return 1'b1;
    return 1'b0;
  endfunction

  // FREE LIST COVERAGE
  // Slice 0's bank pins show every allocation as a write and every free as a read, since no
  // dequeue is squashed in this run. A burst counts the rows that a bank gets back from an empty
  // list with no pop between them. The delay from its eighth row to the next pop is binned in
  // cycles at the pins, which trail the list by a few cycles.
  localparam int DELAY_BINS = 16;
  logic    row_used [BANKS][ROWS];
  int      list_rows [BANKS];
  logic    burst_armed [BANKS];
  int      burst_rows [BANKS];
  longint  eighth_cycle [BANKS];
  int      pop_delays [BANKS][DELAY_BINS];
  realtime list_seen [BANKS];

  function automatic void clear_lists();
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) row_used[b][r] = 1'b0;
      for (int d = 0; d < DELAY_BINS; d++) pop_delays[b][d] = 0;
      list_rows[b] = 0;
      burst_armed[b] = 1'b1;
      burst_rows[b] = 0;
      list_seen[b] = qm_fault_pkg::pins_time[b];
    end
  endfunction

  always @(negedge clk) begin
    int row;
    if (score_on) begin
      for (int b = 0; b < BANKS; b++) begin
        if (qm_fault_pkg::pins_time[b] != list_seen[b]) begin
          list_seen[b] = qm_fault_pkg::pins_time[b];
          row = qm_fault_pkg::pins_row[b];
          if (!qm_fault_pkg::pins_we[b]) begin
            list_rows[b]++;
            if (burst_armed[b]) begin
              burst_rows[b]++;
              if (burst_rows[b] == 8) eighth_cycle[b] = cycle;
            end
          end else if (!row_used[b][row]) begin
            row_used[b][row] = 1'b1;
          end else begin
            list_rows[b]--;
            if (burst_armed[b] && burst_rows[b] >= 8)
              pop_delays[b][(cycle - eighth_cycle[b] < DELAY_BINS) ? int'(cycle - eighth_cycle[b]) : DELAY_BINS - 1]++;
            burst_armed[b] = list_rows[b] == 0;
            burst_rows[b] = 0;
          end
        end
      end
    end
  end

  // FULL BUFFER
  task automatic wait_full(input int max_cycles, input string what);
    logic [31:0] used;
    longint      started;
    logic        waiting;
    started = cycle;
    do begin
      wait_cycles(40);
      register_read(REG_BUFFER_USED, used);
      @(negedge clk);
      waiting = 1'b1;
      for (int p = REFILL_INPUTS; p < PORTS; p++) if (rx_ready[p]) waiting = 1'b0;
    end while (!(used == BUFFER_ROWS && waiting) && cycle < started + max_cycles);
    check(used == BUFFER_ROWS && waiting,
          $sformatf("%s: BUFFER_USED %0d, inputs %0d to %0d waiting %0d after %0d cycles", what, used, REFILL_INPUTS, PORTS - 1,
                    waiting, cycle - started));
  endtask

  // one output, or every output for -1
  task automatic wait_drained(input int output_index, input int max_cycles, input string what);
    longint started;
    int     held;
    started = cycle;
    do begin
      @(negedge clk);
      held = output_index < 0 ? cells_held() : score_held[output_index];
    end while ((held > 0 || score_busy()) && cycle < started + max_cycles);
    check(held == 0 && !score_busy(), $sformatf("%s: %0d cells still held after %0d cycles", what, held, max_cycles));
  endtask

  // EXACT CREDITS
  // Each output is given the credits it is owed, one a cycle while it holds fewer than
  // CREDITS_AHEAD unused ones, so that none is left over and the count never passes 63.
  localparam int CREDITS_AHEAD = 16;
  int credits_owed [PORTS] = '{default: 0};
  int credits_given [PORTS] = '{default: 0};

  always @(negedge clk) begin
    if (receivers_on) begin
      for (int o = 0; o < PORTS; o++) begin
        if (credits_owed[o] > 0 && credits_due[o] == 0 && credits_given[o] - score_started[o] < CREDITS_AHEAD) begin
          credits_due[o]++;
          credits_owed[o]--;
          credits_given[o]++;
        end
      end
    end
  end

  // Senders finish the cell they are on, and every output is owed one credit for each cell held
  // for it or still to come.
  task automatic drain_everything(input int max_cycles, input string what);
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) if (cells_left[p] > 1) cells_left[p] = 1;
    for (int o = 0; o < PORTS; o++) begin
      receive_mode[o] = RECEIVE_NONE;
      credits_given[o] = score_started[o];
      credits_owed[o] = score_held[o];
    end
    for (int p = 0; p < PORTS; p++) credits_owed[cell_dest[p]] += cells_left[p];
    wait_senders(max_cycles, what);
    wait_drained(-1, max_cycles, what);
    wait_cycles(20);
    for (int o = 0; o < PORTS; o++) begin
      check(credits_owed[o] == 0, $sformatf("%s: output %0d still owed %0d credits", what, o, credits_owed[o]));
    end
  endtask

  task automatic fill_for_recycle();
    // every never-used row once
    for (int p = 0; p < PORTS; p++) send_cells(p, p, 0, WAITING_CELLS);
    wait_full(3000, "recycle first fill");
    drain_everything(3000, "recycle first drain");
    expect_register(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "buffer after the first drain");

    // Inputs 0 to 3 send in step, so their cells are written in the same order in every
    // group of four, and the fullest list moves round the banks in step with them. Each
    // output then holds its 32 rows in one bank, and refills only from that bank.
    @(negedge clk);
    for (int p = 0; p < REFILL_INPUTS; p++) send_cells(p, p, 0, RESERVED_ROWS);
    wait_senders(RESERVED_ROWS * BEATS + 100, "reserved rows of outputs 0 to 3");
    wait_cycles(20);

    // shared rows
    for (int p = REFILL_INPUTS; p < PORTS; p++) send_cells(p, p, 0, WAITING_CELLS);
    wait_full(3000, "recycle fill");
  endtask

  // DRAIN AND REFILL
  // Inputs from REFILL_INPUTS on keep cells waiting, so only the others are waited for.
  task automatic wait_refill(input int max_cycles, input string what);
    longint started;
    logic   busy;
    started = cycle;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int p = 0; p < REFILL_INPUTS; p++) if (cells_left[p] > 0) busy = 1'b1;
    end while (busy && cycle < started + max_cycles);
    check(!busy, $sformatf("%s: cells still waiting at inputs 0 to %0d after %0d cycles", what, REFILL_INPUTS - 1, max_cycles));
  endtask

  // The output is given enough credits to drain a few cells past the offset, and the cells it
  // keeps stay queued ahead of the refill.
  task automatic recycle_trial(input int output_index, input int offset);
    longint started;
    int     credits;
    int     sent;
    int     refill;
    credits = offset / BEATS + EXTRA_CREDITS;
    if (credits > DRAIN_CREDITS) credits = DRAIN_CREDITS;
    sent = score_started[output_index] + credits;
    @(negedge clk);
    started = cycle;
    set_receiver(output_index, RECEIVE_NONE, credits);
    wait_until_cycle(started + offset);
    send_cells(0, output_index, 0, 1);
    wait_cycles(BEATS + 4);
    while ((score_started[output_index] < sent || score_busy()) && cycle < started + DRAIN_CREDITS * BEATS + 200) @(negedge clk);
    check(score_started[output_index] == sent && !score_busy(),
          $sformatf("recycle drain of output %0d at offset %0d: %0d of %0d cells sent", output_index, offset,
                    score_started[output_index] - sent + credits, credits));
    wait_cycles(8);

    refill = RESERVED_ROWS - score_held[output_index];
    for (int p = 0; p < REFILL_INPUTS; p++) send_cells(p, output_index, 0, (refill + p) / REFILL_INPUTS);
    wait_refill(refill / REFILL_INPUTS * BEATS + 100,
                $sformatf("recycle refill of output %0d at offset %0d", output_index, offset));
  endtask

  task automatic run_recycle();
    logic [31:0] data;
    int    total;
    string line;
    watchdog_cycles = 600000;
    clear_score();
    clear_lists();
    score_on = 1'b1;
    start_receivers();
    wait_cycles(10);

    fill_for_recycle();
    for (int offset = offset_first; offset <= offset_last; offset++) begin
      for (int o = 0; o < REFILL_INPUTS; o++) recycle_trial(o, offset);
      wait_cycles(16);
      register_read(REG_BUFFER_USED, data);
      check(data == BUFFER_ROWS, $sformatf("recycle refill at offset %0d: BUFFER_USED reads %0d", offset, data));
    end

    // everything out
    drain_everything(3000, "recycle final drain");
    stop_receivers();
    check(score_cells.num() == 0, $sformatf("recycle: %0d tags still held after the drain", score_cells.num()));
    expect_register(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "buffer after the recycle run");
    expect_register(REG_STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after the recycle run");

    // coverage
    for (int b = 0; b < BANKS; b++) begin
      line = "";
      for (int d = 0; d < DELAY_BINS; d++) line = {line, $sformatf(" %0d", pop_delays[b][d])};
      $display("recycle: bank %0d, pops by cycles after an eighth returned row at the pins, 0 to %0d and more:%s", b,
               DELAY_BINS - 1, line);
      if (offset_first == 0 && offset_last >= 279) begin
        for (int d = 1; d < NEAR_CYCLES; d++) begin
          check(pop_delays[b][d] > 0,
                $sformatf("recycle set-up: bank %0d never popped %0d cycles after an eighth returned row", b, d));
        end
      end
    end
    total = 0;
    for (int p = 0; p < PORTS; p++) total += cells_in[p];
    $display("recycle: offsets %0d to %0d on outputs 0 to %0d, %0d cells, %0d data errors", offset_first, offset_last,
             REFILL_INPUTS - 1, total, score_errors);
    score_on = 1'b0;
  endtask

  // LAST SHARED ROW
  // Hot output H holds its reserved rows and the whole shared pool, and output W its reserved rows,
  // neither with a credit. The six other inputs send back to back to their own outputs, with first
  // beats at six fixed edges of every eight in the order of their outputs after W, and input W
  // sends to W at the second of those edges. One credit to H then frees one shared row, and W must
  // take it while the six keep writing their reserved rows. Pair i has its credit counted at edge
  // i of the eight, to place the row's free at a different point of the six writes in each pair.
  localparam int LAST_PAIRS = 8;
  localparam int LAST_LEAD = 400;                    // cycles of paced traffic before the credit
  localparam int LAST_WINDOW = 2000;                 // cycles from the credit to the reads
  localparam int WAITING_PHASE = 2;                  // the edge of the second of the six

  task automatic last_shared_pair(input int waiting, input int hot, input int credit_edge);
    int          phase [PORTS - 2];
    int          slot;
    int          port;
    int          taken [PORTS];
    int          waiting_rows;
    int          hot_rows;
    logic [31:0] used;
    logic        ready;
    string       pair;
    string       schedule;
    string       counts;
    phase = '{1, 2, 4, 5, 6, 8};
    pair = $sformatf("W=%0d H=%0d credit@%0d", waiting, hot, credit_edge);

    // fresh block, no credits
    stop_receivers();
    main_reset();
    clear_score();
    clear_lists();
    start_receivers();
    score_on = 1'b1;

    // pool to H, reserved rows to W
    for (int p = 0; p < PORTS; p++) send_cells(p, hot, 0, (RESERVED_ROWS + SHARED_ROWS) / PORTS);
    wait_senders((RESERVED_ROWS + SHARED_ROWS) / PORTS * BEATS + 200, $sformatf("lastshared fill of H, %s", pair));
    wait_cycles(30);
    send_cells(waiting, waiting, 0, RESERVED_ROWS);
    wait_senders(RESERVED_ROWS * BEATS + 100, $sformatf("lastshared reserved rows of W, %s", pair));
    wait_cycles(30);
    expect_register(REG_BUFFER_USED, 32'(2 * RESERVED_ROWS + SHARED_ROWS), 32'hFFFF_FFFF,
                    $sformatf("lastshared set-up, %s", pair));

    // paced traffic
    @(negedge clk);
    slot = 0;
    schedule = "";
    for (int k = 1; k < PORTS; k++) begin
      port = (waiting + k) % PORTS;
      if (port != hot) begin
        set_receiver(port, RECEIVE_AT_ONCE, 16);
        send_paced(port, port, 0, ENDLESS, phase[slot]);
        schedule = {schedule, $sformatf(" %0d@%0d", port, phase[slot] % BEATS)};
        slot++;
      end
    end
    send_paced(waiting, waiting, 0, ENDLESS, WAITING_PHASE);
    wait_cycles(LAST_LEAD);

    // one shared row comes free
    do @(negedge clk); while ((cycle + 1) % BEATS != credit_edge);
    for (int p = 0; p < PORTS; p++) taken[p] = cells_in[p];
    set_receiver(hot, RECEIVE_NONE, 1);
    wait_cycles(LAST_WINDOW);
    read_rows(waiting, waiting_rows);
    read_rows(hot, hot_rows);
    register_read(REG_BUFFER_USED, used);
    @(negedge clk);
    ready = rx_ready[waiting];
    counts = "";
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = cells_in[p] - taken[p];
      counts = {counts, $sformatf(" %0d", taken[p])};
    end
    $display("lastshared: %s, first beats (input@edge mod %0d)%s and %0d@%0d, W held %0d rows and H %0d rows %0d cycles after H's credit, BUFFER_USED %0d, rx_ready of W %0d; cells taken by inputs 0 to 7:%s",
             pair, BEATS, schedule, waiting, WAITING_PHASE, waiting_rows, hot_rows, LAST_WINDOW, used, ready, counts);

    // H sent one cell and the six kept pace
    check(score_started[hot] == 1 && hot_rows == RESERVED_ROWS + SHARED_ROWS - 1,
          $sformatf("lastshared set-up, %s: H sent %0d cells and holds %0d rows, expected 1 and %0d", pair,
                    score_started[hot], hot_rows, RESERVED_ROWS + SHARED_ROWS - 1));
    for (int p = 0; p < PORTS; p++) begin
      if (p != waiting && p != hot) begin
        check(taken[p] >= LAST_WINDOW / BEATS,
              $sformatf("lastshared set-up, %s: input %0d took %0d cells after H's credit, expected one every %0d cycles",
                        pair, p, taken[p], BEATS));
      end
    end

    // W takes the free shared row, then waits
    check(waiting_rows == RESERVED_ROWS + 1,
          $sformatf("lastshared: output W=%0d holds %0d rows %0d cycles after output H=%0d freed a shared row, expected %0d",
                    waiting, waiting_rows, LAST_WINDOW, hot, RESERVED_ROWS + 1));
    check(!ready, $sformatf("lastshared: input W=%0d is ready with the shared pool full again, H=%0d", waiting, hot));

    // every accepted cell leaves
    drain_everything(8000, $sformatf("lastshared drain, %s", pair));
    check(score_cells.num() == 0, $sformatf("lastshared, %s: %0d tags still held after the drain", pair, score_cells.num()));
    expect_register(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, $sformatf("buffer after the lastshared drain, %s", pair));
    expect_register(REG_STATUS, STATUS_RESET, 32'hFFFF_FFFF, $sformatf("STATUS after the lastshared drain, %s", pair));
    score_on = 1'b0;
    stop_receivers();
  endtask

  // every output as W, H one to seven outputs after it
  task automatic run_lastshared();
    int waiting [LAST_PAIRS];
    int hot [LAST_PAIRS];
    waiting = '{6, 1, 3, 5, 0, 2, 4, 7};
    hot = '{4, 2, 7, 0, 2, 7, 3, 5};
    for (int i = 0; i < LAST_PAIRS; i++) last_shared_pair(waiting[i], hot[i], i);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "banks": watchdog_cycles = 50000;
      "full": watchdog_cycles = 30000;
      "order": watchdog_cycles = 5000;
      "sharing": watchdog_cycles = 40000;
      "lastshared": watchdog_cycles = 120000;
      default: watchdog_cycles = 30000;
    endcase
    for (int p = 0; p < PORTS; p++) begin
      cells_left[p] = 0;
      cell_dest[p] = 0;
      cell_class[p] = 0;
      beat[p] = 0;
      cell_tag[p] = 0;
      cell_phase[p] = -1;
      cells_in[p] = 0;
    end
    for (int q = 0; q < QUEUES; q++) cells_out[q] = 0;
    for (int b = 0; b < DATA_BANKS; b++) clear_monitor(b);
    disarm_link_fault();
    qm_fault_pkg::clear_faults();
    qm_fault_pkg::clear_counters();

    // both resets from time 0
    repeat (6) @(posedge reg_clk);
    #(reg_clk_period / 4.0);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    wait_cycles(10);

    register_read(REG_ID, data);
    check(data == REVISION_ID, $sformatf("ID: reads %h, expected %h", data, REVISION_ID));

    case (test_name)
      "drop": run_drop();
      "banks": run_banks();
      "full": run_full();
      "order": run_order();
      "sharing": run_sharing();
      "recycle": run_recycle();
      "lastshared": run_lastshared();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    $display("%s: %0d cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
