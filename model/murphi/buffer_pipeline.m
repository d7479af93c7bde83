const
  CELLS: 2;
  MAXLEN: 2;
  NCTX: 2;
  RESERVE: 1;
  NPID: 2;

  -- parts checked in this run
  CONTEXT_PART: true;
  BUFFER_PART: true;
  HEADERS: NCTX;
  STARTS: 2*NCTX*MAXLEN;
  HELD_OPS: 2*NCTX;

  -- naive variants
  FORWARD_WRITE_AT_READ: true;
  HANDOVER_BYPASS: true;
  RESERVE_PER_CELL: true;
  ROW1_IN_OWN_SLOT: true;

type
  pair_t: 0..1;
  row_t: 0..CELLS-1;
  cell_t: record
    pair: pair_t;
    row: row_t;
  end;
  ctx_t: 0..NCTX-1;
  pid_t: 0..NPID-1;
  idx_t: 0..MAXLEN-1;
  len_t: 1..MAXLEN;
  count_t: 0..2*CELLS;

  entry_t: record
    next: cell_t;
    eof: boolean;
  end;

  data_t: record
    pid: pid_t;
    idx: idx_t;
  end;

  opt_cell_t: record
    valid: boolean;
    cell: cell_t;
  end;

  chain_t: record
    used: boolean;
    head: cell_t;
    pid: pid_t;
  end;

  stage_t: record
    valid: boolean;
    ctx: ctx_t;
    value: 0..1;
    fwd_valid: boolean;
    fwd: 0..1;
  end;

  -- who used a bank or a pointer memory in this cycle
  user_t: enum { NOBODY, WRITER, READER, WALKER };

var
  -- context part
  ctx_mem: array [ctx_t] of 0..1;
  ctx_ref: array [ctx_t] of 0..1;
  st1: stage_t;
  st2: stage_t;
  st3: stage_t;

  -- slot timing: the writer owns pair slot, the reader the other
  slot: pair_t;
  phase: 0..1;

  -- buffer
  ptr: array [pair_t] of array [row_t] of entry_t;
  data: array [pair_t] of array [row_t] of data_t;
  free_head: array [pair_t] of opt_cell_t;
  spare: array [pair_t] of opt_cell_t;
  handover: array [pair_t] of opt_cell_t;

  -- writer
  wr_busy: boolean;
  wr_pid: pid_t;
  wr_len: len_t;
  wr_done: 0..MAXLEN;
  wr_ooo: boolean;
  wr_ctx: ctx_t;
  wr_head: cell_t;
  wr_cell: cell_t;
  wr_row0: boolean;
  wr_linkpend: boolean;
  wr_next_pid: pid_t;

  -- held packets, completion queue
  held: array [ctx_t] of chain_t;
  cq: array [0..2*CELLS-1] of chain_t;
  cq_count: 0..2*CELLS;

  -- reader
  rd_busy: boolean;
  rd_cell: cell_t;
  rd_pid: pid_t;
  rd_idx: idx_t;
  rd_row0: boolean;

  -- reclaim walker
  rc_busy: boolean;
  rc_cell: cell_t;
  rc_stop: boolean;
  rc_next: opt_cell_t;
  rc_read: boolean;

  -- port use in the current cycle
  bank_user: array [pair_t] of array [0..1] of user_t;
  ptr_user: array [pair_t] of user_t;

function same(a: cell_t; b: cell_t): boolean;
begin
  return a.pair = b.pair & a.row = b.row;
end;

procedure use_bank(p: pair_t; half: 0..1; u: user_t);
begin
  if bank_user[p][half] != NOBODY then
    error "two users on one bank in a cycle";
  endif;
  bank_user[p][half] := u;
end;

procedure use_ptr(p: pair_t; u: user_t);
begin
  if ptr_user[p] != NOBODY then
    error "two users on one pointer memory in a cycle";
  endif;
  ptr_user[p] := u;
end;

function list_count(p: pair_t): 0..CELLS;
var n: 0..CELLS;
var x: cell_t;
var go: boolean;
begin
  n := 0;
  go := free_head[p].valid;
  if go then x := free_head[p].cell; endif;
  while go & n < CELLS do
    n := n + 1;
    if isundefined(ptr[x.pair][x.row].next.pair) then
      go := false;
    else
      x := ptr[x.pair][x.row].next;
    endif;
  endwhile;
  return n;
end;

