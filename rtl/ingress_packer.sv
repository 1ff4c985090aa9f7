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
  output logic                 in_credit,         // one block handed to the sender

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
  output logic                 pool_urgent,       // a descriptor write that cannot wait, or the tail write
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

  // Bearer locks shared with the status parser and the release engine
  output logic                 config_lock,       // re-establishment of config_bearer
  output logic                 link_lock,         // queue append on link_bearer
  output logic [7:0]           config_bearer,
  output logic [7:0]           link_bearer,
  input  logic                 status_busy,       // the parser works on status_bearer
  input  logic [7:0]           status_bearer,
  input  logic                 release_busy,      // the release engine works on release_bearer
  input  logic [7:0]           release_bearer,

  output logic                 diag_ingress_reject
);

  // OPERATION CODES
  localparam logic [2:0] OP_PEEK   = 3'd0;
  localparam logic [2:0] OP_APPEND = 3'd1;
  localparam logic [2:0] OP_CONFIG = 3'd6;

  localparam logic [1:0] KIND_SDU    = 2'd0;
  localparam logic [1:0] KIND_REFILL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam int CACHE = 32;
  localparam int WAY   = $clog2(CACHE);
  localparam int QUEUE = 4;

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

  // The front takes packets and stores their pieces; the linker joins each stored packet to
  // its bearer's queue while the front goes on with the next packet.
  typedef enum logic [4:0] {
    K_HEADER,
    K_PEEK,
    K_PEEK_WAIT,
    K_TAIL,
    K_TAIL_WAIT,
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
    K_UNLOCK
  } state_t;

  typedef enum logic [2:0] {
    L_IDLE,
    L_LANDED,
    L_LOCK,
    L_PEEK,
    L_PEEK_WAIT,
    L_WRITE,
    L_APPEND
  } link_state_t;

  state_t      state;
  link_state_t link_state;

  // INPUT REGISTERS
  // The pins go straight into registers, and a buffer of four beats behind them lets in_tready
  // come from a register and still take a beat every cycle. in_tready knows nothing of packets:
  // it stays high across a packet's end while the buffer has room, and an SDU header that finds
  // too few blocks waits at the buffer's head until the buffer fills.
  localparam int DEPTH = 4;

  logic                    pin_valid;
  logic                    pin_ready;
  logic [127:0]            pin_data;
  logic                    pin_last;
  logic [DEPTH-1:0][127:0] buf_data;
  logic [DEPTH-1:0]        buf_last;
  logic [1:0]              buf_wr;
  logic [1:0]              buf_rd;
  logic [1:0]              head_rd;        // copy of buf_rd for the header checks
  logic [1:0]              view_rd;        // copy of buf_rd for the packet's registers
  logic [2:0]              buf_count;
  logic [2:0]              buf_next;
  logic                    buf_push;
  logic                    buf_pop;
  logic                    hd_valid;
  logic                    hd_ready;
  logic [127:0]            hd_data;
  logic                    hd_last;
  logic                    ports_open;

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
  assign hd_last  = buf_last[head_rd];
  assign buf_pop  = hd_valid & hd_ready;
  assign buf_next = buf_count + 3'(buf_push) - 3'(buf_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr    <= 2'd0;
      buf_rd    <= 2'd0;
      head_rd   <= 2'd0;
      view_rd   <= 2'd0;
      buf_count <= 3'd0;
    end else begin
      if (buf_push) begin
        buf_wr <= buf_wr + 2'd1;
      end
      if (buf_pop) begin
        buf_rd  <= buf_rd + 2'd1;
        head_rd <= head_rd + 2'd1;
        view_rd <= view_rd + 2'd1;
      end
      buf_count <= buf_next;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_push) begin
      buf_data[buf_wr] <= pin_data;
      buf_last[buf_wr] <= pin_last;
    end
  end

  // Room for the beat that may be taken at this edge and for one more. The input register and
  // the buffer therefore never hold more than four beats, so an SDU header that waits at the
  // head has at most three of its payload beats taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= ports_open && (buf_next + 3'(in_tready) <= 3'(DEPTH - 1));
    end
  end

  // PACKET
  logic [1:0]   kind;
  logic [7:0]   bearer;
  logic [31:0]  config_word;
  logic [17:0]  sn;
  logic [15:0]  total;
  logic [15:0]  first_so;
  logic         open_after;
  logic [15:0]  missing_after;  // the entry's missing field after this packet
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
  logic [10:0]  next_so_after;  // piece after the packet's last one
  logic         pkt_hit;
  logic [WAY-1:0] pkt_way;
  logic         bad_count;
  logic [1:0]   packet_tag;     // counts stored packets, so the three in flight differ
  logic         pkt_done;       // the last beat is at the head and the packet will be stored
  logic [17:0]  tail_sn;        // SN of the bearer's tail piece
  logic [15:0]  tail_last;      // SO of the tail piece's last byte

  // RECENT BEARERS
  // An entry holds what the bearer's row and tail descriptor tell the next packet: enable, SN
  // length, the tail SDU's SN, the piece of its next byte and, for an open tail SDU, the bytes
  // it still misses. For a closed tail SDU the same field keeps the last piece's length less
  // one, which the linker needs to rebuild the tail descriptor. A stored packet updates its
  // entry. A header that misses reads the row and the tail into an entry and is then decoded
  // again. A CONFIG drops its bearer's entry.
  typedef struct packed {
    logic [7:0]  bearer;
    logic        enable;
    logic        sn18;
    logic [17:0] sn;
    logic        open;
    logic [10:0] next_so;    // SO of the next byte, divided by 32
    logic [15:0] missing;    // length less one of the last piece when closed
  } entry_t;

  logic [CACHE-1:0]           cache_valid;
  entry_t [CACHE-1:0]         cache;
  logic [WAY-1:0]             cache_victim;
  logic [WAY-1:0]             victim;
  logic                       fill_valid;
  logic                       fill_enable;
  logic                       fill_sn18;
  logic                       fill_open;
  logic [17:0]                fill_sn;
  logic [10:0]                fill_next_so;
  logic [15:0]                fill_missing;
  logic                       drop_valid;

  // Lookup tags
  // Every beat is looked up as it enters the buffer, and its tag keeps the entry's way and
  // fields. Each write of an entry corrects the tags at its edge, so that a header at the head
  // decides from its tag alone.
  typedef struct packed {
    logic           hit;
    logic [WAY-1:0] way;
    logic           enable;
    logic           sn18;
    logic [17:0]    sn;
    logic           open;
    logic [10:0]    next_so;
    logic [15:0]    missing;
  } tag_t;

  logic [CACHE-1:0]           pin_match;
  tag_t                       pin_tag;
  tag_t                       pin_found;
  logic                       pin_done;
  logic                       pin_lost;
  logic                       pin_fill;
  tag_t [DEPTH-1:0]           buf_tag;
  tag_t [DEPTH-1:0]           tag_next;
  logic [DEPTH-1:0][7:0]      tag_bearer;
  tag_t                       hd_check;
  tag_t                       hd_view;

  always_comb begin
    pin_found = '0;
    for (int w = 0; w < CACHE; w++) begin
      pin_match[w] = cache_valid[w] && cache[w].bearer == pin_data[15:8];
      if (pin_match[w]) begin
        pin_found.hit     = 1'b1;
        pin_found.way     = pin_found.way | WAY'(w);
        pin_found.enable  = pin_found.enable | cache[w].enable;
        pin_found.sn18    = pin_found.sn18 | cache[w].sn18;
        pin_found.sn      = pin_found.sn | cache[w].sn;
        pin_found.open    = pin_found.open | cache[w].open;
        pin_found.next_so = pin_found.next_so | cache[w].next_so;
        pin_found.missing = pin_found.missing | cache[w].missing;
      end
    end
  end

  // The corrections of a beat looked up at the edge of a write take the written way from the
  // match vector, in parallel with the lookup, and not from the encoded way.
  assign pin_done = pkt_done && pin_match[pkt_way];
  assign pin_lost = (fill_valid && pin_match[victim]) || (drop_valid && pin_match[pkt_way]);
  assign pin_fill = fill_valid && pin_data[15:8] == bearer;

  always_comb begin
    pin_tag = pin_found;
    if (pin_lost) begin
      pin_tag.hit = 1'b0;
    end
    if (pin_done) begin
      pin_tag.sn      = sn;
      pin_tag.open    = open_after;
      pin_tag.next_so = next_so_after;
      pin_tag.missing = missing_after;
    end
    if (pin_fill) begin
      pin_tag.hit     = 1'b1;
      pin_tag.way     = victim;
      pin_tag.enable  = fill_enable;
      pin_tag.sn18    = fill_sn18;
      pin_tag.sn      = fill_sn;
      pin_tag.open    = fill_open;
      pin_tag.next_so = fill_next_so;
      pin_tag.missing = fill_missing;
    end
  end

  // Row and configuration of a bearer that missed
  logic         enable;
  logic         sn18;
  logic         open;
  logic [8:0]   tail;
  row_t         old_row;

  // Bank writes land in order, so a count of landed writes tells when a packet is stored.
  logic [9:0]   writes_issued;
  logic [9:0]   writes_landed;

  // DESCRIPTOR QUEUE
  // Piece descriptors wait for the pool port here, oldest in slot 0.
  logic [QUEUE-1:0]        descq_valid;
  logic [QUEUE-1:0][1:0]   descq_tag;
  logic [QUEUE-1:0][8:0]   descq_idx;
  logic [QUEUE-1:0][58:0]  descq_word;
  logic                    desc_pending;
  logic                    desc_needed;   // the linker or the front waits for the queue to drain
  logic                    desc_urgent;
  logic                    desc_issue;    // the oldest write is on the pool port
  logic                    desc_any;

  assign desc_pending = descq_valid[0];
  assign desc_any     = |descq_valid;

  // Freeing walk
  logic [8:0]   free_cursor;
  logic [9:0]   free_left;
  logic [8:0]   free_last;
  logic [7:0]   retx_cursor;
  logic [7:0]   retx_last;

  // LINKER
  logic [1:0]     link_tag;
  logic [WAY-1:0] link_way;
  logic [9:0]     link_mark;
  logic [8:0]     link_first;
  logic [8:0]     link_last;
  logic [15:0]    link_first_so;
  logic           link_open;

  // The old tail descriptor is written whole, not read back. It is the last piece of the
  // bearer's last linked packet, whose SN, SDU total and end the front took from the recent
  // entry at this packet's decode. That entry stays valid until the packet is linked (a fill
  // skips the ways of the slot and the linker, a CONFIG drops it only when both are empty) and
  // a rejected packet leaves it alone, so a miss reads a row and tail that hold every earlier
  // packet. A queue emptied by releases or by a re-establishment has q_valid clear and takes
  // no write.
  logic [8:0]     link_tail;
  logic [17:0]    link_tail_sn;
  logic [15:0]    link_tail_total;
  logic [15:0]    link_tail_last;
  logic [9:0]     link_pending;
  logic           link_queued;
  logic           link_landed;
  logic           link_busy;

  assign link_busy = (link_state != L_IDLE);

  // HAND-OFF SLOT
  // A stored packet goes to the slot with its last beat, or from K_HANDOFF once the slot has
  // room, so the front can take the next packet while the linker works. The linker takes the
  // slot when it is idle.
  logic           slot_valid;
  logic [7:0]     slot_bearer;
  logic [1:0]     slot_tag;
  logic [WAY-1:0] slot_way;
  logic [9:0]     slot_mark;
  logic [8:0]     slot_first;
  logic [8:0]     slot_last;
  logic [15:0]    slot_first_so;
  logic           slot_open;
  logic [17:0]    slot_tail_sn;
  logic [15:0]    slot_tail_total;
  logic [15:0]    slot_tail_last;
  logic           slot_room;
  logic           link_take;
  logic           last_beat;
  logic           hand_now;
  logic           hand_go;
  logic [8:0]     hand_first;
  logic [8:0]     hand_last;
  logic [9:0]     hand_mark;

  assign link_take = slot_valid && (link_state == L_IDLE);
  assign slot_room = !slot_valid || link_take;

  // A fill never takes the entry of a packet in the slot or the linker, which the row does not
  // show yet.
  logic [WAY-1:0] victim_next;
  logic           victim_skip;
  logic           victim_skip_next;

  assign victim_next      = cache_victim + WAY'(1);
  assign victim_skip      = (link_busy && link_way == cache_victim) || (slot_valid && slot_way == cache_victim);
  assign victim_skip_next = (link_busy && link_way == victim_next) || (slot_valid && slot_way == victim_next);
  assign victim           = !victim_skip ? cache_victim : !victim_skip_next ? victim_next : victim_next + WAY'(1);

  assign link_pending = link_mark - writes_landed;

  always_comb begin
    link_queued = 1'b0;
    for (int k = 0; k < QUEUE; k++) begin
      if (descq_valid[k] && descq_tag[k] == link_tag) begin
        link_queued = 1'b1;
      end
    end
  end

  assign link_landed = (link_pending == 10'd0 || link_pending[9]) && !link_queued;

  // RESERVATION
  logic [9:0]   reserved;       // blocks promised to SDUs and not yet allocated
  logic [10:0]  unreserved;     // free blocks less reserved ones, a cycle late on frees
  logic [9:0]   return_q;       // unused blocks of a rejected SDU or a re-established bearer
  logic [9:0]   back_q;         // blocks of a rejected REFILL, promised to its SDU again
  logic [9:0]   reserved_base;
  logic [9:0]   reserved_next;
  logic [10:0]  unreserved_base;
  logic         reserve_now;

  // CLOCK GATE
  logic gclk;
  logic clock_en;
  logic idle;

  // The linker leaves before the response of its append, so the clock runs until it comes.
  assign idle     = (state == K_HEADER) && !link_busy && !slot_valid && !desc_any && !op_outstanding
                    && !hd_valid && !wr_done && (return_q == 10'd0) && (back_q == 10'd0);
  assign clock_en = !idle || !rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // HEADER DECODE
  // The header at the buffer's head is checked in its own cycle against its recent entry, and
  // an SDU reserves its blocks at the edge that takes the header from the buffer.
  logic [1:0]   head_kind;
  logic [15:0]  head_count;
  logic [15:0]  head_length;
  logic         head_sdu;
  logic         head_stores;
  logic [9:0]   head_need;
  logic         head_fits;
  logic         head_wait;
  logic         sdu_ok;
  logic         refill_ok;

  assign hd_check = buf_tag[head_rd];
  assign hd_view  = buf_tag[view_rd];

  // The decode reads the buffer through copies of the read pointer, away from the fan-out of
  // the data select.
  assign head_kind   = buf_data[head_rd][1:0];
  assign head_count  = buf_data[head_rd][31:16];
  assign head_length = buf_data[head_rd][47:32];
  assign head_sdu    = (head_kind == KIND_SDU);
  assign head_stores = (head_kind == KIND_SDU) || (head_kind == KIND_REFILL);
  assign head_need   = 10'((head_length + 16'd31) >> 5);
  assign head_fits   = !unreserved[10] && (unreserved[9:0] >= head_need);

  assign sdu_ok    = hd_check.enable && !hd_check.open && head_length != 16'd0 && head_length <= 16'd9000
                     && head_count != 16'd0 && head_count <= head_length
                     && (head_count == head_length || head_count[4:0] == 5'd0);
  assign refill_ok = hd_check.enable && hd_check.open && head_count != 16'd0 && head_count <= hd_check.missing
                     && (head_count == hd_check.missing || head_count[4:0] == 5'd0);

  assign head_wait   = head_stores && (!hd_check.hit || (head_sdu && sdu_ok && !hd_last && !head_fits));
  assign reserve_now = (state == K_HEADER) && hd_valid && head_sdu && hd_check.hit && sdu_ok && !hd_last && head_fits;

  // Tag corrections
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      tag_next[k]   = buf_tag[k];
      tag_bearer[k] = buf_data[k][15:8];
      if (fill_valid && tag_bearer[k] == bearer) begin
        tag_next[k].hit     = 1'b1;
        tag_next[k].way     = victim;
        tag_next[k].enable  = fill_enable;
        tag_next[k].sn18    = fill_sn18;
        tag_next[k].sn      = fill_sn;
        tag_next[k].open    = fill_open;
        tag_next[k].next_so = fill_next_so;
        tag_next[k].missing = fill_missing;
      end else if (fill_valid && tag_next[k].way == victim) begin
        tag_next[k].hit = 1'b0;
      end
      if (drop_valid && tag_next[k].way == pkt_way) begin
        tag_next[k].hit = 1'b0;
      end
      if (pkt_done && tag_next[k].way == pkt_way) begin
        tag_next[k].sn      = sn;
        tag_next[k].open    = open_after;
        tag_next[k].next_so = next_so_after;
        tag_next[k].missing = missing_after;
      end
      if (buf_push && buf_wr == 2'(k)) begin
        tag_next[k] = pin_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    buf_tag <= tag_next;
  end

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
  assign desc_write  = desc_issue && pool_gnt;
  // A full queue takes no piece even in the cycle of a write, so that the stream does not
  // wait on the pool grant.
  assign desc_free   = !descq_valid[QUEUE-1];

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
      K_HEADER:  hd_ready = !head_wait;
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
  logic [58:0] piece_desc;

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
  assign hand_now   = last_beat && slot_room;
  assign hand_go    = hand_now || ((state == K_HANDOFF) && slot_room);
  assign hand_first = (state == K_DATA && pieces_written == 10'd0) ? piece_block : first_block;
  assign hand_last  = (state == K_DATA) ? piece_block : last_block;
  assign hand_mark  = writes_issued + 10'(state == K_DATA);

  // The entry takes the packet's outcome while its last beat waits at the head, since the
  // packet can then only end stored. The write repeats until the beat is taken, which keeps
  // the late beat handshake out of the entry's write enables. An open SDU's packet ends on a
  // piece end, so the next SO is the piece count.
  assign pkt_done      = (state == K_DATA) && hd_valid && !bad_count && (beats_left == 10'd1) && hd_last;
  assign next_so_after = so_hi + 11'd1;

  // POOL PORT
  // An urgent descriptor write comes first, then the linker's tail write, then the other
  // descriptor writes and last the front's reads. An urgent write goes ahead of the release
  // engine's walk, which is busy almost all the time under load, so a descriptor write is
  // urgent only when the queue is one slot short of full or when the linker or the front waits
  // for it. The tail write is one access a packet and the linker holds its lock while it
  // waits, so it is always urgent. Only the front reads, so every read response is the front's.
  logic link_pool;       // L_WRITE, in a register of its own for the pool grant path
  logic link_pool_use;

  assign desc_needed   = ((link_state == L_LANDED) && link_queued)
                         || (state == K_DRAIN) || (state == K_LINKER_WAIT);
  assign desc_urgent   = desc_pending && (descq_valid[QUEUE-2] || desc_needed);
  assign link_pool_use = link_pool && !desc_urgent;
  assign desc_issue    = desc_pending && !link_pool_use;
  assign front_pool    = !desc_pending && !link_pool && ((state == K_TAIL) || (state == K_FREE_READ));
  assign pool_urgent   = desc_urgent || link_pool;

  always_comb begin
    pool_req   = 1'b0;
    pool_we    = 1'b0;
    pool_idx   = descq_idx[0];
    pool_wdata = {5'd0, descq_word[0]};
    if (desc_issue) begin
      pool_req = 1'b1;
      pool_we  = 1'b1;
    end else if (link_pool) begin
      pool_req   = 1'b1;
      pool_we    = 1'b1;
      pool_idx   = link_tail;
      pool_wdata = {5'd0, link_tail_total, link_tail_last, link_first, link_tail_sn};
    end else if (state == K_TAIL) begin
      pool_req = 1'b1;
      pool_idx = tail;
    end else if (state == K_FREE_READ) begin
      pool_req = 1'b1;
      pool_idx = free_cursor;
    end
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
    op_aux    = {2'd0, link_tail_last + 16'd1};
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
    if (state == K_FREE_WAIT && pool_rd_valid) begin
      free_valid = 1'b1;
    end else if (state == K_UNLOCK && bad_count && have_block) begin
      free_valid = 1'b1;
      free_idx   = block;
    end
  end

  logic freed_last;             // a free left in the cycle before

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_last <= 1'b0;
    end else begin
      freed_last <= free_valid;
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
  assign link_lock     = link_busy && ((link_state != L_LANDED) || link_landed);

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
  // An SDU reserves all its blocks when its header leaves the buffer, and every allocation uses
  // one up. A rejected SDU gives back what it did not use, a rejected REFILL takes back what it
  // used, and a re-establishment gives back what the open SDU still had.
  logic       drain_go;
  logic       reest_last;
  logic [9:0] open_unused;

  assign drain_go    = (state == K_DRAIN) && (writes_landed == writes_issued) && !desc_any
                       && !link_busy && !slot_valid;
  assign reest_last  = (state == K_FREE_WAIT) && (kind == KIND_CONFIG) && pool_rd_valid
                       && (free_cursor == free_last) && old_row.open;
  assign open_unused = 10'((pool_rd_data[58:43] + 16'd31) >> 5) - 10'(pool_rd_data[42:32]) - 10'd1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      return_q <= 10'd0;
      back_q   <= 10'd0;
    end else begin
      return_q <= 10'd0;
      back_q   <= 10'd0;
      if (drain_go && kind == KIND_SDU) begin
        return_q <= pkt_need - pieces_taken;
      end
      if (drain_go && kind != KIND_SDU) begin
        back_q <= pieces_taken;
      end
      if (reest_last) begin
        return_q <= open_unused;
      end
    end
  end

  // A reservation and an allocation never meet in one cycle, so each has its own sum.
  assign reserved_base   = reserved - return_q + back_q;
  assign unreserved_base = {1'b0, free_count} - {1'b0, reserved_base};

  always_comb begin
    reserved_next = reserved_base;
    if (reserve_now) begin
      reserved_next = reserved_base + head_need;
    end else if (alloc_take) begin
      reserved_next = reserved_base - 10'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reserved <= 10'd0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // The unreserved count runs on the free clock, since blocks are freed while the packer is
  // idle. An allocation lowers the free count and the reservation alike, so only the frees of
  // the last cycle are missing from it, and it never shows more blocks than there are.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreserved <= 11'd0;
    end else if (reserve_now) begin
      unreserved <= unreserved_base - {1'b0, head_need};
    end else begin
      unreserved <= unreserved_base;
    end
  end

  // CREDIT
  // The sender may start an SDU only with a credit for each of its blocks in hand, so an SDU
  // never waits for blocks and no packet behind it is held. A credit goes out, one a cycle, for
  // every unreserved free block that is not yet promised. Every SDU header with a legal length
  // takes its blocks' credits back as it leaves the buffer, reserved or rejected, and a rejected
  // SDU's blocks come back as unreserved ones. The count is taken from registers alone: only a
  // credit sent lowers the difference, so none is sent twice.
  logic [9:0] promised;         // credits sent and not yet taken back
  logic       credit_take;
  logic       credit_give;
  logic [9:0] promised_after;

  assign credit_take    = (state == K_HEADER) && hd_valid && head_sdu && hd_check.hit && !head_wait
                          && head_length != 16'd0 && head_length <= 16'd9000;
  assign credit_give    = ports_open && !unreserved[10] && (unreserved[9:0] > promised);
  assign promised_after = !credit_take ? promised : (promised > head_need) ? promised - head_need : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promised  <= 10'd0;
      in_credit <= 1'b0;
    end else begin
      promised  <= promised_after + 10'(credit_give);
      in_credit <= credit_give;
    end
  end

  // DESCRIPTOR WRITES
  logic                    desc_push;
  logic [QUEUE-1:0]        desc_after;    // slots still full after this cycle's write
  logic [QUEUE-1:0]        desc_slot;     // slot of a new piece, one-hot
  logic [QUEUE-1:0][8:0]   moved_idx;
  logic [QUEUE-1:0][58:0]  moved_word;
  logic [QUEUE-1:0][1:0]   moved_tag;

  assign desc_push  = beat_take && piece_end;
  assign desc_after = desc_write ? (descq_valid >> 1) : descq_valid;
  assign desc_slot  = desc_push ? (~desc_after & {desc_after[QUEUE-2:0], 1'b1}) : '0;

  always_comb begin
    moved_idx  = descq_idx;
    moved_word = descq_word;
    moved_tag  = descq_tag;
    if (desc_write) begin
      for (int k = 0; k < QUEUE - 1; k++) begin
        moved_idx[k]  = descq_idx[k + 1];
        moved_word[k] = descq_word[k + 1];
        moved_tag[k]  = descq_tag[k + 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      descq_valid <= '0;
    end else begin
      descq_valid <= desc_after | desc_slot;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (desc_slot[k]) begin
        descq_idx[k]  <= piece_block;
        descq_word[k] <= piece_desc;
        descq_tag[k]  <= packet_tag;
      end else if (desc_write) begin
        descq_idx[k]  <= moved_idx[k];
        descq_word[k] <= moved_word[k];
        descq_tag[k]  <= moved_tag[k];
      end
    end
  end

  // RECENT ENTRY WRITES
  // A miss fills from the row and, when the queue holds pieces, from the tail descriptor. An
  // empty queue gives the SN before TX_NEXT, so that the next SDU takes TX_NEXT.
  always_comb begin
    fill_valid   = 1'b0;
    fill_enable  = enable;
    fill_sn18    = sn18;
    fill_open    = open;
    fill_sn      = pool_rd_data[17:0];
    fill_next_so = pool_rd_data[42:32] + 11'd1;
    fill_missing = open ? pool_rd_data[58:43] - ({pool_rd_data[42:32], pool_rd_data[31:27]} + 16'd1)
                        : {11'd0, pool_rd_data[31:27]};
    if (state == K_PEEK_WAIT && front_resp && !resp_row[37]) begin
      fill_valid   = 1'b1;
      fill_enable  = resp_cfg[0];
      fill_sn18    = resp_cfg[1];
      fill_open    = 1'b0;
      fill_sn      = (resp_row[17:0] - 18'd1) & (resp_cfg[1] ? 18'h3ffff : 18'h00fff);
      fill_next_so = 11'd0;
      fill_missing = 16'd0;
    end else if (state == K_TAIL_WAIT && pool_rd_valid) begin
      fill_valid = 1'b1;
    end
  end

  assign drop_valid = (state == K_LINKER_WAIT) && pkt_hit;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cache_valid  <= '0;
      cache_victim <= '0;
    end else begin
      if (fill_valid) begin
        cache_valid[victim] <= 1'b1;
        cache_victim        <= victim + WAY'(1);
      end
      if (drop_valid) begin
        cache_valid[pkt_way] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fill_valid) begin
      cache[victim].bearer  <= bearer;
      cache[victim].enable  <= fill_enable;
      cache[victim].sn18    <= fill_sn18;
      cache[victim].sn      <= fill_sn;
      cache[victim].open    <= fill_open;
      cache[victim].next_so <= fill_next_so;
      cache[victim].missing <= fill_missing;
    end
    if (pkt_done) begin
      cache[pkt_way].sn      <= sn;
      cache[pkt_way].open    <= open_after;
      cache[pkt_way].next_so <= next_so_after;
      cache[pkt_way].missing <= missing_after;
    end
  end

  // FRONT
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state               <= K_HEADER;
      diag_ingress_reject <= 1'b0;
      packet_tag          <= 2'd0;
    end else begin
      case (state)
        // Every header loads the packet's registers; only the state depends on the checks.
        K_HEADER: begin
          if (hd_valid) begin
            kind           <= head_kind;
            bearer         <= hd_data[15:8];
            config_word    <= hd_data[95:64];
            bad_count      <= 1'b0;
            pkt_hit        <= hd_check.hit;
            pkt_way        <= hd_view.way;
            pkt_need       <= head_need;
            pieces_written <= 10'd0;
            pieces_taken   <= 10'd0;
            have_block     <= 1'b0;
            half           <= 1'b0;
            bytes_left     <= head_count;
            beats_left     <= 10'((head_count + 16'd15) >> 4);
            tail_sn        <= hd_view.sn;
            if (head_sdu) begin
              sn            <= (hd_view.sn + 18'd1) & (hd_view.sn18 ? 18'h3ffff : 18'h00fff);
              total         <= head_length;
              first_so      <= 16'd0;
              so_hi         <= 11'd0;
              missing_after <= (head_count < head_length) ? head_length - head_count : {11'd0, head_count[4:0] - 5'd1};
              open_after    <= head_count < head_length;
              tail_last     <= {hd_view.next_so - 11'd1, hd_view.missing[4:0]};
            end else begin
              sn            <= hd_view.sn;
              total         <= {hd_view.next_so, 5'd0} + hd_view.missing;
              first_so      <= {hd_view.next_so, 5'd0};
              so_hi         <= hd_view.next_so;
              missing_after <= (head_count < hd_view.missing) ? hd_view.missing - head_count : {11'd0, head_count[4:0] - 5'd1};
              open_after    <= head_count < hd_view.missing;
              tail_last     <= {hd_view.next_so - 11'd1, 5'd31};
            end

            if (head_kind == 2'd3) begin
              diag_ingress_reject <= 1'b1;
              state               <= hd_last ? K_HEADER : K_DISCARD;
            end else if (head_kind == KIND_CONFIG) begin
              if (hd_last) begin
                state <= K_LINKER_WAIT;
              end else begin
                diag_ingress_reject <= 1'b1;
                state               <= K_DISCARD;
              end
            end else if (!hd_check.hit) begin
              state <= K_PEEK;
            end else if (head_sdu ? sdu_ok : refill_ok) begin
              if (hd_last) begin
                diag_ingress_reject <= 1'b1;
              end else if (!head_sdu || head_fits) begin
                packet_tag <= packet_tag + 2'd1;
                state      <= K_DATA;
              end
            end else begin
              diag_ingress_reject <= 1'b1;
              state               <= hd_last ? K_HEADER : K_DISCARD;
            end
          end
        end

        K_PEEK: begin
          if (op_ready && front_op) begin
            state <= K_PEEK_WAIT;
          end
        end

        K_PEEK_WAIT: begin
          if (front_resp) begin
            enable <= resp_cfg[0];
            sn18   <= resp_cfg[1];
            open   <= resp_row[81];
            tail   <= resp_row[55:47];
            state  <= resp_row[37] ? K_TAIL : K_HEADER;
          end
        end

        K_TAIL: begin
          if (pool_gnt && front_pool) begin
            state <= K_TAIL_WAIT;
          end
        end

        K_TAIL_WAIT: begin
          if (pool_rd_valid) begin
            state <= K_HEADER;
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
          if (slot_room) begin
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

        K_LINKER_WAIT: begin
          if (!link_busy && !slot_valid && !desc_any) begin
            state <= K_LOCK;
          end
        end

        // A status PDU in the parser or a release running on the bearer ends first.
        K_LOCK: begin
          if (!(status_busy && status_bearer == bearer) && !(release_busy && release_bearer == bearer)) begin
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
          if (pool_rd_valid) begin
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

        // A free reaches the unreserved count two cycles after it leaves, so the next header
        // waits for the last one. A rejected REFILL's blocks go back to its SDU's reservation at
        // once, and the count is then never short at a header. The held block is freed in the
        // first cycle only.
        K_UNLOCK: begin
          have_block <= 1'b0;
          if (!free_valid && !freed_last) begin
            state <= K_HEADER;
          end
        end

        default: begin
          state <= K_HEADER;
        end
      endcase
    end
  end

  // HAND-OFF SLOT
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (hand_go) begin
      slot_valid <= 1'b1;
    end else if (link_take) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (hand_go) begin
      slot_bearer     <= bearer;
      slot_tag        <= packet_tag;
      slot_way        <= pkt_way;
      slot_mark       <= hand_mark;
      slot_first      <= hand_first;
      slot_last       <= hand_last;
      slot_first_so   <= first_so;
      slot_open       <= open_after;
      slot_tail_sn    <= tail_sn;
      slot_tail_last  <= tail_last;
      slot_tail_total <= (kind == KIND_SDU) ? tail_last + 16'd1 : total;
    end
  end

  // LINKER
  always_ff @(posedge gclk) begin
    if (link_take) begin
      link_bearer     <= slot_bearer;
      link_tag        <= slot_tag;
      link_way        <= slot_way;
      link_mark       <= slot_mark;
      link_first      <= slot_first;
      link_last       <= slot_last;
      link_first_so   <= slot_first_so;
      link_open       <= slot_open;
      link_tail_sn    <= slot_tail_sn;
      link_tail_last  <= slot_tail_last;
      link_tail_total <= slot_tail_total;
    end
  end

  // The lock is held from the PEEK to the append. It goes up in the cycle in which the
  // packet is found stored, so the release engine cannot start on the bearer at that edge and
  // one that runs already shows in release_busy. It is let go as the append issues, since
  // every later operation on the row, the release engine's PEEK included, sees the append.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      link_state <= L_IDLE;
      link_pool  <= 1'b0;
    end else begin
      case (link_state)
        L_IDLE: begin
          if (link_take) begin
            link_state <= L_LANDED;
          end
        end

        L_LANDED: begin
          if (link_landed) begin
            link_state <= (release_busy && release_bearer == link_bearer) ? L_LOCK : L_PEEK;
          end
        end

        L_LOCK: begin
          if (!(release_busy && release_bearer == link_bearer)) begin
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
            link_pool  <= resp_row[37];
            link_state <= resp_row[37] ? L_WRITE : L_APPEND;
          end
        end

        L_WRITE: begin
          if (pool_gnt && link_pool_use) begin
            link_pool  <= 1'b0;
            link_state <= L_APPEND;
          end
        end

        L_APPEND: begin
          if (op_ready && link_op) begin
            link_state <= L_IDLE;
          end
        end

        default: begin
          link_pool  <= 1'b0;
          link_state <= L_IDLE;
        end
      endcase
    end
  end

  // CHECKS
  a_link_pool: assert property (@(posedge clk) disable iff (!rst_n)
    link_pool == (link_state == L_WRITE));
  a_link_locked: assert property (@(posedge clk) disable iff (!rst_n)
    (link_op || link_pool) |-> link_lock);
  a_victim_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_valid && ((link_busy && victim == link_way) || (slot_valid && victim == slot_way))));
  // An SDU whose blocks the credits sent cover finds them at its header
  a_credited_fits: assert property (@(posedge clk) disable iff (!rst_n)
    (state == K_HEADER) && hd_valid && head_sdu && hd_check.hit && sdu_ok && !hd_last && (promised >= head_need)
    |-> head_fits);

endmodule
