-- page ownership, write-behind copy-out with pending rows, ring publication

const
  SLOTS: 2;
  MOVERS: 2;
  MOVER_DEPTH: 1;
  PAGES: 2;
  UNITS: 4;
  ROW: 3;
  EXTENTS: 2;
  CHUNKS: 2;
  ENTRIES: 2;
  CLOSE_DEPTH: 2;
  GENS: 4;
  EPOCHS: 2;
  ORDERS: 2;
  OPENS: 3;
  CORE_RESETS: 0;
  MEMORY_RESETS: 0;

  -- planted fault, 0 for the design (the run script sets the others)
  --   1 mover ignores buffer_gen
  --   2 dma takes the page from the engine's slot table
  --   3 discarded page returns before its chunks are acknowledged
  --   4 ring entry sent before the page's chunks are acknowledged
  --   5 consumer reads the ring before the clear is acknowledged
  --   6 acknowledgement epoch not checked
  --   7 flush pick takes the slot being copied
  --   8 completion decided while a flush of its own slot is ready
  --   9 pending row settled as soon as it is held, and the decision does not
  --     wait for a flush of its own slot
  FAULT: 0;

type
  slot_t: scalarset(SLOTS);
  mover_t: scalarset(MOVERS);
  page_t: scalarset(PAGES);
  unit_t: 0..UNITS-1;
  pos_t: 0..UNITS;
  chunk_t: scalarset(CHUNKS);
  entry_t: 0..ENTRIES-1;
  gen_t: 0..GENS-1;
  epoch_t: 0..EPOCHS-1;
  order_t: 0..ORDERS-1;
  count_t: 0..EXTENTS;
  left_t: -EXTENTS..EXTENTS;

  tag_t: record
    page: page_t;
    use: 0..1;
  end;

  -- bytes start to stop - 1 of a page, in units
  extent_t: record
    slot: slot_t;
    gen: gen_t;
    start: unit_t;
    stop: pos_t;
    page: page_t;
    use: 0..1;
  end;

  close_t: record
    slot: slot_t;
    gen: gen_t;
    page: page_t;
    extents: count_t;
    length: pos_t;
    order: order_t;
    released: boolean;
  end;

  kind_t: enum { DATA, ENTRY, ZERO };

  entry_value_t: record
    phase: 0..1;
    page: page_t;
    use: 0..1;
    length: pos_t;
    order: order_t;
  end;

  write_t: record
    kind: kind_t;
    page: page_t;
    start: unit_t;
    stop: pos_t;
    use: 0..1;
    index: entry_t;
    value: entry_value_t;
    core_epoch: epoch_t;
    mem_epoch: epoch_t;
    chunk: chunk_t;
  end;

  ack_t: record
    chunk: chunk_t;
    core_epoch: epoch_t;
    mem_epoch: epoch_t;
  end;

  ring_value_t: record
    phase: 0..1;
    page: page_t;
    order: order_t;
  end;

  chunk_state_t: enum { FREE, PENDING, SENT };

  chunk_rec_t: record
    state: chunk_state_t;
    write: write_t;
    landed: boolean;
  end;

  mover_state_t: enum { IDLE, WRITING };

  page_state_t: enum { POOL, OWNED, PUBLISHED, HELD };

