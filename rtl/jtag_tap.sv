// IEEE 1149.1 test access port with the IDCODE, MBIST and diagnostic registers.
module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h0000_0001
) (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       test_mode,

  // MBIST CONTROLLER
  output logic       mbist_start_req,   // tck
  output logic       mbist_enable,      // tck: out of Test-Logic-Reset
  input  logic       mbist_start_ack,   // clk
  input  logic       mbist_done,        // clk
  input  logic       mbist_running,     // clk
  input  logic [9:0] mbist_fail,        // clk

  input  logic [4:0] diag_flags         // sticky flags, clk and ul_clk
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_DIAG         = 4'b0100;

  logic        tap_rst_n;
  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_shift_q;
  logic        enable_q;
  logic        start_req_q;
  logic        tdo_q;
  logic        ack_seen;
  logic [11:0] status;
  logic [11:0] status_seen;
  logic [4:0]  diag_seen;

  // RESET
  // TRST asserts at once and releases on the second rising edge of tck.
  reset_sync #(
    .ASYNC (1'b1)
  ) u_reset (
    .clk       (tck),
    .rst_n_pin (trst_n),
    .test_mode (test_mode),
    .rst_n     (tap_rst_n)
  );

  // STATE MACHINE
  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift_q <= IR_IDCODE;
      ir_q <= IR_IDCODE;
    end else begin
      unique case (state_q)
        TEST_LOGIC_RESET: ir_q <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= 4'b0001;
        SHIFT_IR:         ir_shift_q <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction, and tdi enters at the top bit of the selected one.
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      unique case (ir_q)
        IR_IDCODE:       dr_shift_q <= IDCODE;
        IR_MBIST_CTRL:   dr_shift_q <= '0;
        IR_MBIST_STATUS: dr_shift_q <= {20'd0, status_seen};
        IR_DIAG:         dr_shift_q <= {24'd0, 3'd0, diag_seen};
        default:         dr_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      unique case (ir_q)
        IR_IDCODE:       dr_shift_q <= {tdi, dr_shift_q[31:1]};
        IR_MBIST_CTRL:   dr_shift_q[1:0] <= {tdi, dr_shift_q[1]};
        IR_MBIST_STATUS: dr_shift_q[11:0] <= {tdi, dr_shift_q[11:1]};
        IR_DIAG:         dr_shift_q[7:0] <= {tdi, dr_shift_q[7:1]};
        default:         dr_shift_q[0] <= tdi;
      endcase
    end
  end

  // TDO
  always_ff @(negedge tck) begin
    if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // MBIST CONTROL
  // The start is a four-phase request to the core clock. Test-Logic-Reset withdraws the enable,
  // which stops a running MBIST.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      enable_q <= 1'b0;
      start_req_q <= 1'b0;
    end else begin
      enable_q <= state_next != TEST_LOGIC_RESET;
      if (state_q == TEST_LOGIC_RESET || ack_seen) begin
        start_req_q <= 1'b0;
      end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL && dr_shift_q[0]) begin
        start_req_q <= 1'b1;
      end
    end
  end

  assign mbist_start_req = start_req_q && !test_mode;
  assign mbist_enable = enable_q && !test_mode;

  // SYNCHRONIZERS INTO TCK
  sync_bit u_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_start_ack),
    .q     (ack_seen)
  );

  assign status = {mbist_fail, mbist_running, mbist_done};

  for (genvar i = 0; i < 12; i++) begin : g_status_sync
    sync_bit u_sync (
      .clk   (tck),
      .rst_n (1'b1),
      .d     (status[i]),
      .q     (status_seen[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_diag_sync
    sync_bit u_sync (
      .clk   (tck),
      .rst_n (1'b1),
      .d     (diag_flags[i]),
      .q     (diag_seen[i])
    );
  end

endmodule
