-- Cycle model of one bearer's state row under the scheduler, packer, parser and release engine.

-- SIZES
-- Pieces are numbered in append order and never come back: a freed piece
-- stands for a block handed to another bearer. One piece is one SDU and one
-- send, so the SN of a piece is its number less the first number after the
-- last re-establishment.
const
  NP: 4;
  BATCH: 2;                       -- pieces per RELEASE

-- RULE SWITCHES
-- False models the text of the specification (FIX_EMPTY_FINAL: the RTL as it
-- stands), true the rule that the counterexample of the same name asked for.
  FIX_FINAL_MASK: true;           -- the final operation leaves next-new alone when it sent no new data
  FIX_RELEASE_MOVES: true;        -- releasing the piece next-new names moves next-new on
  FIX_EMPTY_FINAL: true;          -- after an empty read, new_pending clears only while the queue is empty
  FIX_PLAN_HOLD: true;            -- a plan that reads a piece holds the bearer until the output takes it

-- GUARDS
-- Each removes one guard of the RTL when false, to show that the checks see its loss.
  GUARD_PEEK_ACK: true;           -- a request whose PEEK finds another TX_NEXT_ACK ends unwalked
  GUARD_LINK_LOCK: true;          -- engine and linker wait on each other's lock
  GUARD_CONFIG_LOCK: true;        -- engine and re-establishment wait on each other's lock
  GUARD_READ_AHEAD: true;         -- a row or walk read before the lock is kept only if the packer left the bearer alone
  GUARD_RELOCK: true;             -- batches kept through a refused RELEASE only if the packer left the bearer alone

type
  Pc: 0..NP-1;
  Ptr: 0..NP;                     -- NP is a next pointer not yet written
  Sn: 0..NP;
  Life: enum { FREE, WRITING, WRITTEN, LINKING, LINKED, DETACHED, RELEASED };
  Op: enum { SREAD, FINAL, APPEND, LPEEK, CONFIG, PPEEK, POST, TXACK, DROP, EPEEK, APEEK, RELEASE };
  Sched: enum { IDLE, READING, SERVING, FINISHING };
  Linker: enum { L_IDLE, L_LANDED, L_LOCK, L_PEEK, L_PEEK_WAIT, L_WRITE, L_APPEND, L_APPEND_WAIT };
  Reest: enum { K_IDLE, K_LOCK, K_CONFIG, K_CONFIG_WAIT, K_FREE };
  Parser: enum { P_IDLE, P_PEEK, P_PEEK_WAIT, P_POST, P_POST_WAIT, P_TXACK, P_TXACK_WAIT,
                 P_DROP, P_DROP_WAIT, P_PURGE, P_PURGE_WAIT, P_REQUEST };
  Engine: enum { E_IDLE, E_LOCK, E_PEEK, E_PEEK_WAIT, E_RUN, E_OP, E_OP_WAIT };
  Ahead: enum { A_NONE, A_WAIT, A_VALID };
  Walk: enum { W_IDLE, W_WALK, W_DONE };

  Row: record
    q_valid: boolean;
    head: Pc;
    tail: Pc;
    next_new: Pc;
    at_end: boolean;              -- next-new piece already sent
    r_valid: boolean;
    r_piece: Pc;
    tx_next: Sn;
    tx_next_ack: Sn;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    ok: boolean;                  -- not refused for a grant's hold
    match: boolean;               -- RELEASE found its first piece at the head
    data: Row;
  end;

