// Egress side of a slice: egress slots, beat select and the tx_data output register.
module qm_slice_egress
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              load_en,
  input  logic [PORT_W-1:0]                 load_port,
  input  logic [SLOT_W-1:0]                 load_slot,
  input  logic [CELL_SLICE_BITS-1:0]        read_data,
  input  logic [PORTS-1:0]                  cmd_snd_en,
  input  logic [PORTS-1:0][SLOT_W-1:0]      cmd_snd_slot,
  input  logic [PORTS-1:0][BEAT_W-1:0]      cmd_snd_beat,
  output logic [PORTS-1:0][SLICE_BITS-1:0]  tx_data
);

  logic [PORTS-1:0]                                      send_en;
  logic [PORTS-1:0][SLOT_W-1:0]                          send_slot;
  logic [PORTS-1:0][BEAT_W-1:0]                          send_beat;
  logic [PORTS-1:0][STAGE_DEPTH-1:0][CELL_SLICE_BITS-1:0] egress;

  // SEND COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_en <= '0;
    end else begin
      send_en <= cmd_snd_en;
    end
  end

  always_ff @(posedge clk) begin
    send_slot <= cmd_snd_slot;
    send_beat <= cmd_snd_beat;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // EGRESS SLOTS
    for (genvar s = 0; s < STAGE_DEPTH; s++) begin : g_slot
      logic                       slot_load;
      logic                       slot_clk;
      logic [CELL_SLICE_BITS-1:0] slot_data;

      assign slot_load = load_en && load_port == PORT_W'(p) && load_slot == SLOT_W'(s);

      qm_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_load),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= read_data;
      end

      assign egress[p][s] = slot_data;
    end

    // BEAT SELECT AND OUTPUT REGISTER
    logic [SLICE_BITS-1:0] beat;

    always_comb begin
      beat = '0;
      for (int s = 0; s < STAGE_DEPTH; s++) begin
        beat |= egress[p][s][SLICE_BITS*send_beat[p] +: SLICE_BITS] & {SLICE_BITS{send_slot[p] == SLOT_W'(s)}};
      end
    end

    always_ff @(posedge clk) begin
      if (send_en[p]) begin
        tx_data[p] <= beat;
      end
    end
  end

endmodule
