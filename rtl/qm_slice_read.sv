// Read side of a slice: read command, bank select, read data register and the load pipeline.
module qm_slice_read
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  cmd_rd_en,
  input  logic [BANK_W-1:0]                     cmd_rd_bank,
  input  logic [ROW_W-1:0]                      cmd_rd_row,
  input  logic [PORT_W-1:0]                     cmd_rd_port,
  input  logic [SLOT_W-1:0]                     cmd_rd_slot,
  input  logic                                  cmd_ld_en,
  output logic [BANKS-1:0]                      read_bank,
  output logic [ROW_W-1:0]                      read_row,
  input  logic [BANKS-1:0][CELL_SLICE_BITS-1:0] bank_rdata,
  output logic                                  load_en,
  output logic [PORT_W-1:0]                     load_port,
  output logic [SLOT_W-1:0]                     load_slot,
  output logic [CELL_SLICE_BITS-1:0]            read_data
);

  logic                 read_en;
  logic [BANK_W-1:0]    read_bank_number;
  logic [PORT_W-1:0]    read_port;
  logic [SLOT_W-1:0]    read_slot;
  logic                 access_valid;           // bank accessed at the last edge
  logic [BANK_W-1:0]    access_bank;
  logic [PORT_W-1:0]    access_port;
  logic [SLOT_W-1:0]    access_slot;
  logic                 data_clk;

  // READ COMMAND AND LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      load_en <= 1'b0;
    end else begin
      read_en <= cmd_rd_en;
      load_en <= cmd_ld_en;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_number <= cmd_rd_bank;
    read_row <= cmd_rd_row;
    read_port <= cmd_rd_port;
    read_slot <= cmd_rd_slot;
  end

  // BANK STROBES
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_bank[b] = read_en && read_bank_number == BANK_W'(b);
    end
  end

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_bank_number;
    access_port <= read_port;
    access_slot <= read_slot;
  end

  // READ DATA REGISTER
  qm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= bank_rdata[access_bank];
  end

  // The egress slot of a read follows its data, so the load two cycles later finds both here.
  always_ff @(posedge clk) begin
    load_port <= access_port;
    load_slot <= access_slot;
  end

endmodule
