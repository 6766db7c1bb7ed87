// March C- engine with its comparator for one macro, solid then checkerboard background.
module qm_march #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 128,
  parameter int ROWS = 256,
  parameter bit STOP_ON_FAIL = 1'b0        // release the macro at the first mismatch
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [7:0]        fail_row,
  output logic              mem_en,
  output logic              mem_rd,
  output logic              mem_wr,
  output logic [ADDR_W-1:0] mem_raddr,
  output logic [ADDR_W-1:0] mem_waddr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam int STEP_W = ADDR_W + 1;
  localparam int GROUPS = DATA_W / 8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN = 3'd4;      // last op, macro access, two compare stages

  // SEQUENCE STATE
  logic              active;
  logic              running;
  logic              background;           // 0 solid, 1 checkerboard
  logic [2:0]        element;
  logic [STEP_W-1:0] step;
  logic [2:0]        drain_count;
  logic              accept;
  logic              stop;

  // ELEMENT DECODE
  logic              has_read;
  logic              has_write;
  logic              read_value;
  logic              write_value;
  logic              descending;
  logic [STEP_W-1:0] last_step;
  logic              step_read;
  logic              step_write;
  logic [ADDR_W-1:0] read_position;
  logic [ADDR_W-1:0] write_position;
  logic [ADDR_W-1:0] read_row;
  logic [ADDR_W-1:0] write_row;

  // OPERATION REGISTERS
  logic              op_read;
  logic              op_write;
  logic [ADDR_W-1:0] op_read_row;
  logic [ADDR_W-1:0] op_write_row;
  logic              op_write_even;
  logic              op_write_odd;
  logic              op_read_even;
  logic              op_read_odd;

  // COMPARE PIPELINE
  logic              check_valid;
  logic [ADDR_W-1:0] check_row;
  logic              check_even;
  logic              check_odd;
  logic [DATA_W-1:0] expected;
  logic [GROUPS-1:0] group_mismatch;
  logic              mismatch_valid;
  logic [ADDR_W-1:0] mismatch_row;
  logic [GROUPS-1:0] mismatch_groups;

  assign accept = start & ~active;

  // STOP ON FAILURE
  // A test that has failed stops in the next cycle, reports done and releases the macro. The
  // drain count stays clear, since it is loaded only at the last step of the test.
  assign stop = STOP_ON_FAIL & fail & running;

  // MARCH C- ELEMENTS
  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b0;
    descending = 1'b0;
    case (element)
      3'd0: begin                          // any order, w0
        has_read = 1'b0;
      end
      3'd1: begin                          // up, r0 w1
        write_value = 1'b1;
      end
      3'd2: begin                          // up, r1 w0
        read_value = 1'b1;
      end
      3'd3: begin                          // down, r0 w1
        write_value = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin                          // down, r1 w0
        read_value = 1'b1;
        descending = 1'b1;
      end
      default: begin                       // any order, r0
        has_write = 1'b0;
      end
    endcase
  end

  // STEP DECODE
  // A read/write element reads a row in one cycle and writes it in the next, on two-port macros
  // too. Reading row k in the cycle that writes row k-1 would let a coupling fault from row k-1
  // to row k go unseen.
  always_comb begin
    if (has_read && has_write) begin
      last_step = STEP_W'(2 * ROWS - 1);
      step_read = ~step[0];
      step_write = step[0];
      read_position = step[ADDR_W:1];
      write_position = step[ADDR_W:1];
    end else begin
      last_step = STEP_W'(ROWS - 1);
      step_read = has_read;
      step_write = has_write;
      read_position = step[ADDR_W-1:0];
      write_position = step[ADDR_W-1:0];
    end
  end

  assign read_row = descending ? ADDR_W'(ROWS - 1) - read_position : read_position;
  assign write_row = descending ? ADDR_W'(ROWS - 1) - write_position : write_position;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      running <= 1'b0;
      background <= 1'b0;
      element <= '0;
      step <= '0;
      drain_count <= '0;
    end else if (accept) begin
      active <= 1'b1;
      running <= 1'b1;
      background <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (running) begin
      if (step == last_step) begin
        step <= '0;
        if (element == LAST_ELEMENT) begin
          element <= '0;
          background <= ~background;
          if (background) begin
            running <= 1'b0;
            drain_count <= DRAIN;
          end
        end else begin
          element <= element + 1'b1;
        end
      end else begin
        step <= step + 1'b1;
      end
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
      if (drain_count == 3'd1) begin
        active <= 1'b0;
      end
    end

    if (stop) begin
      active <= 1'b0;
      running <= 1'b0;
    end
  end

  // OPERATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_read <= 1'b0;
      op_write <= 1'b0;
    end else begin
      op_read <= running & step_read;
      op_write <= running & step_write;
    end
  end

  always_ff @(posedge clk) begin
    op_read_row <= read_row;
    op_write_row <= write_row;
    op_write_even <= write_value ^ (background & write_row[0]);
    op_write_odd <= write_value ^ (background & ~write_row[0]);
    op_read_even <= read_value ^ (background & read_row[0]);
    op_read_odd <= read_value ^ (background & ~read_row[0]);
  end

  assign busy = active;
  assign mem_en = active;
  assign mem_rd = op_read;
  assign mem_wr = op_write;
  assign mem_raddr = op_read_row;
  assign mem_waddr = op_write_row;

  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      mem_wdata[i] = (i % 2 == 1) ? op_write_odd : op_write_even;
    end
  end

  // COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    check_row <= op_read_row;
    check_even <= op_read_even;
    check_odd <= op_read_odd;
  end

  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      expected[i] = (i % 2 == 1) ? check_odd : check_even;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_mismatch[g] = |(mem_rdata[8*g +: 8] ^ expected[8*g +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    mismatch_row <= check_row;
    mismatch_groups <= group_mismatch;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_row <= '0;
    end else if (accept) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_row <= '0;
    end else begin
      if (mismatch_valid && (mismatch_groups != '0) && !fail) begin
        fail <= 1'b1;
        fail_row <= 8'(mismatch_row);
      end
      if (drain_count == 3'd1) begin
        done <= 1'b1;
      end
    end

    if (stop) begin
      done <= 1'b1;
    end
  end

endmodule
