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
  logic [63:0] next_word;
  int victim_row;
  int victim_entry;
  logic [15:0] victim_value;
  realtime landed_time = -1.0;
  int landed_row;
  int landed_entry;
  logic [15:0] landed_value;

  initial begin
    index = qm_fault_pkg::macro_index($sformatf("%m"));
  end

  // POWER-UP CONTENT
  // A corrupted pointer can name a row that was never written, and the link check then compares
  // that row's prev entry with the head. Rows still unknown at time 0 (a four-state start) take a
  // random value, as on the chip and in a two-state start, so that the compare resolves.
  initial begin
    for (int r = 0; r < 128; r++) begin
      if ($isunknown(memory[r])) begin
        memory[r] = {$urandom, $urandom};
      end
    end
  end

  // LINK FAULT OVERWRITE
  // The macro's clocks are gated and stop between accesses, so a pending overwrite lands at the
  // first edge of either clock after the overwriting write, and a read at that edge already
  // returns it.
  task automatic land_overwrite();
    if (qm_fault_pkg::take_overwrite(index, victim_row, victim_entry, victim_value)) begin
      for (int b = 0; b < 16; b++) begin
        memory[victim_row][16 * victim_entry + b] <= victim_value[b];
      end
      landed_time = $realtime;
      landed_row = victim_row;
      landed_entry = victim_entry;
      landed_value = victim_value;
    end
  endtask

  // COUPLING FAULTS
  task automatic couple(int row, logic [63:0] written);
    int victim_row;
    int victim_bit;
    for (int f = 0; f < qm_fault_pkg::faults.size(); f++) begin
      if (qm_fault_pkg::coupling_hit(index, f, row, 128'(memory[row]), 128'(written))) begin
        victim_row = qm_fault_pkg::faults[f].row;
        victim_bit = qm_fault_pkg::faults[f].bit_index;
        memory[victim_row][victim_bit] <= qm_fault_pkg::victim_value(f, memory[victim_row][victim_bit]);
      end
    end
  endtask

  // READ
  // A read of the row written at the same edge returns X and is counted. Read data hold their
  // value while ren_in is low.
  always @(posedge rclk) begin
    land_overwrite();
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        qm_fault_pkg::collisions++;
        rdata_out <= 'x;
      end else begin
        word = memory[raddr_in];
        if (landed_time == $realtime && landed_row == int'(raddr_in)) begin
          word[16 * landed_entry +: 16] = landed_value;
        end
        rdata_out <= 64'(qm_fault_pkg::read_word(index, int'(raddr_in), 128'(word)));
      end
    end
  end

  // WRITE
  // A write with every mask bit set comes from BIST (the wrapper forces the mask) and is not
  // counted as an entry write.
  always @(posedge wclk) begin
    land_overwrite();
    if (wen_in) begin
      next_word = memory[waddr_in];
      for (int e = 0; e < 4; e++) begin
        entry_value = wdata_in[16 * e +: 16];
        if (wmask_in != '1 && wmask_in[16 * e +: 16] != '0) begin
          entry_value = qm_fault_pkg::entry_write(index, int'(waddr_in), e, entry_value);
        end
        for (int b = 0; b < 16; b++) begin
          if (wmask_in[16 * e + b]) begin
            memory[waddr_in][16 * e + b] <= entry_value[b];
            next_word[16 * e + b] = entry_value[b];
          end
        end
      end
      couple(int'(waddr_in), next_word);
    end
  end

endmodule
