// Free rows of one buffer bank, a FIFO of rows in a register-file macro.
module qm_free_list
  import qm_pkg::*;
#(
  parameter int INDEX = BIST_FREE_0
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // ALLOCATION
  input  logic             pop,
  output logic [ROW_W-1:0] head_row,
  output logic [8:0]       free_count,     // never-used rows included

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

  logic        from_unused;
  logic        from_prefetch;
  logic        from_fill;
  logic [6:0]  words;
  logic        read_now;
  logic [63:0] read_data;

  logic [63:0] prefetch_d;
  logic [3:0]  prefetch_count_d;
  logic [63:0] next_word_d;
  logic        next_valid_d;
  logic [63:0] fill_d;
  logic [3:0]  fill_count_d;
  logic [63:0] flush_word_d;
  logic        flush_d;
  logic        direct;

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

  assign free_count = count_q;

  // MACRO ACCESS
  assign words = write_ptr_q - read_ptr_q;
  assign read_now = (words != '0) & ~read_pending_q & ~next_valid_q;

  // NEXT STATE
  always_comb begin
    prefetch_d = prefetch_q;
    prefetch_count_d = prefetch_count_q;
    next_word_d = next_word_q;
    next_valid_d = next_valid_q;
    fill_d = fill_q;
    fill_count_d = fill_count_q;
    flush_word_d = flush_word_q;
    flush_d = 1'b0;

    if (pop && from_prefetch) begin
      prefetch_d = {8'h00, prefetch_q[63:8]};
      prefetch_count_d = prefetch_count_q - 4'd1;
    end

    if (prefetch_count_d == '0 && next_valid_d) begin
      prefetch_d = next_word_d;
      prefetch_count_d = 4'(WORD_ROWS);
      next_valid_d = 1'b0;
    end

    if (read_pending_q) begin
      if (prefetch_count_d == '0) begin
        prefetch_d = read_data;
        prefetch_count_d = 4'(WORD_ROWS);
      end else begin
        next_word_d = read_data;
        next_valid_d = 1'b1;
      end
    end

    if (pop && from_fill) begin
      fill_count_d = fill_count_d - 4'd1;
    end

    // Place the returned row through constant part-selects. Yosys turns a write at a variable
    // offset into a read at a negative offset, which Verilator takes as zero.
    if (push) begin
      for (int slot = 0; slot < WORD_ROWS; slot++) begin
        if (fill_count_d[2:0] == 3'(slot)) begin
          fill_d[8*slot +: 8] = push_row;
        end
      end
      fill_count_d = fill_count_d + 4'd1;
    end

    // A full word skips the macro while nothing older waits there.
    direct = (words == '0) & ~flush_q & ~read_now;
    if (fill_count_d == 4'(WORD_ROWS)) begin
      if (direct && prefetch_count_d == '0) begin
        prefetch_d = fill_d;
        prefetch_count_d = 4'(WORD_ROWS);
      end else if (direct && !next_valid_d) begin
        next_word_d = fill_d;
        next_valid_d = 1'b1;
      end else begin
        flush_word_d = fill_d;
        flush_d = 1'b1;
      end
      fill_count_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      unused_q <= '0;
      count_q <= 9'(ROWS);
      prefetch_count_q <= '0;
      next_valid_q <= 1'b0;
      fill_count_q <= '0;
      flush_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      if (pop && from_unused) begin
        unused_q <= unused_q + 9'd1;
      end
      count_q <= count_q + {8'd0, push} - {8'd0, pop};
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
    end
  end

  // WORD REGISTERS
  always_ff @(posedge clk) begin
    prefetch_q <= prefetch_d;
    next_word_q <= next_word_d;
    fill_q <= fill_d;
    flush_word_q <= flush_word_d;
  end

  assign quiet = ~flush_q & ~read_pending_q & ~read_now;

  // MACRO AND ITS BIST
  logic              bist_en;
  logic              bist_ren;
  logic              bist_wen;
  logic [5:0]        bist_raddr;
  logic [5:0]        bist_waddr;
  logic [63:0]       bist_wdata;

  qm_rf_64x64 #(
    .INDEX(INDEX)
  ) u_ram (
    .clk        (clk),
    .ren        (read_now),
    .raddr      (read_ptr_q[5:0]),
    .rdata      (read_data),
    .wen        (flush_q),
    .waddr      (write_ptr_q[5:0]),
    .wdata      (flush_word_q),
    .wmask      ({64{1'b1}}),
    .bist_en    (bist_en),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata)
  );

  qm_march #(
    .ADDR_W   (6),
    .DATA_W   (64),
    .ROWS     (64),
    .TWO_PORT (1'b1)
  ) u_march (
    .clk       (clk),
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
