-- engine flow-state read-modify-write, one core cycle per step

const
  ENGINE_SLOT: 6;
  READ_FLOW: 1;
  READ_SLOT: 1;
  DECIDE: 5;
  EMIT: 4;
  -- write-back cycle counted from the start of the slot, 6 in the design
  -- (phase 0 of the next slot) and 7 for a write in the cycle of the next
  -- slot's read
  WRITE_BACK: 6;
  SLOTS: 2;
  GENS: 2;
  SEQS: 3;
  TIMES: 2;
  IDLE_LIMIT: 0;
  PAGE_UNITS: 2;
  IN_FLIGHT: 2;

type
  way_t: 0..1;
  slot_t: 0..SLOTS-1;
  key_t: 0..2;
  gen_t: 0..GENS-1;
  seq_t: 0..SEQS-1;
  time_t: 0..TIMES-1;
  age_t: 0..WRITE_BACK;

  flow_t: record
    valid: boolean;
    key: key_t;
    e: seq_t;
    slot: slot_t;
    gen: gen_t;
    slot_valid: boolean;
  end;

  set_t: record
    way: array [way_t] of flow_t;
    replace: way_t;
  end;

  page_slot_t: record
    open: boolean;
    owner: way_t;
    gen: gen_t;
    p: 0..PAGE_UNITS;
    touch: time_t;
  end;

  slots_t: record
    slot: array [slot_t] of page_slot_t;
    alloc: slot_t;
    idle: slot_t;
  end;

  descriptor_t: record
    present: boolean;
    key: key_t;
    seq: seq_t;
    fin: boolean;
  end;

  kind_t: enum { NONE, MERGE, DROP_DUPLICATE, DROP_AHEAD, DROP_FIN_EARLY };
  close_kind_t: enum { NO_CLOSE, EVICT_FLOW, EVICT_SLOT, COMPLETE, FIN, IDLE };

  close_t: record
    kind: close_kind_t;
    slot: slot_t;
    gen: gen_t;
  end;

  -- what the slot emits: segment record, extent and up to three closes
  decision_t: record
    kind: kind_t;
    flow: way_t;
    slot: slot_t;
    gen: gen_t;
    offset: 0..PAGE_UNITS;
    close: array [0..2] of close_t;
  end;

  result_t: record
    table: set_t;
    slots: slots_t;
    decision: decision_t;
  end;

  op_t: record
    active: boolean;
    age: age_t;
    descriptor: descriptor_t;
    stamp: time_t;
    flow_snapshot: set_t;
    slot_snapshot: slots_t;
    result: result_t;
    expected: decision_t;
    expected_table: set_t;
    expected_slots: slots_t;
  end;

var
  table: set_t;
  slots: slots_t;
  reference_table: set_t;
  reference_slots: slots_t;
  phase: 0..ENGINE_SLOT-1;
  now: time_t;
  op: array [0..IN_FLIGHT-1] of op_t;
  newest: 0..IN_FLIGHT-1;
  output: decision_t;
  output_full: boolean;

function holds(t: set_t; s: slots_t; w: way_t): boolean;
begin
  return t.way[w].valid & t.way[w].slot_valid
         & s.slot[t.way[w].slot].open
         & s.slot[t.way[w].slot].owner = w
         & s.slot[t.way[w].slot].gen = t.way[w].gen;
end;

procedure add_close(var d: decision_t; k: close_kind_t; q: slot_t; g: gen_t);
var done: boolean;
begin
  done := false;
  for i: 0..2 do
    if !done & d.close[i].kind = NO_CLOSE then
      d.close[i].kind := k;
      d.close[i].slot := q;
      d.close[i].gen := g;
      done := true;
    endif;
  end;
  assert done "more than three closes in one slot";
end;

procedure close_slot(var r: result_t; k: close_kind_t; q: slot_t);
begin
  add_close(r.decision, k, q, r.slots.slot[q].gen);
  r.slots.slot[q].open := false;
  r.slots.slot[q].p := 0;
  undefine r.slots.slot[q].owner;
  undefine r.slots.slot[q].touch;
end;

