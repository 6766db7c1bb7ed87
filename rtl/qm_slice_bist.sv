// Memory BIST of the four banks of a slice: one March C- engine and comparator per bank.
module qm_slice_bist
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [BANKS-1:0]                      cmd_bist_start,
  output logic [BANKS-1:0]                      sts_bist_busy,
  output logic [BANKS-1:0]                      sts_bist_done,
  output logic [BANKS-1:0]                      sts_bist_fail,
  output logic [BANKS-1:0][ROW_W-1:0]           sts_bist_row,
  output logic [BANKS-1:0]                      bist_en,
  output logic [BANKS-1:0]                      bist_ce,
  output logic [BANKS-1:0]                      bist_we,
  output logic [BANKS-1:0][ROW_W-1:0]           bist_addr,
  output logic [BANKS-1:0][CELL_SLICE_BITS-1:0] bist_wdata,
  input  logic [BANKS-1:0][CELL_SLICE_BITS-1:0] bank_rdata
);

  logic [BANKS-1:0]            start;
  logic [BANKS-1:0]            busy;
  logic [BANKS-1:0]            done;
  logic [BANKS-1:0]            fail;
  logic [BANKS-1:0][ROW_W-1:0] fail_row;
  logic [BANKS-1:0]            mem_rd;
  logic [BANKS-1:0]            mem_wr;

  // START REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= cmd_bist_start;
    end
  end

  // ENGINES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qm_march #(
      .ADDR_W       (ROW_W),
      .DATA_W       (CELL_SLICE_BITS),
      .ROWS         (ROWS),
      .STOP_ON_FAIL (1'b1)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (start[b]),
      .busy      (busy[b]),
      .done      (done[b]),
      .fail      (fail[b]),
      .fail_row  (fail_row[b]),
      .mem_en    (bist_en[b]),
      .mem_rd    (mem_rd[b]),
      .mem_wr    (mem_wr[b]),
      .mem_raddr (bist_addr[b]),
      .mem_waddr (),
      .mem_wdata (bist_wdata[b]),
      .mem_rdata (bank_rdata[b])
    );

    assign bist_ce[b] = mem_rd[b] | mem_wr[b];
    assign bist_we[b] = mem_wr[b];
  end

  // STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_bist_busy <= '0;
      sts_bist_done <= '0;
      sts_bist_fail <= '0;
      sts_bist_row <= '0;
    end else begin
      sts_bist_busy <= busy;
      sts_bist_done <= done;
      sts_bist_fail <= fail;
      sts_bist_row <= fail_row;
    end
  end

endmodule