var
  row: Row;
  new_pending: boolean;
  s1: Stage;
  s2: Stage;

  -- pieces
  life: array [Pc] of Life;
  sent: array [Pc] of boolean;
  acked: array [Pc] of boolean;
  linked_next: array [Pc] of boolean;   -- next pointer written by the linker
  alloc: 0..NP;
  base: 0..NP;                    -- first piece after the last re-establishment

  -- scheduler
  sched: Sched;
  snap: Row;
  moved: boolean;
  fin_req: boolean;

  -- output plans
  -- The plan register and the held last beat are never loaded together with reads, so one
  -- waiting plan stands for both. A taken plan reads its piece at the next edge.
  plan: 0..NP;                    -- piece read by the waiting plan, NP when none
  taken: 0..NP;                   -- piece read by the plan taken at the last edge, NP when none

  -- packer: linker and re-establishment
  pk: 0..NP;                      -- piece being stored and linked, NP when idle
  link: Linker;
  link_had: boolean;              -- queue valid at the linker's PEEK
  link_tail: Pc;
  reest: Reest;
  cut_next: Pc;
  cut_last: Pc;

  -- parser
  parser: Parser;
  p_ack: Sn;                      -- new TX_NEXT_ACK
  p_entry: Pc;
  p_due: boolean;                 -- queue valid at TXACK, so a request follows

  -- release engine; at most one request of the bearer is queued or running
  req_valid: boolean;
  req_ack: Sn;
  engine: Engine;
  relock: boolean;                -- hold given up after a refused RELEASE, batches kept
  dirty: boolean;                 -- the packer named the bearer since the refusal
  ahead: Ahead;                   -- row read before the lock
  ahead_stale: boolean;           -- the packer named the bearer since that read's issue
  ahead_go: boolean;
  ahead_head: Pc;
  ahead_tail: Pc;
  walk: Walk;
  w_early: boolean;               -- walk started before the lock
  w_bad: boolean;                 -- a read without the lock found a piece off its queue
  w_next: Ptr;
  w_tail: Pc;
  w_first: Pc;
  w_last: Pc;
  w_count: 0..BATCH;
  w_all: boolean;                 -- batch ends at the tail
  o_first: Pc;                    -- batch in the RELEASE
  o_last: Pc;
  o_next: Ptr;
  o_all: boolean;
  o_final: boolean;               -- no piece of the request after this batch
  to_free: array [Pc] of boolean; -- released by the engine, freed one a cycle in order

function held_now(): boolean;
begin
  return sched != IDLE | (FIX_PLAN_HOLD & plan != NP);
end;

function unsent(r: Row): boolean;
begin
  return r.q_valid & !(r.next_new = r.tail & r.at_end);
end;

function sn(p: Pc): Sn;
begin
  if p < base then error "SN of a piece from before the re-establishment"; endif;
  return p - base;
end;

procedure use_piece(p: Pc);
begin
  if life[p] = RELEASED then error "use of a released piece"; endif;
  if life[p] = DETACHED then error "use of a piece taken off its queue"; endif;
  if life[p] != LINKED then error "read ahead of the piece's write"; endif;
end;

procedure follow(p: Pc);
begin
  if !linked_next[p] then error "walk follows a next pointer not yet written"; endif;
end;

-- Taken off the queue by a RELEASE or a re-establishment, freed later.
procedure detach(p: Pc; by_engine: boolean);
begin
  if life[p] != LINKED then error "piece taken off its queue twice"; endif;
  if by_engine then
    if !acked[p] then error "piece freed before its acknowledgement"; endif;
    for q: Pc do
      if q < p & life[q] = LINKED & !acked[q] then
        error "piece freed behind an unacknowledged piece";
      endif;
    end;
  endif;
  life[p] := DETACHED;
end;

procedure free_piece(p: Pc);
begin
  if p = plan | p = taken then error "piece freed while a plan reads it"; endif;
  if life[p] = RELEASED then error "piece freed twice"; endif;
  if life[p] != DETACHED then error "piece freed while on its queue"; endif;
  life[p] := RELEASED;
  sent[p] := false;
  acked[p] := false;
  linked_next[p] := false;
end;

procedure parser_idle();
begin
  parser := P_IDLE;
  undefine p_ack;
  undefine p_entry;
  undefine p_due;
end;

