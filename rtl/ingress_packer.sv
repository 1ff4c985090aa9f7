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
  input  logic [15:0]          in_tkeep,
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
    K_UNLOCK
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
  logic [7:0]              lookup_bearer;

  assign lookup_bearer = (state == K_HEADER) ? in_tdata[15:8] : bearer;

  always_comb begin
    hit     = 1'b0;
    hit_way = 4'd0;
    for (int w = 0; w < CACHE; w++) begin
      if (cache_valid[w] && cache_bearer[w] == lookup_bearer) begin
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
  logic         bad_count;
  logic         packet_tag;

  // Bank writes land in order, so a count of landed writes tells when a packet is stored.
  logic [9:0]   writes_issued;
  logic [9:0]   writes_landed;

  // Descriptor write buffer
  logic         desc_pending;
  logic         desc_tag;
  logic [8:0]   desc_idx;
  logic [63:0]  desc_word;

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
  assign link_pending = link_mark - writes_landed;
  assign link_landed  = (link_pending == 10'd0 || link_pending[9]) && !(desc_pending && desc_tag == link_tag);

  // CLOCK GATE
  logic gclk;
  logic clock_en;
  logic idle;

  assign idle     = (state == K_HEADER) && (link_state == L_IDLE) && !link_valid && !desc_pending
                    && !in_tvalid && !wr_done;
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

  assign missing   = tail_total - tail_end;
  assign sdu_ok    = enable && !open && length != 16'd0 && length <= 16'd9000 && count != 16'd0
                     && count <= length && (count == length || count[4:0] == 5'd0);
  assign refill_ok = enable && open && q_valid && count != 16'd0 && count <= missing
                     && (count == missing || count[4:0] == 5'd0);

  // INGRESS HANDSHAKE
  logic         ports_open;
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
  assign desc_free   = !desc_pending || desc_write;

  always_comb begin
    beat_ok = desc_free;
    if (piece_start && !have_block) begin
      beat_ok = beat_ok && alloc_valid;
    end
    if (piece_end && more_pieces) begin
      beat_ok = beat_ok && alloc_valid;
    end
  end

  always_comb begin
    in_tready = 1'b0;
    case (state)
      K_HEADER:  in_tready = ports_open;
      K_DATA:    in_tready = (beat_ok && wr_ready) || bad_count;
      K_DISCARD: in_tready = 1'b1;
      default:   in_tready = 1'b0;
    endcase
  end

  assign beat_take  = (state == K_DATA) && in_tvalid && in_tready && !bad_count;
  assign wr_valid   = (state == K_DATA) && in_tvalid && !bad_count && beat_ok;
  assign wr_beat    = {(piece_start && !have_block) ? alloc_idx : block, half};
  assign wr_data    = in_tdata;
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

  // POOL PORT
  // Descriptor writes come first, as the stream waits on them, then the linker, then the
  // front's reads.
  logic pool_owner_link;
  logic link_pool_use;

  function automatic logic link_pool();
    return (link_state == L_READ) || (link_state == L_WRITE);
  endfunction

  assign link_pool_use = !desc_pending && link_pool();
  assign front_pool    = !desc_pending && !link_pool() && ((state == K_TAIL) || (state == K_FREE_READ));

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

  // DESCRIPTOR BUFFER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      desc_pending <= 1'b0;
    end else if (beat_take && piece_end) begin
      desc_pending <= 1'b1;
    end else if (desc_write) begin
      desc_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_take && piece_end) begin
      desc_idx  <= piece_block;
      desc_word <= piece_desc;
      desc_tag  <= packet_tag;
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
          if (in_tvalid && in_tready) begin
            kind        <= in_tdata[1:0];
            bearer      <= in_tdata[15:8];
            count       <= in_tdata[31:16];
            length      <= in_tdata[47:32];
            config_word <= in_tdata[95:64];
            header_last <= in_tlast;
            bad_count   <= 1'b0;
            if (in_tdata[1:0] == 2'd3) begin
              diag_ingress_reject <= 1'b1;
              state               <= in_tlast ? K_HEADER : K_DISCARD;
            end else if (in_tdata[1:0] == KIND_CONFIG) begin
              if (hit) begin
                cache_valid[hit_way] <= 1'b0;
              end
              if (in_tlast) begin
                state <= K_LINKER_WAIT;
              end else begin
                diag_ingress_reject <= 1'b1;
                state               <= K_DISCARD;
              end
            end else if (hit) begin
              // A recent packet of this bearer: it is enabled, and its last SDU is known.
              enable     <= 1'b1;
              sn18       <= cache_sn18[hit_way];
              q_valid    <= 1'b1;
              open       <= cache_open[hit_way];
              tail_sn    <= cache_sn[hit_way];
              tail_end   <= cache_end[hit_way];
              tail_total <= cache_total[hit_way];
              state      <= K_CHECK;
            end else begin
              state <= K_PEEK;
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
          have_block     <= 1'b0;
          half           <= 1'b0;
          bytes_left     <= count;
          beats_left     <= 10'((count + 16'd15) >> 4);
          packet_tag     <= !packet_tag;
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
              state <= K_DATA;
            end
          end else begin
            diag_ingress_reject <= 1'b1;
            state               <= header_last ? K_HEADER : K_DISCARD;
          end
        end

        K_DATA: begin
          if (in_tvalid && in_tready) begin
            if (bad_count) begin
              // Late in_tlast: the pieces go back once the packet has ended
              if (in_tlast) begin
                state <= K_DRAIN;
              end
            end else begin
              beats_left <= beats_left - 10'd1;
              half       <= !half;
              bytes_left <= (bytes_left > 16'd16) ? bytes_left - 16'd16 : 16'd0;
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
                if (in_tlast) begin
                  state <= K_HANDOFF;
                end else begin
                  bad_count <= 1'b1;
                end
              end else if (in_tlast) begin
                bad_count <= 1'b1;
                state     <= K_DRAIN;
              end
            end
          end
        end

        K_HANDOFF: begin
          // The stored packet goes to the linker, and the bearer's entry remembers it.
          if (link_free) begin
            state <= K_HEADER;
            if (hit) begin
              cache_sn[hit_way]    <= sn;
              cache_open[hit_way]  <= open_after;
              cache_total[hit_way] <= total;
              cache_end[hit_way]   <= first_so + count;
            end else begin
              cache_valid[cache_victim]  <= 1'b1;
              cache_bearer[cache_victim] <= bearer;
              cache_sn[cache_victim]     <= sn;
              cache_open[cache_victim]   <= open_after;
              cache_total[cache_victim]  <= total;
              cache_end[cache_victim]    <= first_so + count;
              cache_sn18[cache_victim]   <= sn18;
              cache_victim               <= cache_victim + 4'd1;
            end
          end
        end

        K_DISCARD: begin
          if (in_tvalid && in_tlast) begin
            state <= K_HEADER;
          end
        end

        K_DRAIN: begin
          // Every bank write of the packet has landed before its pieces are freed.
          if (writes_landed == writes_issued && !desc_pending && link_state == L_IDLE && !link_valid) begin
            diag_ingress_reject <= 1'b1;
            free_cursor         <= first_block;
            free_left           <= pieces_written;
            free_last           <= 9'd0;
            state               <= (pieces_written != 10'd0) ? K_FREE_READ : K_UNLOCK;
          end
        end

        K_LINKER_WAIT: begin
          if (!link_valid && link_state == L_IDLE && !desc_pending) begin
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
    end
  end

  // LINKER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      link_state <= L_IDLE;
      link_valid <= 1'b0;
    end else begin
      if (state == K_HANDOFF && link_free) begin
        link_valid    <= 1'b1;
        link_bearer   <= bearer;
        link_tag      <= packet_tag;
        link_mark     <= writes_issued;
        link_first    <= first_block;
        link_last     <= last_block;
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
          if (state == K_HANDOFF) begin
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
