// Bank access check, bound into every slice by the own checks (check-gates and
// check-bench-starts). The sign-off bench may not reach inside the design, so the check is not
// part of it.

// Bank access check of one slice, bound into it by the own checks. Every access at a data bank's pins
// must be the command that the slice took at its ports at the edge before, with its write strobe
// and row, and every command must reach its bank (specification, Bank access). The slice takes
// its commands at an edge, and its banks take the access at the next. The banks' models note each
// access at their pins in qm_fault_pkg, and the check compares them half a cycle after the edge,
// on the slice's own clock. The slice number comes from the instance path, as for the models. A
// bank is not judged from its BIST start until four edges after its busy status falls, nor at
// all with +bank_enable_off, nor for the first edges of a run, before the main reset reaches the
// slice.
module bank_access_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       wr_en,
  input logic [1:0] wr_bank,
  input logic [7:0] wr_row,
  input logic       rd_en,
  input logic [1:0] rd_bank,
  input logic [7:0] rd_row,
  input logic [3:0] bist_start,
  input logic [3:0] bist_busy
);

  localparam int SETTLE_EDGES = 16;
  localparam int BIST_TAIL = 4;
  localparam int BIST_RISE = 8;

  bit      active;
  int      edges = 0;
  realtime edge_time = -1.0;
  bit      judged = 1'b0;
  bit      due_ce [4];                   // accesses due at the latest edge
  bit      due_we [4];
  int      due_row [4];
  bit      next_ce [4];                  // accesses due at the next edge
  bit      next_we [4];
  int      next_row [4];
  bit      in_bist [4];
  bit      bist_seen [4];
  int      bist_wait [4];

  int      slice;

  initial begin
    active = !$test$plusargs("bank_enable_off");
    slice = qm_fault_pkg::number_after($sformatf("%m"), "u_slice");
    if (slice < 0 || slice > 3) begin
      $error("bank access check: no slice number in the path %m");
    end
    for (int b = 0; b < 4; b++) begin
      next_ce[b] = 1'b0;
      in_bist[b] = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    judged = active && edges >= SETTLE_EDGES && scan_en === 1'b0;
    for (int b = 0; b < 4; b++) begin
      due_ce[b] = next_ce[b];
      due_we[b] = next_we[b];
      due_row[b] = next_row[b];
    end
    if (judged && (rst_n === 1'b1) && ($isunknown(wr_en) || $isunknown(rd_en)
                                       || (wr_en && $isunknown({wr_bank, wr_row}))
                                       || (rd_en && $isunknown({rd_bank, rd_row})))) begin
      $error("slice %0d: unknown bank command", slice);
    end
    if (judged && rst_n === 1'b1 && wr_en === 1'b1 && rd_en === 1'b1 && wr_bank == rd_bank) begin
      $error("slice %0d: bank %0d written and read in one cycle", slice, wr_bank);
    end
    for (int b = 0; b < 4; b++) begin
      next_ce[b] = 1'b0;
      next_we[b] = 1'b0;
      next_row[b] = 0;
      if (rst_n === 1'b1 && rd_en === 1'b1 && rd_bank == 2'(b)) begin
        next_ce[b] = 1'b1;
        next_row[b] = int'(rd_row);
      end
      if (rst_n === 1'b1 && wr_en === 1'b1 && wr_bank == 2'(b)) begin
        next_ce[b] = 1'b1;
        next_we[b] = 1'b1;
        next_row[b] = int'(wr_row);
      end
      // BIST window
      if (bist_start[b] === 1'b1) begin
        in_bist[b] = 1'b1;
        bist_seen[b] = 1'b0;
        bist_wait[b] = BIST_RISE;
      end else if (in_bist[b]) begin
        if (bist_busy[b] === 1'b1) begin
          bist_seen[b] = 1'b1;
          bist_wait[b] = BIST_TAIL;
        end else if (bist_wait[b] > 0) begin
          bist_wait[b]--;
        end else begin
          in_bist[b] = 1'b0;
        end
      end
    end
    if (edges < SETTLE_EDGES) begin
      edges++;
    end
  end

  function automatic string kind(bit we);
    return we ? "write" : "read";
  endfunction

  always @(negedge clk) begin
    int  index;
    bit  accessed;
    if (judged) begin
      for (int b = 0; b < 4; b++) begin
        index = 4 * slice + b;
        accessed = qm_fault_pkg::pins_time[index] == edge_time;
        if (in_bist[b]) begin
          continue;
        end
        if (accessed && !due_ce[b]) begin
          $error("slice %0d bank %0d: %s of row %0d at its pins with no command", slice, b,
                 kind(qm_fault_pkg::pins_we[index]), qm_fault_pkg::pins_row[index]);
        end else if (!accessed && due_ce[b]) begin
          $error("slice %0d bank %0d: %s command of row %0d did not reach the bank", slice, b,
                 kind(due_we[b]), due_row[b]);
        end else if (accessed && (qm_fault_pkg::pins_we[index] != due_we[b]
                                  || qm_fault_pkg::pins_row[index] != due_row[b])) begin
          $error("slice %0d bank %0d: %s of row %0d at its pins for a %s command of row %0d", slice, b,
                 kind(qm_fault_pkg::pins_we[index]), qm_fault_pkg::pins_row[index],
                 kind(due_we[b]), due_row[b]);
        end
      end
    end
  end

endmodule

// BINDING
bind qm_slice bank_access_check u_access_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .wr_en      (cmd_wr_en),
  .wr_bank    (cmd_wr_bank),
  .wr_row     (cmd_wr_row),
  .rd_en      (cmd_rd_en),
  .rd_bank    (cmd_rd_bank),
  .rd_row     (cmd_rd_row),
  .bist_start (cmd_bist_start),
  .bist_busy  (sts_bist_busy)
);