var
  -- engine
  slot_open: array [slot_t] of boolean;
  slot_gen: array [slot_t] of gen_t;
  slot_page: array [slot_t] of page_t;
  page_table: array [slot_t] of page_t;
  slot_next: array [slot_t] of pos_t;
  slot_island: array [slot_t] of boolean;
  island_start: array [slot_t] of unit_t;
  island_stop: array [slot_t] of pos_t;
  slot_extents: array [slot_t] of count_t;
  next_order: order_t;

  -- movers
  mover_queue: array [mover_t] of array [0..MOVER_DEPTH-1] of extent_t;
  mover_count: array [mover_t] of 0..MOVER_DEPTH;
  mover_state: array [mover_t] of mover_state_t;

  -- page store
  buffer: array [slot_t] of array [unit_t] of tag_t;

  -- channels
  completion: extent_t;
  completion_full: boolean;
  close_queue: array [0..CLOSE_DEPTH-1] of close_t;
  close_count: 0..CLOSE_DEPTH;
  taken_count: 0..CLOSE_DEPTH;
  ack: ack_t;
  ack_full: boolean;

  -- dma, decision and copy
  buffer_gen: array [slot_t] of gen_t;
  deciding: boolean;
  decide: extent_t;
  copying: boolean;
  copy_slot: slot_t;
  copy_page: page_t;
  copy_off: unit_t;
  copy_end: pos_t;
  copy_extents: count_t;

  -- dma, pending rows and release counts
  pend_valid: array [slot_t] of boolean;
  pend_start: array [slot_t] of unit_t;
  pend_stop: array [slot_t] of pos_t;
  pend_page: array [slot_t] of page_t;
  pend_extents: array [slot_t] of count_t;
  pend_settled: array [slot_t] of boolean;
  closed: array [slot_t] of boolean;
  left: array [slot_t] of left_t;

  -- dma, registered flush pick
  flush_have: boolean;
  flush_slot: slot_t;
  flush_stale: boolean;

  -- dma, chunks and ring
  chunk: array [chunk_t] of chunk_rec_t;
  outstanding: array [page_t] of 0..CHUNKS;
  head_entry: boolean;
  write_pointer: entry_t;
  write_phase: 0..1;
  clear_next: 0..ENTRIES;
  clear_acked: 0..ENTRIES;
  core_epoch: epoch_t;
  mem_seen: epoch_t;

  -- pool and consumer
  pool: array [page_t] of boolean;
  read_pointer: entry_t;
  read_phase: 0..1;
  expected_order: order_t;
  holding: boolean;
  held_page: page_t;

  -- memory domain
  mem_epoch: epoch_t;
  busy: write_t;
  busy_full: boolean;
  written: array [page_t] of array [unit_t] of boolean;
  ring_mem: array [entry_t] of ring_value_t;

  -- ghost
  page_state: array [page_t] of page_state_t;
  page_use: array [page_t] of 0..1;
  in_flight: array [slot_t] of 0..GENS;

  -- budgets that keep every run finite
  opens_left: 0..OPENS;
  core_resets_left: 0..CORE_RESETS;
  memory_resets_left: 0..MEMORY_RESETS;

function clearing(): boolean;
begin
  return clear_acked < ENTRIES;
end;

function chunk_free(): boolean;
begin
  return exists c: chunk_t do chunk[c].state = FREE end;
end;

function first_free_chunk(): chunk_t;
begin
  for c: chunk_t do
    if chunk[c].state = FREE then return c; endif;
  end;
  error "no free chunk";
end;

function row_of(x: pos_t): pos_t;
begin
  return x / ROW;
end;

-- the flush pick passes over the slot being copied
function wanted(s: slot_t): boolean;
begin
  return closed[s] & pend_valid[s] & pend_settled[s]
         & (FAULT = 7 | !(copying & copy_slot = s));
end;

-- a pick is stale once its slot was decided on or flushed after it
function flush_ready(): boolean;
begin
  return flush_have & !flush_stale;
end;

procedure clear_pending(s: slot_t);
begin
  pend_valid[s] := false;
  undefine pend_start[s];
  undefine pend_stop[s];
  undefine pend_page[s];
  undefine pend_extents[s];
  pend_settled[s] := false;
end;

procedure settle(s: slot_t);
begin
  pend_settled[s] := pend_valid[s] & left[s] = pend_extents[s];
end;

procedure pop_close();
begin
  for i: 0..CLOSE_DEPTH-1 do
    if i + 1 < CLOSE_DEPTH then close_queue[i] := close_queue[i+1]; endif;
  end;
  undefine close_queue[CLOSE_DEPTH-1];
  close_count := close_count - 1;
  taken_count := taken_count - 1;
  head_entry := false;