function packer_named(): boolean;
begin
  -- A packet found stored in this same cycle raises link_lock too; the rule's own update of dirty
  -- sees that case.
  return (link != L_IDLE & link != L_LANDED & link != L_APPEND_WAIT) | reest != K_IDLE;
end;

procedure walk_drop();
begin
  walk := W_IDLE;
  w_early := false;
  w_bad := false;
  undefine w_next;
  undefine w_tail;
  undefine w_first;
  undefine w_last;
  undefine w_count;
  undefine w_all;
end;

procedure walk_start(head: Pc; tail: Pc);
begin
  walk_drop();
  walk := W_WALK;
  w_next := head;
  w_tail := tail;
  w_count := 0;
  w_all := false;
end;

procedure ahead_drop();
begin
  ahead := A_NONE;
  ahead_stale := false;
  undefine ahead_go;
  undefine ahead_head;
  undefine ahead_tail;
end;

procedure op_drop();
begin
  undefine o_first;
  undefine o_last;
  undefine o_next;
  undefine o_all;
  undefine o_final;
end;

procedure engine_finish();
begin
  req_valid := false;
  undefine req_ack;
  engine := E_IDLE;
  relock := false;
  dirty := false;
  ahead_drop();
  walk_drop();
  op_drop();
end;

procedure after_purge();
begin
  if p_due then
    parser := P_REQUEST;
    undefine p_entry;
    undefine p_due;
  else
    parser_idle();
  endif;
end;

-- OPERATION APPLY
-- The operation works on the row it reads, which already holds the write
-- retired in the same cycle (forwarding). Parser, engine and
-- re-establishment operations are refused while a grant holds the bearer.
procedure apply(var st: Stage; r: Row);
var held: boolean;
begin
  held := held_now();
  st.data := r;
  st.ok := true;
  switch st.op
  case SREAD, LPEEK, PPEEK, EPEEK, APEEK, CONFIG:
    if st.op = CONFIG then st.ok := !held; endif;

  case FINAL:
    if moved | !FIX_FINAL_MASK then
      st.data.next_new := snap.next_new;
      st.data.at_end := snap.at_end;
      st.data.tx_next := snap.tx_next;
    endif;
    st.data.r_valid := snap.r_valid;
    if !snap.r_valid then undefine st.data.r_piece; endif;

  case APPEND:
    if !r.q_valid then
      st.data.q_valid := true;
      st.data.head := pk;
      st.data.next_new := pk;
      st.data.at_end := false;
    elsif r.next_new = r.tail & r.at_end then
      st.data.next_new := pk;
      st.data.at_end := false;
    endif;
    st.data.tail := pk;

  case POST:
    st.ok := !held;
    if r.r_valid then error "second retransmission entry posted"; endif;
    st.data.r_valid := true;
    st.data.r_piece := p_entry;

  case TXACK:
    st.ok := !held;
    if p_ack < r.tx_next_ack then error "TX_NEXT_ACK moves back"; endif;
    st.data.tx_next_ack := p_ack;

  case DROP:
    st.ok := !held & r.r_valid;
    if st.ok then st.ok := r.r_piece = p_entry; endif;
    st.data.r_valid := false;
    undefine st.data.r_piece;

  case RELEASE:
    -- nothing changes unless the batch's first piece is still the head
    st.ok := !held;
    st.match := r.q_valid;
    if st.match then st.match := r.head = o_first; endif;
    if o_all & r.tail = o_last then
      st.data.q_valid := false;
      undefine st.data.head;
      undefine st.data.tail;
      undefine st.data.next_new;
      undefine st.data.at_end;
    else
      if st.ok & st.match & o_next = NP then error "release moves the head past the tail"; endif;
      if o_next < NP then st.data.head := o_next; endif;
      if FIX_RELEASE_MOVES & r.next_new = o_last & o_next < NP then
        st.data.next_new := o_next;
        st.data.at_end := false;
      endif;
    endif;
  endswitch;
