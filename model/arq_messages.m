-- ARQ message model of the transmit queues against a lossy peer and a reordering status channel.

-- SIZES
-- One unit stands for 16 bytes and a piece holds two units, so an SDU of 2
-- or 3 units has one or two pieces. The packer takes no SDU whose SN would
-- leave the window, which stands in for the 512 blocks that never fill a
-- 2048-SN window.
const
  NB: 2;                          -- bearers: 0 under ARQ, 1 takes freed blocks
  NBLK: 3;                        -- blocks in the pool
  M: 4;                           -- SN space
  W: 2;                           -- AM window
  NR: 2;                          -- retransmission entries
  NCH: 1;                         -- status reports in flight
  NN: 2;                          -- NACK fields per report
  FFFF: 3;                        -- SOend 0xFFFF

-- RULE SWITCHES
-- Each adds one rule. Set to false, it gives back the counterexample of the
-- same name.
  FIX_NACK_RANGE: true;           -- SOstart/SOend of a NACK range as in TS 38.322
  FIX_ACK_CAP: true;              -- TX_NEXT_ACK never passes a partly sent TX_NEXT
  FIX_PENDING_MOVE: true;         -- nack_pending follows the remainder of an entry
  FIX_FLUSH_STATUS: true;         -- reports made before a re-establishment never arrive
  FIX_SHARED_FLAG: true;          -- an entry moved into a marked piece leaves that mark to its owner
  FIX_LOWEST_NACK: true;          -- TX_NEXT_ACK from the lowest NACK in the window, in any order

type
  Bearer: 0..NB-1;
  Blk: scalarset(NBLK);
  Rid: scalarset(NR);
  Slot: scalarset(NCH);
  SN: 0..M-1;
  Dist: 0..M;
  Unit: 0..2;
  Pos: 0..3;
  SoEnd: 0..FFFF;
  Total: 2..3;

  BlockRec: record
    free: boolean;
    owner: Bearer;
    sn: SN;
    piece: 0..1;
    len: 1..2;
    total: Total;
    next: Blk;
    pend: boolean;                -- nack_pending
  end;

  Row: record
    en: boolean;
    tx_next: SN;
    tx_next_ack: SN;
    partial: boolean;
    q_valid: boolean;
    head: Blk;
    tail: Blk;
    next_new: Blk;
    new_so: Pos;
    open: boolean;
    r_valid: boolean;
    r_head: Rid;
    r_tail: Rid;
  end;

  Entry: record
    used: boolean;
    sn: SN;
    desc: Blk;
    off: 0..1;
    so_end: Unit;
    next: Rid;
    shared: boolean;              -- another entry starting in the piece owns its mark
  end;

  Nack: record
    valid: boolean;
    sn: SN;
    rng: 1..2;
    so_start: Unit;
    so_end: SoEnd;
  end;

  Report: record
    valid: boolean;
    bearer: Bearer;
    ack: SN;
    nack: array [0..NN-1] of Nack;
  end;

  PeerSdu: record
    got: array [Unit] of boolean;
    tot: 0..3;                    -- 0 until the last segment arrives
  end;

  Peer: record
    rx_next: SN;
    rx_high: SN;
    sdu: array [SN] of PeerSdu;
  end;

  Kind: enum { SDU, REFILL, CONFIG };

  Packet: record
    valid: boolean;
    kind: Kind;
    bearer: Bearer;
    len: Total;
    count: 1..3;
    en: boolean;
  end;

var
  blk: array [Blk] of BlockRec;
  row: array [Bearer] of Row;
  retx: array [Rid] of Entry;
  peer: array [Bearer] of Peer;
  chan: array [Slot] of Report;
  pkt: Packet;

-- HELPERS
function dist(a: SN; b: SN): Dist;
begin
  return (b + M - a) % M;
end;

function sent_count(b: Bearer): Dist;
begin
  return dist(row[b].tx_next_ack, row[b].tx_next) + (row[b].partial ? 1 : 0);
end;

function free_blocks(): Dist;
var n: Dist;
begin
  n := 0;
  for p: Blk do
    if blk[p].free then n := n + 1; endif;
  end;
  return n;
end;

function tail_end(b: Bearer): Pos;
begin
  return blk[row[b].tail].piece * 2 + blk[row[b].tail].len;
end;

function unsent(b: Bearer): boolean;
begin
  return row[b].q_valid & !(row[b].next_new = row[b].tail & row[b].new_so = tail_end(b));
