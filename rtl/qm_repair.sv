// Link repair: backward walk from the tail over prev, test after exactly n-1 reads.
module qm_repair
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear,

  // QUEUE TABLE
  input  logic [QUEUES-1:0]                 waiting,        // queues in state repair
  input  logic [QUEUES-1:0][ADDR_W-1:0]     queue_ra1,
  input  logic [QUEUES-1:0][ADDR_W-1:0]     queue_ra2,
  input  logic [QUEUES-1:0][ADDR_W-1:0]     queue_tail,
  input  logic [QUEUES-1:0][COUNT_W-1:0]    queue_count,

  // PREV MACROS
  input  logic [1:0][ADDR_W-1:0]            prev_data,      // cycle after a read
  input  logic [1:0]                        prev_spare,
  output logic                              walk_read,
  output logic [ADDR_W-1:0]                 walk_addr,
  output logic                              write_valid,
  output logic [ADDR_W-1:0]                 write_addr,
  output logic [ADDR_W-1:0]                 write_data,

  // RESULT
  output logic                              finish_valid,
  output logic [QUEUE_W-1:0]                finish_queue,
  output logic                              finish_failed,
  output logic                              finish_set_ra2,
  output logic [ADDR_W-1:0]                 finish_ra2,
  output logic                              repaired,       // a fault was repaired
  output logic                              busy
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    LOAD  = 3'd1,
    WALK  = 3'd2,
    TEST  = 3'd3,
    WRITE = 3'd4
  } repair_state_t;

  repair_state_t          state;
  logic [QUEUE_W-1:0]     queue;
  logic [ADDR_W-1:0]      wp1;
  logic [ADDR_W-1:0]      wp2;
  logic [COUNT_W-1:0]     reads_left;
  logic                   reads_pending;           // reads_left is not zero
  logic                   data_due;                // a walk read was issued in the last cycle
  logic                   data_bank;
  logic                   trivial;                 // n below 2, nothing to walk

  logic                   start;
  logic [QUEUE_W-1:0]     start_queue;
  logic [COUNT_W-1:0]     frozen_count;
  logic [ADDR_W-1:0]      wp1_now;
  logic [ADDR_W-1:0]      wp2_now;
  logic [ADDR_W-1:0]      ra1;
  logic [ADDR_W-1:0]      ra2;
  logic                   next_fault;
  logic                   prev_fault;

  // NEXT QUEUE
  always_comb begin
    start_queue = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (waiting[q]) begin
        start_queue = QUEUE_W'(q);
      end
    end
  end

  assign start = state == IDLE && |waiting && !clear;

  // WALK STEP
  // The read data of one step are the address of the next, in the same cycle.
  always_comb begin
    wp2_now = wp2;
    wp1_now = wp1;
    if (data_due) begin
      wp2_now = prev_data[data_bank];
      wp1_now = wp2;
    end
  end

  // The count's zero test is registered, because walk_read selects the pointer macros' read
  // address and reaches their write masks through the retry of the head-pointer loop.
  assign walk_read = state == WALK && reads_pending;
  assign walk_addr = wp2_now;

  // TEST
  // Head and second are taken a cycle early, which keeps the 32-way select off the queue
  // table's write enables. They cannot move once the walk starts, because the queue takes no
  // dequeue and an enqueue only moves them while fewer than two cells are counted.
  always_ff @(posedge clk) begin
    ra1 <= queue_ra1[queue];
    ra2 <= queue_ra2[queue];
  end

  assign next_fault = wp2 == ra1;
  assign prev_fault = wp1 == ra2;

  always_comb begin
    finish_valid = 1'b0;
    finish_failed = 1'b0;
    finish_set_ra2 = 1'b0;
    finish_ra2 = wp1;
    write_valid = 1'b0;
    if (state == TEST) begin
      if (trivial) begin
        finish_valid = 1'b1;
      end else if (next_fault) begin
        finish_valid = 1'b1;
        finish_set_ra2 = 1'b1;
      end else if (!prev_fault) begin
        finish_valid = 1'b1;
        finish_failed = 1'b1;
      end
    end
    if (state == WRITE && prev_spare[ra2[ADDR_W-1]]) begin
      write_valid = 1'b1;
      finish_valid = 1'b1;
    end
  end

  assign finish_queue = queue;
  assign write_addr = ra2;
  assign write_data = ra1;
  assign repaired = finish_valid && !finish_failed && !trivial;
  assign busy = state != IDLE;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      data_due <= 1'b0;
    end else begin
      data_due <= walk_read;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= WALK;
        end
        WALK: begin
          if (!reads_pending) begin
            state <= TEST;
          end
        end
        TEST: begin
          if (!trivial && !next_fault && prev_fault) begin
            state <= WRITE;
          end else begin
            state <= IDLE;
          end
        end
        WRITE: begin
          if (write_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The count is frozen here. Cells enqueued later sit behind the tail taken now.
  assign frozen_count = queue_count[queue];

  // WALK REGISTERS
  logic [QUEUE_W-1:0]     queue_d;
  logic [ADDR_W-1:0]      wp1_d;
  logic [ADDR_W-1:0]      wp2_d;
  logic [COUNT_W-1:0]     reads_left_d;
  logic                   reads_pending_d;
  logic                   data_bank_d;
  logic                   trivial_d;
  logic                   walk_enable;
  logic                   walk_clk;

  always_comb begin
    queue_d = queue;
    wp2_d = wp2;
    wp1_d = wp1;
    trivial_d = trivial;
    reads_left_d = reads_left;
    reads_pending_d = reads_pending;
    data_bank_d = data_bank;
    if (start) begin
      queue_d = start_queue;
    end
    if (state == LOAD) begin
      wp2_d = queue_tail[queue];
      wp1_d = queue_tail[queue];
      trivial_d = frozen_count < COUNT_W'(2);
      reads_left_d = frozen_count < COUNT_W'(2) ? '0 : frozen_count - COUNT_W'(1);
      reads_pending_d = frozen_count >= COUNT_W'(2);
    end else if (state == WALK) begin
      wp2_d = wp2_now;
      wp1_d = wp1_now;
      reads_left_d = reads_left - COUNT_W'(walk_read);
      reads_pending_d = reads_left != COUNT_W'(walk_read);
      if (walk_read) begin
        data_bank_d = wp2_now[ADDR_W-1];
      end
    end
  end

  // The walk registers change only at a start and in the load and walk states.
  assign walk_enable = start || state == LOAD || state == WALK;

  qm_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (walk_enable),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    queue <= queue_d;
    wp2 <= wp2_d;
    wp1 <= wp1_d;
    trivial <= trivial_d;
    reads_left <= reads_left_d;
    reads_pending <= reads_pending_d;
    data_bank <= data_bank_d;
  end

endmodule
