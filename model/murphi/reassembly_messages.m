-- ERRORS, RUNTS and FRAG_PWS (pseudowires that send fragments) cut the far
-- end down for larger runs. LAP_BOUND false lets a context stay open while the
-- far end sends any number of packets, as a timeout of any length allows. The
-- switches after them select the deliberately naive variants.
const
  NPW: 2;
  NCTX: 2;
  SEQMOD: 8;
  HALF: 4;
  WINDOW: 2;
  NCELL: 4;
  MAXLEN: 2;
  MAXFRAG: 3;
  NETSIZE: 2;
  RESERVE: 2;

  ERRORS: true;
  RUNTS: true;
  FRAG_PWS: NPW;
  LAP_BOUND: true;

  -- naive variants, and the gap-packet check
  NOBUF_DROP: true;
  GAP_CLOSER_CHECK: false;
  -- a packet beyond the window ends an open context (false: window drop)
  FAR_ENDS_CONTEXT: true;
  -- in-order first and middle fragments keep out of the reserve while any
  -- context holds a packet (false: every in-order packet may take it)
  FRAGMENT_RESERVE: true;

type
  pw_t: 0..NPW-1;
  seq_t: 0..SEQMOD-1;
  dist_t: 0..SEQMOD-1;
  slotnum_t: 1..WINDOW;
  cell_t: scalarset(NCELL);
  count_t: 0..NCELL;
  len_t: 0..MAXLEN;
  idx_t: 0..MAXLEN-1;
  frg_t: enum { WHOLE, FIRST, MIDDLE, LAST };
  netnum_t: 0..NETSIZE-1;
  netcount_t: 0..NETSIZE;
  cqnum_t: 0..NCELL-1;
  cqcount_t: 0..NCELL;

  -- len 0 is a runt whole frame, taken without cells
  packet_t: record
    pw: pw_t;
    seq: seq_t;
    frg: frg_t;
    len: len_t;
    err: boolean;
  end;

  tag_t: record
    pw: pw_t;
    seq: seq_t;
    frg: frg_t;
    idx: idx_t;
    last: boolean;
  end;

  chain_t: record
    used: boolean;
    head: cell_t;
    tail: cell_t;
  end;

  slot_t: record
    used: boolean;
    frg: frg_t;
    chain: chain_t;
  end;

  context_t: record
    open: boolean;
    partial: chain_t;
    slot: array [slotnum_t] of slot_t;
  end;

  cq_t: record
    pw: pw_t;
    head: cell_t;
    aborted: boolean;
  end;

var
  -- far end
  send_next: array [pw_t] of seq_t;
  send_frag: array [pw_t] of 0..MAXFRAG-1;
  delivered: array [pw_t] of seq_t;

  -- network
  net: array [netnum_t] of packet_t;
  net_count: netcount_t;

  -- reassembly
  expected: array [pw_t] of seq_t;
  ctx: array [pw_t] of context_t;

  -- buffer
  free: array [cell_t] of boolean;
  next: array [cell_t] of cell_t;
  eof: array [cell_t] of boolean;
  tag: array [cell_t] of tag_t;

  -- completion queue and reader
  cq: array [cqnum_t] of cq_t;
  cq_count: cqcount_t;
  rd_busy: boolean;
  rd_cell: cell_t;
  rd_pw: pw_t;
  rd_aborted: boolean;
  rd_first: boolean;
  rd_prev: tag_t;

-- helpers

function dist(a: seq_t; b: seq_t): dist_t;
begin
  return (a + SEQMOD - b) % SEQMOD;
end;

function seq_plus(a: seq_t; n: dist_t): seq_t;
begin
  return (a + n) % SEQMOD;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if free[c] then n := n + 1; endif;
  endfor;
  return n;
end;

function open_count(): 0..NPW;
var n: 0..NPW;
begin
  n := 0;
  for p: pw_t do
    if ctx[p].open then n := n + 1; endif;
  endfor;
  return n;
end;

function reader_has_work(): boolean;
begin
  return rd_busy | cq_count > 0;
end;

function has_held(p: pw_t): boolean;
begin
  for s: slotnum_t do
    if ctx[p].slot[s].used then return true; endif;
  endfor;
  return false;
end;

function any_held(): boolean;
begin
  for p: pw_t do
    if has_held(p) then return true; endif;
  endfor;
  return false;
end;

-- the packet stays in the buffer after it is taken, and must leave the reserve
function keeps_reserve(pk: packet_t): boolean;
begin
  return FRAGMENT_RESERVE & (pk.frg = FIRST | pk.frg = MIDDLE) & any_held();