end;

function next_sn(b: Bearer): SN;
begin
  return row[b].q_valid ? (blk[row[b].tail].sn + 1) % M : row[b].tx_next;
end;

-- Block of bearer b holding unit u of SDU sn, found by walking from head
function find_piece(b: Bearer; sn: SN; u: Unit): Blk;
var p: Blk;
begin
  assert row[b].q_valid "walk of an empty queue";
  p := row[b].head;
  while !(blk[p].sn = sn & blk[p].piece = u / 2) do
    assert p != row[b].tail "piece of a sent byte not in the queue";
    p := blk[p].next;
  end;
  return p;
end;

-- Stored end of SDU sn (its total, or less while it is open)
function stored_end(b: Bearer; p: Blk): Pos;
var q: Blk;
begin
  q := p;
  while q != row[b].tail & blk[blk[q].next].sn = blk[p].sn do
    q := blk[q].next;
  end;
  return blk[q].piece * 2 + blk[q].len;
end;

procedure free_block(p: Blk);
begin
  undefine blk[p];
  blk[p].free := true;
  blk[p].pend := false;
end;

procedure free_entry(e: Rid);
begin
  undefine retx[e];
  retx[e].used := false;
end;

procedure pop_entry(b: Bearer);
var e: Rid;
begin
  e := row[b].r_head;
  if e = row[b].r_tail then
    row[b].r_valid := false;
    undefine row[b].r_head;
    undefine row[b].r_tail;
  else
    row[b].r_head := retx[e].next;
  endif;
  free_entry(e);
end;

procedure clear_row(b: Bearer; en: boolean);
begin
  undefine row[b];
  row[b].en := en;
  row[b].tx_next := 0;
  row[b].tx_next_ack := 0;
  row[b].partial := false;
  row[b].q_valid := false;
  row[b].open := false;
  row[b].r_valid := false;
end;

procedure clear_peer(b: Bearer);
begin
  undefine peer[b];
  peer[b].rx_next := 0;
  peer[b].rx_high := 0;
  for s: SN do
    for u: Unit do peer[b].sdu[s].got[u] := false; end;
    peer[b].sdu[s].tot := 0;
  end;
end;

-- PEER RECEIVE
function peer_complete(b: Bearer; s: SN): boolean;
begin
  if peer[b].sdu[s].tot = 0 then return false; endif;
  for u: Unit do
    if u < peer[b].sdu[s].tot & !peer[b].sdu[s].got[u] then return false; endif;
  end;
  return true;
end;

procedure peer_receive(b: Bearer; sn: SN; first: Unit; last: Unit; total: Total);
var s: SN;
begin
  if dist(peer[b].rx_next, sn) < W then
    for u: Unit do
      if u >= first & u <= last then peer[b].sdu[sn].got[u] := true; endif;
    end;
    if last = total - 1 then peer[b].sdu[sn].tot := total; endif;
    if dist(peer[b].rx_next, sn) >= dist(peer[b].rx_next, peer[b].rx_high) then
      peer[b].rx_high := (sn + 1) % M;
    endif;
    while peer_complete(b, peer[b].rx_next) do
      s := peer[b].rx_next;
      for u: Unit do peer[b].sdu[s].got[u] := false; end;
      peer[b].sdu[s].tot := 0;
      peer[b].rx_next := (s + 1) % M;
    end;
  endif;
end;