end;

procedure return_page(p: page_t);
begin
  assert page_state[p] != POOL "page returned twice";
  pool[p] := true;
  page_state[p] := POOL;
  for u: unit_t do written[p][u] := false; end;
end;

procedure release(s: slot_t);
var found: boolean;
begin
  if pend_valid[s] then error "buffer released with a pending row"; endif;
  if copying & copy_slot = s then error "buffer released while it is being copied"; endif;
  found := false;
  for i: 0..CLOSE_DEPTH-1 do
    if !found & i < taken_count then
      if close_queue[i].slot = s & !close_queue[i].released then
        close_queue[i].released := true;
        found := true;
      endif;
    endif;
  end;
  if !found then error "buffer released without its close record"; endif;
  buffer_gen[s] := (buffer_gen[s] + 1) % GENS;
  in_flight[s] := in_flight[s] - 1;
  closed[s] := false;
  for u: unit_t do undefine buffer[s][u]; end;
end;

-- an extent counts as read out with the chunk that holds its last byte
procedure read_out(s: slot_t; n: count_t);
begin
  left[s] := left[s] - n;
  settle(s);
  if closed[s] & left[s] = 0 then release(s); endif;
end;

-- read a range of the buffer into a chunk and return the allocation of its
-- bytes, each read once, so the model forgets them
function take_bytes(s: slot_t; p: page_t; a: unit_t; b: pos_t): 0..1;
var use: 0..1;
begin
  for u: unit_t do
    if a <= u & u < b then
      if isundefined(buffer[s][u].page) then
        error "copy of bytes that no mover wrote";
      endif;
      if buffer[s][u].page != p then
        error "bytes of one page copied into another page";
      endif;
      if u = a then
        use := buffer[s][u].use;
      elsif buffer[s][u].use != use then
        error "bytes of two allocations of a page in one chunk";
      endif;
      undefine buffer[s][u];
    endif;
  end;
  return use;
end;

procedure send_data(s: slot_t; p: page_t; a: unit_t; b: pos_t);
var c: chunk_t;
var w: write_t;
begin
  c := first_free_chunk();
  w.kind := DATA;
  w.page := p;
  w.start := a;
  w.stop := b;
  w.use := take_bytes(s, p, a, b);
  undefine w.index;
  undefine w.value;
  w.chunk := c;
  chunk[c].state := PENDING;
  chunk[c].write := w;
  chunk[c].landed := false;
  outstanding[p] := outstanding[p] + 1;
end;

-- core domain reset, also used at power-on
procedure core_reset();
begin
  for s: slot_t do
    slot_open[s] := false;
    slot_gen[s] := 0;
    undefine slot_page[s];
    undefine page_table[s];
    slot_next[s] := 0;
    slot_island[s] := false;
    undefine island_start[s];
    undefine island_stop[s];
    slot_extents[s] := 0;
    buffer_gen[s] := 1;
    in_flight[s] := 0;
    clear_pending(s);
    closed[s] := false;
    left[s] := 0;
    for u: unit_t do undefine buffer[s][u]; end;
  end;
  next_order := 0;
  for m: mover_t do
    undefine mover_queue[m];
    mover_count[m] := 0;
    mover_state[m] := IDLE;
  end;
  undefine completion;
  completion_full := false;
  undefine close_queue;
  close_count := 0;
  taken_count := 0;
  deciding := false;
  undefine decide;
  copying := false;
  undefine copy_slot;
  undefine copy_page;
  undefine copy_off;
  undefine copy_end;
  undefine copy_extents;
  flush_have := false;
  undefine flush_slot;
  flush_stale := false;
  for c: chunk_t do
    chunk[c].state := FREE;
    undefine chunk[c].write;
    chunk[c].landed := false;
  end;
  for p: page_t do
    outstanding[p] := 0;
    pool[p] := true;
    page_state[p] := POOL;
  end;
  head_entry := false;
  write_pointer := 0;
  write_phase := 1;
  clear_next := 0;
  clear_acked := 0;
  read_pointer := 0;
  read_phase := 1;
  expected_order := 0;
  holding := false;
  undefine held_page;

  -- the acknowledgement fifo is emptied on both sides
  undefine ack;
  ack_full := false;
