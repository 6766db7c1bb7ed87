// Half of the 1.0667 ns main clock period is 533.35 ps, so the bench resolves 10 fs.
`timescale 1ns / 10fs

module qm_trial_tb;
  import qm_pkg::*;

  // EXPECTED VALUES
  localparam logic [31:0] REVISION_ID = 32'h4B51_4D02;
  localparam int DROP_SEEN = 9;                      // STATUS bit
  localparam int BANK_TEST_CYCLES = 5120;            // March C-, two backgrounds, 256 rows
  localparam int POINTER_TEST_CYCLES = 2560;         // the same on 128 rows
  localparam int EARLY_STOP_CYCLES = 64;

  // A stuck-at-1 bit fails the first read of its row, 256 + 2 * row cycles into the test. With 64
  // cycles to stop and 120 (16 reg_clk cycles) for the start write and for each of two polling
  // reads, a fault below row 8 reads DONE within 700 cycles of the start. A full test takes 5,120.
  localparam int EARLY_DONE_BOUND = 800;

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

  // CHECKS
  int errors = 0;

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      $error("%s", message);
    end
  endtask

  initial begin
    #150us;
    $error("watchdog: the bench did not finish in 150 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Inputs change a quarter period after an edge. Flip-flops behind a clock gate see the edge
  // a delta later in a zero-delay run and must still sample the old value.
  task automatic clock_edge();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic longint cycles_since(input realtime from);
    return longint'(($realtime - from) / clk_period);
  endfunction

  // REGISTER PORT
  realtime request_time = 0.0;                       // when the last request was raised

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
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (!reg_ack && edges < 200);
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

  task automatic expect_drop_seen(input logic value, input string what);
    logic [31:0] data;
    register_read(REG_STATUS, data);
    check(data[DROP_SEEN] == value, $sformatf("DROP_SEEN %s: STATUS reads %h, bit 9 expected %0d", what, data, value));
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

  // RESETS
  task automatic main_reset();
    clock_edge();
    rst_n = 1'b0;
    tx_credit = '0;
    repeat (8) clock_edge();
    rst_n = 1'b1;
    wait_cycles(50);
  endtask

  // TRAFFIC
  int unsigned next_tag = 0;
  int          cells_out [QUEUES];

  task automatic send_cell(input int port, input int dest, input int class_index);
    next_tag++;
    clock_edge();
    for (int beat = 0; beat < BEATS; beat++) begin
      rx_valid[port] = 1'b1;
      rx_first[port] = (beat == 0);
      rx_data[port] = {32'(next_tag), 29'd0, 3'(beat)};
      rx_dest[port] = 3'(dest);
      rx_class[port] = 2'(class_index);
      do @(posedge clk); while (!rx_ready[port]);
      #(clk_period / 4.0);
    end
    rx_valid[port] = 1'b0;
    rx_first[port] = 1'b0;
  endtask

  task automatic send_cells(input int port, input int dest, input int class_index, input int count);
    repeat (count) send_cell(port, dest, class_index);
  endtask

  task automatic give_credits(input int output_index, input int count);
    repeat (count) begin
      clock_edge();
      tx_credit[output_index] = 1'b1;
    end
    clock_edge();
    tx_credit[output_index] = 1'b0;
  endtask

  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (rst_n && tx_valid[o] && tx_first[o]) cells_out[4 * o + int'(tx_class[o])]++;
    end
  end

  // QUEUE FAILURE
  // Two link faults make a queue unrepairable: the second next entry written is corrupted, then
  // the fifth prev entry. The queue's output gets no credit until its eight cells are linked, and
  // its first dequeue after the head meets the bad next entry, whose repair walk meets the bad
  // prev entry.
  task automatic fail_queue(input int port, input int dest, input int class_index);
    logic [31:0] data;
    realtime started;
    int q;
    q = 4 * dest + class_index;
    qm_fault_pkg::clear_counters();
    qm_fault_pkg::link_kind = 1;
    qm_fault_pkg::link_victim = 2;
    qm_fault_pkg::link_source = 0;
    qm_fault_pkg::link_xor = 10'h0B3;
    fork
      begin
        repeat (8) send_cell(port, dest, class_index);
      end
      begin
        started = $realtime;
        while (qm_fault_pkg::next_writes < 2 && cycles_since(started) < 400) @(posedge clk);
        qm_fault_pkg::link_kind = 2;
        qm_fault_pkg::link_victim = 5;
      end
    join
    wait_cycles(30);
    check(qm_fault_pkg::next_writes == 7 && qm_fault_pkg::prev_writes == 7,
          $sformatf("queue failure set-up: eight cells wrote %0d next and %0d prev entries",
                    qm_fault_pkg::next_writes, qm_fault_pkg::prev_writes));

    // The fault stays armed until the queue has failed. A dequeue that follows the bad next entry
    // can read a buffer row never written, which the bank models accept only while a fault is armed.
    give_credits(dest, 16);
    started = $realtime;
    do register_read(REG_QUEUE_FAILED, data);
    while (!data[q] && cycles_since(started) < 3000);
    check(data == 32'd1 << q, $sformatf("queue failure set-up: QUEUE_FAILED reads %h, expected queue %0d", data, q));
    qm_fault_pkg::link_kind = 0;
    qm_fault_pkg::link_victim = 0;
  endtask

  // One cell to the failed queue is dropped as it leaves staging.
  task automatic drop_cell(input int port, input int dest, input int class_index, input logic [31:0] drops);
    send_cell(port, dest, class_index);
    wait_cycles(200);
    expect_register(REG_DROP_COUNT, drops, 32'hFFFF_FFFF, "DROP_COUNT after a cell to the failed queue");
  endtask

  // A reinitialization waits for a repair walk in flight. With a prev fault in the second cell of
  // a long queue, the first dequeue starts a walk over the whole queue, and the reinitialization
  // written just after it stays busy for hundreds of cycles, so that STATUS can be read in between.
  task automatic queue_for_repair(input int dest, input int cells_per_port);
    qm_fault_pkg::clear_counters();
    qm_fault_pkg::link_kind = 2;
    qm_fault_pkg::link_victim = 1;
    qm_fault_pkg::link_source = 0;
    qm_fault_pkg::link_xor = 10'h0B3;
    fork
      send_cells(4, dest, 0, cells_per_port);
      send_cells(5, dest, 0, cells_per_port);
      send_cells(6, dest, 0, cells_per_port);
      send_cells(7, dest, 0, cells_per_port);
    join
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
    qm_fault_pkg::link_kind = 0;
    qm_fault_pkg::link_victim = 0;
  endtask

  task automatic enable_traffic();
    register_write(REG_CONTROL, 32'd1);
    expect_register(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "traffic enable after reinitialization");
  endtask

  // BIST
  // The bench finds the read of the faulty row through the macro model's record of its pins, and
  // from 64 cycles later on every read of BIST[i] must show the test done.
  int      watched_macro = -1;
  int      watched_row = 0;
  realtime watch_start = 0.0;
  realtime mismatch_time = -1.0;

  always @(negedge clk) begin
    if (watched_macro >= 0 && mismatch_time < 0.0 && qm_fault_pkg::pins_time[watched_macro] > watch_start &&
        !qm_fault_pkg::pins_we[watched_macro] && qm_fault_pkg::pins_row[watched_macro] == watched_row) begin
      mismatch_time = qm_fault_pkg::pins_time[watched_macro];
    end
  end

  function automatic logic [15:0] bist_address(input int macro);
    return REG_BIST_BASE + 16'(4 * macro);
  endfunction

  task automatic start_bist(input int macro, output realtime started);
    logic [31:0] data;
    register_write(bist_address(macro), 32'd1);
    started = request_time;
    register_read(bist_address(macro), data);
    check(data[1:0] == 2'b01, $sformatf("BIST %0d: reads %h just after its start, expected BUSY without DONE", macro, data));
    expect_register(REG_STATUS, 32'd0, 32'd1 << ST_BIST_REFUSED, $sformatf("BIST %0d start refused", macro));
  endtask

  // A second stuck bit two rows further on is read before any stop, so FAIL_ROW must keep the first.
  task automatic bist_early_stop(input int macro, input int row, input int bit_index, input int second_row);
    logic [31:0] data;
    realtime started;
    logic    judged;
    longint  done_cycles;
    qm_fault_pkg::stuck_macro = macro;
    qm_fault_pkg::stuck_row = row;
    qm_fault_pkg::stuck_bit = bit_index;
    qm_fault_pkg::stuck_value = 1'b1;
    if (second_row >= 0) qm_fault_pkg::add_stuck(macro, second_row, (bit_index + 17) % 128, 1'b1);
    watched_row = row;
    watch_start = $realtime;
    mismatch_time = -1.0;
    watched_macro = macro;
    start_bist(macro, started);
    judged = 1'b0;
    forever begin
      register_read(bist_address(macro), data);
      if (!judged && mismatch_time >= 0.0 && request_time >= mismatch_time + EARLY_STOP_CYCLES * clk_period) begin
        judged = 1'b1;
        check(data[2:0] == 3'b110,
              $sformatf("BIST early stop, macro %0d: reads %h %0d cycles after the read of faulty row %0d, expected DONE and FAIL without BUSY",
                        macro, data, longint'((request_time - mismatch_time) / clk_period), row));
      end
      if (data[1] || !data[0] || cycles_since(started) > BANK_TEST_CYCLES + 1000) break;
    end
    done_cycles = cycles_since(started);
    check(mismatch_time >= 0.0, $sformatf("BIST early stop, macro %0d: no read of row %0d seen", macro, row));
    check(data[1], $sformatf("BIST %0d: not done after %0d cycles (%h)", macro, done_cycles, data));
    check(done_cycles <= EARLY_DONE_BOUND,
          $sformatf("BIST early stop, macro %0d: DONE read %0d cycles after the start, bound %0d", macro, done_cycles, EARLY_DONE_BOUND));
    check(data == {16'd0, 8'(row), 8'h06},
          $sformatf("BIST %0d with bit %0d of row %0d stuck at 1 (and row %0d): reads %h, expected %h", macro, bit_index,
                    row, second_row, data, {16'd0, 8'(row), 8'h06}));
    $display("BIST %0d: bit %0d of row %0d stuck at 1, %h read %0d cycles after the start, faulty row read at %0d",
             macro, bit_index, row, data, done_cycles, longint'((mismatch_time - started) / clk_period));
    watched_macro = -1;
    qm_fault_pkg::clear_faults();
  endtask

  // A test that runs its full length is still busy at full_cycles - 600 after its start, which
  // leaves room for the register port's latency on either side.
  task automatic bist_full_length(input int macro, input int full_cycles, input int row, input int bit_index);
    logic [31:0] data;
    logic [31:0] expected;
    realtime started;
    longint  done_cycles;
    qm_fault_pkg::stuck_macro = (row >= 0) ? macro : -1;
    qm_fault_pkg::stuck_row = row;
    qm_fault_pkg::stuck_bit = bit_index;
    qm_fault_pkg::stuck_value = 1'b1;
    expected = (row >= 0) ? {16'd0, 8'(row), 8'h06} : 32'h0000_0002;
    start_bist(macro, started);
    while (cycles_since(started) < full_cycles - 600) @(posedge clk);
    register_read(bist_address(macro), data);
    check(data[1:0] == 2'b01, $sformatf("BIST %0d: reads %h %0d cycles after its start, expected its full test to run",
                                        macro, data, cycles_since(started)));
    do register_read(bist_address(macro), data);
    while (data[0] && cycles_since(started) < full_cycles + 1000);
    done_cycles = cycles_since(started);
    check(data == expected, $sformatf("BIST %0d: reads %h after %0d cycles, expected %h", macro, data, done_cycles, expected));
    $display("BIST %0d: %h read %0d cycles after the start", macro, data, done_cycles);
    qm_fault_pkg::stuck_macro = -1;
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    int          busy_reads;
    for (int q = 0; q < QUEUES; q++) cells_out[q] = 0;
    qm_fault_pkg::stuck_macro = -1;
    qm_fault_pkg::link_kind = 0;
    qm_fault_pkg::clear_faults();
    qm_fault_pkg::clear_counters();

    // both resets from time 0
    repeat (6) @(posedge reg_clk);
    #(reg_clk_period / 4.0);
    reg_rst_n = 1'b1;
    clock_edge();
    rst_n = 1'b1;
    wait_cycles(10);

    // REVISION
    register_read(REG_ID, data);
    check(data == REVISION_ID, $sformatf("ID: reads %h, expected %h", data, REVISION_ID));

    // DROP_SEEN SET BY A DROP
    expect_register(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS after reset");
    expect_drop_seen(1'b0, "after reset");
    fail_queue(0, 0, 0);
    expect_register(REG_STATUS, 32'h0000_00C0, 32'h0000_00C0, "STATUS after a queue failure");
    expect_register(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT before a cell to the failed queue");
    expect_drop_seen(1'b0, "with a failed queue and no drop");

    for (int o = 1; o < 4; o++) begin
      give_credits(o, 4);
      send_cell(o, o, o - 1);
      send_cell(o + 4, o, 3);
    end
    wait_cycles(100);
    for (int o = 1; o < 4; o++) begin
      check(cells_out[4 * o + o - 1] == 1 && cells_out[4 * o + 3] == 1,
            $sformatf("traffic beside a failed queue: output %0d sent %0d and %0d cells, expected one of each",
                      o, cells_out[4 * o + o - 1], cells_out[4 * o + 3]));
    end
    expect_drop_seen(1'b0, "after traffic to other queues");

    drop_cell(0, 0, 0, 32'd1);
    expect_drop_seen(1'b1, "after a drop");
    send_cell(2, 2, 1);
    wait_cycles(100);
    expect_drop_seen(1'b1, "after a drop and more traffic");
    queue_for_repair(4, 100);
    expect_drop_seen(1'b1, "with a long queue waiting");
    register_write(REG_COMMAND, 32'd1);
    expect_register(REG_STATUS, 32'h0000_0008, 32'h0000_0009, "refused reinitialization with traffic enabled");
    expect_drop_seen(1'b1, "after a refused reinitialization");
    register_write(REG_CONTROL, 32'd0);
    wait_cycles(50);
    expect_drop_seen(1'b1, "with traffic disabled");

    // DROP_SEEN CLEARED BY A REINITIALIZATION
    give_credits(4, 2);
    reinitialize(1'b1, "up to the end of a reinitialization", busy_reads);
    check(busy_reads > 0, "reinitialization set-up: no STATUS read saw REINIT_BUSY");
    $display("reinitialization behind a repair walk: %0d STATUS reads while busy", busy_reads);
    expect_drop_seen(1'b0, "after a reinitialization");
    expect_register(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after a reinitialization");
    expect_register(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, "QUEUE_FAILED after a reinitialization");
    enable_traffic();
    expect_drop_seen(1'b0, "after traffic is enabled again");

    // BIST EARLY STOP
    register_write(REG_CONTROL, 32'd0);
    wait_status(ST_IDLE, 1'b1, 4000, "idle before BIST");
    bist_early_stop(1, 2, 45, -1);
    bist_early_stop(14, 3, 100, 4);
    bist_full_length(2, BANK_TEST_CYCLES, -1, 0);
    bist_full_length(17, POINTER_TEST_CYCLES, 2, 7);
    expect_drop_seen(1'b0, "after BIST");
    reinitialize(1'b0, "after BIST", busy_reads);
    enable_traffic();

    // DROP_SEEN CLEARED BY A MAIN RESET
    main_reset();
    expect_register(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS after a main reset");
    fail_queue(5, 2, 1);
    drop_cell(5, 2, 1, 32'd1);
    expect_drop_seen(1'b1, "after a drop to another queue");
    main_reset();
    expect_register(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "STATUS after a main reset that follows a drop");
    expect_drop_seen(1'b0, "after a main reset");

    wait_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
