// Pick of one queue per cycle: strict class priority inside an output, round robin across outputs.
module qm_scheduler
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pick_enable,
  input  logic [PORTS-1:0]      out_ready,
  input  logic [QUEUES-1:0]     queue_ready,     // normal, count above 0
  input  logic                  last_valid,      // the pick registered at the last edge
  input  logic [PORT_W-1:0]     last_output,
  output logic                  choose_valid,
  output logic [QUEUE_W-1:0]    choose_queue
);

  logic [PORT_W-1:0]  start;                     // first output in round-robin order
  logic [PORTS-1:0]   eligible;
  logic [PORT_W-1:0]  chosen_output;
  logic [1:0]         chosen_class;

  // ELIGIBLE OUTPUTS
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      eligible[o] = pick_enable && out_ready[o] && |queue_ready[CLASSES * o +: CLASSES]
                    && !(last_valid && last_output == PORT_W'(o));
    end
  end

  // ROUND ROBIN
  // Every pick moves the start past the output picked. An output that loses keeps its credit and
  // its free slots, which no other output takes, so it asks again at once and is picked within
  // eight picks.
  always_comb begin
    choose_valid = 1'b0;
    chosen_output = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (eligible[PORT_W'(start + PORT_W'(i))]) begin
        choose_valid = 1'b1;
        chosen_output = PORT_W'(start + PORT_W'(i));
      end
    end
  end

  // CLASS PRIORITY
  always_comb begin
    chosen_class = 2'd3;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (queue_ready[CLASSES * chosen_output + c]) begin
        chosen_class = 2'(c);
      end
    end
  end

  assign choose_queue = {chosen_output, chosen_class};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if (choose_valid) begin
      start <= chosen_output + PORT_W'(1);
    end
  end

endmodule
