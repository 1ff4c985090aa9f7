// Per-bearer state and configuration rows, changed only by atomic read-modify-write operations.
module bearer_state (
  input  logic                            clk,
  input  logic                            rst_n,
  output logic                            sweep_done,

  // Scheduler reads
  input  logic                            sch_rd_valid,
  input  logic [7:0]                      sch_rd_bearer,
  output logic [127:0]                    sch_row,
  output logic [31:0]                     sch_cfg,
  input  logic [bellbird_pkg::HOLD_SLOTS-1:0]      hold_valid,
  input  logic [bellbird_pkg::HOLD_SLOTS-1:0][7:0] hold_bearer,
  input  logic                            grant_opening,   // a grant may be taken or has no plan yet
  output logic                            flags_settling,  // an operation that can leave a bearer less to send is on its way

  // Operation ports: 0 scheduler, 1 packer, 2 parser, 3 release engine
  input  logic [3:0]                      op_valid,
  output logic [3:0]                      op_ready,
  input  logic [3:0][2:0]                 op_code,
  input  logic [3:0][7:0]                 op_bearer,
  input  logic [3:0][127:0]               op_arg,
  input  logic [3:0][17:0]                op_aux,
  input  logic [3:0][3:0]                 op_flags,
  input  logic [3:0][31:0]                op_cfg,
  output logic [3:0]                      resp_valid,
  output logic                            resp_ok,
  output logic [127:0]                    resp_row,
  output logic [31:0]                     resp_cfg,

  // Pending flags
  output logic [255:0]                    any_pending,
  output logic [255:0][1:0]               pdu_least,     // {sn18, SO field} of the next PDU's header

  // MBIST
  input  bellbird_pkg::bist_cmd_t         bist_cmd_state,
  output logic                            bist_fail_state,
  input  bellbird_pkg::bist_cmd_t         bist_cmd_config,
  output logic                            bist_fail_config
);

  // OPERATION CODES
  localparam logic [2:0] OP_PEEK    = 3'd0;
  localparam logic [2:0] OP_APPEND  = 3'd1;
  localparam logic [2:0] OP_SCHED   = 3'd2;
  localparam logic [2:0] OP_TXACK   = 3'd3;
  localparam logic [2:0] OP_POST    = 3'd4;
  localparam logic [2:0] OP_RELEASE = 3'd5;
  localparam logic [2:0] OP_CONFIG  = 3'd6;
  localparam logic [2:0] OP_DROP    = 3'd7;

  localparam logic [1:0] PARSER_PORT = 2'd2;

  // ROW FIELDS
  typedef struct packed {
    logic        r_so;        // the retransmission head starts past SO 0
    logic [19:0] byte_without_poll;
    logic [7:0]  pdu_without_poll;
    logic [7:0]  r_tail;
    logic [7:0]  r_head;
    logic        r_valid;
    logic        open;
    logic [15:0] new_so;
    logic [8:0]  next_new;
    logic [8:0]  tail;
    logic [8:0]  head;
    logic        q_valid;
    logic        partial;
    logic [17:0] tx_next_ack;
    logic [17:0] tx_next;
  } row_t;

  // RESET SWEEP
  logic [8:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
    end else if (!sweep_count[8]) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign sweep_done = sweep_count[8];

  // OPERATION SELECT
  logic       issue;
  logic [1:0] pick;
  logic       any_op;

  always_comb begin
    any_op = 1'b0;
    pick   = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (op_valid[c]) begin
        any_op = 1'b1;
        pick   = 2'(c);
      end
    end
  end

  // PIPELINE REGISTERS
  // P1 holds an operation whose read is in the macro, P2 one being applied, P3 a write waiting for the port.
  logic        p1_valid;
  logic [1:0]  p1_client;
  logic [2:0]  p1_code;
  logic [7:0]  p1_bearer;
  logic [127:0] p1_arg;
  logic [17:0] p1_aux;
  logic [3:0]  p1_flags;
  logic [31:0] p1_cfg_arg;

  logic        p2_valid;
  logic [1:0]  p2_client;
  logic [2:0]  p2_code;
  logic [7:0]  p2_bearer;
  logic [127:0] p2_arg;
  logic [17:0] p2_aux;
  logic [3:0]  p2_flags;
  logic [31:0] p2_cfg_arg;
  row_t        p2_row;
  logic [31:0] p2_cfg;

  logic        p3_valid;
  logic [7:0]  p3_bearer;
  row_t        p3_row;
  logic [31:0] p3_cfg;

  logic        last_valid;
  logic [7:0]  last_bearer;
  row_t        last_row;
  logic [31:0] last_cfg;

  logic        sch_pending;
  logic [7:0]  sch_pending_bearer;

  // MACRO PORT
  // Scheduler reads come first, then the waiting write, then a new operation's read.
  logic        p3_write;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  row_t        ram_wdata;
  logic [31:0] cfg_wdata;
  logic [127:0] state_rdata;
  logic [31:0] config_rdata;

  assign p3_write = p3_valid & !sch_rd_valid;
  assign issue    = sweep_done & any_op & !sch_rd_valid & !p3_valid & !p1_valid;

  always_comb begin
    op_ready = 4'd0;
    if (issue) begin
      op_ready[pick] = 1'b1;
    end
  end

  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = op_bearer[pick];
    ram_wdata = p3_row;
    cfg_wdata = p3_cfg;
    if (!sweep_done) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = sweep_count[7:0];
      ram_wdata = '0;
      cfg_wdata = '0;
    end else if (sch_rd_valid) begin
      ram_ce   = 1'b1;
      ram_addr = sch_rd_bearer;
    end else if (p3_valid) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = p3_bearer;
    end else if (issue) begin
      ram_ce = 1'b1;
    end
  end

  ram_256x128 #(.BIST_STAGES(3)) u_state_ram (
    .clk       (clk),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (state_rdata),
    .bist_cmd  (bist_cmd_state),
    .bist_fail (bist_fail_state)
  );

  ram_256x32 #(.BIST_STAGES(2)) u_config_ram (
    .clk       (clk),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (cfg_wdata),
    .rdata     (config_rdata),
    .bist_cmd  (bist_cmd_config),
    .bist_fail (bist_fail_config)
  );

  // STAGE 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      p1_client  <= pick;
      p1_code    <= op_code[pick];
      p1_bearer  <= op_bearer[pick];
      p1_arg     <= op_arg[pick];
      p1_aux     <= op_aux[pick];
      p1_flags   <= op_flags[pick];
      p1_cfg_arg <= op_cfg[pick];
    end
  end

  // STAGE 2: FORWARD AND APPLY
  logic [255:0] new_pending;
  row_t        fwd_row;
  logic [31:0] fwd_cfg;
  row_t        arg_row;
  row_t        new_row;
  logic [31:0] new_cfg;
  logic        held;
  logic        aborted;
  logic        writes;
  logic        new_flag;
  logic        set_new_flag;
  logic        p2_move;
  logic        reestablish;

  // The row read from the macro is refreshed by an older write still waiting or just made.
  always_comb begin
    fwd_row = p2_row;
    fwd_cfg = p2_cfg;
    if (p3_valid && p3_bearer == p2_bearer) begin
      fwd_row = p3_row;
      fwd_cfg = p3_cfg;
    end else if (last_valid && last_bearer == p2_bearer) begin
      fwd_row = last_row;
      fwd_cfg = last_cfg;
    end
  end

  always_comb begin
    held = 1'b0;
    for (int h = 0; h < bellbird_pkg::HOLD_SLOTS; h++) begin
      if (hold_valid[h] && hold_bearer[h] == p2_bearer) begin
        held = 1'b1;
      end
    end
  end

  logic release_match;

  assign arg_row       = row_t'(p2_arg);
  assign reestablish   = (p2_cfg_arg[1:0] != fwd_cfg[1:0]);
  assign release_match = fwd_row.q_valid && (fwd_row.head == p2_aux[8:0]);

  always_comb begin
    new_row      = fwd_row;
    new_cfg      = fwd_cfg;
    aborted      = 1'b0;
    writes       = 1'b1;
    set_new_flag = 1'b0;
    new_flag     = new_pending[p2_bearer];
    case (p2_code)
      OP_APPEND: begin
        if (!fwd_row.q_valid) begin
          new_row.head     = arg_row.head;
          new_row.next_new = arg_row.head;
          new_row.new_so   = arg_row.new_so;
          new_row.q_valid  = 1'b1;
        end else if (fwd_row.next_new == fwd_row.tail && fwd_row.new_so == p2_aux[15:0]) begin
          new_row.next_new = arg_row.head;
          new_row.new_so   = arg_row.new_so;
        end
        new_row.tail = arg_row.tail;
        new_row.open = arg_row.open;
        set_new_flag = 1'b1;
        new_flag     = 1'b1;
      end
      OP_SCHED: begin
        new_row.pdu_without_poll  = arg_row.pdu_without_poll;
        new_row.byte_without_poll = arg_row.byte_without_poll;
        if (p2_flags[0]) begin
          new_row.tx_next  = arg_row.tx_next;
          new_row.partial  = arg_row.partial;
          new_row.next_new = arg_row.next_new;
          new_row.new_so   = arg_row.new_so;
        end
        if (p2_flags[1]) begin
          new_row.r_head  = arg_row.r_head;
          new_row.r_valid = arg_row.r_valid;
          new_row.r_so    = arg_row.r_so;
        end
        // All sent up to the tail the scheduler saw; a later append keeps the flag set. After a
        // read of an empty queue the tail field is stale, and a block appended meanwhile can bear
        // its number, so the flag is cleared then only while the queue is still empty.
        if (p2_flags[2] && fwd_row.tail == p2_aux[8:0] && (p2_flags[3] || !fwd_row.q_valid)) begin
          set_new_flag = 1'b1;
          new_flag     = 1'b0;
        end
      end
      OP_TXACK: begin
        // Flag bit 0 marks a bearer with entries, which may turn stale here. Such an
        // acknowledgement is refused while a grant may still meet them before its first plan.
        aborted             = held || (p2_flags[0] && grant_opening);
        new_row.tx_next_ack = arg_row.tx_next_ack;
      end
      OP_POST: begin
        aborted        = held || grant_opening;
        new_row.r_tail = arg_row.r_tail;
        if (!fwd_row.r_valid) begin
          new_row.r_head  = arg_row.r_head;
          new_row.r_valid = 1'b1;
          new_row.r_so    = arg_row.r_so;
        end
      end
      OP_RELEASE: begin
        // The release engine walked from the head given in aux to the last piece in next_new.
        // Nothing changes unless that head is still the head, and only then are they freed.
        aborted = held;
        writes  = release_match;
        if (p2_flags[3] && fwd_row.tail == arg_row.tail) begin
          new_row.q_valid = 1'b0;
          new_row.open    = 1'b0;
          set_new_flag    = 1'b1;
          new_flag        = 1'b0;
        end else begin
          new_row.head = arg_row.head;
        end
        // A fully sent piece that is released takes the send position to its successor.
        if (fwd_row.next_new == arg_row.next_new) begin
          new_row.next_new = arg_row.head;
          new_row.new_so   = 16'd0;
        end
      end
      OP_CONFIG: begin
        new_cfg = p2_cfg_arg;
        if (reestablish) begin
          aborted      = held || grant_opening;
          new_row      = '0;
          set_new_flag = 1'b1;
          new_flag     = 1'b0;
        end
      end
      OP_DROP: begin
        // The parser removes a stale entry at the head, but only the head it read. The next
        // entry has not been read, so the SO flag is cleared. With flag bit 0 the parser marks
        // a head it found live instead, and only the SO flag is set. A grant that holds the
        // bearer writes that flag itself when it moves the head, so a hold does not refuse it.
        if (p2_flags[0]) begin
          aborted      = !fwd_row.r_valid || fwd_row.r_head != arg_row.r_head;
          new_row.r_so = arg_row.r_so;
        end else begin
          aborted      = held || !fwd_row.r_valid || fwd_row.r_head != arg_row.r_head;
          new_row.r_so = 1'b0;
          if (fwd_row.r_tail == arg_row.r_head) begin
            new_row.r_valid = 1'b0;
          end else begin
            new_row.r_head = arg_row.r_tail;
          end
        end
      end
      OP_PEEK: begin
        // The parser judges a whole STATUS PDU on this read, so it waits until no grant holds
        // the row. The packer and the release engine read held rows, as a grant changes nothing
        // that they use.
        aborted = held && (p2_client == PARSER_PORT);
        writes  = 1'b0;
      end
      default: begin
        writes = 1'b0;
      end
    endcase
  end

  assign p2_move = p2_valid & (!p3_valid | p3_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (p1_valid) begin
      p2_valid <= 1'b1;
    end else if (p2_move) begin
      p2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_client  <= p1_client;
      p2_code    <= p1_code;
      p2_bearer  <= p1_bearer;
      p2_arg     <= p1_arg;
      p2_aux     <= p1_aux;
      p2_flags   <= p1_flags;
      p2_cfg_arg <= p1_cfg_arg;
      p2_row     <= state_rdata;
      p2_cfg     <= config_rdata;
    end else if (p2_valid) begin
      p2_row <= fwd_row;
      p2_cfg <= fwd_cfg;
    end
  end

  // STAGE 3: WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (p2_move) begin
      p3_valid <= writes & !aborted;
    end else if (p3_write) begin
      p3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_move) begin
      p3_bearer <= p2_bearer;
      p3_row    <= new_row;
      p3_cfg    <= new_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= p3_write;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_write) begin
      last_bearer <= p3_bearer;
      last_row    <= p3_row;
      last_cfg    <= p3_cfg;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 4'd0;
    end else begin
      resp_valid <= 4'd0;
      if (p2_move) begin
        resp_valid[p2_client] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p2_move) begin
      resp_ok  <= !aborted;
      resp_row <= fwd_row;
      resp_cfg <= fwd_cfg;
    end
  end

  // PENDING FLAGS
  // The flags of an operation are registered and written in the next cycle. Operations
  // reach the apply stage at least two cycles apart, so the next one reads them written.
  // The SO flag is the retransmission head's, or with no entry the partly sent flag. A new_so
  // other than 0 does not imply it. After an SDU is sent to its end the send position stays
  // there until an append moves it on, and an append between a grant's read and its SCHED
  // does not.
  logic       upd_valid;
  logic       upd_shrinks;
  logic [7:0] upd_bearer;
  logic       upd_set_new;
  logic       upd_new;
  logic       upd_retx;
  logic [1:0] upd_least;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= p2_move && writes && !aborted;
    end
  end

  // Operations that can leave a bearer less to send
  // A grant's first bearers are judged from the flags, and the row read a few cycles later must
  // agree, or a bearer that can no longer send costs a read and the first beat its bound. A
  // re-establishment, a POST and a TXACK of a bearer with entries are therefore refused while a
  // grant opens (a DROP comes only in the parser's purge, which holds grants off), and no grant is
  // taken from the request of any of them until its flags are written. The request is seen a
  // cycle late, which the refusal covers.
  function automatic logic shrinks(logic [2:0] code);
    return code == OP_CONFIG || code == OP_POST || code == OP_TXACK || code == OP_DROP;
  endfunction

  logic shrink_asked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shrink_asked <= 1'b0;
      upd_shrinks  <= 1'b0;
    end else begin
      shrink_asked <= 1'b0;
      for (int c = 1; c < 4; c++) begin
        if (op_valid[c] && shrinks(op_code[c])) begin
          shrink_asked <= 1'b1;
        end
      end
      upd_shrinks <= p2_move && writes && !aborted && shrinks(p2_code);
    end
  end

  assign flags_settling = shrink_asked || (p2_valid && shrinks(p2_code)) || (upd_valid && upd_shrinks);

  always_ff @(posedge clk) begin
    upd_bearer  <= p2_bearer;
    upd_set_new <= set_new_flag;
    upd_new     <= new_flag;
    upd_retx    <= new_row.r_valid;
    upd_least   <= {new_cfg[1], new_row.r_valid ? new_row.r_so : new_row.partial};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_pending  <= '0;
      any_pending  <= '0;
      pdu_least    <= '0;
    end else if (upd_valid) begin
      any_pending[upd_bearer]  <= upd_retx | (upd_set_new ? upd_new : new_pending[upd_bearer]);
      pdu_least[upd_bearer]    <= upd_least;
      if (upd_set_new) begin
        new_pending[upd_bearer] <= upd_new;
      end
    end
  end

  // SCHEDULER READ
  // The read sees a write still waiting in P3; operations behind it are ordered after the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_pending <= 1'b0;
    end else begin
      sch_pending <= sch_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sch_rd_valid) begin
      sch_pending_bearer <= sch_rd_bearer;
    end
  end

  always_ff @(posedge clk) begin
    if (sch_pending) begin
      if (p3_valid && p3_bearer == sch_pending_bearer) begin
        sch_row <= p3_row;
        sch_cfg <= p3_cfg;
      end else begin
        sch_row <= state_rdata;
        sch_cfg <= config_rdata;
      end
    end
  end

  // CHECKS
  // Every operation of the parser but the mark of a live head, its reads included, waits while
  // a grant holds the bearer
  a_parser_waits: assert property (@(posedge clk) disable iff (!rst_n)
    p2_move && p2_client == PARSER_PORT && held && !(p2_code == OP_DROP && p2_flags[0]) |-> aborted);

endmodule
