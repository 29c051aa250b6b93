-- page ownership, write-behind copy-out and ring publication

const
  SLOTS: 2;
  MOVERS: 2;
  MOVER_DEPTH: 2;
  PAGES: 2;
  REGIONS: 2;
  CHUNKS: 2;
  ENTRIES: 2;
  CLOSE_DEPTH: 2;
  GENS: 4;
  EPOCHS: 2;
  ORDERS: 2;
  OPENS: 4;
  CORE_RESETS: 0;
  MEMORY_RESETS: 0;

  -- planted fault, 0 for the design (the run script sets the others)
  --   1 mover ignores buffer_gen
  --   2 dma takes the page from the engine's slot table
  --   3 discarded page returns before its chunks are acknowledged
  --   4 ring entry sent before the page's chunks are acknowledged
  --   5 consumer reads the ring before the clear is acknowledged
  --   6 acknowledgement epoch not checked
  FAULT: 0;

type
  slot_t: scalarset(SLOTS);
  mover_t: scalarset(MOVERS);
  page_t: scalarset(PAGES);
  region_t: 0..REGIONS-1;
  chunk_t: scalarset(CHUNKS);
  entry_t: 0..ENTRIES-1;
  gen_t: 0..GENS-1;
  epoch_t: 0..EPOCHS-1;
  order_t: 0..ORDERS-1;
  count_t: 0..REGIONS;

  tag_t: record
    page: page_t;
    use: 0..1;
  end;

  extent_t: record
    slot: slot_t;
    gen: gen_t;
    region: region_t;
    page: page_t;
    use: 0..1;
  end;

  close_t: record
    slot: slot_t;
    gen: gen_t;
    page: page_t;
    extents: count_t;
    length: count_t;
    order: order_t;
  end;

  kind_t: enum { DATA, ENTRY, ZERO };

  entry_value_t: record
    phase: 0..1;
    page: page_t;
    use: 0..1;
    length: count_t;
    order: order_t;
  end;

  write_t: record
    kind: kind_t;
    page: page_t;
    region: region_t;
    data: tag_t;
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
  slot_decided: array [slot_t] of array [region_t] of boolean;
  slot_extents: array [slot_t] of count_t;
  next_order: order_t;

  -- movers
  mover_queue: array [mover_t] of array [0..MOVER_DEPTH-1] of extent_t;
  mover_count: array [mover_t] of 0..MOVER_DEPTH;
  mover_state: array [mover_t] of mover_state_t;

  -- page store
  buffer: array [slot_t] of array [region_t] of tag_t;

  -- channels
  completion: extent_t;
  completion_full: boolean;
  close_queue: array [0..CLOSE_DEPTH-1] of close_t;
  close_count: 0..CLOSE_DEPTH;
  ack: ack_t;
  ack_full: boolean;

  -- dma
  buffer_gen: array [slot_t] of gen_t;
  done: array [slot_t] of array [region_t] of boolean;
  read_out: array [slot_t] of array [region_t] of boolean;
  done_count: array [slot_t] of count_t;
  done_page: array [slot_t] of page_t;
  chunk: array [chunk_t] of chunk_rec_t;
  outstanding: array [page_t] of 0..CHUNKS;
  head_released: boolean;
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
  written: array [page_t] of array [region_t] of boolean;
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

procedure clear_dma_slot(s: slot_t);
begin
  for r: region_t do
    done[s][r] := false;
    read_out[s][r] := false;
    undefine buffer[s][r];
  end;
  done_count[s] := 0;
  undefine done_page[s];
end;

procedure pop_close();
begin
  for i: 0..CLOSE_DEPTH-1 do
    if i + 1 < CLOSE_DEPTH then close_queue[i] := close_queue[i+1]; endif;
  end;
  undefine close_queue[CLOSE_DEPTH-1];
  close_count := close_count - 1;
  head_released := false;
  head_entry := false;
end;

procedure return_page(p: page_t);
begin
  assert page_state[p] != POOL "page returned twice";
  pool[p] := true;
  page_state[p] := POOL;
end;

-- core domain reset, also used at power-on
procedure core_reset();
begin
  for s: slot_t do
    slot_open[s] := false;
    slot_gen[s] := 0;
    undefine slot_page[s];
    undefine page_table[s];
    for r: region_t do slot_decided[s][r] := false; end;
    slot_extents[s] := 0;
    buffer_gen[s] := 1;
    in_flight[s] := 0;
    clear_dma_slot(s);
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
  head_released := false;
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
    for r: region_t do written[p][r] := false; end;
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

procedure decide_extent(s: slot_t; r: region_t; m: mover_t);
var e: extent_t;
begin
  e.slot := s;
  e.gen := slot_gen[s];
  e.region := r;
  e.page := slot_page[s];
  e.use := page_use[slot_page[s]];
  mover_queue[m][mover_count[m]] := e;
  mover_count[m] := mover_count[m] + 1;
  slot_decided[s][r] := true;
  slot_extents[s] := slot_extents[s] + 1;
end;