-- first closed slot at or after the allocation pointer, else evict the oldest
procedure open_page(var r: result_t; w: way_t; t: time_t);
var q: slot_t;
var found: boolean;
var best: 0..TIMES-1;
var age: 0..TIMES-1;
begin
  found := false;
  for i: 0..SLOTS-1 do
    if !found & !r.slots.slot[(r.slots.alloc + i) % SLOTS].open then
      q := (r.slots.alloc + i) % SLOTS;
      found := true;
    endif;
  end;
  if !found then
    best := 0;
    q := 0;
    for i: slot_t do
      age := (t - r.slots.slot[i].touch + TIMES) % TIMES;
      if i = 0 | age > best then
        best := age;
        q := i;
      endif;
    end;
    close_slot(r, EVICT_SLOT, q);
  endif;
  r.slots.alloc := (q + 1) % SLOTS;
  r.slots.slot[q].open := true;
  r.slots.slot[q].owner := w;
  r.slots.slot[q].gen := (r.slots.slot[q].gen + 1) % GENS;
  r.slots.slot[q].p := 0;
  r.slots.slot[q].touch := t;
  r.table.way[w].slot := q;
  r.table.way[w].gen := r.slots.slot[q].gen;
  r.table.way[w].slot_valid := true;
end;

procedure fin_acts(var r: result_t; w: way_t);
begin
  if holds(r.table, r.slots, w) then
    close_slot(r, FIN, r.table.way[w].slot);
  endif;
  r.table.way[w].valid := false;
  undefine r.table.way[w].key;
  undefine r.table.way[w].e;
  r.table.way[w].slot_valid := false;
  undefine r.table.way[w].slot;
  undefine r.table.way[w].gen;
end;

-- the decision rules cut down to in-order data, duplicates and FIN
function decide(d: descriptor_t; t0: set_t; s0: slots_t; now_: time_t): result_t;
var r: result_t;
var w: way_t;
var hit: boolean;
var q: slot_t;
var distance: 0..SEQS-1;
begin
  r.table := t0;
  r.slots := s0;
  r.decision.kind := NONE;
  undefine r.decision.flow;
  undefine r.decision.slot;
  undefine r.decision.gen;
  undefine r.decision.offset;
  for i: 0..2 do
    r.decision.close[i].kind := NO_CLOSE;
    undefine r.decision.close[i].slot;
    undefine r.decision.close[i].gen;
  end;

  -- idle check
  if !d.present then
    q := r.slots.idle;
    r.slots.idle := (q + 1) % SLOTS;
    if r.slots.slot[q].open
       & (now_ - r.slots.slot[q].touch + TIMES) % TIMES > IDLE_LIMIT then
      close_slot(r, IDLE, q);
    endif;
    return r;
  endif;

  -- lookup
  hit := false;
  for i: way_t do
    if !hit & r.table.way[i].valid & r.table.way[i].key = d.key then
      w := i;
      hit := true;
    endif;
  end;

  -- miss allocates and may replace
  if !hit then
    if !r.table.way[0].valid then
      w := 0;
    elsif !r.table.way[1].valid then
      w := 1;
    else
      w := r.table.replace;
      if holds(r.table, r.slots, w) then
        close_slot(r, EVICT_FLOW, r.table.way[w].slot);
      endif;
    endif;
    r.table.way[w].valid := true;
    r.table.way[w].key := d.key;
    r.table.way[w].e := d.seq;
    r.table.way[w].slot_valid := false;
    undefine r.table.way[w].slot;
    undefine r.table.way[w].gen;
  endif;
  r.table.replace := 1 - w;
  r.decision.flow := w;

  distance := (d.seq - r.table.way[w].e + SEQS) % SEQS;
  if distance = SEQS - 1 then
    r.decision.kind := DROP_DUPLICATE;
    if d.fin then fin_acts(r, w); endif;
  elsif distance != 0 then
    -- a segment ahead of E would be held, which this model leaves out
    if d.fin then
      r.decision.kind := DROP_FIN_EARLY;
    else
      r.decision.kind := DROP_AHEAD;
    endif;
  else
    if !holds(r.table, r.slots, w) then
      open_page(r, w, now_);
    endif;
    q := r.table.way[w].slot;
    r.decision.kind := MERGE;
    r.decision.slot := q;
    r.decision.gen := r.slots.slot[q].gen;
    r.decision.offset := r.slots.slot[q].p;
    r.slots.slot[q].p := r.slots.slot[q].p + 1;
    r.slots.slot[q].touch := now_;
    r.table.way[w].e := (r.table.way[w].e + 1) % SEQS;
    if r.slots.slot[q].p = PAGE_UNITS then
      close_slot(r, COMPLETE, q);
    endif;
    if d.fin then fin_acts(r, w); endif;
  endif;
  return r;
end;