end;

-- RESPONSES
procedure retire(pdu: 0..2*NP; reuse: boolean);
var r: Row; ack: 0..3*NP; nack: 0..3*NP; p: Pc;
begin
  r := s2.data;
  switch s2.op
  case SREAD:
    snap := r;
    sched := SERVING;
    moved := false;

  case FINAL:
    -- new_pending clears when all was sent up to the tail the grant read and
    -- no append has come since. After an empty read the RTL compares the
    -- row's stale tail field, which a block appended since can match (reuse).
    row := r;
    if !unsent(snap) then
      if snap.q_valid then
        if r.q_valid then
          if r.tail = snap.tail then new_pending := false; endif;
        endif;
      elsif !r.q_valid | reuse then
        new_pending := false;
      endif;
    endif;
    sched := IDLE;
    undefine snap;
    undefine moved;

  case APPEND:
    row := r;
    new_pending := true;
    life[pk] := LINKED;
    pk := NP;
    link := L_IDLE;
    undefine link_had;
    undefine link_tail;

  case LPEEK:
    link_had := r.q_valid;
    if r.q_valid then link_tail := r.tail; endif;
    link := L_WRITE;

  case CONFIG:
    if !s2.ok then
      reest := K_CONFIG;
    else
      undefine row;
      row.q_valid := false;
      row.r_valid := false;
      row.tx_next := 0;
      row.tx_next_ack := 0;
      new_pending := false;
      base := alloc;
      reest := K_IDLE;
      if r.q_valid then
        for q: Pc do
          if r.head <= q & q <= r.tail then
            detach(q, false);
          endif;
        end;
        cut_next := r.head;
        cut_last := r.tail;
        reest := K_FREE;
      endif;
    endif;

  case PPEEK:
    if parser = P_PEEK_WAIT then
      -- the PDU: ACK_SN TX_NEXT_ACK + pdu, or one NACK of SN TX_NEXT_ACK + pdu - NP - 1
      if pdu <= NP then
        ack := r.tx_next_ack + pdu;
        if ack > r.tx_next then
          parser_idle();
        else
          p_ack := ack;
          parser := P_TXACK;
        endif;
      else
        nack := r.tx_next_ack + pdu - NP - 1;
        if nack >= r.tx_next then
          parser_idle();
        else
          -- the NACK walk reads the queue from the head to the NACKed piece
          p := base + nack;
          if !r.q_valid | p < r.head | p > r.tail then error "NACK names no queued piece"; endif;
          for q: Pc do
            if r.head <= q & q <= p then
              use_piece(q);
              if q < p then follow(q); endif;
            endif;
          end;
          p_ack := nack;
          if r.r_valid then
            parser := P_TXACK;
          else
            p_entry := p;
            parser := P_POST;
          endif;
        endif;
      endif;
    else
      if r.r_valid & sn(r.r_piece) < p_ack then
        p_entry := r.r_piece;
        parser := P_DROP;
      else
        after_purge();
      endif;
    endif;

  case POST:
    if s2.ok then
      row := r;
      parser := P_TXACK;
      undefine p_entry;
    else
      parser := P_POST;
    endif;

  case TXACK:
    if !s2.ok then
      parser := P_TXACK;
    else
      row := r;
      for q: Pc do
        if base <= q & q < alloc & life[q] != RELEASED then
          if sn(q) < p_ack then
            if !sent[q] then error "acknowledgement of unsent data"; endif;
            acked[q] := true;
          endif;
        endif;
      end;
      p_due := r.q_valid;
      if r.r_valid & sn(r.r_piece) < p_ack then
        p_entry := r.r_piece;
        parser := P_DROP;
      else
        after_purge();
      endif;
    endif;

  case DROP:
    if s2.ok then
      row := r;
      after_purge();
    else
      parser := P_PURGE;
      undefine p_entry;
    endif;

  case EPEEK:
    if !r.q_valid | (GUARD_PEEK_ACK & r.tx_next_ack != req_ack) then
      engine_finish();
    else
      walk_start(r.head, r.tail);
      engine := E_RUN;
    endif;

  case APEEK:
    -- a response after the lock was taken is dropped
    if ahead = A_WAIT then
      ahead := A_VALID;
      ahead_go := r.q_valid & (!GUARD_PEEK_ACK | r.tx_next_ack = req_ack);
      if r.q_valid then
        ahead_head := r.head;
        ahead_tail := r.tail;
      endif;
    endif;

  case RELEASE:
    if !s2.ok then
      -- the hold is given up until the grant ends, and the batches wait
      engine := E_LOCK;
      relock := true;
      dirty := packer_named();
    elsif !s2.match then
      engine_finish();
    else
      row := r;
      if !r.q_valid then new_pending := false; endif;
      for q: Pc do
        if o_first <= q & q <= o_last then
          detach(q, true);
          to_free[q] := true;
        endif;
      end;
      if o_final then
        engine_finish();
      else
        op_drop();
        engine := E_RUN;
      endif;
    endif;
  endswitch;