end;

startstate "power-on"
begin
  core_reset();
  core_epoch := 0;
  mem_epoch := 0;
  mem_seen := 0;
  undefine busy;
  busy_full := false;
  for p: page_t do
    for u: unit_t do written[p][u] := false; end;
  end;

  -- power-on memory holds stale entries with a valid phase
  for i: entry_t do
    ring_mem[i].phase := 1;
    undefine ring_mem[i].page;
    undefine ring_mem[i].order;
  end;
  for p: page_t do page_use[p] := 0; end;
  opens_left := OPENS;
  core_resets_left := CORE_RESETS;
  memory_resets_left := MEMORY_RESETS;
end;

-- engine decisions

-- an extent either continues the in-order prefix or is an island in the last
-- unit beyond a gap, and the prefix takes in an island that it reaches. The
-- first extent of a prefix holds one unit or the whole page, which with any
-- second extent reaches every case of the decision.
function may_decide(s: slot_t; a: unit_t; b: pos_t): boolean;
begin
  if a >= b | slot_extents[s] = EXTENTS then return false; endif;
  if a = 0 & b != 1 & b != UNITS then return false; endif;
  if a = slot_next[s] then
    return !slot_island[s] | b <= island_start[s];
  endif;
  return !slot_island[s] & a > slot_next[s] & a = UNITS - 1;
end;

procedure decide_extent(s: slot_t; a: unit_t; b: pos_t; m: mover_t);
var e: extent_t;
begin
  e.slot := s;
  e.gen := slot_gen[s];
  e.start := a;
  e.stop := b;
  e.page := slot_page[s];
  e.use := page_use[slot_page[s]];
  mover_queue[m][mover_count[m]] := e;
  mover_count[m] := mover_count[m] + 1;
  slot_extents[s] := slot_extents[s] + 1;
  if a = slot_next[s] then
    slot_next[s] := b;
    if slot_island[s] then
      if b = island_start[s] then slot_next[s] := island_stop[s]; endif;
      if b = island_start[s] then
        slot_island[s] := false;
        undefine island_start[s];
        undefine island_stop[s];
      endif;
    endif;
  else
    slot_island[s] := true;
    island_start[s] := a;
    island_stop[s] := b;
  endif;
end;

-- a page is only opened for bytes, so the open carries its first extent
ruleset s: slot_t; p: page_t; a: unit_t; b: pos_t; m: mover_t do
  rule "engine opens a page"
    !slot_open[s] & pool[p] & !clearing() & mover_count[m] < MOVER_DEPTH
    & opens_left > 0 & a < b & (a = 0 & (b = 1 | b = UNITS) | a = UNITS - 1)
  ==>
  begin
    opens_left := opens_left - 1;
    assert page_state[p] = POOL "page in the pool and in use";
    if in_flight[s] = GENS then
      error "slot generation wraps onto a generation in flight";
    endif;
    in_flight[s] := in_flight[s] + 1;
    pool[p] := false;
    page_state[p] := OWNED;
    page_use[p] := 1 - page_use[p];
    slot_open[s] := true;
    slot_gen[s] := (slot_gen[s] + 1) % GENS;
    slot_page[s] := p;
    if FAULT = 2 then page_table[s] := p; endif;
    slot_next[s] := 0;
    slot_extents[s] := 0;
    decide_extent(s, a, b, m);
  end;
end;

ruleset s: slot_t; a: unit_t; b: pos_t; m: mover_t do
  rule "engine decides an extent"
    slot_open[s] & mover_count[m] < MOVER_DEPTH & may_decide(s, a, b)
  ==>
  begin
    decide_extent(s, a, b, m);
  end;
end;

