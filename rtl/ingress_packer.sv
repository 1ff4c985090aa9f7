// Checks ingress packets, stores their payload in 32-byte pieces and links the pieces to the bearer's queue.
module ingress_packer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sweep_done,
  input  logic                 mbist_lock,

  // Ingress stream
  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic [127:0]         in_tdata,
  input  logic                 in_tlast,

  // Payload store
  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [9:0]           wr_beat,
  output logic [127:0]         wr_data,
  input  logic                 wr_done,
  input  logic [9:0]           wr_done_beat,

  // Bearer state operations
  output logic                 op_valid,
  input  logic                 op_ready,
  output logic [2:0]           op_code,
  output logic [7:0]           op_bearer,
  output logic [127:0]         op_arg,
  output logic [17:0]          op_aux,
  output logic [31:0]          op_cfg,
  input  logic                 resp_valid,
  input  logic                 resp_ok,
  input  logic [127:0]         resp_row,
  input  logic [31:0]          resp_cfg,

  // Descriptor pool
  output logic                 pool_req,
  output logic                 pool_we,
  output logic [8:0]           pool_idx,
  output logic [63:0]          pool_wdata,
  input  logic                 pool_gnt,
  input  logic                 pool_rd_valid,
  input  logic [63:0]          pool_rd_data,
  input  logic                 alloc_valid,
  input  logic [8:0]           alloc_idx,
  output logic                 alloc_take,
  input  logic [9:0]           free_count,
  output logic                 free_valid,
  output logic [8:0]           free_idx,

  // Retransmission entries of a re-established bearer
  output logic                 rx_op_valid,
  input  logic                 rx_op_ready,
  output logic [7:0]           rx_op_idx,
  input  logic                 rx_resp_valid,
  input  logic [63:0]          rx_resp_data,
  output logic                 rx_free_valid,
  output logic [7:0]           rx_free_idx,

  // Bearer locks shared with the status parser
  output logic                 config_lock,       // re-establishment of config_bearer
  output logic                 link_lock,         // queue append on link_bearer
  output logic [7:0]           config_bearer,
  output logic [7:0]           link_bearer,
  input  logic                 status_busy,       // the parser works on status_bearer
  input  logic                 release_busy,      // the parser releases pieces of status_bearer
  input  logic [7:0]           status_bearer,

  output logic                 diag_ingress_reject
);

  // OPERATION CODES
  localparam logic [2:0] OP_PEEK   = 3'd0;
  localparam logic [2:0] OP_APPEND = 3'd1;
  localparam logic [2:0] OP_CONFIG = 3'd6;

  localparam logic [1:0] KIND_SDU    = 2'd0;
  localparam logic [1:0] KIND_REFILL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam int CACHE = 16;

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

  // The front takes packets and stores their pieces; the linker joins each stored packet to
  // its bearer's queue while the front goes on with the next packet.
  typedef enum logic [4:0] {
    K_HEADER,
    K_PEEK,
    K_PEEK_WAIT,
    K_TAIL,
    K_TAIL_WAIT,
    K_CHECK,
    K_DATA,
    K_HANDOFF,
    K_DISCARD,
    K_DRAIN,
    K_FREE_READ,
    K_FREE_WAIT,
    K_LINKER_WAIT,
    K_LOCK,
    K_CONFIG,
    K_CONFIG_WAIT,
    K_RETX_READ,
    K_RETX_WAIT,
    K_UNLOCK,
    K_LOAD
  } state_t;

  typedef enum logic [3:0] {
    L_IDLE,
    L_LANDED,
    L_LOCK,
    L_PEEK,
    L_PEEK_WAIT,
    L_READ,
    L_READ_WAIT,
    L_WRITE,
    L_APPEND,
    L_APPEND_WAIT,
    L_UNLOCK
  } link_state_t;

  state_t      state;
  link_state_t link_state;

  // INPUT REGISTERS
  // The pins go straight into registers. A buffer of four beats behind them lets in_tready
  // come from a register and still take a beat every cycle within a packet. At a packet's
  // end in_tready falls, the next header is read from the input registers while it waits
  // on the pins, and in_tready rises to take it only when the blocks of an SDU header are
  // reserved. The end of a packet is foreseen from its count, and where count and in_tlast
  // disagree the beats are taken one at a time until in_tlast is seen.
  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    P_HEAD,       // next beat on the pins is a header, in_tready low
    P_TAKE,       // in_tready high for the header
    P_BODY,       // payload beats of known number
    P_WATCH,      // payload of unknown length
    P_BLIND       // a header may have been taken after an early in_tlast
  } pin_state_t;

  logic                    pin_valid;
  logic                    pin_ready;
  logic [127:0]            pin_data;
  logic                    pin_last;
  logic [DEPTH-1:0][127:0] buf_data;
  logic [DEPTH-1:0]        buf_last;
  logic [1:0]              buf_wr;
  logic [1:0]              buf_rd;
  logic [2:0]              buf_count;
  logic [2:0]              buf_next;
  logic                    buf_push;
  logic                    buf_pop;
  logic                    hd_valid;
  logic                    hd_ready;
  logic [127:0]            hd_data;
  logic                    hd_last;
  logic                    ports_open;
  pin_state_t              pin_state;
  logic [9:0]              pin_left;       // payload beats not yet seen taken
  logic [9:0]              pin_known;
  logic                    pin_take;       // a beat was taken at the last edge
  logic                    pin_room;
  logic [1:0]              hdr_kind;
  logic [15:0]             hdr_length;
  logic [9:0]              hdr_beats;
  logic                    hdr_body;       // payload beats of known number follow
  logic                    hdr_reserve;
  logic [9:0]              hdr_need;
  logic                    hdr_fits;
  logic                    pin_reserve;
  logic [9:0]              pin_need;
  logic [10:0]             unreserved;
  logic [9:0]              reserved;       // blocks promised to SDUs and not yet allocated
  logic [9:0]              add_q;
  logic [9:0]              sub_q;

  assign unreserved = {1'b0, free_count} - {1'b0, reserved};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= in_tvalid;
      pin_ready <= in_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_tdata;
    pin_last <= in_tlast;
  end

  assign buf_push = pin_valid & pin_ready;
  assign hd_valid = (buf_count != 3'd0);
  assign hd_data  = buf_data[buf_rd];
  assign hd_last  = buf_last[buf_rd];
  assign buf_pop  = hd_valid & hd_ready;
  assign buf_next = buf_count + 3'(buf_push) - 3'(buf_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr    <= 2'd0;
      buf_rd    <= 2'd0;
      buf_count <= 3'd0;
    end else begin
      if (buf_push) begin
        buf_wr <= buf_wr + 2'd1;
      end
      if (buf_pop) begin
        buf_rd <= buf_rd + 2'd1;
      end
      buf_count <= buf_next;
    end
  end

  // Header on the input registers
  assign hdr_kind    = pin_data[1:0];
  assign hdr_length  = pin_data[47:32];
  assign hdr_beats   = 10'((pin_data[31:16] + 16'd15) >> 4);
  assign hdr_body    = !pin_last && (hdr_kind == KIND_SDU || hdr_kind == KIND_REFILL) && (pin_data[31:16] != 16'd0);
  assign hdr_reserve = (hdr_kind == KIND_SDU) && (hdr_length != 16'd0) && (hdr_length <= 16'd9000);
  assign hdr_need    = 10'((hdr_length + 16'd31) >> 5);
  assign hdr_fits    = !unreserved[10] && (unreserved[9:0] >= hdr_need);

  assign pin_take  = pin_valid & pin_ready;
  assign pin_known = pin_left - 10'(pin_take);
  // Room for the beat that may be taken at this edge and for one more
  assign pin_room  = ports_open && (buf_next + 3'(in_tready) <= 3'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_state   <= P_HEAD;
      pin_left    <= 10'd0;
      in_tready   <= 1'b0;
      pin_reserve <= 1'b0;
    end else begin
      pin_reserve <= 1'b0;
      case (pin_state)
        P_HEAD: begin
          in_tready <= 1'b0;
          if (pin_valid && !pin_ready && pin_room && (!hdr_reserve || hdr_fits)) begin
            in_tready   <= 1'b1;
            pin_reserve <= hdr_reserve;
            pin_state   <= P_TAKE;
          end
        end

        // The header is taken at this edge, as the stream must hold it until then; its take
        // is seen in the input registers at the next edge and counted with the payload.
        P_TAKE: begin
          pin_left <= hdr_beats + 10'd1;
          if (pin_last) begin
            in_tready <= 1'b0;
            pin_state <= P_HEAD;
          end else begin
            in_tready <= pin_room;
            pin_state <= hdr_body ? P_BODY : P_WATCH;
          end
        end

        P_BODY: begin
          pin_left <= pin_known;
          if (pin_take && pin_last && pin_known != 10'd0) begin
            in_tready <= 1'b0;
            pin_state <= in_tready ? P_BLIND : P_HEAD;
          end else if (pin_known == 10'd0) begin
            in_tready <= 1'b0;
            pin_state <= pin_last ? P_HEAD : P_WATCH;
          end else begin
            in_tready <= pin_room && (pin_known - 10'(in_tready) != 10'd0);
          end
        end

        P_WATCH: begin
          if (pin_take && pin_last) begin
            in_tready <= 1'b0;
            pin_state <= P_HEAD;
          end else begin
            in_tready <= !in_tready && pin_room;
          end
        end

        // A header taken without a look is reserved at once, fit or not.
        P_BLIND: begin
          in_tready <= 1'b0;
          pin_left  <= hdr_beats;
          if (!pin_take) begin
            pin_state <= P_HEAD;
          end else begin
            pin_reserve <= hdr_reserve;
            if (pin_last) begin
              pin_state <= P_HEAD;
            end else begin
              pin_state <= hdr_body ? P_BODY : P_WATCH;
            end
          end
        end

        default: begin
          in_tready <= 1'b0;
          pin_state <= P_HEAD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    pin_need <= hdr_need;
  end

  always_ff @(posedge clk) begin
    if (buf_push) begin
      buf_data[buf_wr] <= pin_data;
      buf_last[buf_wr] <= pin_last;
    end
  end

  // HEADER
  logic [1:0]   kind;
  logic [7:0]   bearer;
  logic [15:0]  count;
  logic [15:0]  length;
  logic [31:0]  config_word;
  logic         header_last;

  // BEARER VIEW
  logic         enable;
  logic         sn18;
  logic         q_valid;
  logic         open;
  logic [17:0]  tx_next;
  logic [8:0]   tail;
  logic [17:0]  tail_sn;
  logic [15:0]  tail_end;
  logic [15:0]  tail_total;
  row_t         old_row;

  // RECENT BEARERS
  // The last packet of a recently seen bearer gives its SN, open SDU and configuration, so
  // that a packet for it needs no state or descriptor read. A CONFIG drops the bearer's entry.
  logic [CACHE-1:0]        cache_valid;
  logic [CACHE-1:0][7:0]   cache_bearer;
  logic [CACHE-1:0][17:0]  cache_sn;
  logic [CACHE-1:0]        cache_open;
  logic [CACHE-1:0][15:0]  cache_total;
  logic [CACHE-1:0][15:0]  cache_end;
  logic [CACHE-1:0]        cache_sn18;
  logic [3:0]              cache_victim;
  logic                    hit;
  logic [3:0]              hit_way;
  logic                    hit_q;
  logic [3:0]              hit_way_q;

  always_comb begin
    hit     = 1'b0;
    hit_way = 4'd0;
    for (int w = 0; w < CACHE; w++) begin
      if (cache_valid[w] && cache_bearer[w] == hd_data[15:8]) begin
        hit     = 1'b1;
        hit_way = 4'(w);
      end
    end
  end

  // PACKET
  logic [17:0]  sn;
  logic [15:0]  total;
  logic [15:0]  first_so;
  logic         open_after;
  logic [9:0]   beats_left;
  logic         half;
  logic [15:0]  bytes_left;
  logic [10:0]  so_hi;
  logic         have_block;
  logic [8:0]   block;
  logic [8:0]   first_block;
  logic [8:0]   last_block;
  logic [9:0]   pieces_written;
  logic [9:0]   pieces_taken;   // blocks allocated to this packet
  logic [9:0]   pkt_need;       // blocks reserved by this SDU packet
  logic [15:0]  pkt_end;        // SO after the packet's last byte
  logic         bad_count;
  logic         packet_tag;

  // Bank writes land in order, so a count of landed writes tells when a packet is stored.
  logic [9:0]   writes_issued;
  logic [9:0]   writes_landed;

  // Descriptor write buffer
  // Descriptor write queue, head in slot 0
  logic [1:0]        descq_valid;
  logic [1:0]        descq_tag;
  logic [1:0][8:0]   descq_idx;
  logic [1:0][63:0]  descq_word;
  logic              desc_pending;
  logic              desc_any;
  logic [8:0]        desc_idx;
  logic [63:0]       desc_word;

  assign desc_pending = descq_valid[0];
  assign desc_any     = |descq_valid;
  assign desc_idx     = descq_idx[0];
  assign desc_word    = descq_word[0];

  // Freeing walk
  logic [8:0]   free_cursor;
  logic [9:0]   free_left;
  logic [8:0]   free_last;
  logic [7:0]   retx_cursor;
  logic [7:0]   retx_last;

  // LINKER
  logic         link_valid;
  logic         link_tag;
  logic [9:0]   link_mark;
  logic [8:0]   link_first;
  logic [8:0]   link_last;
  logic [15:0]  link_first_so;
  logic         link_open;
  logic [8:0]   link_tail;
  logic [63:0]  link_tail_desc;
  logic [15:0]  link_tail_end;
  logic [9:0]   link_pending;
  logic         link_landed;

  logic         link_free;

  assign link_free    = !link_valid || (link_state == L_UNLOCK);

  // HAND-OFF
  // A stored packet goes to the linker with its last beat, or from K_HANDOFF while the
  // linker is still busy with the one before.
  logic       last_beat;
  logic       hand_now;
  logic       hand_go;
  logic [8:0] hand_first;
  logic [8:0] hand_last;
  logic [9:0] hand_mark;
  assign link_pending = link_mark - writes_landed;

  assign link_landed  = (link_pending == 10'd0 || link_pending[9])
                        && !(descq_valid[0] && descq_tag[0] == link_tag)
                        && !(descq_valid[1] && descq_tag[1] == link_tag);

  // CLOCK GATE
  logic gclk;
  logic clock_en;
  logic idle;

  assign idle     = (state == K_HEADER) && (link_state == L_IDLE) && !link_valid && !desc_any
                    && !hd_valid && !wr_done && !pin_reserve && (add_q == 10'd0) && (sub_q == 10'd0);
  assign clock_en = !idle || !rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // HEADER CHECKS
  logic [15:0]  missing;
  logic         sdu_ok;
  logic         refill_ok;
  logic [9:0]   need;
  logic         reserved_sdu;     // the input side reserved blocks for this header

  assign missing      = tail_total - tail_end;
  assign need         = 10'((length + 16'd31) >> 5);
  assign reserved_sdu = (kind == KIND_SDU) && (length != 16'd0) && (length <= 16'd9000);
  assign sdu_ok    = enable && !open && length != 16'd0 && length <= 16'd9000 && count != 16'd0
                     && count <= length && (count == length || count[4:0] == 5'd0);
  assign refill_ok = enable && open && q_valid && count != 16'd0 && count <= missing
                     && (count == missing || count[4:0] == 5'd0);

  // INGRESS HANDSHAKE
  logic         piece_start;
  logic         piece_end;
  logic         more_pieces;
  logic         beat_ok;
  logic         beat_take;
  logic         desc_free;
  logic         desc_write;
  logic         front_pool;

  assign ports_open  = sweep_done & !mbist_lock;
  assign piece_start = !half;
  assign piece_end   = half || (bytes_left <= 16'd16);
  assign more_pieces = bytes_left > 16'd16;
  assign desc_write  = desc_pending && pool_gnt;
  // A full queue takes no piece even in the cycle of a write, so that the stream does not
  // wait on the pool grant.
  assign desc_free   = !descq_valid[1];

  always_comb begin
    beat_ok = !piece_end || desc_free;
    if (piece_start && !have_block) begin
      beat_ok = beat_ok && alloc_valid;
    end
    if (piece_end && more_pieces) begin
      beat_ok = beat_ok && alloc_valid;
    end
  end

  always_comb begin
    hd_ready = 1'b0;
    case (state)
      K_HEADER:  hd_ready = 1'b1;
      K_DATA:    hd_ready = (beat_ok && wr_ready) || bad_count;
      K_DISCARD: hd_ready = 1'b1;
      default:   hd_ready = 1'b0;
    endcase
  end

  assign beat_take  = (state == K_DATA) && hd_valid && hd_ready && !bad_count;
  assign wr_valid   = (state == K_DATA) && hd_valid && !bad_count && beat_ok;
  assign wr_beat    = {(piece_start && !have_block) ? alloc_idx : block, half};
  assign wr_data    = hd_data;
  assign alloc_take = beat_take && ((piece_start && !have_block) || (piece_end && more_pieces));

  // Piece descriptor at the end of each piece
  logic [8:0]  piece_block;
  logic [4:0]  piece_len_m1;
  logic [63:0] piece_desc;

  assign piece_block  = (piece_start && !have_block) ? alloc_idx : block;
  assign piece_len_m1 = !half ? 5'(bytes_left - 16'd1) : (bytes_left >= 16'd16) ? 5'd31 : 5'(bytes_left + 16'd15);

  always_comb begin
    piece_desc        = '0;
    piece_desc[17:0]  = sn;
    piece_desc[26:18] = more_pieces ? alloc_idx : 9'd0;
    piece_desc[31:27] = piece_len_m1;
    piece_desc[42:32] = so_hi;
    piece_desc[58:43] = total;
  end

  assign last_beat  = beat_take && (beats_left == 10'd1) && hd_last;
  assign hand_now   = last_beat && link_free;
  assign hand_go    = hand_now || ((state == K_HANDOFF) && link_free);
  assign hand_first = (state == K_DATA && pieces_written == 10'd0) ? piece_block : first_block;
  assign hand_last  = (state == K_DATA) ? piece_block : last_block;
  assign hand_mark  = writes_issued + 10'(state == K_DATA);

  // POOL PORT
  // Descriptor writes come first, as the stream waits on them, then the linker, then the
  // front's reads.
  logic pool_owner_link;
  logic link_pool_use;

  logic link_pool;

  assign link_pool     = (link_state == L_READ) || (link_state == L_WRITE);
  assign link_pool_use = !desc_pending && link_pool;
  assign front_pool    = !desc_pending && !link_pool && ((state == K_TAIL) || (state == K_FREE_READ));

  always_comb begin
    pool_req   = 1'b0;
    pool_we    = 1'b0;
    pool_idx   = desc_idx;
    pool_wdata = desc_word;
    if (desc_pending) begin
      pool_req = 1'b1;
      pool_we  = 1'b1;
    end else if (link_state == L_READ) begin
      pool_req = 1'b1;
      pool_idx = link_tail;
    end else if (link_state == L_WRITE) begin
      pool_req   = 1'b1;
      pool_we    = 1'b1;
      pool_idx   = link_tail;
      pool_wdata = {link_tail_desc[63:27], link_first, link_tail_desc[17:0]};
    end else if (state == K_TAIL) begin
      pool_req = 1'b1;
      pool_idx = tail;
    end else if (state == K_FREE_READ) begin
      pool_req = 1'b1;
      pool_idx = free_cursor;
    end
  end

  // The requester of each read travels with it for the pool's two cycles.
  logic pool_owner_issue;

  always_ff @(posedge gclk) begin
    pool_owner_issue <= link_pool_use;
    pool_owner_link  <= pool_owner_issue;
  end

  // BEARER STATE PORT
  // The linker comes first; responses go back to whichever side issued the operation.
  row_t append_row;
  logic link_op;
  logic front_op;
  logic op_owner_link;
  logic link_resp;
  logic front_resp;

  always_comb begin
    append_row        = '0;
    append_row.head   = link_first;
    append_row.tail   = link_last;
    append_row.new_so = link_first_so;
    append_row.open   = link_open;
  end

  // One operation is outstanding at a time, so each response has one owner.
  logic op_outstanding;

  assign link_op  = !op_outstanding && ((link_state == L_PEEK) || (link_state == L_APPEND));
  assign front_op = !op_outstanding && !link_op && ((state == K_PEEK) || (state == K_CONFIG));

  always_comb begin
    op_valid  = link_op || front_op;
    op_code   = OP_PEEK;
    op_bearer = link_op ? link_bearer : bearer;
    op_arg    = append_row;
    op_aux    = {2'd0, link_tail_end};
    op_cfg    = config_word;
    if (link_state == L_APPEND) begin
      op_code = OP_APPEND;
    end else if (!link_op && state == K_CONFIG) begin
      op_code = OP_CONFIG;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      op_outstanding <= 1'b0;
    end else if (op_valid && op_ready) begin
      op_outstanding <= 1'b1;
    end else if (resp_valid) begin
      op_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (op_valid && op_ready) begin
      op_owner_link <= link_op;
    end
  end

  assign link_resp  = resp_valid && op_owner_link;
  assign front_resp = resp_valid && !op_owner_link;

  // RETRANSMISSION LIST PORT
  assign rx_op_valid   = (state == K_RETX_READ);
  assign rx_op_idx     = retx_cursor;
  assign rx_free_valid = rx_resp_valid && (state == K_RETX_WAIT);
  assign rx_free_idx   = retx_cursor;

  // FREES
  always_comb begin
    free_valid = 1'b0;
    free_idx   = free_cursor;
    if (state == K_FREE_WAIT && pool_rd_valid && !pool_owner_link) begin
      free_valid = 1'b1;
    end else if (state == K_UNLOCK && bad_count && have_block) begin
      free_valid = 1'b1;
      free_idx   = block;
    end
  end

  // LOCKS
  // A re-establishment excludes every status operation on the bearer; an append excludes
  // only its releases, since it moves the tail that a release may empty.
  assign config_lock   = (state == K_LOCK) || (state == K_CONFIG) || (state == K_CONFIG_WAIT)
                         || (state == K_FREE_READ && kind == KIND_CONFIG)
                         || (state == K_FREE_WAIT && kind == KIND_CONFIG)
                         || (state == K_RETX_READ) || (state == K_RETX_WAIT);
  assign config_bearer = bearer;
  assign link_lock     = (link_state != L_IDLE) && (link_state != L_LANDED);

  // WRITE COUNTS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      writes_issued <= 10'd0;
      writes_landed <= 10'd0;
    end else begin
      writes_issued <= writes_issued + 10'(wr_valid && wr_ready);
      writes_landed <= writes_landed + 10'(wr_done);
    end
  end

  // RESERVATION
  // An SDU reserves all its blocks when its header is taken, and every allocation uses one
  // up. A rejected SDU gives back what it did not use, a rejected REFILL takes back what it
  // used, and a re-establishment gives back what the open SDU still had.
  logic       drain_go;
  logic       reest_last;
  logic       reject_return;
  logic [9:0] reserve_add;
  logic [9:0] reserve_sub;
  logic [9:0] open_unused;

  assign drain_go    = (state == K_DRAIN) && (writes_landed == writes_issued) && !desc_any
                       && (link_state == L_IDLE) && !link_valid;
  assign reest_last  = (state == K_FREE_WAIT) && (kind == KIND_CONFIG) && pool_rd_valid && !pool_owner_link
                       && (free_cursor == free_last) && old_row.open;
  assign open_unused = 10'((pool_rd_data[58:43] + 16'd31) >> 5) - 10'(pool_rd_data[42:32]) - 10'd1;

  always_comb begin
    reserve_add = pin_reserve ? pin_need : 10'd0;
    reserve_sub = 10'(alloc_take);
    if (reject_return) begin
      reserve_sub = need;
    end
    if (drain_go && kind == KIND_SDU) begin
      reserve_sub = pkt_need - pieces_taken;
    end
    if (drain_go && kind != KIND_SDU) begin
      reserve_add = reserve_add + pieces_taken;
    end
    if (reest_last) begin
      reserve_sub = open_unused;
    end
  end

  // The changes reach the count one cycle late. Header checks are further apart than
  // that, and a late allocation or return only makes the count look fuller.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      add_q    <= 10'd0;
      sub_q    <= 10'd0;
      reserved <= 10'd0;
    end else begin
      add_q    <= reserve_add;
      sub_q    <= reserve_sub;
      reserved <= reserved + add_q - sub_q;
    end
  end

  // A rejected SDU header returns its blocks in the cycle after its check.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reject_return <= 1'b0;
    end else begin
      reject_return <= (state == K_CHECK) && reserved_sdu && !(sdu_ok && !header_last);
    end
  end

  // DESCRIPTOR BUFFER
  logic       desc_push;
  logic [1:0] desc_after;       // slots still full after this cycle's write
  logic       desc_slot;

  assign desc_push  = beat_take && piece_end;
  assign desc_after = desc_write ? {1'b0, descq_valid[1]} : descq_valid;
  assign desc_slot  = desc_after[0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      descq_valid <= 2'd0;
    end else begin
      descq_valid <= desc_after;
      if (desc_push) begin
        descq_valid[desc_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (desc_write) begin
      descq_idx[0]  <= descq_idx[1];
      descq_word[0] <= descq_word[1];
      descq_tag[0]  <= descq_tag[1];
    end
    if (desc_push) begin
      descq_idx[desc_slot]  <= piece_block;
      descq_word[desc_slot] <= piece_desc;
      descq_tag[desc_slot]  <= packet_tag;
    end
  end

  // FRONT
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state               <= K_HEADER;
      diag_ingress_reject <= 1'b0;
      packet_tag          <= 1'b0;
      cache_valid         <= '0;
      cache_victim        <= 4'd0;
    end else begin
      case (state)
        K_HEADER: begin
          if (hd_valid) begin
            kind        <= hd_data[1:0];
            bearer      <= hd_data[15:8];
            count       <= hd_data[31:16];
            length      <= hd_data[47:32];
            config_word <= hd_data[95:64];
            header_last <= hd_last;
            bad_count   <= 1'b0;
            hit_q       <= hit;
            hit_way_q   <= hit_way;
            if (hd_data[1:0] == 2'd3) begin
              diag_ingress_reject <= 1'b1;
              state               <= hd_last ? K_HEADER : K_DISCARD;
            end else if (hd_data[1:0] == KIND_CONFIG) begin
              if (hd_last) begin
                state <= K_LINKER_WAIT;
              end else begin
                diag_ingress_reject <= 1'b1;
                state               <= K_DISCARD;
              end
            end else begin
              state <= K_LOAD;
            end
          end
        end

        // A recent packet of this bearer: it is enabled, and its last SDU is known.
        K_LOAD: begin
          enable     <= 1'b1;
          sn18       <= cache_sn18[hit_way_q];
          q_valid    <= 1'b1;
          open       <= cache_open[hit_way_q];
          tail_sn    <= cache_sn[hit_way_q];
          tail_end   <= cache_end[hit_way_q];
          tail_total <= cache_total[hit_way_q];
          state      <= hit_q ? K_CHECK : K_PEEK;
        end

        K_PEEK: begin
          if (op_ready && front_op) begin
            state <= K_PEEK_WAIT;
          end
        end

        K_PEEK_WAIT: begin
          if (front_resp) begin
            enable  <= resp_cfg[0];
            sn18    <= resp_cfg[1];
            q_valid <= resp_row[37];
            open    <= resp_row[81];
            tx_next <= resp_row[17:0];
            tail    <= resp_row[55:47];
            state   <= resp_row[37] ? K_TAIL : K_CHECK;
          end
        end

        K_TAIL: begin
          if (pool_gnt && front_pool) begin
            state <= K_TAIL_WAIT;
          end
        end

        K_TAIL_WAIT: begin
          if (pool_rd_valid && !pool_owner_link) begin
            tail_sn    <= pool_rd_data[17:0];
            tail_end   <= {pool_rd_data[42:32], pool_rd_data[31:27]} + 16'd1;
            tail_total <= pool_rd_data[58:43];
            state      <= K_CHECK;
          end
        end

              K_CHECK: begin
          pieces_written <= 10'd0;
          pieces_taken   <= 10'd0;
          have_block     <= 1'b0;
          half           <= 1'b0;
          bytes_left     <= count;
          beats_left     <= 10'((count + 16'd15) >> 4);
          pkt_end        <= ((kind == KIND_SDU) ? 16'd0 : tail_end) + count;
          if (kind == KIND_SDU) begin
            sn         <= q_valid ? ((tail_sn + 18'd1) & (sn18 ? 18'h3ffff : 18'h00fff)) : tx_next;
            total      <= length;
            first_so   <= 16'd0;
            so_hi      <= 11'd0;
            open_after <= count < length;
          end else begin
            sn         <= tail_sn;
            total      <= tail_total;
            first_so   <= tail_end;
            so_hi      <= tail_end[15:5];
            open_after <= count < missing;
          end
          if ((kind == KIND_SDU) ? sdu_ok : refill_ok) begin
            if (header_last) begin
              diag_ingress_reject <= 1'b1;
              state               <= K_HEADER;
            end else begin
              packet_tag <= !packet_tag;
              pkt_need   <= need;
              state      <= K_DATA;
            end
          end else begin
            diag_ingress_reject <= 1'b1;
            state               <= header_last ? K_HEADER : K_DISCARD;
          end
        end

        K_DATA: begin
          if (hd_valid && hd_ready) begin
            if (bad_count) begin
              // Late in_tlast: the pieces go back once the packet has ended
              if (hd_last) begin
                state <= K_DRAIN;
              end
            end else begin
              beats_left <= beats_left - 10'd1;
              half       <= !half;
              bytes_left <= (bytes_left > 16'd16) ? bytes_left - 16'd16 : 16'd0;
              if (alloc_take) begin
                pieces_taken <= pieces_taken + 10'd1;
              end
              if (piece_start && !have_block) begin
                have_block <= 1'b1;
                block      <= alloc_idx;
                if (pieces_written == 10'd0) begin
                  first_block <= alloc_idx;
                end
              end
              if (piece_end) begin
                pieces_written <= pieces_written + 10'd1;
                last_block     <= piece_block;
                so_hi          <= so_hi + 11'd1;
                half           <= 1'b0;
                if (more_pieces) begin
                  block <= alloc_idx;
                end else begin
                  have_block <= 1'b0;
                end
              end
              if (beats_left == 10'd1) begin
                if (hd_last) begin
                  state <= hand_now ? K_HEADER : K_HANDOFF;
                end else begin
                  bad_count <= 1'b1;
                end
              end else if (hd_last) begin
                bad_count <= 1'b1;
                state     <= K_DRAIN;
              end
            end
          end
        end

        K_HANDOFF: begin
          if (link_free) begin
            state <= K_HEADER;
          end
        end


        K_DISCARD: begin
          if (hd_valid && hd_last) begin
            state <= K_HEADER;
          end
        end

        K_DRAIN: begin
          // Every bank write of the packet has landed before its pieces are freed.
          if (drain_go) begin
            diag_ingress_reject <= 1'b1;
            free_cursor         <= first_block;
            free_left           <= pieces_written;
            free_last           <= 9'd0;
            state               <= (pieces_written != 10'd0) ? K_FREE_READ : K_UNLOCK;
          end
        end

        // A CONFIG drops the bearer's recent entry.
        K_LINKER_WAIT: begin
          if (hit_q) begin
            cache_valid[hit_way_q] <= 1'b0;
          end
          if (!link_valid && link_state == L_IDLE && !desc_any) begin
            state <= K_LOCK;
          end
        end

        K_LOCK: begin
          if (!(status_busy && status_bearer == bearer)) begin
            state <= K_CONFIG;
          end
        end

        K_CONFIG: begin
          if (op_ready && front_op) begin
            state <= K_CONFIG_WAIT;
          end
        end

        K_CONFIG_WAIT: begin
          if (front_resp) begin
            old_row <= resp_row;
            if (!resp_ok) begin
              // Re-establishment waits while a grant holds the bearer
              state <= K_CONFIG;
            end else if (resp_cfg[1:0] != config_word[1:0]) begin
              free_cursor <= resp_row[46:38];
              free_last   <= resp_row[55:47];
              free_left   <= 10'd0;
              retx_cursor <= resp_row[90:83];
              retx_last   <= resp_row[98:91];
              if (resp_row[37]) begin
                state <= K_FREE_READ;
              end else if (resp_row[82]) begin
                state <= K_RETX_READ;
              end else begin
                state <= K_UNLOCK;
              end
            end else begin
              state <= K_UNLOCK;
            end
          end
        end

        K_FREE_READ: begin
          if (pool_gnt && front_pool) begin
            state <= K_FREE_WAIT;
          end
        end

        K_FREE_WAIT: begin
          if (pool_rd_valid && !pool_owner_link) begin
            free_cursor <= pool_rd_data[26:18];
            if (kind != KIND_CONFIG) begin
              free_left <= free_left - 10'd1;
              state     <= (free_left == 10'd1) ? K_UNLOCK : K_FREE_READ;
            end else if (free_cursor == free_last) begin
              state <= old_row.r_valid ? K_RETX_READ : K_UNLOCK;
            end else begin
              state <= K_FREE_READ;
            end
          end
        end

        K_RETX_READ: begin
          if (rx_op_ready) begin
            state <= K_RETX_WAIT;
          end
        end

        K_RETX_WAIT: begin
          if (rx_resp_valid) begin
            retx_cursor <= rx_resp_data[55:48];
            state       <= (retx_cursor == retx_last) ? K_UNLOCK : K_RETX_READ;
          end
        end

        K_UNLOCK: begin
          state <= K_HEADER;
        end

        default: begin
          state <= K_HEADER;
        end
      endcase

      // The bearer's entry remembers the stored packet.
      if (hand_go) begin
        if (hit_q) begin
          cache_sn[hit_way_q]    <= sn;
          cache_open[hit_way_q]  <= open_after;
          cache_total[hit_way_q] <= total;
          cache_end[hit_way_q]   <= pkt_end;
        end else begin
          cache_valid[cache_victim]  <= 1'b1;
          cache_bearer[cache_victim] <= bearer;
          cache_sn[cache_victim]     <= sn;
          cache_open[cache_victim]   <= open_after;
          cache_total[cache_victim]  <= total;
          cache_end[cache_victim]    <= pkt_end;
          cache_sn18[cache_victim]   <= sn18;
          cache_victim               <= cache_victim + 4'd1;
        end
      end
    end
  end

  // LINKER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      link_state <= L_IDLE;
      link_valid <= 1'b0;
    end else begin
      if (hand_go) begin
        link_valid    <= 1'b1;
        link_bearer   <= bearer;
        link_tag      <= packet_tag;
        link_mark     <= hand_mark;
        link_first    <= hand_first;
        link_last     <= hand_last;
        link_first_so <= first_so;
        link_open     <= open_after;
      end

      case (link_state)
        L_IDLE: begin
          if (link_valid) begin
            link_state <= L_LANDED;
          end
        end

        L_LANDED: begin
          if (link_landed) begin
            link_state <= L_LOCK;
          end
        end

        L_LOCK: begin
          // The lock request is up from this cycle; the parser may have started the same cycle.
          if (!(release_busy && status_bearer == link_bearer)) begin
            link_state <= L_PEEK;
          end
        end

        L_PEEK: begin
          if (op_ready && link_op) begin
            link_state <= L_PEEK_WAIT;
          end
        end

        L_PEEK_WAIT: begin
          if (link_resp) begin
            link_tail  <= resp_row[55:47];
            link_state <= resp_row[37] ? L_READ : L_APPEND;
          end
        end

        L_READ: begin
          if (pool_gnt && link_pool_use) begin
            link_state <= L_READ_WAIT;
          end
        end

        L_READ_WAIT: begin
          if (pool_rd_valid && pool_owner_link) begin
            link_tail_desc <= pool_rd_data;
            link_tail_end  <= {pool_rd_data[42:32], pool_rd_data[31:27]} + 16'd1;
            link_state     <= L_WRITE;
          end
        end

        L_WRITE: begin
          if (pool_gnt && link_pool_use) begin
            link_state <= L_APPEND;
          end
        end

        L_APPEND: begin
          if (op_ready && link_op) begin
            link_state <= L_APPEND_WAIT;
          end
        end

        L_APPEND_WAIT: begin
          if (link_resp) begin
            link_state <= L_UNLOCK;
          end
        end

        // A packet waiting at the hand-off is taken in the same cycle.
        L_UNLOCK: begin
          if (hand_go) begin
            link_state <= L_LANDED;
          end else begin
            link_valid <= 1'b0;
            link_state <= L_IDLE;
          end
        end

        default: begin
          link_state <= L_IDLE;
        end
      endcase
    end
  end

endmodule
