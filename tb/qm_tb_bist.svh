  // BIST REPORT
  // The instance column gives the RTL hierarchy below dut. The bench prints it and never reads
  // it: the macro models find their index in their own path, which the netlists keep.
  function automatic string macro_level(input int i);
    if (i < 16) return $sformatf("slice%0d", i / 4);
    return "top";
  endfunction

  function automatic string macro_instance(input int i);
    if (i < 16) return $sformatf("u_slice%0d.u_bank%0d.u_macro", i / 4, i % 4);
    if (i < 20) return $sformatf("u_core.u_list.gen_bank[%0d].u_bank.u_rf.u_macro", i - 16);
    return $sformatf("u_core.g_free[%0d].u_free_list.u_ram.u_macro", i - 20);
  endfunction

  // Every macro gets its own row, so that a result read from the wrong register shows. Row 0
  // and the last row of each macro type are among them.
  function automatic int report_row(input int i);
    if (i == 4) return 0;
    if (i == 9 || i == 18 || i == 23) return macro_rows(i) - 1;
    return (37 * i + 5) % macro_rows(i);
  endfunction

  function automatic int report_bit(input int i);
    return (29 * i + 5) % macro_width(i);
  endfunction

  function automatic logic report_value(input int i);
    return 1'((i + i / 4) % 2);
  endfunction

  // Fields are padded by hand. In the simulator a left-justified field in $display also strips the
  // leading zeros of every hex field after it.
  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic logic [31:0] bist_word(input logic failed, input int row);
    return failed ? {16'd0, 8'(row), 8'h06} : 32'h0000_0002;
  endfunction

  logic [31:0] report_clean [MACROS];
  logic [31:0] report_fault [MACROS];
  int          report_wrong = 0;

  task automatic plant_fault(input int macro, input int row, input int bit_index, input logic value);
    qm_fault_pkg::stuck_row = row;
    qm_fault_pkg::stuck_bit = bit_index;
    qm_fault_pkg::stuck_value = value;
    qm_fault_pkg::stuck_macro = macro;
  endtask

  task automatic bist_start(input int i);
    reg_write32(REG_BIST_BASE + 16'(4 * i), 32'd1);
  endtask

  // Polls BIST[i] from shortly before its time limit until BUSY falls or the limit has passed.
  task automatic bist_result(input int i, input longint started, output logic [31:0] data);
    while (cycle < started + bist_limit(i) - bist_limit(i) / 6) @(posedge clk);
    forever begin
      reg_read(REG_BIST_BASE + 16'(4 * i), data);
      if (data[0] && data[1]) fail($sformatf("BIST %0d shows BUSY and DONE together (%h)", i, data));
      if (!data[0] || cycle >= started + bist_limit(i)) break;
    end
    if (data[0] || !data[1]) fail($sformatf("BIST %0d not done in time (%h)", i, data));
  endtask

  function automatic string verdict(input logic good);
    if (!good) report_wrong++;
    return good ? "pass" : "FAIL";
  endfunction

  // One macro at a time carries the stuck bit, so the fault moves on once the macro's test has
  // passed its first three March elements. Those hold a quarter of its operations, and both
  // values have been read from every row by then.
  task automatic report_fault_pass();
    longint started [MACROS];
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      plant_fault(i, report_row(i), report_bit(i), report_value(i));
      bist_start(i);
      started[i] = cycle;
      reg_read(REG_BIST_BASE + 16'(4 * i), data);
      if (data[1:0] != 2'b01) fail($sformatf("BIST %0d reads %h just after its start, expected BUSY without DONE", i, data));
      while (cycle < started[i] + bist_limit(i) / 4) @(posedge clk);
    end
    qm_fault_pkg::stuck_macro = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      bist_result(i, started[i], report_fault[i]);
    end
  endtask

  task automatic report_table();
    logic good;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      good = report_clean[i] == bist_word(1'b0, 0) && report_fault[i] == bist_word(1'b1, report_row(i));
      $display("BIST-REPORT macro index=%02d level=%s instance=%s clean=%h planted=%0d/%0d/%0d fault=%h row=%0d %s",
               i, pad(macro_level(i), 6), pad(macro_instance(i), 46), report_clean[i], report_row(i), report_bit(i), report_value(i),
               report_fault[i], report_fault[i][15:8], verdict(good));
      if (!good) begin
        fail($sformatf("BIST %0d reads %h clean and %h with bit %0d of row %0d stuck at %0d", i, report_clean[i],
                       report_fault[i], report_bit(i), report_row(i), report_value(i)));
      end
    end
  endtask

  // Two faulty macros in one run of all 24, a slice bank and a top macro. The fault package
  // holds one stuck bit, so the bank's fault is planted first and moves to the top macro once
  // the bank has passed its first three elements. The top macro starts last, with the fault.
  task automatic report_pair(input int bank_macro, input int bank_row, input int bank_bit,
                             input int top_macro, input int top_row, input int top_bit);
    longint started [MACROS];
    logic [31:0] data;
    logic good;
    logic all_good;
    string failing;
    plant_fault(bank_macro, bank_row, bank_bit, 1'b1);
    bist_start(bank_macro);
    started[bank_macro] = cycle;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      if (i != bank_macro && i != top_macro) begin
        bist_start(i);
        started[i] = cycle;
      end
    end
    while (cycle < started[bank_macro] + bist_limit(bank_macro) / 4) @(posedge clk);
    plant_fault(top_macro, top_row, top_bit, 1'b0);
    bist_start(top_macro);
    started[top_macro] = cycle;
    status_expect(ST_BIST_REFUSED, 1'b0, "BIST starts of the pair round");

    failing = "";
    all_good = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      bist_result(i, started[i], data);
      if (i == bank_macro || i == top_macro) begin
        good = data == bist_word(1'b1, (i == bank_macro) ? bank_row : top_row);
        $display("BIST-REPORT pair index=%02d level=%s instance=%s planted=%0d/%0d/%0d result=%h row=%0d %s",
                 i, pad(macro_level(i), 6), pad(macro_instance(i), 46), (i == bank_macro) ? bank_row : top_row,
                 (i == bank_macro) ? bank_bit : top_bit, (i == bank_macro) ? 1 : 0, data, data[15:8], verdict(good));
        if (!good) fail($sformatf("BIST %0d reads %h with its fault planted in the pair round", i, data));
      end else if (data != bist_word(1'b0, 0)) begin
        fail($sformatf("BIST %0d reads %h with the faults in macros %0d and %0d", i, data, bank_macro, top_macro));
        all_good = 1'b0;
      end
      if (data[2]) failing = {failing, (failing == "") ? "" : ",", $sformatf("%0d", i)};
    end
    qm_fault_pkg::stuck_macro = -1;
    $display("BIST-REPORT pair started=%0d failing=%s expected=%0d,%0d %s", MACROS, failing, bank_macro, top_macro,
             verdict(all_good && failing == $sformatf("%0d,%0d", bank_macro, top_macro)));
  endtask

  // Bank b of the four slices holds one buffer row between them, each slice its own bits of
  // every beat. A fault in the top bit of one slice's bank must show in that slice's result alone.
  task automatic report_slice_bits(input int bank, input int slice, input int row);
    longint started [SLICES];
    logic [31:0] data;
    logic good;
    string failing;
    string started_list;
    plant_fault(4 * slice + bank, row, CELL_SLICE_BITS - 1, 1'b0);
    started_list = "";
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      bist_start(4 * s + bank);
      started[s] = cycle;
      started_list = {started_list, (s == 0) ? "" : ",", $sformatf("%0d", 4 * s + bank)};
    end
    failing = "";
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      bist_result(4 * s + bank, started[s], data);
      good = data == bist_word(s == slice, row);
      if (!good) fail($sformatf("BIST %0d reads %h with the fault in slice %0d bank %0d", 4 * s + bank, data, slice, bank));
      if (data[2]) failing = {failing, (failing == "") ? "" : ",", $sformatf("%0d", 4 * s + bank)};
      if (s == slice) begin
        $display("BIST-REPORT slice index=%02d level=%s instance=%s planted=%0d/%0d/0 result=%h row=%0d %s",
                 4 * s + bank, pad(macro_level(4 * s + bank), 6), pad(macro_instance(4 * s + bank), 46), row, CELL_SLICE_BITS - 1,
                 data, data[15:8], verdict(good));
      end
    end
    qm_fault_pkg::stuck_macro = -1;
    $display("BIST-REPORT slice started=%s failing=%s expected=%0d %s", started_list, failing, 4 * slice + bank,
             verdict(failing == $sformatf("%0d", 4 * slice + bank)));
  endtask

  // FAULTS TOGETHER
  // A round plants all its faults before the first start and runs all 24 macros. together_row is
  // the row a faulty macro must report, that of its first mismatch, and -1 for a clean macro.
  int together_row [MACROS];

  task automatic together_clear();
    qm_fault_pkg::clear_faults();
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      together_row[i] = -1;
    end
  endtask

  task automatic together_stuck(input int macro, input int row, input int bit_index, input logic value);
    qm_fault_pkg::add_stuck(macro, row, bit_index, value);
  endtask

  task automatic together_coupling(input int kind, input int macro, input int aggressor_row, input int aggressor_bit,
                                   input logic aggressor_value, input int row, input int bit_index, input logic value);
    qm_fault_pkg::add_coupling(kind, macro, aggressor_row, aggressor_bit, aggressor_value, row, bit_index, value);
  endtask

  // Stuck bits print as row/bit/value. A coupling fault prints its victim the same way, with ~ for
  // an inversion, then the aggressor row, bit and the value it is written to.
  function automatic string planted_text(input int macro);
    string text;
    qm_fault_pkg::fault_t fault;
    text = "";
    foreach (qm_fault_pkg::faults[f]) begin
      fault = qm_fault_pkg::faults[f];
      if (fault.macro != macro) continue;
      if (text != "") text = {text, "+"};
      if (fault.kind == qm_fault_pkg::STUCK) begin
        text = {text, $sformatf("%0d/%0d/%0d", fault.row, fault.bit_index, fault.value)};
      end else begin
        text = {text, $sformatf("%0d/%0d/%s<%0d/%0d/%0d", fault.row, fault.bit_index,
                                (fault.kind == qm_fault_pkg::INVERSION) ? "~" : $sformatf("%0d", fault.value),
                                fault.aggressor_row, fault.aggressor_bit, fault.aggressor_value)};
      end
    end
    return text;
  endfunction

  task automatic report_together(input string round);
    longint started [MACROS];
    logic [31:0] data;
    logic good;
    logic all_good;
    string failing;
    string expected;
    qm_fault_pkg::clear_accesses();
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      bist_start(i);
      started[i] = cycle;
    end
    status_expect(ST_BIST_REFUSED, 1'b0, $sformatf("BIST starts of the %s round", round));

    failing = "";
    expected = "";
    all_good = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      bist_result(i, started[i], data);
      good = data == bist_word(together_row[i] >= 0, together_row[i]);
      if (together_row[i] >= 0) begin
        $display("BIST-REPORT %s index=%02d level=%s instance=%s planted=%s result=%h row=%0d %s", round, i,
                 pad(macro_level(i), 6), pad(macro_instance(i), 46), planted_text(i), data, data[15:8], verdict(good));
        expected = {expected, (expected == "") ? "" : ",", $sformatf("%0d", i)};
      end
      if (!good) begin
        fail($sformatf("BIST %0d reads %h in the %s round, expected %h", i, data, round,
                       bist_word(together_row[i] >= 0, together_row[i])));
        all_good = 1'b0;
      end
      if (data[2]) failing = {failing, (failing == "") ? "" : ",", $sformatf("%0d", i)};
    end
    together_clear();
    $display("BIST-REPORT %s started=%0d failing=%s expected=%s %s", round, MACROS, failing, expected,
             verdict(all_good && failing == expected));
  endtask

  task automatic report_faults_together();
    together_clear();

    // two in one bank: the stuck-at 1 of row 180 is met in the first r0 element, ahead of row 40
    together_stuck(6, 180, 90, 1'b1);
    together_stuck(6, 40, 3, 1'b0);
    together_row[6] = 180;

    // first and last row in two banks of slice 2
    together_stuck(8, 0, 64, 1'b1);
    together_row[8] = 0;
    together_stuck(11, 255, 127, 1'b0);
    together_row[11] = 255;

    // bank 1 and bit 45 in slices 0 and 3
    together_stuck(1, 77, 45, 1'b1);
    together_row[1] = 77;
    together_stuck(13, 212, 45, 1'b1);
    together_row[13] = 212;

    // a slice bank, a next pointer macro and a free list
    together_stuck(15, 33, 100, 1'b0);
    together_row[15] = 33;
    together_stuck(16, 127, 63, 1'b1);
    together_row[16] = 127;
    together_stuck(23, 63, 0, 1'b0);
    together_row[23] = 63;

    // inversion coupling, met in the first read element
    together_coupling(qm_fault_pkg::INVERSION, 19, 20, 7, 1'b1, 100, 7, 1'b0);
    together_row[19] = 100;
    report_together("together");

    // Each aggressor lies above its victim, so only a descending element writes the aggressor
    // after the victim's write and before its read. Macro 0 is met in the third element (down, r0
    // w1), 17 in the fourth (down, r1 w0) and 20 in the third.
    together_coupling(qm_fault_pkg::COUPLING, 0, 230, 5, 1'b1, 150, 9, 1'b1);
    together_row[0] = 150;
    together_coupling(qm_fault_pkg::COUPLING, 17, 100, 21, 1'b0, 30, 40, 1'b0);
    together_row[17] = 30;
    together_coupling(qm_fault_pkg::COUPLING, 20, 50, 62, 1'b1, 12, 3, 1'b1);
    together_row[20] = 12;
    report_together("coupling");

    // Adjacent rows, the aggressor's bit and the victim's of opposite parity. A test that reads
    // row k in the cycle that writes row k-1 sees the victim before the aggressor's write and
    // then overwrites it, so it misses these. Bank 2 runs alongside with the same fault.
    together_coupling(qm_fault_pkg::COUPLING, 21, 1, 4, 1'b1, 0, 9, 1'b1);
    together_row[21] = 0;
    together_coupling(qm_fault_pkg::COUPLING, 18, 40, 4, 1'b0, 41, 9, 1'b0);
    together_row[18] = 41;
    together_coupling(qm_fault_pkg::COUPLING, 2, 1, 4, 1'b1, 0, 9, 1'b1);
    together_row[2] = 0;
    report_together("adjacent");
  endtask

  // LATE START
  // A start written while the test runs has no effect, up to its last cycle. The bank's last test
  // spanned span cycles from its first to its last macro access, and BUSY stays high a few cycles
  // after that while the last reads are compared. The second start follows the first by span + 4
  // cycles, so it reaches the engine between the last access and the fall of BUSY. Both starts
  // take the same path, but reg_clk edges fall only every 7.5 clk cycles, so one low phase of
  // reg_clk is lengthened to set the gap to the cycle.
  task automatic bist_late_start(input int macro);
    realtime period;
    realtime span;
    realtime gap;
    int reg_cycles;
    longint issued;
    logic [31:0] data;
    logic good;
    @(posedge clk);
    period = $realtime;
    @(posedge clk);
    period = $realtime - period;
    span = qm_fault_pkg::last_access[macro] - qm_fault_pkg::first_access[macro];
    gap = span + 4.0 * period;
    reg_cycles = $rtoi(gap / 8.0);
    if (qm_fault_pkg::first_access[macro] < 0.0) fail($sformatf("late start of macro %0d without an earlier test", macro));

    qm_fault_pkg::clear_accesses();
    @(negedge reg_clk);
    issued = reg_cycle;
    bist_start(macro);
    reg_clk_stretch = gap - 8.0 * reg_cycles;
    while (reg_cycle < issued + reg_cycles) @(negedge reg_clk);
    bist_start(macro);
    wait_cycles(40);
    reg_read(REG_BIST_BASE + 16'(4 * macro), data);
    good = data == bist_word(1'b0, 0) && qm_fault_pkg::last_access[macro] - qm_fault_pkg::first_access[macro] < span + period / 2.0;
    $display("BIST-REPORT late index=%02d level=%s instance=%s span=%0d gap=%0d result=%h %s", macro,
             pad(macro_level(macro), 6), pad(macro_instance(macro), 46), $rtoi(span / period + 0.5), $rtoi(gap / period + 0.5),
             data, verdict(good));
    if (!good) begin
      fail($sformatf("BIST %0d reads %h after a second start %0d cycles after the first, macro accesses span %0d cycles", macro,
                     data, $rtoi(gap / period + 0.5),
                     $rtoi((qm_fault_pkg::last_access[macro] - qm_fault_pkg::first_access[macro]) / period + 0.5)));
    end
  endtask

  task automatic test_bist_report();
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      bist_expect[i] = '0;
      report_clean[i] = '0;
      report_fault[i] = '0;
    end
    report_wrong = 0;
    set_receivers(RCV_AT_ONCE, 16);
    announce_credits();
    traffic_burst(60, "traffic before BIST");
    disable_traffic();
    wait_status(ST_IDLE, 1'b1, 4000, "idle before BIST");

    // clean round with a second start of macro 0, then each macro with its own fault
    bist_round(-1, 0, 0, 1'b0, 1'b1, 1'b1, 1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      reg_read(REG_BIST_BASE + 16'(4 * i), report_clean[i]);
    end
    report_fault_pass();
    report_table();

    report_pair(9, 200, 100, 21, 45, 33);
    report_slice_bits(3, 2, 128);
    report_faults_together();
    $display("BIST-REPORT summary macros=%0d wrong=%0d", MACROS, report_wrong);
    status_expect(ST_BIST_BUSY, 1'b0, "BIST_BUSY after the report");

    finish_bist();
    status_expect(ST_REINIT_REFUSED, 1'b0, "REINIT_REFUSED after the report");
    main_reset(8, 1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      reg_expect(REG_BIST_BASE + 16'(4 * i), 32'd0, 32'hFFFF_FFFF, "BIST result after a main reset");
    end
    reg_expect(REG_STATUS, 32'd2, 32'hFFFF_FFFF, "STATUS after a main reset");
  endtask

  // BIST RULES
  int rule_errors = 0;

  task automatic rule_begin();
    rule_errors = error_count;
  endtask

  task automatic rule_end(input string name);
    $display("BIST-RULE %s %s", name, (error_count == rule_errors) ? "pass" : "FAIL");
  endtask

  // The reset pin rises 2 ns after edge E0 and the reset ends at E2. A request raised at E0 + k is
  // first sampled at E0 + k + 1, so k = 2 is the first cycle after the reset. At k = 1 the request
  // is already high in the last reset cycle, which has no defined outcome, so that case is printed
  // and not judged.
  task automatic rule_first_access_port();
    logic [31:0] data;
    logic completed;
    rule_begin();
    /* verilator unroll_disable */
    for (int k = 1; k <= 4; k++) begin
      register_port_reset(5);
      repeat (k - 1) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_access(1'b1, REG_CONTROL, 32'd0, data, completed);
      if (k == 1) begin
        $display("BIST-RULE note: write raised in the last register port reset cycle, acknowledged %0d", completed);
      end else if (!completed) begin
        fail($sformatf("write %0d reg_clk cycles after a register port reset not acknowledged", k - 2));
      end
      reg_read(REG_CONTROL, data);
      if (k == 1) begin
        $display("BIST-RULE note: CONTROL reads %h after it", data);
      end else if (data != 32'd0) begin
        fail($sformatf("write %0d reg_clk cycles after a register port reset not performed (CONTROL %h)", k - 2, data));
      end
      reg_write32(REG_CONTROL, 32'd1);

      register_port_reset(5);
      repeat (k - 1) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_access(1'b0, REG_ID, 32'd0, data, completed);
      if (k == 1) begin
        $display("BIST-RULE note: read raised in the last register port reset cycle, acknowledged %0d, data %h",
                 completed, data);
      end else if (!completed || data != ID_VALUE) begin
        fail($sformatf("read %0d reg_clk cycles after a register port reset gave %h (acknowledged %0d)", k - 2, data, completed));
      end
      reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after a register port reset");
    end
    rule_end("first-access-register-port-reset");
  endtask

  // main_reset returns at the edge at which the main domain leaves reset. Requests raised from the
  // next reg_clk edge on fall into the hold-off and then after it, and each is performed once.
  task automatic rule_first_access_main();
    logic [31:0] data;
    logic completed;
    rule_begin();
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      main_reset(4, 1'b1);
      repeat (k) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_access(1'b1, REG_CONTROL, 32'd0, data, completed);
      if (!completed) fail($sformatf("write %0d reg_clk cycles after a main reset not acknowledged", k));
      reg_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, $sformatf("write %0d reg_clk cycles after a main reset", k));
      reg_write32(REG_CONTROL, 32'd1);

      main_reset(4, 1'b1);
      repeat (k) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_access(1'b0, REG_STATUS, 32'd0, data, completed);
      if (!completed || data != 32'd2) begin
        fail($sformatf("STATUS read %0d reg_clk cycles after a main reset gave %h (acknowledged %0d)", k, data, completed));
      end
    end
    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after the main resets");
    rule_end("first-access-main-reset");
  endtask

  // BIST keeps running through a register port reset, and its results and STATUS are kept.
  task automatic rule_port_reset_in_bist();
    longint started [3];
    int macros [3];
    logic [31:0] data;
    rule_begin();
    macros = '{6, 17, 23};
    plant_fault(6, 201, 77, 1'b1);
    /* verilator unroll_disable */
    for (int j = 0; j < 3; j++) begin
      bist_start(macros[j]);
      started[j] = cycle;
    end
    reg_expect(REG_BIST_BASE + 16'd24, 32'h0000_0001, 32'h0000_FF07, "BIST of macro 6 just after its start");
    status_expect(ST_BIST_REFUSED, 1'b0, "accepted BIST starts");
    reg_write32(REG_COMMAND, 32'd1);
    status_expect(ST_REINIT_REFUSED, 1'b1, "reinitialization while BIST runs");
    while (cycle < started[2] + 300) @(posedge clk);
    register_port_reset(5);
    reg_expect(REG_STATUS, 32'h0000_008C, 32'h0000_019D, "STATUS after a register port reset in BIST");
    reg_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "CONTROL after a register port reset in BIST");
    /* verilator unroll_disable */
    for (int j = 0; j < 3; j++) begin
      bist_result(macros[j], started[j], data);
      if (data != bist_word(macros[j] == 6, 201)) begin
        fail($sformatf("BIST %0d reads %h after a register port reset in its run", macros[j], data));
      end
    end
    qm_fault_pkg::stuck_macro = -1;
    status_expect(ST_BIST_BUSY, 1'b0, "BIST_BUSY after the run");
    rule_end("register-port-reset-in-bist");
  endtask

  // Cells offered while the enable is refused stay out, and go through once it is accepted.
  task automatic rule_traffic_without_reinit();
    longint accepted;
    logic [PORTS-1:0] ready_seen;
    rule_begin();
    accepted = cells_accepted;
    /* verilator unroll_disable */
    for (int p = 0; p < PORTS; p++) begin
      void'(queue_cell(p, (p + 3) % PORTS, p % 4));
      void'(queue_cell(p, (p + 5) % PORTS, (p + 1) % 4));
    end
    reg_write32(REG_CONTROL, 32'd1);
    reg_expect(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "traffic enable before the reinitialization");
    status_expect(ST_ENABLE_REFUSED, 1'b1, "ENABLE_REFUSED");
    ready_seen = '0;
    repeat (300) begin
      @(posedge clk);
      ready_seen |= rx_ready;
    end
    if (ready_seen != '0) fail($sformatf("rx_ready %b rose while the enable was refused", ready_seen));
    if (cells_accepted != accepted) fail("cells accepted while the enable was refused");
    reg_expect(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "BUFFER_USED while the enable is refused");
    reg_write32(REG_COMMAND, 32'd1);
    wait_status(ST_REINIT_BUSY, 1'b0, 4000, "reinitialization after BIST");
    reg_expect(REG_STATUS, 32'h0000_0102, 32'h0000_01CF, "STATUS after the reinitialization");
    reg_expect(REG_COMMAND, 32'd0, 32'hFFFF_FFFF, "COMMAND reads 0");
    reg_expect(REG_BIST_BASE + 16'd24, bist_word(1'b1, 201), 32'hFFFF_FFFF, "BIST result over a reinitialization");
    enable_traffic();
    status_expect(ST_ENABLE_REFUSED, 1'b1, "ENABLE_REFUSED after an accepted enable");
    wait_drain(2000, "cells offered while the enable was refused");
    if (cells_accepted != accepted + 2 * PORTS) fail("cells offered while the enable was refused were not all taken");
    check_idle_counters("after the refused enable");
    rule_end("traffic-after-bist-without-reinit");
  endtask

  // A refused start leaves the register as it was, so the result of macro 6 must survive it.
  task automatic rule_start_not_empty();
    logic [31:0] data;
    rule_begin();
    take_back_credits(8'h08);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      void'(queue_cell(i, 3, i));
    end
    wait_senders(200);
    wait_cycles(40);
    disable_traffic();
    reg_expect(REG_BUFFER_USED, 32'd4, 32'hFFFF_FFFF, "cells held for an output without credits");
    status_expect(ST_IDLE, 1'b0, "IDLE with cells held");
    bist_start(6);
    reg_expect(REG_STATUS, 32'h0000_0010, 32'h0000_0094, "STATUS after a start with the buffer not empty");
    reg_expect(REG_BIST_BASE + 16'd24, bist_word(1'b1, 201), 32'hFFFF_FFFF, "BIST result over a refused start");
    give_credits(3, 4);
    set_receiver(3, RCV_AT_ONCE, 16);
    wait_drain(400, "cells held for output 3");
    wait_status(ST_IDLE, 1'b1, 4000, "idle after the held cells");

    // an accepted start clears BIST_REFUSED
    bist_start(23);
    status_expect(ST_BIST_REFUSED, 1'b0, "an accepted start after a refused one");
    bist_result(23, cycle, data);
    if (data != bist_word(1'b0, 0)) fail($sformatf("BIST 23 reads %h", data));
    reg_write32(REG_COMMAND, 32'd1);
    wait_status(ST_REINIT_BUSY, 1'b0, 4000, "reinitialization after BIST");
    enable_traffic();
    rule_end("bist-start-buffer-not-empty");
  endtask

  task automatic rule_start_traffic_enabled();
    rule_begin();
    status_expect(ST_IDLE, 1'b1, "idle before a start with traffic enabled");
    bist_start(6);
    reg_expect(REG_STATUS, 32'h0000_0012, 32'h0000_0096, "STATUS after a start with traffic enabled");
    reg_expect(REG_BIST_BASE + 16'd24, bist_word(1'b1, 201), 32'hFFFF_FFFF, "BIST result over a refused start");
    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after a refused start");
    traffic_burst(20, "traffic after a refused start");
    rule_end("bist-start-traffic-enabled");
  endtask

  // A start of macro 5 is pending when the main reset arrives. It is performed after the reset,
  // with traffic enabled again, and so it is refused.
  task automatic rule_main_reset_in_bist();
    longint started;
    logic [31:0] data;
    logic completed;
    rule_begin();
    disable_traffic();
    wait_status(ST_IDLE, 1'b1, 4000, "idle before BIST");
    plant_fault(5, 3, 9, 1'b0);
    bist_start(5);
    started = cycle;
    bist_start(18);
    bist_start(22);
    status_expect(ST_BIST_REFUSED, 1'b0, "accepted starts");
    while (cycle < started + 1000) @(posedge clk);
    status_expect(ST_BIST_BUSY, 1'b1, "BIST_BUSY before the main reset");
    fork
      reg_access(1'b1, REG_BIST_BASE + 16'd20, 32'd1, data, completed);
      begin
        while (!reg_req) @(posedge reg_clk);
        main_reset(6, 1'b1);
      end
    join
    qm_fault_pkg::stuck_macro = -1;
    while (main_fall_tracking) @(posedge reg_clk);
    if (!completed || last_ack_reg_cycle <= main_ready_reg_cycle) begin
      fail("the start of macro 5 was not pending over the main reset");
    end
    reg_expect(REG_STATUS, 32'h0000_0012, 32'hFFFF_FFFF, "STATUS after a main reset in BIST");
    reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "CONTROL after a main reset in BIST");
    /* verilator unroll_disable */
    for (int i = 0; i < MACROS; i++) begin
      reg_expect(REG_BIST_BASE + 16'(4 * i), 32'd0, 32'hFFFF_FFFF, "BIST result after a main reset in BIST");
    end
    reg_expect(REG_BUFFER_USED, 32'd0, 32'hFFFF_FFFF, "BUFFER_USED after a main reset in BIST");
    traffic_burst(40, "traffic after a main reset in BIST");
    check_idle_counters("after a main reset in BIST");
    rule_end("main-reset-in-bist");
  endtask

  task automatic test_bist_rules();
    set_receivers(RCV_AT_ONCE, 16);
    announce_credits();
    traffic_burst(30, "traffic before the checks");
    rule_first_access_port();
    rule_first_access_main();

    disable_traffic();
    wait_status(ST_IDLE, 1'b1, 4000, "idle before BIST");
    rule_port_reset_in_bist();
    rule_traffic_without_reinit();
    rule_start_not_empty();
    rule_start_traffic_enabled();
    rule_main_reset_in_bist();
  endtask