-- complete, flush and evict all look the same to the page's owner
ruleset s: slot_t do
  rule "engine closes a page"
    slot_open[s] & close_count < CLOSE_DEPTH
  ==>
  var c: close_t;
  begin
    c.slot := s;
    c.gen := slot_gen[s];
    c.page := slot_page[s];
    c.extents := slot_extents[s];
    c.length := slot_next[s];
    c.released := false;
    if c.length > 0 then
      c.order := next_order;
      next_order := (next_order + 1) % ORDERS;
    else
      undefine c.order;
    endif;
    close_queue[close_count] := c;
    close_count := close_count + 1;
    slot_open[s] := false;
    undefine slot_page[s];
    slot_next[s] := 0;
    slot_island[s] := false;
    undefine island_start[s];
    undefine island_stop[s];
    slot_extents[s] := 0;
  end;
end;

-- movers

ruleset m: mover_t do
  rule "mover starts a write"
    mover_count[m] > 0 & mover_state[m] = IDLE
    & (FAULT = 1 | buffer_gen[mover_queue[m][0].slot] = mover_queue[m][0].gen)
  ==>
  begin
    mover_state[m] := WRITING;
  end;

  rule "mover finishes a write"
    mover_state[m] = WRITING & !completion_full
  ==>
  var e: extent_t;
  begin
    e := mover_queue[m][0];
    for u: unit_t do
      if e.start <= u & u < e.stop then
        buffer[e.slot][u].page := e.page;
        buffer[e.slot][u].use := e.use;
      endif;
    end;
    completion := e;
    completion_full := true;
    for i: 0..MOVER_DEPTH-1 do
      if i + 1 < MOVER_DEPTH then mover_queue[m][i] := mover_queue[m][i+1]; endif;
    end;
    undefine mover_queue[m][MOVER_DEPTH-1];
    mover_count[m] := mover_count[m] - 1;
    mover_state[m] := IDLE;
  end;
end;

-- dma, completions against the pending rows

rule "dma takes a completion"
  completion_full & !deciding
==>
begin
  if completion.gen != buffer_gen[completion.slot] then
    error "completion from a generation that does not own the buffer";
  endif;
  decide := completion;
  deciding := true;
  undefine completion;
  completion_full := false;
end;

-- the decision waits for the copy to end and for a ready flush of its own slot
rule "dma decides a completion"
  deciding & !copying
  & (FAULT = 8 | FAULT = 9 | !(flush_ready() & flush_slot = decide.slot))
==>
var s: slot_t;
var joins, holds, same_row: boolean;
var range_start: unit_t;
var range_end: pos_t;
var range_extents, held_extents: count_t;
begin
  s := decide.slot;
  if flush_ready() & flush_slot = s then
    error "completion decided while a flush of its own slot is ready";
  endif;
  joins := pend_valid[s];
  if joins then joins := pend_stop[s] = decide.start; endif;
  if joins & pend_page[s] != decide.page then
    error "extent joins the pending row of another page";
  endif;
  holds := decide.stop % ROW != 0 & (joins | !pend_valid[s]);
  if joins then range_start := pend_start[s]; else range_start := decide.start; endif;
  same_row := row_of(range_start) = row_of(decide.stop);
  if holds then range_end := row_of(decide.stop) * ROW; else range_end := decide.stop; endif;

  -- extents whose bytes are all in the rows copied now
  if holds & joins & !same_row then
    range_extents := pend_extents[s];
  elsif holds then
    range_extents := 0;
  elsif joins then
    range_extents := pend_extents[s] + 1;
  else
    range_extents := 1;
  endif;
  if joins & same_row then held_extents := pend_extents[s] + 1; else held_extents := 1; endif;

  if !(holds & same_row) then
    copying := true;
    copy_slot := s;
    if FAULT = 2 then copy_page := page_table[s]; else copy_page := decide.page; endif;
    copy_off := range_start;
    copy_end := range_end;
    copy_extents := range_extents;
  endif;

  if holds then
    pend_valid[s] := true;
    if same_row then pend_start[s] := range_start; else pend_start[s] := row_of(decide.stop) * ROW; endif;
    pend_stop[s] := decide.stop;
    if FAULT = 2 then pend_page[s] := page_table[s]; else pend_page[s] := decide.page; endif;
    pend_extents[s] := held_extents;
    settle(s);
    if FAULT = 9 then pend_settled[s] := true; endif;
  elsif joins then
    clear_pending(s);
  endif;

  if flush_have & flush_slot = s then flush_stale := true; endif;
  deciding := false;
  undefine decide;
