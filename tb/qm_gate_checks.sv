// Checks of the top's clock gates, bound into the modules that hold them.

// HOLD CHECK
// At every edge with the enable low, the registers behind the gate must have a next value equal
// to their present one, or the gate would drop an update. With +gate_duty, the share of cycles
// with the enable high is printed at the end.
module qm_gate_hold_check #(
  parameter int    WIDTH = 1,
  parameter string CLASS = "other"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] present,
  input  logic [WIDTH-1:0] next
);

  longint cycles = 0;
  longint enabled_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      enabled_cycles++;
    end
    if (enable === 1'b0) begin
      assert (next === present)
      else $error("%m: clock gated while the registers change from %h to %h", present, next);
    end
  end

  final begin
    if ($test$plusargs("gate_duty")) begin
      $display("GATE %s %m %0d of %0d cycles", CLASS, enabled_cycles, cycles);
    end
  end

endmodule

// REGISTER FILE CHECK
// The macro's read data and array are its registers. They keep their values exactly when its
// read and write enables are low, so a gated clock edge must never meet a high enable pin.
module qm_rf_gate_check (
  input  logic clk,
  input  logic read_enable,
  input  logic write_enable,
  input  logic macro_read,
  input  logic macro_write
);

  longint cycles = 0;
  longint read_cycles = 0;
  longint write_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (read_enable === 1'b1) begin
      read_cycles++;
    end
    if (write_enable === 1'b1) begin
      write_cycles++;
    end
    if (read_enable === 1'b0) begin
      assert (macro_read !== 1'b1)
      else $error("%m: read clock gated in a cycle that reads the macro");
    end
    if (write_enable === 1'b0) begin
      assert (macro_write !== 1'b1)
      else $error("%m: write clock gated in a cycle that writes the macro");
    end
  end

  final begin
    if ($test$plusargs("gate_duty")) begin
      $display("GATE rf_read %m %0d of %0d cycles", read_cycles, cycles);
      $display("GATE rf_write %m %0d of %0d cycles", write_cycles, cycles);
    end
  end

endmodule

// BIST ENGINE CHECK
// The engine's RTL is shared with the slice and stays as it is, so its next state is taken from
// a free-running copy on the same inputs. At an edge with the enable low the copy's next state
// must equal the gated engine's present one. The copy starts from unknown values and is compared
// only after a reset of four cycles, which settles its pipeline. The compare result follows the
// read data of functional reads and is left out.
module qm_march_gate_check #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 128,
  parameter int ROWS = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              start,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam int STATE_W = 5 * ADDR_W + 30;

  qm_march #(
    .ADDR_W   (ADDR_W),
    .DATA_W   (DATA_W),
    .ROWS     (ROWS)
  ) u_shadow (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (),
    .done      (),
    .fail      (),
    .fail_row  (),
    .mem_en    (),
    .mem_rd    (),
    .mem_wr    (),
    .mem_raddr (),
    .mem_waddr (),
    .mem_wdata (),
    .mem_rdata (mem_rdata)
  );

  // The gated engine is the instance u_march beside this check.
  logic [STATE_W-1:0] engine_state;
  logic [STATE_W-1:0] shadow_state;

  assign engine_state = {u_march.active, u_march.running, u_march.background, u_march.element, u_march.step,
                         u_march.drain_count, u_march.op_read, u_march.op_write, u_march.op_read_row,
                         u_march.op_write_row, u_march.op_write_even, u_march.op_write_odd, u_march.op_read_even,
                         u_march.op_read_odd, u_march.check_valid, u_march.check_row, u_march.check_even,
                         u_march.check_odd, u_march.mismatch_valid, u_march.mismatch_row, u_march.done,
                         u_march.fail, u_march.fail_row};
  assign shadow_state = {u_shadow.active, u_shadow.running, u_shadow.background, u_shadow.element, u_shadow.step,
                         u_shadow.drain_count, u_shadow.op_read, u_shadow.op_write, u_shadow.op_read_row,
                         u_shadow.op_write_row, u_shadow.op_write_even, u_shadow.op_write_odd, u_shadow.op_read_even,
                         u_shadow.op_read_odd, u_shadow.check_valid, u_shadow.check_row, u_shadow.check_even,
                         u_shadow.check_odd, u_shadow.mismatch_valid, u_shadow.mismatch_row, u_shadow.done,
                         u_shadow.fail, u_shadow.fail_row};

  int                 reset_cycles = 0;
  logic               armed = 1'b0;
  logic               held = 1'b0;
  logic [STATE_W-1:0] held_state;
  longint             cycles = 0;
  longint             enabled_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      enabled_cycles++;
    end
    if (armed && held) begin
      assert (shadow_state === held_state)
      else $error("%m: clock gated while the engine changes from %h to %h", held_state, shadow_state);
    end
    if (rst_n === 1'b0) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (reset_cycles >= 4) begin
      armed <= 1'b1;
    end
    held <= enable === 1'b0;
    held_state <= engine_state;
  end

  final begin
    if ($test$plusargs("gate_duty")) begin
      $display("GATE bist %m %0d of %0d cycles", enabled_cycles, cycles);
    end
  end

endmodule

// QUEUE TABLE CHECK
module qm_queue_table_gate_check
  import qm_pkg::*;
(
  input  logic                           clk,
  input  logic [QUEUES-1:0]              entry_enable,
  input  logic [QUEUES-1:0][ADDR_W-1:0]  queue_ra1,
  input  logic [QUEUES-1:0][ADDR_W-1:0]  queue_ra2,
  input  logic [QUEUES-1:0][ADDR_W-1:0]  queue_tail,
  input  logic [QUEUES-1:0][COUNT_W-1:0] queue_count,
  input  logic [QUEUES-1:0][1:0]         queue_state,
  input  logic [QUEUES-1:0][ADDR_W-1:0]  ra1_d,
  input  logic [QUEUES-1:0][ADDR_W-1:0]  ra2_d,
  input  logic [QUEUES-1:0][ADDR_W-1:0]  tail_d,
  input  logic [QUEUES-1:0][COUNT_W-1:0] count_d,
  input  logic [QUEUES-1:0][1:0]         state_d
);

  for (genvar q = 0; q < QUEUES; q++) begin : g_entry
    qm_gate_hold_check #(
      .WIDTH (3 * ADDR_W + COUNT_W + 2),
      .CLASS ("queue_table")
    ) u_check (
      .clk     (clk),
      .enable  (entry_enable[q]),
      .present ({queue_ra1[q], queue_ra2[q], queue_tail[q], queue_count[q], queue_state[q]}),
      .next    ({ra1_d[q], ra2_d[q], tail_d[q], count_d[q], state_d[q]})
    );
  end

endmodule

// BINDINGS
bind qm_rf_64x64 qm_rf_gate_check u_gate_check (
  .clk          (clk),
  .read_enable  (u_read_gate.enable),
  .write_enable (u_write_gate.enable),
  .macro_read   (u_macro.ren_in),
  .macro_write  (u_macro.wen_in)
);

bind qm_rf_128x64 qm_rf_gate_check u_gate_check (
  .clk          (clk),
  .read_enable  (u_read_gate.enable),
  .write_enable (u_write_gate.enable),
  .macro_read   (u_macro.ren_in),
  .macro_write  (u_macro.wen_in)
);

bind qm_free_list qm_march_gate_check #(
  .ADDR_W   (6),
  .DATA_W   (64),
  .ROWS     (64)
) u_march_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (u_march_gate.enable),
  .start     (bist_start),
  .mem_rdata (read_data)
);

bind qm_pointer_bank qm_march_gate_check #(
  .ADDR_W   (7),
  .DATA_W   (64),
  .ROWS     (128)
) u_march_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (u_march_gate.enable),
  .start     (bist_start),
  .mem_rdata (macro_rdata)
);

bind qm_queue_table qm_queue_table_gate_check u_gate_check (
  .clk          (clk),
  .entry_enable (entry_enable),
  .queue_ra1    (queue_ra1),
  .queue_ra2    (queue_ra2),
  .queue_tail   (queue_tail),
  .queue_count  (queue_count),
  .queue_state  (queue_state),
  .ra1_d        (ra1_d),
  .ra2_d        (ra2_d),
  .tail_d       (tail_d),
  .count_d      (count_d),
  .state_d      (state_d)
);

bind qm_free_list qm_gate_hold_check #(
  .WIDTH (64),
  .CLASS ("free_list_words")
) u_next_check (
  .clk     (clk),
  .enable  (u_next_gate.enable),
  .present (next_word_q),
  .next    (next_word_d)
);

bind qm_free_list qm_gate_hold_check #(
  .WIDTH (64),
  .CLASS ("free_list_words")
) u_flush_check (
  .clk     (clk),
  .enable  (u_flush_gate.enable),
  .present (flush_word_q),
  .next    (flush_word_d)
);

bind qm_regs qm_gate_hold_check #(
  .WIDTH (32),
  .CLASS ("counters")
) u_drop_check (
  .clk     (clk),
  .enable  (u_drop_gate.enable),
  .present (drop_count),
  .next    (drop_count_d)
);

bind qm_regs qm_gate_hold_check #(
  .WIDTH (32),
  .CLASS ("counters")
) u_repair_check (
  .clk     (clk),
  .enable  (u_repair_gate.enable),
  .present (repair_count),
  .next    (repair_count_d)
);

bind qm_regs qm_gate_hold_check #(
  .WIDTH (32),
  .CLASS ("counters")
) u_rdata_check (
  .clk     (clk),
  .enable  (u_rdata_gate.enable),
  .present (access_rdata),
  .next    (access_rdata_d)
);

bind qm_repair qm_gate_hold_check #(
  .WIDTH (39),
  .CLASS ("counters")
) u_walk_check (
  .clk     (clk),
  .enable  (u_walk_gate.enable),
  .present ({queue, wp2, wp1, trivial, reads_left, reads_pending, data_bank}),
  .next    ({queue_d, wp2_d, wp1_d, trivial_d, reads_left_d, reads_pending_d, data_bank_d})
);
