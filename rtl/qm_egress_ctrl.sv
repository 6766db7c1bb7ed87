// Credits, egress slots, buffer reads and the send sequence of every output.
module qm_egress_ctrl
  import qm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [PORTS-1:0]                 tx_credit,      // raw pins

  // PICK AND ITS OUTCOME
  input  logic                             pick_valid,
  input  logic [QUEUE_W-1:0]               pick_queue,
  input  logic [ADDR_W-1:0]                pick_addr,
  input  logic                             done_valid,
  input  logic                             done_squash,
  output logic [PORTS-1:0]                 out_ready,

  // READ, LOAD AND SEND COMMANDS
  output logic                             cmd_rd_en,
  output logic [BANK_W-1:0]                cmd_rd_bank,
  output logic [ROW_W-1:0]                 cmd_rd_row,
  output logic [PORT_W-1:0]                cmd_rd_port,
  output logic [SLOT_W-1:0]                cmd_rd_slot,
  output logic                             cmd_ld_en,
  output logic [PORTS-1:0]                 cmd_snd_en,
  output logic [PORTS-1:0][SLOT_W-1:0]     cmd_snd_slot,
  output logic [PORTS-1:0][BEAT_W-1:0]     cmd_snd_beat,

  // PORT
  output logic [PORTS-1:0]                 tx_valid,
  output logic [PORTS-1:0]                 tx_first,
  output logic [PORTS-1:0][1:0]            tx_class,

  output logic [PORTS-1:0][CREDIT_W-1:0]   credit_count,
  output logic                             credit_overflow,
  output logic                             picks_empty,    // no pick waiting for its outcome
  output logic                             slots_empty     // no egress slot taken or beat on its way out
);

  localparam int DEPTH = STAGE_DEPTH;

  logic [PORTS-1:0]                          credit_in_q;
  logic [PORTS-1:0][DEPTH-1:0]               slot_busy_q;
  logic [PORTS-1:0][DEPTH-1:0][1:0]          slot_class_q;
  logic [PORTS-1:0][DEPTH-1:0][SLOT_W-1:0]   order_q;        // loaded slots, oldest first
  logic [PORTS-1:0][2:0]                     order_count_q;
  logic [PORTS-1:0][1:0]                     send_class_q;

  logic                                      pick1_valid_q;
  logic [PORT_W-1:0]                         pick1_out_q;
  logic [SLOT_W-1:0]                         pick1_slot_q;
  logic                                      pick2_valid_q;
  logic [PORT_W-1:0]                         pick2_out_q;
  logic [SLOT_W-1:0]                         pick2_slot_q;

  logic [PORTS-1:0]                          delay1_valid_q;
  logic [PORTS-1:0]                          delay1_first_q;
  logic [PORTS-1:0][1:0]                     delay1_class_q;
  logic [PORTS-1:0]                          delay2_valid_q;
  logic [PORTS-1:0]                          delay2_first_q;
  logic [PORTS-1:0][1:0]                     delay2_class_q;

  logic [PORTS-1:0][SLOT_W-1:0]              free_slot;
  logic [PORT_W-1:0]                         pick_out;
  logic                                      confirm;
  logic                                      squash;

  logic [PORTS-1:0][DEPTH-1:0]               slot_busy_d;
  logic [PORTS-1:0][CREDIT_W-1:0]            credit_d;
  logic [PORTS-1:0]                          overflow;
  logic [PORTS-1:0]                          taken;
  logic [PORTS-1:0]                          returned;
  logic [PORTS-1:0][CREDIT_W:0]              credit_sum;
  logic [PORTS-1:0]                          loaded;
  logic [PORTS-1:0]                          start;
  logic [PORTS-1:0][SLOT_W-1:0]              start_slot;

  function automatic logic [DEPTH-1:0] slot_mask(input logic [SLOT_W-1:0] slot);
    return DEPTH'(1) << slot;
  endfunction

  assign pick_out = pick_queue[4:2];
  assign confirm = done_valid & ~done_squash;
  assign squash = done_valid & done_squash;

  // FIRST FREE SLOT OF EACH OUTPUT
  always_comb begin
    for (int out = 0; out < PORTS; out++) begin
      free_slot[out] = '0;
      for (int slot = DEPTH - 1; slot >= 0; slot--) begin
        if (!slot_busy_q[out][slot]) begin
          free_slot[out] = SLOT_W'(slot);
        end
      end
    end
  end

  // READ COMMAND
  assign cmd_rd_en = pick_valid;
  assign cmd_rd_bank = pick_addr[9:8];
  assign cmd_rd_row = pick_addr[7:0];
  assign cmd_rd_port = pick_out;
  assign cmd_rd_slot = free_slot[pick_out];

  // LOAD COMMAND
  assign cmd_ld_en = confirm;

  // PICK PIPELINE
  // The outcome of a pick arrives exactly two cycles after it, so two stages name its output and slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick1_valid_q <= 1'b0;
      pick2_valid_q <= 1'b0;
    end else begin
      pick1_valid_q <= pick_valid;
      pick2_valid_q <= pick1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pick1_out_q <= pick_out;
    pick1_slot_q <= free_slot[pick_out];
    pick2_out_q <= pick1_out_q;
    pick2_slot_q <= pick1_slot_q;
  end

  // SLOTS AND CREDITS
  always_comb begin
    for (int out = 0; out < PORTS; out++) begin
      taken[out] = pick_valid && pick_out == PORT_W'(out);
      returned[out] = squash && pick2_out_q == PORT_W'(out);
      loaded[out] = confirm && pick2_out_q == PORT_W'(out);

      slot_busy_d[out] = slot_busy_q[out];
      if (taken[out]) begin
        slot_busy_d[out] = slot_busy_d[out] | slot_mask(free_slot[out]);
      end
      if (returned[out]) begin
        slot_busy_d[out] = slot_busy_d[out] & ~slot_mask(pick2_slot_q);
      end
      if (cmd_snd_en[out] && cmd_snd_beat[out] == 3'd7) begin
        slot_busy_d[out] = slot_busy_d[out] & ~slot_mask(cmd_snd_slot[out]);
      end

      // A squash can return a credit on top of 63 as well as the port can.
      credit_sum[out] = {1'b0, credit_count[out]} + {6'd0, credit_in_q[out]} + {6'd0, returned[out]} - {6'd0, taken[out]};
      overflow[out] = credit_sum[out] > 7'(CREDIT_MAX);
      credit_d[out] = overflow[out] ? CREDIT_W'(CREDIT_MAX) : credit_sum[out][CREDIT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      credit_count <= '0;
      slot_busy_q <= '0;
      out_ready <= '0;
      credit_overflow <= 1'b0;
    end else begin
      credit_in_q <= tx_credit;
      credit_count <= credit_d;
      slot_busy_q <= slot_busy_d;
      for (int out = 0; out < PORTS; out++) begin
        out_ready[out] <= credit_d[out] != '0 && !(&slot_busy_d[out]);
      end
      credit_overflow <= |overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      slot_class_q[pick_out][free_slot[pick_out]] <= pick_queue[1:0];
    end
  end

  // SEND SEQUENCE
  // A slot loaded in this cycle can start at once, ahead of the order FIFO.
  always_comb begin
    for (int out = 0; out < PORTS; out++) begin
      start[out] = (!cmd_snd_en[out] || cmd_snd_beat[out] == 3'd7) && (order_count_q[out] != '0 || loaded[out]);
      start_slot[out] = order_count_q[out] != '0 ? order_q[out][0] : pick2_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_snd_en <= '0;
      cmd_snd_beat <= '0;
      order_count_q <= '0;
    end else begin
      for (int out = 0; out < PORTS; out++) begin
        if (start[out]) begin
          cmd_snd_en[out] <= 1'b1;
          cmd_snd_beat[out] <= '0;
        end else if (cmd_snd_en[out] && cmd_snd_beat[out] != 3'd7) begin
          cmd_snd_beat[out] <= cmd_snd_beat[out] + 3'd1;
        end else begin
          cmd_snd_en[out] <= 1'b0;
        end
        order_count_q[out] <= order_count_q[out] + {2'b0, loaded[out]} - {2'b0, start[out]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < PORTS; out++) begin
      if (start[out]) begin
        cmd_snd_slot[out] <= start_slot[out];
        send_class_q[out] <= slot_class_q[out][start_slot[out]];
      end
      if (start[out] && order_count_q[out] != '0) begin
        for (int index = 0; index < DEPTH - 1; index++) begin
          order_q[out][index] <= order_q[out][index + 1];
        end
        if (loaded[out]) begin
          order_q[out][order_count_q[out] - 3'd1] <= pick2_slot_q;
        end
      end else if (loaded[out] && !start[out]) begin
        order_q[out][order_count_q[out]] <= pick2_slot_q;
      end
    end
  end

  // PORT OUTPUTS
  // Two delay stages line these up with the slice's tx_data register, which takes a send field three edges on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay1_valid_q <= '0;
      delay2_valid_q <= '0;
      tx_valid <= '0;
      tx_first <= '0;
      tx_class <= '0;
    end else begin
      delay1_valid_q <= cmd_snd_en;
      delay2_valid_q <= delay1_valid_q;
      tx_valid <= delay2_valid_q;
      tx_first <= delay2_first_q & delay2_valid_q;
      for (int out = 0; out < PORTS; out++) begin
        if (delay2_valid_q[out]) begin
          tx_class[out] <= delay2_class_q[out];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int out = 0; out < PORTS; out++) begin
      delay1_first_q[out] <= cmd_snd_beat[out] == '0;
      delay1_class_q[out] <= send_class_q[out];
    end
    delay2_first_q <= delay1_first_q;
    delay2_class_q <= delay1_class_q;
  end

  assign picks_empty = ~pick_valid & ~pick1_valid_q & ~pick2_valid_q;
  assign slots_empty = (slot_busy_q == '0) & (delay1_valid_q == '0) & (delay2_valid_q == '0) & (tx_valid == '0);

endmodule