end;

function packet_key(pk: packet_t): 0..1023;
var k: 0..1023;
begin
  k := pk.pw * SEQMOD + pk.seq;
  switch pk.frg
    case WHOLE: k := k * 4;
    case FIRST: k := k * 4 + 1;
    case MIDDLE: k := k * 4 + 2;
    case LAST: k := k * 4 + 3;
  endswitch;
  k := k * (MAXLEN + 1) + pk.len;
  k := k * 2;
  if pk.err then k := k + 1; endif;
  return k;
end;

-- buffer operations

procedure free_chain(var ch: chain_t);
var c: cell_t;
var n: cell_t;
var done: boolean;
begin
  assert ch.used "freeing an empty chain";
  c := ch.head;
  done := false;
  while !done do
    assert !free[c] "cell freed twice";
    done := (c = ch.tail);
    if !done then
      assert !isundefined(next[c]) "chain broken before its tail";
      n := next[c];
    endif;
    free[c] := true;
    undefine next[c];
    undefine tag[c];
    eof[c] := false;
    if !done then c := n; endif;
  endwhile;
  undefine ch;
  ch.used := false;
end;

-- takes len cells and writes the packet's tags into them; the caller has
-- checked that enough cells are free
procedure alloc_chain(pk: packet_t; var ch: chain_t);
var got: 0..MAXLEN;
var prev: cell_t;
begin
  got := 0;
  for c: cell_t do
    if got < pk.len & free[c] then
      free[c] := false;
      tag[c].pw := pk.pw;
      tag[c].seq := pk.seq;
      tag[c].frg := pk.frg;
      tag[c].idx := got;
      tag[c].last := (got = pk.len - 1);
      eof[c] := false;
      if got = 0 then
        ch.head := c;
      else
        next[prev] := c;
      endif;
      prev := c;
      got := got + 1;
    endif;
  endfor;
  assert got = pk.len "too few free cells";
  ch.used := true;
  ch.tail := prev;
end;

procedure push_cq(p: pw_t; ch: chain_t; aborted: boolean);
begin
  assert cq_count < NCELL "completion queue overflow";
  eof[ch.tail] := true;
  cq[cq_count].pw := p;
  cq[cq_count].head := ch.head;
  cq[cq_count].aborted := aborted;
  cq_count := cq_count + 1;
end;

-- context operations

procedure close_if_empty(p: pw_t);
begin
  if ctx[p].open & !ctx[p].partial.used & !has_held(p) then
    undefine ctx[p];
    ctx[p].open := false;
    ctx[p].partial.used := false;
    for s: slotnum_t do
      ctx[p].slot[s].used := false;
    endfor;
  endif;
end;

-- puts the packet at the expected number into the in-order chain; a chain
-- that is not used stands for a packet that brought no cells
procedure place(p: pw_t; frg: frg_t; var ch: chain_t);
begin
  switch frg
  case WHOLE:
    if ctx[p].partial.used then free_chain(ctx[p].partial); endif;
    if ch.used then push_cq(p, ch, false); endif;
  case FIRST:
    if ctx[p].partial.used then free_chain(ctx[p].partial); endif;
    if ch.used then
      assert ctx[p].open "partial frame without a context";
      ctx[p].partial := ch;
    endif;
  case MIDDLE:
    if ctx[p].partial.used then
      next[ctx[p].partial.tail] := ch.head;
      ctx[p].partial.tail := ch.tail;
    else
      free_chain(ch);
    endif;
  case LAST:
    if ctx[p].partial.used then
      next[ctx[p].partial.tail] := ch.head;
      ctx[p].partial.tail := ch.tail;
      push_cq(p, ctx[p].partial, false);
      undefine ctx[p].partial;
      ctx[p].partial.used := false;
    else
      free_chain(ch);
    endif;
  else
    error "unexpected frg in place";
  endswitch;
  undefine ch;
  ch.used := false;
end;

-- drops the slot at d = 1 position shift when the expected number moves by n
procedure shift_slots(p: pw_t; n: dist_t);
begin
  for k: 1..WINDOW do
    if k <= n then
      for i: slotnum_t do
        if i < WINDOW then
          ctx[p].slot[i] := ctx[p].slot[i + 1];
        endif;
      endfor;
      undefine ctx[p].slot[WINDOW];
      ctx[p].slot[WINDOW].used := false;
    endif;
  endfor;
end;