-- free cells as the reserve rule sees them
function free_cells(): count_t;
var n: count_t;
begin
  n := 0;
  for p: pair_t do
    n := n + list_count(p);
    if spare[p].valid then n := n + 1; endif;
    if handover[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function reader_has_work(): boolean;
begin
  return rd_busy | cq_count > 0;
end;

-- a frame chain ends at the cell whose entry says eof
procedure count_chain(h: cell_t; c: cell_t; var n: 0..16);
var x: cell_t;
var steps: 0..2*CELLS+1;
var go: boolean;
begin
  x := h;
  go := true;
  steps := 0;
  while go & steps <= 2*CELLS do
    if same(x, c) then n := n + 1; endif;
    if isundefined(ptr[x.pair][x.row].eof) then
      go := false;
    elsif ptr[x.pair][x.row].eof | isundefined(ptr[x.pair][x.row].next.pair) then
      go := false;
    else
      x := ptr[x.pair][x.row].next;
    endif;
    steps := steps + 1;
  endwhile;
end;

function cell_refs(c: cell_t): 0..16;
var n: 0..16;
var x: cell_t;
var go: boolean;
var steps: 0..CELLS+1;
begin
  n := 0;

  -- free lists, spares, hand-overs
  for p: pair_t do
    go := free_head[p].valid;
    if go then x := free_head[p].cell; endif;
    steps := 0;
    while go & steps <= CELLS do
      if same(x, c) then n := n + 1; endif;
      if isundefined(ptr[x.pair][x.row].next.pair) then
        go := false;
      else
        x := ptr[x.pair][x.row].next;
      endif;
      steps := steps + 1;
    endwhile;
    if spare[p].valid then
      if same(spare[p].cell, c) then n := n + 1; endif;
    endif;
    if handover[p].valid then
      if same(handover[p].cell, c) then n := n + 1; endif;
    endif;
  endfor;

  -- packet being written: head up to the current cell
  if wr_busy & (wr_done > 0 | wr_row0) then
    x := wr_head;
    go := true;
    steps := 0;
    while go & steps <= CELLS do
      if same(x, c) then n := n + 1; endif;
      if same(x, wr_cell) then
        go := false;
      else
        x := ptr[x.pair][x.row].next;
      endif;
      steps := steps + 1;
    endwhile;
  endif;

  for k: ctx_t do
    if held[k].used then count_chain(held[k].head, c, n); endif;
  endfor;
  for q: 0..2*CELLS-1 do
    if q < cq_count then count_chain(cq[q].head, c, n); endif;
  endfor;
  if rd_busy then count_chain(rd_cell, c, n); endif;
  if rc_busy then
    if rc_read then
      -- entry already read: the walker holds this cell, the rest follows
      if same(rc_cell, c) then n := n + 1; endif;
      if rc_next.valid then count_chain(rc_next.cell, c, n); endif;
    else
      count_chain(rc_cell, c, n);
    endif;
  endif;
  return n;
end;

startstate
begin
  undefine ctx_mem;
  undefine st1;
  undefine st2;
  undefine st3;
  undefine ptr;
  undefine data;
  undefine free_head;
  undefine spare;
  undefine handover;
  undefine held;
  undefine cq;
  for k: ctx_t do
    ctx_mem[k] := 0;
    ctx_ref[k] := 0;
    held[k].used := false;
  endfor;
  st1.valid := false;
  st2.valid := false;
  st3.valid := false;
  slot := 0;
  phase := 0;

  -- threaded free lists, as after the init walk
  for p: pair_t do
    for r: row_t do
      if r + 1 < CELLS then
        ptr[p][r].next.pair := p;
        ptr[p][r].next.row := r + 1;
      endif;
    endfor;
    free_head[p].valid := true;
    free_head[p].cell.pair := p;
    free_head[p].cell.row := 0;
    spare[p].valid := false;
    handover[p].valid := false;
  endfor;

  wr_busy := false;
  undefine wr_pid;
  undefine wr_len;
  undefine wr_done;
  undefine wr_ooo;
  undefine wr_ctx;
  undefine wr_head;
  undefine wr_cell;
  undefine wr_row0;
  undefine wr_linkpend;
  wr_next_pid := 0;
  cq_count := 0;
  rd_busy := false;
  undefine rd_cell;
  undefine rd_pid;
  undefine rd_idx;
  undefine rd_row0;
  rc_busy := false;
  undefine rc_cell;
  undefine rc_stop;
  undefine rc_next;
  undefine rc_read;
  for p: pair_t do
    ptr_user[p] := NOBODY;
    for h: 0..1 do bank_user[p][h] := NOBODY; endfor;
  endfor;
end;

-- context read-modify-write

procedure context_cycle(header: 0..HEADERS);
var v: 0..1;
var n1: stage_t;
var n2: stage_t;
var n3: stage_t;
begin
  undefine n1;
  undefine n2;
  undefine n3;
  n1.valid := false;
  n2.valid := false;
  n3.valid := false;

  -- stage 2: update, the pending write at stage 3 wins
  if st2.valid then
    if st3.valid & st3.ctx = st2.ctx then
      v := st3.value;
    elsif st2.fwd_valid then
      v := st2.fwd;
    else
      v := st2.value;
    endif;
    if v != ctx_ref[st2.ctx] then error "context update lost"; endif;
    ctx_ref[st2.ctx] := 1 - v;
    n3.valid := true;
    n3.ctx := st2.ctx;
    n3.value := 1 - v;
  endif;

  -- stage 1: read sees the old word when stage 3 writes the same context in
  -- this cycle, so the written value is caught here
  if st1.valid then
    n2.valid := true;
    n2.ctx := st1.ctx;
    n2.value := ctx_mem[st1.ctx];
    n2.fwd_valid := false;
    if FORWARD_WRITE_AT_READ & st3.valid then
      if st3.ctx = st1.ctx then
        n2.fwd_valid := true;
        n2.fwd := st3.value;
      endif;
    endif;
  endif;

  -- stage 3: write
  if st3.valid then
    ctx_mem[st3.ctx] := st3.value;
  endif;

  if header < NCTX then
    n1.valid := true;
    n1.ctx := header;
  endif;
  st1 := n1;
  st2 := n2;
  st3 := n3;
end;

-- buffer helpers

procedure push_cq(ch: chain_t);
begin
  assert cq_count < 2*CELLS "completion queue overflow";
  cq[cq_count] := ch;
  cq_count := cq_count + 1;
end;

procedure start_reclaim(h: cell_t);
begin
  assert !rc_busy "reclaim walker busy";
  rc_busy := true;
  rc_cell := h;
  rc_read := false;
  undefine rc_next;
  undefine rc_stop;
end;

-- one cycle of the buffer manager
procedure buffer_cycle(start: 0..STARTS; data_ready: boolean;
                       ac_ready: boolean; held_op: 0..HELD_OPS);
var w: pair_t;
var r: pair_t;
var c: cell_t;
var e: entry_t;
var ch: chain_t;
var freed: opt_cell_t;
var need_spare: boolean;
var k: ctx_t;
var nx: pair_t;
begin
  w := slot;
  r := 1 - slot;
  undefine freed;
  freed.valid := false;

  -- new packet: ctx, length and order of arrival from the input
  if !wr_busy & start > 0 then
    wr_busy := true;
    wr_ctx := (start - 1) % NCTX;
    wr_len := ((start - 1) / NCTX) % MAXLEN + 1;
    wr_ooo := (start - 1) >= NCTX * MAXLEN;
    wr_pid := wr_next_pid;
    wr_next_pid := (wr_next_pid + 1) % NPID;
    wr_done := 0;
    wr_row0 := false;
    wr_linkpend := false;
    -- one held packet a context in this model
    if wr_ooo & held[wr_ctx].used then
      wr_busy := false;
      wr_next_pid := wr_pid;
      undefine wr_pid;
      undefine wr_len;
      undefine wr_done;
      undefine wr_ooo;
      undefine wr_ctx;
      undefine wr_row0;
      undefine wr_linkpend;
    endif;
  endif;

  -- reader, in its pair: even row and entry at phase 0, odd row at phase 1
  if !rd_busy & cq_count > 0 then
    rd_busy := true;
    rd_cell := cq[0].head;
    rd_pid := cq[0].pid;
    rd_idx := 0;
    rd_row0 := false;
    for q: 0..2*CELLS-1 do
      if q + 1 < cq_count then cq[q] := cq[q + 1]; endif;
    endfor;
    undefine cq[cq_count - 1];
    cq_count := cq_count - 1;
  endif;
  if rd_busy & rd_cell.pair = r & ac_ready then
    if phase = 0 then
      use_bank(r, 0, READER);
      use_ptr(r, READER);
      rd_row0 := true;
    elsif rd_row0 then
      use_bank(r, 1, READER);
      c := rd_cell;
      if data[c.pair][c.row].pid != rd_pid | data[c.pair][c.row].idx != rd_idx then
        error "cell data do not match the frame";
      endif;
      e := ptr[c.pair][c.row];
      undefine ptr[c.pair][c.row];
      undefine data[c.pair][c.row];
      freed.valid := true;
      freed.cell := c;
      if e.eof then
        rd_busy := false;
        undefine rd_cell;
        undefine rd_pid;
        undefine rd_idx;
        undefine rd_row0;
      else
        rd_cell := e.next;
        rd_idx := rd_idx + 1;
        rd_row0 := false;
      endif;
    endif;
  endif;

  -- writer, in its pair
  if phase = 0 then
    need_spare := !spare[w].valid;

    -- a hand-over from the reader's last slot on this pair fills the spare;
    -- a second free cell goes back to the list
    if handover[w].valid then
      if need_spare & HANDOVER_BYPASS then
        spare[w] := handover[w];
        need_spare := false;
      else
        use_ptr(w, WRITER);
        c := handover[w].cell;
        undefine ptr[c.pair][c.row];
        if free_head[w].valid then
          ptr[c.pair][c.row].next := free_head[w].cell;
        endif;
        free_head[w] := handover[w];
      endif;
      undefine handover[w];
      handover[w].valid := false;
    endif;

    if need_spare & free_head[w].valid & ptr_user[w] = NOBODY then
      use_ptr(w, WRITER);
      spare[w] := free_head[w];
      c := free_head[w].cell;
      if isundefined(ptr[c.pair][c.row].next.pair) then
        undefine free_head[w];
        free_head[w].valid := false;
      else
        free_head[w].cell := ptr[c.pair][c.row].next;
      endif;
      undefine ptr[c.pair][c.row];
    endif;
  endif;

  if wr_busy & phase = 0 & data_ready & !wr_row0 & !wr_linkpend then
    -- a packet starts in the slot's pair; later cells take the cell that the
    -- last entry points to
    if wr_done = 0 then
      if spare[w].valid then
        if wr_ooo & RESERVE_PER_CELL & free_cells() <= RESERVE then
          -- out-of-order packet would cut into the reserve: dropped
          wr_busy := false;
        else
          wr_cell := spare[w].cell;
          wr_head := wr_cell;
          undefine spare[w];
          spare[w].valid := false;
          use_bank(w, 0, WRITER);
          wr_row0 := true;
        endif;
      endif;
    elsif wr_cell.pair = w then
      use_bank(w, 0, WRITER);
      wr_row0 := true;
    endif;
  endif;

  if wr_busy & phase = 1 & ((wr_row0 & data_ready) | wr_linkpend) then
    if wr_cell.pair = w | !ROW1_IN_OWN_SLOT then
      c := wr_cell;
      w := c.pair;
      r := 1 - w;
      if !wr_linkpend then
        use_bank(w, 1, WRITER);
        data[c.pair][c.row].pid := wr_pid;
        data[c.pair][c.row].idx := wr_done;
        wr_done := wr_done + 1;
        wr_row0 := false;
      endif;
      if wr_done = wr_len then
        use_ptr(w, WRITER);
        undefine ptr[c.pair][c.row];
        ptr[c.pair][c.row].eof := true;
        ch.used := true;
        ch.head := wr_head;
        ch.pid := wr_pid;
        if wr_ooo then
          held[wr_ctx] := ch;
        else
          push_cq(ch);
        endif;
        wr_busy := false;
      elsif wr_ooo & RESERVE_PER_CELL & free_cells() <= RESERVE & !rc_busy then
        -- out-of-order packet would cut into the reserve: dropped
        use_ptr(w, WRITER);
        undefine ptr[c.pair][c.row];
        ptr[c.pair][c.row].eof := true;
        start_reclaim(wr_head);
        wr_busy := false;
      elsif spare[r].valid | spare[w].valid then
        -- next cell from the other pair's spare, else from this pair's
        use_ptr(w, WRITER);
        if spare[r].valid then nx := r; else nx := w; endif;
        ptr[c.pair][c.row].eof := false;
        ptr[c.pair][c.row].next := spare[nx].cell;
        wr_cell := spare[nx].cell;
        undefine spare[nx];
        spare[nx].valid := false;
        wr_linkpend := false;
      elsif reader_has_work() | rc_busy | handover[r].valid | handover[w].valid
            | free_head[r].valid | free_head[w].valid then
        -- a cell will come: entry written later
        wr_linkpend := true;
      else
        -- nothing left to read: the packet is dropped and its cells reclaimed
        use_ptr(w, WRITER);
        undefine ptr[c.pair][c.row];
        ptr[c.pair][c.row].eof := true;
        start_reclaim(wr_head);
        wr_busy := false;
      endif;
    endif;
  endif;
  if !wr_busy then
    undefine wr_pid;
    undefine wr_len;
    undefine wr_done;
    undefine wr_ooo;
    undefine wr_ctx;
    undefine wr_head;
    undefine wr_cell;
    undefine wr_row0;
    undefine wr_linkpend;
  endif;

  w := slot;
  r := 1 - slot;

  -- held packets: released to the completion queue or dropped
  if held_op > 0 then
    k := (held_op - 1) % NCTX;
    if held[k].used then
      if held_op > NCTX then
        if !rc_busy then
          start_reclaim(held[k].head);
          undefine held[k];
          held[k].used := false;
        endif;
      else
        push_cq(held[k]);
        undefine held[k];
        held[k].used := false;
      endif;
    endif;
  endif;

  -- reclaim walker: reads an entry, then pushes the cell, in cycles where
  -- neither writer nor reader uses the cell's pointer memory
  if rc_busy then
    c := rc_cell;
    if ptr_user[c.pair] = NOBODY then
      use_ptr(c.pair, WALKER);
      if !rc_read then
        e := ptr[c.pair][c.row];
        rc_stop := e.eof;
        rc_next.valid := !e.eof;
        if !e.eof then rc_next.cell := e.next; endif;
        rc_read := true;
      else
        undefine ptr[c.pair][c.row];
        if free_head[c.pair].valid then
          ptr[c.pair][c.row].next := free_head[c.pair].cell;
        endif;
        undefine data[c.pair][c.row];
        free_head[c.pair].valid := true;
        free_head[c.pair].cell := c;
        if rc_stop then
          rc_busy := false;
          undefine rc_cell;
          undefine rc_next;
          undefine rc_read;
          undefine rc_stop;
        else
          rc_cell := rc_next.cell;
          undefine rc_next;
          undefine rc_stop;
          rc_read := false;
        endif;
      endif;
    endif;
  endif;

  -- the reader's freed cell goes to the writer's next slot on that pair
  if freed.valid then
    assert !handover[r].valid "two hand-overs for one pair";
    handover[r] := freed;
  endif;
end;

-- one firing is one clk_core cycle, with its inputs chosen freely
ruleset header: 0..HEADERS; start: 0..STARTS; data_ready: boolean;
        ac_ready: boolean; held_op: 0..HELD_OPS do
  rule "cycle"
    (start = 0 | !wr_busy) & (held_op = 0 | held[(held_op - 1) % NCTX].used)
    & (CONTEXT_PART | header = 0)
    & (BUFFER_PART | (start = 0 & !data_ready & !ac_ready & held_op = 0))
  ==>
  begin
    for p: pair_t do
      ptr_user[p] := NOBODY;
      for h: 0..1 do bank_user[p][h] := NOBODY; endfor;
    endfor;
    if CONTEXT_PART then
      context_cycle(header);
    endif;
    if BUFFER_PART then
      buffer_cycle(start, data_ready, ac_ready, held_op);
    endif;

    -- the writer never meets the reader
    for p: pair_t do
      for h: 0..1 do
        assert !(bank_user[p][h] = WRITER & ptr_user[p] = READER) "writer and reader share a pair";
      endfor;
      assert !(ptr_user[p] = WRITER & (bank_user[p][0] = READER | bank_user[p][1] = READER)) "writer and reader share a pair";
    endfor;
    for p: pair_t do
      ptr_user[p] := NOBODY;
      for h: 0..1 do bank_user[p][h] := NOBODY; endfor;
    endfor;

    if phase = 1 then slot := 1 - slot; endif;
    phase := 1 - phase;
  end;
endruleset;

function refs_at(p: pair_t; w: row_t): 0..16;
var c: cell_t;
begin
  c.pair := p;
  c.row := w;
  return cell_refs(c);
end;

invariant "every cell in exactly one place"
  forall p: pair_t do
    forall w: row_t do
      refs_at(p, w) = 1
    endforall
  endforall;

liveness "buffer drains"
  free_cells() = 2*CELLS & cq_count = 0 & !rd_busy & !wr_busy;
