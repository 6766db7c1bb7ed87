// Ingress side of a slice: south input register, two delay registers and the staging slots.
module qm_slice_ingress
  import qm_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,
  input  logic [PORTS-1:0][SLICE_BITS-1:0]                      rx_data,
  input  logic [PORTS-1:0]                                      cmd_cap_en,
  input  logic [PORTS-1:0][SLOT_W-1:0]                          cmd_cap_slot,
  input  logic [PORTS-1:0][BEAT_W-1:0]                          cmd_cap_beat,
  output logic [PORTS-1:0][STAGE_DEPTH-1:0][CELL_SLICE_BITS-1:0] staging
);

  logic [PORTS-1:0][SLICE_BITS-1:0] rx_input;     // south edge
  logic [PORTS-1:0][SLICE_BITS-1:0] rx_delay1;
  logic [PORTS-1:0][SLICE_BITS-1:0] rx_delay2;    // beat in step with its capture field
  logic [PORTS-1:0]                 capture_en;
  logic [PORTS-1:0][SLOT_W-1:0]     capture_slot;
  logic [PORTS-1:0][BEAT_W-1:0]     capture_beat;

  // INPUT AND DELAY REGISTERS
  always_ff @(posedge clk) begin
    rx_input <= rx_data;
    rx_delay1 <= rx_input;
    rx_delay2 <= rx_delay1;
  end

  // CAPTURE COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_en <= '0;
    end else begin
      capture_en <= cmd_cap_en;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= cmd_cap_slot;
    capture_beat <= cmd_cap_beat;
  end

  // STAGING
  // Every 16-bit beat of a slot has its own clock gate, so a beat register loads once per cell
  // and needs no hold mux.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar s = 0; s < STAGE_DEPTH; s++) begin : g_slot
      for (genvar b = 0; b < BEATS; b++) begin : g_beat
        logic                  beat_load;
        logic                  beat_clk;
        logic [SLICE_BITS-1:0] beat_data;

        assign beat_load = capture_en[p] && capture_slot[p] == SLOT_W'(s) && capture_beat[p] == BEAT_W'(b);

        qm_clock_gate u_gate (
          .clk       (clk),
          .enable    (beat_load),
          .scan_en   (scan_en),
          .gated_clk (beat_clk)
        );

        always_ff @(posedge beat_clk) begin
          beat_data <= rx_delay2[p];
        end

        assign staging[p][s][SLICE_BITS*b +: SLICE_BITS] = beat_data;
      end
    end
  end

endmodule
