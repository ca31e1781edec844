-- Slice pipeline, cycle by cycle

const
  PIXELS: 3;
  SLOTS: 2;
  ENTRIES: 3;
  LAYERS: 3;
  FRAGMENTS: 6;
  TOTAL: 11;
  STALLS: 3;
  PATIENCE: 24;

type
  pixel_t: scalarset(PIXELS);
  slot_t: scalarset(SLOTS);
  entry_t: 0..ENTRIES-1;
  half_t: 0..1;
  count_t: 0..LAYERS;
  sequence_t: 0..FRAGMENTS;

  slot_state_t: enum { FREE, VALID, LEAVING, FILLING };

  entry_r: record
    pixel: pixel_t;
    sequence: sequence_t;
  end;

  -- A half holds layers of one pixel. The whole array is reduced to its
  -- layer count, and a beat carries the count of the array it was taken from.
  slot_r: record
    state: slot_state_t;
    pixel: pixel_t;
    count: count_t;
    dirty: boolean;
    busy: boolean;
    half: array[half_t] of pixel_t;
  end;

  insert_r: record
    valid: boolean;
    slot: slot_t;
    pixel: pixel_t;
    sequence: sequence_t;
  end;

  merge_r: record
    valid: boolean;
    slot: slot_t;
    pixel: pixel_t;
  end;

  request_r: record
    outstanding: boolean;
    pixel: pixel_t;
    slot: slot_t;
    victim: pixel_t;
    dirty: boolean;
    read: boolean;
    waited: 0..1;
    stalls: 0..STALLS;
    arbitrated: boolean;
    phase: 0..5;
    fill_count: array[half_t] of count_t;
    evict_count: array[half_t] of count_t;
  end;

  store_r: record
    written: array[half_t] of boolean;
    count: array[half_t] of count_t;
  end;

var
  window: array[entry_t] of entry_r;
  window_count: 0..ENTRIES;
  slot: array[slot_t] of slot_r;
  insert: insert_r;
  merge: array[half_t] of merge_r;
  request: request_r;
  store: array[pixel_t] of store_r;
  evicted: array[pixel_t] of boolean;
  arrived: array[pixel_t] of sequence_t;
  inserted: array[pixel_t] of sequence_t;
  merged: array[pixel_t] of sequence_t;
  waiting: 0..PATIENCE;

-- Layers a pixel must hold

function layers(p: pixel_t): sequence_t;
begin
  return inserted[p] - merged[p];
end;

function total_arrived(): 0..TOTAL;
var
  sum: 0..TOTAL;
begin
  sum := 0;
  for p: pixel_t do
    sum := sum + arrived[p];
  end;
  return sum;
end;

function insert_to(k: slot_t): boolean;
begin
  return insert.valid & insert.slot = k;
end;