end;

-- one chunk per row, flushes first
rule "dma copies a row"
  copying & chunk_free() & !flush_ready()
==>
var stop: pos_t;
var last: boolean;
begin
  last := (row_of(copy_off) + 1) * ROW >= copy_end;
  if last then stop := copy_end; else stop := (row_of(copy_off) + 1) * ROW; endif;
  send_data(copy_slot, copy_page, copy_off, stop);
  if last then
    copying := false;
    read_out(copy_slot, copy_extents);
    undefine copy_slot;
    undefine copy_page;
    undefine copy_off;
    undefine copy_end;
    undefine copy_extents;
  else
    copy_off := stop;
  endif;
end;

-- dma, flushes of settled rows

-- the pick is registered, so it can be one step out of date, and any settled
-- row may be picked (the round robin order is one of these choices)
ruleset s: slot_t do
  rule "dma picks a settled row"
    wanted(s) & !(flush_ready() & flush_slot = s)
  ==>
  begin
    flush_have := true;
    flush_slot := s;
    flush_stale := false;
  end;
end;

rule "dma drops its flush pick"
  flush_have & !(exists s: slot_t do wanted(s) end)
==>
begin
  flush_have := false;
  undefine flush_slot;
  flush_stale := false;
end;

rule "dma flushes a pending row"
  flush_ready() & chunk_free()
==>
var s: slot_t;
var n: count_t;
begin
  s := flush_slot;
  if !pend_valid[s] then error "flush of a row that is not pending"; endif;
  if !closed[s] | !pend_settled[s] then error "flush of a row that is not settled"; endif;
  send_data(s, pend_page[s], pend_start[s], pend_stop[s]);
  n := pend_extents[s];
  clear_pending(s);
  flush_stale := true;
  read_out(s, n);
end;

-- dma, close records and publication

-- a close record is taken once its generation owns the buffer
rule "dma takes a close record"
  taken_count < close_count
  & buffer_gen[close_queue[taken_count].slot] = close_queue[taken_count].gen
==>
var s: slot_t;
begin
  s := close_queue[taken_count].slot;
  if closed[s] then error "close record taken while its slot holds another closed page"; endif;
  taken_count := taken_count + 1;
  closed[s] := true;
  left[s] := left[s] + close_queue[taken_count - 1].extents;
  settle(s);
  if left[s] = 0 then release(s); endif;
end;

rule "dma discards the head page"
  taken_count > 0 & close_queue[0].released & close_queue[0].length = 0
  & (FAULT = 3 | outstanding[close_queue[0].page] = 0)
==>
begin
  return_page(close_queue[0].page);
  pop_close();
end;

rule "dma sends the head page's ring entry"
  taken_count > 0 & close_queue[0].released & close_queue[0].length > 0 & !head_entry
  & (FAULT = 4 | outstanding[close_queue[0].page] = 0) & chunk_free()
==>
var c: chunk_t;
var w: write_t;
begin
  c := first_free_chunk();
  w.kind := ENTRY;
  w.page := close_queue[0].page;
  undefine w.start;
  undefine w.stop;
  undefine w.use;
  w.index := write_pointer;
  w.value.phase := write_phase;
  w.value.page := close_queue[0].page;
  w.value.use := page_use[close_queue[0].page];
  w.value.length := close_queue[0].length;
  w.value.order := close_queue[0].order;
  w.chunk := c;
  chunk[c].state := PENDING;
  chunk[c].write := w;
  chunk[c].landed := false;
  head_entry := true;