startstate
begin
  for i: way_t do
    table.way[i].valid := false;
    undefine table.way[i].key;
    undefine table.way[i].e;
    undefine table.way[i].slot;
    undefine table.way[i].gen;
    table.way[i].slot_valid := false;
  end;
  table.replace := 0;
  for i: slot_t do
    slots.slot[i].open := false;
    undefine slots.slot[i].owner;
    slots.slot[i].gen := 0;
    slots.slot[i].p := 0;
    undefine slots.slot[i].touch;
  end;
  slots.alloc := 0;
  slots.idle := 0;
  reference_table := table;
  reference_slots := slots;
  phase := 0;
  now := 0;
  for i: 0..IN_FLIGHT-1 do
    op[i].active := false;
    undefine op[i].age;
    undefine op[i].descriptor;
    undefine op[i].stamp;
    undefine op[i].flow_snapshot;
    undefine op[i].slot_snapshot;
    undefine op[i].result;
    undefine op[i].expected;
    undefine op[i].expected_table;
    undefine op[i].expected_slots;
  end;
  newest := IN_FLIGHT - 1;
  undefine output;
  output_full := false;
end;

-- one core cycle: the tables are read before they are written, as in a
-- ram without write-through
procedure step_ops();
begin
  for i: 0..IN_FLIGHT-1 do
    if op[i].active then
      if op[i].age = READ_FLOW then
        op[i].flow_snapshot := table;
      endif;
      if op[i].age = READ_SLOT then
        op[i].slot_snapshot := slots;
      endif;
    endif;
  end;

  -- records of the previous slot leave during this one
  if phase = EMIT & output_full then
    undefine output;
    output_full := false;
  endif;

  for i: 0..IN_FLIGHT-1 do
    if op[i].active & op[i].age = DECIDE then
      op[i].result := decide(op[i].descriptor, op[i].flow_snapshot,
                             op[i].slot_snapshot, op[i].stamp);
      if op[i].result.decision != op[i].expected then
        error "pipeline decision differs from the sequential reference";
      endif;
      if output_full then
        error "decision overwrites the previous slot's records";
      endif;
      output := op[i].result.decision;
      output_full := true;
      undefine op[i].descriptor;
      undefine op[i].flow_snapshot;
      undefine op[i].slot_snapshot;
      undefine op[i].expected;
      undefine op[i].result.decision;
    endif;
  end;

  for i: 0..IN_FLIGHT-1 do
    if op[i].active then
      if op[i].age = WRITE_BACK then
        if op[i].result.table != op[i].expected_table
           | op[i].result.slots != op[i].expected_slots then
          error "write-back differs from the sequential reference";
        endif;
        table := op[i].result.table;
        slots := op[i].result.slots;
        op[i].active := false;
        undefine op[i].age;
        undefine op[i].descriptor;
        undefine op[i].stamp;
        undefine op[i].flow_snapshot;
        undefine op[i].slot_snapshot;
        undefine op[i].result;
        undefine op[i].expected;
        undefine op[i].expected_table;
        undefine op[i].expected_slots;
      else
        op[i].age := op[i].age + 1;
      endif;
    endif;
  end;
end;

procedure start_op(d: descriptor_t);
var n: 0..IN_FLIGHT-1;
var reference: result_t;
begin
  n := (newest + 1) % IN_FLIGHT;
  if op[n].active then
    error "more slots in flight than the pipeline holds";
  endif;
  reference := decide(d, reference_table, reference_slots, now);
  reference_table := reference.table;
  reference_slots := reference.slots;
  op[n].active := true;
  op[n].age := 0;
  op[n].descriptor := d;
  op[n].stamp := now;
  undefine op[n].flow_snapshot;
  undefine op[n].slot_snapshot;
  undefine op[n].result;
  op[n].expected := reference.decision;
  op[n].expected_table := reference.table;
  op[n].expected_slots := reference.slots;
  newest := n;
end;

procedure start_cycle(d: descriptor_t);
begin
  start_op(d);
  step_ops();
  phase := (phase + 1) % ENGINE_SLOT;
end;

rule "core cycle inside a slot"
  phase != 0
==>
begin
  step_ops();
  phase := (phase + 1) % ENGINE_SLOT;
  if phase = 0 then now := (now + 1) % TIMES; endif;
end;

rule "slot without a descriptor"
  phase = 0
==>
var d: descriptor_t;
begin
  d.present := false;
  undefine d.key;
  undefine d.seq;
  undefine d.fin;
  start_cycle(d);
end;

-- the segment's sequence number is picked relative to the flow's E
ruleset k: key_t; relative: 0..2; fin: boolean do
  rule "slot with a segment"
    phase = 0
  ==>
  var d: descriptor_t;
  var e: seq_t;
  begin
    e := 0;
    for i: way_t do
      if reference_table.way[i].valid & reference_table.way[i].key = k then
        e := reference_table.way[i].e;
      endif;
    end;
    d.present := true;
    d.key := k;
    d.seq := (e + relative + SEQS - 1) % SEQS;
    d.fin := fin;
    start_cycle(d);
  end;
end;

invariant "the engine never needs to stall"
  phase != 0 | !op[(newest + 1) % IN_FLIGHT].active;