-- moves past the packet at the expected number and joins the held packets
-- that become in order
procedure advance(p: pw_t);
var s: slot_t;
var more: boolean;
begin
  more := true;
  while more do
    s := ctx[p].slot[1];
    shift_slots(p, 1);
    expected[p] := seq_plus(expected[p], 1);
    more := s.used;
    if more then
      place(p, s.frg, s.chain);
    endif;
  endwhile;
  close_if_empty(p);
end;

-- far-end bookkeeping

-- the cell is held in a slot or a partial frame of its pseudowire's context
function in_context(p: pw_t; c: cell_t): boolean;
var x: cell_t;
var stop: boolean;
var steps: 0..NCELL+1;
begin
  if ctx[p].partial.used then
    x := ctx[p].partial.head;
    stop := false;
    steps := 0;
    while !stop & steps <= NCELL do
      if x = c then return true; endif;
      if x = ctx[p].partial.tail | isundefined(next[x]) then
        stop := true;
      else
        x := next[x];
      endif;
      steps := steps + 1;
    endwhile;
  endif;
  for s: slotnum_t do
    if ctx[p].slot[s].used then
      x := ctx[p].slot[s].chain.head;
      stop := false;
      steps := 0;
      while !stop & steps <= NCELL do
        if x = c then return true; endif;
        if x = ctx[p].slot[s].chain.tail | isundefined(next[x]) then
          stop := true;
        else
          x := next[x];
        endif;
        steps := steps + 1;
      endwhile;
    endif;
  endfor;
  return false;
end;

-- a copy of (p, s) is still in the network or the buffer
function copy_alive(p: pw_t; s: seq_t): boolean;
begin
  for i: netnum_t do
    if i < net_count then
      if net[i].pw = p & net[i].seq = s then return true; endif;
    endif;
  endfor;
  for c: cell_t do
    if !free[c] then
      if tag[c].pw = p & tag[c].seq = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function net_alive(p: pw_t; s: seq_t): boolean;
begin
  for i: netnum_t do
    if i < net_count then
      if net[i].pw = p & net[i].seq = s then return true; endif;
    endif;
  endfor;
  return false;
end;

-- a copy of (p, s) keeps the far end from sending s + HALF; without the lap
-- bound, copies held by a context do not
function half_alive(p: pw_t; s: seq_t): boolean;
begin
  if net_alive(p, s) then return true; endif;
  for c: cell_t do
    if !free[c] then
      if tag[c].pw = p & tag[c].seq = s & (LAP_BOUND | !in_context(p, c)) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Without the lap bound, a packet beyond the window is not lost. In the engine
-- this stands for the 32,759 numbers beyond the window, of which one must
-- arrive, while here it is one number.
function must_arrive(pk: packet_t): boolean;
var d: dist_t;
begin
  d := dist(pk.seq, expected[pk.pw]);
  return !LAP_BOUND & d > WINDOW & d < HALF;
end;

-- numbers only ever meet as differences, so each pw's numbers are turned to
-- put its expected number at 0, and the network is kept sorted; equal
-- situations then give equal states
procedure normalise();
var t: packet_t;
var r: seq_t;
begin
  for p: pw_t do
    r := expected[p];
    if r != 0 then
      expected[p] := 0;
      send_next[p] := dist(send_next[p], r);
      if !isundefined(delivered[p]) then
        delivered[p] := dist(delivered[p], r);
      endif;
      for i: netnum_t do
        if i < net_count then
          if net[i].pw = p then net[i].seq := dist(net[i].seq, r); endif;
        endif;
      endfor;
      for c: cell_t do
        if !free[c] then
          if tag[c].pw = p then tag[c].seq := dist(tag[c].seq, r); endif;
        endif;
      endfor;
      if rd_busy & !rd_first then
        if rd_pw = p then rd_prev.seq := dist(rd_prev.seq, r); endif;
      endif;
    endif;
  endfor;
  for i: netnum_t do
    for j: netnum_t do
      if i < j & j < net_count then
        if packet_key(net[j]) < packet_key(net[i]) then
          t := net[i];
          net[i] := net[j];
          net[j] := t;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure net_remove(i: netnum_t);
begin
  for j: netnum_t do
    if j >= i & j + 1 < net_count then
      net[j] := net[j + 1];
    endif;
  endfor;
  undefine net[net_count - 1];
  net_count := net_count - 1;
end;

