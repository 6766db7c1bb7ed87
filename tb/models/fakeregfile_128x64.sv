module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  int index;
  logic [63:0] word;
  logic [15:0] entry_value;
  int victim_row;
  int victim_entry;
  logic [15:0] victim_value;

  initial begin
    index = qm_fault_pkg::macro_index($sformatf("%m"));
  end

  // READ
  // A read of the row written at the same edge returns X and is counted. Read data hold their
  // value while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        qm_fault_pkg::collisions++;
        rdata_out <= 'x;
      end else begin
        word = memory[raddr_in];
        if (qm_fault_pkg::stuck_here(index, int'(raddr_in))) begin
          word[qm_fault_pkg::stuck_bit] = qm_fault_pkg::stuck_value;
        end
        rdata_out <= word;
      end
    end
  end

  // WRITE
  // A write with every mask bit set comes from BIST (the wrapper forces the mask) and is not
  // counted as an entry write.
  always @(posedge wclk) begin
    if (qm_fault_pkg::take_overwrite(index, victim_row, victim_entry, victim_value)) begin
      for (int b = 0; b < 16; b++) begin
        memory[victim_row][16 * victim_entry + b] <= victim_value[b];
      end
    end
    if (wen_in) begin
      for (int e = 0; e < 4; e++) begin
        entry_value = wdata_in[16 * e +: 16];
        if (wmask_in != '1 && wmask_in[16 * e +: 16] != '0) begin
          entry_value = qm_fault_pkg::entry_write(index, int'(waddr_in), e, entry_value);
        end
        for (int b = 0; b < 16; b++) begin
          if (wmask_in[16 * e + b]) begin
            memory[waddr_in][16 * e + b] <= entry_value[b];
          end
        end
      end
    end
  end

endmodule
