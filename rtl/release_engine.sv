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
  input  logic [bellbird_pkg::HOLD_SLOTS-1:0]      hold_valid,
  input  logic [bellbird_pkg::HOLD_SLOTS-1:0][7:0] hold_bearer
);

  // OPERATION CODES
  localparam logic [2:0] OP_PEEK    = 3'd0;
  localparam logic [2:0] OP_RELEASE = 3'd5;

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

  // Lock and operations of the request at the head
  typedef enum logic [2:0] {
    E_IDLE,
    E_LOCK,
    E_PEEK,
    E_PEEK_WAIT,
    E_RUN,
    E_OP,
    E_OP_WAIT
  } state_t;

  // Walk of the queue, one request at a time
  typedef enum logic [1:0] {
    W_IDLE,
    W_START,
    W_WALK,
    W_DONE
  } walk_t;

  state_t state;
  walk_t  walk;

  // Pieces are released in batches. The walk collects them into a list, a RELEASE operation
  // checks the head it reads against the first of a batch and moves it, and only then are
  // they freed, one per cycle. The walk goes on while a batch is in its operation.
  localparam int BATCH = 28;
  localparam int SPLIT = 20;       // pieces that make a batch before the walk has ended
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

  // WALK
  logic             walk_ahead;    // the walk serves entry 1, whose lock is not taken yet
  logic [8:0]       tail;          // tail read at the start of the request
  logic [8:0]       rel_next;      // successor of the last piece collected
  logic [8:0]       rel_first;     // first piece of the batch being collected
  logic [8:0]       rel_last;
  logic             rel_all;       // the batch being collected ends at the tail
  logic [31:0][8:0] rel_list;
  logic [4:0]       rel_base;      // list entry of the collected batch's first piece
  logic [4:0]       rel_count;
  logic [4:0]       rel_rd;        // next piece to free
  logic [5:0]       rel_ok;        // released pieces not yet freed
  logic             rel_room;      // the list can take one more read
  logic             rel_open;      // the batch still lacks a read
  logic             rel_granted;
  logic [1:0]       rel_inflight;  // engine reads not yet returned, the walk's or not
  logic             rel_arrival;
  logic             rel_free;

  // RELEASE OPERATION
  logic [8:0]       op_first;
  logic [8:0]       op_last;
  logic [8:0]       op_next;
  logic             op_all;
  logic             op_final;      // no piece of the request comes after this batch
  logic [4:0]       op_count;
  logic             op_live;
  logic             hand;          // the collected batch goes to the operation
  logic             rel_done;      // the operation found the batch's first piece at the head

  logic             finish;        // the request ends in this cycle
  logic             head_clear;    // nothing holds the head's bearer
  logic             next_clear;    // nothing holds the bearer of the request behind it
  logic             head_touched;  // the linker or a re-establishment holds the head's bearer
  logic             next_touched;
  logic [1:0]       granted;       // a grant holds the bearer of entry 0 or 1
  logic             own_resp;      // a response to the head's operation
  logic             check_fail;
  logic             refused;       // a grant holds the bearer, so RELEASE did nothing
  logic             link_waits;    // the linker waits on the head's bearer
  logic             yield;         // a batch boundary at which the hold goes to the linker

  // LOOK-AHEAD
  logic             ahead_want;    // PEEK of the request behind the running one
  logic             ahead_wait;
  logic             ahead_void;    // its request moved to the head before the response
  logic             ahead_valid;
  logic             ahead_stale;   // the packer may have changed the row since the PEEK
  logic             ahead_go;      // queue not empty and TX_NEXT_ACK is the request's
  logic [8:0]       ahead_head;
  logic [8:0]       ahead_tail;
  logic             ahead_use;
  logic             ahead_walk;    // start walking entry 1 before its lock
  logic             keep_walk;     // the next request goes on with its early walk
  logic             fresh_walk;    // the next request walks from its row read ahead

  // RELOCK
  logic             relock;        // the head keeps its batches while it waits for its lock again
  logic             dirty;         // the packer touched the head's bearer while it was unlocked
  logic             rewalk;        // the head's batches are dropped and its row read again

  // CLOCK GATE
  logic gclk;
  logic clock_en;

  assign clock_en = queue_valid[0] | req_valid | (rel_ok != 6'd0) | free_valid | (rel_inflight != 2'd0) | !rst_n;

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
  // hold ends with its grant. A plan slot's hold ends when the output stage takes the plan, which
  // waits only for out_tready and a write hold of the payload store, neither of which waits on a
  // lock. The parser may hold its bearer while it waits for queue room, but
  // pending_match keeps it off every bearer in the queue, and a re-establishment that holds
  // config_lock while it waits for the parser does so for the parser's bearer only.
  // A request queued before a re-establishment of its bearer is dropped at its PEEK, because the
  // cleared row no longer holds its TX_NEXT_ACK (a request for TX_NEXT_ACK 0 finds no piece below
  // it in the new queue).
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      granted[e] = 1'b0;
      for (int h = 0; h < bellbird_pkg::HOLD_SLOTS; h++) begin
        if (hold_valid[h] && hold_bearer[h] == queue_bearer[e]) begin
          granted[e] = 1'b1;
        end
      end
    end
  end

  assign head_touched = (link_lock && link_bearer == queue_bearer[0]) || (config_lock && config_bearer == queue_bearer[0]);
  assign next_touched = (link_lock && link_bearer == queue_bearer[1]) || (config_lock && config_bearer == queue_bearer[1]);
  assign head_clear   = !head_touched && !granted[0];
  assign next_clear   = !next_touched && !granted[1];

  // LOOK-AHEAD
  // While the head request runs, the row of the request behind it is read and its walk may
  // start, both before its lock. They are used only if neither the linker nor a re-establishment
  // named that bearer from the PEEK's issue to the lock, so the row and every descriptor read are
  // those that a PEEK and a walk under the lock would have seen. Otherwise the early walk is
  // dropped and the request is read again under its lock, as before. The walk reads only, and
  // RELEASE is issued only under the lock.
  assign ahead_want   = (state == E_RUN) && queue_valid[1] && !ahead_valid && !ahead_wait;
  assign ahead_use    = ahead_valid && ahead_go && !ahead_stale;
  assign ahead_walk   = op_live && op_final && !walk_ahead && (walk == W_DONE || walk == W_IDLE)
                        && (rel_count == 5'd0) && queue_valid[1] && ahead_use && !next_touched && !finish;
  assign keep_walk    = walk_ahead && !ahead_stale && !check_fail;
  assign fresh_walk   = ahead_use && !keep_walk;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ahead_wait  <= 1'b0;
      ahead_void  <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      if (ahead_want && op_ready) begin
        ahead_wait <= 1'b1;
        ahead_void <= pop;
      end else begin
        if (resp_valid) begin
          ahead_wait <= 1'b0;
        end
        if (pop && ahead_wait) begin
          ahead_void <= 1'b1;
        end
      end
      if (pop) begin
        ahead_valid <= 1'b0;
      end else if (resp_valid && ahead_wait && !ahead_void) begin
        ahead_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (ahead_want && op_ready) begin
      ahead_stale <= next_touched;
    end else begin
      ahead_stale <= ahead_stale | next_touched;
    end
    if (resp_valid && ahead_wait) begin
      ahead_head <= resp_row[46:38];
      ahead_tail <= resp_row[55:47];
      ahead_go   <= resp_row[37] && (resp_row[35:18] == queue_ack[1]);
    end
  end

  // WINDOW ARITHMETIC
  logic [17:0] walk_ack;
  logic        walk_sn18;
  logic [17:0] sn_mask;
  logic [17:0] rel_age;
  logic        rel_below;

  assign walk_ack  = walk_ahead ? queue_ack[1] : queue_ack[0];
  assign walk_sn18 = walk_ahead ? queue_sn18[1] : queue_sn18[0];
  assign sn_mask   = walk_sn18 ? 18'h3ffff : 18'h00fff;
  assign rel_age   = (walk_ack - pool_rd_data[17:0]) & sn_mask;
  assign rel_below = (rel_age != 18'd0) && !(walk_sn18 ? rel_age[17] : rel_age[11]);

  // BEARER STATE PORT
  row_t op_row;

  always_comb begin
    op_row          = '0;
    op_row.head     = op_next;
    op_row.tail     = op_last;
    op_row.next_new = op_last;
    op_valid        = (state == E_PEEK) || (state == E_OP) || ahead_want;
    op_code         = (state == E_OP) ? OP_RELEASE : OP_PEEK;
    op_bearer       = (state == E_RUN) ? queue_bearer[1] : queue_bearer[0];
    op_flags        = {op_all, 3'd0};
    op_aux          = {9'd0, op_first};
    op_arg          = op_row;
  end

  // Responses come in order, and the look-ahead PEEK is issued only while nothing else is due.
  assign own_resp   = resp_valid && !ahead_wait;
  assign rel_done   = (state == E_OP_WAIT) && own_resp && resp_ok && resp_row[37]
                      && (resp_row[46:38] == op_first);
  assign op_live    = (state == E_OP) || (state == E_OP_WAIT);
  assign check_fail = (state == E_OP_WAIT) && own_resp && resp_ok && !rel_done;
  assign refused    = (state == E_OP_WAIT) && own_resp && !resp_ok;
  assign rewalk     = (state == E_LOCK) && head_clear && relock && dirty;

  // A long request would keep the in-order linker, and every bearer behind it, waiting for its
  // whole length. So when the linker waits on the bearer at a batch boundary, that is after a
  // RELEASE that moved the head and before the next batch is released, the hold is given up as
  // after a refused operation and taken again under the same rules. No operation is in flight
  // there, and the linker has named the bearer, so the walk is dropped at once and the request
  // starts again from its PEEK (see RELOCK).
  assign link_waits = link_lock && link_bearer == queue_bearer[0];
  assign yield      = rel_done && !op_final && link_waits;

  // The collected pieces go to the operation once enough have been walked, or all of them.
  assign hand = (state == E_RUN) && !walk_ahead && (rel_count != 5'd0)
                && ((walk == W_DONE) || (rel_count >= 5'(SPLIT)));

  always_comb begin
    finish = 1'b0;
    case (state)
      E_PEEK_WAIT: begin
        finish = own_resp && !(resp_row[37] && resp_row[35:18] == queue_ack[0]);
      end
      E_RUN: begin
        finish = (walk == W_DONE) && (rel_count == 5'd0);
      end
      E_OP_WAIT: begin
        finish = own_resp && resp_ok && (!rel_done || op_final);
      end
      default: begin
      end
    endcase
  end

  // POOL PORT
  // The walk follows the queue one piece per cycle through the pool's next pointer. Reads
  // issued past the walk's end return unused, and a new walk starts only once none is in flight.
  assign rel_arrival = (walk == W_WALK) && pool_rd_valid;

  // The pieces held, collected and in flight grow by at most one a cycle. The room is decided
  // a cycle early, which keeps the adder off the pool's request path, and the list then holds
  // at most 30 of its 32 entries.
  always_ff @(posedge gclk) begin
    rel_room <= (rel_ok + 6'((op_live || relock) ? op_count : 5'd0) + 6'(rel_count) + 6'(rel_inflight)) < 6'd29;
  end

  assign rel_open = (rel_count + 5'(rel_inflight)) < 5'(BATCH);

  always_comb begin
    pool_req    = 1'b0;
    pool_follow = 1'b0;
    pool_idx    = rel_next;
    if (walk == W_START) begin
      pool_req = rel_room && (rel_inflight == 2'd0);
    end else if (walk == W_WALK && rel_room && rel_open) begin
      if (rel_granted) begin
        pool_req    = 1'b1;
        pool_follow = 1'b1;
      end else if (rel_inflight == 2'(rel_arrival)) begin
        pool_req = 1'b1;
        pool_idx = rel_arrival ? pool_rd_data[26:18] : rel_next;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rel_inflight <= 2'd0;
    end else begin
      rel_inflight <= rel_inflight + 2'(pool_req && pool_gnt) - 2'(pool_rd_valid);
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
      rel_rd <= 5'd0;
      rel_ok <= 6'd0;
    end else begin
      rel_rd <= rel_rd + 5'(rel_free);
      rel_ok <= rel_ok - 6'(rel_free) + (rel_done ? 6'(op_count) : 6'd0);
    end
  end

  // WALK
  // A failed check, or a relock after the packer touched the bearer, drops the walk and every
  // batch not yet released, and the list goes back to the released pieces. A yield drops the
  // walk too, and rel_base already points past the batch just released. An early walk whose
  // bearer the packer touched is dropped with its pieces.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      walk       <= W_IDLE;
      walk_ahead <= 1'b0;
      rel_count  <= 5'd0;
      rel_base   <= 5'd0;
    end else begin
      case (walk)
        W_START: begin
          if (pool_gnt) begin
            walk <= W_WALK;
          end
        end

        W_WALK: begin
          if (rel_arrival && (!rel_below || pool_rd_idx == tail)) begin
            walk <= W_DONE;
          end
        end

        default: begin
        end
      endcase

      if (hand) begin
        rel_base  <= rel_base + rel_count;
        rel_count <= 5'(rel_arrival && rel_below);
      end else if (rel_arrival && rel_below) begin
        rel_count <= rel_count + 5'd1;
      end

      if (check_fail || rewalk) begin
        walk       <= W_IDLE;
        walk_ahead <= 1'b0;
        rel_count  <= 5'd0;
        rel_base   <= rel_rd + 5'(rel_ok);
      end else if (yield) begin
        walk      <= W_IDLE;
        rel_count <= 5'd0;
      end else if (walk_ahead && (ahead_stale || (finish && !next_clear))) begin
        walk       <= W_IDLE;
        walk_ahead <= 1'b0;
        rel_count  <= 5'd0;
      end else if (finish) begin
        walk_ahead <= 1'b0;
      end

      if (ahead_walk) begin
        walk       <= W_START;
        walk_ahead <= 1'b1;
      end else if (state == E_PEEK_WAIT && own_resp && !finish) begin
        walk <= W_START;
      end else if (finish && queue_valid[1] && next_clear && fresh_walk) begin
        walk <= W_START;
      end
    end
  end

  always_ff @(posedge gclk) begin
    rel_granted <= pool_req && pool_gnt;
    if (rel_arrival && rel_below) begin
      rel_list[rel_base + rel_count] <= pool_rd_idx;
      if (hand || rel_count == 5'd0) begin
        rel_first <= pool_rd_idx;
      end
      rel_last <= pool_rd_idx;
      rel_next <= pool_rd_data[26:18];
    end
    if (rel_arrival && rel_below && pool_rd_idx == tail) begin
      rel_all <= 1'b1;
    end else if (hand) begin
      rel_all <= 1'b0;
    end

    if (ahead_walk) begin
      tail     <= ahead_tail;
      rel_next <= ahead_head;
      rel_all  <= 1'b0;
    end else if (state == E_PEEK_WAIT && own_resp) begin
      tail     <= resp_row[55:47];
      rel_next <= resp_row[46:38];
      rel_all  <= 1'b0;
    end else if (finish && fresh_walk) begin
      tail     <= ahead_tail;
      rel_next <= ahead_head;
      rel_all  <= 1'b0;
    end
  end

  // BATCH TO THE OPERATION
  always_ff @(posedge gclk) begin
    if (hand) begin
      op_first <= rel_first;
      op_last  <= rel_last;
      op_next  <= rel_next;
      op_all   <= rel_all;
      op_count <= rel_count;
      op_final <= (walk == W_DONE);
    end else if (op_live && rel_arrival && !rel_below && rel_count == 5'd0) begin
      op_final <= 1'b1;
    end
  end

  // RELOCK
  // While the head is unlocked after a refused operation, its walk and batches stay. If neither
  // the linker nor a re-establishment named its bearer meanwhile, the row is as the operation
  // found it, and the operation goes again as soon as the lock is back. Otherwise the batches
  // not yet released are dropped and the request starts again from its PEEK. A yield always
  // takes the second way, since link_waits sets dirty.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      relock <= 1'b0;
    end else if (refused || yield) begin
      relock <= 1'b1;
    end else if (state == E_LOCK && head_clear) begin
      relock <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (refused || yield) begin
      dirty <= head_touched;
    end else begin
      dirty <= dirty | head_touched;
    end
  end

  // STATE MACHINE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state        <= E_IDLE;
      release_busy <= 1'b0;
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
            state        <= (relock && !dirty) ? E_OP : E_PEEK;
          end
        end

        E_PEEK: begin
          if (op_ready) begin
            state <= E_PEEK_WAIT;
          end
        end

        E_PEEK_WAIT: begin
          if (own_resp) begin
            state <= E_RUN;
          end
        end

        E_RUN: begin
          if (hand) begin
            state <= E_OP;
          end
        end

        E_OP: begin
          if (op_ready) begin
            state <= E_OP_WAIT;
          end
        end

        // A failed check means that only a re-establishment can have moved the head, so the
        // request ends. A refused operation gives up the lock until the grant has ended, so that
        // the linker never waits through a grant, and a yield gives it up to the linker.
        E_OP_WAIT: begin
          if (own_resp) begin
            if (yield) begin
              release_busy <= 1'b0;
              state        <= E_LOCK;
            end else if (resp_ok) begin
              state <= E_RUN;
            end else begin
              release_busy <= 1'b0;
              state        <= E_LOCK;
            end
          end
        end

        default: begin
          state <= E_IDLE;
        end
      endcase

      // The next request takes the lock as this one leaves when its bearer is free, and goes
      // on with its early walk or its row read ahead when the packer left them valid.
      if (finish) begin
        if (queue_valid[1] && next_clear && (keep_walk || fresh_walk)) begin
          state <= E_RUN;
        end else if (queue_valid[1] && next_clear) begin
          state <= E_PEEK;
        end else begin
          release_busy <= 1'b0;
          state        <= queue_valid[1] ? E_LOCK : E_IDLE;
        end
      end
    end
  end

endmodule