-- how many numbers ago the far end sent s, 1 to SEQMOD
function age(p: pw_t; s: seq_t): 1..SEQMOD;
var d: dist_t;
begin
  d := dist(send_next[p], s);
  if d = 0 then return SEQMOD; endif;
  return d;
end;

-- a delivered packet must be newer than the last one delivered
procedure retire(p: pw_t; s: seq_t);
begin
  if !isundefined(delivered[p]) then
    if age(p, s) >= age(p, delivered[p]) then
      error "packet delivered twice or out of order";
    endif;
  endif;
  delivered[p] := s;
end;

-- an in-order packet that finds too few free cells waits while the reader
-- still has cells to give back
function must_wait(pk: packet_t): boolean;
var p: pw_t;
var d: dist_t;
begin
  p := pk.pw;
  d := dist(pk.seq, expected[p]);
  if d > WINDOW & d < HALF & (!ctx[p].open | FAR_ENDS_CONTEXT) then d := 0; endif;
  if d != 0 | pk.len = 0 then return false; endif;
  if pk.err & !(pk.frg = WHOLE & !ctx[p].open) then return false; endif;
  return free_count() < pk.len & reader_has_work();
end;

-- gives up the gap at the expected number: the partial frame is freed, the
-- expected number moves to the first held packet and held packets are joined
procedure skip_gap(p: pw_t);
var n: dist_t;
begin
  if ctx[p].partial.used then free_chain(ctx[p].partial); endif;
  n := 0;
  for s: slotnum_t do
    if n = 0 & ctx[p].slot[s].used then n := s; endif;
  endfor;
  if n > 0 then
    shift_slots(p, n - 1);
    expected[p] := seq_plus(expected[p], n - 1);
    advance(p);
  endif;
  close_if_empty(p);
end;

-- ends the context as expiries would, one gap after another
procedure give_up(p: pw_t);
begin
  for k: 1..WINDOW + 1 do
    if ctx[p].open then skip_gap(p); endif;
  endfor;
  assert !ctx[p].open "context left open after it was given up";
end;

procedure arrive(pk: packet_t);
var p: pw_t;
var d: dist_t;
var ch: chain_t;
var nfree: count_t;
var was_open: boolean;
begin
  p := pk.pw;
  d := dist(pk.seq, expected[p]);
  was_open := ctx[p].open;
  undefine ch;
  ch.used := false;

  -- resynchronise, after giving up an open context
  if d > WINDOW & d < HALF & (!was_open | FAR_ENDS_CONTEXT) then
    if was_open then give_up(p); endif;
    expected[p] := pk.seq;
    d := 0;
  endif;
  nfree := free_count();

  if d = 0 then
    if pk.err then
      -- cut-through frame already on its way: finish it aborted
      if pk.frg = WHOLE & pk.len > 0 & !was_open then
        if nfree >= pk.len then
          alloc_chain(pk, ch);
          push_cq(p, ch, true);
        endif;
        advance(p);
      endif;
      -- otherwise a gap, as if lost
      return;
    endif;

    if pk.len = 0 then
      if pk.frg != WHOLE then error "runt fragment"; endif;
      place(p, WHOLE, ch);
      advance(p);
      return;
    endif;

    -- kept out of the reserve: dropped as if it found no cell
    if keeps_reserve(pk) & nfree < pk.len + RESERVE then
      if ctx[p].partial.used then free_chain(ctx[p].partial); endif;
      advance(p);
      return;
    endif;

    if nfree < pk.len then
      if !NOBUF_DROP then error "in-order packet stalls until the timeout"; endif;
      if GAP_CLOSER_CHECK & has_held(p) then
        error "gap-closing packet dropped for lack of cells";
      endif;
      if ctx[p].partial.used then free_chain(ctx[p].partial); endif;
      advance(p);
      return;
    endif;

    if pk.frg = FIRST & !ctx[p].open then
      if open_count() = NCTX then
        -- no context for a new partial frame: dropped, number consumed
        advance(p);
        return;
      endif;
      ctx[p].open := true;
    endif;

    alloc_chain(pk, ch);
    place(p, pk.frg, ch);
    advance(p);
    return;
  endif;

  if d <= WINDOW then
    if pk.err | pk.len = 0 then return; endif;
    if ctx[p].open then
      if ctx[p].slot[d].used then return; endif;
    else
      if open_count() = NCTX then return; endif;
    endif;
    if nfree < pk.len + RESERVE then return; endif;
    ctx[p].open := true;
    alloc_chain(pk, ch);
    ctx[p].slot[d].used := true;
    ctx[p].slot[d].frg := pk.frg;
    ctx[p].slot[d].chain := ch;
    return;
  endif;

  -- window drop with an open context, or late
