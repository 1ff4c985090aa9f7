// Serves each grant's bearers, cuts AMD PDUs to the remaining budget and plans their output beats.
module grant_scheduler (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sweep_done,
  input  logic                       mbist_lock,

  // Grant
  input  logic                       gnt_valid,
  output logic                       gnt_ready,
  input  logic [15:0]                gnt_bytes,
  input  logic [31:0]                gnt_bearer,
  input  logic [2:0]                 gnt_count,

  // Pending flags
  input  logic [255:0]               new_pending,
  input  logic [255:0]               retx_pending,

  // Bearer state reads, hold and final operation
  output logic                       st_rd_valid,
  output logic [7:0]                 st_rd_bearer,
  input  logic [127:0]               st_row,
  input  logic [31:0]                st_cfg,
  output logic [1:0]                 hold_valid,
  output logic [1:0][7:0]            hold_bearer,
  output logic                       st_op_valid,
  input  logic                       st_op_ready,
  output logic [7:0]                 st_op_bearer,
  output logic [127:0]               st_op_arg,
  output logic [17:0]                st_op_aux,
  output logic [3:0]                 st_op_flags,
  input  logic                       st_resp_valid,

  // Retransmission list
  output logic                       rx_rd_valid,
  output logic [7:0]                 rx_rd_idx,
  input  logic                       rx_rd_done,
  input  logic [63:0]                rx_rd_data,
  output logic                       rx_op_valid,
  input  logic                       rx_op_ready,
  output logic [63:0]                rx_op_data,
  output logic [7:0]                 rx_op_idx,
  input  logic                       rx_resp_valid,
  output logic                       rx_free_valid,
  output logic [7:0]                 rx_free_idx,

  // Descriptor walk and NACK flags
  output logic                       walk_en,
  output logic                       walk_start,
  output logic [8:0]                 walk_start_idx,
  input  logic                       walk_data_valid,
  input  logic [8:0]                 walk_idx,
  input  logic [63:0]                walk_desc,
  output logic                       nack_clear_valid,
  output logic [8:0]                 nack_clear_idx,
  output logic                       nack_move_valid,
  output logic [8:0]                 nack_move_idx,

  // Beat plans
  output logic                       plan_valid,
  input  logic                       plan_ready,
  output bellbird_pkg::beat_plan_t   plan
);

  import bellbird_pkg::*;

  // STATE ROW FIELDS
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

  typedef enum logic [3:0] {
    S_IDLE,
    S_PICK,
    S_ROW1,
    S_ROW2,
    S_RETX_WAIT,
    S_NEW_START,
    S_NEW_CHECK,
    S_CUT,
    S_EMIT,
    S_AFTER,
    S_UPDATE,
    S_FINAL,
    S_END,
    S_DRAIN
  } state_t;

  state_t state;

  // GRANT REGISTERS
  logic [15:0]      remain;
  logic [3:0][7:0]  list;
  logic [2:0]       list_count;
  logic [2:0]       list_next;
  logic [3:0]       served;
  logic             grant_sent;
  logic             grant_end_sent;
  logic             take_grant;

  assign take_grant = gnt_valid & gnt_ready;

  // BEARER REGISTERS
  logic [7:0]   bearer;
  logic         sn18;
  logic [7:0]   poll_pdu;
  logic [7:0]   poll_byte;
  logic [17:0]  tx_next;
  logic [17:0]  tx_next_ack;
  logic         partial;
  logic         q_valid;
  logic [8:0]   tail;
  logic [8:0]   next_new;
  logic [15:0]  new_so;
  logic         r_valid;
  logic [7:0]   r_head;
  logic [7:0]   r_tail;
  logic [7:0]   pdu_count;
  logic [19:0]  byte_count;
  logic         new_moved;
  logic         retx_moved;
  logic         all_sent;
  logic         new_unsent;

  // TAIL DESCRIPTOR
  logic [8:0]   tail_idx;
  logic [17:0]  tail_sn;
  logic [15:0]  tail_last;      // SO of the last stored byte
  logic [15:0]  tail_end;

  // RETRANSMISSION ENTRY
  logic [7:0]   entry_idx;
  logic [17:0]  entry_sn;
  logic [8:0]   entry_desc;
  logic [4:0]   entry_off;
  logic [15:0]  entry_end;      // so_end plus one
  logic [7:0]   entry_next;
  logic         entry_last;

  // PIECE QUEUE FROM THE WALK
  logic [3:0][8:0]   piece_idx;
  logic [3:0][17:0]  piece_sn;
  logic [3:0][15:0]  piece_lastbyte;   // SO of the piece's last byte
  logic [3:0][15:0]  piece_total;
  logic [3:0][8:0]   piece_next;
  logic [2:0]        piece_count;
  logic              piece_push;
  logic              piece_pop;
  logic              piece_pop2;
  logic              piece_flush;
  logic [8:0]        popped_next;

  // WALK CONTROL
  logic              walk_active;
  logic              walk_done;
  logic              walk_to_queue;
  logic              walk_to_tail;
  logic [8:0]        walk_stop;
  logic [8:0]        walk_resume;
  logic              fsm_walk;
  logic              fsm_walk_tail;
  logic [8:0]        fsm_walk_idx;
  logic              walk_follow;
  logic              walk_again;
  logic              arriving;

  // PDU REGISTERS
  logic              pdu_retx;
  logic [17:0]       pdu_sn;
  logic [15:0]       pdu_so;          // SO of the next payload byte
  logic [15:0]       pdu_left;
  logic              pdu_whole;
  logic              pdu_sdu_end;
  logic              pdu_more_sdu;
  logic [15:0]       new_start;

  logic              rx_update_pending;

  // HOLD SLOTS
  logic              slot_busy;
  logic [7:0]        slot_bearer;
  logic              release_busy;
  logic [7:0]        release_bearer;

  assign hold_valid[0]  = slot_busy;
  assign hold_bearer[0] = slot_bearer;
  assign hold_valid[1]  = release_busy;
  assign hold_bearer[1] = release_bearer;

  // PLAN OUTPUT AND HELD LAST BEAT
  beat_plan_t        plan_q;
  logic              held_valid;
  beat_plan_t        held_q;
  logic              out_free;
  logic              beat_fire;
  beat_plan_t        beat;
  logic              beat_to_held;
  logic              held_release;
  logic              held_end;
  logic              extra_fire;
  beat_plan_t        extra_beat;

  assign out_free = !plan_valid | plan_ready;
  assign plan     = plan_q;

  // SN HELPERS
  logic [17:0] sn_mask;
  logic [2:0]  base_len;

  assign sn_mask  = sn18 ? 18'h3ffff : 18'h00fff;
  assign base_len = sn18 ? 3'd3 : 3'd2;

  // BEARER SELECT
  // Bearers with neither pending flag are passed over without a state read.
  logic [3:0] candidate;
  logic       found;
  logic [1:0] found_pos;
  logic       pick_blocked;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = (3'(i) >= list_next) && (3'(i) < list_count)
                     && (new_pending[list[i]] || retx_pending[list[i]]);
    end
    found     = 1'b0;
    found_pos = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (candidate[i]) begin
        found     = 1'b1;
        found_pos = 2'(i);
      end
    end
  end

  assign pick_blocked = release_busy && release_bearer == list[found_pos];

  // CUT
  // Payload P = min(E - S + 1, R - H), with the budget left for the next PDU in the same cycle.
  logic [8:0]   head_idx;
  logic [15:0]  head_total;
  logic         head_is_tail_sdu;
  logic [15:0]  cut_so;
  logic [15:0]  cut_end;
  logic [2:0]   cut_hlen;
  logic [16:0]  cut_room;
  logic [16:0]  cut_avail;
  logic [16:0]  cut_diff;
  logic         cut_none;
  logic         cut_whole;
  logic [15:0]  cut_pay;
  logic [15:0]  cut_remain;
  logic         cut_sdu_end;
  logic         cut_poll;
  logic [1:0]   cut_si;
  logic [7:0]   cut_pdu_count;
  logic [19:0]  cut_byte_count;
  logic [20:0]  cut_byte_sum;
  logic         cut_trigger;
  logic         cut_empty_after;
  logic [4:0]   cut_first_room;
  logic [4:0]   cut_first_pay;
  logic         cut_single;
  logic [39:0]  cut_hdr;
  logic         cut_spill;
  logic [17:0]  cut_sn;

  assign head_idx         = piece_idx[0];
  assign head_total       = piece_total[0];
  assign head_is_tail_sdu = (piece_sn[0] == tail_sn);
  assign cut_sn           = pdu_retx ? entry_sn : piece_sn[0];

  always_comb begin
    if (pdu_retx) begin
      cut_so  = {piece_lastbyte[0][15:5], entry_off};
      cut_end = entry_end;
    end else begin
      cut_so  = new_start;
      cut_end = head_is_tail_sdu ? tail_end : head_total;
    end
    cut_hlen    = base_len + ((cut_so != 16'd0) ? 3'd2 : 3'd0);
    cut_room    = {1'b0, remain} - 17'(cut_hlen);
    cut_avail   = {1'b0, cut_end} - {1'b0, cut_so};
    cut_diff    = cut_room - cut_avail;
    cut_none    = cut_room[16] || cut_room == 17'd0;
    cut_whole   = !cut_diff[16];
    cut_pay     = cut_whole ? cut_avail[15:0] : cut_room[15:0];
    cut_remain  = cut_whole ? cut_diff[15:0] : 16'd0;
    cut_sdu_end = cut_whole && (cut_end == head_total);
    cut_si      = {cut_so != 16'd0, !cut_sdu_end};
  end

  // Poll counters
  logic [20:0] byte_left;
  logic        byte_over;
  logic        avail_over;
  logic        room_over;

  assign byte_left  = {3'd0, poll_byte, 10'd0} - {1'b0, byte_count};
  assign byte_over  = byte_left[20] || byte_left == 21'd0;
  assign avail_over = {4'd0, cut_avail} >= byte_left;
  assign room_over  = {4'd0, cut_room} >= byte_left;

  always_comb begin
    cut_pdu_count  = (pdu_count == 8'hff) ? 8'hff : pdu_count + 8'd1;
    cut_byte_sum   = {1'b0, byte_count} + {5'd0, cut_pay};
    cut_byte_count = cut_byte_sum[20] ? 20'hfffff : cut_byte_sum[19:0];
    // The byte trigger compares both payload candidates with the bytes left before the
    // threshold, so that it does not wait for the payload select.
    cut_trigger    = ((poll_pdu != 8'd0) && (cut_pdu_count >= poll_pdu))
                     || ((poll_byte != 8'd0) && (byte_over || (cut_whole ? avail_over : room_over)));
    if (pdu_retx) begin
      cut_empty_after = cut_whole && entry_last && !new_unsent;
      cut_poll        = cut_empty_after;
    end else begin
      cut_empty_after = cut_whole && !r_valid && head_is_tail_sdu;
      cut_poll        = cut_empty_after || cut_trigger;
    end
  end

  // Header
  always_comb begin
    if (sn18) begin
      cut_hdr = {cut_so[7:0], cut_so[15:8], cut_sn[7:0], cut_sn[15:8],
                 1'b1, cut_poll, cut_si, 2'b00, cut_sn[17:16]};
    end else begin
      cut_hdr = {8'd0, cut_so[7:0], cut_so[15:8], cut_sn[7:0],
                 1'b1, cut_poll, cut_si, cut_sn[11:8]};
    end
  end

  // First beat
  always_comb begin
    cut_first_room = 5'd16 - 5'(cut_hlen);
    cut_single     = (cut_pay <= 16'(cut_first_room));
    cut_first_pay  = cut_single ? cut_pay[4:0] : cut_first_room;
    cut_spill      = (5'(cut_so[3:0]) + cut_first_pay) > 5'd16;
  end

  // LATER BEATS
  logic [4:0]   emit_pay;
  logic         emit_last;
  logic         emit_spill;
  logic [15:0]  emit_so_next;

  always_comb begin
    emit_last      = (pdu_left <= 16'd16);
    emit_pay       = emit_last ? pdu_left[4:0] : 5'd16;
    emit_spill     = (5'(pdu_so[3:0]) + emit_pay) > 5'd16;
    emit_so_next   = pdu_so + 16'(emit_pay);
  end

  // GRANT END DECISION
  // The last beat of a PDU carries grant_end, so it waits when the rest of the grant is unknown.
  logic [3:0] later_certain;
  logic [3:0] later_possible;
  logic       here_certain;
  logic       here_possible;
  logic       more_certain;
  logic       end_certain;
  logic [15:0] decide_remain;
  logic       decide_single;
  logic       decide_whole;
  logic       decide_sdu_end;
  logic       decide_more_sdu;

  assign decide_single   = (state == S_CUT);
  assign decide_remain   = decide_single ? cut_remain : remain;
  assign decide_whole    = decide_single ? cut_whole : pdu_whole;
  assign decide_sdu_end  = decide_single ? cut_sdu_end : pdu_sdu_end;
  assign decide_more_sdu = decide_single ? !head_is_tail_sdu : pdu_more_sdu;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic was_served;
      was_served = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (served[k] && list[k] == list[i]) begin
          was_served = 1'b1;
        end
      end
      later_certain[i]  = (3'(i) >= list_next) && (3'(i) < list_count) && !was_served
                          && (new_pending[list[i]] || retx_pending[list[i]]) && (decide_remain >= 16'd6);
      // A bearer already served in this grant sends nothing more in it: data stored since
      // then waits for a later grant.
      later_possible[i] = (3'(i) >= list_next) && (3'(i) < list_count) && !was_served
                          && (new_pending[list[i]] || retx_pending[list[i]]);
    end
  end

  always_comb begin
    if (pdu_retx) begin
      // A later entry is only stale when an acknowledgement overtook it, so the first beat
      // of a grant takes it as sent rather than wait; a wrong guess ends the grant with an
      // empty beat.
      here_certain  = decide_whole && (new_unsent || (!entry_last && !grant_sent))
                      && (decide_remain >= 16'(base_len) + 16'd3);
      here_possible = decide_whole && (!entry_last
                      || (new_unsent && (decide_remain >= 16'(base_len) + 16'd1)));
    end else begin
      here_certain  = decide_sdu_end && decide_more_sdu && (decide_remain >= 16'(base_len) + 16'd1);
      here_possible = here_certain;
    end
    more_certain = (decide_remain >= 16'd3) && (here_certain || (|later_certain));
    end_certain  = (decide_remain < 16'd3) || (!here_possible && !(|later_possible));
  end

  // BEAT BUILD
  logic cut_go;
  logic emit_go;
  logic beat_is_last;

  // A beat that runs into the next piece names it through the head's next pointer.
  assign cut_go  = (state == S_CUT) && (piece_count != 3'd0) && !cut_none && !grant_end_sent
                   && out_free && !held_valid;
  assign emit_go = (state == S_EMIT) && (piece_count != 3'd0) && out_free && !held_valid;

  always_comb begin
    beat         = '0;
    beat_is_last = 1'b0;
    if (state == S_CUT) begin
      beat.rd0_en   = 1'b1;
      beat.rd0_beat = {head_idx, cut_so[4]};
      beat.rd1_en   = cut_spill;
      beat.rd1_beat = cut_so[4] ? {piece_next[0], 1'b0} : {head_idx, 1'b1};
      beat.shift    = cut_so[3:0];
      beat.hdr_len  = cut_hlen;
      beat.hdr      = cut_hdr;
      beat.nbytes   = 5'(cut_hlen) + cut_first_pay;
      beat.last     = cut_single;
      beat.user     = {5'd0, pdu_retx, 1'b1, 1'b0, bearer};
      beat_is_last  = cut_single;
    end else begin
      beat.rd0_en   = 1'b1;
      beat.rd0_beat = {head_idx, pdu_so[4]};
      beat.rd1_en   = emit_spill;
      beat.rd1_beat = pdu_so[4] ? {piece_next[0], 1'b0} : {head_idx, 1'b1};
      beat.shift    = pdu_so[3:0];
      beat.nbytes   = emit_pay;
      beat.last     = emit_last;
      beat.user     = {5'd0, pdu_retx, 1'b0, 1'b0, bearer};
      beat_is_last  = emit_last;
    end
    if (beat_is_last && !more_certain && end_certain) begin
      beat.user[8] = 1'b1;
    end
  end

  assign beat_fire    = cut_go | emit_go;
  assign beat_to_held = beat_fire && beat_is_last && !more_certain && !end_certain;

  // Piece pops: the head leaves once the next payload byte lies past it. A short last
  // piece of an SDU can end in the same beat as the piece before it, so two may leave.
  logic [15:0] pop_so;

  assign pop_so = cut_go ? cut_so + 16'(cut_first_pay) : emit_so_next;

  always_comb begin
    piece_pop  = 1'b0;
    piece_pop2 = 1'b0;
    if (cut_go || emit_go) begin
      piece_pop  = pop_so > piece_lastbyte[0];
      piece_pop2 = piece_pop && piece_count >= 3'd2 && pop_so > piece_lastbyte[1]
                   && piece_sn[1] == piece_sn[0];
    end else if (state == S_NEW_CHECK && piece_count != 3'd0) begin
      piece_pop = (new_so > piece_lastbyte[0]) && (head_idx != walk_stop);
    end
  end

  // END OF GRANT BEATS
  // When the last bearer of the grant has no room for a PDU, the end beat leaves at once
  // rather than after the bearer's final operation.
  logic fire_wanted;
  logic later_any;
  logic end_now;

  assign fire_wanted = (state == S_CUT && piece_count != 3'd0 && !cut_none && !grant_end_sent)
                       || (state == S_EMIT && piece_count != 3'd0);

  always_comb begin
    later_any = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (later_possible[i]) begin
        later_any = 1'b1;
      end
    end
  end

  assign end_now = (state == S_END)
                   || (state == S_CUT && piece_count != 3'd0 && cut_none && !later_any && !grant_end_sent);

  always_comb begin
    extra_beat         = '0;
    extra_beat.last    = 1'b1;
    extra_beat.user[8] = 1'b1;
    held_release       = 1'b0;
    held_end           = 1'b0;
    extra_fire         = 1'b0;
    if (held_valid && out_free) begin
      if (fire_wanted) begin
        held_release = 1'b1;
      end else if (end_now) begin
        held_release = 1'b1;
        held_end     = 1'b1;
      end
    end else if (end_now && !held_valid && out_free && !grant_end_sent) begin
      extra_fire = 1'b1;
    end
  end

  // PLAN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_release) begin
        plan_valid <= 1'b1;
      end else if (beat_fire && !beat_to_held) begin
        plan_valid <= 1'b1;
      end else if (extra_fire) begin
        plan_valid <= 1'b1;
      end else if (plan_ready) begin
        plan_valid <= 1'b0;
      end
      if (held_release) begin
        held_valid <= 1'b0;
      end else if (beat_to_held) begin
        held_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_release) begin
      plan_q         <= held_q;
      plan_q.user[8] <= held_end;
    end else if (beat_fire && !beat_to_held) begin
      plan_q <= beat;
    end else if (extra_fire) begin
      plan_q <= extra_beat;
    end
    if (beat_to_held) begin
      held_q <= beat;
    end
  end

  // WALK
  // A walk read follows the next pointer straight from the macro while the queue has room.
  assign arriving    = walk_data_valid && walk_to_queue;
  assign piece_flush = fsm_walk && !fsm_walk_tail;
  assign piece_push  = arriving && !piece_flush;
  assign walk_follow = !fsm_walk && walk_active && arriving && (walk_idx != walk_stop)
                       && (piece_count <= 3'd2);
  assign walk_again  = !fsm_walk && walk_active && !walk_to_queue && !walk_done
                       && (piece_count <= 3'd3) && !walk_data_valid;

  always_comb begin
    walk_en        = fsm_walk | walk_follow | walk_again;
    walk_start     = fsm_walk | walk_again;
    walk_start_idx = fsm_walk ? fsm_walk_idx : walk_resume;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active   <= 1'b0;
      walk_done     <= 1'b0;
      walk_to_queue <= 1'b0;
      walk_to_tail  <= 1'b0;
    end else begin
      walk_to_queue <= (fsm_walk && !fsm_walk_tail) | walk_follow | walk_again;
      walk_to_tail  <= fsm_walk && fsm_walk_tail;
      if (piece_flush) begin
        walk_active <= 1'b1;
        walk_done   <= 1'b0;
      end else if (state == S_PICK || state == S_FINAL) begin
        walk_active <= 1'b0;
      end else if (piece_push && walk_idx == walk_stop) begin
        walk_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (piece_push) begin
      walk_resume <= walk_desc[26:18];
    end
  end

  // Tail descriptor
  always_ff @(posedge clk) begin
    if (walk_data_valid && walk_to_tail) begin
      tail_idx <= walk_idx;
      tail_sn  <= walk_desc[17:0];
      tail_last <= {walk_desc[42:32], walk_desc[31:27]};
    end
  end

  always_ff @(posedge clk) begin
    tail_end <= tail_last + 16'd1;
  end

  assign new_unsent = q_valid && !(next_new == tail && new_so == tail_end);

  // Piece queue, head in slot 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_count <= 3'd0;
    end else if (piece_flush || state == S_PICK) begin
      piece_count <= 3'd0;
    end else begin
      piece_count <= piece_count + 3'(piece_push) - 3'(piece_pop) - 3'(piece_pop2);
    end
  end

  always_ff @(posedge clk) begin
    if (piece_pop2) begin
      popped_next <= piece_next[1];
    end else if (piece_pop) begin
      popped_next <= piece_next[0];
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] slot;
    if (piece_pop2) begin
      for (int i = 0; i < 2; i++) begin
        piece_idx[i]      <= piece_idx[i + 2];
        piece_sn[i]       <= piece_sn[i + 2];
        piece_lastbyte[i] <= piece_lastbyte[i + 2];
        piece_total[i]    <= piece_total[i + 2];
        piece_next[i]     <= piece_next[i + 2];
      end
    end else if (piece_pop) begin
      for (int i = 0; i < 3; i++) begin
        piece_idx[i]      <= piece_idx[i + 1];
        piece_sn[i]       <= piece_sn[i + 1];
        piece_lastbyte[i] <= piece_lastbyte[i + 1];
        piece_total[i]    <= piece_total[i + 1];
        piece_next[i]     <= piece_next[i + 1];
      end
    end
    slot = piece_count - 3'(piece_pop) - 3'(piece_pop2);
    if (piece_push && slot < 3'd4) begin
      piece_idx[slot[1:0]]      <= walk_idx;
      piece_sn[slot[1:0]]       <= walk_desc[17:0];
      piece_lastbyte[slot[1:0]] <= {walk_desc[42:32], walk_desc[31:27]};
      piece_total[slot[1:0]]    <= walk_desc[58:43];
      piece_next[slot[1:0]]     <= walk_desc[26:18];
    end
  end

  // CONTROL
  logic [17:0] entry_age;
  logic        entry_stale;
  logic [8:0]  after_piece;

  assign entry_age   = (rx_rd_data[17:0] - tx_next_ack) & sn_mask;
  assign entry_stale = sn18 ? entry_age[17] : entry_age[11];
  assign after_piece = (pdu_so[4:0] == 5'd0) ? popped_next : head_idx;

  always_comb begin
    fsm_walk      = 1'b0;
    fsm_walk_tail = 1'b0;
    fsm_walk_idx  = tail;
    st_rd_valid   = 1'b0;
    st_rd_bearer  = list[found_pos];
    rx_rd_valid   = 1'b0;
    rx_rd_idx     = r_head;
    rx_free_valid = 1'b0;
    rx_free_idx   = entry_idx;
    case (state)
      S_PICK: begin
        st_rd_valid = found && !pick_blocked && (remain >= 16'd3) && !grant_end_sent;
      end
      S_ROW2: begin
        rx_rd_valid   = st_row[82] && st_cfg[0];
        rx_rd_idx     = st_row[90:83];
        fsm_walk      = st_row[37] && st_cfg[0];
        fsm_walk_tail = 1'b1;
        fsm_walk_idx  = st_row[55:47];
      end
      S_RETX_WAIT: begin
        if (rx_rd_done && entry_stale) begin
          rx_free_valid = 1'b1;
          rx_free_idx   = r_head;
          rx_rd_valid   = (r_head != r_tail);
          rx_rd_idx     = rx_rd_data[55:48];
        end else if (rx_rd_done) begin
          fsm_walk     = 1'b1;
          fsm_walk_idx = rx_rd_data[26:18];
        end
      end
      S_NEW_START: begin
        fsm_walk     = q_valid && (remain >= 16'd3) && !grant_end_sent;
        fsm_walk_idx = next_new;
      end
      S_AFTER: begin
        if (pdu_retx && pdu_whole) begin
          rx_free_valid = 1'b1;
          rx_rd_valid   = !entry_last && (remain >= 16'd3) && !grant_end_sent;
          rx_rd_idx     = entry_next;
        end
      end
      default: begin
      end
    endcase
  end

  // NACK flags follow the entry that starts in the piece
  always_comb begin
    nack_clear_valid = 1'b0;
    nack_clear_idx   = entry_desc;
    nack_move_valid  = 1'b0;
    nack_move_idx    = after_piece;
    if (state == S_AFTER && pdu_retx) begin
      if (pdu_whole) begin
        nack_clear_valid = 1'b1;
      end else if (after_piece != entry_desc) begin
        nack_clear_valid = 1'b1;
        nack_move_valid  = 1'b1;
      end
    end
  end

  // Remaining range of a partly sent entry
  logic [8:0] after_piece_q;

  assign rx_op_valid = (state == S_UPDATE);
  assign rx_op_idx   = entry_idx;
  assign rx_op_data  = {32'd0, pdu_so[4:0], after_piece_q, 18'd0};

  // Final state operation
  row_t final_row;

  always_comb begin
    final_row                   = '0;
    final_row.tx_next           = tx_next;
    final_row.partial           = partial;
    final_row.next_new          = next_new;
    final_row.new_so            = new_so;
    final_row.r_head            = r_head;
    final_row.r_valid           = r_valid;
    final_row.pdu_without_poll  = pdu_count;
    final_row.byte_without_poll = byte_count;
  end

  assign st_op_valid = (state == S_FINAL) && !release_busy && !rx_update_pending;
  assign st_op_bearer = bearer;
  assign st_op_arg   = final_row;
  assign st_op_aux   = {9'd0, tail};
  assign st_op_flags = {1'b0, all_sent, retx_moved, new_moved};

  // A grant is taken only when its first bearer cannot find its row still being written.
  logic ready_next;

  assign ready_next = sweep_done && !mbist_lock && (!release_busy || st_resp_valid) && !slot_busy;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      gnt_ready      <= 1'b0;
      slot_busy      <= 1'b0;
      release_busy   <= 1'b0;
      grant_sent     <= 1'b0;
      grant_end_sent <= 1'b0;
    end else begin
      // Hold slots
      if (st_resp_valid) begin
        release_busy <= 1'b0;
      end
      if (st_rd_valid) begin
        slot_busy   <= 1'b1;
        slot_bearer <= st_rd_bearer;
      end

      // Plans of this grant
      if (beat_fire || extra_fire) begin
        grant_sent <= 1'b1;
      end
      if ((beat_fire && !beat_to_held && beat.user[8]) || (held_release && held_end) || extra_fire) begin
        grant_end_sent <= 1'b1;
      end

      gnt_ready <= 1'b0;

      case (state)
        S_IDLE: begin
          gnt_ready <= !take_grant && ready_next;
          if (take_grant) begin
            remain         <= gnt_bytes;
            list           <= gnt_bearer;
            list_count     <= (gnt_count > 3'd4) ? 3'd4 : gnt_count;
            list_next      <= 3'd0;
            served         <= 4'd0;
            grant_sent     <= 1'b0;
            grant_end_sent <= 1'b0;
            state          <= S_PICK;
          end
        end

        S_PICK: begin
          if (st_rd_valid) begin
            bearer            <= st_rd_bearer;
            list_next         <= 3'(found_pos) + 3'd1;
            served[found_pos] <= 1'b1;
            state             <= S_ROW1;
          end else if (!found || remain < 16'd3 || grant_end_sent) begin
            state <= S_END;
          end
        end

        S_ROW1: begin
          state <= S_ROW2;
        end

        S_ROW2: begin
          sn18        <= st_cfg[1];
          poll_pdu    <= st_cfg[15:8];
          poll_byte   <= st_cfg[23:16];
          tx_next     <= st_row[17:0];
          tx_next_ack <= st_row[35:18];
          partial     <= st_row[36];
          q_valid     <= st_row[37] && st_cfg[0];
          tail        <= st_row[55:47];
          next_new    <= st_row[64:56];
          new_so      <= st_row[80:65];
          r_valid     <= st_row[82] && st_cfg[0];
          r_head      <= st_row[90:83];
          r_tail      <= st_row[98:91];
          pdu_count   <= st_row[106:99];
          byte_count  <= st_row[126:107];
          new_moved   <= 1'b0;
          retx_moved  <= 1'b0;
          all_sent    <= !st_row[37] || !st_cfg[0];
          walk_stop   <= st_row[55:47];
          pdu_retx    <= 1'b1;
          if (!st_cfg[0]) begin
            state <= S_FINAL;
          end else if (st_row[82]) begin
            state <= S_RETX_WAIT;
          end else begin
            state <= S_NEW_START;
          end
        end

        // The entry is used in the cycle its read data is registered
        S_RETX_WAIT: begin
          if (rx_rd_done) begin
            entry_idx  <= r_head;
            entry_sn   <= rx_rd_data[17:0];
            entry_desc <= rx_rd_data[26:18];
            entry_off  <= rx_rd_data[31:27];
            entry_end  <= rx_rd_data[47:32] + 16'd1;
            entry_next <= rx_rd_data[55:48];
            entry_last <= (r_head == r_tail);
            pdu_retx   <= 1'b1;
            if (entry_stale) begin
              retx_moved <= 1'b1;
              if (r_head == r_tail) begin
                r_valid <= 1'b0;
                state   <= S_NEW_START;
              end else begin
                r_head <= rx_rd_data[55:48];
                state  <= S_RETX_WAIT;
              end
            end else begin
              state <= S_CUT;
            end
          end
        end

        S_NEW_START: begin
          pdu_retx  <= 1'b0;
          new_start <= new_so;
          if (fsm_walk) begin
            state <= S_NEW_CHECK;
          end else begin
            state <= S_FINAL;
          end
        end

        S_NEW_CHECK: begin
          if (piece_count != 3'd0) begin
            if (new_so > piece_lastbyte[0]) begin
              if (head_idx == walk_stop) begin
                all_sent <= 1'b1;
                state    <= S_FINAL;
              end else begin
                new_start <= (new_so == head_total) ? 16'd0 : new_so;
                state     <= S_CUT;
              end
            end else begin
              state <= S_CUT;
            end
          end
        end

        S_CUT: begin
          if (grant_end_sent || (piece_count != 3'd0 && cut_none)) begin
            state <= S_FINAL;
          end else if (cut_go) begin
            remain       <= cut_remain;
            pdu_sn       <= cut_sn;
            pdu_so       <= cut_so + 16'(cut_first_pay);
            pdu_left     <= cut_pay - 16'(cut_first_pay);
            pdu_whole    <= cut_whole;
            pdu_sdu_end  <= cut_sdu_end;
            pdu_more_sdu <= !head_is_tail_sdu;
            if (cut_poll) begin
              pdu_count  <= 8'd0;
              byte_count <= 20'd0;
            end else if (!pdu_retx) begin
              pdu_count  <= cut_pdu_count;
              byte_count <= cut_byte_count;
            end
            state <= cut_single ? S_AFTER : S_EMIT;
          end
        end

        S_EMIT: begin
          if (emit_go) begin
            pdu_so   <= emit_so_next;
            pdu_left <= pdu_left - 16'(emit_pay);
            if (emit_last) begin
              state <= S_AFTER;
            end
          end
        end

        S_AFTER: begin
          after_piece_q <= after_piece;
          if (pdu_retx) begin
            if (pdu_whole) begin
              retx_moved <= 1'b1;
              if (entry_last) begin
                r_valid <= 1'b0;
                state   <= S_NEW_START;
              end else begin
                r_head <= entry_next;
                state  <= rx_rd_valid ? S_RETX_WAIT : S_FINAL;
              end
            end else begin
              state <= S_UPDATE;
            end
          end else begin
            new_moved <= 1'b1;
            if (pdu_sdu_end) begin
              tx_next <= (pdu_sn + 18'd1) & sn_mask;
              partial <= 1'b0;
              if (!pdu_more_sdu) begin
                next_new <= tail_idx;
                new_so   <= pdu_so;
                all_sent <= 1'b1;
                state    <= S_FINAL;
              end else begin
                next_new  <= popped_next;
                new_so    <= 16'd0;
                new_start <= 16'd0;
                state     <= (remain >= 16'(base_len) + 16'd1 && !grant_end_sent) ? S_CUT : S_FINAL;
              end
            end else begin
              tx_next <= pdu_sn;
              partial <= 1'b1;
              new_so  <= pdu_so;
              if (pdu_so == tail_end && pdu_sn == tail_sn) begin
                next_new <= tail_idx;
                all_sent <= 1'b1;
              end else begin
                next_new <= after_piece;
              end
              state <= S_FINAL;
            end
          end
        end

        S_UPDATE: begin
          if (rx_op_ready) begin
            state <= S_FINAL;
          end
        end

        S_FINAL: begin
          // The remaining range of an entry lands before the row that names it.
          if (st_op_valid && st_op_ready) begin
            slot_busy      <= 1'b0;
            release_busy   <= 1'b1;
            release_bearer <= bearer;
            state          <= S_PICK;
          end
        end

        S_END: begin
          if (held_release || extra_fire || (grant_end_sent && !held_valid)) begin
            state <= S_DRAIN;
          end
        end

        // The end beat may still wait in the plan register; the next grant's first plan
        // comes six cycles after it is taken at the earliest.
        S_DRAIN: begin
          if (!held_valid) begin
            state     <= S_IDLE;
            gnt_ready <= ready_next;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Retransmission update in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_update_pending <= 1'b0;
    end else if (state == S_UPDATE && rx_op_ready) begin
      rx_update_pending <= 1'b1;
    end else if (rx_resp_valid) begin
      rx_update_pending <= 1'b0;
    end
  end

endmodule
