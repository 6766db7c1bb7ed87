  // TEST: SUSTAINED TRAFFIC
  // Every input sends at line rate while a queue stands at every output. The queues are built
  // while the receivers hold their cells, then the receivers drain at line rate as well, so each
  // queue keeps its depth while every cell passes through it.
  localparam int SUSTAIN_DEPTH = 80;        // cells built up for each output
  localparam int SUSTAIN_CYCLES = 19000;    // held window, 20.3 us at 937.5 MHz
  localparam int SUSTAIN_FLOOR = 16;        // fewest cells a standing queue may hold
  localparam int SUSTAIN_RATE = 830;        // cells per 1,000 cycles, line rate being 833
  localparam int SUSTAIN_BUFFERS = 16;      // receiver buffers

  logic sustain_watch_stop = 1'b1;
  logic sustain_watch_done = 1'b0;
  int   sustain_count_min [PORTS];
  int   sustain_count_max [PORTS];
  int   sustain_used_min = 0;
  int   sustain_used_max = 0;
  int   sustain_samples = 0;

  // One class for each output, so that a single queue carries all of its cells.
  function automatic int sustain_queue(input int o);
    return 4 * o + o % CLASSES;
  endfunction

  // Each input sends to every output once in each group of eight cells, in shuffled order, so
  // that no output's share drifts over the run.
  function automatic void queue_spread(input int port, input int count, input longint first_due);
    int order [PORTS];
    int pick;
    int swap;
    int dest;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      if (i % PORTS == 0) begin
        /* verilator unroll_disable */
        for (int o = 0; o < PORTS; o++) order[o] = o;
        /* verilator unroll_disable */
        for (int o = PORTS - 1; o > 0; o--) begin
          pick = rnd_range(port, 0, o);
          swap = order[o];
          order[o] = order[pick];
          order[pick] = swap;
        end
      end
      dest = order[i % PORTS];
      void'(queue_cell(port, dest, dest % CLASSES, 0, first_due + (longint'(i) * 48) / 5));
    end
  endfunction

  // Queue counts and rows in use, read through the register port while traffic runs. A read
  // that ends after the window is not counted.
  task automatic watch_standing_queues();
    logic [31:0] data;
    int count;
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      sustain_count_min[o] = CELLS;
      sustain_count_max[o] = 0;
    end
    sustain_used_min = CELLS;
    sustain_used_max = 0;
    sustain_samples = 0;
    while (!sustain_watch_stop) begin
      /* verilator unroll_disable */
      for (int o = 0; o < PORTS; o++) begin
        reg_read(REG_QUEUE_BASE + 16'(4 * sustain_queue(o)), data);
        if (sustain_watch_stop) break;
        count = int'(data[10:0]);
        if (count < sustain_count_min[o]) sustain_count_min[o] = count;
        if (count > sustain_count_max[o]) sustain_count_max[o] = count;
        if (data[17:16] != 2'd0) begin
          fail($sformatf("standing queue %0d in state %0d", sustain_queue(o), data[17:16]));
        end
      end
      if (sustain_watch_stop) break;
      reg_read(REG_BUFFER_USED, data);
      if (sustain_watch_stop) break;
      if (int'(data) < sustain_used_min) sustain_used_min = int'(data);
      if (int'(data) > sustain_used_max) sustain_used_max = int'(data);
      sustain_samples++;
    end
    sustain_watch_done = 1'b1;
  endtask

  task automatic test_sustained();
    longint first_due;
    longint stood;
    longint limit;
    longint accepted_from;
    longint started_from;
    longint input_from [PORTS];
    longint dest_from [PORTS];
    longint output_from [PORTS];
    realtime stood_ns;
    realtime end_ns;
    int backlog;
    int backlog_min [PORTS];
    int backlog_max [PORTS];
    int per_port;
    int accepted_rate;
    int started_rate;
    logic built;

    // The receivers announce their buffers but keep the cells they get, so every output sends
    // that many cells and then holds no credit while its queue builds.
    pace_num = 0;
    pace_den = 48;
    accepted_from = cells_accepted;
    set_receivers(RCV_PACED, SUSTAIN_BUFFERS);
    announce_credits();
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      output_from[o] = started_by_port[o];
      dest_from[o] = accepted_by_dest[o];
    end
    first_due = cycle + 20;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      queue_spread(p, (SUSTAIN_CYCLES + 2500) * 5 / 48, first_due + rnd_range(RNG_TEST, 0, 9));
    end

    // receivers full, credits spent
    limit = cycle + 2 * (SUSTAIN_DEPTH + SUSTAIN_BUFFERS) * 48 / 5;
    do begin
      @(posedge clk);
      built = 1'b1;
      /* verilator unroll_disable */
      for (int o = 0; o < PORTS; o++) begin
        if (started_by_port[o] - output_from[o] < SUSTAIN_BUFFERS) built = 1'b0;
      end
    end while (!built && cycle < limit);
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      reg_expect(REG_CREDIT_BASE + 16'(4 * o), 32'd0, 32'hFFFF_FFFF, $sformatf("credits of output %0d with its receiver full", o));
    end

    // queues built
    do begin
      @(posedge clk);
      built = 1'b1;
      /* verilator unroll_disable */
      for (int o = 0; o < PORTS; o++) begin
        if (accepted_by_dest[o] - dest_from[o] < SUSTAIN_DEPTH + SUSTAIN_BUFFERS) built = 1'b0;
      end
    end while (!built && cycle < limit);
    if (!built) fail("queues not built at line rate");
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      if (started_by_port[o] - output_from[o] != SUSTAIN_BUFFERS) begin
        fail($sformatf("output %0d sent %0d cells on %0d credits", o, started_by_port[o] - output_from[o], SUSTAIN_BUFFERS));
      end
    end

    // The receivers drain at line rate from here on, and each credit they return takes a cell.
    // The window opens once every row has been written, so that each row taken after that is
    // one that a cell freed.
    pace_num = 5;
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) rcv_acc[o] = 0;
    $display("sustained: %0d cells waiting for each output, receivers drain from cycle %0d (%0.1f ns)",
             SUSTAIN_DEPTH, cycle, $realtime);
    while (cells_accepted - accepted_from < CELLS && cycle < limit + CELLS) @(posedge clk);
    if (cells_accepted - accepted_from < CELLS) fail("fewer cells written than the buffer has rows");
    stood = cycle;
    stood_ns = $realtime;
    accepted_from = cells_accepted;
    started_from = cells_started;
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      input_from[o] = accepted_by_port[o];
      output_from[o] = started_by_port[o];
      backlog_min[o] = CELLS;
      backlog_max[o] = 0;
    end
    sustain_watch_stop = 1'b0;
    sustain_watch_done = 1'b0;
    fork
      watch_standing_queues();
    join_none

    // WINDOW
    repeat (SUSTAIN_CYCLES) begin
      @(posedge clk);
      /* verilator unroll_disable */
      for (int o = 0; o < PORTS; o++) begin
        backlog = int'(accepted_by_dest[o] - started_by_port[o]);
        if (backlog < backlog_min[o]) backlog_min[o] = backlog;
        if (backlog > backlog_max[o]) backlog_max[o] = backlog;
      end
    end
    end_ns = $realtime;
    accepted_rate = int'((cells_accepted - accepted_from) * 1000 / SUSTAIN_CYCLES);
    started_rate = int'((cells_started - started_from) * 1000 / SUSTAIN_CYCLES);
    sustain_watch_stop = 1'b1;
    wait (sustain_watch_done);

    $display("FIGURE sustained_stood_ns %0d", longint'(stood_ns));
    $display("FIGURE sustained_end_ns %0d", longint'(end_ns));
    $display("FIGURE sustained_cells_per_kcycle %0d", started_rate);
    $display("sustained: queues stood at cycle %0d (%0.1f ns), window held %0d cycles to %0.1f ns",
             stood, stood_ns, SUSTAIN_CYCLES, end_ns);
    $display("sustained: %0d cells in and %0d out per 1000 cycles, %0d register samples, rows in use %0d to %0d",
             accepted_rate, started_rate, sustain_samples, sustain_used_min, sustain_used_max);

    // the window's figures
    per_port = SUSTAIN_CYCLES * 5 / 48 - 2;
    if (started_rate < SUSTAIN_RATE || accepted_rate < SUSTAIN_RATE) begin
      fail($sformatf("sustained traffic at %0d cells in and %0d out per 1000 cycles", accepted_rate, started_rate));
    end
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      $display("sustained: output %0d queue %0d holds %0d to %0d cells, %0d to %0d waiting",
               o, sustain_queue(o), sustain_count_min[o], sustain_count_max[o], backlog_min[o], backlog_max[o]);
      if (src_queue[o].size() == 0) fail($sformatf("input %0d ran out of cells in the window", o));
      if (accepted_by_port[o] - input_from[o] < per_port) begin
        fail($sformatf("input %0d sent %0d cells in the window, line rate is %0d", o, accepted_by_port[o] - input_from[o], per_port + 2));
      end
      if (started_by_port[o] - output_from[o] < per_port) begin
        fail($sformatf("output %0d sent %0d cells in the window, line rate is %0d", o, started_by_port[o] - output_from[o], per_port + 2));
      end
      if (sustain_count_min[o] < SUSTAIN_FLOOR || backlog_min[o] < SUSTAIN_FLOOR) begin
        fail($sformatf("queue %0d fell to %0d cells (%0d waiting)", sustain_queue(o), sustain_count_min[o], backlog_min[o]));
      end
      if (lag_max[o] > 24) fail($sformatf("port %0d fell %0d cycles behind line rate", o, lag_max[o]));
    end
    if (sustain_samples < 4) fail($sformatf("only %0d register samples in the window", sustain_samples));
    if (sustain_used_max > 3 * CELLS / 4) fail($sformatf("%0d rows in use in the window", sustain_used_max));

    // every cell leaves, and nothing was dropped or repaired
    drain_all(4000, "after sustained traffic");
    reg_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after sustained traffic");
    reg_expect(REG_REPAIR_COUNT, 32'd0, 32'hFFFF_FFFF, "REPAIR_COUNT after sustained traffic");
    reg_expect(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, "QUEUE_FAILED after sustained traffic");
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_01C7, "STATUS after sustained traffic");
  endtask