-- PEER REPORT
-- NACKs for every missing run below ACK_SN, a run to the SDU end merged with
-- a run from SO 0 of the next SN into a NACK range, cut at NN fields with
-- ACK_SN lowered to the first SN left out.
procedure peer_report(b: Bearer; a: SN; var r: Report);
var n: 0..NN; s: SN; k: Dist; u: Pos; lim: Pos; start: Pos; stop: Pos; full: boolean; last_end: boolean; last_sn: SN;
begin
  undefine r;
  r.valid := true;
  r.bearer := b;
  r.ack := a;
  for i: 0..NN-1 do r.nack[i].valid := false; end;
  n := 0;
  full := false;
  last_end := false;
  last_sn := 0;
  k := 0;
  while !full & k < dist(peer[b].rx_next, a) do
    s := (peer[b].rx_next + k) % M;
    if !peer_complete(b, s) then
      lim := peer[b].sdu[s].tot;
      if lim = 0 then
        lim := 0;
        for v: Unit do
          if peer[b].sdu[s].got[v] then lim := v + 1; endif;
        end;
      endif;
      u := 0;
      while !full & (u < lim | (u = lim & peer[b].sdu[s].tot = 0)) do
        if u < lim & peer[b].sdu[s].got[u] then
          u := u + 1;
        else
          start := u;
          while u < lim & !peer[b].sdu[s].got[u] do u := u + 1; end;
          stop := (u = lim & peer[b].sdu[s].tot = 0) ? FFFF : u - 1;
          if start = 0 & last_end & last_sn = (s + M - 1) % M & r.nack[n - 1].rng = 1 then
            r.nack[n - 1].rng := 2;
            r.nack[n - 1].so_end := stop;
          elsif n = NN then
            r.ack := s;
            full := true;
          else
            r.nack[n].valid := true;
            r.nack[n].sn := s;
            r.nack[n].rng := 1;
            r.nack[n].so_start := start;
            r.nack[n].so_end := stop;
            n := n + 1;
          endif;
          if !full then
            last_end := (stop = FFFF) | (stop + 1 = peer[b].sdu[s].tot);
            last_sn := s;
          endif;
          if stop = FFFF then u := FFFF; endif;
        endif;
      end;
    else
      last_end := false;
    endif;
    k := k + 1;
  end;
end;

-- SEND ONE PDU
-- Walks the pieces of SDU sn from p, checking that each unit's block belongs
-- to the bearer and holds that SN and SO.
procedure send_units(b: Bearer; p: Blk; sn: SN; first: Unit; last: Unit; lost: boolean);
var q: Blk;
begin
  q := p;
  for u: Unit do
    if u >= first & u <= last then
      if blk[q].free then error "PDU reads a released block"; endif;
      if blk[q].owner != b then error "PDU carries another bearer's block"; endif;
      if blk[q].sn != sn | blk[q].piece != u / 2 then error "PDU bytes differ from its SN/SO"; endif;
      if u % 2 = 1 & u < last then
        assert q != row[b].tail "walk past the tail";
        q := blk[q].next;
      endif;
    endif;
  end;
  if b = 0 & !lost then
    peer_receive(b, sn, first, last, blk[p].total);
  endif;
end;

-- PARSE ONE REPORT
procedure post(b: Bearer; sn: SN; lo: Unit; hi: Unit);
var p: Blk; e: Rid; found: boolean; pending: boolean;
begin
  p := find_piece(b, sn, lo);

  -- duplicate rule
  pending := exists x: Rid do retx[x].used & retx[x].sn = sn & retx[x].desc = p end;
  if blk[p].pend & !pending then error "NACK skipped with no entry pending in its piece"; endif;
  if !blk[p].pend & pending then error "NACK posted while an entry of its piece is pending"; endif;
  if blk[p].pend then return; endif;

  found := false;
  for f: Rid do
    if !found & !retx[f].used then
      e := f;
      found := true;
    endif;
  end;
  if !found then return; endif;             -- RETX_FULL
  retx[e].used := true;
  retx[e].sn := sn;
  retx[e].desc := p;
  retx[e].off := lo % 2;
  retx[e].so_end := hi;
  retx[e].shared := false;
  undefine retx[e].next;
  if row[b].r_valid then
    retx[row[b].r_tail].next := e;
  else
    row[b].r_valid := true;
    row[b].r_head := e;
  endif;
  row[b].r_tail := e;
  blk[p].pend := true;
end;

procedure parse(r: Report);
var b: Bearer; base: SN; cnt: Dist; s: SN; lo: Pos; hi: Pos; lo38: Pos; hi38: Pos;
    have_first: boolean; first: SN; new_ack: SN; p: Blk; total: Total;
