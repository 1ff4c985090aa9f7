// March C- controller for the ten SRAM macros, started and read back through the TAP.
module mbist_ctrl #(
  parameter int DRAIN_CYCLES = 12    // last read to result, enough for 9 wrapper stages
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // TAP, FROM TCK
  input  logic                    start_req,
  input  logic                    tap_enable,
  output logic                    start_ack,

  // STATUS TO THE TAP
  output logic                    done,
  output logic                    running,
  output logic [9:0]              fail,

  output logic                    mbist_lock,

  // MACROS IN MBIST_STATUS ORDER (BANKS, DESCRIPTORS, STATE, CONFIGURATION, RETRANSMISSION, FIFO)
  output bellbird_pkg::bist_cmd_t bist_cmd [10],
  input  logic [9:0]              bist_fail,

  // FIFO WRITE CLOCK
  output logic                    clk_switch_req,
  input  logic                    clk_switch_done
);

  localparam int GROUPS = 2;    // the 256-row macros, then the FIFO's 64 rows

  function automatic bellbird_pkg::bist_cmd_t march_op(
    input logic [2:0] element,
    input logic       second,
    input logic [7:0] row
  );
    bellbird_pkg::bist_cmd_t op;
    op = '0;
    op.en = 1'b1;
    op.ce = 1'b1;
    op.addr = row;
    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
    if (element == 3'd0) begin
      op.we = 1'b1;
    end else if (element == 3'd5) begin
      op.cmp = 1'b1;
    end else if (second) begin
      op.we = 1'b1;
      op.bg = element[0];
    end else begin
      op.cmp = 1'b1;
      op.bg = !element[0];
    end
    return op;
  endfunction

  logic                    start_seen;
  logic                    enable_seen;
  logic                    ack_q;
  logic                    start;
  logic                    abort;
  logic                    mbist_active_q;
  logic                    done_q;
  logic                    lock_q;
  logic [9:0]              fail_q;
  logic [3:0]              drain_q;
  logic [GROUPS-1:0]       finished;
  bellbird_pkg::bist_cmd_t group_cmd [GROUPS];

  // START FROM THE TAP
  // Neither synchronizer is reset, so a request that is still high across a core reset is taken
  // as already seen rather than as a new start.
  sync_bit u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_req),
    .q     (start_seen)
  );

  sync_bit u_enable_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_enable),
    .q     (enable_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b1;
    end else begin
      ack_q <= start_seen;
    end
  end

  assign start_ack = ack_q;
  assign start = start_seen && !ack_q && enable_seen && !mbist_active_q;
  assign abort = mbist_active_q && !enable_seen;

  // MARCH SEQUENCERS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam logic [7:0] LAST_ROW = g == 0 ? 8'd255 : 8'd63;

    logic       may_begin;
    logic       busy_q;
    logic       finished_q;
    logic [2:0] element_q;
    logic       second_q;
    logic [7:0] row_q;
    logic       down;
    logic       two_ops;
    logic [7:0] end_row;

    // The FIFO's write clock must have switched to clk before its first write.
    assign may_begin = g == 0 ? 1'b1 : clk_switch_done;
    assign down = element_q == 3'd3 || element_q == 3'd4;
    assign two_ops = element_q != 3'd0 && element_q != 3'd5;
    assign end_row = down ? 8'd0 : LAST_ROW;

    always_ff @(posedge clk) begin
      if (!rst_n || start || abort) begin
        busy_q <= 1'b0;
        finished_q <= 1'b0;
        element_q <= 3'd0;
        second_q <= 1'b0;
        row_q <= 8'd0;
      end else if (!busy_q) begin
        if (mbist_active_q && !finished_q && may_begin) begin
          busy_q <= 1'b1;
        end
      end else if (two_ops && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (row_q != end_row) begin
          row_q <= down ? row_q - 8'd1 : row_q + 8'd1;
        end else if (element_q == 3'd5) begin
          busy_q <= 1'b0;
          finished_q <= 1'b1;
        end else begin
          element_q <= element_q + 3'd1;
          row_q <= element_q == 3'd2 || element_q == 3'd3 ? LAST_ROW : 8'd0;
        end
      end
    end

    // COMMAND REGISTER
    // Idle commands clear the wrappers' fail flags until the group's first March element.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_cmd[g] <= '0;
        group_cmd[g].clear <= 1'b1;
      end else if (busy_q) begin
        group_cmd[g] <= march_op(element_q, second_q, row_q);
      end else begin
        group_cmd[g] <= '0;
        group_cmd[g].en <= mbist_active_q;
        group_cmd[g].clear <= !finished_q && !done_q;
      end
    end

    assign finished[g] = finished_q;
  end

  for (genvar i = 0; i < 9; i++) begin : g_ram_cmd
    assign bist_cmd[i] = group_cmd[0];
  end
  assign bist_cmd[9] = group_cmd[1];

  // RUN, DRAIN AND RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_active_q <= 1'b0;
      done_q <= 1'b0;
      lock_q <= 1'b0;
      fail_q <= '0;
      drain_q <= '0;
    end else if (start) begin
      mbist_active_q <= 1'b1;
      done_q <= 1'b0;
      lock_q <= 1'b1;
      fail_q <= '0;
      drain_q <= '0;
    end else if (abort) begin
      mbist_active_q <= 1'b0;
    end else if (mbist_active_q && &finished) begin
      if (drain_q == 4'(DRAIN_CYCLES - 1)) begin
        mbist_active_q <= 1'b0;
        done_q <= 1'b1;
        fail_q <= bist_fail;
      end else begin
        drain_q <= drain_q + 4'd1;
      end
    end
  end

  assign done = done_q;
  assign running = mbist_active_q;
  assign fail = fail_q;
  assign mbist_lock = lock_q;
  assign clk_switch_req = mbist_active_q;

endmodule
