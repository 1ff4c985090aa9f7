-- Cycle model of one bearer's state row under the scheduler, packer and parser.

-- SIZES
-- Pieces are numbered in append order and never come back: a released piece
-- stands for a block handed to another bearer. One piece is one send.
const
  NP: 3;
  FIX_FINAL_MASK: true;           -- the final operation leaves next-new alone when it sent no new data
  FIX_RELEASE_MOVES: true;        -- releasing the piece next-new names moves next-new on

type
  Pc: 0..NP-1;
  Life: enum { FREE, WRITING, WRITTEN, LINKING, LINKED, RELEASED };
  Op: enum { SREAD, FINAL, APPEND, RELEASE, POST };
  Sched: enum { IDLE, READING, SERVING, FINISHING };

  Row: record
    q_valid: boolean;
    head: Pc;
    tail: Pc;
    next_new: Pc;
    at_end: boolean;              -- next-new piece already sent
    r_valid: boolean;
    r_piece: Pc;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    arg: Pc;
    moved: boolean;               -- FINAL: new data was sent
    data: Row;
  end;

var
  row: Row;
  life: array [Pc] of Life;
  sent: array [Pc] of boolean;
  alloc: 0..NP;
  new_pending: boolean;
  s1: Stage;
  s2: Stage;
  sched: Sched;
  snap: Row;
  moved: boolean;
  pk: 0..NP;                      -- piece the packer is linking, NP when idle
  fin_req: boolean;

function unsent(r: Row): boolean;
begin
  return r.q_valid & !(r.next_new = r.tail & r.at_end);
end;

procedure use_piece(p: Pc);
begin
  if life[p] = RELEASED then error "use of a released piece"; endif;
  if life[p] != LINKED then error "read ahead of the piece's write"; endif;
end;

-- Operation of the read-modify-write pipeline on the row it read
procedure apply(var st: Stage; r: Row);
begin
  st.data := r;
  switch st.op
  case SREAD:
  case FINAL:
    if st.moved | !FIX_FINAL_MASK then
      st.data.next_new := snap.next_new;
      st.data.at_end := snap.at_end;
    endif;
    st.data.r_valid := snap.r_valid;
    if !snap.r_valid then undefine st.data.r_piece; endif;
  case APPEND:
    if !r.q_valid then
      st.data.q_valid := true;
      st.data.head := st.arg;
      st.data.next_new := st.arg;
      st.data.at_end := false;
    elsif r.next_new = r.tail & r.at_end then
      st.data.next_new := st.arg;
      st.data.at_end := false;
    endif;
    st.data.tail := st.arg;
  case RELEASE:
    -- the piece to free is the head this operation reads, so back-to-back
    -- releases free successive pieces
    if !r.q_valid then
      st.op := SREAD;
    elsif !sent[r.head] then
      st.op := SREAD;
    elsif r.head = r.tail then
      st.arg := r.head;
      st.data.q_valid := false;
      undefine st.data.head;
      undefine st.data.tail;
      undefine st.data.next_new;
      undefine st.data.at_end;
    else
      st.arg := r.head;
      st.data.head := r.head + 1;
      if FIX_RELEASE_MOVES & r.next_new = r.head then
        st.data.next_new := r.head + 1;
        st.data.at_end := false;
      endif;
    endif;
  case POST:
    st.data.r_valid := true;
    st.data.r_piece := st.arg;
  endswitch;
end;

startstate
begin
  undefine row;
  row.q_valid := false;
  row.r_valid := false;
  for p: Pc do
    life[p] := FREE;
    sent[p] := false;
  end;
  alloc := 0;
  new_pending := false;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  sched := IDLE;
  undefine snap;
  moved := false;
  pk := NP;
  fin_req := false;
end;

-- One clock edge. The choices are the environment (grant, bank write retiring,
-- status) and the scheduler's cut (send one more piece or finish).
ruleset grant: boolean; retire: boolean; status: 0..2; more: boolean do
  rule "cycle"
    true
  ==>
  var r: Row; req: Op; arg: Pc; have: boolean; p: Pc;
  begin

    -- write stage retires
    if s2.valid then
      if s2.op != SREAD then
        row := s2.data;
        new_pending := unsent(row);
      endif;
      if s2.op = SREAD & sched = READING then
        snap := s2.data;
        sched := SERVING;
        moved := false;
      elsif s2.op = FINAL then
        sched := IDLE;
        undefine snap;
      elsif s2.op = APPEND then
        life[s2.arg] := LINKED;
        pk := NP;
      elsif s2.op = RELEASE then
        life[s2.arg] := RELEASED;
      endif;
      undefine s2;
      s2.valid := false;
    endif;

    -- read stage; the write just retired is seen, which stands for forwarding
    if s1.valid then
      s2 := s1;
      apply(s2, row);
      undefine s1;
      s1.valid := false;
    endif;

    -- scheduler serves from its snapshot while it holds the bearer
    if sched = SERVING & !fin_req then
      if snap.r_valid then
        -- an entry below the head at the read is dropped unsent
        if snap.q_valid then
          if snap.r_piece >= snap.head then use_piece(snap.r_piece); endif;
        endif;
        snap.r_valid := false;
        undefine snap.r_piece;
      elsif more & unsent(snap) then
        p := snap.at_end ? snap.next_new + 1 : snap.next_new;
        use_piece(p);
        sent[p] := true;
        if p = snap.tail then
          snap.next_new := p;
          snap.at_end := true;
        else
          snap.next_new := p + 1;
          snap.at_end := false;
        endif;
        moved := true;
      else
        fin_req := true;
      endif;
    endif;

    -- bank write of the piece being stored
    if pk < NP then
      if life[pk] = WRITING & retire then life[pk] := WRITTEN; endif;
    elsif alloc < NP then
      pk := alloc;
      life[alloc] := WRITING;
      alloc := alloc + 1;
    endif;

    -- state port arbitration: scheduler read, scheduler final, packer, parser
    have := false;
    if sched = IDLE & grant & (new_pending | row.r_valid) then
      req := SREAD;
      have := true;
      sched := READING;
    elsif fin_req then
      req := FINAL;
      have := true;
      fin_req := false;
      sched := FINISHING;
    elsif pk < NP then
      if life[pk] = WRITTEN then
        req := APPEND;
        arg := pk;
        have := true;
        life[pk] := LINKING;
      endif;
    endif;
    if !have & sched = IDLE then
      if status = 1 & row.q_valid then
        if sent[row.head] then
          req := RELEASE;
          arg := row.head;
          have := true;
        endif;
      elsif status = 2 & row.q_valid & !row.r_valid then
        if sent[row.head] then
          req := POST;
          arg := row.head;
          have := true;
        endif;
      endif;
    endif;
    if have then
      s1.valid := true;
      s1.op := req;
      if req = APPEND | req = RELEASE | req = POST then s1.arg := arg; endif;
      if req = FINAL then
        s1.moved := moved;
      endif;
    endif;
  end;
end;

-- All pieces released and every unit idle: start over, so that a state
-- with no change left is a deadlock.
rule "recycle"
  alloc = NP & sched = IDLE & !s1.valid & !s2.valid & pk = NP & !row.q_valid & !fin_req
==>
begin
  for p: Pc do
    life[p] := FREE;
    sent[p] := false;
  end;
  alloc := 0;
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