begin
  b := r.bearer;
  if !row[b].en then return; endif;         -- STATUS_MALFORMED
  base := row[b].tx_next_ack;
  cnt := sent_count(b);
  if dist(base, r.ack) > cnt then return; endif;   -- STATUS_STALE

  have_first := false;
  first := 0;
  for i: 0..NN-1 do
    if r.nack[i].valid then
      for j: 0..1 do
        if j < r.nack[i].rng then
          s := (r.nack[i].sn + j) % M;

          -- SO range of this SN
          lo := r.nack[i].so_start;
          hi := r.nack[i].so_end;
          lo38 := (j = 0) ? r.nack[i].so_start : 0;
          hi38 := (j = r.nack[i].rng - 1) ? r.nack[i].so_end : FFFF;
          if FIX_NACK_RANGE then
            lo := lo38;
            hi := hi38;
          elsif lo != lo38 | hi != hi38 then
            error "NACK range read differently from TS 38.322";
          endif;

          if dist(base, s) < cnt then
            if !have_first | (FIX_LOWEST_NACK & dist(base, s) < dist(base, first)) then
              have_first := true;
              first := s;
            endif;

            -- cut to sent bytes
            p := find_piece(b, s, 0);
            total := blk[p].total;
            if hi = FFFF | hi >= total then hi := total - 1; endif;
            if s = row[b].tx_next & row[b].partial & hi >= row[b].new_so then
              hi := row[b].new_so - 1;
            endif;
            if lo <= hi then
              post(b, s, lo, hi);
            endif;
          endif;
        endif;
      end;
    endif;
  end;

  new_ack := have_first ? first : r.ack;
  if FIX_ACK_CAP & row[b].partial & dist(base, new_ack) > dist(base, row[b].tx_next) then
    new_ack := row[b].tx_next;
  endif;

  -- release
  while row[b].q_valid & dist(base, blk[row[b].head].sn) < dist(base, new_ack) do
    p := row[b].head;
    if dist(base, blk[p].sn) >= dist(base, row[b].tx_next) then
      error "release of a piece with unsent bytes";
    endif;
    if p = row[b].tail then
      row[b].q_valid := false;
      undefine row[b].head;
      undefine row[b].tail;
      undefine row[b].next_new;
      undefine row[b].new_so;
    else
      row[b].head := blk[p].next;
    endif;
    free_block(p);
  end;
  row[b].tx_next_ack := new_ack;
end;

-- RE-ESTABLISHMENT
procedure reestablish(b: Bearer; en: boolean);
begin
  for p: Blk do
    if !blk[p].free then
      if blk[p].owner = b then free_block(p); endif;
    endif;
  end;
  while row[b].r_valid do pop_entry(b); end;
  clear_row(b, en);
  clear_peer(b);
  if FIX_FLUSH_STATUS then
    for c: Slot do
      if chan[c].valid then
        if chan[c].bearer = b then
          undefine chan[c];
          chan[c].valid := false;
        endif;
      endif;
    end;
  endif;
end;

-- APPEND
procedure append(b: Bearer; sn: SN; k: 0..1; len: 1..2; total: Total);
var p: Blk; found: boolean;
begin
  found := false;
  for f: Blk do
    if !found & blk[f].free then
      p := f;
      found := true;
    endif;
  end;
  assert found "append without a free block";
  blk[p].free := false;
  blk[p].owner := b;
  blk[p].sn := sn;
  blk[p].piece := k;
  blk[p].len := len;
  blk[p].total := total;
  blk[p].pend := false;
  undefine blk[p].next;
  if !row[b].q_valid then
    row[b].q_valid := true;
    row[b].head := p;
    row[b].next_new := p;
    row[b].new_so := k * 2;
  else
    if !unsent(b) then
      row[b].next_new := p;
      row[b].new_so := k * 2;
    endif;
    blk[row[b].tail].next := p;
  endif;
  row[b].tail := p;
end;

-- START
startstate
begin
  for p: Blk do
    undefine blk[p];
    blk[p].free := true;
    blk[p].pend := false;
  end;
  for b: Bearer do
    clear_row(b, true);
    clear_peer(b);
  end;
  for e: Rid do free_entry(e); end;
  for c: Slot do
    undefine chan[c];
    chan[c].valid := false;
  end;
  undefine pkt;
  pkt.valid := false;
end;

-- INGRESS
ruleset b: Bearer; len: Total; count: 2..3 do
  rule "host SDU"
    !pkt.valid & count <= len & (b = 0 ? len = 3 : count = 2)
  ==>
  begin
    pkt.valid := true;
    pkt.kind := SDU;
    pkt.bearer := b;
    pkt.len := len;
    pkt.count := count;
  end;
end;

ruleset b: Bearer do
  rule "host REFILL"
    !pkt.valid & row[b].open
  ==>
  begin
    pkt.valid := true;
    pkt.kind := REFILL;
    pkt.bearer := b;
    pkt.count := 1;
  end;
end;

ruleset en: boolean do
  rule "host CONFIG"
    !pkt.valid
  ==>
  begin
    pkt.valid := true;
    pkt.kind := CONFIG;
    pkt.bearer := 0;
    pkt.en := en;
  end;
end;