end;

rule "dma clears a ring entry"
  clear_next < ENTRIES & chunk_free()
==>
var c: chunk_t;
var w: write_t;
begin
  c := first_free_chunk();
  w.kind := ZERO;
  undefine w.page;
  undefine w.start;
  undefine w.stop;
  undefine w.use;
  w.index := clear_next;
  w.value.phase := 0;
  undefine w.value.page;
  undefine w.value.use;
  undefine w.value.length;
  undefine w.value.order;
  w.chunk := c;
  chunk[c].state := PENDING;
  chunk[c].write := w;
  chunk[c].landed := false;
  clear_next := clear_next + 1;
end;

ruleset c: chunk_t do
  rule "dma sends a chunk"
    chunk[c].state = PENDING & !busy_full
  ==>
  begin
    chunk[c].write.core_epoch := core_epoch;
    chunk[c].write.mem_epoch := mem_seen;
    chunk[c].state := SENT;
    busy := chunk[c].write;
    busy_full := true;
  end;
end;

rule "dma takes an acknowledgement"
  ack_full
==>
var w: ack_t;
var c: chunk_t;
begin
  w := ack;
  undefine ack;
  ack_full := false;
  if FAULT = 6 | (w.core_epoch = core_epoch & w.mem_epoch = mem_seen) then
    c := w.chunk;
    if chunk[c].state != SENT then
      error "acknowledgement for a chunk that is not sent";
    endif;
    if chunk[c].write.core_epoch != w.core_epoch
       | chunk[c].write.mem_epoch != w.mem_epoch then
      error "acknowledgement epoch differs from the chunk's";
    endif;
    switch chunk[c].write.kind
    case DATA:
      outstanding[chunk[c].write.page] := outstanding[chunk[c].write.page] - 1;
    case ENTRY:
      if !(taken_count > 0 & head_entry) then
        error "entry acknowledged without a head page";
      endif;
      assert chunk[c].landed "entry acknowledged before it was written";
      pop_close();
      write_pointer := (write_pointer + 1) % ENTRIES;
      if write_pointer = 0 then write_phase := 1 - write_phase; endif;
    case ZERO:
      clear_acked := clear_acked + 1;
    endswitch;
    chunk[c].state := FREE;
    undefine chunk[c].write;
    chunk[c].landed := false;
  endif;
end;

-- every chunk sent and not acknowledged is written again in the new epoch
rule "dma sees a new memory epoch"
  mem_seen != mem_epoch
==>
begin
  mem_seen := mem_epoch;
  for c: chunk_t do
    if chunk[c].state = SENT then chunk[c].state := PENDING; endif;
  end;
end;

-- memory domain

procedure perform(w: write_t);
var p: page_t;
begin
  switch w.kind
  case DATA:
    if w.core_epoch = core_epoch then
      if page_state[w.page] != OWNED | w.use != page_use[w.page] then
        error "page memory written while the page is not owned";
      endif;
      for u: unit_t do
        if w.start <= u & u < w.stop then written[w.page][u] := true; endif;
      end;
      chunk[w.chunk].landed := true;
    endif;
  case ENTRY:
    -- an entry whose acknowledgement was lost is written again with the
    -- same value, so only its first landing publishes the page
    if w.core_epoch = core_epoch & !chunk[w.chunk].landed then
      p := w.value.page;
      if page_state[p] != OWNED | page_use[p] != w.value.use then
        error "ring entry for a page that is not owned";
      endif;
      if outstanding[p] != 0 then
        error "ring entry ahead of its page's data acknowledgement";
      endif;
      for u: unit_t do
        if u < w.value.length & !written[p][u] then
          error "published page is missing data";
        endif;
      end;
      if ring_mem[w.index].phase = (w.index >= read_pointer ? read_phase : 1 - read_phase) then
        error "ring entry overwritten before the consumer read it";
      endif;
      page_state[p] := PUBLISHED;
      for u: unit_t do written[p][u] := false; end;
    endif;
    if w.core_epoch = core_epoch then chunk[w.chunk].landed := true; endif;
    ring_mem[w.index].phase := w.value.phase;
    ring_mem[w.index].page := w.value.page;
    ring_mem[w.index].order := w.value.order;
  case ZERO:
    ring_mem[w.index].phase := 0;
    undefine ring_mem[w.index].page;
    undefine ring_mem[w.index].order;
  endswitch;