-- a page is only opened for bytes, so the open carries its first extent
ruleset s: slot_t; p: page_t; r: region_t; m: mover_t do
  rule "engine opens a page"
    !slot_open[s] & pool[p] & !clearing() & mover_count[m] < MOVER_DEPTH
    & opens_left > 0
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
    for i: region_t do written[p][i] := false; end;
    slot_open[s] := true;
    slot_gen[s] := (slot_gen[s] + 1) % GENS;
    slot_page[s] := p;
    if FAULT = 2 then page_table[s] := p; endif;
    for i: region_t do slot_decided[s][i] := false; end;
    slot_extents[s] := 0;
    decide_extent(s, r, m);
  end;
end;

ruleset s: slot_t; r: region_t; m: mover_t do
  rule "engine decides an extent"
    slot_open[s] & !slot_decided[s][r] & mover_count[m] < MOVER_DEPTH
  ==>
  begin
    decide_extent(s, r, m);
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
    if !slot_decided[s][0] then
      c.length := 0;
    elsif slot_decided[s][1] then
      c.length := 2;
    else
      c.length := 1;
    endif;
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
    for r: region_t do slot_decided[s][r] := false; end;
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
    buffer[e.slot][e.region].page := e.page;
    buffer[e.slot][e.region].use := e.use;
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

-- dma

rule "dma takes a completion"
  completion_full
==>
var e: extent_t;
begin
  e := completion;
  if e.gen != buffer_gen[e.slot] then
    error "completion from a generation that does not own the buffer";
  endif;
  if done[e.slot][e.region] then
    error "second completion for one region";
  endif;
  if done_count[e.slot] > 0 & done_page[e.slot] != e.page then
    error "completions of one buffer name two pages";
  endif;
  done[e.slot][e.region] := true;
  done_count[e.slot] := done_count[e.slot] + 1;
  done_page[e.slot] := e.page;
  undefine completion;
  completion_full := false;
end;

ruleset s: slot_t; r: region_t do
  rule "dma copies a completed region"
    done[s][r] & !read_out[s][r] & chunk_free()
  ==>
  var c: chunk_t;
  var w: write_t;
  begin
    c := first_free_chunk();
    w.kind := DATA;
    if FAULT = 2 then
      w.page := page_table[s];
    else
      w.page := done_page[s];
    endif;
    w.region := r;
    w.data := buffer[s][r];
    undefine w.index;
    undefine w.value;
    w.chunk := c;
    chunk[c].state := PENDING;
    chunk[c].write := w;
    chunk[c].landed := false;
    outstanding[w.page] := outstanding[w.page] + 1;
    read_out[s][r] := true;
  end;
end;

rule "dma releases the head page's buffer"
  close_count > 0 & !head_released
  & buffer_gen[close_queue[0].slot] = close_queue[0].gen
  & done_count[close_queue[0].slot] = close_queue[0].extents
  & forall r: region_t do done[close_queue[0].slot][r] -> read_out[close_queue[0].slot][r] end
==>
var s: slot_t;
begin
  s := close_queue[0].slot;
  buffer_gen[s] := (buffer_gen[s] + 1) % GENS;
  in_flight[s] := in_flight[s] - 1;
  clear_dma_slot(s);
  head_released := true;
end;

rule "dma discards the head page"
  close_count > 0 & head_released & close_queue[0].length = 0
  & (FAULT = 3 | outstanding[close_queue[0].page] = 0)
==>
begin
  return_page(close_queue[0].page);
  pop_close();
end;

rule "dma sends the head page's ring entry"
  close_count > 0 & head_released & close_queue[0].length > 0 & !head_entry
  & (FAULT = 4 | outstanding[close_queue[0].page] = 0) & chunk_free()
==>
var c: chunk_t;
var w: write_t;
begin
  c := first_free_chunk();
  w.kind := ENTRY;
  w.page := close_queue[0].page;
  undefine w.region;
  undefine w.data;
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
  undefine w.region;
  undefine w.data;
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
      if !(close_count > 0 & head_entry) then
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
    if w.data.page != w.page then
      error "bytes of one page copied into another page";
    endif;
    if w.core_epoch = core_epoch then
      if page_state[w.page] != OWNED | w.data.use != page_use[w.page] then
        error "page memory written while the page is not owned";
      endif;
      written[w.page][w.region] := true;
    endif;
    if w.core_epoch = core_epoch then chunk[w.chunk].landed := true; endif;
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
      for r: region_t do
        if r < w.value.length & !written[p][r] then
          error "published page is missing data";
        endif;
      end;
      if ring_mem[w.index].phase = (w.index >= read_pointer ? read_phase : 1 - read_phase) then
        error "ring entry overwritten before the consumer read it";
      endif;
      page_state[p] := PUBLISHED;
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
  & !holding & !(mem_seen != mem_epoch)
  & (forall c: chunk_t do chunk[c].state = FREE end)
  & (forall m: mover_t do mover_count[m] = 0 end)
  & (forall s: slot_t do !slot_open[s] end)
==>
begin
end;