rule "packer"
  pkt.valid &
  (pkt.kind = CONFIG |
   !row[pkt.bearer].en |
   (pkt.kind = SDU & row[pkt.bearer].open) |
   (pkt.kind = SDU & dist(row[pkt.bearer].tx_next_ack, next_sn(pkt.bearer)) >= W) |
   (pkt.kind = REFILL & !row[pkt.bearer].open) |
   free_blocks() >= (pkt.kind = SDU & pkt.count = 3 ? 2 : 1))
==>
var b: Bearer; sn: SN;
begin
  b := pkt.bearer;
  switch pkt.kind
  case CONFIG:
    -- a CONFIG with the same enable stands for a change of SN length
    if row[b].en | pkt.en then
      reestablish(b, pkt.en);
    endif;
  case SDU:
    if row[b].en & !row[b].open & dist(row[b].tx_next_ack, next_sn(b)) < W then
      sn := next_sn(b);
      append(b, sn, 0, 2, pkt.len);
      if pkt.count = 3 then append(b, sn, 1, 1, 3); endif;
      row[b].open := pkt.count < pkt.len;
    endif;
  case REFILL:
    if row[b].en & row[b].open then
      append(b, blk[row[b].tail].sn, 1, 1, 3);
      row[b].open := false;
    endif;
  endswitch;
  undefine pkt;
  pkt.valid := false;
end;

-- GRANT
ruleset b: Bearer do
  rule "drop stale entry"
    row[b].r_valid & dist(retx[row[b].r_head].sn, row[b].tx_next_ack) >= 1 &
    dist(retx[row[b].r_head].sn, row[b].tx_next_ack) <= W
  ==>
  begin
    blk[retx[row[b].r_head].desc].pend := false;
    pop_entry(b);
  end;
end;

ruleset b: 0..0; size: 1..3; lost: boolean do
  rule "send retransmission"
    row[b].r_valid &
    !(dist(retx[row[b].r_head].sn, row[b].tx_next_ack) >= 1 &
      dist(retx[row[b].r_head].sn, row[b].tx_next_ack) <= W)
  ==>
  var e: Rid; p: Blk; q: Blk; lo: Unit; hi: Unit; rest: Unit;
  begin
    e := row[b].r_head;
    p := retx[e].desc;
    if dist(row[b].tx_next_ack, retx[e].sn) >= sent_count(b) then
      error "entry neither below TX_NEXT_ACK nor sent";
    endif;
    if blk[p].free then error "entry names a released piece"; endif;
    if blk[p].owner != b | blk[p].sn != retx[e].sn then error "entry names a reused piece"; endif;
    lo := blk[p].piece * 2 + retx[e].off;
    if lo + size - 1 <= retx[e].so_end then
      hi := lo + size - 1;
    else
      hi := retx[e].so_end;
    endif;
    send_units(b, p, retx[e].sn, lo, hi, lost);
    if hi = retx[e].so_end then
      if !(FIX_SHARED_FLAG & retx[e].shared) then blk[p].pend := false; endif;
      pop_entry(b);
    else
      rest := hi + 1;
      q := p;
      if rest / 2 != blk[p].piece then q := blk[p].next; endif;

      -- move the mark with the remainder
      if q != p then
        if FIX_PENDING_MOVE & !(FIX_SHARED_FLAG & retx[e].shared) then blk[p].pend := false; endif;
        if FIX_SHARED_FLAG then retx[e].shared := blk[q].pend; endif;
        blk[q].pend := true;
      endif;
      retx[e].desc := q;
      retx[e].off := rest % 2;
    endif;
  end;
end;

ruleset b: Bearer; size: 1..3; lost: boolean do
  rule "send new data"
    (b = 0 | !lost) & !row[b].r_valid & unsent(b) &
    row[b].new_so + size <= stored_end(b, row[b].next_new)
  ==>
  var p: Blk; sn: SN; lo: Pos; hi: Pos; total: Total;
  begin
    p := row[b].next_new;
    sn := blk[p].sn;
    total := blk[p].total;
    lo := row[b].new_so;
    hi := lo + size - 1;
    if sn != row[b].tx_next then error "new data out of SN order"; endif;
    if blk[p].piece != lo / 2 then error "next-new names the wrong piece"; endif;
    send_units(b, p, sn, lo, hi, lost);

    -- advance next-new
    if hi / 2 != blk[p].piece & p != row[b].tail then p := blk[p].next; endif;
    if hi + 1 = total then
      row[b].tx_next := (sn + 1) % M;
      row[b].partial := false;
      if p != row[b].tail then
        row[b].next_new := blk[p].next;
        row[b].new_so := 0;
      else
        row[b].next_new := p;
        row[b].new_so := total;
      endif;
    else
      row[b].partial := true;
      row[b].new_so := hi + 1;
      if (hi + 1) / 2 != blk[p].piece & p != row[b].tail then
        p := blk[p].next;
      endif;
      row[b].next_new := p;
    endif;
  end;