end;

rule "memory performs a write"
  busy_full & !ack_full
==>
begin
  perform(busy);
  ack.chunk := busy.chunk;
  ack.core_epoch := busy.core_epoch;
  ack.mem_epoch := busy.mem_epoch;
  ack_full := true;
  undefine busy;
  busy_full := false;
end;

-- consumer

rule "consumer reads a ring entry"
  !holding & (FAULT = 5 | !clearing())
  & ring_mem[read_pointer].phase = read_phase
==>
var p: page_t;
begin
  if isundefined(ring_mem[read_pointer].page) then
    error "consumer read a stale or cleared entry";
  endif;
  p := ring_mem[read_pointer].page;
  if page_state[p] != PUBLISHED then
    error "consumer read an entry of a page that is not published";
  endif;
  if ring_mem[read_pointer].order != expected_order then
    error "ring entries out of close order";
  endif;
  expected_order := (expected_order + 1) % ORDERS;
  page_state[p] := HELD;
  holding := true;
  held_page := p;
  read_pointer := (read_pointer + 1) % ENTRIES;
  if read_pointer = 0 then read_phase := 1 - read_phase; endif;
end;

rule "consumer returns a page after its delay"
  holding
==>
begin
  return_page(held_page);
  holding := false;
  undefine held_page;
end;

-- resets

-- a reset lasts longer than a memory write and a synchronizer, so no
-- write spans two core resets and no epoch is missed
rule "core reset"
  core_resets_left > 0 & (!busy_full | busy.core_epoch = core_epoch)
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset();
  core_epoch := (core_epoch + 1) % EPOCHS;
end;

rule "memory reset, accepted write finishes first"
  memory_resets_left > 0 & mem_seen = mem_epoch & busy_full
==>
begin
  memory_resets_left := memory_resets_left - 1;
  perform(busy);
  undefine busy;
  busy_full := false;
  undefine ack;
  ack_full := false;
  mem_epoch := (mem_epoch + 1) % EPOCHS;
end;

rule "memory reset, accepted write never performed"
  memory_resets_left > 0 & mem_seen = mem_epoch
==>
begin
  memory_resets_left := memory_resets_left - 1;
  undefine busy;
  busy_full := false;
  undefine ack;
  ack_full := false;
  mem_epoch := (mem_epoch + 1) % EPOCHS;
end;

-- properties

invariant "a buffer never has writers of two generations"
  forall a: mover_t do forall b: mover_t do
    (mover_state[a] = WRITING & mover_state[b] = WRITING
     & mover_queue[a][0].slot = mover_queue[b][0].slot)
    -> mover_queue[a][0].gen = mover_queue[b][0].gen
  end end;

invariant "a writer owns its buffer"
  forall m: mover_t do
    mover_state[m] = WRITING
    -> buffer_gen[mover_queue[m][0].slot] = mover_queue[m][0].gen
  end;

invariant "a page is in the pool exactly when free"
  forall p: page_t do pool[p] = (page_state[p] = POOL) end;

-- the checker reports a deadlock wherever nothing can fire, so this rule
-- marks the only state in which a run may end
rule "all work retired"
  close_count = 0 & !clearing() & !busy_full & !ack_full & !completion_full
  & !holding & !(mem_seen != mem_epoch) & !deciding & !copying & !flush_have
  & (forall c: chunk_t do chunk[c].state = FREE end)
  & (forall m: mover_t do mover_count[m] = 0 end)
  & (forall s: slot_t do !slot_open[s] & !pend_valid[s] & !closed[s] end)
==>
begin
end;
