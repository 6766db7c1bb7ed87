// Free rows of one buffer bank, a FIFO of rows in a register-file macro.
module qm_free_list
  import qm_pkg::*;
#(
  parameter int INDEX = BIST_FREE_0
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  // ALLOCATION
  input  logic             pop,
  output logic [ROW_W-1:0] head_row,
  output logic             nonempty,       // a row to hand out in this cycle

  // RETURN
  input  logic             push,
  input  logic [ROW_W-1:0] push_row,

  output logic             quiet,          // no macro access in flight

  // BIST
  input  logic             bist_start,
  output logic             bist_busy,
  output logic             bist_done,
  output logic             bist_fail,
  output logic [7:0]       bist_row
);

  localparam int WORD_ROWS = 8;

  logic [8:0]  unused_q;                   // next never-used row, 256 when all are handed out
  logic [8:0]  count_q;
  logic [63:0] prefetch_q;                 // oldest word, head row in bits 7:0
  logic [3:0]  prefetch_count_q;
  logic [63:0] next_word_q;
  logic        next_valid_q;
  logic [63:0] fill_q;
  logic [3:0]  fill_count_q;
  logic [63:0] flush_word_q;
  logic        flush_q;                    // fill word on its way into the macro
  logic [6:0]  write_ptr_q;
  logic [6:0]  read_ptr_q;
  logic        read_pending_q;             // macro read data valid in this cycle
  logic        macro_empty_q;              // no word in the macro

  logic        from_unused;
  logic        from_prefetch;
  logic        from_fill;
  logic [6:0]  words;
  logic        read_now;
  logic [63:0] read_data;

  logic [1:0][63:0] prefetch_v;            // next state without and with a pop
  logic [1:0][3:0]  prefetch_count_v;
  logic [1:0][63:0] next_word_v;
  logic [1:0]       next_valid_v;
  logic [1:0][63:0] fill_v;
  logic [1:0][3:0]  fill_count_v;
  logic [1:0][63:0] flush_word_v;
  logic [1:0]       flush_v;
  logic [63:0]      prefetch_d;
  logic [3:0]       prefetch_count_d;
  logic [63:0]      next_word_d;
  logic             next_valid_d;
  logic [63:0]      fill_d;
  logic [3:0]       fill_count_d;
  logic [63:0]      flush_word_d;
  logic             flush_d;
  logic             direct;

  // HEAD ROW
  // Once the prefetch register is empty no older row is left outside the fill register, so popping the
  // newest fill entry keeps every row unique.
  assign from_unused = ~unused_q[8];
  assign from_prefetch = ~from_unused & (prefetch_count_q != '0);
  assign from_fill = ~from_unused & (prefetch_count_q == '0);

  always_comb begin
    head_row = fill_q[7:0];
    for (int index = 1; index < WORD_ROWS; index++) begin
      if (fill_count_q == 4'(index + 1)) begin
        head_row = fill_q[8*index +: 8];
      end
    end
    if (from_unused) begin
      head_row = unused_q[7:0];
    end else if (from_prefetch) begin
      head_row = prefetch_q[7:0];
    end
  end


  // MACRO ACCESS
  assign words = write_ptr_q - read_ptr_q;
  assign read_now = (words != '0) & ~read_pending_q & ~next_valid_q;

  // NEXT STATE
  // Worked out for both values of pop and selected last, because pop comes from the write arbiter.
  // The conditions of the last step are taken straight from the registers, off the chain of steps.
  logic [1:0]  drained_prefetch;           // prefetch register empty after the pop
  logic [1:0]  prefetch_empty;
  logic [1:0]  next_taken;
  logic [1:0]  word_full;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      drained_prefetch[taken] = prefetch_count_q == '0 || (taken == 1 && from_prefetch && prefetch_count_q == 4'd1);
      prefetch_empty[taken] = drained_prefetch[taken] & ~next_valid_q & ~read_pending_q;
      next_taken[taken] = drained_prefetch[taken] ? next_valid_q & read_pending_q : next_valid_q | read_pending_q;
      word_full[taken] = push && fill_count_q == 4'(WORD_ROWS - 1) && !(taken == 1 && from_fill);
    end
  end

  always_comb begin
    direct = macro_empty_q & ~flush_q;
    for (int taken = 0; taken < 2; taken++) begin
      prefetch_v[taken] = prefetch_q;
      prefetch_count_v[taken] = prefetch_count_q;
      next_word_v[taken] = next_word_q;
      next_valid_v[taken] = next_valid_q;
      fill_v[taken] = fill_q;
      fill_count_v[taken] = fill_count_q;
      flush_word_v[taken] = flush_word_q;
      flush_v[taken] = 1'b0;

      if (taken == 1 && from_prefetch) begin
        prefetch_v[taken] = {8'h00, prefetch_q[63:8]};
        prefetch_count_v[taken] = prefetch_count_q - 4'd1;
      end

      if (prefetch_count_v[taken] == '0 && next_valid_v[taken]) begin
        prefetch_v[taken] = next_word_v[taken];
        prefetch_count_v[taken] = 4'(WORD_ROWS);
        next_valid_v[taken] = 1'b0;
      end

      if (read_pending_q) begin
        if (prefetch_count_v[taken] == '0) begin
          prefetch_v[taken] = read_data;
          prefetch_count_v[taken] = 4'(WORD_ROWS);
        end else begin
          next_word_v[taken] = read_data;
          next_valid_v[taken] = 1'b1;
        end
      end

      if (taken == 1 && from_fill) begin
        fill_count_v[taken] = fill_count_v[taken] - 4'd1;
      end

      // Place the returned row through constant part-selects. Yosys turns a write at a variable
      // offset into a read at a negative offset, which Verilator takes as zero.
      if (push) begin
        for (int slot = 0; slot < WORD_ROWS; slot++) begin
          if (fill_count_v[taken][2:0] == 3'(slot)) begin
            fill_v[taken][8*slot +: 8] = push_row;
          end
        end
        fill_count_v[taken] = fill_count_v[taken] + 4'd1;
      end

      // A full word skips the macro while nothing older waits there.
      if (word_full[taken]) begin
        if (direct && prefetch_empty[taken]) begin
          prefetch_v[taken] = fill_v[taken];
          prefetch_count_v[taken] = 4'(WORD_ROWS);
        end else if (direct && !next_taken[taken]) begin
          next_word_v[taken] = fill_v[taken];
          next_valid_v[taken] = 1'b1;
        end else begin
          flush_word_v[taken] = fill_v[taken];
          flush_v[taken] = 1'b1;
        end
        fill_count_v[taken] = '0;
      end
    end

    prefetch_d = prefetch_v[pop];
    prefetch_count_d = prefetch_count_v[pop];
    next_word_d = next_word_v[pop];
    next_valid_d = next_valid_v[pop];
    fill_d = fill_v[pop];
    fill_count_d = fill_count_v[pop];
    flush_word_d = flush_word_v[pop];
    flush_d = flush_v[pop];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      unused_q <= '0;
      count_q <= 9'(ROWS);
      nonempty <= 1'b1;
      prefetch_count_q <= '0;
      next_valid_q <= 1'b0;
      fill_count_q <= '0;
      flush_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_pending_q <= 1'b0;
      macro_empty_q <= 1'b1;
    end else begin
      if (pop && from_unused) begin
        unused_q <= unused_q + 9'd1;
      end
      count_q <= pop ? count_q - {8'd0, ~push} : count_q + {8'd0, push};
      nonempty <= push || count_q > 9'd1 || (count_q == 9'd1 && !pop);
      prefetch_count_q <= prefetch_count_d;
      next_valid_q <= next_valid_d;
      fill_count_q <= fill_count_d;
      flush_q <= flush_d;
      if (flush_q) begin
        write_ptr_q <= write_ptr_q + 7'd1;
      end
      if (read_now) begin
        read_ptr_q <= read_ptr_q + 7'd1;
      end
      read_pending_q <= read_now;
      macro_empty_q <= write_ptr_q + {6'd0, flush_q} == read_ptr_q + {6'd0, read_now};
    end
  end

  // WORD REGISTERS
  always_ff @(posedge clk) begin
    prefetch_q <= prefetch_d;
    fill_q <= fill_d;
  end

  // The next word takes only read data or a full fill word, and the flush word only a full fill
  // word, so each is clocked in the cycles that bring one. Neither enable needs the late pop,
  // because a pop never completes a fill word.
  logic        next_enable;
  logic        flush_enable;
  logic        next_clk;
  logic        flush_clk;

  assign flush_enable = push && fill_count_q == 4'(WORD_ROWS - 1);
  assign next_enable = read_pending_q || flush_enable;

  qm_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_enable),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  qm_clock_gate u_flush_gate (
    .clk       (clk),
    .enable    (flush_enable),
    .scan_en   (scan_en),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word_q <= next_word_d;
  end

  always_ff @(posedge flush_clk) begin
    flush_word_q <= flush_word_d;
  end

  assign quiet = ~flush_q & ~read_pending_q & ~read_now;

  // MACRO AND ITS BIST
  logic              bist_en;
  logic              bist_select_q;
  logic              bist_ren;
  logic              bist_wen;
  logic [5:0]        bist_raddr;
  logic [5:0]        bist_waddr;
  logic [63:0]       bist_wdata;
  logic              march_enable;
  logic              march_clk;

  qm_rf_64x64 #(
    .INDEX(INDEX)
  ) u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .ren        (read_now),
    .raddr      (read_ptr_q[5:0]),
    .rdata      (read_data),
    .wen        (flush_q),
    .waddr      (write_ptr_q[5:0]),
    .wdata      (flush_word_q),
    .wmask      ({64{1'b1}}),
    .bist_en    (bist_select_q),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata)
  );

  // The macro follows the march engine one cycle late, from a register that drives nothing
  // but the wrapper's mux. The engine issues no access in its first and last active cycles,
  // and a test only starts and ends with the list quiet and traffic off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select_q <= 1'b0;
    end else begin
      bist_select_q <= bist_en;
    end
  end

  // The engine's registers move only in a reset, at a start and while it is busy. Its pipeline
  // settles in the drain before busy falls, and within the four cycles that a reset lasts at least.
  // The one exception is the compare result, which would follow the read data of functional reads
  // and is read only in a run, after it has been refreshed.
  assign march_enable = !rst_n || bist_start || bist_busy;

  qm_clock_gate u_march_gate (
    .clk       (clk),
    .enable    (march_enable),
    .scan_en   (scan_en),
    .gated_clk (march_clk)
  );

  qm_march #(
    .ADDR_W   (6),
    .DATA_W   (64),
    .ROWS     (64)
  ) u_march (
    .clk       (march_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_row  (bist_row),
    .mem_en    (bist_en),
    .mem_rd    (bist_ren),
    .mem_wr    (bist_wen),
    .mem_raddr (bist_raddr),
    .mem_waddr (bist_waddr),
    .mem_wdata (bist_wdata),
    .mem_rdata (read_data)
  );

endmodule