end;

-- PEER AND CHANNEL
-- The peer may list its two NACK fields in either order.
ruleset b: 0..0; c: Slot; swap: boolean do
  rule "peer sends status"
    !chan[c].valid
  ==>
  var r: Report; x: Nack;
  begin
    peer_report(b, peer[b].rx_high, r);
    if swap & r.nack[NN - 1].valid then
      x := r.nack[0];
      r.nack[0] := r.nack[NN - 1];
      r.nack[NN - 1] := x;
    endif;
    chan[c] := r;
  end;
end;

ruleset c: Slot; keep: boolean do
  rule "status arrives"
    chan[c].valid
  ==>
  begin
    parse(chan[c]);
    if !keep then
      undefine chan[c];
      chan[c].valid := false;
    endif;
  end;
end;

ruleset c: Slot do
  rule "status lost"
    chan[c].valid
  ==>
  begin
    undefine chan[c];
    chan[c].valid := false;
  end;
end;

-- Bearer 1 has a lossless peer that acknowledges its oldest sent SDU.
rule "bearer 1 acknowledged"
  dist(row[1].tx_next_ack, row[1].tx_next) > 0
==>
var r: Report;
begin
  undefine r;
  r.valid := true;
  r.bearer := 1;
  r.ack := (row[1].tx_next_ack + 1) % M;
  for i: 0..NN-1 do r.nack[i].valid := false; end;
  parse(r);
end;

-- PROPERTIES
-- Walks every queue: each block is on at most one queue, never free while
-- on it, owned by its bearer, and every owned block is on its queue.
function queues_ok(): boolean;
var seen: array [Blk] of boolean; p: Blk; done: boolean; nn: boolean;
begin
  for x: Blk do seen[x] := false; end;
  for b: Bearer do
    if row[b].q_valid then
      p := row[b].head;
      done := false;
      nn := false;
      while !done do
        if seen[p] | blk[p].free then return false; endif;
        if blk[p].owner != b then return false; endif;
        seen[p] := true;
        if p = row[b].next_new then nn := true; endif;
        if p = row[b].tail then
          done := true;
        else
          p := blk[p].next;
        endif;
      end;
      if !nn then return false; endif;
    endif;
  end;
  for x: Blk do
    if !blk[x].free & !seen[x] then return false; endif;
  end;
  return true;
end;

function entries_ok(): boolean;
var seen: array [Rid] of boolean; e: Rid; done: boolean;
begin
  for x: Rid do seen[x] := false; end;
  for b: Bearer do
    if row[b].r_valid then
      e := row[b].r_head;
      done := false;
      while !done do
        if seen[e] | !retx[e].used then return false; endif;
        seen[e] := true;
        if e = row[b].r_tail then
          done := true;
        else
          e := retx[e].next;
        endif;
      end;
    endif;
  end;
  for x: Rid do
    if retx[x].used & !seen[x] then return false; endif;
  end;
  return true;
end;

invariant "each block on one queue or free"
  queues_ok();

invariant "each retransmission entry on one queue or free"
  entries_ok();

invariant "next-new is TX_NEXT"
  forall b: Bearer do
    unsent(b) -> blk[row[b].next_new].sn = row[b].tx_next
  end;

invariant "TX_NEXT_ACK never passes TX_NEXT"
  forall b: Bearer do
    dist(row[b].tx_next_ack, row[b].tx_next) <= W
  end;

invariant "TX_NEXT_ACK never passes the peer's RX_NEXT"
  dist(row[0].tx_next_ack, peer[0].rx_next) <= dist(row[0].tx_next_ack, row[0].tx_next);


-- A mark with no entry starting in its piece blocks every later NACK of
-- that piece until it is released, so the lost bytes are never resent.
invariant "nack_pending marks a pending entry"
  forall p: Blk do
    blk[p].pend -> exists e: Rid do retx[e].used & retx[e].desc = p end
  end;