function merging(k: slot_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for s: half_t do
    if merge[s].valid & merge[s].slot = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting_for(p: pixel_t): boolean;
begin
  for i: entry_t do
    if i < window_count then
      if window[i].pixel = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds(p: pixel_t): boolean;
begin
  for k: slot_t do
    if slot[k].state != FREE & slot[k].pixel = p then
      return true;
    end;
  end;
  return false;
end;

-- Readiness for issue

-- A slot whose second fill beat is written in this cycle counts as ready,
-- so that the waiting fragment inserts in cycle 7 after the miss.
function fill_bypass(k: slot_t; p: pixel_t): boolean;
begin
  return request.outstanding & request.read & request.arbitrated & request.phase = 3
         & request.slot = k & request.pixel = p;
end;

function ready(k: slot_t; p: pixel_t): boolean;
begin
  return (slot[k].state = VALID & slot[k].pixel = p & !slot[k].busy)
         | fill_bypass(k, p);
end;

function count_ahead(k: slot_t): 0..LAYERS+1;
begin
  if slot[k].state = VALID then
    if insert_to(k) then
      return slot[k].count + 1;
    end;
    return slot[k].count;
  end;
  return request.fill_count[0];
end;

-- Victim choice

function victim_allowed(k: slot_t): boolean;
begin
  if slot[k].state = FREE then
    return true;
  end;
  return slot[k].state = VALID & !slot[k].busy & !insert_to(k) & merging(k) = 0
         & !waiting_for(slot[k].pixel);
end;

-- Oldest entry that can issue, or ENTRIES

function issue_entry(): 0..ENTRIES;
begin
  for i: entry_t do
    if i < window_count then
      for k: slot_t do
        if ready(k, window[i].pixel) then
          return i;
        end;
      end;
    end;
  end;
  return ENTRIES;
end;

-- Oldest entry that misses, or ENTRIES

function miss_entry(): 0..ENTRIES;
begin
  if request.outstanding then
    return ENTRIES;
  end;
  for i: entry_t do
    if i < window_count then
      if !holds(window[i].pixel) then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function some_victim(): boolean;
begin
  for k: slot_t do
    if victim_allowed(k) then
      return true;
    end;
  end;
  return false;
end;

function may_stall(): boolean;
begin
  return request.outstanding & !request.arbitrated & request.waited = 1
         & request.stalls < STALLS;
end;

procedure remove_entry(i: entry_t);
begin
  for j: entry_t do
    if j >= i & j < ENTRIES - 1 then
      window[j] := window[j + 1];
    end;
  end;
  undefine window[ENTRIES - 1];
  window_count := window_count - 1;
end;

procedure end_request();
begin
  undefine request;
  request.outstanding := false;
end;

-- Fill and evict timeline

-- The phase counts cycles from arbitration in the bank (cycle 2 after the
-- miss without contention).
procedure fill_evict_step(stall: boolean);
var
  k: slot_t;
  p: pixel_t;
  v: pixel_t;
begin
  if !request.outstanding then
    return;
  end;

  if !request.arbitrated then
    if request.waited = 0 then
      request.waited := request.waited + 1;
    elsif stall then
      request.stalls := request.stalls + 1;
    else
      request.arbitrated := true;
      request.phase := 0;
    end;
    return;
  end;

  request.phase := request.phase + 1;
  k := request.slot;
  p := request.pixel;

  switch request.phase
  case 1:
    if request.dirty then
      v := request.victim;
      assert slot[k].half[0] = v "evict beat 0 carries another pixel";
      assert slot[k].count = layers(v) "evict beat 0 misses a layer";
      request.evict_count[0] := slot[k].count;
    end;
    if request.read then
      assert store[p].written[0] "fill reads a half never written";
      request.fill_count[0] := store[p].count[0];
    end;

  case 2:
    if request.dirty then
      v := request.victim;
      assert slot[k].half[1] = v "evict beat 1 carries another pixel";
      assert slot[k].count = request.evict_count[0] "evict beats from different arrays";
      request.evict_count[1] := slot[k].count;
      slot[k].state := FILLING;
      slot[k].pixel := p;
      slot[k].dirty := false;
    end;
    if request.read then
      assert store[p].written[1] "fill reads a half never written";
      request.fill_count[1] := store[p].count[1];
    end;

  case 3:
    if request.read then
      slot[k].half[0] := p;
    else
      slot[k].state := VALID;
      slot[k].count := 0;
      slot[k].half[0] := p;
      slot[k].half[1] := p;
    end;

  case 4:
    if request.read then
      slot[k].half[1] := p;
      assert request.fill_count[0] = request.fill_count[1] "fill beats from different arrays";
      assert request.fill_count[0] = layers(p) "fill returns stale layers";
      slot[k].state := VALID;
      slot[k].count := request.fill_count[0];
    end;
    if request.dirty then
      store[request.victim].written[0] := true;
      store[request.victim].count[0] := request.evict_count[0];
    else
      end_request();
    end;

  case 5:
    store[request.victim].written[1] := true;
    store[request.victim].count[1] := request.evict_count[1];
    end_request();
  end;
end;

-- Merge pipeline

procedure merge_step();
var
  k: slot_t;
  p: pixel_t;
begin
  if merge[1].valid then
    k := merge[1].slot;
    p := merge[1].pixel;
    assert slot[k].state = VALID & slot[k].pixel = p "merged layer written to another pixel";
    assert slot[k].count < LAYERS "merged layer overwrites a layer";
    slot[k].count := slot[k].count + 1;
    slot[k].busy := false;
    merged[p] := merged[p] + 1;
  end;
  merge[1] := merge[0];
  undefine merge[0];
  merge[0].valid := false;
end;

-- Insert at t+1

procedure insert_step(registered: array[slot_t] of slot_r);
var
  k: slot_t;
  p: pixel_t;
begin
  if !insert.valid then
    return;
  end;
  k := insert.slot;
  p := insert.pixel;
  assert registered[k].half[0] = p & registered[k].half[1] = p "insert into an array that holds other layers";
  assert insert.sequence = inserted[p] "fragments of a pixel insert out of order";
  inserted[p] := inserted[p] + 1;
  slot[k].dirty := true;

  -- Push the two farthest layers into the merge
  if slot[k].count = LAYERS then
    assert merge[0].valid = false "merge pipeline full";
    merge[0].valid := true;
    merge[0].slot := k;
    merge[0].pixel := p;
    slot[k].count := LAYERS - 1;
  else
    slot[k].count := slot[k].count + 1;
  end;
  undefine insert;
  insert.valid := false;
end;

-- One clock cycle

procedure cycle(arrive: boolean; p: pixel_t; stall: boolean; victim: slot_t);
var
  issue: 0..ENTRIES;
  miss: 0..ENTRIES;
  target: slot_t;
  overflow: boolean;
  issued: entry_r;
  missed: entry_r;
  space: boolean;
  q: pixel_t;
  registered: array[slot_t] of slot_r;
begin
  -- Decide from the registered state
  issue := issue_entry();
  miss := miss_entry();
  if miss < ENTRIES & !some_victim() then
    miss := ENTRIES;
  end;
  space := window_count < ENTRIES;
  if issue < ENTRIES then
    issued := window[issue];
    for k: slot_t do
      if ready(k, issued.pixel) then
        target := k;
      end;
    end;
    overflow := count_ahead(target) = LAYERS;
  end;
  if miss < ENTRIES then
    missed := window[miss];
  end;

  -- Advance fill, evict, merge and insert
  registered := slot;
  fill_evict_step(stall);
  merge_step();
  insert_step(registered);

  -- Issue the oldest ready fragment
  if issue < ENTRIES then
    insert.valid := true;
    insert.slot := target;
    insert.pixel := issued.pixel;
    insert.sequence := issued.sequence;
    if overflow then
      slot[target].busy := true;
    end;
    remove_entry(issue);
    if miss < ENTRIES & miss > issue then
      miss := miss - 1;
    end;
    waiting := 0;
  elsif window_count > 0 then
    assert waiting < PATIENCE - 1 "window makes no progress";
    waiting := waiting + 1;
  end;

  -- Start a miss
  if miss < ENTRIES then
    q := missed.pixel;
    if registered[victim].state = VALID & registered[victim].dirty then
      request.outstanding := true;
      request.pixel := q;
      request.slot := victim;
      request.victim := registered[victim].pixel;
      request.dirty := true;
      request.read := evicted[q];
      request.waited := 0;
      request.stalls := 0;
      request.arbitrated := false;
      evicted[registered[victim].pixel] := true;
      slot[victim].state := LEAVING;
    elsif evicted[q] then
      request.outstanding := true;
      request.pixel := q;
      request.slot := victim;
      request.dirty := false;
      request.read := true;
      request.waited := 0;
      request.stalls := 0;
      request.arbitrated := false;
      slot[victim].state := FILLING;
      slot[victim].pixel := q;
      slot[victim].dirty := false;
    else
      -- Fill an untouched pixel with empty layers inside the slice
      slot[victim].state := VALID;
      slot[victim].pixel := q;
      slot[victim].count := 0;
      slot[victim].dirty := false;
      slot[victim].busy := false;
      slot[victim].half[0] := q;
      slot[victim].half[1] := q;
    end;
  end;

  -- Take a new fragment
  if arrive & space then
    window[window_count].pixel := p;
    window[window_count].sequence := arrived[p];
    window_count := window_count + 1;
    arrived[p] := arrived[p] + 1;
  end;
end;

-- Inputs of a cycle

function victim_fits(victim: slot_t): boolean;
begin
  return miss_entry() = ENTRIES | !some_victim() | victim_allowed(victim);
end;

ruleset p: pixel_t; victim: slot_t; stall: boolean do
  rule "cycle with a fragment"
    window_count < ENTRIES & arrived[p] < FRAGMENTS & total_arrived() < TOTAL
    & victim_fits(victim) & (!stall | may_stall())
  ==>
  begin
    cycle(true, p, stall, victim);
  end;

  rule "cycle without a fragment"
    victim_fits(victim) & (!stall | may_stall())
  ==>
  begin
    cycle(false, p, stall, victim);
  end;
end;

startstate
begin
  undefine window;
  window_count := 0;
  undefine slot;
  for k: slot_t do
    slot[k].state := FREE;
    slot[k].busy := false;
  end;
  undefine insert;
  insert.valid := false;
  undefine merge;
  for s: half_t do
    merge[s].valid := false;
  end;
  undefine request;
  request.outstanding := false;
  undefine store;
  for p: pixel_t do
    store[p].written[0] := false;
    store[p].written[1] := false;
    evicted[p] := false;
    arrived[p] := 0;
    inserted[p] := 0;
    merged[p] := 0;
  end;
  waiting := 0;
end;

-- Ownership

invariant "a pixel sits in at most one slot"
  forall k: slot_t do
    forall j: slot_t do
      k = j | slot[k].state = FREE | slot[j].state = FREE
      | slot[k].pixel != slot[j].pixel
    end
  end;

-- Layer count per pixel

invariant "cached layers match fragments less merges"
  forall k: slot_t do
    slot[k].state != VALID
    | slot[k].count + 2 * merging(k) = layers(slot[k].pixel)
  end;

invariant "uncached layers are in the bank"
  forall p: pixel_t do
    holds(p) | inserted[p] = 0
    | (request.outstanding & request.dirty & request.victim = p)
    | (store[p].written[0] & store[p].written[1]
       & store[p].count[0] = layers(p) & store[p].count[1] = layers(p))
  end;

-- Every fragment inserts

liveness "pipeline drains"
  window_count = 0 & !insert.valid & !merge[0].valid & !merge[1].valid
  & !request.outstanding;
