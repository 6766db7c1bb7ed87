// One slice's copy of the command registers, placed above that slice's pins.
module qm_slice_cmd
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // FROM QM_CORE AND QM_REGS
  input  logic [PORTS-1:0]                  cmd_cap_en,
  input  logic [PORTS-1:0][SLOT_W-1:0]      cmd_cap_slot,
  input  logic [PORTS-1:0][BEAT_W-1:0]      cmd_cap_beat,
  input  logic                              cmd_wr_en,
  input  logic [PORT_W-1:0]                 cmd_wr_port,
  input  logic [SLOT_W-1:0]                 cmd_wr_slot,
  input  logic [BANK_W-1:0]                 cmd_wr_bank,
  input  logic [ROW_W-1:0]                  cmd_wr_row,
  input  logic                              cmd_rd_en,
  input  logic [BANK_W-1:0]                 cmd_rd_bank,
  input  logic [ROW_W-1:0]                  cmd_rd_row,
  input  logic [PORT_W-1:0]                 cmd_rd_port,
  input  logic [SLOT_W-1:0]                 cmd_rd_slot,
  input  logic                              cmd_ld_en,
  input  logic [PORTS-1:0]                  cmd_snd_en,
  input  logic [PORTS-1:0][SLOT_W-1:0]      cmd_snd_slot,
  input  logic [PORTS-1:0][BEAT_W-1:0]      cmd_snd_beat,
  input  logic [BANKS-1:0]                  cmd_bist_start,

  // TO QM_REGS
  output logic [BANKS-1:0]                  bist_busy,
  output logic [BANKS-1:0]                  bist_done,
  output logic [BANKS-1:0]                  bist_fail,
  output logic [BANKS-1:0][ROW_W-1:0]       bist_row,

  // TO THE SLICE
  output logic                              slice_rst_n,
  output logic [PORTS-1:0]                  slice_cap_en,
  output logic [PORTS-1:0][SLOT_W-1:0]      slice_cap_slot,
  output logic [PORTS-1:0][BEAT_W-1:0]      slice_cap_beat,
  output logic                              slice_wr_en,
  output logic [PORT_W-1:0]                 slice_wr_port,
  output logic [SLOT_W-1:0]                 slice_wr_slot,
  output logic [BANK_W-1:0]                 slice_wr_bank,
  output logic [ROW_W-1:0]                  slice_wr_row,
  output logic                              slice_rd_en,
  output logic [BANK_W-1:0]                 slice_rd_bank,
  output logic [ROW_W-1:0]                  slice_rd_row,
  output logic [PORT_W-1:0]                 slice_rd_port,
  output logic [SLOT_W-1:0]                 slice_rd_slot,
  output logic                              slice_ld_en,
  output logic [PORTS-1:0]                  slice_snd_en,
  output logic [PORTS-1:0][SLOT_W-1:0]      slice_snd_slot,
  output logic [PORTS-1:0][BEAT_W-1:0]      slice_snd_beat,
  output logic [BANKS-1:0]                  slice_bist_start,

  // FROM THE SLICE
  input  logic [BANKS-1:0]                  slice_bist_busy,
  input  logic [BANKS-1:0]                  slice_bist_done,
  input  logic [BANKS-1:0]                  slice_bist_fail,
  input  logic [BANKS-1:0][ROW_W-1:0]       slice_bist_row
);

  // SLICE RESET
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // COMMAND ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cap_en <= '0;
      slice_wr_en <= 1'b0;
      slice_rd_en <= 1'b0;
      slice_ld_en <= 1'b0;
      slice_snd_en <= '0;
      slice_bist_start <= '0;
    end else begin
      slice_cap_en <= cmd_cap_en;
      slice_wr_en <= cmd_wr_en;
      slice_rd_en <= cmd_rd_en;
      slice_ld_en <= cmd_ld_en;
      slice_snd_en <= cmd_snd_en;
      slice_bist_start <= cmd_bist_start;
    end
  end

  // COMMAND FIELDS
  always_ff @(posedge clk) begin
    slice_cap_slot <= cmd_cap_slot;
    slice_cap_beat <= cmd_cap_beat;
    slice_wr_port <= cmd_wr_port;
    slice_wr_slot <= cmd_wr_slot;
    slice_wr_bank <= cmd_wr_bank;
    slice_wr_row <= cmd_wr_row;
    slice_rd_bank <= cmd_rd_bank;
    slice_rd_row <= cmd_rd_row;
    slice_rd_port <= cmd_rd_port;
    slice_rd_slot <= cmd_rd_slot;
    slice_snd_slot <= cmd_snd_slot;
    slice_snd_beat <= cmd_snd_beat;
  end

  // BIST STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= '0;
      bist_done <= '0;
      bist_fail <= '0;
      bist_row <= '0;
    end else begin
      bist_busy <= slice_bist_busy;
      bist_done <= slice_bist_done;
      bist_fail <= slice_bist_fail;
      bist_row <= slice_bist_row;
    end
  end

endmodule
