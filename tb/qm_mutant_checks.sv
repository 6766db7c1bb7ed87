// Checks that two mutants of the top change no output, bound into the modules that hold them.

// ACCESS DONE WITHOUT MAIN RESET
// Shadows of access_done and of the crossing's registers that load it are run with the mutant's
// next-state function (access_done <= access, also in reset) beside the design's. Every other
// register of the mutant equals the design's as long as every load of a shadow register sees the
// same outcome as in the design, which is asserted here:
// - main_busy and main_ack differ only with main_ready low, so main_start is low in both.
// - The acknowledge synchronizer and ack_seen_low differ only with ready_sync low, so pass_start
//   and pass_end are low in both.
// - main_rdata differs only with main_ack low in the design, and in the mutant too unless
//   main_ready is low, and every pass_end takes the same main_rdata from both.
// Nothing is compared until the domain's reset has been seen at two edges in a row, which puts
// both copies in the same state.
module qm_access_done_mutant_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        access,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        req_sync,
  input  logic        main_start,
  input  logic        main_ready,
  input  logic        main_busy,
  input  logic        main_ack,
  input  logic [31:0] main_rdata,
  input  logic        ready_sync,
  input  logic        ack_sync,
  input  logic        ack_seen_low,
  input  logic        pass_end
);

  logic        shadow_done;
  logic        shadow_busy;
  logic        shadow_ack;
  logic [31:0] shadow_rdata;
  logic        shadow_ack_meta;
  logic        shadow_ack_sync;
  logic        shadow_seen_low;

  int     main_reset_edges = 0;
  int     reg_reset_edges = 0;
  logic   main_armed = 1'b0;
  logic   reg_armed = 1'b0;
  longint main_cycles = 0;
  longint reg_cycles = 0;
  longint done_cycles = 0;
  longint handshake_cycles = 0;
  longint rdata_cycles = 0;
  longint sync_cycles = 0;
  longint rdata_reads = 0;

  // MAIN DOMAIN
  always @(posedge clk) begin
    if (main_armed) begin
      main_cycles++;
      if (shadow_done !== access_done) begin
        done_cycles++;
      end
      if (shadow_busy !== main_busy || shadow_ack !== main_ack) begin
        handshake_cycles++;
        assert (main_ready === 1'b0)
        else $error("%m: mutant's main_busy %b and main_ack %b against %b and %b with main_ready high",
                    shadow_busy, shadow_ack, main_busy, main_ack);
      end
      if (shadow_rdata !== main_rdata) begin
        rdata_cycles++;
        assert (main_ack === 1'b0 && (shadow_ack === 1'b0 || main_ready === 1'b0))
        else $error("%m: mutant's main_rdata %h against %h with main_ack %b, mutant's %b, main_ready %b",
                    shadow_rdata, main_rdata, main_ack, shadow_ack, main_ready);
      end
    end

    if (rst_n === 1'b0) begin
      main_reset_edges++;
    end else begin
      main_reset_edges = 0;
    end
    if (main_reset_edges >= 2) begin
      main_armed <= 1'b1;
    end

    shadow_done <= access;

    if (!rst_n)
      shadow_busy <= 1'b0;
    else if (main_start)
      shadow_busy <= 1'b1;
    else if (shadow_done)
      shadow_busy <= 1'b0;

    if (!rst_n)
      shadow_ack <= 1'b0;
    else if (shadow_done)
      shadow_ack <= 1'b1;
    else if (!req_sync)
      shadow_ack <= 1'b0;

    if (shadow_done)
      shadow_rdata <= access_rdata;
  end

  // REGISTER PORT DOMAIN
  always @(posedge reg_clk) begin
    if (main_armed && reg_armed) begin
      reg_cycles++;
      if (shadow_ack_sync !== ack_sync || shadow_seen_low !== ack_seen_low) begin
        sync_cycles++;
        assert (ready_sync === 1'b0)
        else $error("%m: mutant's ack_sync %b and ack_seen_low %b against %b and %b with ready_sync high",
                    shadow_ack_sync, shadow_seen_low, ack_sync, ack_seen_low);
      end
      if (pass_end === 1'b1) begin
        rdata_reads++;
        assert (shadow_rdata === main_rdata)
        else $error("%m: read data taken as %h, the mutant's is %h", main_rdata, shadow_rdata);
      end
    end

    if (reg_rst_n === 1'b0) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    if (reg_reset_edges >= 2) begin
      reg_armed <= 1'b1;
    end

    if (!reg_rst_n)
      shadow_ack_meta <= 1'b1;
    else
      shadow_ack_meta <= shadow_ack;
    shadow_ack_sync <= shadow_ack_meta;

    if (!reg_rst_n)
      shadow_seen_low <= 1'b0;
    else if (!shadow_ack_sync)
      shadow_seen_low <= 1'b1;
  end

  final begin
    $display("SHADOW access_done %m %0d of %0d cycles differ", done_cycles, main_cycles);
    $display("SHADOW main_rdata %m %0d of %0d cycles differ, %0d reads", rdata_cycles, main_cycles, rdata_reads);
    $display("SHADOW handshake %m %0d of %0d cycles differ", handshake_cycles, main_cycles);
    $display("SHADOW ack_sync %m %0d of %0d cycles differ", sync_cycles, reg_cycles);
  end

endmodule

// DRAIN COUNT INVERTED AT THE END OF THE SOLID PASS
// A shadow of drain_count is run with the mutant's next-state function, which inverts bit 1 of
// the held value at the last step of the solid pass. drain_count is read only by the compare
// with 1 (the drain branch and the RESULT block) and by the drain branch's test for 0, which is
// reached with running low. Where the shadow differs the engine must be running and neither copy
// may be 1, so every read sees the same outcome, and the two must agree once the engine stops.
module qm_drain_mutant_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,
  input  logic       running,
  input  logic       background,
  input  logic       background_end,
  input  logic [2:0] drain_count
);

  localparam logic [2:0] DRAIN = 3'd4;

  logic [2:0] shadow_count;

  logic   armed = 1'b0;
  longint cycles = 0;
  longint differing_cycles = 0;

  always @(posedge clk) begin
    if (armed) begin
      cycles++;
      if (shadow_count !== drain_count) begin
        differing_cycles++;
        assert (running === 1'b1 && shadow_count !== 3'd1 && drain_count !== 3'd1)
        else $error("%m: mutant's drain_count %0d against %0d with running %b", shadow_count, drain_count, running);
      end
    end

    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end

    if (!rst_n) begin
      shadow_count <= '0;
    end else if (accept) begin
      shadow_count <= shadow_count;
    end else if (running) begin
      if (background_end) begin
        if (background)
          shadow_count <= DRAIN;
        else
          shadow_count <= shadow_count ^ 3'b010;
      end
    end else if (shadow_count != '0) begin
      shadow_count <= shadow_count - 1'b1;
    end
  end

  final begin
    $display("SHADOW drain_count %m %0d of %0d cycles differ", differing_cycles, cycles);
  end

endmodule

// BINDINGS
bind qm_reg_cdc qm_access_done_mutant_check u_access_done_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .reg_clk      (reg_clk),
  .reg_rst_n    (reg_rst_n),
  .access       (access),
  .access_done  (access_done),
  .access_rdata (access_rdata),
  .req_sync     (req_sync),
  .main_start   (main_start),
  .main_ready   (main_ready),
  .main_busy    (main_busy),
  .main_ack     (main_ack),
  .main_rdata   (main_rdata),
  .ready_sync   (ready_sync),
  .ack_sync     (ack_sync),
  .ack_seen_low (ack_seen_low),
  .pass_end     (pass_end)
);

// The gate checks run a copy of qm_march, so the engines are reached from their parents.

bind qm_slice_bist qm_drain_mutant_check u_drain_check0 (
  .clk            (g_bank[0].u_march.clk),
  .rst_n          (g_bank[0].u_march.rst_n),
  .accept         (g_bank[0].u_march.accept),
  .running        (g_bank[0].u_march.running),
  .background     (g_bank[0].u_march.background),
  .background_end ((g_bank[0].u_march.step == g_bank[0].u_march.last_step) && (g_bank[0].u_march.element == g_bank[0].u_march.LAST_ELEMENT)),
  .drain_count    (g_bank[0].u_march.drain_count)
);

bind qm_slice_bist qm_drain_mutant_check u_drain_check1 (
  .clk            (g_bank[1].u_march.clk),
  .rst_n          (g_bank[1].u_march.rst_n),
  .accept         (g_bank[1].u_march.accept),
  .running        (g_bank[1].u_march.running),
  .background     (g_bank[1].u_march.background),
  .background_end ((g_bank[1].u_march.step == g_bank[1].u_march.last_step) && (g_bank[1].u_march.element == g_bank[1].u_march.LAST_ELEMENT)),
  .drain_count    (g_bank[1].u_march.drain_count)
);

bind qm_slice_bist qm_drain_mutant_check u_drain_check2 (
  .clk            (g_bank[2].u_march.clk),
  .rst_n          (g_bank[2].u_march.rst_n),
  .accept         (g_bank[2].u_march.accept),
  .running        (g_bank[2].u_march.running),
  .background     (g_bank[2].u_march.background),
  .background_end ((g_bank[2].u_march.step == g_bank[2].u_march.last_step) && (g_bank[2].u_march.element == g_bank[2].u_march.LAST_ELEMENT)),
  .drain_count    (g_bank[2].u_march.drain_count)
);

bind qm_slice_bist qm_drain_mutant_check u_drain_check3 (
  .clk            (g_bank[3].u_march.clk),
  .rst_n          (g_bank[3].u_march.rst_n),
  .accept         (g_bank[3].u_march.accept),
  .running        (g_bank[3].u_march.running),
  .background     (g_bank[3].u_march.background),
  .background_end ((g_bank[3].u_march.step == g_bank[3].u_march.last_step) && (g_bank[3].u_march.element == g_bank[3].u_march.LAST_ELEMENT)),
  .drain_count    (g_bank[3].u_march.drain_count)
);

bind qm_pointer_bank qm_drain_mutant_check u_drain_check (
  .clk            (u_march.clk),
  .rst_n          (u_march.rst_n),
  .accept         (u_march.accept),
  .running        (u_march.running),
  .background     (u_march.background),
  .background_end ((u_march.step == u_march.last_step) && (u_march.element == u_march.LAST_ELEMENT)),
  .drain_count    (u_march.drain_count)
);

bind qm_free_list qm_drain_mutant_check u_drain_check (
  .clk            (u_march.clk),
  .rst_n          (u_march.rst_n),
  .accept         (u_march.accept),
  .running        (u_march.running),
  .background     (u_march.background),
  .background_end ((u_march.step == u_march.last_step) && (u_march.element == u_march.LAST_ELEMENT)),
  .drain_count    (u_march.drain_count)
);
