// Linked-list engine: queue table, head-pointer loop, pointer macros, repair and scheduler.
module qm_list
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear,
  input  logic                              pick_enable,

  // ENQUEUE
  input  logic                              enq_valid,
  input  logic [QUEUE_W-1:0]                enq_queue,
  input  logic [ADDR_W-1:0]                 enq_addr,

  // PICK AND DONE
  input  logic [PORTS-1:0]                  out_ready,
  output logic                              pick_valid,
  output logic [QUEUE_W-1:0]                pick_queue,
  output logic [ADDR_W-1:0]                 pick_addr,
  output logic                              done_valid,
  output logic                              done_squash,
  output logic [QUEUE_W-1:0]                done_queue,
  output logic [ADDR_W-1:0]                 done_addr,

  // STATUS
  output logic [QUEUES-1:0][COUNT_W-1:0]    queue_count,
  output logic [QUEUES-1:0][1:0]            queue_state,
  output logic [QUEUES-1:0]                 queue_failed,
  output logic [QUEUES-1:0]                 queue_repair,
  output logic                              repair_done,
  output logic                              busy,

  // BIST: 0 next lo, 1 next hi, 2 prev lo, 3 prev hi
  input  logic [3:0]                        bist_start,
  output logic [3:0]                        bist_busy,
  output logic [3:0]                        bist_done,
  output logic [3:0]                        bist_fail,
  output logic [3:0][7:0]                   bist_row
);

  localparam int HALF = ADDR_W - 1;         // address bit that picks the macro

  // QUEUE TABLE
  logic [QUEUES-1:0][ADDR_W-1:0]     queue_ra1;
  logic [QUEUES-1:0][ADDR_W-1:0]     queue_ra2;
  logic [QUEUES-1:0][ADDR_W-1:0]     queue_tail;
  queue_state_t [QUEUES-1:0]         state;
  logic [QUEUES-1:0]                 queue_ready;
  logic [QUEUES-1:0]                 count_zero;
  logic [QUEUES-1:0]                 count_one;
  logic [QUEUES-1:0]                 in_flight;
  logic [QUEUES-1:0]                 queue_empty;

  // SCHEDULER
  logic                              choose_valid;
  logic [QUEUE_W-1:0]                choose_queue;
  logic                              choose_kill;
  logic [QUEUES-1:0]                 head_forward;
  logic [QUEUES-1:0][ADDR_W-1:0]     head_next;
  logic [PORTS-1:0][ADDR_W-1:0]      output_head;

  // LOOP CYCLE 1
  logic                              loop1_valid;
  logic                              loop1_cancel;
  logic [QUEUE_W-1:0]                loop1_queue;
  logic                              loop1_live;
  logic                              loop1_single;
  logic                              loop1_read;
  logic                              loop1_retry;
  logic                              loop1_forward;
  logic [ADDR_W-1:0]                 loop1_ra1;
  logic [ADDR_W-1:0]                 loop1_ra2;

  // LOOP CYCLE 2
  logic                              loop2_valid;
  logic                              loop2_cancel;
  logic                              loop2_single;
  logic                              loop2_retry;
  logic                              loop2_forward;
  logic [ADDR_W-1:0]                 loop2_forward_addr;
  logic [QUEUE_W-1:0]                loop2_queue;
  logic [ADDR_W-1:0]                 loop2_ra1;
  logic [ADDR_W-1:0]                 loop2_ra2;
  logic [ADDR_W-1:0]                 loop2_next;
  logic [ADDR_W-1:0]                 loop2_prev;
  logic                              loop2_live;
  logic                              loop2_mismatch;
  logic                              loop2_squash;
  logic                              loop2_late_forward;
  logic                              advance_valid;
  logic [ADDR_W-1:0]                 advance_ra2;
  logic                              restore_valid;
  logic [QUEUES-1:0]                 give_back;      // a squash returns the cell at the next edge
  logic [QUEUES-1:0]                 fault_seen;     // a mismatch moves the queue to repair there

  // POINTER WRITES OF AN ENQUEUE
  logic                              link_valid;
  logic [ADDR_W-1:0]                 link_tail;
  logic [ADDR_W-1:0]                 link_new;

  // POINTER MACROS: 0 next lo, 1 next hi, 2 prev lo, 3 prev hi
  logic [3:0]                        bank_read_en;
  logic [3:0][8:0]                   bank_read_addr;
  logic [3:0][ADDR_W-1:0]            bank_read_data;
  logic [3:0]                        bank_write_en;
  logic [3:0][8:0]                   bank_write_addr;
  logic [3:0][ADDR_W-1:0]            bank_write_data;
  logic [3:0]                        bank_extra_en;
  logic [3:0]                        bank_pending;
  logic [3:0]                        bank_spare;

  // REPAIR
  logic                              walk_read;
  logic [ADDR_W-1:0]                 walk_addr;
  logic                              repair_write;
  logic [ADDR_W-1:0]                 repair_write_addr;
  logic [ADDR_W-1:0]                 repair_write_data;
  logic                              finish_valid;
  logic [QUEUE_W-1:0]                finish_queue;
  logic                              finish_failed;
  logic                              finish_set_ra2;
  logic [ADDR_W-1:0]                 finish_ra2;
  logic                              repaired;
  logic                              repair_busy;

  // A queue whose check failed in the last cycle enters repair at the next edge, so it is held
  // from picks now. A pending give-back counts toward readiness.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      count_zero[q] = queue_count[q] == '0;
      count_one[q] = queue_count[q] == COUNT_W'(1);
      queue_ready[q] = state[q] == Q_NORMAL && !fault_seen[q] && !queue_empty[q];
      queue_state[q] = state[q];
      queue_failed[q] = state[q] == Q_FAILED;
      queue_repair[q] = state[q] == Q_REPAIR;
    end
  end

  // SCHEDULER
  qm_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (rst_n),
    .pick_enable  (pick_enable),
    .out_ready    (out_ready),
    .queue_ready  (queue_ready),
    .last_valid   (loop1_valid),
    .last_output  (loop1_queue[QUEUE_W-1:2]),
    .choose_valid (choose_valid),
    .choose_queue (choose_queue)
  );

  // A pick of the queue whose dequeue is squashed in this cycle is registered cancelled. A
  // cancelled dequeue kills nothing, or a queue picked every other cycle would never recover.
  assign choose_kill = choose_valid && restore_valid && choose_queue == loop2_queue;

  // HEAD OF THE PICK
  // The head is registered with the pick, so the buffer read starts from a register. A dequeue
  // of the same queue in its second loop cycle moves the head at this edge, so its ra2 is taken
  // instead. Should that dequeue fail its check, the pick is cancelled and the address unused.
  // Each output's head is formed beside the round robin, which then only selects one of eight.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_forward[q] = loop2_valid && !loop2_cancel && !loop2_retry && !loop2_single
                        && loop2_queue == QUEUE_W'(q);
      head_next[q] = head_forward[q] ? loop2_ra2 : queue_ra1[q];
    end
    for (int o = 0; o < PORTS; o++) begin
      output_head[o] = head_next[CLASSES * o + CLASSES - 1];
      for (int c = CLASSES - 2; c >= 0; c--) begin
        if (queue_ready[CLASSES * o + c]) begin
          output_head[o] = head_next[CLASSES * o + c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_addr <= output_head[choose_queue[QUEUE_W-1:2]];
  end

  // LOOP CYCLE 1
  assign loop1_ra1 = pick_addr;
  assign loop1_ra2 = queue_ra2[loop1_queue];
  assign loop1_live = loop1_valid && !loop1_cancel;
  assign loop1_single = count_zero[loop1_queue];
  assign loop1_read = loop1_live && !loop1_single;
  assign loop1_retry = loop1_read && walk_read && walk_addr[HALF] == loop1_ra2[HALF];
  assign loop1_forward = loop1_live && enq_valid && enq_queue == loop1_queue && count_one[loop1_queue];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop1_valid <= 1'b0;
      loop2_valid <= 1'b0;
      done_valid <= 1'b0;
      give_back <= '0;
      fault_seen <= '0;
    end else begin
      loop1_valid <= choose_valid;
      loop2_valid <= loop1_valid;
      done_valid <= loop2_valid;
      for (int q = 0; q < QUEUES; q++) begin
        give_back[q] <= restore_valid && loop2_queue == QUEUE_W'(q);
        fault_seen[q] <= loop2_mismatch && loop2_queue == QUEUE_W'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    loop1_queue <= choose_queue;
    loop1_cancel <= choose_kill;
    loop2_queue <= loop1_queue;
    loop2_cancel <= loop1_cancel;
    loop2_single <= loop1_single;
    loop2_retry <= loop1_retry;
    loop2_forward <= loop1_forward;
    loop2_forward_addr <= enq_addr;
    loop2_ra1 <= loop1_ra1;
    loop2_ra2 <= loop1_ra2;
    done_squash <= loop2_squash;
    done_queue <= loop2_queue;
    done_addr <= loop2_ra1;
  end

  assign pick_valid = loop1_valid;
  assign pick_queue = loop1_queue;

  // LOOP CYCLE 2
  assign loop2_next = bank_read_data[{1'b0, loop2_ra2[HALF]}];
  assign loop2_prev = bank_read_data[{1'b1, loop2_ra2[HALF]}];
  assign loop2_live = loop2_valid && !loop2_cancel && !loop2_retry;
  assign loop2_mismatch = loop2_live && !loop2_single && loop2_prev != loop2_ra1;
  assign loop2_squash = loop2_valid && (loop2_cancel || loop2_retry || loop2_mismatch);

  // An enqueue in either loop cycle that writes next[ra2] is taken from the enqueue itself.
  assign loop2_late_forward = enq_valid && enq_queue == loop2_queue && count_one[loop2_queue];
  assign advance_ra2 = loop2_late_forward ? enq_addr : loop2_forward ? loop2_forward_addr : loop2_next;
  assign advance_valid = loop2_live && !loop2_single && !loop2_mismatch;
  assign restore_valid = loop2_valid && !loop2_cancel && (loop2_retry || loop2_mismatch);

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      in_flight[q] = (loop1_live && loop1_queue == QUEUE_W'(q))
                     || (loop2_valid && !loop2_cancel && !loop2_single && loop2_queue == QUEUE_W'(q));
    end
  end

  // COUNT AND STATE AFTER A SQUASH
  // The check decides only the pointer write-back, to keep the count off the read data. Every
  // pick takes its cell from the count, and a squashed dequeue and the pick it cancelled give
  // theirs back one edge after the squash, together with the move to repair. Until then, picks
  // and enqueues judge emptiness with the give-back included.
  qm_queue_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .enq_valid      (enq_valid),
    .enq_queue      (enq_queue),
    .enq_addr       (enq_addr),
    .in_flight      (in_flight),
    .take_valid     (choose_valid),
    .take_queue     (choose_queue),
    .advance_valid  (advance_valid),
    .advance_queue  (loop2_queue),
    .advance_ra1    (loop2_ra2),
    .advance_ra2    (advance_ra2),
    .restore        (give_back),
    .cancel_valid   (loop1_valid && loop1_cancel),
    .cancel_queue   (loop1_queue),
    .fault          (fault_seen),
    .finish_valid   (finish_valid),
    .finish_queue   (finish_queue),
    .finish_failed  (finish_failed),
    .finish_set_ra2 (finish_set_ra2),
    .finish_ra2     (finish_ra2),
    .queue_ra1      (queue_ra1),
    .queue_ra2      (queue_ra2),
    .queue_tail     (queue_tail),
    .queue_count    (queue_count),
    .queue_state    (state),
    .queue_empty    (queue_empty)
  );

  // ENQUEUE POINTER WRITES
  // Registered, so they reach the macros one cycle after the enqueue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= enq_valid && !queue_empty[enq_queue];
    end
  end

  always_ff @(posedge clk) begin
    link_tail <= queue_tail[enq_queue];
    link_new <= enq_addr;
  end

  // MACRO PORTS
  // The walk owns the prev macro that its address selects. A dequeue that needs it is retried.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bank_read_en[m] = loop1_read && loop1_ra2[HALF] == m[0];
      bank_read_addr[m] = loop1_ra2[8:0];
      bank_read_en[2 + m] = (walk_read && walk_addr[HALF] == m[0]) || bank_read_en[m];
      bank_read_addr[2 + m] = (walk_read && walk_addr[HALF] == m[0]) ? walk_addr[8:0] : loop1_ra2[8:0];

      bank_write_en[m] = link_valid && link_tail[HALF] == m[0];
      bank_write_addr[m] = link_tail[8:0];
      bank_write_data[m] = link_new;
      bank_write_en[2 + m] = link_valid && link_new[HALF] == m[0];
      bank_write_addr[2 + m] = link_new[8:0];
      bank_write_data[2 + m] = link_tail;

      bank_extra_en[m] = 1'b0;
      bank_extra_en[2 + m] = repair_write && repair_write_addr[HALF] == m[0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    qm_pointer_bank #(
      .INDEX (BIST_NEXT_LO + b)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read_en    (bank_read_en[b]),
      .read_addr  (bank_read_addr[b]),
      .read_data  (bank_read_data[b]),
      .write_en   (bank_write_en[b]),
      .write_addr (bank_write_addr[b]),
      .write_data (bank_write_data[b]),
      .extra_en   (bank_extra_en[b]),
      .extra_addr (repair_write_addr[8:0]),
      .extra_data (repair_write_data),
      .pending    (bank_pending[b]),
      .spare      (bank_spare[b]),
      .bist_start (bist_start[b]),
      .bist_busy  (bist_busy[b]),
      .bist_done  (bist_done[b]),
      .bist_fail  (bist_fail[b]),
      .bist_row   (bist_row[b])
    );
  end

  // REPAIR
  qm_repair u_repair (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .waiting        (queue_repair),
    .queue_ra1      (queue_ra1),
    .queue_ra2      (queue_ra2),
    .queue_tail     (queue_tail),
    .queue_count    (queue_count),
    .prev_data      (bank_read_data[3:2]),
    .prev_spare     (bank_spare[3:2]),
    .walk_read      (walk_read),
    .walk_addr      (walk_addr),
    .write_valid    (repair_write),
    .write_addr     (repair_write_addr),
    .write_data     (repair_write_data),
    .finish_valid   (finish_valid),
    .finish_queue   (finish_queue),
    .finish_failed  (finish_failed),
    .finish_set_ra2 (finish_set_ra2),
    .finish_ra2     (finish_ra2),
    .repaired       (repaired),
    .busy           (repair_busy)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_done <= 1'b0;
    end else begin
      repair_done <= repaired;
    end
  end

  assign busy = loop1_valid || loop2_valid || done_valid || link_valid || |bank_pending || repair_busy || |queue_repair;

endmodule
