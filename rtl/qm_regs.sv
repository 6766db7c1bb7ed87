// Register map of the main clock domain, with the BIST and reinitialization rules.
module qm_regs
  import qm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ACCESS FROM THE REGISTER PORT
  input  logic                          access,
  input  logic                          access_write,
  input  logic [15:0]                   access_addr,
  input  logic [31:0]                   access_wdata,
  output logic                          access_done,
  output logic [31:0]                   access_rdata,

  // CONTROL OF QM_CORE
  output logic                          traffic_enable,
  output logic                          reinit_start,      // one cycle, accepted
  input  logic                          reinit_busy,
  input  logic                          idle,

  // STATUS OF QM_CORE
  input  logic [QUEUES-1:0]             queue_failed,
  input  logic [QUEUES-1:0]             queue_repair,
  input  logic [QUEUES-1:0][COUNT_W-1:0] queue_count,
  input  logic [QUEUES-1:0][1:0]        queue_state,
  input  logic                          drop_pulse,
  input  logic                          repair_pulse,
  input  logic                          credit_overflow_pulse,
  input  logic [10:0]                   buffer_used,
  input  logic [PORTS-1:0][CREDIT_W-1:0] credit_count,

  // BIST, BY MACRO INDEX
  output logic [MACROS-1:0]             bist_start,        // one cycle, accepted
  input  logic [MACROS-1:0]             bist_busy,
  input  logic [MACROS-1:0]             bist_done,
  input  logic [MACROS-1:0]             bist_fail,
  input  logic [MACROS-1:0][ROW_W-1:0]  bist_row
);

  // A started macro reports busy only after the command and status registers on the way to
  // and from its engine. Starts are counted as busy for this many cycles to cover that.
  localparam int START_COVER = 10;

  logic        reinit_refused;
  logic        bist_refused;
  logic        credit_overflow;
  logic        reinit_required;
  logic        enable_refused;
  logic        reinit_active;               // accepted, not yet complete
  logic        reinit_seen_busy;
  logic [3:0]  start_wait;
  logic [31:0] drop_count;
  logic        drop_seen;
  logic [31:0] repair_count;
  logic [QUEUES-1:0] failed_last;

  // ADDRESS DECODE
  logic        write_access;
  logic        is_control;
  logic        is_command;
  logic        is_bist;
  logic [4:0]  bist_index;
  logic [4:0]  queue_index;
  logic [2:0]  credit_index;

  assign write_access = access && access_write;
  assign is_control = (access_addr == REG_CONTROL);
  assign is_command = (access_addr == REG_COMMAND);
  assign bist_index = access_addr[6:2];
  assign queue_index = access_addr[6:2];
  assign credit_index = access_addr[4:2];
  assign is_bist = (access_addr[15:7] == REG_BIST_BASE[15:7]) && (access_addr[1:0] == 2'b00)
                   && (bist_index < 5'(MACROS));

  // ACCEPTANCE
  logic bist_any_busy;
  logic reinit_in_progress;
  logic start_request;
  logic start_accept;
  logic reinit_request;
  logic reinit_accept;
  logic enable_request;
  logic reinit_complete;
  logic queue_newly_failed;

  assign bist_any_busy = (|bist_busy) || (start_wait != '0);
  assign reinit_in_progress = reinit_active || reinit_busy;
  assign start_request = write_access && is_bist && access_wdata[0];
  assign start_accept = start_request && !traffic_enable && idle && !reinit_in_progress;
  assign reinit_request = write_access && is_command && access_wdata[0];
  assign reinit_accept = reinit_request && !traffic_enable && !bist_any_busy;
  assign enable_request = write_access && is_control && access_wdata[0];
  assign reinit_complete = reinit_active && reinit_seen_busy && !reinit_busy;
  assign queue_newly_failed = |(queue_failed & ~failed_last);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n)
      traffic_enable <= 1'b1;
    else if (write_access && is_control && !(enable_request && reinit_required))
      traffic_enable <= access_wdata[0];
  end

  // STARTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinit_start <= 1'b0;
      bist_start <= '0;
    end else begin
      reinit_start <= reinit_accept;
      bist_start <= '0;
      if (start_accept)
        bist_start[bist_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_wait <= '0;
    else if (start_accept)
      start_wait <= 4'(START_COVER);
    else if (start_wait != '0)
      start_wait <= start_wait - 4'd1;
  end

  // REINITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinit_active <= 1'b0;
      reinit_seen_busy <= 1'b0;
    end else if (reinit_accept) begin
      reinit_active <= 1'b1;
      reinit_seen_busy <= 1'b0;
    end else if (reinit_complete) begin
      reinit_active <= 1'b0;
      reinit_seen_busy <= 1'b0;
    end else if (reinit_active && reinit_busy) begin
      reinit_seen_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      failed_last <= '0;
    else
      failed_last <= queue_failed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reinit_required <= 1'b0;
    else if (start_accept || queue_newly_failed)
      reinit_required <= 1'b1;
    else if (reinit_complete)
      reinit_required <= 1'b0;
  end

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinit_refused <= 1'b0;
      bist_refused <= 1'b0;
      credit_overflow <= 1'b0;
      enable_refused <= 1'b0;
    end else begin
      if (reinit_accept)
        reinit_refused <= 1'b0;
      else if (reinit_request)
        reinit_refused <= 1'b1;
      if (start_accept)
        bist_refused <= 1'b0;
      else if (start_request)
        bist_refused <= 1'b1;
      if (credit_overflow_pulse)
        credit_overflow <= 1'b1;
      if (enable_request && reinit_required)
        enable_refused <= 1'b1;
    end
  end

  // COUNTERS
  logic [31:0] drop_count_d;
  logic [31:0] repair_count_d;
  logic        drop_enable;
  logic        repair_enable;
  logic        drop_clk;
  logic        repair_clk;

  always_comb begin
    drop_count_d = drop_count;
    if (!rst_n || reinit_complete)
      drop_count_d = '0;
    else if (drop_pulse && (drop_count != '1))
      drop_count_d = drop_count + 32'd1;
  end

  always_comb begin
    repair_count_d = repair_count;
    if (!rst_n)
      repair_count_d = '0;
    else if (repair_pulse && (repair_count != '1))
      repair_count_d = repair_count + 32'd1;
  end

  // A counter changes only at its pulse, its clear or a reset, so it is clocked in those cycles alone.
  assign drop_enable = !rst_n || reinit_complete || drop_pulse;
  assign repair_enable = !rst_n || repair_pulse;

  qm_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_enable),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  qm_clock_gate u_repair_gate (
    .clk       (clk),
    .enable    (repair_enable),
    .scan_en   (scan_en),
    .gated_clk (repair_clk)
  );

  always_ff @(posedge drop_clk) begin
    drop_count <= drop_count_d;
  end

  // The flag shares the counter's gated clock, which runs only at a reset, a clear or a drop, so it
  // takes 0 at the first two and 1 at a drop alone.
  always_ff @(posedge drop_clk) begin
    drop_seen <= rst_n && !reinit_complete;
  end

  always_ff @(posedge repair_clk) begin
    repair_count <= repair_count_d;
  end

  // READ
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic [7:0]  revision;

  qm_revision u_revision (
    .revision (revision)
  );

  always_comb begin
    status_word = '0;
    status_word[ST_REINIT_BUSY] = reinit_in_progress;
    status_word[ST_IDLE] = idle;
    status_word[ST_BIST_BUSY] = bist_any_busy;
    status_word[ST_REINIT_REFUSED] = reinit_refused;
    status_word[ST_BIST_REFUSED] = bist_refused;
    status_word[ST_CREDIT_OVERFLOW] = credit_overflow;
    status_word[ST_QUEUE_FAILED] = |queue_failed;
    status_word[ST_REINIT_REQUIRED] = reinit_required;
    status_word[ST_ENABLE_REFUSED] = enable_refused;
    status_word[ST_DROP_SEEN] = drop_seen;
  end

  always_comb begin
    read_value = '0;
    if (access_addr[1:0] == 2'b00) begin
      case (access_addr[15:7])
        9'h000: begin
          case (access_addr[6:0])
            REG_ID[6:0]:           read_value = {ID_VALUE[31:8], revision};
            REG_CONTROL[6:0]:      read_value = {31'd0, traffic_enable};
            REG_STATUS[6:0]:       read_value = status_word;
            REG_QUEUE_FAILED[6:0]: read_value = queue_failed;
            REG_QUEUE_REPAIR[6:0]: read_value = queue_repair;
            REG_DROP_COUNT[6:0]:   read_value = drop_count;
            REG_REPAIR_COUNT[6:0]: read_value = repair_count;
            REG_BUFFER_USED[6:0]:  read_value = {21'd0, buffer_used};
            default:               read_value = '0;
          endcase
        end
        REG_BIST_BASE[15:7]: begin
          if (bist_index < 5'(MACROS))
            read_value = {16'd0, bist_row[bist_index], 5'd0, bist_fail[bist_index],
                          bist_done[bist_index], bist_busy[bist_index]};
        end
        REG_QUEUE_BASE[15:7]: begin
          read_value = {14'd0, queue_state[queue_index], 5'd0, queue_count[queue_index]};
        end
        REG_CREDIT_BASE[15:7]: begin
          if (access_addr[6:5] == 2'b00)
            read_value = {26'd0, credit_count[credit_index]};
        end
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_done <= 1'b0;
    else
      access_done <= access;
  end

  // READ DATA
  logic [31:0] access_rdata_d;
  logic        rdata_clk;

  always_comb begin
    access_rdata_d = access_rdata;
    if (access && !access_write)
      access_rdata_d = read_value;
    else if (access)
      access_rdata_d = '0;
  end

  qm_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= access_rdata_d;
  end

endmodule
