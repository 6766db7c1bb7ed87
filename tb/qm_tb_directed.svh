  // READY BESIDE A FULL BUFFER
  // While ready_watch is set no port sends, and each holds at most two staged cells, so every
  // rx_ready must stay high.
  logic ready_watch = 1'b0;

  always @(posedge clk) begin
    if (ready_watch) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!rx_ready[p]) begin
          fail($sformatf("port %0d: rx_ready low with fewer than %0d cells staged", p, STAGE_DEPTH));
        end
      end
    end
  end

  // Each port sends cells_each cells to its own output with no credits given, which fills
  // every row when cells_each is 128.
  task automatic fill_own_outputs(input int cells_each, input string what);
    logic [31:0] data;
    int rows;
    longint earlier [PORTS];
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = accepted_by_port[p];
      /* verilator unroll_disable */
      for (int i = 0; i < cells_each; i++) begin
        void'(queue_cell(p, p, rnd_range(p, 0, 3)));
      end
    end
    wait_senders(3000);
    wait_cycles(60);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (accepted_by_port[p] - earlier[p] != cells_each) begin
        fail($sformatf("%s: port %0d had %0d of %0d cells accepted", what, p, accepted_by_port[p] - earlier[p], cells_each));
      end
      rows = 0;
      /* verilator unroll_disable */
      for (int c = 0; c < CLASSES; c++) begin
        reg_read(REG_QUEUE_BASE + 16'(4 * (4 * p + c)), data);
        rows += int'(data[10:0]);
      end
      if (rows != cells_each) begin
        fail($sformatf("%s: output %0d holds %0d cells, expected %0d", what, p, rows, cells_each));
      end
    end
    reg_expect(REG_BUFFER_USED, 32'(PORTS * cells_each), 32'hFFFF_FFFF, what);
  endtask

  task automatic drain_all(input int max_cycles, input string what);
    stop_senders();
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      if (rcv_mode[o] == RCV_MANUAL) begin
        give_credits(o, 16 - int'(credit_arrivals[o].size()));
      end else if (rcv_mode[o] == RCV_PACED) begin
        give_credits(o, rcv_occupied[o]);
        rcv_occupied[o] = 0;
      end
      set_receiver(o, RCV_AT_ONCE, 16);
    end
    wait_drain(max_cycles, what);
    check_idle_counters(what);
  endtask

  // TEST: EVERY ROW IN USE
  // The free lists run dry, hand out returned rows from their fill registers and refill while
  // rows trickle back one at a time. A row handed out twice or lost shows as a corrupted cell
  // or as a refill that no longer fits.
  task automatic test_all_rows();
    localparam int EXTRA = 2;
    longint earlier [PORTS];
    main_reset(8, 1'b0);
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      set_receiver(o, RCV_MANUAL, 0);
      priority_check[o] = 1'b0;
    end

    fill_own_outputs(CELLS / PORTS, "every row filled");

    // two cells staged on every input, then rows come back
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = accepted_by_port[p];
      /* verilator unroll_disable */
      for (int i = 0; i < EXTRA; i++) begin
        void'(queue_cell(p, (p + 3) % PORTS, i));
      end
    end
    wait_senders(200);
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (accepted_by_port[p] - earlier[p] != EXTRA) begin
        fail($sformatf("port %0d: %0d of %0d cells staged beside a full buffer", p, accepted_by_port[p] - earlier[p], EXTRA));
      end
    end
    ready_watch = 1'b1;
    reg_expect(REG_BUFFER_USED, 32'(CELLS), 32'hFFFF_FFFF, "staged cells beside a full buffer");
    status_expect(ST_IDLE, 1'b0, "IDLE with every row in use");
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) give_credits(o, EXTRA);
    wait_cycles(200);
    ready_watch = 1'b0;
    reg_expect(REG_BUFFER_USED, 32'(CELLS), 32'hFFFF_FFFF, "staged cells written into returned rows");

    // Output 7 drains while the others stay full, so the free lists first run with no row to
    // spare and then hold output 7's reserved rows.
    pace_num = 1;
    pace_den = 9;
    set_receivers(RCV_PACED, 16);
    announce_credits();
    set_receiver(7, RCV_AT_ONCE, 16);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      queue_random(p, 160, 8'h7F, 0);
    end
    wait_senders(6000);
    drain_all(6000, "after rows trickled back");
    pace_num = 5;
    pace_den = 48;

    // every row again
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) set_receiver(o, RCV_MANUAL, 0);
    take_back_credits(8'hFF);
    fill_own_outputs(CELLS / PORTS, "every row filled again");
    drain_all(4000, "every row drained");
  endtask

  // TEST: MERGED POINTER WRITES
  // After a main reset the free lists hand out rows in order and the banks take turns, so the
  // n-th cell written goes to bank (n-1)%4, row (n-1)/4, and its prev entry to prev row
  // {bank[0], row/4}. A layout lists the queues (4 * output + class) of the cells sent from
  // port 0, in that order. The timed cells complete together on ports 1 upwards and are written
  // in consecutive cycles in port order. Queue 0 carries a prev fault, and its repair write
  // meets the link writes of the timed cells, some of them held in the write buffer while
  // dequeues of other queues read their prev row. Offsets count cycles from the credit that
  // starts the repair.
  task automatic link_case(input string what, input int layout [$], input int victims [$],
                           input int timed [$], input int cell_offset,
                           input int read_outputs [$], input int read_offset,
                           input int second_output, input int second_offset, input int drained_output);
    longint start;
    longint limit;
    int left;
    int links;
    bit used [QUEUES];
    main_reset(8, 1'b0);
    set_receivers(RCV_MANUAL, 0);

    // cells in write order, each victim armed in turn
    arm_link_fault(2, victims[0], 0, 10'h15A);
    links = 0;
    foreach (layout[i]) begin
      void'(queue_cell(0, layout[i] / 4, layout[i] % 4));
      if (used[layout[i]]) links++;
      used[layout[i]] = 1'b1;
    end
    foreach (victims[i]) begin
      qm_fault_pkg::link_victim = victims[i];
      while (qm_fault_pkg::prev_writes < victims[i] && senders_busy()) @(posedge clk);
    end
    wait_senders(2000);
    wait_cycles(30);
    if (qm_fault_pkg::prev_writes < victims[victims.size() - 1]) begin
      fail($sformatf("%s: %0d prev writes, fault meant for write %0d", what, qm_fault_pkg::prev_writes,
                     victims[victims.size() - 1]));
    end
    disarm_link_fault();

    // rows returned to the banks of one output's cells
    if (drained_output >= 0) begin
      set_receiver(drained_output, RCV_AT_ONCE, 16);
      give_credits(drained_output, 16);
      limit = cycle + 600;
      do begin
        @(posedge clk);
        left = 0;
        /* verilator unroll_disable */
        for (int c = 0; c < CLASSES; c++) left += expected[4 * drained_output + c].size();
      end while (left > 0 && cycle < limit);
      if (left > 0) fail($sformatf("%s: output %0d still holds %0d cells", what, drained_output, left));
      wait_cycles(20);
    end

    // timed cells, credits and the dequeues beside the repair
    start = cycle + 30;
    foreach (timed[i]) begin
      void'(queue_cell((1 + i) % PORTS, timed[i] / 4, timed[i] % 4, 0, start + cell_offset));
      if (used[timed[i]]) links++;
      used[timed[i]] = 1'b1;
    end
    while (cycle < start) @(posedge clk);
    give_credits(0, 1);
    /* verilator unroll_disable */
    for (int t = 1; t <= 40; t++) begin
      @(posedge clk);
      if (t == read_offset) begin
        foreach (read_outputs[i]) give_credits(read_outputs[i], 1);
      end
      if (t == second_offset && second_output >= 0) begin
        give_credits(second_output, 1);
      end
    end
    wait_cycles(100);

    // every cell leaves in order after one repair for each fault
    set_receivers(RCV_AT_ONCE, 16);
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) give_credits(o, 16 - int'(credit_arrivals[o].size()));
    wait_drain(3000, what);
    if (qm_fault_pkg::next_writes != links || qm_fault_pkg::prev_writes != links + victims.size()) begin
      fail($sformatf("%s: %0d next and %0d prev entry writes, expected %0d and %0d", what, qm_fault_pkg::next_writes,
                     qm_fault_pkg::prev_writes, links, links + victims.size()));
    end
    reg_expect(REG_REPAIR_COUNT, 32'(victims.size()), 32'hFFFF_FFFF, $sformatf("%s: REPAIR_COUNT", what));
    reg_expect(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, $sformatf("%s: QUEUE_FAILED", what));
  endtask

  task automatic test_link_merge();
    // Cell 14 shares the prev row of cell 2 and is linked in the cycle of the repair write.
    link_case("repair write beside a link write of its row",
              '{0, 0, 31, 31, 31, 31, 31, 31, 31, 31, 31, 31},
              '{1}, '{31, 31}, -1, '{}, 0, -1, 0, -1);

    // Cell 14 shares the prev row of cell 2 and of the second cells of queues 4 and 8, whose
    // dequeues hold its link write until the repair write joins it.
    link_case("repair write onto a held link write",
              '{0, 0, 4, 8, 31, 4, 31, 31, 31, 8, 31, 31, 31},
              '{1}, '{31}, -1, '{1, 2}, 7, -1, 0, -1);

    // Both write buffer slots fill at the first repair write: cell 37 is held by the dequeue of
    // queue 4 and cell 38 is linked beside the repair write. Output 6 has returned seven rows to
    // each of banks 0 and 1 beforehand, so the next cells alternate between them and keep the
    // slots full, while the dequeue of queue 0 and the walk of queue 20 read the row of the first
    // repair write. The repair write of queue 20 then waits for a free slot, with the last cell
    // linked beside it.
    link_case("second repair write with the write buffer full",
              '{24, 24,  0, 31, 24,  0, 20,  4, 24, 24, 31, 31, 24, 20, 31, 31,
                24, 24, 31, 31, 24, 24, 31, 31, 24, 24, 31, 31, 31, 24, 31, 31,
                 4, 24, 31, 31},
              '{3, 9}, '{31, 31, 31, 31, 31, 31, 31, 31}, -1, '{1}, 7, 5, 2, 6);
    check_idle_counters("after merged pointer writes");
  endtask
