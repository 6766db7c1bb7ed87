// Head, second, tail, count and state of every queue.
module qm_queue_table
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear,

  // ENQUEUE
  input  logic                              enq_valid,
  input  logic [QUEUE_W-1:0]                enq_queue,
  input  logic [ADDR_W-1:0]                 enq_addr,
  input  logic [QUEUES-1:0]                 in_flight,      // a dequeue of q is in the loop

  // PICK, decrement at the edge that registers it, cancelled or not
  input  logic                              take_valid,
  input  logic [QUEUE_W-1:0]                take_queue,

  // LOOP RESULT
  input  logic                              advance_valid,
  input  logic [QUEUE_W-1:0]                advance_queue,
  input  logic [ADDR_W-1:0]                 advance_ra1,
  input  logic [ADDR_W-1:0]                 advance_ra2,

  // GIVE-BACK AND FAULT, in the cycle after a squash
  input  logic [QUEUES-1:0]                 restore,
  input  logic                              cancel_valid,
  input  logic [QUEUE_W-1:0]                cancel_queue,
  input  logic [QUEUES-1:0]                 fault,

  // REPAIR RESULT
  input  logic                              finish_valid,
  input  logic [QUEUE_W-1:0]                finish_queue,
  input  logic                              finish_failed,
  input  logic                              finish_set_ra2,
  input  logic [ADDR_W-1:0]                 finish_ra2,

  // TABLE
  output logic [QUEUES-1:0][ADDR_W-1:0]     queue_ra1,
  output logic [QUEUES-1:0][ADDR_W-1:0]     queue_ra2,
  output logic [QUEUES-1:0][ADDR_W-1:0]     queue_tail,
  output logic [QUEUES-1:0][COUNT_W-1:0]    queue_count,
  output queue_state_t [QUEUES-1:0]         queue_state,
  output logic [QUEUES-1:0]                 queue_empty     // count with the pending give-back is 0
);

  logic [QUEUES-1:0] enq_here;
  logic [QUEUES-1:0] take_here;
  logic [QUEUES-1:0] cancel_here;
  logic [QUEUES-1:0][1:0] give_back;
  logic [QUEUES-1:0] queue_single;
  logic [QUEUES-1:0] advance_here;
  logic [QUEUES-1:0] finish_here;
  logic [QUEUES-1:0][COUNT_W-1:0] count_base;


  // DECODE
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      enq_here[q] = enq_valid && enq_queue == QUEUE_W'(q);
      take_here[q] = take_valid && take_queue == QUEUE_W'(q);
      cancel_here[q] = cancel_valid && cancel_queue == QUEUE_W'(q);
      advance_here[q] = advance_valid && advance_queue == QUEUE_W'(q);
      finish_here[q] = finish_valid && finish_queue == QUEUE_W'(q);
      give_back[q] = 2'(restore[q]) + 2'(cancel_here[q]);
      count_base[q] = queue_count[q] + COUNT_W'(give_back[q]);
      queue_empty[q] = queue_count[q] == '0 && give_back[q] == 2'd0;
      queue_single[q] = queue_count[q] == '0 ? give_back[q] == 2'd1
                                             : queue_count[q] == COUNT_W'(1) && give_back[q] == 2'd0;
    end
  end

  // NEXT ENTRIES
  logic [QUEUES-1:0][ADDR_W-1:0]     ra1_d;
  logic [QUEUES-1:0][ADDR_W-1:0]     ra2_d;
  logic [QUEUES-1:0][ADDR_W-1:0]     tail_d;
  logic [QUEUES-1:0][COUNT_W-1:0]    count_d;
  queue_state_t [QUEUES-1:0]         state_d;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      // POINTERS
      // The count excludes dequeues in flight, so a count of 0 means the queue is empty or its
      // last cell is leaving without a check. The new cell then becomes the head at once.
      ra1_d[q] = queue_ra1[q];
      if (advance_here[q]) begin
        ra1_d[q] = advance_ra1;
      end else if (enq_here[q] && queue_empty[q]) begin
        ra1_d[q] = enq_addr;
      end

      // A dequeue in flight with a count of 1 is reading the tail as ra2, and its write-back
      // takes the new cell through forwarding. Writing ra2 here would break a squashed dequeue.
      ra2_d[q] = queue_ra2[q];
      if (advance_here[q]) begin
        ra2_d[q] = advance_ra2;
      end else if (finish_here[q] && finish_set_ra2) begin
        ra2_d[q] = finish_ra2;
      end else if (enq_here[q] && queue_single[q] && !in_flight[q]) begin
        ra2_d[q] = enq_addr;
      end

      tail_d[q] = queue_tail[q];
      if (enq_here[q]) begin
        tail_d[q] = enq_addr;
      end

      // COUNT AND STATE
      state_d[q] = queue_state[q];
      if (!rst_n || clear) begin
        count_d[q] = '0;
        state_d[q] = Q_NORMAL;
      end else begin
        // The pick and the enqueue arrive late, so they only select among sums formed early.
        case ({take_here[q], enq_here[q]})
          2'b01: count_d[q] = count_base[q] + COUNT_W'(1);
          2'b10: count_d[q] = count_base[q] - COUNT_W'(1);
          default: count_d[q] = count_base[q];
        endcase
        if (fault[q]) begin
          state_d[q] = Q_REPAIR;
        end else if (finish_here[q]) begin
          state_d[q] = finish_failed ? Q_FAILED : Q_NORMAL;
        end
      end
    end
  end

  // ENTRY CLOCKS
  // An entry is clocked in every cycle in which it can change: at its own enqueue, pick, loop
  // result, repair result or fault, at a give-back, which adds to its count, and in a reset or
  // clear. In all other cycles each of its next values equals its present one.
  logic [QUEUES-1:0]                 entry_enable;
  logic [QUEUES-1:0]                 entry_clk;

  for (genvar q = 0; q < QUEUES; q++) begin : g_entry
    assign entry_enable[q] = !rst_n || clear || enq_here[q] || take_here[q] || advance_here[q]
                             || finish_here[q] || fault[q] || restore[q] || cancel_here[q];

    qm_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[q]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[q])
    );

    logic [ADDR_W-1:0]  ra1;
    logic [ADDR_W-1:0]  ra2;
    logic [ADDR_W-1:0]  tail;
    logic [COUNT_W-1:0] count;
    queue_state_t       state;

    always_ff @(posedge entry_clk[q]) begin
      ra1 <= ra1_d[q];
      ra2 <= ra2_d[q];
      tail <= tail_d[q];
      count <= count_d[q];
      state <= state_d[q];
    end

    assign queue_ra1[q] = ra1;
    assign queue_ra2[q] = ra2;
    assign queue_tail[q] = tail;
    assign queue_count[q] = count;
    assign queue_state[q] = state;
  end

endmodule