end;

-- SCHEDULER
-- Serves from its snapshot while it holds the bearer, one piece a cycle. With
-- nothing left to send it may still hold the bearer for any time, as a row
-- read ahead waits while another bearer is served. Each send leaves a plan
-- that reads the piece, and waits while the last one is not taken.
procedure serve(more: boolean);
var p: Pc;
begin
  if snap.r_valid then
    -- an entry below TX_NEXT_ACK at the read is dropped unsent
    if sn(snap.r_piece) < snap.tx_next_ack then
      snap.r_valid := false;
      undefine snap.r_piece;
    elsif plan = NP then
      use_piece(snap.r_piece);
      plan := snap.r_piece;
      snap.r_valid := false;
      undefine snap.r_piece;
    endif;
  elsif unsent(snap) & more & plan != NP then
    -- no room for the plan until the output takes the last one
  elsif unsent(snap) & more then
    if snap.at_end then
      follow(snap.next_new);
      p := snap.next_new + 1;
    else
      p := snap.next_new;
    endif;
    use_piece(p);
    plan := p;
    sent[p] := true;
    snap.tx_next := sn(p) + 1;
    if p = snap.tail then
      snap.next_new := p;
      snap.at_end := true;
    else
      snap.next_new := p + 1;
      snap.at_end := false;
    endif;
    moved := true;
  elsif unsent(snap) | more then
    fin_req := true;
  endif;
end;

-- RELEASE ENGINE WALK
-- One piece a cycle from the head: pieces below the request's TX_NEXT_ACK
-- go into the batch, which ends at the tail, at BATCH pieces or at the first
-- piece not below. Without the lock the RTL reads whatever the block holds,
-- so a read of a piece off its queue only marks the walk, which must then
-- be dropped.
procedure walk_step(locked: boolean);
var p: Pc; live: boolean;
begin
  if w_next = NP then error "release walk reads past the tail"; endif;
  p := w_next;
  live := true;
  if locked then
    use_piece(p);
  elsif life[p] != LINKED then
    w_bad := true;
    walk := W_DONE;
    live := false;
  endif;

  if live then
    if sn(p) < req_ack then
      if w_count = 0 then w_first := p; endif;
      w_last := p;
      w_count := w_count + 1;
      if linked_next[p] then w_next := p + 1; else w_next := NP; endif;
      if p = w_tail then
        w_all := true;
        walk := W_DONE;
      endif;
    else
      walk := W_DONE;
      if w_count = 0 & (engine = E_OP | engine = E_OP_WAIT) then o_final := true; endif;
    endif;
  endif;
end;

