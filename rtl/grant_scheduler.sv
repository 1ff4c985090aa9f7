// Serves each grant's bearers, cuts AMD PDUs to the remaining budget and plans their output beats.
module grant_scheduler (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sweep_done,
  input  logic                       mbist_lock,
  input  logic                       status_purge,
  output logic                       grant_opening,
  input  logic                       flags_settling,

  // Grant
  input  logic                       gnt_valid,
  output logic                       gnt_ready,
  input  logic [15:0]                gnt_bytes,
  input  logic [31:0]                gnt_bearer,
  input  logic [2:0]                 gnt_count,

  // Pending flags
  input  logic [255:0]               pending,
  input  logic [255:0][1:0]          pdu_least,

  // Bearer state reads, hold and final operation
  output logic                       st_rd_valid,
  output logic [7:0]                 st_rd_bearer,
  input  logic [127:0]               st_row,
  input  logic [31:0]                st_cfg,
  output logic [bellbird_pkg::HOLD_SLOTS-1:0]      hold_valid,
  output logic [bellbird_pkg::HOLD_SLOTS-1:0][7:0] hold_bearer,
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
  output logic                       walk_spare,
  output logic [8:0]                 walk_start_idx,
  input  logic                       walk_data_valid,
  input  logic [8:0]                 walk_idx,
  input  logic [63:0]                walk_desc,
  output logic                       nack_clear_valid,
  output logic [8:0]                 nack_clear_idx,
  output logic                       nack_move_valid,
  output logic [8:0]                 nack_move_idx,
  output logic                       nack_test_valid,
  input  logic                       nack_query,

  // Flags given back by the parser's open status PDU
  input  logic                       status_busy,
  input  logic [7:0]                 status_bearer,
  input  logic                       drop_valid,
  input  logic [8:0]                 drop_idx,
  output logic                       drop_keep,       // the flag stays with the head cut into the piece

  // Beat plans
  output logic                       plan_valid,
  input  logic                       plan_ready,
  output bellbird_pkg::beat_plan_t   plan
);

  import bellbird_pkg::*;

  // STATE ROW FIELDS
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
    S_END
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
  logic             spec;
  logic             spec_miss;

  // GRANT INPUT REGISTERS
  // The pins are registered as they are; the grant is taken in the cycle after its edge.
  logic             gq_valid;
  logic             gq_ready;
  logic [15:0]      gq_bytes;
  logic [31:0]      gq_bearer;
  logic [2:0]       gq_count;
  logic [2:0]       gq_list_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gq_valid <= 1'b0;
      gq_ready <= 1'b0;
    end else begin
      gq_valid <= gnt_valid;
      gq_ready <= gnt_ready;
    end
  end

  always_ff @(posedge clk) begin
    gq_bytes  <= gnt_bytes;
    gq_bearer <= gnt_bearer;
    gq_count  <= gnt_count;
  end

  assign take_grant    = gq_valid & gq_ready;
  assign gq_list_count = (gq_count > 3'd4) ? 3'd4 : gq_count;

  // EARLY START
  // A grant that waited at the last edge keeps its fields, so while ready is high its input
  // registers already hold the grant taken at the next edge, and its first row is read a
  // cycle ahead of the take.
  logic             take_next;       // the waiting grant is taken at the next edge
  logic             early_clear;     // no bearer of the grant held too recently
  logic             early_q;         // the grant was started a cycle ahead of its take
  logic             early_dropped;   // and then not taken

  assign take_next     = gq_valid & gnt_ready;
  assign early_dropped = early_q & !take_grant;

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
  logic         entry_shared;   // another pending entry starts in the same piece and owns its flag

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
  logic              look_valid;      // the next candidate's row was read one cycle behind
  logic [7:0]        look_bearer;
  logic [1:0]        look_pos;
  logic              release_busy;
  logic [7:0]        release_bearer;

  // LAST BEATS OF A BEARER
  // A bearer's last PDU hands its remaining beats to the drain once they are certain, so that
  // the reads for the next bearer or the next grant overlap them.
  logic              drain_valid;
  logic              drain_end;       // the last beat ends the grant
  logic [7:0]        drain_bearer;
  logic [4:0]        drain_so;        // SO of the next byte within its block
  logic [7:0]        drain_left;
  logic [3:0][8:0]   drain_idx;
  logic              drain_start;
  logic              drain_stop;      // the grant ends with the drain
  logic              drain_more;      // a later bearer of the grant sends
  logic              drain_fire;
  logic              drain_last;
  logic [4:0]        drain_pay;
  logic              drain_spill;
  logic              drain_cross;
  beat_plan_t        drain_beat;

  assign hold_valid[0]  = slot_busy;
  assign hold_bearer[0] = slot_bearer;
  assign hold_valid[1]  = release_busy | drain_valid;
  assign hold_bearer[1] = release_bearer;
  assign hold_valid[2]  = look_valid;
  assign hold_bearer[2] = look_bearer;

  // PLAN OUTPUT AND HELD LAST BEAT
  beat_plan_t        plan_q;
  logic              held_valid;
  beat_plan_t        held_q;
  logic              out_free;
  logic              plan_free;       // the plan register is free for the state machine
  logic              beat_fire;
  beat_plan_t        beat;
  logic              beat_to_held;
  logic              held_release;
  logic              held_end;
  logic              extra_fire;
  beat_plan_t        extra_beat;

  // A plan that reads blocks keeps its bearer held until the output stage takes it, because
  // the bearer's last beat can wait here under backpressure after the drain has ended. A
  // re-establishment or a RELEASE could otherwise free its block, and a new SDU could be
  // written into it before the read. A taken plan reads its banks at the next edge, and a
  // read wins its bank, so the hold may end at the take.
  assign hold_valid[3]  = plan_valid && plan_q.rd0_en;
  assign hold_bearer[3] = plan_q.user[7:0];
  assign hold_valid[4]  = held_valid && held_q.rd0_en;
  assign hold_bearer[4] = held_q.user[7:0];

  assign out_free  = !plan_valid | plan_ready;
  assign plan_free = out_free & !drain_valid;
  assign plan      = plan_q;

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

  // A bearer is a candidate only if its next PDU can fit: bearer_state keeps the SN
  // length and whether the next PDU carries an SO, so that a bearer with too little budget
  // is passed over without a read.
  logic [3:0] take_ge;           // grant budget at least 3, 4, 5, 6
  logic [3:0] budget_ge;

  assign take_ge   = {gq_bytes >= 16'd6, gq_bytes >= 16'd5, gq_bytes >= 16'd4, gq_bytes >= 16'd3};
  assign budget_ge = {remain >= 16'd6, remain >= 16'd5, remain >= 16'd4, remain >= 16'd3};

  function automatic logic fits_least(input logic [1:0] least, input logic [3:0] ge);
    return ge[{least[0], least[1]}];
  endfunction

  // A bearer's flags follow its final operation only in the cycle after the response, so
  // until then they are taken from the operation. An SDU appended in that time waits for a
  // later grant, as does any SDU stored after the grant's read.
  logic       final_keeps;        // the final operation in flight leaves its bearer pending
  logic [1:0] final_least;

  function automatic logic pending_fits(input logic [7:0] b, input logic [3:0] ge);
    if (release_busy && b == release_bearer) begin
      return final_keeps && fits_least(final_least, ge);
    end
    return pending[b] && fits_least(pdu_least[b], ge);
  endfunction

  function automatic logic [1:0] pending_least(input logic [7:0] b);
    if (release_busy && b == release_bearer) begin
      return final_least;
    end
    return pdu_least[b];
  endfunction

  // The pending bits of the grant's bearers are registered before they steer the state
  // read. A bit set in the last cycle is seen one cycle late, which only means that data
  // stored in that cycle waits for a later grant.
  logic [3:0]      pend_q;
  logic [3:0][1:0] pend_least;      // header of the next PDU, kept to check the budget after a cut
  logic [3:0]      take_raw;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pend_q[i]     <= (state == S_IDLE) ? take_raw[i] : pending_fits(list[i], budget_ge);
      pend_least[i] <= (state == S_IDLE) ? pending_least(gq_bearer[8 * i +: 8]) : pending_least(list[i]);
    end
  end

  // At the take, the first pending bearer of the grant is looked up straight from the
  // pending flags, so that its row is read in that cycle.
  logic [3:0] take_pend;
  logic [1:0] take_pos;
  logic       take_hit;

  always_comb begin
    take_hit = 1'b0;
    take_pos = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      take_raw[i]  = pending_fits(gq_bearer[8 * i +: 8], take_ge);
      take_pend[i] = take_raw[i] && (3'(i) < gq_list_count);
      if (take_pend[i]) begin
        take_hit = 1'b1;
        take_pos = 2'(i);
      end
    end
  end

  logic spec_hit;

  assign spec_miss = spec & !spec_hit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = (3'(i) >= list_next) && (3'(i) < list_count) && pend_q[i];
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

  // In the response cycle the final operation waits in the write stage, where a read is
  // given its row.
  assign pick_blocked = release_busy && !st_resp_valid && release_bearer == list[found_pos];

  // Hold slots one cycle back
  logic [2:0]      hold_last_valid;
  logic [2:0][7:0] hold_last_bearer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_last_valid <= 3'd0;
    end else begin
      hold_last_valid <= hold_valid[2:0];
    end
  end

  always_ff @(posedge clk) begin
    hold_last_bearer <= hold_bearer[2:0];
  end

  // The state unit refuses the parser's operations, a RELEASE or a re-establishing CONFIG of a
  // held bearer. With empty grants of one bearer back to back, early reads would hold it every
  // other cycle, and a retry with an even period (the release engine's is 6) could meet a hold
  // each time.
  // An early read therefore needs its bearer free in this cycle and the last, and every other
  // bearer of the grant free in this cycle, as they may be read at the next edge. Otherwise
  // the read waits for the take, which leaves two free cycles as before. This also keeps a
  // bearer whose final operation is in flight (slot 1) from being read ahead of the take.
  // The plan slots (3 and 4) are not counted here, so that the early read does not wait behind
  // the last beats of the grant before. A chain of grants of one bearer whose reads come at the
  // take can still hold it with no free cycle (review W4).
  logic [3:0] held_now;
  logic [3:0] held_last;

  always_comb begin
    held_now  = 4'd0;
    held_last = 4'd0;
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < 3; h++) begin
        if (hold_valid[h] && hold_bearer[h] == gq_bearer[8 * i +: 8]) begin
          held_now[i] = 1'b1;
        end
        if (hold_last_valid[h] && hold_last_bearer[h] == gq_bearer[8 * i +: 8]) begin
          held_last[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    early_clear = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < gq_list_count && (held_now[i] || (held_last[i] && take_pos == 2'(i)))) begin
        early_clear = 1'b0;
      end
    end
  end

  // CUT
  // Payload P = min(E - S + 1, R - H), with the budget left for the next PDU in the same cycle.
  // R - H is taken from registers that follow the budget a cycle behind; a cut never comes
  // in the cycle after the budget or the SN length changed.
  logic [16:0]  room_plain_q;
  logic [16:0]  room_so_q;
  logic [16:0]  room_plain_q3;    // and what must be left for a further PDU
  logic [16:0]  room_so_q3;
  logic [16:0]  room_plain_q4;
  logic [16:0]  room_so_q5;
  logic [16:0]  room_plain_q6;
  logic [16:0]  room_so_q6;
  logic [16:0]  room_plain_qb1;
  logic [16:0]  room_so_qb1;
  logic [16:0]  room_plain_qb3;
  logic [16:0]  room_so_qb3;
  logic         cut_so_field;

  always_ff @(posedge clk) begin
    room_plain_q   <= {1'b0, remain} - 17'(base_len);
    room_so_q      <= {1'b0, remain} - 17'(base_len) - 17'd2;
    room_plain_q3  <= {1'b0, remain} - 17'(base_len) - 17'd3;
    room_so_q3     <= {1'b0, remain} - 17'(base_len) - 17'd5;
    room_plain_q4  <= {1'b0, remain} - 17'(base_len) - 17'd4;
    room_so_q5     <= {1'b0, remain} - 17'(base_len) - 17'd7;
    room_plain_q6  <= {1'b0, remain} - 17'(base_len) - 17'd6;
    room_so_q6     <= {1'b0, remain} - 17'(base_len) - 17'd8;
    room_plain_qb1 <= {1'b0, remain} - 17'(base_len) - 17'(base_len) - 17'd1;
    room_so_qb1    <= {1'b0, remain} - 17'(base_len) - 17'(base_len) - 17'd3;
    room_plain_qb3 <= {1'b0, remain} - 17'(base_len) - 17'(base_len) - 17'd3;
    room_so_qb3    <= {1'b0, remain} - 17'(base_len) - 17'(base_len) - 17'd5;
  end

  // Limit of the next cut, set in the cycle before it. For new data it is the SO at which the
  // budget ends (R - H + S); for a retransmission it is E + 1 - off - (R - H), for both header
  // lengths, to be compared with the SO of the piece that arrives in the cut cycle.
  logic signed [17:0] lim_q;
  logic signed [17:0] lim_so_q;

  function automatic logic signed [17:0] new_limit(input logic [15:0] budget, input logic [2:0] base,
                                                   input logic [15:0] so);
    return $signed({2'b00, budget}) - $signed(18'(base)) - ((so != 16'd0) ? 18'sd2 : 18'sd0)
           + $signed({2'b00, so});
  endfunction

  function automatic logic signed [17:0] retx_limit(input logic [16:0] room, input logic [15:0] so_end,
                                                    input logic [4:0] off);
    return $signed({2'b00, so_end}) + 18'sd1 - $signed({13'd0, off}) - $signed({room[16], room});
  endfunction

  // The payload fits a budget that is not negative
  function automatic logic fits(input logic [16:0] avail, input logic [16:0] room);
    return !room[16] && (avail[15:0] <= room[15:0]);
  endfunction

  logic [8:0]   head_idx;
  logic [15:0]  head_total;
  logic         head_is_tail_sdu;
  logic [15:0]  cut_so;
  logic [15:0]  cut_end;
  logic [2:0]   cut_hlen;
  logic [16:0]  cut_room;
  logic [16:0]  cut_avail;
  logic signed [17:0] cut_limit;
  logic signed [17:0] cut_after;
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
  logic         bc_add;           // the last cut counts in PDU_ and BYTE_WITHOUT_POLL
  logic         bc_clear;         // the last cut set the poll bit
  logic [15:0]  bc_pay;
  logic         cut_trigger;
  logic         cut_empty_after;
  logic [4:0]   cut_first_room;
  logic [4:0]   cut_first_pay;
  logic         cut_single;
  logic [39:0]  cut_hdr;
  logic         cut_spill;
  logic [17:0]  cut_sn;
  logic [4:0]   cut_so_low;
  logic         so_field_q;       // the next PDU's header has the SO field
  logic [4:0]   so_low_q;         // the next PDU's SO within its block

  assign head_idx         = piece_idx[0];
  assign head_total       = piece_total[0];
  assign head_is_tail_sdu = (piece_sn[0] == tail_sn);
  assign cut_sn           = pdu_retx ? entry_sn : piece_sn[0];
  assign cut_so_low       = so_low_q;

  always_comb begin
    if (pdu_retx) begin
      cut_so  = {piece_lastbyte[0][15:5], entry_off};
      cut_end = entry_end;
    end else begin
      cut_so  = new_start;
      cut_end = head_is_tail_sdu ? tail_end : head_total;
    end
    cut_so_field = so_field_q;
    cut_hlen     = base_len + (cut_so_field ? 3'd2 : 3'd0);
    cut_room     = cut_so_field ? room_so_q : room_plain_q;
    cut_avail    = {1'b0, cut_end} - {1'b0, cut_so};
    cut_none     = cut_room[16] || cut_room == 17'd0;
    // Whole when E + 1 - S <= R - H, compared against the registered limit
    if (pdu_retx) begin
      cut_limit = cut_so_field ? lim_so_q : lim_q;
      cut_whole = cut_limit <= $signed({2'b00, piece_lastbyte[0][15:5], 5'd0});
      cut_after = $signed({2'b00, piece_lastbyte[0][15:5], 5'd0}) - cut_limit;
    end else begin
      cut_limit = lim_q;
      cut_whole = $signed({2'b00, cut_end}) <= cut_limit;
      cut_after = cut_limit - $signed({2'b00, cut_end});
    end
    cut_pay     = cut_whole ? cut_avail[15:0] : cut_room[15:0];
    cut_remain  = cut_whole ? cut_after[15:0] : 16'd0;
    cut_sdu_end = cut_whole && (cut_end == head_total);
    cut_si      = {cut_so_field, !cut_sdu_end};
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
    cut_byte_sum   = {1'b0, byte_count} + {5'd0, bc_pay};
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
  // The candidates are formed in parallel and the whole flag only selects among them.
  logic [15:0] cut_next_so;       // SO after the first beat
  logic [15:0] cut_next_left;     // payload after the first beat

  always_comb begin
    cut_first_room = 5'd16 - 5'(cut_hlen);
    cut_single     = cut_whole ? (cut_avail <= 17'(cut_first_room)) : (cut_room <= 17'(cut_first_room));
    cut_first_pay  = cut_single ? (cut_whole ? cut_avail[4:0] : cut_room[4:0]) : cut_first_room;
    cut_spill      = (5'(cut_so[3:0]) + cut_first_pay) > 5'd16;
    if (!cut_single) begin
      cut_next_so = cut_so + 16'(cut_first_room);
    end else if (cut_whole) begin
      cut_next_so = cut_end;
    end else begin
      cut_next_so = cut_so + cut_room[15:0];
    end
    cut_next_left = cut_whole ? (cut_end - cut_so - 16'(cut_first_room)) : (cut_room[15:0] - 16'(cut_first_room));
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

  // Smallest PDU of a bearer whose row has just been read. The SO field comes with a
  // retransmission head that starts past SO 0, or with no entry in a partly sent SDU.
  logic        row_skip;
  logic        row_empty;
  logic [4:0]  row_least;

  // The pending flags follow another unit's operation a few cycles after its row is written,
  // so a read can still find a bearer emptied meanwhile (by a re-establishment, for one). Such
  // a row has no entry, and no piece or every byte up to the tail sent, and it is left like a
  // bearer that cannot fit.
  assign row_empty = !st_row[82] && (!st_row[37] || (st_row[64:56] == st_row[55:47] && st_row[80:65] != 16'd0
                                                     && !st_row[36]));
  assign row_least = (st_cfg[1] ? 5'd4 : 5'd3) + ((st_row[82] ? st_row[127] : st_row[36]) ? 5'd2 : 5'd0);
  assign row_skip  = !st_cfg[0] || grant_end_sent || row_empty || (remain < 16'(row_least));

  // GRANT END DECISION
  // The last beat of a PDU carries grant_end, so a beat after the grant's first waits when the
  // rest of the grant is unknown.
  logic [3:0] later_certain;
  logic [3:0] later_possible;
  logic [3:0] later_open;       // later_possible outside the cut, from registers alone
  logic [3:0] later_sure;       // later_certain outside the cut, from registers alone
  logic [3:0] fit_least;        // the bearer's smallest next PDU fits the budget left
  logic [3:0] fit_most;         // its next PDU fits even with an SO field
  logic [3:0] fit_open;         // fit_least outside the cut, from registers alone
  logic [3:0] fit_sure;         // fit_most outside the cut, from registers alone
  logic       here_certain;
  logic       here_possible;
  logic       more_certain;
  logic       end_certain;
  logic       rem_ge3;
  logic       rem_ge6;
  logic       rem_gb1;          // room for a header and one byte
  logic       rem_gb3;
  logic       decide_single;
  logic       decide_whole;
  logic       decide_sdu_end;
  logic       decide_more_sdu;

  // In the cut the budget left is compared through the payload against registered budgets,
  // so that no subtraction of the cut lies before the comparisons.
  assign decide_single   = (state == S_CUT);
  assign decide_whole    = decide_single ? cut_whole : pdu_whole;
  assign decide_sdu_end  = decide_single ? cut_sdu_end : pdu_sdu_end;
  assign decide_more_sdu = decide_single ? !head_is_tail_sdu : pdu_more_sdu;

  // The row read ahead stays in the row register: a later PDU of that bearer needs at
  // least its smallest header and one byte.
  logic        rem_look;
  logic [4:0]  look_least;
  logic [16:0] room_look_plain_q;
  logic [16:0] room_look_so_q;

  assign look_least = row_least;

  always_ff @(posedge clk) begin
    room_look_plain_q <= {1'b0, remain} - 17'(base_len) - 17'(look_least);
    room_look_so_q    <= {1'b0, remain} - 17'(base_len) - 17'd2 - 17'(look_least);
  end

  always_comb begin
    if (decide_single && !cut_none) begin
      rem_look = cut_whole && fits(cut_avail, cut_so_field ? room_look_so_q : room_look_plain_q);
    end else begin
      rem_look = (remain >= 16'(look_least));
    end
  end

  always_comb begin
    if (decide_single) begin
      rem_ge3 = cut_whole && fits(cut_avail, cut_so_field ? room_so_q3 : room_plain_q3);
      rem_ge6 = cut_whole && fits(cut_avail, cut_so_field ? room_so_q6 : room_plain_q6);
      rem_gb1 = cut_whole && fits(cut_avail, cut_so_field ? room_so_qb1 : room_plain_qb1);
      rem_gb3 = cut_whole && fits(cut_avail, cut_so_field ? room_so_qb3 : room_plain_qb3);
    end else begin
      rem_ge3 = (remain >= 16'd3);
      rem_ge6 = (remain >= 16'd6);
      rem_gb1 = (remain >= 16'(base_len) + 16'd1);
      rem_gb3 = (remain >= 16'(base_len) + 16'd3);
    end
  end

  // The pending flags were registered against the budget before the cut, so the budget
  // after it is checked here against each bearer's next header. A bearer whose next PDU may
  // be a retransmission with an SO field sends for certain only if that header fits too,
  // except the bearer read ahead, whose row tells whether it retransmits. In the cut each
  // bearer's budget register is chosen ahead of the payload compare, to keep the compare
  // the last step before the grant end decision.
  logic [3:0][16:0] room_plain_ge;    // budget left after a cut at least 3, 4, 5, 6
  logic [3:0][16:0] room_so_ge;

  assign room_plain_ge = {room_plain_q6, room_so_q3, room_plain_q4, room_plain_q3};
  assign room_so_ge    = {room_so_q6, room_so_q5, room_plain_q6, room_so_q3};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0]  least_sel;
      logic [1:0]  most_sel;
      logic [16:0] least_room;
      logic [16:0] most_room;
      least_sel   = {pend_least[i][0], pend_least[i][1]};
      most_sel    = {1'b1, pend_least[i][1]};
      least_room  = cut_so_field ? room_so_ge[least_sel] : room_plain_ge[least_sel];
      most_room   = cut_so_field ? room_so_ge[most_sel] : room_plain_ge[most_sel];
      fit_open[i] = fits_least(pend_least[i], budget_ge);
      fit_sure[i] = fits_least({pend_least[i][1], 1'b1}, budget_ge);
      if (decide_single && !cut_none) begin
        fit_least[i] = cut_whole && fits(cut_avail, least_room);
        fit_most[i]  = cut_whole && fits(cut_avail, most_room);
      end else begin
        fit_least[i] = fit_open[i];
        fit_most[i]  = fit_sure[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic was_served;
      logic ahead;
      logic look_here;
      was_served = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (served[k] && list[k] == list[i]) begin
          was_served = 1'b1;
        end
      end
      ahead     = (3'(i) >= list_next) && (3'(i) < list_count) && !was_served;
      look_here = look_valid && look_pos == 2'(i);
      // A bearer already served in this grant sends nothing more in it: data stored since
      // then waits for a later grant.
      later_possible[i] = (ahead || (look_here && rem_look)) && pend_q[i] && fit_least[i];
      later_certain[i]  = (ahead ? fit_most[i] : (look_here && rem_look && (!st_row[82] || fit_most[i])))
                          && pend_q[i] && fit_least[i];
      later_open[i]     = (ahead || (look_here && (remain >= 16'(look_least)))) && pend_q[i] && fit_open[i];
      later_sure[i]     = (ahead ? fit_sure[i] : (look_here && (remain >= 16'(look_least)) && (!st_row[82] || fit_sure[i])))
                          && pend_q[i] && fit_open[i];
    end
  end

  always_comb begin
    if (pdu_retx) begin
      here_certain  = decide_whole && new_unsent && rem_gb3;
      here_possible = decide_whole && (!entry_last || (new_unsent && rem_gb1));
    end else begin
      here_certain  = decide_sdu_end && decide_more_sdu && rem_gb1;
      here_possible = here_certain;
    end
    more_certain = rem_ge3 && (here_certain || (|later_certain));
    end_certain  = !rem_ge3 || (!here_possible && !(|later_possible));
  end

  // BEAT BUILD
  logic cut_go;
  logic emit_go;
  logic beat_is_last;

  // A beat that runs into the next piece names it through the head's next pointer.
  // A beat of new data that can reach past a short last piece after the head takes that
  // piece out of the queue with the head, so it waits until that piece has arrived. Once the
  // walk has queued its stop piece, that piece is the head, and the short piece was not stored
  // when the row was read (the SDU was open then), so the cut ends at the stored end without a
  // wait. A retransmission needs no wait, as the queue is walked afresh after each entry.
  logic       head_ready;
  logic [4:0] beat_so;
  logic [4:0] head_left;
  logic [5:0] reach;
  logic        head_short;
  logic       to_end;

  assign beat_so    = (state == S_CUT) ? so_low_q : pdu_so[4:0];
  assign head_left  = piece_lastbyte[0][4:0] - beat_so;
  // A full head piece is followed by a short last piece when the SDU ends 1 to 15 bytes
  // into the next block.
  assign head_short = (piece_total[0][15:5] == piece_lastbyte[0][15:5] + 11'd1)
                      && (piece_total[0][4:0] != 5'd0) && !piece_total[0][4]
                      && (piece_lastbyte[0][4:0] == 5'd31);
  assign reach      = {1'b0, head_left} + {2'd0, piece_total[0][3:0]};
  assign to_end     = !pdu_retx && ((state == S_CUT) || pdu_sdu_end);
  assign head_ready = (piece_count != 3'd0)
                      && !(head_short && (reach <= 6'd15) && to_end && (piece_count == 3'd1) && !walk_done);
  assign cut_go  = (state == S_CUT) && head_ready && !cut_none && !grant_end_sent
                   && plan_free && !held_valid;
  assign emit_go = (state == S_EMIT) && head_ready && plan_free && !held_valid;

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

  // The grant's first beat is never held: with the end still open it leaves without
  // grant_end, and an empty beat ends the grant when nothing more is sent. That covers a
  // later entry that turns out stale and a later bearer whose next header is not known yet.
  assign beat_fire    = cut_go | emit_go;
  assign beat_to_held = beat_fire && beat_is_last && !more_certain && !end_certain && grant_sent;

  // Piece pops: the head leaves once the next payload byte lies past it. A short last
  // piece of an SDU can end in the same beat as the piece before it, so two may leave.
  // For the first beat the pop is decided without the payload sum: the beat passes the
  // head when the payload, the first beat's room and the budget all pass it. The head
  // holds cut_so, so the gaps are offsets within a block.
  logic [5:0]  head_gap;        // head bytes from cut_so on, minus one
  logic [6:0]  head_gap2;
  logic        end_past;        // the PDU's range reaches the head's end; new data always does
  logic        end_past2;
  logic        cut_pop;
  logic        cut_pop2;
  logic        emit_pop;
  logic        emit_pop2;

  assign head_gap  = {1'b0, piece_lastbyte[0][4:0]} - {1'b0, cut_so_low};
  assign head_gap2 = {1'b0, head_gap} + {2'd0, piece_lastbyte[1][4:0]} + 7'd1;
  assign end_past  = !pdu_retx || (entry_end > piece_lastbyte[0]);
  assign end_past2 = !pdu_retx || (entry_end > piece_lastbyte[1]);

  always_comb begin
    cut_pop   = (cut_first_room > head_gap[4:0]) && end_past
                && !cut_room[16] && ((cut_room[15:5] != 11'd0) || (cut_room[4:0] > head_gap[4:0]));
    cut_pop2  = ({2'd0, cut_first_room} > head_gap2) && end_past2
                && !cut_room[16] && ((cut_room[15:6] != 10'd0) || ({1'b0, cut_room[5:0]} > head_gap2));
    emit_pop  = emit_so_next > piece_lastbyte[0];
    emit_pop2 = emit_so_next > piece_lastbyte[1];
  end

  always_comb begin
    piece_pop  = 1'b0;
    piece_pop2 = 1'b0;
    if (cut_go || emit_go) begin
      piece_pop  = cut_go ? cut_pop : emit_pop;
      piece_pop2 = piece_pop && piece_count >= 3'd2 && (cut_go ? cut_pop2 : emit_pop2)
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

  assign later_any = |later_possible;

  assign end_now = (state == S_END)
                   || (state == S_CUT && piece_count != 3'd0 && cut_none && !later_any && !grant_end_sent)
                   || (state == S_ROW1 && spec_miss && !st_rd_valid && !early_dropped);

  always_comb begin
    extra_beat         = '0;
    extra_beat.last    = 1'b1;
    extra_beat.user[8] = 1'b1;
    held_release       = 1'b0;
    held_end           = 1'b0;
    extra_fire         = 1'b0;
    if (held_valid && plan_free) begin
      if (fire_wanted) begin
        held_release = 1'b1;
      end else if (end_now) begin
        held_release = 1'b1;
        held_end     = 1'b1;
      end
    end else if (end_now && !held_valid && plan_free && !grant_end_sent) begin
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
      end else if (drain_fire) begin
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

  // Both registers take every beat; plan_valid and held_valid tell which one holds it.
  always_ff @(posedge clk) begin
    if (held_release) begin
      plan_q         <= held_q;
      plan_q.user[8] <= held_end;
    end else if (beat_fire) begin
      plan_q <= beat;
    end else if (extra_fire) begin
      plan_q <= extra_beat;
    end else if (drain_fire) begin
      plan_q <= drain_beat;
    end
    if (beat_fire) begin
      held_q <= beat;
    end
  end

  // DRAIN
  // The pieces left are the queue's, all walked, one SDU in block order, so a beat that
  // reaches the next block boundary moves to the next piece.
  assign drain_fire = drain_valid && out_free;

  always_comb begin
    drain_last          = (drain_left <= 8'd16);
    drain_pay           = drain_last ? drain_left[4:0] : 5'd16;
    drain_spill         = (5'(drain_so[3:0]) + drain_pay) > 5'd16;
    drain_cross         = ({1'b0, drain_so} + {1'b0, drain_pay}) >= 6'd32;
    drain_beat          = '0;
    drain_beat.rd0_en   = 1'b1;
    drain_beat.rd0_beat = {drain_idx[0], drain_so[4]};
    drain_beat.rd1_en   = drain_spill;
    drain_beat.rd1_beat = drain_so[4] ? {drain_idx[1], 1'b0} : {drain_idx[0], 1'b1};
    drain_beat.shift    = drain_so[3:0];
    drain_beat.nbytes   = drain_pay;
    drain_beat.last     = drain_last;
    drain_beat.user     = {7'd0, drain_last && drain_end, drain_bearer};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (drain_start) begin
      drain_valid <= 1'b1;
    end else if (drain_fire && drain_last) begin
      drain_valid <= 1'b0;
    end
  end

  // The beat planned in the start cycle is not the drain's
  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_end    <= drain_stop;
      drain_bearer <= bearer;
      drain_so     <= emit_go ? emit_so_next[4:0] : pdu_so[4:0];
      drain_left   <= emit_go ? 8'(pdu_left - 16'(emit_pay)) : pdu_left[7:0];
      drain_idx[3] <= piece_idx[3];
      for (int i = 0; i < 3; i++) begin
        drain_idx[i] <= (emit_go && piece_pop) ? piece_idx[i + 1] : piece_idx[i];
      end
    end else if (drain_fire) begin
      drain_so   <= drain_so + drain_pay;
      drain_left <= drain_left - 8'(drain_pay);
      if (drain_cross) begin
        drain_idx[2:0] <= drain_idx[3:1];
      end
    end
  end

  // WALK
  // A walk read follows the next pointer straight from the macro while the queue has room.
  assign arriving    = walk_data_valid && walk_to_queue;
  assign piece_flush = fsm_walk && !fsm_walk_tail;
  assign piece_push  = arriving && !piece_flush;
  assign walk_follow = !fsm_walk && walk_active && arriving && (walk_idx != walk_stop)
                       && (piece_count <= 3'd2);
  assign walk_again  = !fsm_walk && walk_active && !walk_done
                       && (piece_count <= 3'd3) && !walk_data_valid;

  always_comb begin
    walk_en        = fsm_walk | walk_follow | walk_again;
    walk_start     = fsm_walk | walk_again;
    walk_start_idx = fsm_walk ? fsm_walk_idx : walk_resume;
  end

  // A read is spare, and may be refused, only while three pieces are held, counting the one
  // arriving. Three cycles of plans never use more than three pieces (a beat moves 16 bytes, only
  // an SDU's last piece is under 32 bytes, and a PDU ends with a cycle without a beat), so a
  // refused read, issued again in the next cycle, still brings its piece before a plan needs it.
  // The first three reads of a walk are never spare, which keeps a grant's first beat in its bound.
  assign walk_spare = !fsm_walk && ((piece_count >= 3'd3) || (piece_count == 3'd2 && arriving));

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
    if (state == S_IDLE) begin
      st_rd_bearer = gq_bearer[8 * take_pos +: 8];
    end
    rx_rd_valid   = 1'b0;
    rx_rd_idx     = r_head;
    rx_free_valid = 1'b0;
    rx_free_idx   = entry_idx;
    case (state)
      // The first bearer's row is read a cycle ahead of the take, or at the take; its
      // pending bit, seen a cycle later, may call the read off.
      S_IDLE: begin
        st_rd_valid = (take_grant || (take_next && early_clear))
                      && (gq_list_count != 3'd0) && (gq_bytes >= 16'd3);
      end
      S_PICK: begin
        st_rd_valid = !look_valid && found && !pick_blocked && (remain >= 16'd3) && !grant_end_sent;
      end
      // The next candidate's row is read one cycle behind, in case this bearer has
      // nothing that fits.
      S_ROW1: begin
        st_rd_valid = found && !pick_blocked && (remain >= 16'd3) && !grant_end_sent
                      && (spec_miss || list[found_pos] != bearer) && !early_dropped;
      end
      // A bearer whose next PDU cannot fit is left at once, with no operation, and the next
      // bearer's row is read in the same cycle.
      S_ROW2: begin
        rx_rd_valid   = st_row[82] && st_cfg[0] && !row_skip;
        rx_rd_idx     = st_row[90:83];
        fsm_walk      = st_row[37] && st_cfg[0] && !row_skip;
        fsm_walk_tail = 1'b1;
        fsm_walk_idx  = st_row[55:47];
        st_rd_valid   = row_skip && found && !pick_blocked && (remain >= 16'd3) && !grant_end_sent;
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
      // The next entry is read even with the budget spent, so that the final operation
      // knows whether the new head starts past SO 0.
      S_AFTER: begin
        if (pdu_retx && pdu_whole) begin
          rx_free_valid = 1'b1;
          rx_rd_valid   = !entry_last;
          rx_rd_idx     = entry_next;
        end
      end
      default: begin
      end
    endcase
  end

  // Remaining range of a partly sent entry
  logic [8:0] after_piece_q;

  // FLAGS OF THE PARSER'S OPEN PDU
  // A grant can cut the head of the parser's bearer into a piece flagged by an entry of the
  // open PDU, and mark it shared. When that PDU is aborted, the flag must stay and the head
  // must own it. Only a head is ever cut, so one record is enough.
  logic       share_valid;      // the head of the parser's bearer shares a flag of the open PDU
  logic [7:0] share_idx;
  logic [8:0] share_piece;
  logic       share_new;        // it has just been cut into that piece
  logic       cut_moved;        // the entry in S_UPDATE starts in a new piece
  logic       drop_hit_new;
  logic [7:0] keep_idx;
  logic       keep_leaves;      // the head leaves the piece in the cycle of the keep
  logic       own_valid;        // entry own_idx owns its flag although its shared bit is set
  logic [7:0] own_idx;
  logic       own_sent;
  logic       own_pending;      // its update is in the list's pipeline
  logic       own_hit;
  logic       shared_now;       // entry_shared with the hand-over applied

  assign share_new    = (state == S_UPDATE) && cut_moved && entry_shared && status_busy && bearer == status_bearer;
  assign drop_hit_new = share_new && drop_idx == after_piece_q;
  assign drop_keep    = drop_valid && ((share_valid && drop_idx == share_piece) || drop_hit_new);
  assign keep_idx     = drop_hit_new ? entry_idx : share_idx;
  assign keep_leaves  = (state == S_AFTER) && pdu_retx && entry_idx == keep_idx && (pdu_whole || nack_move_valid);
  assign own_hit      = own_valid && entry_idx == own_idx;
  assign shared_now   = entry_shared && !own_hit && !(drop_keep && keep_idx == entry_idx);

  always_ff @(posedge clk) begin
    if (!rst_n || !status_busy) begin
      share_valid <= 1'b0;
    end else if (share_new && !drop_keep) begin
      share_valid <= 1'b1;
      share_idx   <= entry_idx;
      share_piece <= after_piece_q;
    end else if (drop_keep || ((state == S_AFTER) && pdu_retx && entry_idx == share_idx
                               && (pdu_whole || nack_move_valid))) begin
      share_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_AFTER) begin
      cut_moved <= nack_move_valid;
    end
  end

  // Hand-over, until the list holds the cleared bit or the entry leaves its piece
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid   <= 1'b0;
      own_sent    <= 1'b0;
      own_pending <= 1'b0;
    end else begin
      if (rx_op_ready && state != S_UPDATE) begin
        own_sent    <= 1'b1;
        own_pending <= 1'b1;
      end else if (rx_resp_valid && own_pending) begin
        own_pending <= 1'b0;
        if (own_sent) begin
          own_valid <= 1'b0;
        end
      end
      if (drop_keep && !keep_leaves) begin
        own_valid <= 1'b1;
        own_idx   <= keep_idx;
        own_sent  <= 1'b0;
      end else if (own_valid && ((rx_free_valid && rx_free_idx == own_idx)
                                 || (state == S_AFTER && pdu_retx && own_hit && nack_move_valid))) begin
        own_valid <= 1'b0;
      end
    end
  end

  // NACK flags follow the entry that starts in the piece. An entry whose remainder moves into
  // a piece that is already flagged shares the flag with the entry that set it, which is served
  // after it, so it leaves the flag alone when it is sent whole or moves on. The test of a cut
  // entry uses the parser's flag port, and the parser waits in that cycle.
  assign nack_test_valid = (state == S_AFTER) && pdu_retx && !pdu_whole;

  always_comb begin
    nack_clear_valid = 1'b0;
    nack_clear_idx   = entry_desc;
    nack_move_valid  = 1'b0;
    nack_move_idx    = after_piece;
    if (state == S_AFTER && pdu_retx) begin
      if (pdu_whole) begin
        nack_clear_valid = !shared_now;
      end else if (after_piece != entry_desc) begin
        nack_clear_valid = !shared_now;
        nack_move_valid  = 1'b1;
      end
    end
  end

  // Entry update of the grant, or the hand-over's. Only one is in flight at a time, so that
  // each answer is known by its order.
  assign rx_op_valid = (state == S_UPDATE) ? !own_pending
                                           : (own_valid && !own_sent && !own_pending && !rx_update_pending);
  assign rx_op_idx   = (state == S_UPDATE) ? entry_idx : own_idx;
  assign rx_op_data  = {5'd0, state != S_UPDATE, shared_now, 1'b1, 24'd0, pdu_so[4:0], after_piece_q, 18'd0};

  // Final state operation
  // A PDU of new data that runs to the bearer's stored end is the bearer's last in the
  // grant, so its operation can go out while the PDU's later beats are planned, and the
  // bearer stays held until the last beat. Any other last PDU of new data sends its
  // operation from S_AFTER, and the rest from S_FINAL.
  logic        final_early;
  logic        final_after;
  logic        final_sent;          // the early operation is out
  logic        final_issue;
  logic        op_all_sent;
  logic        op_keeps;
  logic        op_quiet;            // no state read since the operation went out
  row_t        final_row;

  // Row fields after the PDU in S_AFTER
  logic        after_more;          // the bearer goes on with the next SDU
  logic        after_at_tail;
  logic [17:0] after_tx_next;
  logic [8:0]  after_next_new;
  logic [15:0] after_new_so;
  logic        after_all_sent;

  assign after_more     = pdu_sdu_end && pdu_more_sdu && (remain >= 16'(base_len) + 16'd1) && !grant_end_sent;
  assign after_at_tail  = (pdu_so == tail_end) && (pdu_sn == tail_sn);
  assign after_tx_next  = pdu_sdu_end ? ((pdu_sn + 18'd1) & sn_mask) : pdu_sn;
  assign after_new_so   = (pdu_sdu_end && pdu_more_sdu) ? 16'd0 : pdu_so;
  assign after_all_sent = all_sent || (pdu_sdu_end ? !pdu_more_sdu : after_at_tail);

  always_comb begin
    if (pdu_sdu_end) begin
      after_next_new = pdu_more_sdu ? popped_next : tail_idx;
    end else begin
      after_next_new = after_at_tail ? tail_idx : after_piece;
    end
  end

  assign final_early = (state == S_EMIT) && !final_sent && !pdu_retx && pdu_whole && !pdu_more_sdu;
  assign final_after = (state == S_AFTER) && !final_sent && !pdu_retx && !after_more;

  always_comb begin
    final_row         = '0;
    final_row.r_head  = r_head;
    final_row.r_valid = r_valid;
    final_row.r_so    = r_valid && so_field_q;      // the head entry's while entries remain
    if (final_early || final_after) begin
      final_row.tx_next           = after_tx_next;
      final_row.partial           = !pdu_sdu_end;
      final_row.next_new          = final_early ? tail_idx : after_next_new;
      final_row.new_so            = final_early ? tail_end : after_new_so;
      // The poll counters take the cut one cycle late
      final_row.pdu_without_poll  = bc_clear ? 8'd0 : (bc_add ? cut_pdu_count : pdu_count);
      final_row.byte_without_poll = bc_clear ? 20'd0 : (bc_add ? cut_byte_count : byte_count);
    end else begin
      final_row.tx_next           = tx_next;
      final_row.partial           = partial;
      final_row.next_new          = next_new;
      final_row.new_so            = new_so;
      final_row.pdu_without_poll  = pdu_count;
      final_row.byte_without_poll = byte_count;
    end
  end

  assign op_all_sent  = final_early || (final_after ? after_all_sent : all_sent);
  // New data is known to remain only where the bearer sent some and stopped short of the end
  assign op_keeps     = final_row.r_valid || ((final_early || final_after || new_moved) && !op_all_sent);
  assign st_op_valid  = ((state == S_FINAL) || final_early || final_after) && !release_busy && !drain_valid
                        && !rx_update_pending;
  assign final_issue  = st_op_valid && st_op_ready;
  assign st_op_bearer = bearer;
  assign st_op_arg    = final_row;
  assign st_op_aux    = {9'd0, tail};
  // Bit 3 tells the state unit whether the row read found a queue, so that a final operation
  // after an empty read leaves new_pending alone for a queue appended meanwhile.
  assign st_op_flags  = {q_valid, op_all_sent, retx_moved, final_early || final_after || new_moved};

  // GRANT READY
  // gnt_ready rises on the edge that loads the grant's last plan at the earliest, or once
  // the drain holds the last beats, and only once the last bearer's operation is out. The
  // next grant's first state read comes two cycles after that operation or later, with no
  // read between, so the operation waits in the write stage and the read is given its row
  // even for the same bearer (review T5). That bearer's pending flags settle after the
  // response, so ready waits for it too unless the operation leaves the bearer pending.
  // It also stays low while the parser acknowledges and purges a bearer with retransmission
  // entries, and while an operation that can leave a bearer less to send is on its way to the
  // pending flags. A grant taken then could be judged on flags that its row reads contradict.
  logic op_safe;
  logic ready_now;
  logic ready_next;
  logic grant_over;
  state_t after_bearer;

  assign grant_opening = gnt_ready || take_grant || (state != S_IDLE && !grant_sent);

  assign op_safe      = final_issue ? op_keeps : (!release_busy || st_resp_valid || (final_keeps && op_quiet));
  assign ready_now    = sweep_done && !mbist_lock && !status_purge && !flags_settling && op_safe;
  assign ready_next   = ready_now && !slot_busy && !look_valid;
  assign grant_over   = grant_end_sent && !held_valid;
  assign after_bearer = grant_over ? S_IDLE : S_PICK;

  // The last beat of a PDU whose operation went out early ends the grant when no later
  // bearer can send. This is its grant_end bit, formed from registers alone so that the
  // ready register does not wait for the cut logic.
  logic early_ready;

  assign early_ready = final_sent && ((remain < 16'd3) || !(|later_open)) && sweep_done && !mbist_lock
                       && !status_purge && !flags_settling && (!release_busy || st_resp_valid);

  // OVERLAP WITH THE NEXT BEARER OR GRANT
  // Once the last PDU's pieces are all queued and it is certain whether a later bearer of
  // the grant sends, its remaining beats go to the drain and the state machine goes on with
  // the next bearer or the next grant. Before a take, ready waits until at most five plans
  // of this grant can be ahead of the output stage at a take two edges on: the plan register
  // unless it is taken at the next edge, and the beats not yet planned. The next grant's
  // first plan is ready seven cycles after its take at the latest. The output stage honours
  // at most one write hold in any eight cycles and refuses at most one more plan after
  // backpressure before the take, so the old plans are taken by the seventh edge and the new
  // one by the eighth, which puts its first beat at twelve.
  localparam int AHEAD_MAX = 5;

  logic [3:0] emit_ahead;
  logic [3:0] drain_ahead;
  logic       drain_room;

  assign drain_stop  = !look_valid && ((remain < 16'd3) || !(|later_open));
  assign drain_more  = (remain >= 16'd3) && (|later_sure);
  assign drain_start = (state == S_EMIT) && final_sent && walk_done && !held_valid && (drain_stop || drain_more)
                       && !(emit_go && emit_last);
  assign emit_ahead  = 4'(plan_valid && !plan_ready) + 4'(pdu_left[7:4]) + 4'(pdu_left[3:0] != 4'd0);
  assign drain_ahead = 4'(plan_valid && !plan_ready) + 4'(drain_left[7:4]) + 4'(drain_left[3:0] != 4'd0);
  assign drain_room  = !drain_valid || (drain_ahead <= 4'(AHEAD_MAX));

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      gnt_ready      <= 1'b0;
      slot_busy      <= 1'b0;
      release_busy   <= 1'b0;
      grant_sent     <= 1'b0;
      grant_end_sent <= 1'b0;
      look_valid     <= 1'b0;
      bc_add         <= 1'b0;
      bc_clear       <= 1'b0;
      final_sent     <= 1'b0;
      early_q        <= 1'b0;
    end else begin
      // Hold slots
      if (st_resp_valid) begin
        release_busy <= 1'b0;
      end
      if (st_rd_valid) begin
        slot_busy   <= 1'b1;
        slot_bearer <= st_rd_bearer;
        op_quiet    <= 1'b0;
      end

      // Final operation
      if (final_issue) begin
        release_busy   <= 1'b1;
        release_bearer <= bearer;
        final_keeps    <= op_keeps;
        final_least    <= {sn18, final_row.r_valid ? final_row.r_so : final_row.partial};
        op_quiet       <= 1'b1;
      end
      if (final_early && st_op_ready) begin
        final_sent <= 1'b1;
      end

      // Plans of this grant
      if (beat_fire || extra_fire) begin
        grant_sent <= 1'b1;
      end
      if ((beat_fire && !beat_to_held && beat.user[8]) || (held_release && held_end) || extra_fire) begin
        grant_end_sent <= 1'b1;
      end

      gnt_ready <= 1'b0;

      // Hand-over of a flag to the entry in hand
      if (own_hit || (drop_keep && keep_idx == entry_idx)) begin
        entry_shared <= 1'b0;
      end

      // The poll counters follow a cut one cycle later; the next cut is two cycles away.
      bc_add   <= 1'b0;
      bc_clear <= 1'b0;
      if (bc_clear) begin
        pdu_count  <= 8'd0;
        byte_count <= 20'd0;
      end else if (bc_add) begin
        pdu_count  <= cut_pdu_count;
        byte_count <= cut_byte_count;
      end

      case (state)
        // The ready register falls on the edge after it was high, so that a grant taken
        // there is seen in its input registers before ready can rise again.
        S_IDLE: begin
          gnt_ready <= !take_grant && !gnt_ready && ready_next && drain_room;
          spec      <= 1'b0;
          early_q   <= !take_grant;
          if (take_grant || st_rd_valid) begin
            remain         <= gq_bytes;
            list           <= gq_bearer;
            list_count     <= gq_list_count;
            list_next      <= 3'd0;
            served         <= 4'd0;
            grant_sent     <= 1'b0;
            grant_end_sent <= 1'b0;
            state          <= S_PICK;
            if (st_rd_valid) begin
              bearer           <= st_rd_bearer;
              list_next        <= 3'(take_pos) + 3'd1;
              served           <= 4'd0;
              served[take_pos] <= 1'b1;
              spec             <= 1'b1;
              spec_hit         <= take_hit;
              state            <= S_ROW1;
            end
          end
        end

        S_PICK: begin
          look_valid <= 1'b0;
          if (look_valid) begin
            if (remain >= 16'd3 && !grant_end_sent) begin
              bearer      <= look_bearer;
              slot_busy   <= 1'b1;
              slot_bearer <= look_bearer;
              state       <= S_ROW2;
            end else begin
              state <= S_END;
            end
          end else if (st_rd_valid) begin
            bearer            <= st_rd_bearer;
            list_next         <= 3'(found_pos) + 3'd1;
            served[found_pos] <= 1'b1;
            state             <= S_ROW1;
          end else if (!found || remain < 16'd3 || grant_end_sent) begin
            state <= S_END;
          end
        end

        S_ROW1: begin
          spec    <= 1'b0;
          early_q <= 1'b0;
          if (!spec_miss) begin
            state <= S_ROW2;
          end else if (st_rd_valid) begin
            bearer            <= st_rd_bearer;
            list_next         <= 3'(found_pos) + 3'd1;
            served[found_pos] <= 1'b1;
          end else begin
            // Nothing to send: the empty answer leaves now if the plan register is free
            slot_busy <= 1'b0;
            if (plan_free && !held_valid && !grant_end_sent) begin
              state     <= S_IDLE;
              gnt_ready <= ready_now;
            end else begin
              state <= S_END;
            end
          end
          if (!spec_miss && st_rd_valid && st_rd_bearer != bearer) begin
            look_valid        <= 1'b1;
            look_bearer       <= st_rd_bearer;
            look_pos          <= found_pos;
            list_next         <= 3'(found_pos) + 3'd1;
            served[found_pos] <= 1'b1;
            slot_bearer       <= slot_bearer;
          end
          // A waiting grant withdrawn against the handshake gives up the hold of its early read
          if (early_dropped) begin
            slot_busy <= 1'b0;
            gnt_ready <= 1'b0;
            state     <= S_IDLE;
          end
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
          look_valid  <= 1'b0;
          if (row_skip && look_valid) begin
            // The row read one cycle behind arrives now; the one after it is read.
            bearer      <= look_bearer;
            slot_bearer <= look_bearer;
            state       <= S_ROW2;
            if (st_rd_valid) begin
              look_valid        <= 1'b1;
              look_bearer       <= st_rd_bearer;
              look_pos          <= found_pos;
              list_next         <= 3'(found_pos) + 3'd1;
              served[found_pos] <= 1'b1;
            end
          end else if (row_skip) begin
            if (st_rd_valid) begin
              bearer            <= st_rd_bearer;
              list_next         <= 3'(found_pos) + 3'd1;
              served[found_pos] <= 1'b1;
              state             <= S_ROW1;
            end else begin
              slot_busy <= 1'b0;
              state     <= (!found || remain < 16'd3 || grant_end_sent) ? S_END : S_PICK;
            end
          end else begin
            // This bearer goes on. A row read behind it stays in the row register, held,
            // and is taken up when this bearer is done.
            look_valid <= look_valid;
            if (!st_cfg[0]) begin
              state <= S_FINAL;
            end else if (st_row[82]) begin
              state <= S_RETX_WAIT;
            end else begin
              state <= S_NEW_START;
            end
          end
        end

        // The entry is used in the cycle its read data is registered
        S_RETX_WAIT: begin
          if (rx_rd_done) begin
            lim_q      <= retx_limit(room_plain_q, rx_rd_data[47:32], rx_rd_data[31:27]);
            so_field_q <= rx_rd_data[56];
            so_low_q   <= rx_rd_data[31:27];
            lim_so_q   <= retx_limit(room_so_q, rx_rd_data[47:32], rx_rd_data[31:27]);
            entry_idx  <= r_head;
            entry_sn   <= rx_rd_data[17:0];
            entry_desc <= rx_rd_data[26:18];
            entry_off  <= rx_rd_data[31:27];
            entry_end  <= rx_rd_data[47:32] + 16'd1;
            entry_next <= rx_rd_data[55:48];
            entry_last <= (r_head == r_tail);
            entry_shared <= rx_rd_data[57] && !(own_valid && r_head == own_idx);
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
          pdu_retx     <= 1'b0;
          new_start    <= new_so;
          so_field_q   <= (new_so != 16'd0);
          so_low_q     <= 5'(new_so);
          if (fsm_walk) begin
            state <= S_NEW_CHECK;
          end else begin
            state <= S_FINAL;
          end
        end

        // The next-new piece is checked as it arrives from the macro when it holds the next
        // byte, which saves the cycle in the queue.
        S_NEW_CHECK: begin
          if (piece_count == 3'd0) begin
            if (arriving && new_so <= {walk_desc[42:32], walk_desc[31:27]}) begin
              lim_q    <= new_limit(remain, base_len, new_so);
              lim_so_q <= new_limit(remain, base_len, new_so);
              state    <= S_CUT;
            end
          end else begin
            if (new_so > piece_lastbyte[0]) begin
              if (head_idx == walk_stop) begin
                all_sent <= 1'b1;
                state    <= S_FINAL;
              end else begin
                new_start    <= (new_so == head_total) ? 16'd0 : new_so;
                so_field_q   <= (new_so != head_total) && (new_so != 16'd0);
                so_low_q     <= 5'((new_so == head_total) ? 16'd0 : new_so);
                lim_q        <= new_limit(remain, base_len, (new_so == head_total) ? 16'd0 : new_so);
                lim_so_q     <= new_limit(remain, base_len, (new_so == head_total) ? 16'd0 : new_so);
                state        <= S_CUT;
              end
            end else begin
              lim_q    <= new_limit(remain, base_len, new_so);
              lim_so_q <= new_limit(remain, base_len, new_so);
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
            pdu_so       <= cut_next_so;
            pdu_left     <= cut_single ? 16'd0 : cut_next_left;
            pdu_whole    <= cut_whole;
            pdu_sdu_end  <= cut_sdu_end;
            pdu_more_sdu <= !head_is_tail_sdu;
            bc_clear <= cut_poll;
            bc_add   <= !cut_poll && !pdu_retx;
            bc_pay   <= cut_pay;
            state <= cut_single ? S_AFTER : S_EMIT;
          end
        end

        S_EMIT: begin
          if (emit_go) begin
            pdu_so   <= emit_so_next;
            pdu_left <= pdu_left - 16'(emit_pay);
            if (emit_last) begin
              state     <= S_AFTER;
              gnt_ready <= early_ready;
            end
          end
          if (drain_start) begin
            slot_busy  <= 1'b0;
            final_sent <= 1'b0;
            gnt_ready  <= drain_stop && ready_now && (emit_ahead <= 4'(AHEAD_MAX));
            state      <= drain_stop ? S_IDLE : S_PICK;
          end
        end

        S_AFTER: begin
          after_piece_q <= after_piece;
          final_sent    <= 1'b0;
          if (pdu_retx) begin
            if (pdu_whole) begin
              retx_moved <= 1'b1;
              if (entry_last) begin
                r_valid <= 1'b0;
                state   <= S_NEW_START;
              end else begin
                r_head <= entry_next;
                state  <= S_RETX_WAIT;
              end
            end else begin
              // The rest of the entry starts past SO 0
              retx_moved <= 1'b1;
              so_field_q <= 1'b1;
              state      <= S_UPDATE;
              if (nack_move_valid) begin
                entry_shared <= nack_query;
              end
            end
          end else begin
            new_moved <= 1'b1;
            tx_next   <= after_tx_next;
            partial   <= !pdu_sdu_end;
            next_new  <= after_next_new;
            new_so    <= after_new_so;
            all_sent  <= after_all_sent;
            if (pdu_sdu_end && pdu_more_sdu) begin
              new_start  <= 16'd0;
              so_field_q <= 1'b0;
              so_low_q   <= 5'd0;
              lim_q      <= new_limit(remain, base_len, 16'd0);
              lim_so_q   <= new_limit(remain, base_len, 16'd0);
            end
            if (after_more) begin
              state <= S_CUT;
            end else if (final_sent || final_issue) begin
              slot_busy  <= 1'b0;
              look_valid <= look_valid && !grant_over;
              gnt_ready  <= grant_over && ready_now && !gnt_ready;
              state      <= after_bearer;
            end else begin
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
          if (final_issue) begin
            slot_busy  <= 1'b0;
            look_valid <= look_valid && !grant_over;
            gnt_ready  <= grant_over && ready_now;
            state      <= after_bearer;
          end
        end

        S_END: begin
          if (held_release || extra_fire || (grant_end_sent && !held_valid)) begin
            state     <= S_IDLE;
            gnt_ready <= ready_now;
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
    end else if (rx_resp_valid && !own_pending) begin
      rx_update_pending <= 1'b0;
    end
  end

  // CHECKS
  a_take_idle: assert property (@(posedge clk) disable iff (!rst_n)
    take_grant |-> state == S_IDLE || (state == S_ROW1 && early_q));
  a_early_take: assert property (@(posedge clk) disable iff (!rst_n)
    state == S_ROW1 && early_q |-> take_grant);

  // The 12-cycle bound: few enough plans ahead at a take, and the first plan ready by the
  // seventh edge unless the previous grant still fills the plan register.
  a_take_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    take_grant |-> 4'(plan_valid) + (drain_valid ? 4'(drain_left[7:4]) + 4'(drain_left[3:0] != 4'd0) : 4'd0)
                   <= 4'(AHEAD_MAX));
  // A beat held for the grant end decision is never the grant's first (it would leave the
  // plan register empty past the seventh edge)
  a_first_held: assert property (@(posedge clk) disable iff (!rst_n)
    beat_to_held |-> grant_sent);
  // A next grant started early clears grant_sent a cycle before its take, so in its S_ROW1
  // the flag of the grant taken six edges back is the one of the cycle before.
  a_first_plan: assert property (@(posedge clk) disable iff (!rst_n)
    $past(take_grant, 6) && !$past(take_grant, 5) && !$past(take_grant, 4) && !$past(take_grant, 3)
    && !$past(take_grant, 2) && !$past(take_grant, 1)
    && !((state == S_ROW1 && early_q) ? $past(grant_sent) : grant_sent)
    |-> beat_fire || extra_fire || !plan_free);

  // Before a grant's first beat no bearer is read only to find that its next header does not
  // fit, since the pending flags and the row give that header exactly.
  a_first_fits: assert property (@(posedge clk) disable iff (!rst_n)
    state == S_CUT && !grant_sent |-> !cut_none);
  // No grant is taken while the parser acknowledges and purges a bearer with entries
  a_purge_take: assert property (@(posedge clk) disable iff (!rst_n)
    take_grant |-> !$past(status_purge, 2));

  // A read of the bearer whose final operation is in flight comes at least two cycles after
  // it with no read between, or in its response cycle, so that it is given the operation's
  // row (review T5)
  a_final_read: assert property (@(posedge clk) disable iff (!rst_n)
    st_rd_valid && release_busy && !st_resp_valid && st_rd_bearer == release_bearer
    |-> op_quiet && !$past(final_issue));

  // The drained bearer stays held, and its pieces are all queued
  // Every plan that reads blocks is loaded while slots 0 to 2 hold its bearer, so with the plan
  // slots the hold has no gap from the row read to the take.
  logic beat_held;

  always_comb begin
    beat_held = 1'b0;
    for (int h = 0; h < 3; h++) begin
      if (hold_valid[h] && hold_bearer[h] == beat.user[7:0]) begin
        beat_held = 1'b1;
      end
    end
  end

  a_plan_held: assert property (@(posedge clk) disable iff (!rst_n)
    (beat_fire && beat.rd0_en) |-> beat_held);
  // A beat that waits on the head has a piece still to come from the walk
  a_head_wait: assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_CUT || state == S_EMIT) && piece_count != 3'd0 && !head_ready |-> head_idx != walk_stop);
  a_drain_hold: assert property (@(posedge clk) disable iff (!rst_n)
    drain_valid |-> hold_valid[1] && hold_bearer[1] == drain_bearer);
  a_drain_start: assert property (@(posedge clk) disable iff (!rst_n)
    drain_start |-> pdu_left <= 16'd128 && piece_count != 3'd0 && !piece_pop2 && drain_more == more_certain);
  a_early_end: assert property (@(posedge clk) disable iff (!rst_n)
    (emit_go && emit_last && final_sent) |-> beat.user[8] == ((remain < 16'd3) || !(|later_open)));

endmodule
