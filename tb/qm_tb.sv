module qm_tb;
  import qm_pkg::*;

  // TEST SELECTION
  string test_name = "workload";
  int    test_part = 0;
  int    test_seed = 1;
  real   clk_period_ns = 1.0667;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // A test may lengthen one low phase of reg_clk to move the register port against clk.
  real   reg_clk_stretch = 0.0;

  initial begin
    #0.3;
    forever begin
      #4.0 reg_clk = ~reg_clk;
      if (!reg_clk && reg_clk_stretch > 0.0) begin
        #(reg_clk_stretch);
        reg_clk_stretch = 0.0;
      end
    end
  end

  // DUT
  logic                        rst_n = 1'b0;
  logic                        reg_rst_n = 1'b0;
  logic [PORTS-1:0][63:0]      rx_data = '0;
  logic [PORTS-1:0]            rx_valid = '0;
  logic [PORTS-1:0]            rx_first = '0;
  logic [PORTS-1:0][PORT_W-1:0] rx_dest = '0;
  logic [PORTS-1:0][1:0]       rx_class = '0;
  logic [PORTS-1:0]            rx_ready;
  logic [PORTS-1:0][63:0]      tx_data;
  logic [PORTS-1:0]            tx_valid;
  logic [PORTS-1:0]            tx_first;
  logic [PORTS-1:0][1:0]       tx_class;
  logic [PORTS-1:0]            tx_credit = '0;
  logic                        reg_req = 1'b0;
  logic                        reg_write = 1'b0;
  logic [15:0]                 reg_addr = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        scan_en = 1'b0;
  logic [SCAN_PORTS-1:0]       scan_in = '0;
  logic [SCAN_PORTS-1:0]       scan_out;

  // PIN DRIVERS
  // Inputs change a quarter period after the edge, so that flip-flops behind a clock gate, which
  // see the edge a delta later in a zero-delay simulation, still sample the old value.
  logic                        pin_rst_n = 1'b0;
  logic                        pin_reg_rst_n = 1'b0;
  logic [PORTS-1:0][63:0]      pin_rx_data = '0;
  logic [PORTS-1:0]            pin_rx_valid = '0;
  logic [PORTS-1:0]            pin_rx_first = '0;
  logic [PORTS-1:0][PORT_W-1:0] pin_rx_dest = '0;
  logic [PORTS-1:0][1:0]       pin_rx_class = '0;
  logic [PORTS-1:0]            pin_tx_credit = '0;
  logic                        pin_reg_req = 1'b0;
  logic                        pin_reg_write = 1'b0;
  logic [15:0]                 pin_reg_addr = '0;
  logic [31:0]                 pin_reg_wdata = '0;

  always @(posedge clk) begin
    #(clk_period_ns / 4.0);
    if (pin_rst_n != rst_n) pin_rst_n = rst_n;
    if (pin_rx_data != rx_data) pin_rx_data = rx_data;
    if (pin_rx_valid != rx_valid) pin_rx_valid = rx_valid;
    if (pin_rx_first != rx_first) pin_rx_first = rx_first;
    if (pin_rx_dest != rx_dest) pin_rx_dest = rx_dest;
    if (pin_rx_class != rx_class) pin_rx_class = rx_class;
    if (pin_tx_credit != tx_credit) pin_tx_credit = tx_credit;
  end

  always @(posedge reg_clk) begin
    #2.0;
    if (pin_reg_rst_n != reg_rst_n) pin_reg_rst_n = reg_rst_n;
    if (pin_reg_req != reg_req) pin_reg_req = reg_req;
    if (pin_reg_write != reg_write) pin_reg_write = reg_write;
    if (pin_reg_addr != reg_addr) pin_reg_addr = reg_addr;
    if (pin_reg_wdata != reg_wdata) pin_reg_wdata = reg_wdata;
  end

  qm_top dut (
    .clk       (clk),
    .rst_n     (pin_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (pin_reg_rst_n),
    .rx_data   (pin_rx_data),
    .rx_valid  (pin_rx_valid),
    .rx_first  (pin_rx_first),
    .rx_dest   (pin_rx_dest),
    .rx_class  (pin_rx_class),
    .rx_ready  (rx_ready),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .tx_class  (tx_class),
    .tx_credit (pin_tx_credit),
    .reg_req   (pin_reg_req),
    .reg_write (pin_reg_write),
    .reg_addr  (pin_reg_addr),
    .reg_wdata (pin_reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CYCLE COUNTERS
  // Every monitor reads the count before the edge updates it, so an event seen at an edge and
  // the count read by a test task resumed at that edge agree.
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  longint cycle = 0;
  longint reg_cycle = 0;
  longint watchdog_cycles = 400000;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // ERRORS
  int error_count = 0;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Before the first main reset has acted the macro ports hold their power-up state, so
  // collisions are cleared without being judged until that reset has been released.
  logic collisions_judged = 1'b0;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (!collisions_judged) begin
      qm_fault_pkg::collisions = 0;
    end else if (qm_fault_pkg::collisions != 0) begin
      fail($sformatf("pointer macro read of a row in the cycle of its write (%0d)", qm_fault_pkg::collisions));
      qm_fault_pkg::collisions = 0;
    end
  end

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does to $urandom.
  logic [63:0] rng [16];

  function automatic int unsigned rnd(input int stream);
    logic [63:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x[47:16];
  endfunction

  function automatic int rnd_range(input int stream, input int low, input int high);
    return low + int'(rnd(stream) % (high - low + 1));
  endfunction

  localparam int RNG_TEST = 8;
  localparam int RNG_JUNK = 10;

  // CELL DATA
  // Beat 0 carries a tag from which the id is recovered, every other bit is a hash of id and beat.
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] id_tag(input logic [31:0] id);
    return id * 32'h9E37_79B1;
  endfunction

  function automatic logic [63:0] beat_data(input logic [31:0] id, input int beat);
    logic [63:0] hash;
    hash = mix64({id, 29'd0, beat[2:0]});
    if (beat == 0) begin
      return {id_tag(id), hash[31:0]};
    end
    return hash;
  endfunction

  typedef struct packed {
    logic [31:0] id;
    logic [2:0]  port;
    logic [2:0]  dest;
    logic [1:0]  cls;
    logic [3:0]  beats;      // 8 for a whole cell, fewer for a cell cut short by the sender
    logic        stray;      // beats without rx_first
    logic [7:0]  gap;        // idle cycles before the first beat
    logic [3:0]  inner_gap;  // longest idle run between beats
    logic [31:0] due;        // earliest cycle of the first beat
    logic [31:0] accept;
    logic        optional;   // may be lost to a reset, a reinitialization or a failed queue
  } cell_t;

  // SCOREBOARD STATE
  cell_t       src_queue [PORTS][$];
  cell_t       expected [QUEUES][$];
  cell_t       cell_info [int unsigned];
  int unsigned id_of_tag [int unsigned];
  bit          delivered [int unsigned];
  logic        queue_relaxed [QUEUES];
  logic        priority_check [PORTS];
  int unsigned next_id = 0;

  longint      cells_accepted = 0;
  longint      accepted_by_port [PORTS];
  longint      accepted_by_dest [PORTS];
  longint      cells_started = 0;
  longint      started_by_port [PORTS];
  longint      delivered_by_queue [QUEUES];
  longint      cut_cells = 0;
  longint      ingress_cut = 0;
  int          reset_outcomes [4];    // write or read, acknowledged before or after the reset
  longint      start_log [PORTS][$];
  logic        start_logging = 1'b0;

  int          lag_max [PORTS];
  int          latency_max = 0;
  int          latency_min = 1000;
  logic        latency_probe = 1'b0;

  // RESET BOOKKEEPING
  longint      main_fall_cycle = 0;
  longint      main_rise_cycle = NEVER;
  longint      reg_fall_cycle = 0;
  longint      reg_rise_cycle = NEVER;
  logic        main_fall_tracking = 1'b1;
  logic        main_left_tracking = 1'b0;
  int          main_fall_reg_edges = 0;
  int          main_left_reg_edges = 0;
  int          holdoff_reg_edges = 0;
  realtime     main_left_time = 0.0;
  longint      main_ready_reg_cycle = 0;
  longint      ingress_closed_at = NEVER;

  // The Resets section can be read to end the window one edge earlier or later at either end,
  // so only edges that both readings put inside it are checked.
  function automatic logic main_window(input longint at);
    return at >= main_fall_cycle + 4 && at <= main_rise_cycle + 2;
  endfunction

  function automatic logic credit_ignored(input longint at);
    return at >= main_fall_cycle + 3 && at <= main_rise_cycle + 2;
  endfunction

  // CELL SOURCES
  function automatic int unsigned queue_cell(input int port, input int dest, input int cls,
                                             input int gap = 0, input longint due = 0,
                                             input int beats = 8, input int inner_gap = 0);
    cell_t record;
    next_id++;
    record = '0;
    record.id = next_id;
    record.port = 3'(port);
    record.dest = 3'(dest);
    record.cls = 2'(cls);
    record.beats = 4'(beats);
    record.gap = 8'(gap);
    record.inner_gap = 4'(inner_gap);
    record.due = 32'(due);
    id_of_tag[id_tag(next_id)] = next_id;
    src_queue[port].push_back(record);
    return next_id;
  endfunction

  function automatic void queue_stray(input int port, input int beats, input int gap = 0);
    cell_t record;
    next_id++;
    record = '0;
    record.id = next_id;
    record.port = 3'(port);
    record.beats = 4'(beats);
    record.stray = 1'b1;
    record.gap = 8'(gap);
    src_queue[port].push_back(record);
  endfunction

  // INGRESS SENDERS
  cell_t  cur_cell [PORTS];
  logic   cur_busy [PORTS];
  int     cur_beat [PORTS];
  logic   cur_cut [PORTS];
  int     idle_left [PORTS];

  function automatic void accept_cell(input int port);
    cell_t record;
    int q;
    record = cur_cell[port];
    record.accept = 32'(cycle);
    q = 4 * int'(record.dest) + int'(record.cls);
    record.optional = queue_relaxed[q];
    expected[q].push_back(record);
    cell_info[record.id] = record;
    cells_accepted++;
    accepted_by_port[port]++;
    accepted_by_dest[record.dest]++;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      // beat moved at this edge
      if (cycle >= 4 && rx_valid[p] && rx_ready[p]) begin
        if (!cur_busy[p]) begin
          fail($sformatf("port %0d: beat taken with no beat offered", p));
        end else begin
          if (!cur_cell[p].stray && !cur_cut[p]) begin
            if (cur_beat[p] == 0) begin
              if (cycle > ingress_closed_at) begin
                fail($sformatf("port %0d: cell %0d started while traffic was disabled", p, cur_cell[p].id));
              end
              if (cur_cell[p].due != 0 && cycle - longint'(cur_cell[p].due) > lag_max[p]) begin
                lag_max[p] = int'(cycle - longint'(cur_cell[p].due));
              end
            end
            if (cur_beat[p] == 7) begin
              accept_cell(p);
            end
          end
          if (cur_beat[p] == int'(cur_cell[p].beats) - 1) begin
            cur_busy[p] = 1'b0;
          end else begin
            cur_beat[p]++;
            idle_left[p] = (cur_cell[p].inner_gap == 0) ? 0 : rnd_range(p, 0, int'(cur_cell[p].inner_gap));
          end
        end
      end

      // rx_ready holds through a cell
      if (cycle >= 4 && rst_n && cycle > main_rise_cycle + 3 && cur_busy[p] && !cur_cell[p].stray &&
          !cur_cut[p] && cur_beat[p] > 0 && !rx_ready[p]) begin
        fail($sformatf("port %0d: rx_ready low after beat %0d of cell %0d", p, cur_beat[p], cur_cell[p].id));
      end

      // a main reset cuts the cell in progress
      if (!rst_n && cur_busy[p] && cur_beat[p] > 0 && !cur_cut[p] && !cur_cell[p].stray) begin
        cur_cut[p] = 1'b1;
        ingress_cut++;
      end

      // next beat
      if (!cur_busy[p] && src_queue[p].size() > 0) begin
        cur_cell[p] = src_queue[p].pop_front();
        cur_busy[p] = 1'b1;
        cur_beat[p] = 0;
        cur_cut[p] = 1'b0;
        idle_left[p] = int'(cur_cell[p].gap);
      end
      if (cur_busy[p] && idle_left[p] == 0 && cycle >= longint'(cur_cell[p].due)) begin
        rx_valid[p] <= 1'b1;
        rx_first[p] <= (cur_beat[p] == 0) && !cur_cell[p].stray;
        rx_data[p] <= cur_cell[p].stray ? {rnd(RNG_JUNK), rnd(RNG_JUNK)} : beat_data(cur_cell[p].id, cur_beat[p]);
        if (cur_beat[p] == 0 && !cur_cell[p].stray) begin
          rx_dest[p] <= cur_cell[p].dest;
          rx_class[p] <= cur_cell[p].cls;
        end else begin
          rx_dest[p] <= 3'(rnd(RNG_JUNK));
          rx_class[p] <= 2'(rnd(RNG_JUNK));
        end
      end else begin
        if (cur_busy[p] && idle_left[p] > 0) begin
          idle_left[p]--;
        end
        rx_valid[p] <= 1'b0;
        if (cur_busy[p]) begin
          rx_first[p] <= 1'(rnd(RNG_JUNK));
          rx_data[p] <= {rnd(RNG_JUNK), rnd(RNG_JUNK)};
          rx_dest[p] <= 3'(rnd(RNG_JUNK));
          rx_class[p] <= 2'(rnd(RNG_JUNK));
        end
      end
    end
  end

  function automatic logic senders_busy();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (cur_busy[p] || src_queue[p].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // EGRESS RECEIVERS AND CREDITS
  localparam int RCV_AT_ONCE = 0;   // a credit goes back at the first beat of every cell
  localparam int RCV_PACED = 1;     // buffers drain at pace_num / pace_den cells per cycle
  localparam int RCV_MANUAL = 2;    // credits only from give_credits

  int          rcv_mode [PORTS];
  int          rcv_buffers [PORTS];
  int          rcv_occupied [PORTS];
  int          rcv_acc [PORTS];
  int          credit_pending [PORTS];
  longint      credit_arrivals [PORTS][$];
  int          pace_num = 5;
  int          pace_den = 48;
  logic        credit_overflow_expected = 1'b0;
  logic        inject_credit_in_reset = 1'b0;

  logic        rcv_active [PORTS];
  int          rcv_count [PORTS];
  logic [1:0]  rcv_class [PORTS];
  logic [63:0] rcv_data [PORTS][8];

  function automatic void check_priority(input int o, input int cls);
    cell_t entry;
    if (!priority_check[o]) begin
      return;
    end
    /* verilator unroll_disable */
    for (int c = 0; c < cls; c++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < expected[4 * o + c].size(); j++) begin
        entry = expected[4 * o + c][j];
        if (!entry.optional) begin
          if (longint'(entry.accept) + 8 * STAGE_DEPTH + 12 <= cycle) begin
            fail($sformatf("output %0d: class %0d cell started while class %0d cell %0d (accepted at %0d) waits",
                           o, cls, c, entry.id, entry.accept));
          end
          break;
        end
      end
    end
  endfunction

  function automatic void cell_received(input int o);
    logic [31:0] tag;
    int unsigned id;
    cell_t record;
    int q;
    int index;
    q = 4 * o + int'(rcv_class[o]);
    tag = rcv_data[o][0][63:32];
    if (!id_of_tag.exists(tag)) begin
      fail($sformatf("output %0d: cell with unknown first beat %h", o, rcv_data[o][0]));
      return;
    end
    id = id_of_tag[tag];
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++) begin
      if (rcv_data[o][b] != beat_data(id, b)) begin
        fail($sformatf("output %0d: cell %0d beat %0d is %h, expected %h", o, id, b, rcv_data[o][b], beat_data(id, b)));
        return;
      end
    end
    if (delivered.exists(id)) begin
      fail($sformatf("output %0d: cell %0d delivered twice", o, id));
      return;
    end
    if (!cell_info.exists(id)) begin
      fail($sformatf("output %0d: cell %0d was never accepted (cut or truncated)", o, id));
      return;
    end
    record = cell_info[id];
    if (int'(record.dest) != o || record.cls != rcv_class[o]) begin
      fail($sformatf("output %0d class %0d: cell %0d belongs to output %0d class %0d", o, rcv_class[o], id, record.dest, record.cls));
      return;
    end
    index = -1;
    /* verilator unroll_disable */
    for (int j = 0; j < expected[q].size(); j++) begin
      if (expected[q][j].id == id) begin
        index = j;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("output %0d: cell %0d of queue %0d left after a reset or reinitialization had cleared it", o, id, q));
      return;
    end
    record = expected[q][index];
    expected[q].delete(index);
    /* verilator unroll_disable */
    for (int j = index - 1; j >= 0; j--) begin
      if (expected[q][j].port == record.port) begin
        if (!expected[q][j].optional) begin
          fail($sformatf("queue %0d: cell %0d (port %0d, accepted %0d) left before cell %0d (accepted %0d)",
                         q, id, record.port, record.accept, expected[q][j].id, expected[q][j].accept));
        end
        expected[q].delete(j);
      end
    end
    delivered[id] = 1'b1;
    delivered_by_queue[q]++;
  endfunction

  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (cycle >= 4) begin
        if (main_window(cycle) && tx_valid[o]) begin
          fail($sformatf("output %0d: tx_valid high in main reset", o));
        end
        if (main_window(cycle) && rx_ready[o]) begin
          fail($sformatf("port %0d: rx_ready high in main reset", o));
        end

        // egress framing and scoreboard
        if (tx_valid[o]) begin
          if (tx_first[o]) begin
            if (rcv_active[o]) begin
              fail($sformatf("output %0d: new cell after %0d beats", o, rcv_count[o]));
            end
            rcv_active[o] = 1'b1;
            rcv_count[o] = 0;
            rcv_class[o] = tx_class[o];
            cells_started++;
            started_by_port[o]++;
            if (start_logging) begin
              start_log[o].push_back(cycle);
            end
            if (credit_arrivals[o].size() == 0) begin
              fail($sformatf("output %0d: cell started without a credit", o));
            end else if (credit_arrivals[o].pop_front() > cycle - 6) begin
              fail($sformatf("output %0d: cell started too soon after its only credit", o));
            end
            if (rcv_mode[o] == RCV_AT_ONCE) begin
              credit_pending[o]++;
            end else begin
              rcv_occupied[o]++;
            end
            check_priority(o, int'(tx_class[o]));
            if (latency_probe && id_of_tag.exists(tx_data[o][63:32])) begin
              int unsigned id;
              int latency;
              id = id_of_tag[tx_data[o][63:32]];
              if (cell_info.exists(id)) begin
                latency = int'(cycle - longint'(cell_info[id].accept));
                if (latency > latency_max) latency_max = latency;
                if (latency < latency_min) latency_min = latency;
              end
            end
          end else if (!rcv_active[o]) begin
            fail($sformatf("output %0d: beat without tx_first outside a cell", o));
          end
          if (rcv_active[o]) begin
            if (tx_class[o] != rcv_class[o]) begin
              fail($sformatf("output %0d: tx_class changed inside a cell", o));
            end
            rcv_data[o][rcv_count[o]] = tx_data[o];
            rcv_count[o]++;
            if (rcv_count[o] == 8) begin
              cell_received(o);
              rcv_active[o] = 1'b0;
            end
          end
        end else if (rcv_active[o]) begin
          if (!rst_n || cycle <= main_rise_cycle + 3) begin
            cut_cells++;
          end else begin
            fail($sformatf("output %0d: tx_valid fell after %0d beats", o, rcv_count[o]));
          end
          rcv_active[o] = 1'b0;
        end

        // credits the block counts at this edge
        if (credit_ignored(cycle)) begin
          credit_arrivals[o].delete();
        end else if (tx_credit[o]) begin
          if (credit_arrivals[o].size() >= CREDIT_MAX) begin
            credit_overflow_expected = 1'b1;
          end else begin
            credit_arrivals[o].push_back(cycle);
          end
        end
      end

      // receiver drain and credit pulses
      if (rcv_mode[o] == RCV_PACED) begin
        rcv_acc[o] += pace_num;
        if (rcv_acc[o] >= pace_den) begin
          rcv_acc[o] -= pace_den;
          if (rcv_occupied[o] > 0) begin
            rcv_occupied[o]--;
            credit_pending[o]++;
          end
        end
      end
      if (rst_n && cycle >= main_rise_cycle + 3 && credit_pending[o] > 0) begin
        tx_credit[o] <= 1'b1;
        credit_pending[o]--;
      end else if (inject_credit_in_reset && !rst_n && cycle >= main_fall_cycle + 3) begin
        tx_credit[o] <= 1'b1;
      end else begin
        tx_credit[o] <= 1'b0;
      end
    end
  end

  function automatic logic egress_busy();
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      if (rcv_active[o]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int mandatory_left();
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int q = 0; q < QUEUES; q++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < expected[q].size(); j++) begin
        if (!expected[q][j].optional) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void set_receiver(input int o, input int mode, input int buffers);
    rcv_mode[o] = mode;
    rcv_buffers[o] = buffers;
  endfunction

  function automatic void set_receivers(input int mode, input int buffers);
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      set_receiver(o, mode, buffers);
    end
  endfunction

  function automatic void announce_credits();
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      if (rcv_mode[o] != RCV_MANUAL) begin
        credit_pending[o] += rcv_buffers[o];
      end
    end
  endfunction

  function automatic void give_credits(input int o, input int count);
    credit_pending[o] += count;
  endfunction

  function automatic void mark_all_optional();
    /* verilator unroll_disable */
    for (int q = 0; q < QUEUES; q++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < expected[q].size(); j++) begin
        expected[q][j].optional = 1'b1;
      end
    end
  endfunction

  function automatic void mark_queue_optional(input int q);
    /* verilator unroll_disable */
    for (int j = 0; j < expected[q].size(); j++) begin
      expected[q][j].optional = 1'b1;
    end
  endfunction

  function automatic void mark_required(input int unsigned id);
    /* verilator unroll_disable */
    for (int q = 0; q < QUEUES; q++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < expected[q].size(); j++) begin
        if (expected[q][j].id == id) expected[q][j].optional = 1'b0;
      end
    end
  endfunction

  function automatic void clear_expected();
    /* verilator unroll_disable */
    for (int q = 0; q < QUEUES; q++) begin
      expected[q].delete();
    end
  endfunction

  // REGISTER PORT MASTER
  logic   reg_lock = 1'b0;
  logic   reg_req_prev = 1'b0;
  logic   reg_ack_prev = 1'b0;
  longint last_ack_reg_cycle = 0;

  always @(posedge reg_clk) begin
    if (main_fall_tracking) begin
      main_fall_reg_edges++;
    end
    // The register side holds requests for 33 clk cycles after the main domain leaves reset.
    if (main_left_tracking) begin
      main_left_reg_edges++;
      if ($realtime >= main_left_time + 33.0 * clk_period_ns) begin
        holdoff_reg_edges++;
      end
      if (holdoff_reg_edges == 2) begin
        main_ready_reg_cycle = reg_cycle;
      end
    end
    if (reg_cycle >= 4) begin
      if (reg_cycle >= reg_fall_cycle + 4 && reg_cycle <= reg_rise_cycle + 2 && reg_ack) begin
        fail("reg_ack high in register port reset");
      end
      // rst_n is asynchronous to reg_clk, so one edge of margin is allowed
      if (main_fall_tracking && main_fall_reg_edges >= 5 && (!main_left_tracking || holdoff_reg_edges <= 1) && reg_ack) begin
        fail("reg_ack high in main reset");
      end
      if (reg_ack && !reg_ack_prev && !reg_req_prev && reg_cycle > reg_fall_cycle + 4 && reg_rst_n) begin
        fail("reg_ack rose without a request");
      end
    end
    if (main_left_tracking && holdoff_reg_edges > 4) begin
      main_fall_tracking = 1'b0;
      main_left_tracking = 1'b0;
    end
    reg_ack_prev <= reg_ack;
    reg_req_prev <= reg_req;
  end

  // One process runs every access, so that the handshake is compiled once. Tasks post a request
  // and wait for its result.
  logic        request_pending = 1'b0;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] result_data = '0;
  logic        result_completed = 1'b0;

  initial begin
    longint start;
    longint from;
    int edges;
    forever begin
      @(posedge reg_clk);
      if (request_pending && reg_rst_n) begin
        result_completed = 1'b0;
        result_data = '0;
        reg_write <= request_write;
        reg_addr <= request_address;
        reg_wdata <= request_data;
        reg_req <= 1'b1;
        start = reg_cycle;
        edges = 0;
        forever begin
          @(posedge reg_clk);
          edges++;
          if (!reg_rst_n) begin
            break;
          end
          if (reg_ack) begin
            result_completed = 1'b1;
            result_data = reg_rdata;
            last_ack_reg_cycle = reg_cycle;
            break;
          end
          if (edges > 4000) begin
            fail($sformatf("register access to %h never acknowledged", request_address));
            break;
          end
        end
        if (result_completed) begin
          from = (main_ready_reg_cycle > start) ? main_ready_reg_cycle : start;
          if (reg_cycle - from > 17 && !main_fall_tracking) begin
            fail($sformatf("register access to %h acknowledged after %0d reg_clk cycles", request_address, reg_cycle - from));
          end
        end
        reg_req <= 1'b0;
        if (result_completed) begin
          edges = 0;
          do begin
            @(posedge reg_clk);
            edges++;
          end while (reg_ack && reg_rst_n && edges < 200);
          if (edges >= 200) begin
            fail("reg_ack stayed high after reg_req fell");
          end
        end
        request_pending = 1'b0;
      end else if (request_pending) begin
        result_completed = 1'b0;
        request_pending = 1'b0;
      end
    end
  end

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic completed);
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = result_data;
    completed = result_completed;
    reg_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic completed;
    reg_access(1'b0, address, '0, value, completed);
  endtask

  task automatic reg_write32(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic completed;
    reg_access(1'b1, address, value, unused, completed);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic status_expect(input int bit_index, input logic value, input string what);
    reg_expect(REG_STATUS, 32'(value) << bit_index, 32'd1 << bit_index, what);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int max_cycles, input string what);
    logic [31:0] data;
    longint limit;
    limit = cycle + max_cycles;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[bit_index] == value) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles", what, bit_index, value, max_cycles));
        break;
      end
    end
  endtask

  task automatic disable_traffic();
    reg_write32(REG_CONTROL, 32'd0);
    ingress_closed_at = cycle;
  endtask

  task automatic enable_traffic();
    ingress_closed_at = NEVER;
    reg_write32(REG_CONTROL, 32'd1);
    reg_expect(REG_CONTROL, 32'd1, 32'd1, "traffic enable");
  endtask

  // RESETS
  task automatic main_reset(input int low_cycles, input logic announce);
    @(posedge clk);
    rst_n <= 1'b0;
    main_fall_cycle = cycle;
    main_rise_cycle = NEVER;
    main_fall_tracking = 1'b1;
    main_fall_reg_edges = 0;
    main_left_tracking = 1'b0;
    main_left_reg_edges = 0;
    holdoff_reg_edges = 0;
    mark_all_optional();
    repeat (low_cycles) @(posedge clk);
    rst_n <= 1'b1;
    main_rise_cycle = cycle;
    clear_expected();
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      credit_pending[o] = 0;
      rcv_occupied[o] = 0;
      rcv_acc[o] = 0;
    end
    credit_overflow_expected = 1'b0;
    ingress_closed_at = NEVER;
    repeat (2) @(posedge clk);
    main_left_tracking = 1'b1;
    main_left_reg_edges = 0;
    holdoff_reg_edges = 0;
    main_left_time = $realtime;
    if (announce) begin
      announce_credits();
    end
  endtask

  task automatic register_port_reset(input int low_cycles);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_fall_cycle = reg_cycle;
    reg_rise_cycle = NEVER;
    repeat (low_cycles) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_rise_cycle = reg_cycle;
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_senders(input int max_cycles);
    int waited;
    waited = 0;
    while (senders_busy() && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= max_cycles) begin
      fail("senders still busy");
    end
  endtask

  task automatic wait_drain(input int max_cycles, input string what);
    int waited;
    int shown;
    waited = 0;
    while ((senders_busy() || mandatory_left() > 0 || egress_busy()) && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= max_cycles) begin
      shown = 0;
      /* verilator unroll_disable */
      for (int q = 0; q < QUEUES; q++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < expected[q].size(); j++) begin
          if (!expected[q][j].optional && shown < 6) begin
            fail($sformatf("%s: cell %0d of queue %0d from port %0d (accepted %0d) never left",
                           what, expected[q][j].id, q, expected[q][j].port, expected[q][j].accept));
            shown++;
          end
        end
      end
      if (shown == 0) begin
        fail($sformatf("%s: senders or egress still busy", what));
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_delivered(input int unsigned id, input int max_cycles);
    int waited;
    waited = 0;
    while (!delivered.exists(id) && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= max_cycles) begin
      fail($sformatf("cell %0d not delivered within %0d cycles", id, max_cycles));
    end
  endtask

  task automatic check_idle_counters(input string what);
    reg_expect(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, what);
    status_expect(ST_IDLE, 1'b1, what);
    status_expect(ST_CREDIT_OVERFLOW, credit_overflow_expected, what);
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      reg_expect(REG_CREDIT_BASE + 16'(4 * o), 32'(credit_arrivals[o].size()), 32'hFFFF_FFFF,
                 $sformatf("%s, credits of output %0d", what, o));
    end
  endtask

  // TRAFFIC PATTERNS
  function automatic void queue_random(input int port, input int count, input logic [7:0] dests,
                                       input int max_gap, input int max_inner_gap = 0);
    int dest;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      do dest = rnd_range(port, 0, PORTS - 1); while (!dests[dest]);
      void'(queue_cell(port, dest, rnd_range(port, 0, 3), (max_gap == 0) ? 0 : rnd_range(port, 0, max_gap), 0,
                       8, max_inner_gap));
    end
  endfunction

  // Line rate is 5 cells in 48 cycles on every port, as 781.25 Mcells/s over 937.5 MHz.
  function automatic void queue_line_rate(input int port, input int count, input logic [7:0] dests, input longint first_due);
    int dest;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      do dest = rnd_range(port, 0, PORTS - 1); while (!dests[dest]);
      void'(queue_cell(port, dest, rnd_range(port, 0, 3), 0, first_due + (longint'(i) * 48) / 5));
    end
  endfunction

  function automatic void stop_senders();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      src_queue[p].delete();
    end
  endfunction

  // The receiver cannot take credits back, so it stops returning them and lets cells use up
  // what the block holds.
  task automatic take_back_credits(input logic [7:0] outputs);
    int held;
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      if (outputs[o]) set_receiver(o, RCV_MANUAL, 0);
    end
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      if (outputs[o]) begin
        held = credit_arrivals[o].size();
        /* verilator unroll_disable */
        for (int i = 0; i < held; i++) begin
          void'(queue_cell(o, o, i % 4));
        end
      end
    end
    wait_drain(2000, "using up held credits");
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      if (outputs[o] && credit_arrivals[o].size() != 0) begin
        fail($sformatf("output %0d still holds %0d credits", o, credit_arrivals[o].size()));
      end
    end
  endtask

  // FAULT INJECTION
  task automatic arm_link_fault(input int kind, input int victim, input int source, input logic [9:0] mask);
    if (qm_fault_pkg::collisions != 0) begin
      fail("pointer collisions before arming a fault");
    end
    qm_fault_pkg::clear_counters();
    qm_fault_pkg::link_kind = kind;
    qm_fault_pkg::link_victim = victim;
    qm_fault_pkg::link_source = source;
    qm_fault_pkg::link_xor = mask;
  endtask

  task automatic disarm_link_fault();
    qm_fault_pkg::link_kind = 0;
    qm_fault_pkg::link_victim = 0;
    qm_fault_pkg::link_source = 0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint count;
    longint first;
    set_receivers(RCV_AT_ONCE, 16);
    announce_credits();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 2780; i++) begin
        void'(queue_cell(p, p, rnd_range(p, 0, 3)));
      end
    end
    wait_cycles(1000);
    first = cells_started;
    wait_cycles(20000);
    count = cells_started - first;
    $display("FIGURE cells_per_kcycle %0d", count * 1000 / 20000);
    if (count * 1000 / 20000 < 998) begin
      fail($sformatf("workload carried %0d cells in 20000 cycles", count));
    end
    wait_drain(4000, "workload");
  endtask

  // TEST: LINE RATE
  task automatic test_line_rate();
    longint first_due;
    int worst;
    set_receivers(RCV_PACED, 16);
    announce_credits();
    first_due = cycle + 20;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      queue_line_rate(p, 520, 8'hFF, first_due + rnd_range(RNG_TEST, 0, 9));
    end
    wait_senders(8000);
    wait_drain(8000, "line rate");
    worst = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (lag_max[p] > worst) worst = lag_max[p];
      if (lag_max[p] > 24) begin
        fail($sformatf("port %0d fell %0d cycles behind line rate", p, lag_max[p]));
      end
    end
    $display("line rate: %0d cells, worst port lag %0d cycles", cells_accepted, worst);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    int unsigned id;
    set_receivers(RCV_AT_ONCE, 8);
    announce_credits();
    wait_cycles(40);
    latency_probe = 1'b1;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        for (int c = 0; c < CLASSES; c++) begin
          id = queue_cell(p, (p + 3 * round + c) % PORTS, c);
          wait_delivered(id, 200);
          wait_cycles(12);
        end
      end
    end
    latency_probe = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency: %0d to %0d cycles", latency_min, latency_max);
    if (latency_max > 14) begin
      fail($sformatf("empty-buffer latency %0d cycles, limit 14", latency_max));
    end
  endtask

  // TEST: MAIN RESET
  task automatic access_under_main_reset(input logic write, input int offset, input int delay);
    logic [31:0] data;
    logic completed;
    longint fall_reg_cycle;
    logic acked_before;
    logic acked_after;
    reg_write32(REG_CONTROL, write ? 32'd1 : 32'd0);
    // The ID read leaves read data in the crossing that neither outcome of the access can give.
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before a main reset");
    fork
      reg_access(write, REG_CONTROL, 32'd0, data, completed);
      begin
        while (!reg_req) @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        repeat (delay) @(posedge clk);
        fall_reg_cycle = reg_cycle;
        main_reset(40, 1'b1);
      end
    join
    if (!completed) begin
      fail("register access lost in a main reset");
    end
    while (main_fall_tracking) @(posedge reg_clk);
    acked_before = last_ack_reg_cycle <= fall_reg_cycle;
    acked_after = last_ack_reg_cycle > main_ready_reg_cycle;
    if (acked_before) reset_outcomes[write ? 0 : 2]++;
    if (acked_after) reset_outcomes[write ? 1 : 3]++;
    if (write) begin
      reg_read(REG_CONTROL, data);
      if (acked_before && data[0] != 1'b1) fail($sformatf("write acknowledged before a main reset survived it (offset %0d)", offset));
      if (acked_after && data[0] != 1'b0) fail($sformatf("write pending over a main reset was not performed (offset %0d)", offset));
    end else begin
      if (acked_before && data[0] != 1'b0) fail($sformatf("read acknowledged before a main reset lost its data (offset %0d)", offset));
      if (acked_after && data[0] != 1'b1) fail($sformatf("read pending over a main reset did not see the reset value (offset %0d)", offset));
    end
    enable_traffic();
  endtask

  task automatic test_main_reset();
    set_receivers(RCV_AT_ONCE, 16);
    announce_credits();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      queue_random(p, 1400, 8'hFF, 3, 1);
    end

    // mid-traffic, then an access in the first cycle after
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      wait_cycles(250 + rnd_range(RNG_TEST, 0, 60));
      reg_write32(REG_COMMAND, 32'd1);
      status_expect(ST_REINIT_REFUSED, 1'b1, "reinitialization with traffic enabled");
      inject_credit_in_reset = 1'b1;
      main_reset((round % 2 == 0) ? 6 : 40, 1'b0);
      inject_credit_in_reset = 1'b0;
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after a main reset");
      /* verilator unroll_disable */
      for (int o = 0; o < PORTS; o++) begin
        reg_expect(REG_CREDIT_BASE + 16'(4 * o), 32'd0, 32'hFFFF_FFFF, "credits after a main reset");
      end
      reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after a main reset");
      status_expect(ST_REINIT_REFUSED, 1'b0, "sticky bit after a main reset");
      announce_credits();
    end

    // during register accesses
    /* verilator unroll_disable */
    for (int offset = 0; offset < 10; offset++) begin
      wait_cycles(80);
      access_under_main_reset(1'b1, offset, 0);
      wait_cycles(80);
      access_under_main_reset(1'b0, offset, 0);
    end

    // a read cut at each clk cycle of one reg_clk period, so that one reset meets its access
    /* verilator unroll_disable */
    for (int delay = 0; delay < 8; delay++) begin
      wait_cycles(80);
      access_under_main_reset(1'b0, 1, delay);
    end
    stop_senders();
    wait_drain(6000, "main reset");
    if (cut_cells == 0 || ingress_cut == 0) begin
      fail("the resets cut no cell");
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      if (reset_outcomes[i] == 0) fail($sformatf("no access of kind %0d fell clearly before or after a reset", i));
    end
    $display("main reset: %0d cells delivered, %0d egress and %0d ingress cells cut", delivered.num(), cut_cells, ingress_cut);
    $display("main reset: writes acknowledged before %0d, after %0d; reads before %0d, after %0d",
             reset_outcomes[0], reset_outcomes[1], reset_outcomes[2], reset_outcomes[3]);
  endtask

  // TEST: REGISTER PORT RESET
  task automatic test_register_reset();
    logic [31:0] data;
    logic completed;
    int aborted;
    aborted = 0;
    set_receivers(RCV_PACED, 16);
    announce_credits();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      queue_line_rate(p, 560, 8'hFF, cycle + 20 + p);
    end
    wait_cycles(100);
    reg_write32(REG_COMMAND, 32'd1);
    status_expect(ST_REINIT_REFUSED, 1'b1, "reinitialization with traffic enabled");
    /* verilator unroll_disable */
    for (int offset = 0; offset < 12; offset++) begin
      wait_cycles(150);
      fork
        if (offset % 2 == 0) begin
          reg_access(1'b0, REG_STATUS, 32'd0, data, completed);
        end else begin
          reg_access(1'b1, REG_CONTROL, 32'd1, data, completed);
        end
        begin
          while (!reg_req) @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          register_port_reset(5);
          @(posedge reg_clk);
          reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after a register port reset");
        end
      join
      if (!completed) aborted++;
      reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL over a register port reset");
      status_expect(ST_REINIT_REFUSED, 1'b1, "sticky bit over a register port reset");
    end
    wait_senders(8000);
    wait_drain(6000, "register port reset");
    $display("register port reset: %0d of 12 accesses cut by the reset", aborted);
    if (aborted == 0) fail("no access was cut by a register port reset");
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (lag_max[p] > 24) begin
        fail($sformatf("port %0d fell %0d cycles behind line rate", p, lag_max[p]));
      end
    end
  endtask

  // TEST: BIST
  function automatic int macro_rows(input int i);
    if (i < 16) return 256;
    if (i < 20) return 128;
    return 64;
  endfunction

  function automatic int macro_width(input int i);
    return (i < 16) ? 128 : 64;
  endfunction

  function automatic int bist_limit(input int i);
    if (i < 16) return 6000;
    if (i < 20) return 3000;
    return 1500;
  endfunction

  // A fault runs the group of four macros that holds it (one slice, the pointer macros or the free
  // lists), and a clean round runs all 24. The others keep their last result, which is checked too.
  logic [31:0] bist_expect [MACROS];

  task automatic bist_round(input int faulty, input int row, input int bit_index, input logic value,
                            input logic restart, input logic read_all, input logic run_all);
    longint deadline [MACROS];
    logic [31:0] data;
    int first;
    int last;
    qm_fault_pkg::stuck_macro = faulty;
    qm_fault_pkg::stuck_row = row;
    qm_fault_pkg::stuck_bit = bit_index;
    qm_fault_pkg::stuck_value = value;
    first = (faulty < 0 || run_all) ? 0 : 4 * (faulty / 4);
    last = (faulty < 0 || run_all) ? MACROS - 1 : first + 3;
    /* verilator unroll_disable */
    for (int i = first; i <= last; i++) begin
      reg_write32(REG_BIST_BASE + 16'(4 * i), 32'd1);
      deadline[i] = cycle + bist_limit(i);
    end
    reg_read(REG_BIST_BASE + 16'(4 * last), data);
    if (!data[0]) fail($sformatf("BIST of macro %0d not busy after its start", last));
    if (data[1]) fail($sformatf("BIST of macro %0d shows DONE while its test runs (%h)", last, data));
    reg_read(REG_STATUS, data);
    if (!data[ST_BIST_BUSY]) fail("STATUS.BIST_BUSY low while BIST runs");
    if (!data[ST_REINIT_REQUIRED]) fail("STATUS.REINIT_REQUIRED low after a BIST start");

    // A second start must not restart the test, so it would then miss its deadline.
    if (restart) begin
      while (cycle < deadline[0] - bist_limit(0) / 2) @(posedge clk);
      reg_write32(REG_BIST_BASE, 32'd1);
    end

    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      if (i >= first && i <= last) begin
        while (cycle < deadline[i] - bist_limit(i) / 6) @(posedge clk);
        forever begin
          reg_read(REG_BIST_BASE + 16'(4 * i), data);
          if (data[0] && data[1]) fail($sformatf("BIST %0d shows BUSY and DONE together (%h)", i, data));
          if (!data[0] || cycle >= deadline[i]) break;
        end
      end else if (read_all) begin
        reg_read(REG_BIST_BASE + 16'(4 * i), data);
      end else begin
        continue;
      end
      if (i < first || i > last) begin
        if (data != bist_expect[i]) begin
          fail($sformatf("BIST %0d reads %h without a start, expected %h", i, data, bist_expect[i]));
        end
      end else if (data[0] || !data[1]) begin
        fail($sformatf("BIST %0d not done in time (%h)", i, data));
      end else if (i == faulty) begin
        if (!data[2] || int'(data[15:8]) != row) begin
          fail($sformatf("BIST %0d with bit %0d of row %0d stuck at %0d reads %h", i, bit_index, row, value, data));
        end
      end else if (data[2] || data[15:8] != 0) begin
        fail($sformatf("BIST %0d fails with the fault in macro %0d (%h)", i, faulty, data));
      end
      if (i >= first && i <= last) begin
        bist_expect[i] = (i == faulty) ? {16'd0, 8'(row), 8'h06} : 32'h0000_0002;
      end
    end
    status_expect(ST_BIST_BUSY, 1'b0, "BIST_BUSY after every macro is done");
    qm_fault_pkg::stuck_macro = -1;
  endtask

  // March C- meets a stuck bit within its first three elements, a third of the time limit. The
  // fault therefore moves to the next macro after that, and all 24 are tested in one pass with
  // their tests overlapping. Each macro gets its own row, so a result reported against the wrong
  // macro shows.
  task automatic bist_staggered();
    int rows [MACROS];
    int bits [MACROS];
    longint started [MACROS];
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      case (i % 3)
        0: rows[i] = rnd_range(RNG_TEST, 1, macro_rows(i) - 2);
        1: rows[i] = 0;
        default: rows[i] = macro_rows(i) - 1;
      endcase
      bits[i] = rnd_range(RNG_TEST, 0, macro_width(i) - 1);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      qm_fault_pkg::stuck_macro = i;
      qm_fault_pkg::stuck_row = rows[i];
      qm_fault_pkg::stuck_bit = bits[i];
      qm_fault_pkg::stuck_value = 1'(i % 2);
      reg_write32(REG_BIST_BASE + 16'(4 * i), 32'd1);
      started[i] = cycle;
      reg_read(REG_BIST_BASE + 16'(4 * i), data);
      if (data[1:0] != 2'b01) begin
        fail($sformatf("BIST %0d reads %h just after its start, expected BUSY without DONE", i, data));
      end
      while (cycle < started[i] + bist_limit(i) / 3) @(posedge clk);
    end
    qm_fault_pkg::stuck_macro = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      while (cycle < started[i] + bist_limit(i) - bist_limit(i) / 6) @(posedge clk);
      forever begin
        reg_read(REG_BIST_BASE + 16'(4 * i), data);
        if (data[0] && data[1]) fail($sformatf("BIST %0d shows BUSY and DONE together (%h)", i, data));
        if (!data[0] || cycle >= started[i] + bist_limit(i)) break;
      end
      if (data[0] || !data[1]) begin
        fail($sformatf("BIST %0d not done in time (%h)", i, data));
      end else if (!data[2] || int'(data[15:8]) != rows[i]) begin
        fail($sformatf("BIST %0d with bit %0d of row %0d stuck at %0d reads %h", i, bits[i], rows[i], i % 2, data));
      end
      bist_expect[i] = {16'd0, 8'(rows[i]), 8'h06};
    end
    status_expect(ST_BIST_BUSY, 1'b0, "BIST_BUSY after every macro is done");
  endtask

  task automatic traffic_burst(input int cells, input string what);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      queue_random(p, cells, 8'hFF, 4, 1);
    end
    wait_drain(cells * 40, what);
  endtask

  task automatic finish_bist();
    reg_write32(REG_CONTROL, 32'd1);
    reg_expect(REG_CONTROL, 32'd0, 32'd1, "traffic enable while reinitialization is required");
    status_expect(ST_ENABLE_REFUSED, 1'b1, "ENABLE_REFUSED");
    reg_write32(REG_COMMAND, 32'd1);
    wait_status(ST_REINIT_BUSY, 1'b0, 4000, "reinitialization after BIST");
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_00C7, "STATUS after reinitialization");
    reg_expect(REG_COMMAND, 32'd0, 32'hFFFF_FFFF, "COMMAND reads 0");
    enable_traffic();
    traffic_burst(80, "traffic after BIST");
    check_idle_counters("after BIST and traffic");
  endtask

  task automatic test_bist();
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) bist_expect[i] = '0;
    set_receivers(RCV_AT_ONCE, 16);
    announce_credits();
    traffic_burst(60, "traffic before BIST");

    if (test_part == 0) begin
      disable_traffic();
      wait_status(ST_IDLE, 1'b1, 4000, "idle before BIST");
      bist_round(-1, 0, 0, 1'b0, 1'b1, 1'b1, 1'b1);
      bist_staggered();
      bist_round(17, 77, 40, 1'b1, 1'b0, 1'b1, 1'b1);
    end else begin
      // refused starts
      reg_write32(REG_BIST_BASE + 16'd20, 32'd1);
      status_expect(ST_BIST_REFUSED, 1'b1, "BIST start with traffic enabled");
      reg_expect(REG_BIST_BASE + 16'd20, 32'd0, 32'hFFFF_FFFF, "refused BIST leaves its register");
      status_expect(ST_REINIT_REQUIRED, 1'b0, "a refused start requires no reinitialization");
      take_back_credits(8'h08);
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        void'(queue_cell(i, 3, i));
      end
      wait_senders(200);
      wait_cycles(40);
      disable_traffic();
      status_expect(ST_IDLE, 1'b0, "cells held for an output without credits");
      reg_write32(REG_BIST_BASE + 16'd20, 32'd1);
      status_expect(ST_BIST_REFUSED, 1'b1, "BIST start while not idle");
      reg_expect(REG_BIST_BASE + 16'd20, 32'd0, 32'hFFFF_FFFF, "refused BIST leaves its register");
      status_expect(ST_BIST_BUSY, 1'b0, "no BIST after refused starts");
      give_credits(3, 4);
      set_receiver(3, RCV_AT_ONCE, 16);
      wait_drain(400, "cells held for output 3");
      wait_status(ST_IDLE, 1'b1, 4000, "idle before BIST");
      reg_write32(REG_BIST_BASE + 16'd80, 32'd1);
      reg_expect(REG_BIST_BASE + 16'd80, 32'h0000_0001, 32'h0000_FF07, "BIST of macro 20 just after its start");
      status_expect(ST_BIST_REFUSED, 1'b0, "an accepted BIST start clears BIST_REFUSED");
      reg_write32(REG_COMMAND, 32'd1);
      status_expect(ST_REINIT_REFUSED, 1'b1, "reinitialization while BIST runs");
      wait_status(ST_BIST_BUSY, 1'b0, 4000, "BIST of macro 20");
      reg_expect(REG_BIST_BASE + 16'd80, 32'h0000_0002, 32'hFFFF_FFFF, "BIST of macro 20");
      bist_expect[20] = 32'h0000_0002;
      report_faults_together();
      bist_late_start(1);
    end
    finish_bist();
    status_expect(ST_REINIT_REFUSED, 1'b0, "an accepted reinitialization clears REINIT_REFUSED");

    // results and sticky bits return to zero in a main reset
    main_reset(8, 1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      reg_expect(REG_BIST_BASE + 16'(4 * i), 32'd0, 32'hFFFF_FFFF, "BIST result after a main reset");
    end
    reg_expect(REG_STATUS, 32'd2, 32'hFFFF_FFFF, "STATUS after a main reset");
  endtask

  // TEST: LINK REPAIR
  longint repairs_expected = 0;

  logic repair_watch_stop = 1'b1;
  logic repair_seen = 1'b0;

  task automatic watch_repair(input int q);
    logic [31:0] data;
    while (!repair_watch_stop) begin
      reg_read(REG_QUEUE_REPAIR, data);
      if (data[q]) begin
        repair_seen = 1'b1;
        reg_read(REG_QUEUE_BASE + 16'(4 * q), data);
        if (data[17:16] != 2'd1 && data[17:16] != 2'd0) begin
          fail($sformatf("queue %0d under repair shows state %0d", q, data[17:16]));
        end
      end
    end
  endtask

  // kind 0: next fault, 1: prev fault, 2: next fault into its own queue. behind is the number
  // of cells behind the head when the mismatch is found, which is also the length of the walk.
  task automatic repair_case(input int kind, input int behind, input int o, input int cls,
                             input int first_credits, input logic background);
    int q;
    int total;
    int appended;
    int gap_start;
    int gap_length;
    longint others;
    q = 4 * o + cls;
    total = (kind == 1) ? behind + 1 : behind + 2;
    appended = (behind > 20) ? 12 : 0;

    // build the queue alone
    wait_senders(4000);
    wait_cycles(40);
    case (kind)
      0: arm_link_fault(1, 2, 0, 10'h2A5);
      1: arm_link_fault(2, 1, 0, 10'h15A);
      default: arm_link_fault(1, 2, 3, 10'h000);
    endcase
    /* verilator unroll_disable */
    for (int i = 0; i < total; i++) begin
      void'(queue_cell((i < 5) ? o : 4 + (i % 4), o, cls));
      if (i == 4) begin
        wait_senders(200);
        wait_cycles(20);
      end
    end
    wait_senders(4000);
    wait_cycles(30);
    if (qm_fault_pkg::next_writes != total - 1 || qm_fault_pkg::prev_writes != total - 1) begin
      fail($sformatf("%0d enqueues wrote %0d next and %0d prev entries, expected %0d each",
                     total, qm_fault_pkg::next_writes, qm_fault_pkg::prev_writes, total - 1));
    end
    reg_expect(REG_QUEUE_BASE + 16'(4 * q), 32'(total), 32'h0003_07FF, "queue built for a link fault");

    // Dequeue with other outputs busy. Short walks take background from every port, so that
    // enqueues meet the repair write.
    if (background) begin
      /* verilator unroll_disable */
      for (int p = (behind > 20) ? 4 : 0; p < PORTS; p++) begin
        queue_random(p, (behind > 20) ? 90 : 20, 8'hF0, 0);
      end
      wait_cycles(60);
    end
    /* verilator unroll_disable */
    for (int oo = 0; oo < PORTS; oo++) begin
      start_log[oo].delete();
    end
    start_logging = 1'b1;
    repair_watch_stop = 1'b0;
    repair_seen = 1'b0;
    fork
      watch_repair(q);
    join_none
    start_log[o].push_back(cycle + 2);
    give_credits(o, first_credits);
    if (first_credits > 8) begin
      set_receiver(o, RCV_AT_ONCE, 16);
    end
    if (appended > 0) begin
      wait_cycles(20);
      /* verilator unroll_disable */
      for (int i = 0; i < appended; i++) begin
        void'(queue_cell(o == 0 ? 1 : 0, o, cls));
      end
    end
    if (first_credits <= 8) begin
      wait_cycles(300);
      give_credits(o, total + appended - first_credits);
    end
    wait_drain(6000, "link repair");
    repair_watch_stop = 1'b1;
    start_logging = 1'b0;
    wait (!reg_lock);
    disarm_link_fault();
    repairs_expected++;

    // the walk and the other outputs
    gap_length = 0;
    gap_start = 0;
    /* verilator unroll_disable */
    for (int j = 1; j < start_log[o].size(); j++) begin
      if (int'(start_log[o][j] - start_log[o][j - 1]) > gap_length) begin
        gap_length = int'(start_log[o][j] - start_log[o][j - 1]);
        gap_start = int'(start_log[o][j - 1]);
      end
    end
    if (start_log[o].size() != total + appended + 1) begin
      fail($sformatf("output %0d sent %0d cells, expected %0d", o, start_log[o].size() - 1, total + appended));
    end
    if (behind > 20) begin
      if (gap_length < behind - 16) begin
        fail($sformatf("longest pause on output %0d is %0d cycles, shorter than a walk of %0d", o, gap_length, behind));
      end
      others = 0;
      /* verilator unroll_disable */
      for (int oo = 4; oo < PORTS; oo++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < start_log[oo].size(); j++) begin
          if (start_log[oo][j] > gap_start + 8 && start_log[oo][j] < gap_start + gap_length) others++;
        end
      end
      if (others < longint'(gap_length / 8 - 4) * 2) begin
        fail($sformatf("only %0d cells on other outputs during a walk of %0d cycles", others, gap_length));
      end
      if (!repair_seen) begin
        fail($sformatf("QUEUE_REPAIR never showed queue %0d during a long walk", q));
      end
      $display("repair kind %0d: walk pause %0d cycles, %0d cells on other outputs", kind, gap_length, others);
    end
    reg_expect(REG_REPAIR_COUNT, 32'(repairs_expected), 32'hFFFF_FFFF, "REPAIR_COUNT");
    reg_expect(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, "QUEUE_FAILED after a repair");
    reg_expect(REG_QUEUE_REPAIR, 32'd0, 32'hFFFF_FFFF, "QUEUE_REPAIR after a repair");
    reg_expect(REG_QUEUE_BASE + 16'(4 * q), 32'd0, 32'h0003_07FF, "repaired queue after draining");
    reg_expect(REG_STATUS, 32'd0, 32'h0000_00C0, "STATUS after a repair");
  endtask

  task automatic test_repair();
    int lengths [4] = '{1, 2, 3, 150};
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      main_reset(8, 1'b0);
      repairs_expected = 0;
      /* verilator unroll_disable */
      for (int o = 0; o < 4; o++) set_receiver(o, RCV_MANUAL, 0);
      /* verilator unroll_disable */
      for (int o = 4; o < PORTS; o++) set_receiver(o, RCV_AT_ONCE, 16);
      announce_credits();
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        repair_case(kind, (kind == 2) ? lengths[i] + 1 : lengths[i], i, (i + kind) % 4, 16, 1'b1);
      end
    end

    // two dequeues of the faulty queue in flight and nothing else moving
    main_reset(8, 1'b0);
    repairs_expected = 0;
    set_receivers(RCV_MANUAL, 0);
    repair_case(1, 3, 0, 0, 2, 1'b0);
    if (qm_fault_pkg::prev_writes != 3 + 1) begin
      fail($sformatf("prev repair: %0d prev writes, expected %0d", qm_fault_pkg::prev_writes, 4));
    end
    repair_case(0, 3, 1, 2, 3, 1'b0);
    repair_case(2, 3, 2, 1, 3, 1'b0);

    // short queues with a second dequeue in flight
    repair_case(1, 1, 3, 3, 2, 1'b0);
    repair_case(0, 1, 4, 0, 3, 1'b0);
  endtask

  // TEST: QUEUE FAILURE
  task automatic test_failure();
    logic [31:0] data;
    int failed;
    longint limit;
    int q;
    q = 0;
    pace_den = 72;
    set_receiver(0, RCV_MANUAL, 0);
    /* verilator unroll_disable */
    for (int o = 1; o < PORTS; o++) set_receiver(o, RCV_PACED, 16);
    announce_credits();
    wait_cycles(40);

    // two faults in queue 0
    arm_link_fault(1, 2, 0, 10'h0B3);
    queue_relaxed[q] = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      void'(queue_cell(0, 0, 0));
    end
    limit = cycle + 400;
    while (qm_fault_pkg::next_writes < 2 && cycle < limit) @(posedge clk);
    qm_fault_pkg::link_kind = 2;
    qm_fault_pkg::link_victim = 5;
    wait_senders(400);
    wait_cycles(30);
    if (qm_fault_pkg::prev_writes != 7 || qm_fault_pkg::next_writes != 7) begin
      fail($sformatf("eight enqueues wrote %0d next and %0d prev entries", qm_fault_pkg::next_writes, qm_fault_pkg::prev_writes));
    end
    disarm_link_fault();

    // other queues, including another class of the same output
    /* verilator unroll_disable */
    for (int p = 1; p < PORTS; p++) begin
      queue_random(p, 260, 8'hFE, 0);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      void'(queue_cell(1, 0, 1 + i % 3, 10));
    end
    wait_cycles(100);
    give_credits(0, 16);
    set_receiver(0, RCV_AT_ONCE, 16);
    limit = cycle + 3000;
    do reg_read(REG_QUEUE_FAILED, data); while (!data[q] && cycle < limit);
    if (data != 32'd1) fail($sformatf("QUEUE_FAILED reads %h after two faults in queue 0", data));
    reg_expect(REG_STATUS, 32'h0000_00C0, 32'h0000_00C0, "STATUS after a queue failure");
    reg_expect(REG_QUEUE_BASE, 32'h0002_0007, 32'h0003_07FF, "failed queue");
    reg_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT before cells to the failed queue");
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      void'(queue_cell(0, 0, 0, 4));
    end
    wait_cycles(200);
    reg_expect(REG_DROP_COUNT, 32'd5, 32'hFFFF_FFFF, "DROP_COUNT");
    reg_expect(REG_QUEUE_BASE, 32'h0002_0007, 32'h0003_07FF, "failed queue after drops");
    if (delivered_by_queue[q] != 1) begin
      fail($sformatf("failed queue sent %0d cells, expected its head only", delivered_by_queue[q]));
    end

    // disable, reinitialize while others drain, enable
    wait_cycles(600);
    disable_traffic();
    wait_cycles(100);
    reg_write32(REG_CONTROL, 32'd1);
    reg_expect(REG_CONTROL, 32'd0, 32'd1, "traffic enable with a failed queue");
    status_expect(ST_ENABLE_REFUSED, 1'b1, "ENABLE_REFUSED");
    if (mandatory_left() < 20) begin
      fail($sformatf("%0d cells waiting, too few to test a reinitialization with dequeues in flight", mandatory_left()));
    end
    mark_all_optional();

    // The second write lands while the first may still be busy, and is accepted either way.
    reg_write32(REG_COMMAND, 32'd1);
    reg_write32(REG_COMMAND, 32'd1);
    status_expect(ST_REINIT_REFUSED, 1'b0, "a reinitialization written after another");
    wait_status(ST_REINIT_BUSY, 1'b0, 4000, "reinitialization");
    wait_cycles(30);
    clear_expected();
    queue_relaxed[q] = 1'b0;
    /* verilator unroll_disable */
    for (int o = 1; o < PORTS; o++) set_receiver(o, RCV_MANUAL, 0);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_00C3, "STATUS after reinitialization");
    reg_expect(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, "QUEUE_FAILED after reinitialization");
    reg_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after reinitialization");
    reg_expect(REG_QUEUE_BASE, 32'd0, 32'hFFFF_FFFF, "queue 0 after reinitialization");
    check_idle_counters("after reinitialization");
    /* verilator unroll_disable */
    for (int o = 1; o < PORTS; o++) set_receiver(o, RCV_AT_ONCE, 16);
    /* verilator unroll_disable */
    for (int o = 1; o < PORTS; o++) begin
      give_credits(o, rcv_occupied[o]);
      rcv_occupied[o] = 0;
    end
    enable_traffic();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      queue_random(p, 60, 8'hFF, 2);
    end
    wait_drain(8000, "traffic after reinitialization");
    stop_senders();
  endtask

  // TEST: FULL BUFFER
  task automatic test_full_buffer();
    localparam int HELD = 5;
    localparam int FILLED = 4;
    localparam int FILL_CELLS = (RESERVED_ROWS + SHARED_ROWS) / 4 + STAGE_DEPTH;
    int unsigned id;
    int unsigned staged_ids [$];
    logic [31:0] data;
    longint idle_since;
    longint last_accepted;
    longint moved [PORTS];
    int rows;
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) set_receiver(o, RCV_AT_ONCE, 16);
    set_receiver(HELD, RCV_MANUAL, 0);
    announce_credits();
    priority_check[HELD] = 1'b0;

    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 212; i++) begin
        void'(queue_cell(p, HELD, rnd_range(p, 0, 3)));
      end
    end
    /* verilator unroll_disable */
    for (int p = 4; p < PORTS; p++) begin
      queue_random(p, 900, 8'hDF, 0);
    end

    // fill until the held output's inputs stop
    idle_since = cycle;
    last_accepted = 0;
    while (cycle - idle_since < 300 && cycle < 6000) begin
      @(posedge clk);
      if (accepted_by_dest[HELD] != last_accepted) begin
        last_accepted = accepted_by_dest[HELD];
        idle_since = cycle;
      end
    end
    if (accepted_by_dest[HELD] != RESERVED_ROWS + SHARED_ROWS + 4 * STAGE_DEPTH) begin
      fail($sformatf("%0d cells accepted for the held output, expected %0d in rows and %0d staged",
                     accepted_by_dest[HELD], RESERVED_ROWS + SHARED_ROWS, 4 * STAGE_DEPTH));
    end
    rows = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CLASSES; c++) begin
      reg_read(REG_QUEUE_BASE + 16'(4 * (4 * HELD + c)), data);
      rows += int'(data[10:0]);
    end
    if (rows != RESERVED_ROWS + SHARED_ROWS) begin
      fail($sformatf("held output holds %0d rows, expected %0d", rows, RESERVED_ROWS + SHARED_ROWS));
    end
    reg_read(REG_BUFFER_USED, data);
    if (data < RESERVED_ROWS + SHARED_ROWS || data > CELLS) begin
      fail($sformatf("BUFFER_USED reads %0d with the held output full", data));
    end

    // the other inputs keep moving
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) moved[p] = accepted_by_port[p];
    wait_cycles(800);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (p < 4 && accepted_by_port[p] != moved[p]) begin
        fail($sformatf("port %0d took cells for a full output", p));
      end
      if (p >= 4 && accepted_by_port[p] - moved[p] < 90) begin
        fail($sformatf("port %0d took only %0d cells in 800 cycles beside a full output", p, accepted_by_port[p] - moved[p]));
      end
    end

    // short free lists, then drain
    set_receiver(HELD, RCV_PACED, 0);
    give_credits(HELD, 8);
    wait_cycles(2500);
    set_receiver(HELD, RCV_AT_ONCE, 16);
    give_credits(HELD, 8 + rcv_occupied[HELD]);
    rcv_occupied[HELD] = 0;
    wait_drain(9000, "full buffer");
    check_idle_counters("after the full buffer");

    // Staged cells over a reinitialization. Another output and the other four inputs are filled
    // this time, so that their reservation counts and staging are exercised too.
    take_back_credits(8'(1 << FILLED));
    last_accepted = accepted_by_dest[FILLED];
    /* verilator unroll_disable */
    for (int p = 4; p < PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < FILL_CELLS; i++) begin
        id = queue_cell(p, FILLED, rnd_range(p, 0, 3));
        if (i >= FILL_CELLS - STAGE_DEPTH) staged_ids.push_back(id);
      end
    end
    wait_senders(4000);
    wait_cycles(100);
    if (senders_busy() || accepted_by_dest[FILLED] - last_accepted != 4 * FILL_CELLS) begin
      fail($sformatf("%0d of %0d cells accepted for the filled output before the reinitialization",
                     accepted_by_dest[FILLED] - last_accepted, 4 * FILL_CELLS));
    end
    reg_expect(REG_BUFFER_USED, 32'(RESERVED_ROWS + SHARED_ROWS), 32'hFFFF_FFFF, "BUFFER_USED with staged cells waiting");
    disable_traffic();
    mark_all_optional();
    foreach (staged_ids[k]) mark_required(staged_ids[k]);

    reg_write32(REG_COMMAND, 32'd1);
    wait_status(ST_REINIT_BUSY, 1'b0, 2000, "reinitialization with staged cells");
    wait_cycles(40);
    reg_expect(REG_BUFFER_USED, 32'(4 * STAGE_DEPTH), 32'hFFFF_FFFF, "staged cells written after a reinitialization");
    rows = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CLASSES; c++) begin
      reg_read(REG_QUEUE_BASE + 16'(4 * (4 * FILLED + c)), data);
      rows += int'(data[10:0]);
    end
    if (rows != 4 * STAGE_DEPTH) begin
      fail($sformatf("filled output holds %0d cells after a reinitialization, expected its %0d staged cells", rows, 4 * STAGE_DEPTH));
    end
    /* verilator unroll_disable */
    for (int o = 0; o < PORTS; o++) begin
      reg_expect(REG_CREDIT_BASE + 16'(4 * o), 32'(credit_arrivals[o].size()), 32'hFFFF_FFFF,
                 $sformatf("credits of output %0d kept over a reinitialization", o));
    end
    enable_traffic();
    set_receiver(FILLED, RCV_AT_ONCE, 16);
    give_credits(FILLED, 16);
    wait_drain(2000, "staged cells after a reinitialization");
    check_idle_counters("after staged cells");
  endtask

  // TEST: LIGHT LOAD
  task automatic light_load_pass();
    int choice;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 110; i++) begin
        choice = rnd_range(p, 0, 19);
        if (choice == 0) begin
          void'(queue_cell(p, rnd_range(p, 0, 7), rnd_range(p, 0, 3), rnd_range(p, 0, 40), 0, rnd_range(p, 1, 7)));
        end
        void'(queue_cell(p, rnd_range(p, 0, 7), rnd_range(p, 0, 3), rnd_range(p, 0, 60), 0, 8, (choice < 4) ? 2 : 0));
        if (choice == 1) begin
          queue_stray(p, rnd_range(p, 1, 3), rnd_range(p, 0, 5));
        end
      end
    end
    wait_drain(20000, "light load");
    check_idle_counters("after light load");
  endtask

  // The second pass draws from reseeded port streams, so the run covers two seeds.
  task automatic test_light_load();
    set_receivers(RCV_AT_ONCE, 32);
    announce_credits();
    light_load_pass();
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      rng[p] = mix64(rng[p] ^ 64'(test_seed + 1000));
    end
    light_load_pass();
  endtask

  // TEST: FAIRNESS
  // Busy inputs send at line rate to their own outputs, on one schedule, and the other inputs to
  // one hot output. Once the hot output holds its reserved rows and the whole shared pool it
  // drains at line rate, so the waiting inputs ask for each row that it frees, and each must take
  // its share of them. A pass with one busy input is followed by one with two, whose cells
  // complete at the same edges.
  task automatic fairness_pass(input int busy_count);
    int busy [2];
    int hot;
    int freed;
    longint first_due;
    longint taken;
    longint accepted_before [PORTS];
    longint started_before;
    logic [31:0] used;
    string counts;
    main_reset(8, 1'b0);
    busy[0] = rnd_range(RNG_TEST, 0, PORTS - 1);
    busy[1] = busy[0];
    if (busy_count > 1) begin
      busy[1] = (busy[0] + rnd_range(RNG_TEST, 1, PORTS - 1)) % PORTS;
    end
    do hot = (busy[0] + rnd_range(RNG_TEST, 1, PORTS - 1)) % PORTS; while (hot == busy[1]);
    set_receivers(RCV_AT_ONCE, 16);
    set_receiver(hot, RCV_MANUAL, 0);
    announce_credits();
    first_due = cycle + 20;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      if (p == busy[0] || p == busy[1]) begin
        queue_line_rate(p, 1200, 8'd1 << p, first_due);
      end else begin
        /* verilator unroll_disable */
        for (int i = 0; i < 1000; i++) begin
          void'(queue_cell(p, hot, 0));
        end
      end
    end

    // fill: the hot output takes its reserved rows and the shared pool
    wait_cycles(3000);
    reg_read(REG_BUFFER_USED, used);
    if (used < 32'(CELLS - RESERVED_ROWS * (PORTS - 1))) begin
      fail($sformatf("fairness: only %0d rows in use before the drain", used));
    end

    // drain at line rate
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      accepted_before[p] = accepted_by_port[p];
    end
    started_before = started_by_port[hot];
    set_receiver(hot, RCV_PACED, 4);
    give_credits(hot, 4);
    wait_cycles(8000);
    freed = int'(started_by_port[hot] - started_before);
    counts = "";
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      counts = {counts, $sformatf(" %0d", accepted_by_port[p] - accepted_before[p])};
    end
    $display("fairness: busy inputs %0d and %0d, hot output %0d sent %0d cells; cells taken by inputs 0 to 7:%s",
             busy[0], busy[1], hot, freed, counts);
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      taken = accepted_by_port[p] - accepted_before[p];
      if (p != busy[0] && p != busy[1] && taken * 2 * (PORTS - busy_count) < longint'(freed)) begin
        fail($sformatf("fairness: input %0d took %0d cells while output %0d freed %0d rows for %0d waiting inputs",
                       p, taken, hot, freed, PORTS - busy_count));
      end
    end

    // every accepted cell leaves
    stop_senders();
    set_receiver(hot, RCV_AT_ONCE, 16);
    give_credits(hot, 16);
    wait_drain(12000, "fairness");
  endtask

  // A hot output without credits takes its reserved rows and the whole shared pool, 100 cells from
  // each input. Six inputs then send back to back to their own outputs, at six of every eight
  // edges, in the order of those outputs after output o, so that each of their cells that meets
  // one of o's comes just after a write of an output before it. Input o sends to output o, which
  // returns no credit, and o must still take its last reserved row.
  task automatic last_row_pass();
    int o;
    int hot;
    int slot;
    int p;
    int phase [6];
    longint first_due;
    logic [31:0] used;
    logic [31:0] count;
    main_reset(8, 1'b0);
    phase = '{1, 2, 4, 5, 6, 0};
    o = rnd_range(RNG_TEST, 0, PORTS - 1);
    hot = (o + rnd_range(RNG_TEST, 1, PORTS - 1)) % PORTS;
    set_receivers(RCV_AT_ONCE, 16);
    set_receiver(hot, RCV_MANUAL, 0);
    set_receiver(o, RCV_MANUAL, 0);
    announce_credits();
    /* verilator unroll_disable */
    for (int source = 0; source < PORTS; source++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < (RESERVED_ROWS + SHARED_ROWS) / PORTS; i++) begin
        void'(queue_cell(source, hot, 0));
      end
    end
    wait_cycles(1500);
    reg_read(REG_BUFFER_USED, used);
    if (used != 32'(RESERVED_ROWS + SHARED_ROWS)) begin
      fail($sformatf("last row: %0d rows in use after the hot output's cells", used));
    end

    first_due = ((cycle + 64) / 8) * 8;
    slot = 0;
    /* verilator unroll_disable */
    for (int k = 1; k < PORTS; k++) begin
      p = (o + k) % PORTS;
      if (p != hot) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 400; i++) begin
          void'(queue_cell(p, p, 0, 0, first_due + phase[slot] + 8 * i));
        end
        slot++;
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      void'(queue_cell(o, o, 0, 0, first_due + 2 + 8 * i));
    end
    wait_cycles(3000);
    reg_read(REG_QUEUE_BASE + 16'(16 * o), count);
    $display("last row: output %0d, hot output %0d, queue %0d holds %0d cells", o, hot, 4 * o, count[10:0]);
    if (count[10:0] != 11'(RESERVED_ROWS)) begin
      fail($sformatf("last row: output %0d holds %0d rows with a cell of input %0d staged for it and its reserved row free",
                     o, count[10:0], o));
    end

    // every accepted cell leaves
    stop_senders();
    set_receiver(hot, RCV_AT_ONCE, 16);
    give_credits(hot, 16);
    set_receiver(o, RCV_AT_ONCE, 16);
    give_credits(o, 16);
    wait_drain(12000, "last row");
  endtask

  task automatic test_fairness();
    fairness_pass(1);
    fairness_pass(2);
    last_row_pass();
  endtask

  // TEST: REQUESTS THAT MEET
  task automatic test_collisions();
    logic [31:0] data;
    int o;
    int cls;
    longint credit_at;
    int unsigned id;

    // register map after reset
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL reset value");
    reg_expect(REG_COMMAND, 32'd0, 32'hFFFF_FFFF, "COMMAND");
    reg_expect(REG_STATUS, 32'd2, 32'hFFFF_FFFF, "STATUS reset value");
    reg_expect(REG_QUEUE_FAILED, 32'd0, 32'hFFFF_FFFF, "QUEUE_FAILED reset value");
    reg_expect(REG_QUEUE_REPAIR, 32'd0, 32'hFFFF_FFFF, "QUEUE_REPAIR reset value");
    reg_expect(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT reset value");
    reg_expect(REG_REPAIR_COUNT, 32'd0, 32'hFFFF_FFFF, "REPAIR_COUNT reset value");
    reg_expect(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "BUFFER_USED reset value");
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i += 5) reg_expect(REG_BIST_BASE + 16'(4 * i), 32'd0, 32'hFFFF_FFFF, "BIST reset value");
    /* verilator unroll_disable */
    for (int i = 0; i < QUEUES; i += 3) reg_expect(REG_QUEUE_BASE + 16'(4 * i), 32'd0, 32'hFFFF_FFFF, "QUEUE reset value");
    /* verilator unroll_disable */
    for (int i = 0; i < PORTS; i++) reg_expect(REG_CREDIT_BASE + 16'(4 * i), 32'd0, 32'hFFFF_FFFF, "CREDIT reset value");
    reg_write32(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write32(16'h0024, 32'hFFFF_FFFF);
    reg_expect(16'h0024, 32'd0, 32'hFFFF_FFFF, "unmapped 0x0024");
    reg_write32(16'h0160, 32'hFFFF_FFFF);
    reg_expect(16'h0160, 32'd0, 32'hFFFF_FFFF, "unmapped 0x0160");
    reg_expect(16'h0280, 32'd0, 32'hFFFF_FFFF, "unmapped 0x0280");
    reg_expect(16'h0320, 32'd0, 32'hFFFF_FFFF, "unmapped 0x0320");
    reg_expect(16'hFFFC, 32'd0, 32'hFFFF_FFFF, "unmapped 0xFFFC");
    reg_write32(REG_QUEUE_BASE + 16'd8, 32'hFFFF_FFFF);
    reg_write32(REG_CREDIT_BASE + 16'd4, 32'hFFFF_FFFF);
    reg_write32(REG_BUFFER_USED, 32'hFFFF_FFFF);
    reg_expect(REG_QUEUE_BASE + 16'd8, 32'd0, 32'hFFFF_FFFF, "QUEUE[2] after a write");
    reg_expect(REG_CREDIT_BASE + 16'd4, 32'd0, 32'hFFFF_FFFF, "CREDIT[1] after a write");
    reg_expect(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "BUFFER_USED after a write");
    reg_expect(REG_STATUS, 32'd2, 32'hFFFF_FFFF, "STATUS after writes to read-only addresses");

    // Only multiples of 4 are in the map, so the bytes between registers are unmapped. The writes
    // below would stop traffic, refuse a reinitialization and refuse a BIST start if they landed.
    reg_write32(REG_CONTROL + 16'd1, 32'd0);
    reg_write32(REG_CONTROL + 16'd2, 32'd0);
    reg_write32(REG_COMMAND + 16'd3, 32'd1);
    reg_write32(REG_BIST_BASE + 16'd2, 32'd1);
    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after unaligned writes");
    reg_expect(REG_STATUS, 32'd2, 32'hFFFF_FFFF, "STATUS after unaligned writes");
    reg_expect(REG_BIST_BASE, 32'd0, 32'hFFFF_FFFF, "BIST[0] after an unaligned write");
    reg_expect(REG_ID + 16'd1, 32'd0, 32'hFFFF_FFFF, "unaligned 0x0001");
    reg_expect(REG_CONTROL + 16'd2, 32'd0, 32'hFFFF_FFFF, "unaligned 0x0006");
    reg_expect(REG_STATUS + 16'd3, 32'd0, 32'hFFFF_FFFF, "unaligned 0x000F");
    reg_expect(REG_BIST_BASE + 16'd1, 32'd0, 32'hFFFF_FFFF, "unaligned 0x0101");
    reg_expect(REG_QUEUE_BASE + 16'd2, 32'd0, 32'hFFFF_FFFF, "unaligned 0x0202");
    reg_expect(REG_CREDIT_BASE + 16'd3, 32'd0, 32'hFFFF_FFFF, "unaligned 0x0303");

    // credit count saturates at 63
    set_receivers(RCV_AT_ONCE, 8);
    set_receiver(6, RCV_MANUAL, 0);
    announce_credits();
    give_credits(6, CREDIT_MAX + 1);
    wait_cycles(80);
    reg_expect(REG_CREDIT_BASE + 16'd24, 32'(CREDIT_MAX), 32'hFFFF_FFFF, "credits above 63");
    status_expect(ST_CREDIT_OVERFLOW, 1'b1, "CREDIT_OVERFLOW");
    /* verilator unroll_disable */
    for (int i = 0; i < CREDIT_MAX + 4; i++) begin
      void'(queue_cell(i % PORTS, 6, i % 4));
    end
    wait_senders(2000);
    while (started_by_port[6] < CREDIT_MAX && cycle < watchdog_cycles - 1000) @(posedge clk);
    wait_cycles(100);
    if (started_by_port[6] != CREDIT_MAX) begin
      fail($sformatf("output 6 sent %0d cells on 63 credits", started_by_port[6]));
    end
    reg_expect(REG_CREDIT_BASE + 16'd24, 32'd0, 32'hFFFF_FFFF, "credits used up");
    reg_expect(REG_BUFFER_USED, 32'd4, 32'hFFFF_FFFF, "BUFFER_USED with four cells held");
    status_expect(ST_IDLE, 1'b0, "IDLE with cells held");
    give_credits(6, 4);
    set_receiver(6, RCV_AT_ONCE, 8);
    wait_drain(400, "cells held for output 6");

    // warm up the pointer memories so that reused rows hold stale pointers
    traffic_burst(120, "warm-up");

    // enqueue to a queue while its head or second cell is dequeued
    take_back_credits(8'hFF);
    /* verilator unroll_disable */
    for (int count = 1; count <= 2; count++) begin
      /* verilator unroll_disable */
      for (int offset = -6; offset <= 12; offset++) begin
        o = (offset + 6 + count) % PORTS;
        cls = (offset + 6) % 4;
        /* verilator unroll_disable */
        for (int i = 0; i < count; i++) begin
          void'(queue_cell((o + 1) % PORTS, o, cls));
        end
        wait_senders(100);
        wait_cycles(20);
        credit_at = cycle + 40;
        id = queue_cell((o + 2) % PORTS, o, cls, 0, credit_at + offset - 7);
        while (cycle < credit_at - 1) @(posedge clk);
        give_credits(o, 1);
        wait_cycles(40);
        give_credits(o, count);
        wait_delivered(id, 200);
        wait_drain(200, "enqueue during a dequeue");
      end
    end
    set_receivers(RCV_AT_ONCE, 8);
    /* verilator unroll_disable */
    for (int oo = 0; oo < PORTS; oo++) begin
      give_credits(oo, 8 - int'(credit_arrivals[oo].size()));
    end

    // refused commands
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) queue_random(p, 150, 8'hFF, 2);
    wait_cycles(200);
    reg_write32(REG_COMMAND, 32'd1);
    status_expect(ST_REINIT_REFUSED, 1'b1, "reinitialization with traffic enabled");
    reg_write32(REG_BIST_BASE + 16'd84, 32'd1);
    status_expect(ST_BIST_REFUSED, 1'b1, "BIST start with traffic enabled");
    wait_drain(6000, "traffic over refused commands");
    disable_traffic();
    wait_status(ST_IDLE, 1'b1, 2000, "idle");
    reg_write32(REG_COMMAND, 32'd1);
    wait_status(ST_REINIT_BUSY, 1'b0, 2000, "reinitialization");
    reg_expect(REG_STATUS, 32'h0000_0012, 32'h0000_019F, "STATUS after an accepted reinitialization");
    reg_write32(REG_BIST_BASE + 16'd84, 32'd1);
    reg_expect(REG_STATUS, 32'h0000_0084, 32'h0000_0194, "STATUS after a BIST start");
    reg_write32(REG_COMMAND, 32'd1);
    status_expect(ST_REINIT_REFUSED, 1'b1, "reinitialization while BIST runs");
    reg_write32(REG_CONTROL, 32'd1);
    reg_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "traffic enable while reinitialization is required");
    status_expect(ST_ENABLE_REFUSED, 1'b1, "ENABLE_REFUSED");
    wait_status(ST_BIST_BUSY, 1'b0, 3000, "BIST of macro 21");
    reg_expect(REG_BIST_BASE + 16'd84, 32'h0000_0002, 32'h0000_FF07, "BIST of macro 21");
    reg_write32(REG_COMMAND, 32'd1);
    wait_status(ST_REINIT_BUSY, 1'b0, 2000, "reinitialization after BIST");
    reg_expect(REG_STATUS, 32'h0000_0122, 32'h0000_01AF, "STATUS after reinitialization");
    enable_traffic();
    traffic_burst(80, "traffic after reinitialization");
    check_idle_counters("end of test");
  endtask

  `include "qm_tb_bist.svh"
  `include "qm_tb_directed.svh"
  `include "qm_tb_sustained.svh"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%d", test_part));
    void'($value$plusargs("seed=%d", test_seed));
    for (int i = 0; i < 16; i++) begin
      rng[i] = 64'h9E37_79B9_7F4A_7C15 * 64'(i + 1) + 64'(test_seed) * 64'h1_0000_0001 + 64'h5851_F42D;
    end
    for (int p = 0; p < PORTS; p++) begin
      cur_cell[p] = '0;
      cur_busy[p] = 1'b0;
      cur_beat[p] = 0;
      cur_cut[p] = 1'b0;
      idle_left[p] = 0;
      lag_max[p] = 0;
      accepted_by_port[p] = 0;
      accepted_by_dest[p] = 0;
      started_by_port[p] = 0;
      priority_check[p] = 1'b1;
      rcv_mode[p] = RCV_AT_ONCE;
      rcv_buffers[p] = 16;
      rcv_occupied[p] = 0;
      rcv_acc[p] = 0;
      credit_pending[p] = 0;
      rcv_active[p] = 1'b0;
      rcv_count[p] = 0;
      rcv_class[p] = '0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_relaxed[q] = 1'b0;
      delivered_by_queue[q] = 0;
    end
    for (int i = 0; i < 4; i++) reset_outcomes[i] = 0;
    qm_fault_pkg::stuck_macro = -1;
    qm_fault_pkg::link_kind = 0;
    qm_fault_pkg::clear_counters();

    case (test_name)
      "bist": watchdog_cycles = 260000;
      "bistreport": watchdog_cycles = 120000;
      "workload": watchdog_cycles = 40000;
      "sustained": watchdog_cycles = 30000;
      default: watchdog_cycles = 60000;
    endcase

    // both resets from time 0
    repeat (6) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_rise_cycle = reg_cycle;
    @(posedge clk);
    rst_n <= 1'b1;
    main_rise_cycle = cycle;
    repeat (2) @(posedge clk);
    main_left_tracking = 1'b1;
    main_left_reg_edges = 0;
    holdoff_reg_edges = 0;
    main_left_time = $realtime;
    collisions_judged = 1'b1;
    wait_cycles(10);

    case (test_name)
      "workload": test_workload();
      "linerate": test_line_rate();
      "latency": test_latency();
      "mainreset": test_main_reset();
      "regreset": test_register_reset();
      "bist": test_bist();
      "bistreport": test_bist_report();
      "bistrules": test_bist_rules();
      "repair": test_repair();
      "failure": test_failure();
      "fullbuffer": test_full_buffer();
      "lightload": test_light_load();
      "collisions": test_collisions();
      "allrows": test_all_rows();
      "linkmerge": test_link_merge();
      "sustained": test_sustained();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The sign-off allows twelve runs, so a directed test may follow another in its run.
    if ($value$plusargs("and=%s", test_name)) begin
      case (test_name)
        "allrows": test_all_rows();
        "linkmerge": test_link_merge();
        // The latency test needs an empty buffer and credits counted from zero.
        "latency": begin
          main_reset(8, 1'b0);
          test_latency();
        end
        "fairness": begin
          watchdog_cycles = cycle + 80000;
          test_fairness();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    wait_cycles(50);
    if (egress_busy()) begin
      fail("egress still busy at the end");
    end
    if (mandatory_left() != 0) begin
      fail($sformatf("%0d cells never left", mandatory_left()));
    end
    $display("%s: %0d cells accepted, %0d delivered, %0d cycles", test_name, cells_accepted, delivered.num(), cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
