// Register port crossing from reg_clk into the main clock domain and back.
module qm_reg_cdc (
  // REGISTER PORT DOMAIN
  input  logic        reg_clk,
  input  logic        reg_rst_n,          // synchronous, reg_clk domain
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // MAIN DOMAIN
  input  logic        clk,
  input  logic        rst_n,              // synchronous, clk domain
  output logic        access,             // one cycle per request
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,        // one cycle, read data valid with it
  input  logic [31:0] access_rdata
);

  // Cycles for which the main side keeps reporting reset, and takes no request, after its
  // reset has ended. The shortest main reset then lasts over four reg_clk periods, so the
  // register side always sees it and withdraws its request before the main side takes one.
  localparam int READY_DELAY = 32;

  logic        request_pass;              // reg_clk domain, crosses as a level
  logic        write_held;                // reg_clk domain, held while request_pass is high
  logic [15:0] addr_held;
  logic [31:0] wdata_held;
  logic        main_ack;                  // clk domain, crosses as a level
  logic        main_ready;                // clk domain, crosses as a level
  logic [31:0] main_rdata;                // clk domain, held while main_ack is high

  // REGISTER PORT DOMAIN

  logic        req_in;
  logic        write_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  logic        ack_sync;
  logic        ready_sync;
  logic        ack_seen_low;
  logic        acked;
  logic        pass_start;
  logic        pass_end;

  // PORT INPUTS
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      req_in <= 1'b0;
    else
      req_in <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // SYNCHRONIZERS
  // Both reset to the value that holds requests back, so that only a real low acknowledge
  // and a real end of the main reset are taken after a reg_clk reset.
  qm_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (main_ack),
    .q     (ack_sync)
  );

  qm_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (main_ready),
    .q     (ready_sync)
  );

  // HANDSHAKE
  // A request is pending while reg_req is high and has not been acknowledged. It is passed
  // on only with the main side out of reset and its acknowledge low.
  assign pass_start = ready_sync && req_in && !acked && !request_pass && !ack_sync && ack_seen_low;
  assign pass_end = ready_sync && request_pass && ack_sync && ack_seen_low;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      ack_seen_low <= 1'b0;
    else if (!ack_sync)
      ack_seen_low <= 1'b1;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      request_pass <= 1'b0;
    else if (!ready_sync)
      request_pass <= 1'b0;
    else if (pass_start)
      request_pass <= 1'b1;
    else if (pass_end)
      request_pass <= 1'b0;
  end

  // The acknowledged state survives a main reset, so that a request the master has already
  // seen acknowledged is not performed again after it.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      acked <= 1'b0;
    else if (pass_end)
      acked <= 1'b1;
    else if (!req_in)
      acked <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else if (!ready_sync)
      reg_ack <= 1'b0;
    else if (pass_end)
      reg_ack <= 1'b1;
    else if (!req_in)
      reg_ack <= 1'b0;
  end

  // HELD REQUEST AND READ DATA
  always_ff @(posedge reg_clk) begin
    if (pass_start) begin
      write_held <= write_in;
      addr_held <= addr_in;
      wdata_held <= wdata_in;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_rdata <= '0;
    else if (pass_end)
      reg_rdata <= main_rdata;
  end

  // MAIN DOMAIN

  logic       req_sync;
  logic       req_seen_low;
  logic       main_busy;
  logic       main_start;
  logic [5:0] ready_wait;

  // RESET STATE FOR THE REGISTER SIDE
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_wait <= 6'(READY_DELAY);
    else if (ready_wait != '0)
      ready_wait <= ready_wait - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      main_ready <= 1'b0;
    else
      main_ready <= (ready_wait == '0);
  end

  // REQUEST
  // After a main reset a request level still high from before it is not taken, because its
  // access may already have been performed. The register side withdraws it while it sees the
  // reset and passes it on again if it is still pending.
  qm_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_pass),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_seen_low <= 1'b0;
    else if (!req_sync)
      req_seen_low <= 1'b1;
  end

  assign main_start = main_ready && req_sync && req_seen_low && !main_busy && !main_ack;

  // ONE ACCESS PER REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      access <= 1'b0;
    else
      access <= main_start;
  end

  always_ff @(posedge clk) begin
    if (main_start) begin
      access_write <= write_held;
      access_addr <= addr_held;
      access_wdata <= wdata_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      main_busy <= 1'b0;
    else if (main_start)
      main_busy <= 1'b1;
    else if (access_done)
      main_busy <= 1'b0;
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n)
      main_ack <= 1'b0;
    else if (access_done)
      main_ack <= 1'b1;
    else if (!req_sync)
      main_ack <= 1'b0;
  end

  // No reset, so that an acknowledge already on its way carries the data it was raised with.
  always_ff @(posedge clk) begin
    if (access_done)
      main_rdata <= access_rdata;
  end

endmodule