end;

function chain_length(ch: chain_t): count_t;
var n: count_t;
var x: cell_t;
var stop: boolean;
begin
  if !ch.used then return 0; endif;
  n := 0;
  x := ch.head;
  stop := false;
  while !stop & n < NCELL do
    n := n + 1;
    if x = ch.tail | isundefined(next[x]) then
      stop := true;
    else
      x := next[x];
    endif;
  endwhile;
  return n;
end;

function held_cells(): 0..NCELL*NPW*WINDOW;
var n: 0..NCELL*NPW*WINDOW;
begin
  n := 0;
  for p: pw_t do
    for s: slotnum_t do
      if ctx[p].slot[s].used then
        n := n + chain_length(ctx[p].slot[s].chain);
      endif;
    endfor;
  endfor;
  return n;
end;

-- ownership check

function cell_refs(c: cell_t): 0..8;
var n: 0..8;
var x: cell_t;
var stop: boolean;
var steps: 0..NCELL+1;
begin
  n := 0;
  if free[c] then n := n + 1; endif;

  -- chains ending at a known tail
  for p: pw_t do
    if ctx[p].partial.used then
      x := ctx[p].partial.head;
      stop := false;
      steps := 0;
      while !stop & steps <= NCELL do
        if x = c then n := n + 1; endif;
        if x = ctx[p].partial.tail | isundefined(next[x]) then
          stop := true;
        else
          x := next[x];
        endif;
        steps := steps + 1;
      endwhile;
    endif;
    for s: slotnum_t do
      if ctx[p].slot[s].used then
        x := ctx[p].slot[s].chain.head;
        stop := false;
        steps := 0;
        while !stop & steps <= NCELL do
          if x = c then n := n + 1; endif;
          if x = ctx[p].slot[s].chain.tail | isundefined(next[x]) then
            stop := true;
          else
            x := next[x];
          endif;
          steps := steps + 1;
        endwhile;
      endif;
    endfor;
  endfor;

  -- frames ending at eof
  for q: cqnum_t do
    if q < cq_count then
      x := cq[q].head;
      stop := false;
      steps := 0;
      while !stop & steps <= NCELL do
        if x = c then n := n + 1; endif;
        if eof[x] | isundefined(next[x]) then
          stop := true;
        else
          x := next[x];
        endif;
        steps := steps + 1;
      endwhile;
    endif;
  endfor;
  if rd_busy then
    x := rd_cell;
    stop := false;
    steps := 0;
    while !stop & steps <= NCELL do
      if x = c then n := n + 1; endif;
      if eof[x] | isundefined(next[x]) then
        stop := true;
      else
        x := next[x];
      endif;
      steps := steps + 1;
    endwhile;
  endif;
  return n;
end;

startstate
begin
  undefine send_next;
  undefine send_frag;
  undefine delivered;
  undefine net;
  undefine expected;
  undefine ctx;
  undefine next;
  undefine tag;
  undefine cq;
  undefine rd_cell;
  undefine rd_pw;
  undefine rd_prev;
  for p: pw_t do
    send_next[p] := 0;
    send_frag[p] := 0;
    expected[p] := 0;
    ctx[p].open := false;
    ctx[p].partial.used := false;
    for s: slotnum_t do ctx[p].slot[s].used := false; endfor;
  endfor;
  net_count := 0;
  for c: cell_t do
    free[c] := true;
    eof[c] := false;
  endfor;
  cq_count := 0;
  rd_busy := false;
  rd_aborted := false;
  rd_first := false;
end;

-- far end: next packet of a legal fragment stream.  A number is reused
-- only when no copy of its last use is left, and a number is sent only when
-- no copy of the one half the space back is left, as the 16-bit numbers and
-- the timeout give in the engine.
ruleset p: pw_t; frg: frg_t; len: len_t; err: boolean do
  rule "send"
    net_count < NETSIZE
    & !copy_alive(p, send_next[p])
    & !half_alive(p, seq_plus(send_next[p], HALF))
    & (send_frag[p] = 0 -> (frg = WHOLE | frg = FIRST))
    & (send_frag[p] != 0 -> (frg = LAST | (frg = MIDDLE & send_frag[p] < MAXFRAG - 1)))
    & (len = 0 -> (frg = WHOLE & RUNTS))
    & (err -> ERRORS)
    & (frg != WHOLE -> p < FRAG_PWS)
  ==>
  begin
    net[net_count].pw := p;
    net[net_count].seq := send_next[p];
    net[net_count].frg := frg;
    net[net_count].len := len;
    net[net_count].err := err;
    net_count := net_count + 1;
    -- the last delivered number is about to be reused: nothing older is left
    if !isundefined(delivered[p]) then
      if delivered[p] = send_next[p] then undefine delivered[p]; endif;
    endif;
    send_next[p] := seq_plus(send_next[p], 1);
    switch frg
      case WHOLE, LAST: send_frag[p] := 0;
      case FIRST, MIDDLE: send_frag[p] := send_frag[p] + 1;
    endswitch;
    normalise();
  end;