procedure hand();
begin
  o_first := w_first;
  o_last := w_last;
  o_next := w_next;
  o_all := w_all;
  o_final := walk = W_DONE;
  w_count := 0;
  w_all := false;
  undefine w_first;
  undefine w_last;
  engine := E_OP;
end;

startstate
begin
  undefine row;
  row.q_valid := false;
  row.r_valid := false;
  row.tx_next := 0;
  row.tx_next_ack := 0;
  new_pending := false;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  for p: Pc do
    life[p] := FREE;
    sent[p] := false;
    acked[p] := false;
    linked_next[p] := false;
  end;
  alloc := 0;
  base := 0;
  sched := IDLE;
  undefine snap;
  undefine moved;
  fin_req := false;
  plan := NP;
  taken := NP;
  pk := NP;
  link := L_IDLE;
  undefine link_had;
  undefine link_tail;
  reest := K_IDLE;
  undefine cut_next;
  undefine cut_last;
  parser_idle();
  engine_finish();
  for p: Pc do
    to_free[p] := false;
  end;
end;

-- One clock edge. The choices: a grant or one more piece for the scheduler
-- (go), a CONFIG packet, a bank write landing or the pool port for the
-- packer (pack), a status PDU and its content (pdu), the request's turn at
-- the head of the engine's queue, room in it or the pool port for the walk
-- (turn), a step of the engine while it lacks the lock (early: the row read
-- ahead or a walk read, as another bearer's request allows), a free of a
-- released piece (free), whether the block just appended has the index of
-- an emptied row's tail field (reuse), and the output stage's take of the
-- waiting plan (out, low under backpressure). Each choice serves units that are
-- never waiting on it in the same cycle. The guard only drops choices that
-- no unit can use in that cycle, which saves firings and no states.
ruleset go: boolean; pack: boolean; pdu: 0..2*NP; turn: boolean; early: boolean; free: boolean;
        reuse: boolean; out: boolean do
  rule "cycle"
    (!go | sched != FINISHING | (s2.valid & s2.op = FINAL)) &
    (!pack | (link != L_LOCK & link != L_PEEK & link != L_APPEND)) &
    (pdu <= 1 | (parser = P_PEEK_WAIT & s2.valid & s2.op = PPEEK)) &
    (!turn | engine = E_LOCK | engine = E_PEEK_WAIT | engine = E_OP_WAIT |
     (walk = W_WALK & (engine = E_RUN | engine = E_OP)) |
     (parser != P_IDLE & parser != P_PEEK & parser != P_POST & parser != P_POST_WAIT &
      parser != P_TXACK & parser != P_DROP & parser != P_PURGE)) &
    (!early | engine = E_LOCK | engine = E_OP_WAIT) &
    (!free | exists p: Pc do to_free[p] end) &
    (!reuse | (!FIX_EMPTY_FINAL & s2.valid & s2.op = FINAL)) &
    (!out | plan != NP)
  ==>
  var hold: boolean; link_lock: boolean; config_lock: boolean; release_busy: boolean;
      status_busy: boolean; pending: boolean; op: Op; have: boolean; ahead_issue: boolean;
  begin

    -- locks and holds as registered at the edge
    hold := held_now();
    -- The linker raises its lock in the cycle its packet is found stored and lets it go once
    -- its append is issued, since the state port orders operations by issue.
    link_lock := link != L_IDLE & (link != L_LANDED | pack) & link != L_APPEND_WAIT;
    config_lock := reest != K_IDLE;
    release_busy := engine != E_IDLE & engine != E_LOCK;
    status_busy := parser != P_IDLE;
    pending := req_valid;

    -- the packer naming the bearer while the engine lacks the lock
    if relock then dirty := dirty | link_lock | config_lock; endif;
    if ahead != A_NONE then ahead_stale := ahead_stale | link_lock | config_lock; endif;

    -- A plan taken at the last edge reads its piece now, ahead of this edge's frees, because a
    -- read wins its bank.
    if taken != NP then
      use_piece(taken);
      taken := NP;
    endif;

    -- engine frees; the RTL frees one a cycle, slower frees stand for a longer batch
    if free then
      have := false;
      for p: Pc do
        if to_free[p] & !have then
          free_piece(p);
          to_free[p] := false;
          have := true;
        endif;
      end;
    endif;

    -- write stage retires and answers its client
    if s2.valid then
      retire(pdu, reuse);
      undefine s2;
      s2.valid := false;
    endif;

    -- read stage
    if s1.valid then
      s2 := s1;
      apply(s2, row);
      undefine s1;
      s1.valid := false;
    endif;

    -- output take, after the read stage so that the hold covers this edge's operation
    if out then
      taken := plan;
      plan := NP;
    endif;

    if sched = SERVING & !fin_req then serve(go); endif;

    -- re-establishment, ahead of the linker so that a new K_LOCK waits a cycle
    switch reest
    case K_LOCK:
      if !status_busy & !(GUARD_CONFIG_LOCK & release_busy) then reest := K_CONFIG; endif;
    case K_FREE:
      if cut_next = cut_last then
        free_piece(cut_next);
        reest := K_IDLE;
        undefine cut_next;
        undefine cut_last;
      else
        follow(cut_next);
        free_piece(cut_next);
        cut_next := cut_next + 1;
      endif;
    else
    endswitch;

    -- linker
    switch link
    case L_IDLE:
      if reest = K_IDLE then
        if pack then
          reest := K_LOCK;
        elsif alloc < NP then
          pk := alloc;
          life[alloc] := WRITING;
          alloc := alloc + 1;
          link := L_LANDED;
        endif;
      endif;
    case L_LANDED:
      if pack then
        life[pk] := WRITTEN;
        if GUARD_LINK_LOCK & release_busy then
          link := L_LOCK;
        else
          link := L_PEEK;
        endif;
      endif;
    case L_LOCK:
      if !(GUARD_LINK_LOCK & release_busy) then link := L_PEEK; endif;
    case L_WRITE:
      -- read-modify-write of the old tail's next pointer, when the pool port allows
      if pack then
        if link_had then
          use_piece(link_tail);
          linked_next[link_tail] := true;
        endif;
        link := L_APPEND;
      endif;
    else
    endswitch;

    -- release engine, ahead of the parser so that a new request waits a cycle
    ahead_issue := false;
    switch engine
    case E_LOCK:
      if turn & !hold & !(GUARD_LINK_LOCK & link_lock) & !(GUARD_CONFIG_LOCK & config_lock) then
        if relock then
          if GUARD_RELOCK & dirty then
            walk_drop();
            engine := E_PEEK;
          else
            if w_bad then error "walk kept after reading a piece off its queue"; endif;
            engine := E_OP;
          endif;
          relock := false;
          dirty := false;

        -- early results are kept (or the walk started again from the early row, early)
        elsif w_early & !early & !(GUARD_READ_AHEAD & ahead_stale) then
          if w_bad then error "walk kept after reading a piece off its queue"; endif;
          w_early := false;
          engine := E_RUN;
        elsif ahead = A_VALID & ahead_go & !(GUARD_READ_AHEAD & ahead_stale) then
          walk_start(ahead_head, ahead_tail);
          engine := E_RUN;
        else
          walk_drop();
          engine := E_PEEK;
        endif;
        ahead_drop();

      elsif early then
        if relock then
          if walk = W_WALK & w_count < BATCH then walk_step(false); endif;
        elsif ahead = A_NONE then
          ahead_issue := true;
        elsif ahead = A_VALID & walk = W_IDLE then
          if ahead_go & !(GUARD_READ_AHEAD & (ahead_stale | link_lock | config_lock)) then
            walk_start(ahead_head, ahead_tail);
            w_early := true;
          endif;
        elsif walk = W_WALK & w_count < BATCH then
          walk_step(false);
        endif;
      endif;

    case E_RUN:
      if w_count > 0 & (walk = W_DONE | w_count = BATCH) then
        hand();
      elsif walk = W_DONE then
        engine_finish();
      endif;
    else
    endswitch;

    -- walk under the lock, also while a RELEASE is out
    if turn & walk = W_WALK & (engine = E_RUN | engine = E_OP | engine = E_OP_WAIT) then
      if w_count < BATCH then walk_step(true); endif;
    endif;

    -- parser
    switch parser
    case P_IDLE:
      if pdu != 0 & !config_lock & !pending then parser := P_PEEK; endif;
    case P_REQUEST:
      if turn then
        req_valid := true;
        req_ack := p_ack;
        engine := E_LOCK;
        parser_idle();
      endif;
    else
    endswitch;

    -- state port: scheduler read, scheduler final, packer, parser, engine
    have := true;
    if sched = IDLE & go & (new_pending | row.r_valid) then
      op := SREAD;
      sched := READING;
    elsif fin_req then
      op := FINAL;
      fin_req := false;
      sched := FINISHING;
    elsif link = L_PEEK then
      op := LPEEK;
      link := L_PEEK_WAIT;
    elsif link = L_APPEND then
      op := APPEND;
      life[pk] := LINKING;
      link := L_APPEND_WAIT;
    elsif reest = K_CONFIG then
      op := CONFIG;
      reest := K_CONFIG_WAIT;
    elsif parser = P_PEEK | parser = P_PURGE then
      op := PPEEK;
      parser := parser = P_PEEK ? P_PEEK_WAIT : P_PURGE_WAIT;
    elsif parser = P_POST then
      op := POST;
      parser := P_POST_WAIT;
    elsif parser = P_TXACK then
      op := TXACK;
      parser := P_TXACK_WAIT;
    elsif parser = P_DROP then
      op := DROP;
      parser := P_DROP_WAIT;
    elsif engine = E_PEEK then
      op := EPEEK;
      engine := E_PEEK_WAIT;
    elsif engine = E_OP then
      op := RELEASE;
      engine := E_OP_WAIT;
    elsif ahead_issue then
      op := APEEK;
      ahead := A_WAIT;
      ahead_stale := link_lock | config_lock;
    else
      have := false;
    endif;
    if have then
      s1.valid := true;
      s1.op := op;
    endif;
  end;
end;

-- All pieces freed and every unit idle: start over with SN 0, so that a
-- state with no change left is a deadlock.
rule "recycle"
  alloc = NP & sched = IDLE & !s1.valid & !s2.valid & !fin_req & link = L_IDLE & reest = K_IDLE &
  parser = P_IDLE & !req_valid & plan = NP & taken = NP & (forall p: Pc do life[p] = RELEASED end)
==>
begin
  if row.tx_next_ack != alloc - base | row.tx_next != alloc - base then
    error "TX_NEXT_ACK behind the freed pieces";
  endif;
  for p: Pc do
    life[p] := FREE;
  end;
  alloc := 0;
  base := 0;
  row.tx_next := 0;
  row.tx_next_ack := 0;
  row.r_valid := false;
  undefine row.r_piece;
end;

-- PROPERTIES
invariant "queue names only linked pieces"
  row.q_valid ->
    (life[row.head] = LINKED & life[row.tail] = LINKED & life[row.next_new] = LINKED &
     row.head <= row.next_new & row.next_new <= row.tail);

invariant "no piece waits unseen"
  (sched = IDLE & !s1.valid & !s2.valid & unsent(row)) -> new_pending;

invariant "no piece linked twice or lost"
  forall p: Pc do
    life[p] = LINKED -> (row.q_valid & row.head <= p & p <= row.tail)
  end;

invariant "TX_NEXT_ACK within the sent data"
  row.tx_next_ack <= row.tx_next;
