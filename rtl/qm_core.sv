// Cell control of the queue manager: ingress, buffer allocation, egress and reinitialization.
module qm_core
  import qm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // PORTS
  input  logic [7:0]                      rx_valid,
  input  logic [7:0]                      rx_first,
  input  logic [7:0][2:0]                 rx_dest,
  input  logic [7:0][1:0]                 rx_class,
  output logic [7:0]                      rx_ready,
  output logic [7:0]                      tx_valid,
  output logic [7:0]                      tx_first,
  output logic [7:0][1:0]                 tx_class,
  input  logic [7:0]                      tx_credit,

  // SLICE COMMANDS
  output logic [7:0]                      cmd_cap_en,
  output logic [7:0][1:0]                 cmd_cap_slot,
  output logic [7:0][2:0]                 cmd_cap_beat,
  output logic                            cmd_wr_en,
  output logic [2:0]                      cmd_wr_port,
  output logic [1:0]                      cmd_wr_slot,
  output logic [1:0]                      cmd_wr_bank,
  output logic [7:0]                      cmd_wr_row,
  output logic                            cmd_rd_en,
  output logic [1:0]                      cmd_rd_bank,
  output logic [7:0]                      cmd_rd_row,
  output logic [2:0]                      cmd_rd_port,
  output logic [1:0]                      cmd_rd_slot,
  output logic                            cmd_ld_en,
  output logic [7:0]                      cmd_snd_en,
  output logic [7:0][1:0]                 cmd_snd_slot,
  output logic [7:0][2:0]                 cmd_snd_beat,

  // CONTROL AND STATUS
  input  logic                            traffic_enable,
  input  logic                            reinit_start,
  output logic                            reinit_busy,
  output logic                            idle,
  output logic [31:0]                     queue_failed,
  output logic [31:0]                     queue_repair,
  output logic [31:0][10:0]               queue_count,
  output logic [31:0][1:0]                queue_state,
  output logic                            drop_pulse,
  output logic                            repair_pulse,
  output logic                            credit_overflow_pulse,
  output logic [10:0]                     buffer_used,
  output logic [7:0][5:0]                 credit_count,

  // BIST
  input  logic [7:0]                      bist_start,
  output logic [7:0]                      bist_busy,
  output logic [7:0]                      bist_done,
  output logic [7:0]                      bist_fail,
  output logic [7:0][7:0]                 bist_row
);

  // INGRESS
  logic [PORTS-1:0]                cell_valid;
  logic [PORTS-1:0][SLOT_W-1:0]    cell_slot;
  logic [PORTS-1:0][QUEUE_W-1:0]   cell_queue;
  logic [PORTS-1:0]                cell_failed;
  logic [PORTS-1:0]                cell_taken;
  logic [PORTS-1:0]                cell_allowed;
  logic [PORTS-1:0]                allowed_next;
  logic [PORTS-1:0]                reserve_full;
  logic                            reinit_clear;
  logic [PORTS-1:0]                staged;

  for (genvar port = 0; port < PORTS; port++) begin : g_ingress
    qm_ingress_ctrl u_ingress (
      .clk            (clk),
      .rst_n          (rst_n),
      .traffic_enable (traffic_enable),
      .rx_valid       (rx_valid[port]),
      .rx_first       (rx_first[port]),
      .rx_dest        (rx_dest[port]),
      .rx_class       (rx_class[port]),
      .rx_ready       (rx_ready[port]),
      .cap_en         (cmd_cap_en[port]),
      .cap_slot       (cmd_cap_slot[port]),
      .cap_beat       (cmd_cap_beat[port]),
      .cell_valid     (cell_valid[port]),
      .cell_slot      (cell_slot[port]),
      .cell_queue     (cell_queue[port]),
      .cell_failed    (cell_failed[port]),
      .cell_taken     (cell_taken[port]),
      .queue_failed   (queue_failed),
      .cell_allowed   (cell_allowed[port]),
      .allowed_next   (allowed_next),
      .clear          (reinit_clear),
      .staged         (staged[port])
    );
  end

  // WRITE ARBITER
  logic [BANKS-1:0]                nonempty;
  logic [BANKS-1:0][ROW_W-1:0]     head_row;
  logic [BANKS-1:0]                pop;
  logic [BANKS-1:0]                push;
  logic [QUEUE_W-1:0]              write_queue;
  logic                            drop;
  logic                            pick_valid;
  logic [QUEUE_W-1:0]              pick_queue;
  logic [ADDR_W-1:0]               pick_addr;
  logic                            write_stop_q;     // no writes or drops in this cycle

  // Writes stop from the edge that takes reinit_start until one cycle after the clear. The failed
  // flags of the staged cells lag the queue table by one cycle, hence the extra cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stop_q <= 1'b0;
    end else begin
      write_stop_q <= reinit_start | reinit_busy;
    end
  end

  qm_write_arb u_write_arb (
    .clk          (clk),
    .rst_n        (rst_n),
    .stop         (write_stop_q),
    .clear        (reinit_clear),
    .cell_valid   (cell_valid),
    .cell_slot    (cell_slot),
    .cell_queue   (cell_queue),
    .cell_failed  (cell_failed),
    .cell_taken   (cell_taken),
    .cell_allowed (cell_allowed),
    .reserve_full (reserve_full),
    .nonempty     (nonempty),
    .head_row     (head_row),
    .pop          (pop),
    .push         (push),
    .read_valid   (pick_valid),
    .read_bank    (pick_addr[9:8]),
    .wr_en        (cmd_wr_en),
    .wr_port      (cmd_wr_port),
    .wr_slot      (cmd_wr_slot),
    .wr_bank      (cmd_wr_bank),
    .wr_row       (cmd_wr_row),
    .wr_queue     (write_queue),
    .drop         (drop)
  );

  // ENQUEUE
  // The list and the reservation counters take each write one cycle after it is issued, so
  // neither sits behind the write arbiter.
  logic                            enq_valid_q;
  logic [QUEUE_W-1:0]              enq_queue_q;
  logic [ADDR_W-1:0]               enq_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q <= 1'b0;
    end else begin
      enq_valid_q <= cmd_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    enq_queue_q <= write_queue;
    enq_addr_q <= {cmd_wr_bank, cmd_wr_row};
  end

  // FREED ROWS
  // A confirmed dequeue frees its row one cycle later, off the list's output timing.
  logic                            free_valid_q;
  logic [ADDR_W-1:0]               free_addr_q;
  logic [PORT_W-1:0]               free_output_q;
  logic                            done_valid;
  logic                            done_squash;
  logic [QUEUE_W-1:0]              done_queue;
  logic [ADDR_W-1:0]               done_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= done_valid & ~done_squash;
    end
  end

  always_ff @(posedge clk) begin
    free_addr_q <= done_addr;
    free_output_q <= done_queue[4:2];
  end

  // FREE LISTS
  logic [BANKS-1:0]                list_quiet;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_free
    assign push[bank] = free_valid_q && free_addr_q[9:8] == BANK_W'(bank);

    qm_free_list #(
      .INDEX (BIST_FREE_0 + bank)
    ) u_free_list (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .clear      (reinit_clear),
      .pop        (pop[bank]),
      .head_row   (head_row[bank]),
      .nonempty   (nonempty[bank]),
      .push       (push[bank]),
      .push_row   (free_addr_q[7:0]),
      .quiet      (list_quiet[bank]),
      .bist_start (bist_start[4 + bank]),
      .bist_busy  (bist_busy[4 + bank]),
      .bist_done  (bist_done[4 + bank]),
      .bist_fail  (bist_fail[4 + bank]),
      .bist_row   (bist_row[4 + bank])
    );
  end

  // RESERVATION
  qm_reserve u_reserve (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (reinit_clear),
    .write_valid  (enq_valid_q),
    .write_output (enq_queue_q[4:2]),
    .free_valid   (free_valid_q),
    .free_output  (free_output_q),
    .allowed_next (allowed_next),
    .reserve_full (reserve_full),
    .buffer_used  (buffer_used)
  );

  // EGRESS
  logic [PORTS-1:0]                out_ready;
  logic                            picks_empty;
  logic                            slots_empty;

  qm_egress_ctrl u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .tx_credit       (tx_credit),
    .pick_valid      (pick_valid),
    .pick_queue      (pick_queue),
    .pick_addr       (pick_addr),
    .done_valid      (done_valid),
    .done_squash     (done_squash),
    .out_ready       (out_ready),
    .cmd_rd_en       (cmd_rd_en),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_row      (cmd_rd_row),
    .cmd_rd_port     (cmd_rd_port),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_ld_en       (cmd_ld_en),
    .cmd_snd_en      (cmd_snd_en),
    .cmd_snd_slot    (cmd_snd_slot),
    .cmd_snd_beat    (cmd_snd_beat),
    .tx_valid        (tx_valid),
    .tx_first        (tx_first),
    .tx_class        (tx_class),
    .credit_count    (credit_count),
    .credit_overflow (credit_overflow_pulse),
    .picks_empty     (picks_empty),
    .slots_empty     (slots_empty)
  );

  // LINKED LISTS
  logic                            list_busy;
  logic                            repair_done;

  qm_list u_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (reinit_clear),
    .pick_enable  (~reinit_busy),
    .enq_valid    (enq_valid_q),
    .enq_queue    (enq_queue_q),
    .enq_addr     (enq_addr_q),
    .out_ready    (out_ready),
    .pick_valid   (pick_valid),
    .pick_queue   (pick_queue),
    .pick_addr    (pick_addr),
    .done_valid   (done_valid),
    .done_squash  (done_squash),
    .done_queue   (done_queue),
    .done_addr    (done_addr),
    .queue_count  (queue_count),
    .queue_state  (queue_state),
    .queue_failed (queue_failed),
    .queue_repair (queue_repair),
    .repair_done  (repair_done),
    .busy         (list_busy),
    .bist_start   (bist_start[3:0]),
    .bist_busy    (bist_busy[3:0]),
    .bist_done    (bist_done[3:0]),
    .bist_fail    (bist_fail[3:0]),
    .bist_row     (bist_row[3:0])
  );

  assign repair_pulse = repair_done;

  // REINITIALIZATION
  // The clear waits a few cycles after picks stop, so a pick registered at the stopping edge shows up as
  // busy or in the pick pipeline before the drain is judged complete.
  typedef enum logic [1:0] {
    REINIT_IDLE  = 2'd0,
    REINIT_DRAIN = 2'd1,
    REINIT_CLEAR = 2'd2
  } reinit_state_t;

  reinit_state_t                   reinit_state_q;
  logic [1:0]                      settle_q;
  logic                            drained;

  assign drained = (settle_q == 2'd3) & ~list_busy & picks_empty & ~enq_valid_q & ~free_valid_q & (&list_quiet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinit_state_q <= REINIT_IDLE;
      settle_q <= '0;
    end else begin
      case (reinit_state_q)
        REINIT_IDLE: begin
          settle_q <= '0;
          if (reinit_start) begin
            reinit_state_q <= REINIT_DRAIN;
          end
        end
        REINIT_DRAIN: begin
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end
          if (drained) begin
            reinit_state_q <= REINIT_CLEAR;
          end
        end
        default: begin
          reinit_state_q <= REINIT_IDLE;
        end
      endcase
    end
  end

  assign reinit_busy = reinit_state_q != REINIT_IDLE;
  assign reinit_clear = reinit_state_q == REINIT_CLEAR;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      drop_pulse <= 1'b0;
    end else begin
      idle <= (staged == '0) & (buffer_used == '0) & picks_empty & slots_empty & ~enq_valid_q & ~free_valid_q
              & (&list_quiet) & ~list_busy;
      drop_pulse <= drop;
    end
  end

endmodule