endruleset;

-- network
ruleset i: netnum_t do
  rule "lose"
    i < net_count & !must_arrive(net[i])
  ==>
  begin
    net_remove(i);
    normalise();
  end;

  rule "duplicate"
    i < net_count & net_count < NETSIZE
  ==>
  begin
    net[net_count] := net[i];
    net_count := net_count + 1;
    normalise();
  end;

  rule "arrive"
    i < net_count & !must_wait(net[i])
  ==>
  var pk: packet_t;
  begin
    pk := net[i];
    net_remove(i);
    arrive(pk);
    normalise();
  end;
endruleset;

-- ager: a context may expire at any time; without the lap bound it never
-- does, as with a timeout longer than a lap
ruleset p: pw_t do
  rule "timeout"
    ctx[p].open & LAP_BOUND
  ==>
  begin
    skip_gap(p);
    normalise();
  end;
endruleset;

-- egress reader, one cell a step
rule "reader reads a cell"
  rd_busy | cq_count > 0
==>
var c: cell_t;
var t: tag_t;
var last_cell: boolean;
begin
  if !rd_busy then
    rd_busy := true;
    rd_cell := cq[0].head;
    rd_pw := cq[0].pw;
    rd_aborted := cq[0].aborted;
    rd_first := true;
    for q: cqnum_t do
      if q + 1 < cq_count then cq[q] := cq[q + 1]; endif;
    endfor;
    undefine cq[cq_count - 1];
    cq_count := cq_count - 1;
  endif;

  c := rd_cell;
  t := tag[c];
  assert !free[c] "reader reads a free cell";
  assert t.pw = rd_pw "cell of another pseudowire in the frame";

  if rd_first then
    if t.idx != 0 | !(t.frg = WHOLE | t.frg = FIRST) then
      error "frame does not start with a whole frame or a first fragment";
    endif;
    retire(t.pw, t.seq);
  elsif rd_prev.last then
    if t.idx != 0 then error "packet starts inside its cells"; endif;
    if t.seq != seq_plus(rd_prev.seq, 1) then error "sequence numbers not consecutive"; endif;
    if !(t.frg = MIDDLE | t.frg = LAST) then error "fragment run broken"; endif;
    if !(rd_prev.frg = FIRST | rd_prev.frg = MIDDLE) then error "fragment after the frame end"; endif;
    retire(t.pw, t.seq);
  else
    if t.seq != rd_prev.seq | t.frg != rd_prev.frg | t.idx != rd_prev.idx + 1 then
      error "cells of a packet out of order";
    endif;
  endif;

  last_cell := eof[c];
  if last_cell then
    if !t.last | !(t.frg = WHOLE | t.frg = LAST) then
      error "frame ends inside a packet or before its last fragment";
    endif;
  else
    if isundefined(next[c]) then error "chain broken in a delivered frame"; endif;
    rd_cell := next[c];
  endif;

  rd_prev := t;
  rd_first := false;
  free[c] := true;
  undefine next[c];
  undefine tag[c];
  eof[c] := false;

  if last_cell then
    rd_busy := false;
    undefine rd_cell;
    undefine rd_pw;
    undefine rd_prev;
    rd_aborted := false;
  endif;
  normalise();
end;

invariant "every cell in exactly one place"
  forall c: cell_t do cell_refs(c) = 1 endforall;

invariant "held packets leave the reserve"
  held_cells() <= NCELL - RESERVE;

invariant "closed context holds nothing"
  forall p: pw_t do
    !ctx[p].open -> (!ctx[p].partial.used & !has_held(p))
  endforall;

invariant "open contexts within the table"
  open_count() <= NCTX;

-- nothing can stay stuck: the engine can always drain to an empty buffer
liveness "buffer drains"
  free_count() = NCELL & cq_count = 0 & !rd_busy;
