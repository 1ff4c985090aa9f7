// Frees the pieces below each acknowledged TX_NEXT_ACK, one queued request at a time.
module release_engine (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Requests from the parser
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [7:0]           req_bearer,
  input  logic [17:0]          req_ack,         // new TX_NEXT_ACK
  input  logic                 req_sn18,
  input  logic [7:0]           match_bearer,
  output logic                 pending_match,   // a request of match_bearer is queued or running
  output logic                 busy,

  // Bearer state operations
  output logic                 op_valid,
  input  logic                 op_ready,
  output logic [2:0]           op_code,
  output logic [7:0]           op_bearer,
  output logic [127:0]         op_arg,
  output logic [3:0]           op_flags,
  output logic [17:0]          op_aux,
  input  logic                 resp_valid,
  input  logic                 resp_ok,
  input  logic [127:0]         resp_row,

  // Descriptor pool
  output logic                 pool_req,
  output logic                 pool_follow,
  output logic [8:0]           pool_idx,
  input  logic                 pool_gnt,
  input  logic                 pool_rd_valid,
  input  logic [8:0]           pool_rd_idx,
  input  logic [63:0]          pool_rd_data,
  output logic                 free_valid,
  output logic [8:0]           free_idx,

  // Bearer locks shared with the packer
  output logic                 release_busy,
  output logic [7:0]           release_bearer,
  input  logic                 config_lock,
  input  logic [7:0]           config_bearer,
  input  logic                 link_lock,
  input  logic [7:0]           link_bearer,

  // Bearers held by the scheduler
  input  logic [2:0]           hold_valid,
  input  logic [2:0][7:0]      hold_bearer
);

  // OPERATION CODES
  localparam logic [2:0] OP_PEEK    = 3'd0;
  localparam logic [2:0] OP_RELEASE = 3'd5;

  // ROW FIELDS
  typedef struct packed {
    logic        reserved;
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

  typedef enum logic [2:0] {
    E_IDLE,
    E_LOCK,
    E_PEEK,
    E_PEEK_WAIT,
    E_WALK,
    E_OP,
    E_OP_WAIT
  } state_t;

  state_t state;

  // Pieces are released in batches: the walk collects them, the state operation checks the
  // head it reads against the first of them and moves it, and only then are they freed, one
  // per cycle while the walk collects the next batch.
  localparam int BATCH = 28;
  localparam int DEPTH = 4;

  // REQUEST QUEUE
  // Entry 0 is the request being served; it leaves when its last operation has retired.
  logic [DEPTH-1:0]        queue_valid;
  logic [DEPTH-1:0][7:0]   queue_bearer;
  logic [DEPTH-1:0][17:0]  queue_ack;
  logic [DEPTH-1:0]        queue_sn18;
  logic [DEPTH-1:0]        next_valid;
  logic [DEPTH-1:0][7:0]   next_bearer;
  logic [DEPTH-1:0][17:0]  next_ack;
  logic [DEPTH-1:0]        next_sn18;
  logic [DEPTH:0]          filled;
  logic                    push;
  logic                    pop;

  // RELEASE WALK
  logic [8:0]       tail;          // tail read at the start of the request
  logic [8:0]       rel_next;      // successor of the last piece collected
  logic [8:0]       rel_first;     // first piece of the batch
  logic [8:0]       rel_last;
  logic [31:0][8:0] rel_list;
  logic [4:0]       rel_base;      // list entry of the batch's first piece
  logic [4:0]       rel_count;
  logic [4:0]       rel_rd;        // next piece to free
  logic [5:0]       rel_ok;        // released pieces not yet freed
  logic             rel_room;      // the list can take one more read
  logic             rel_stop;      // the last batch of the request is collected
  logic             rel_all;
  logic             rel_granted;
  logic [1:0]       rel_inflight;
  logic             rel_arrival;
  logic             rel_free;
  logic             rel_done;      // the operation found the batch's first piece at the head
  logic             finish;        // the request ends in this cycle
  logic             head_clear;    // nothing holds the head's bearer
  logic             next_clear;    // nothing holds the bearer of the request behind it
  logic [1:0]       granted;       // a grant holds the bearer of entry 0 or 1

  // CLOCK GATE
  logic gclk;
  logic clock_en;

  assign clock_en = queue_valid[0] | req_valid | (rel_ok != 6'd0) | free_valid | !rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // QUEUE UPDATE
  assign req_ready = !queue_valid[DEPTH-1];
  assign push      = req_valid && req_ready;
  assign pop       = finish;
  assign filled    = {next_valid, 1'b1};

  always_comb begin
    next_valid  = queue_valid;
    next_bearer = queue_bearer;
    next_ack    = queue_ack;
    next_sn18   = queue_sn18;
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        next_valid[i]  = queue_valid[i + 1];
        next_bearer[i] = queue_bearer[i + 1];
        next_ack[i]    = queue_ack[i + 1];
        next_sn18[i]   = queue_sn18[i + 1];
      end
      next_valid[DEPTH-1] = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_valid[i] <= next_valid[i] | (push & filled[i] & !next_valid[i]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && filled[i] && !next_valid[i]) begin
        queue_bearer[i] <= req_bearer;
        queue_ack[i]    <= req_ack;
        queue_sn18[i]   <= req_sn18;
      end else begin
        queue_bearer[i] <= next_bearer[i];
        queue_ack[i]    <= next_ack[i];
        queue_sn18[i]   <= next_sn18[i];
      end
    end
  end

  always_comb begin
    pending_match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_valid[i] && queue_bearer[i] == match_bearer) begin
        pending_match = 1'b1;
      end
    end
  end

  assign busy           = queue_valid[0] | (rel_ok != 6'd0);
  assign release_bearer = queue_bearer[0];

  // LOCK
  // The lock is taken only in a cycle in which neither the linker nor a re-establishment holds
  // the bearer, and both wait on release_busy once it is up, so one side always goes first. A
  // request also waits while a grant holds its bearer, so that the linker is not kept waiting
  // through a RELEASE that the grant refuses for its whole length.
  // No loop of waits can form. A queued request holds nothing, so a re-establishment waits only
  // for the running one, which needs nothing from the packer or the parser to end, and a grant's
  // hold ends with its grant. The parser may hold its bearer while it waits for queue room, but
  // pending_match keeps it off every bearer in the queue, and a re-establishment that holds
  // config_lock while it waits for the parser does so for the parser's bearer only.
  // A request queued before a re-establishment of its bearer is dropped at its PEEK, because the
  // cleared row no longer holds its TX_NEXT_ACK (a request for TX_NEXT_ACK 0 finds no piece below
  // it in the new queue).
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      granted[e] = 1'b0;
      for (int h = 0; h < 3; h++) begin
        if (hold_valid[h] && hold_bearer[h] == queue_bearer[e]) begin
          granted[e] = 1'b1;
        end
      end
    end
  end

  assign head_clear = !(link_lock && link_bearer == queue_bearer[0]) && !(config_lock && config_bearer == queue_bearer[0])
                      && !granted[0];
  assign next_clear = !(link_lock && link_bearer == queue_bearer[1]) && !(config_lock && config_bearer == queue_bearer[1])
                      && !granted[1];

  // WINDOW ARITHMETIC
  logic [17:0] sn_mask;
  logic [17:0] rel_age;
  logic        rel_below;

  assign sn_mask   = queue_sn18[0] ? 18'h3ffff : 18'h00fff;
  assign rel_age   = (queue_ack[0] - pool_rd_data[17:0]) & sn_mask;
  assign rel_below = (rel_age != 18'd0) && !(queue_sn18[0] ? rel_age[17] : rel_age[11]);

  // BEARER STATE PORT
  row_t op_row;

  always_comb begin
    op_row          = '0;
    op_row.head     = rel_next;
    op_row.tail     = tail;
    op_row.next_new = rel_last;
    op_valid        = (state == E_PEEK) || (state == E_OP);
    op_code         = (state == E_OP) ? OP_RELEASE : OP_PEEK;
    op_bearer       = queue_bearer[0];
    op_flags        = {rel_all, 3'd0};
    op_aux          = {9'd0, rel_first};
    op_arg          = op_row;
  end

  assign rel_done = (state == E_OP_WAIT) && resp_valid && resp_ok && resp_row[37]
                    && (resp_row[46:38] == rel_first);

  always_comb begin
    finish = 1'b0;
    case (state)
      E_PEEK_WAIT: begin
        finish = resp_valid && !(resp_row[37] && resp_row[35:18] == queue_ack[0]);
      end
      E_WALK: begin
        finish = rel_arrival && !rel_below && (rel_count == 5'd0);
      end
      E_OP_WAIT: begin
        finish = resp_valid && resp_ok && (!rel_done || rel_stop);
      end
      default: begin
      end
    endcase
  end

  // POOL PORT
  // The walk follows the queue one piece per cycle through the pool's next pointer. It leaves
  // on the piece that ends the batch, and the reads already issued past it return during the
  // operation, at least four cycles before the walk can start again, so they are never seen.
  assign rel_arrival = (state == E_WALK) && pool_rd_valid;

  // The pieces held, collected and in flight grow by at most one a cycle. The room is decided
  // a cycle early, which keeps the adder off the pool's request path, and the list then holds
  // at most 30 of its 32 entries.
  always_ff @(posedge gclk) begin
    rel_room <= (rel_ok + 6'(rel_count) + 6'(rel_inflight)) < 6'd29;
  end

  always_comb begin
    pool_req    = 1'b0;
    pool_follow = 1'b0;
    pool_idx    = rel_next;
    if (state == E_WALK && rel_room) begin
      if (rel_granted) begin
        pool_req    = 1'b1;
        pool_follow = 1'b1;
      end else if (rel_inflight == 2'(rel_arrival)) begin
        pool_req = 1'b1;
        pool_idx = rel_arrival ? pool_rd_data[26:18] : rel_next;
      end
    end
  end

  // FREES
  assign rel_free = (rel_ok != 6'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= rel_free;
    end
  end

  always_ff @(posedge gclk) begin
    free_idx <= rel_list[rel_rd];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rel_rd   <= 5'd0;
      rel_ok   <= 6'd0;
      rel_base <= 5'd0;
    end else begin
      rel_rd <= rel_rd + 5'(rel_free);
      if (rel_done) begin
        rel_base <= rel_base + rel_count;
      end
      rel_ok <= rel_ok - 6'(rel_free) + (rel_done ? 6'(rel_count) : 6'd0);
    end
  end

  // STATE MACHINE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state        <= E_IDLE;
      release_busy <= 1'b0;
      rel_count    <= 5'd0;
      rel_inflight <= 2'd0;
    end else begin
      case (state)
        E_IDLE: begin
          if (queue_valid[0]) begin
            state <= E_LOCK;
          end
        end

        E_LOCK: begin
          if (head_clear) begin
            release_busy <= 1'b1;
            state        <= E_PEEK;
          end
        end

        E_PEEK: begin
          if (op_ready) begin
            state <= E_PEEK_WAIT;
          end
        end

        E_PEEK_WAIT: begin
          if (resp_valid) begin
            tail         <= resp_row[55:47];
            rel_next     <= resp_row[46:38];
            rel_count    <= 5'd0;
            rel_stop     <= 1'b0;
            rel_all      <= 1'b0;
            rel_granted  <= 1'b0;
            rel_inflight <= 2'd0;
            if (!finish) begin
              state <= E_WALK;
            end
          end
        end

        E_WALK: begin
          rel_granted  <= pool_req && pool_gnt;
          rel_inflight <= rel_inflight + 2'(pool_req && pool_gnt) - 2'(pool_rd_valid);
          if (rel_arrival) begin
            if (rel_below) begin
              rel_list[rel_base + rel_count] <= pool_rd_idx;
              rel_count                      <= rel_count + 5'd1;
              if (rel_count == 5'd0) begin
                rel_first <= pool_rd_idx;
              end
              rel_last                       <= pool_rd_idx;
              rel_next                       <= pool_rd_data[26:18];
              if (pool_rd_idx == tail) begin
                rel_stop <= 1'b1;
                rel_all  <= 1'b1;
                state    <= E_OP;
              end else if (rel_count == 5'(BATCH - 1)) begin
                state <= E_OP;
              end
            end else begin
              rel_stop <= 1'b1;
              if (rel_count != 5'd0) begin
                state <= E_OP;
              end
            end
          end
        end

        E_OP: begin
          if (op_ready) begin
            state <= E_OP_WAIT;
          end
        end

        // A failed check means that only a re-establishment can have moved the head, so the
        // request ends; a grant holding the bearer makes the operation go again.
        E_OP_WAIT: begin
          if (resp_valid) begin
            if (!resp_ok) begin
              state <= E_OP;
            end else begin
              rel_count    <= 5'd0;
              rel_granted  <= 1'b0;
              rel_inflight <= 2'd0;
              if (!finish) begin
                state <= E_WALK;
              end
            end
          end
        end

        default: begin
          state <= E_IDLE;
        end
      endcase

      // The next request takes the lock as this one leaves when its bearer is free.
      if (finish) begin
        if (queue_valid[1] && next_clear) begin
          state <= E_PEEK;
        end else begin
          release_busy <= 1'b0;
          state        <= queue_valid[1] ? E_LOCK : E_IDLE;
        end
      end
    end
  end

endmodule
