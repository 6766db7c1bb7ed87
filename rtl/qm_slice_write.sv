// Write select of a slice: picks the staged cell named by the write command for the banks.
module qm_slice_write
  import qm_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  cmd_wr_en,
  input  logic [PORT_W-1:0]                                     cmd_wr_port,
  input  logic [SLOT_W-1:0]                                     cmd_wr_slot,
  input  logic [BANK_W-1:0]                                     cmd_wr_bank,
  input  logic [ROW_W-1:0]                                      cmd_wr_row,
  input  logic [PORTS-1:0][STAGE_DEPTH-1:0][CELL_SLICE_BITS-1:0] staging,
  output logic [BANKS-1:0]                                      write_bank,
  output logic [ROW_W-1:0]                                      write_row,
  output logic [CELL_SLICE_BITS-1:0]                            write_data
);

  logic              write_en;
  logic [PORT_W-1:0] write_port;
  logic [SLOT_W-1:0] write_slot;
  logic [BANK_W-1:0] write_bank_number;

  // WRITE COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= cmd_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    write_port <= cmd_wr_port;
    write_slot <= cmd_wr_slot;
    write_bank_number <= cmd_wr_bank;
    write_row <= cmd_wr_row;
  end

  // BANK STROBES
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] = write_en && write_bank_number == BANK_W'(b);
    end
  end

  // DATA SELECT
  // An AND-OR select keeps the path flat. A slot number at or above STAGE_DEPTH gives zero data.
  always_comb begin
    write_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < STAGE_DEPTH; s++) begin
        write_data |= staging[p][s] & {CELL_SLICE_BITS{write_port == PORT_W'(p) && write_slot == SLOT_W'(s)}};
      end
    end
  end

endmodule
