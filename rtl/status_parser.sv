// Decodes STATUS PDUs, posts NACKed byte ranges for retransmission and moves TX_NEXT_ACK.
module status_parser (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Status FIFO read side
  input  logic                 fifo_valid,
  output logic                 fifo_ready,
  input  logic [63:0]          fifo_data,
  input  logic                 fifo_flush,

  // Bearer state operations
  output logic                 op_valid,
  input  logic                 op_ready,
  output logic [2:0]           op_code,
  output logic [7:0]           op_bearer,
  output logic [127:0]         op_arg,
  output logic [3:0]           op_flags,
  input  logic                 resp_valid,
  input  logic                 resp_ok,
  input  logic [127:0]         resp_row,
  input  logic [31:0]          resp_cfg,

  // Descriptor pool
  output logic                 pool_req,
  output logic [8:0]           pool_idx,
  input  logic                 pool_gnt,
  input  logic                 pool_rd_valid,
  input  logic [63:0]          pool_rd_data,
  output logic                 nack_set_valid,
  output logic [8:0]           nack_set_idx,
  output logic                 nack_clear_valid,
  output logic [8:0]           nack_clear_idx,
  output logic [8:0]           nack_query_idx,
  input  logic                 nack_query,
  input  logic                 nack_query_busy,   // the scheduler has the flag port this cycle

  // Retransmission list
  output logic                 rx_op_valid,
  input  logic                 rx_op_ready,
  output logic [1:0]           rx_op_code,
  output logic [7:0]           rx_op_idx,
  output logic [63:0]          rx_op_data,
  input  logic                 rx_resp_valid,
  input  logic [63:0]          rx_resp_data,
  input  logic                 rx_alloc_valid,
  input  logic [7:0]           rx_alloc_idx,
  output logic                 rx_alloc_take,
  input  logic                 rx_list_full,
  output logic                 rx_free_valid,
  output logic [7:0]           rx_free_idx,

  // Release requests
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [17:0]          release_ack,
  output logic                 release_sn18,
  input  logic                 release_pending,   // a request of status_bearer is queued or running

  // Bearer locks shared with the packer
  output logic                 status_busy,
  output logic [7:0]           status_bearer,
  input  logic                 config_lock,
  input  logic [7:0]           config_bearer,

  // Grants held off during a purge
  output logic                 status_purge,      // stale entries may lead the queue of status_bearer

  output logic                 diag_status_malformed,
  output logic                 diag_status_stale,
  output logic                 diag_retx_full
);

  // OPERATION CODES
  localparam logic [2:0] OP_PEEK    = 3'd0;
  localparam logic [2:0] OP_TXACK   = 3'd3;
  localparam logic [2:0] OP_POST    = 3'd4;
  localparam logic [2:0] OP_DROP    = 3'd7;

  localparam logic [1:0] RX_READ  = 2'd0;
  localparam logic [1:0] RX_WRITE = 2'd1;
  localparam logic [1:0] RX_LINK  = 2'd2;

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

  typedef enum logic [5:0] {
    T_HEADER,
    T_LOCK,
    T_PEEK,
    T_PEEK_WAIT,
    T_ACK0,
    T_ACK1,
    T_ACK2,
    T_NACK0,
    T_NACK1,
    T_NACK2,
    T_SO0,
    T_SO1,
    T_SO2,
    T_SO3,
    T_RANGE,
    T_ACK_CHECK,
    T_POST_START,
    T_WINDOW,
    T_WALK_START,
    T_WALK_READ,
    T_WALK_WAIT,
    T_WALK_EVAL,
    T_CLIP,
    T_WRITE_PREV,
    T_SET,
    T_POST_NEXT,
    T_NEXT_NACK,
    T_COMMIT,
    T_LINK,
    T_LINK_WAIT,
    T_POST,
    T_POST_WAIT,
    T_TXACK,
    T_TXACK_WAIT,
    T_PURGE_PEEK,
    T_PURGE_PEEK_WAIT,
    T_PURGE_READ,
    T_PURGE_WAIT,
    T_PURGE_DROP,
    T_PURGE_DROP_WAIT,
    T_PURGE_MARK,
    T_PURGE_MARK_WAIT,
    T_RELEASE,
    T_DONE,
    T_ABORT,
    T_ABORT_READ,
    T_ABORT_WAIT,
    T_ABORT_LAST
  } state_t;

  state_t state;

  // CLOCK GATE
  logic       gclk;
  logic       clock_en;

  assign clock_en = (state != T_HEADER) | fifo_valid | fifo_flush | !rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // PDU FRAMING
  logic [7:0]   bearer;
  logic [15:0]  pdu_bytes;
  logic [13:0]  words_total;
  logic [13:0]  words_read;
  logic [15:0]  bytes_read;
  logic [63:0]  word_q;
  logic         word_valid;
  logic [2:0]   byte_pos;
  logic         cut_short;     // the FIFO was flushed under this PDU
  logic         posted;        // the POST is applied, so a flush no longer drops the PDU

  // BEARER VIEW
  row_t         row;
  logic         sn18;
  logic [17:0]  sn_mask;
  logic [17:0]  sent_limit;    // distance of the highest sent SN plus one
  logic [17:0]  next_dist;     // distance of TX_NEXT

  assign sn_mask = sn18 ? 18'h3ffff : 18'h00fff;

  // FIELDS
  logic [17:0]  ack_sn;
  logic [17:0]  nack_sn;
  logic         e1;
  logic         e2;
  logic         e3;
  logic [15:0]  so_start;
  logic [15:0]  so_end;
  logic [7:0]   nack_range;
  logic         first_valid;
  logic [17:0]  first_sn;

  // POSTING
  logic [17:0]  post_sn;
  logic [8:0]   post_left;
  logic [17:0]  post_dist_q;    // distance of post_sn, set with it
  logic         post_first;     // first SN of the NACK range: SOstart applies
  logic         post_full;      // every byte of the SDU has been sent
  logic [8:0]   cursor;
  logic         cursor_valid;
  logic [63:0]  cursor_desc;
  logic [15:0]  clip_end;
  logic [7:0]   new_idx;
  logic         spare_valid;    // an entry taken from the free list ahead of its NACK
  logic [7:0]   spare_idx;

  // CHAIN OF NEW ENTRIES, LINKED TO THE BEARER'S QUEUE AT THE END
  logic         chain_valid;
  logic [7:0]   chain_head;
  logic         chain_so;       // the first entry starts past SO 0
  logic         pend_valid;
  logic [7:0]   pend_idx;
  logic [63:0]  pend_entry;
  logic         parked_valid;
  logic [7:0]   parked_idx;
  logic [7:0]   abort_cursor;
  logic [1:0]   rx_outstanding; // list operations still to answer
  logic         drop_valid;     // NACK flag of a given-back entry
  logic [8:0]   drop_idx;

  // STALE ENTRIES AT THE QUEUE HEAD
  logic [7:0]   purge_head;
  logic [7:0]   purge_next;
  logic [17:0]  purge_age;
  logic         purge_stale;

  // ACKNOWLEDGEMENT
  logic [17:0]  new_ack;
  logic         release_due;   // the queue held pieces when TX_NEXT_ACK moved

  // BYTE READER
  logic [7:0]   byte_data;
  logic         byte_ready;
  logic         bytes_gone;
  logic         byte_state;
  logic         byte_take;
  logic         draining;
  logic         pdu_read;         // every word of the PDU is read
  logic         posting;
  logic         prefetch;
  logic         ack_take;

  assign byte_data  = word_q[8 * byte_pos +: 8];
  assign byte_ready = word_valid && bytes_read < pdu_bytes && !cut_short;
  assign bytes_gone = cut_short || (!word_valid && (bytes_read >= pdu_bytes || words_read == words_total));
  assign byte_state = (state >= T_ACK0) && (state <= T_RANGE);
  assign byte_take  = byte_state && byte_ready;
  assign posting    = (state >= T_POST_START) && (state <= T_NEXT_NACK);
  assign prefetch   = (state == T_LOCK) || (state == T_PEEK) || (state == T_PEEK_WAIT);
  assign draining   = !byte_state && state != T_HEADER && !prefetch && !posting;
  assign pdu_read   = (words_read == words_total);

  // The three bytes of D/C, CPT, ACK_SN and E1 are taken together when the first word holds them.
  assign ack_take   = (state == T_ACK0) && word_valid && pdu_bytes >= 16'd3 && !cut_short;

  // The first word is read while the row is fetched.
  always_comb begin
    fifo_ready = 1'b0;
    if (state == T_HEADER) begin
      fifo_ready = 1'b1;
    end else if (!word_valid && words_read != words_total && (byte_state || draining || prefetch)) begin
      fifo_ready = 1'b1;
    end
  end

  // WINDOW ARITHMETIC
  function automatic logic [17:0] distance(input logic [17:0] sn, input logic [17:0] base, input logic [17:0] mask);
    return (sn - base) & mask;
  endfunction

  logic [17:0] ack_dist;
  logic [17:0] first_dist;
  logic [17:0] post_dist;
  logic [17:0] cursor_dist;
  logic [15:0] piece_last;
  logic [15:0] piece_first;
  logic        piece_sdu_last;
  logic [15:0] sent_end;
  logic [15:0] want_end;

  assign ack_dist       = distance(ack_sn, row.tx_next_ack, sn_mask);
  assign first_dist     = distance(first_sn, row.tx_next_ack, sn_mask);
  assign post_dist      = post_dist_q;
  assign cursor_dist    = distance(cursor_desc[17:0], row.tx_next_ack, sn_mask);
  assign piece_first    = {cursor_desc[42:32], 5'd0};
  assign piece_last     = {cursor_desc[42:32], cursor_desc[31:27]};
  assign piece_sdu_last = (piece_last + 16'd1 == cursor_desc[58:43]);
  assign sent_end       = post_full ? cursor_desc[58:43] : row.new_so;
  assign want_end       = (!e2 || post_left != 9'd1 || so_end == 16'hffff) ? cursor_desc[58:43] - 16'd1 : so_end;
  assign purge_age      = distance(new_ack, rx_resp_data[17:0], sn_mask);
  assign purge_stale    = (purge_age != 18'd0) && !(sn18 ? purge_age[17] : purge_age[11]);

  logic [15:0] start_so;
  logic [17:0] ack_pick;
  logic        ack_cap;          // ACK_SN lies past a partly sent TX_NEXT
  logic        ack_past;
  logic        ack_stale;
  logic        first_cap;
  logic [17:0] ack_capped;

  // New TX_NEXT_ACK: the lowest NACK in the window, else ACK_SN, but never past a partly sent TX_NEXT
  assign ack_pick   = first_valid ? first_sn : ack_sn;
  assign ack_capped = (row.partial && (first_valid ? first_cap : ack_cap)) ? row.tx_next : ack_pick;

  assign ack_past  = ack_dist > next_dist;
  assign ack_stale = ack_dist > sent_limit;

  assign start_so = (e2 && post_first) ? so_start : 16'd0;

  // PURGE WINDOW
  // An acknowledgement can leave stale entries at the queue head until the purge has dropped
  // them, and a live head that starts past SO 0 without its SO flag until the mark. A grant
  // that met such a head first could not keep its 12-cycle bound. So for a bearer with entries
  // no grant is taken from the acknowledgement to the end of the purge, and the state unit
  // refuses the acknowledgement while a grant taken before it has no plan yet.
  logic ack_moves;

  assign ack_moves    = new_ack != row.tx_next_ack;
  assign status_purge = row.r_valid && ((state == T_TXACK && (posted || pdu_read)) || state == T_TXACK_WAIT
                                        || (state >= T_PURGE_PEEK && state <= T_PURGE_MARK_WAIT));

  // BEARER STATE PORT
  row_t op_row;

  always_comb begin
    op_row = '0;
    op_valid  = 1'b0;
    op_code   = OP_PEEK;
    op_bearer = bearer;
    op_flags  = 4'd0;
    case (state)
      T_PEEK: begin
        op_valid = !cut_short;
      end
      T_POST: begin
        op_valid      = !cut_short;
        op_code       = OP_POST;
        op_row.r_head = chain_head;
        op_row.r_tail = pend_idx;
        op_row.r_so   = chain_so;
      end
      T_TXACK: begin
        op_valid           = !(cut_short && !posted) && (posted || pdu_read);
        op_code            = OP_TXACK;
        op_flags           = {3'd0, row.r_valid};
        op_row.tx_next_ack = new_ack;
      end
      T_PURGE_PEEK: begin
        op_valid = 1'b1;
      end
      T_PURGE_DROP: begin
        op_valid      = 1'b1;
        op_code       = OP_DROP;
        op_row.r_head = purge_head;
        op_row.r_tail = purge_next;
      end
      T_PURGE_MARK: begin
        op_valid      = 1'b1;
        op_code       = OP_DROP;
        op_flags      = 4'd1;
        op_row.r_head = purge_head;
        op_row.r_so   = 1'b1;
      end
      default: begin
      end
    endcase
    op_arg = op_row;
  end

  // POOL PORT
  assign pool_req = (state == T_WALK_READ);
  assign pool_idx = cursor;

  // The flag is tested and set in the same cycle, so that a scheduler move into the piece
  // comes either before the test or after the set. It is set only with an entry in hand,
  // so that a full list never makes the parser give a flag back.
  logic clip_range;
  logic clip_post;

  assign clip_range     = (sent_end != 16'd0) && (start_so <= clip_end);
  assign clip_post      = (state == T_CLIP) && !nack_query_busy && clip_range && spare_valid && !nack_query;
  assign nack_query_idx = cursor;
  assign nack_set_valid = clip_post;
  assign nack_set_idx   = cursor;

  // RETRANSMISSION LIST PORT
  always_comb begin
    rx_op_valid      = 1'b0;
    rx_op_code       = RX_WRITE;
    rx_op_idx        = pend_idx;
    rx_op_data       = {pend_entry[63:56], new_idx, pend_entry[47:0]};
    rx_free_valid    = 1'b0;
    rx_free_idx      = parked_idx;
    case (state)
      T_WRITE_PREV: begin
        rx_op_valid = pend_valid;
      end
      T_COMMIT: begin
        rx_op_valid = pend_valid && !cut_short && pdu_read;
        rx_op_data  = pend_entry;
      end
      T_LINK: begin
        rx_op_valid = chain_valid && row.r_valid && !cut_short;
        rx_op_code  = RX_LINK;
        rx_op_idx   = row.r_tail;
        rx_op_data  = {8'd0, chain_head, 48'd0};
      end
      T_DONE: begin
        rx_free_valid = parked_valid;
      end
      T_PURGE_READ: begin
        rx_op_valid = 1'b1;
        rx_op_code  = RX_READ;
        rx_op_idx   = purge_head;
      end
      T_PURGE_DROP_WAIT: begin
        rx_free_valid = resp_valid && resp_ok;
        rx_free_idx   = purge_head;
      end
      T_ABORT_READ: begin
        rx_op_valid = 1'b1;
        rx_op_code  = RX_READ;
        rx_op_idx   = abort_cursor;
      end
      T_ABORT_WAIT: begin
        rx_free_valid = rx_resp_valid;
        rx_free_idx   = abort_cursor;
      end
      T_ABORT_LAST: begin
        rx_free_valid = pend_valid || parked_valid;
        rx_free_idx   = pend_valid ? pend_idx : parked_idx;
      end
      default: begin
      end
    endcase
  end

  // Flags of an aborted PDU's entries go back from a register. The scheduler keeps one that a
  // grant has meanwhile left to the entry given back.
  assign nack_clear_valid = drop_valid;
  assign nack_clear_idx   = drop_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= (state == T_ABORT_WAIT && rx_resp_valid) || (state == T_ABORT_LAST && pend_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (state == T_ABORT_WAIT || state == T_ABORT_LAST) begin
      drop_idx <= (state == T_ABORT_WAIT) ? rx_resp_data[26:18] : pend_entry[26:18];
    end
  end

  // SPARE ENTRY
  // An entry is taken before the flag test, from registers alone, and kept for a later NACK
  // when the range is empty or already pending. The old queue tail may be freed by a grant meanwhile. It is parked so that its
  // late link can never land on an entry of this chain.
  logic spare_take;
  logic spare_park;

  assign spare_take    = (state == T_CLIP) && !spare_valid && rx_alloc_valid;
  assign spare_park    = row.r_valid && rx_alloc_idx == row.r_tail && !parked_valid;
  assign rx_alloc_take = spare_take;

  // List operations in flight, so that a walk of the chain reads only its own answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_outstanding <= 2'd0;
    end else begin
      rx_outstanding <= rx_outstanding + 2'(rx_op_valid && rx_op_ready) - 2'(rx_resp_valid);
    end
  end

  // LOCK AND RELEASE REQUEST
  assign status_bearer = bearer;
  assign release_valid = (state == T_RELEASE);
  assign release_ack   = new_ack;
  assign release_sn18  = sn18;

  // STATE MACHINE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state                 <= T_HEADER;
      status_busy           <= 1'b0;
      word_valid            <= 1'b0;
      words_read            <= 14'd0;
      words_total           <= 14'd0;
      cut_short             <= 1'b0;
      spare_valid           <= 1'b0;
      parked_valid          <= 1'b0;
      diag_status_malformed <= 1'b0;
      diag_status_stale     <= 1'b0;
      diag_retx_full        <= 1'b0;
    end else begin
      // Byte reader
      if (fifo_ready && fifo_valid && state != T_HEADER) begin
        words_read <= words_read + 14'd1;
        word_q     <= fifo_data;
        word_valid <= byte_state || prefetch;
        byte_pos   <= 3'd0;
      end else if (ack_take) begin
        bytes_read <= 16'd3;
        byte_pos   <= 3'd3;
        if (pdu_bytes == 16'd3) begin
          word_valid <= 1'b0;
        end
      end else if (byte_take) begin
        bytes_read <= bytes_read + 16'd1;
        byte_pos   <= byte_pos + 3'd1;
        if (byte_pos == 3'd7 || bytes_read + 16'd1 >= pdu_bytes) begin
          word_valid <= 1'b0;
        end
      end

      // A flush drops the PDU until its first write to the row (the POST, or the TXACK of a PDU
      // without entries), even when every word of it has been read.
      if (fifo_flush && state != T_HEADER) begin
        cut_short  <= 1'b1;
        words_read <= words_total;
      end

      if (spare_take) begin
        if (spare_park) begin
          parked_valid <= 1'b1;
          parked_idx   <= rx_alloc_idx;
        end else begin
          spare_valid <= 1'b1;
          spare_idx   <= rx_alloc_idx;
        end
      end

      case (state)
        T_HEADER: begin
          if (fifo_valid && !fifo_flush) begin
            bearer       <= fifo_data[7:0];
            pdu_bytes    <= fifo_data[23:8];
            words_total  <= 14'((17'(fifo_data[23:8]) + 17'd7) >> 3);
            words_read   <= 14'd0;
            bytes_read   <= 16'd0;
            word_valid   <= 1'b0;
            cut_short    <= 1'b0;
            posted       <= 1'b0;
            first_valid  <= 1'b0;
            chain_valid  <= 1'b0;
            pend_valid   <= 1'b0;
            parked_valid <= 1'b0;
            cursor_valid <= 1'b0;
            state        <= T_LOCK;
          end
        end

        // A bearer with a release queued or running waits, since its pieces are still being freed.
        T_LOCK: begin
          if (cut_short) begin
            state <= T_DONE;
          end else if (!(config_lock && config_bearer == bearer) && !release_pending) begin
            status_busy <= 1'b1;
            state       <= T_PEEK;
          end
        end

        T_PEEK: begin
          if (cut_short) begin
            state <= T_DONE;
          end else if (op_ready) begin
            state <= T_PEEK_WAIT;
          end
        end

        // A read refused for a grant's hold is asked again, so the PDU is judged on the row the
        // grant leaves.
        T_PEEK_WAIT: begin
          if (resp_valid && cut_short) begin
            state <= T_DONE;
          end else if (resp_valid && !resp_ok) begin
            state <= T_PEEK;
          end else if (resp_valid) begin
            row       <= resp_row;
            sn18      <= resp_cfg[1];
            next_dist <= distance(resp_row[17:0], resp_row[35:18], resp_cfg[1] ? 18'h3ffff : 18'h00fff);
            if (!resp_cfg[0]) begin
              if (!cut_short) begin
                diag_status_malformed <= 1'b1;
              end
              state <= T_DONE;
            end else begin
              state <= T_ACK0;
            end
          end
        end

        // The window's end follows TX_NEXT; it is first needed in the next state.
        T_ACK0: begin
          sent_limit <= (next_dist + 18'(row.partial)) & sn_mask;
          if (ack_take) begin
            if (word_q[7:4] != 4'd0) begin
              diag_status_malformed <= 1'b1;
              state                 <= T_DONE;
            end else begin
              ack_sn <= sn18 ? {word_q[3:0], word_q[15:8], word_q[23:18]} : {6'd0, word_q[3:0], word_q[15:8]};
              e1     <= sn18 ? word_q[17] : word_q[23];
              state  <= T_ACK_CHECK;
            end
          end else if (byte_take) begin
            if (byte_data[7:4] != 4'd0) begin
              diag_status_malformed <= 1'b1;
              state                 <= T_DONE;
            end else begin
              ack_sn <= sn18 ? {byte_data[3:0], 14'd0} : {6'd0, byte_data[3:0], 8'd0};
              state  <= T_ACK1;
            end
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_ACK1: begin
          if (byte_take) begin
            if (sn18) begin
              ack_sn[13:6] <= byte_data;
            end else begin
              ack_sn[7:0] <= byte_data;
            end
            state <= T_ACK2;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_ACK2: begin
          if (byte_take) begin
            if (sn18) begin
              ack_sn[5:0] <= byte_data[7:2];
              e1          <= byte_data[1];
            end else begin
              e1 <= byte_data[7];
            end
            state <= T_ACK_CHECK;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        // Without NACKs the new TX_NEXT_ACK is known here.
        T_ACK_CHECK: begin
          ack_cap <= ack_past;
          new_ack <= (row.partial && ack_past) ? row.tx_next : ack_sn;
          if (cut_short) begin
            state <= T_ABORT;
          end else if (ack_stale) begin
            diag_status_stale <= 1'b1;
            state             <= T_DONE;
          end else begin
            state <= e1 ? T_NACK0 : T_TXACK;
          end
        end

        T_NACK0: begin
          if (byte_take) begin
            nack_sn <= sn18 ? {byte_data, 10'd0} : {6'd0, byte_data, 4'd0};
            state   <= T_NACK1;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_NACK1: begin
          if (byte_take) begin
            if (sn18) begin
              nack_sn[9:2] <= byte_data;
              state        <= T_NACK2;
            end else begin
              nack_sn[3:0] <= byte_data[7:4];
              e1           <= byte_data[3];
              e2           <= byte_data[2];
              e3           <= byte_data[1];
              state        <= byte_data[2] ? T_SO0 : (byte_data[1] ? T_RANGE : T_POST_START);
            end
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_NACK2: begin
          if (byte_take) begin
            nack_sn[1:0] <= byte_data[7:6];
            e1           <= byte_data[5];
            e2           <= byte_data[4];
            e3           <= byte_data[3];
            state        <= byte_data[4] ? T_SO0 : (byte_data[3] ? T_RANGE : T_POST_START);
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_SO0: begin
          if (byte_take) begin
            so_start[15:8] <= byte_data;
            state          <= T_SO1;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_SO1: begin
          if (byte_take) begin
            so_start[7:0] <= byte_data;
            state         <= T_SO2;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_SO2: begin
          if (byte_take) begin
            so_end[15:8] <= byte_data;
            state        <= T_SO3;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_SO3: begin
          if (byte_take) begin
            so_end[7:0] <= byte_data;
            state       <= e3 ? T_RANGE : T_POST_START;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_RANGE: begin
          if (byte_take) begin
            nack_range <= byte_data;
            state      <= T_POST_START;
          end else if (bytes_gone) begin
            state <= T_ABORT;
          end
        end

        T_POST_START: begin
          post_sn     <= nack_sn;
          post_dist_q <= distance(nack_sn, row.tx_next_ack, sn_mask);
          post_first  <= 1'b1;
          post_left  <= e3 ? {1'b0, nack_range} : 9'd1;
          state     <= (e3 && nack_range == 8'd0) ? T_NEXT_NACK : T_WINDOW;
        end

        T_WINDOW: begin
          post_full <= post_dist < next_dist;
          if (post_dist < sent_limit) begin
            state <= T_WALK_START;
          end else begin
            state <= T_POST_NEXT;
          end
        end

        // NACKs may come in any order, so the lowest one in the window is kept.
        T_WALK_START: begin
          if (!first_valid || post_dist < first_dist) begin
            first_valid <= 1'b1;
            first_sn    <= post_sn;
            first_cap   <= post_dist > next_dist;
          end
          if (!row.q_valid) begin
            state <= T_POST_NEXT;
          end else if (cursor_valid && cursor_dist <= post_dist && piece_first <= start_so) begin
            state <= T_WALK_EVAL;
          end else begin
            cursor <= row.head;
            state  <= T_WALK_READ;
          end
        end

        T_WALK_READ: begin
          if (pool_gnt) begin
            state <= T_WALK_WAIT;
          end
        end

        T_WALK_WAIT: begin
          if (pool_rd_valid) begin
            cursor_desc  <= pool_rd_data;
            cursor_valid <= 1'b1;
            state        <= T_WALK_EVAL;
          end
        end

        T_WALK_EVAL: begin
          if (cursor_dist < post_dist || (cursor_dist == post_dist && start_so > piece_last)) begin
            if (cursor == row.tail || (cursor_dist == post_dist && piece_sdu_last)) begin
              state <= T_POST_NEXT;
            end else begin
              cursor <= cursor_desc[26:18];
              state  <= T_WALK_READ;
            end
          end else if (cursor_dist > post_dist) begin
            state <= T_POST_NEXT;
          end else begin
            clip_end <= (want_end < sent_end - 16'd1) ? want_end : sent_end - 16'd1;
            state    <= T_CLIP;
          end
        end

        // Without an entry in hand the NACK waits for one, unless the list is full
        T_CLIP: begin
          if (!nack_query_busy) begin
            if (!clip_range || nack_query) begin
              state <= T_POST_NEXT;
            end else if (spare_valid) begin
              new_idx     <= spare_idx;
              spare_valid <= 1'b0;
              state       <= T_WRITE_PREV;
            end else if (rx_list_full) begin
              diag_retx_full <= 1'b1;
              state          <= T_POST_NEXT;
            end
          end
        end

        T_WRITE_PREV: begin
          if (!pend_valid || rx_op_ready) begin
            state <= T_SET;
          end
        end

        T_SET: begin
          pend_valid        <= 1'b1;
          pend_idx          <= new_idx;
          pend_entry        <= '0;
          pend_entry[17:0]  <= post_sn;
          pend_entry[26:18] <= cursor;
          pend_entry[31:27] <= start_so[4:0];
          pend_entry[47:32] <= clip_end;
          pend_entry[56]    <= (start_so != 16'd0);
          if (!chain_valid) begin
            chain_valid <= 1'b1;
            chain_head  <= new_idx;
            chain_so    <= (start_so != 16'd0);
          end
          state <= T_POST_NEXT;
        end

        T_POST_NEXT: begin
          post_sn     <= (post_sn + 18'd1) & sn_mask;
          post_dist_q <= (post_dist_q + 18'd1) & sn_mask;
          post_first  <= 1'b0;
          post_left  <= post_left - 9'd1;
          state     <= (post_left > 9'd1) ? T_WINDOW : T_NEXT_NACK;
        end

        // Without new entries the commit goes straight to TX_NEXT_ACK.
        T_NEXT_NACK: begin
          new_ack <= ack_capped;
          if (cut_short) begin
            state <= T_ABORT;
          end else if (e1) begin
            state <= T_NACK0;
          end else begin
            state <= chain_valid ? T_COMMIT : T_TXACK;
          end
        end

        // The PDU takes effect only once its last word is read, bytes after its last field
        // included, so an uplink reset until then drops it whole. The word that held the last
        // field is let go, so that the rest can be read.
        T_COMMIT: begin
          word_valid <= 1'b0;
          if (cut_short) begin
            state <= T_ABORT;
          end else if (pdu_read && (!pend_valid || rx_op_ready)) begin
            state <= T_LINK;
          end
        end

        T_LINK: begin
          if (cut_short) begin
            state <= T_ABORT;
          end else if (!chain_valid) begin
            state <= T_TXACK;
          end else if (!row.r_valid) begin
            state <= T_POST;
          end else if (rx_op_ready) begin
            state <= T_LINK_WAIT;
          end
        end

        T_LINK_WAIT: begin
          if (rx_resp_valid) begin
            state <= T_POST;
          end
        end

        T_POST: begin
          if (cut_short) begin
            state <= T_ABORT;
          end else if (op_ready) begin
            state <= T_POST_WAIT;
          end
        end

        T_POST_WAIT: begin
          if (resp_valid) begin
            posted <= resp_ok;
            state  <= resp_ok ? T_TXACK : T_POST;
          end
        end

        T_TXACK: begin
          word_valid <= 1'b0;
          if (cut_short && !posted) begin
            state <= T_ABORT;
          end else if (op_ready && (posted || pdu_read)) begin
            state <= T_TXACK_WAIT;
          end
        end

        // The response carries the row as the operation found it, so the retransmission head
        // needs no second read.
        T_TXACK_WAIT: begin
          if (resp_valid) begin
            release_due <= resp_row[37];
            purge_head  <= resp_row[90:83];
            if (!resp_ok) begin
              state <= T_TXACK;
            end else if (resp_row[82]) begin
              state <= T_PURGE_READ;
            end else begin
              state <= resp_row[37] ? T_RELEASE : T_DONE;
            end
          end
        end

        // Entries at the head that the new TX_NEXT_ACK made stale are removed now, so
        // that a grant does not spend its first cycles dropping them.
        T_PURGE_PEEK: begin
          if (op_ready) begin
            state <= T_PURGE_PEEK_WAIT;
          end
        end

        T_PURGE_PEEK_WAIT: begin
          if (resp_valid && !resp_ok) begin
            state <= T_PURGE_PEEK;
          end else if (resp_valid) begin
            purge_head <= resp_row[90:83];
            if (resp_row[82]) begin
              state <= T_PURGE_READ;
            end else begin
              state <= release_due ? T_RELEASE : T_DONE;
            end
          end
        end

        T_PURGE_READ: begin
          if (rx_op_ready) begin
            state <= T_PURGE_WAIT;
          end
        end

        // A live head that starts past SO 0 gets its SO flag set in the row again, since a
        // drop before it may have cleared the flag. Without a move of TX_NEXT_ACK nothing was
        // dropped.
        T_PURGE_WAIT: begin
          if (rx_resp_valid) begin
            purge_next <= rx_resp_data[55:48];
            if (purge_stale) begin
              state <= T_PURGE_DROP;
            end else if (rx_resp_data[56] && ack_moves) begin
              state <= T_PURGE_MARK;
            end else begin
              state <= release_due ? T_RELEASE : T_DONE;
            end
          end
        end

        T_PURGE_DROP: begin
          if (op_ready) begin
            state <= T_PURGE_DROP_WAIT;
          end
        end

        // After a drop the next entry is the new head, unless the drop emptied the queue. A
        // refused drop (a grant holds the bearer or moved the head) reads the row again.
        T_PURGE_DROP_WAIT: begin
          if (resp_valid) begin
            if (!resp_ok) begin
              state <= T_PURGE_PEEK;
            end else if (resp_row[98:91] == purge_head) begin
              state <= release_due ? T_RELEASE : T_DONE;
            end else begin
              purge_head <= purge_next;
              state      <= T_PURGE_READ;
            end
          end
        end

        T_PURGE_MARK: begin
          if (op_ready) begin
            state <= T_PURGE_MARK_WAIT;
          end
        end

        // A head that a grant moved meanwhile has had its flag written by the grant.
        T_PURGE_MARK_WAIT: begin
          if (resp_valid) begin
            state <= release_due ? T_RELEASE : T_DONE;
          end
        end

        T_RELEASE: begin
          if (release_ready) begin
            state <= T_DONE;
          end
        end

        T_DONE: begin
          // Bytes after the last field are dropped with the rest of the PDU.
          parked_valid <= 1'b0;
          word_valid   <= 1'b0;
          if (words_read == words_total && !word_valid) begin
            status_busy <= 1'b0;
            state       <= T_HEADER;
          end
        end

        T_ABORT: begin
          // Entries of this PDU go back, and their NACK flags with them.
          if (!cut_short) begin
            diag_status_malformed <= 1'b1;
          end
          abort_cursor <= chain_head;
          if (rx_outstanding == 2'd0) begin
            state <= (chain_valid && chain_head != pend_idx) ? T_ABORT_READ : T_ABORT_LAST;
          end
        end

        T_ABORT_READ: begin
          if (rx_op_ready) begin
            state <= T_ABORT_WAIT;
          end
        end

        T_ABORT_WAIT: begin
          if (rx_resp_valid) begin
            abort_cursor <= rx_resp_data[55:48];
            state        <= (rx_resp_data[55:48] == pend_idx) ? T_ABORT_LAST : T_ABORT_READ;
          end
        end

        T_ABORT_LAST: begin
          if (pend_valid) begin
            pend_valid <= 1'b0;
          end else begin
            parked_valid <= 1'b0;
            state        <= T_DONE;
          end
        end

        default: begin
          state <= T_HEADER;
        end
      endcase
    end
  end

  // CHECKS
  a_word_count: assert property (@(posedge clk) disable iff (!rst_n)
    state == T_LOCK |-> {words_total, 3'd0} >= 17'(pdu_bytes)
                        && {words_total, 3'd0} < 17'(pdu_bytes) + 17'd8);
  a_first_lowest: assert property (@(posedge clk) disable iff (!rst_n)
    state == T_WALK_EVAL |-> first_valid && first_dist <= post_dist);
  a_flags_sticky: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(diag_status_malformed) || $fell(diag_status_stale) || $fell(diag_retx_full) |-> $past(!rst_n));

endmodule
