-- Fill and evict messages, two slices on one bank

const
  SLICES: 2;
  PIXELS: 3;
  SLOTS: 2;
  QUEUE: 4;

type
  slice_t: scalarset(SLICES);
  pixel_t: scalarset(PIXELS);
  slot_t: scalarset(SLOTS);
  beat_t: 0..1;

  slot_state_t: enum { FREE, VALID, LEAVING, FILLING };

  -- Data is tracked as fresh (the newest copy of the pixel) or stale. An
  -- insert into the cached copy makes every other copy stale.
  copy_t: enum { UNWRITTEN, STALE, FRESH };

  slot_r: record
    state: slot_state_t;
    pixel: pixel_t;
    dirty: boolean;
    beats: 0..1;
  end;

  request_r: record
    pixel: pixel_t;
    victim: pixel_t;
    slot: slot_t;
    dirty: boolean;
    read: boolean;
  end;

  down_kind_t: enum { GRANT, FILL, CREDIT };

  down_r: record
    kind: down_kind_t;
    beat: beat_t;
    fresh: boolean;
  end;

  -- The pixel of an evict beat is not on the bus. It is kept here to check
  -- ordering and loss.
  up_r: record
    beat: beat_t;
    pixel: pixel_t;
    fresh: boolean;
  end;

  slice_r: record
    slot: array[slot_t] of slot_r;
    outstanding: boolean;
    granted: boolean;
    request: request_r;
    evicted: array[pixel_t] of boolean;
    touched: array[pixel_t] of boolean;
    down: array[0..QUEUE-1] of down_r;
    down_count: 0..QUEUE;
    up: array[beat_t] of up_r;
    up_count: 0..2;
  end;

  service_r: record
    valid: boolean;
    request: request_r;
    granted: boolean;
    read_beats: 0..2;
    received: 0..2;
  end;

  pending_r: record
    valid: boolean;
    slice: slice_t;
    pixel: pixel_t;
    fresh: boolean;
  end;

var
  slice: array[slice_t] of slice_r;
  service: array[slice_t] of service_r;
  pending: array[beat_t] of pending_r;
  reserved: boolean;
  reserved_for: slice_t;
  reserved_written: 0..2;
  memory: array[slice_t] of array[pixel_t] of array[beat_t] of copy_t;

-- Queue helpers

procedure send_down(s: slice_t; kind: down_kind_t; beat: beat_t; fresh: boolean);
begin
  assert slice[s].down_count < QUEUE "down queue overflow";
  slice[s].down[slice[s].down_count].kind := kind;
  if kind = FILL then
    slice[s].down[slice[s].down_count].beat := beat;
    slice[s].down[slice[s].down_count].fresh := fresh;
  end;
  slice[s].down_count := slice[s].down_count + 1;
end;

procedure pop_down(s: slice_t);
begin
  for i: 0..QUEUE-2 do
    slice[s].down[i] := slice[s].down[i+1];
  end;
  undefine slice[s].down[QUEUE-1];
  slice[s].down_count := slice[s].down_count - 1;
end;

procedure send_up(s: slice_t; beat: beat_t; pixel: pixel_t);
begin
  assert slice[s].up_count < 2 "evict bus overflow";
  slice[s].up[slice[s].up_count].beat := beat;
  slice[s].up[slice[s].up_count].pixel := pixel;
  slice[s].up[slice[s].up_count].fresh := true;
  slice[s].up_count := slice[s].up_count + 1;
end;

procedure pop_up(s: slice_t);
begin
  slice[s].up[0] := slice[s].up[1];
  undefine slice[s].up[1];
  slice[s].up_count := slice[s].up_count - 1;
end;

function cached(s: slice_t; p: pixel_t): boolean;
begin
  for k: slot_t do
    if slice[s].slot[k].state != FREE & slice[s].slot[k].pixel = p then
      return true;
    end;
  end;
  return false;
end;

-- Fill a slot with empty layers

procedure fill_empty(s: slice_t; k: slot_t; p: pixel_t);
begin
  slice[s].slot[k].state := VALID;
  slice[s].slot[k].pixel := p;
  slice[s].slot[k].dirty := false;
  undefine slice[s].slot[k].beats;
end;

-- Insert a fragment in a slice

ruleset s: slice_t; k: slot_t do
  rule "insert"
    slice[s].slot[k].state = VALID
  ==>
  var
    p: pixel_t;
  begin
    p := slice[s].slot[k].pixel;
    slice[s].slot[k].dirty := true;
    slice[s].touched[p] := true;

    -- Mark older copies stale
    for b: beat_t do
      if memory[s][p][b] = FRESH then
        memory[s][p][b] := STALE;
      end;
      if pending[b].valid & pending[b].slice = s & pending[b].pixel = p then
        pending[b].fresh := false;
      end;
      if b < slice[s].up_count & slice[s].up[b].pixel = p then
        slice[s].up[b].fresh := false;
      end;
    end;
  end;
end;

-- Miss on a pixel

ruleset s: slice_t; p: pixel_t; k: slot_t do
  rule "miss"
    !slice[s].outstanding & !cached(s, p)
    & (slice[s].slot[k].state = FREE | slice[s].slot[k].state = VALID)
  ==>
  var
    read: boolean;
    dirty: boolean;
  begin
    read := slice[s].evicted[p];
    dirty := slice[s].slot[k].state = VALID & slice[s].slot[k].dirty;

    -- Fill an untouched pixel inside the slice
    if !read & !dirty then
      fill_empty(s, k, p);
      return;
    end;

    -- Send the request
    slice[s].outstanding := true;
    slice[s].granted := false;
    slice[s].request.pixel := p;
    slice[s].request.slot := k;
    slice[s].request.dirty := dirty;
    slice[s].request.read := read;
    if slice[s].slot[k].state = VALID then
      slice[s].request.victim := slice[s].slot[k].pixel;
    end;

    service[s].valid := true;
    service[s].request := slice[s].request;
    service[s].granted := false;
    service[s].read_beats := 0;
    service[s].received := 0;

    -- Keep a dirty victim in place until the grant
    if dirty then
      slice[s].slot[k].state := LEAVING;
      slice[s].evicted[slice[s].slot[k].pixel] := true;
    else
      slice[s].slot[k].state := FILLING;
      slice[s].slot[k].pixel := p;
      slice[s].slot[k].dirty := false;
      slice[s].slot[k].beats := 0;
    end;
  end;
end;

-- Take the next message in a slice

ruleset s: slice_t do
  rule "slice receives"
    slice[s].down_count > 0
  ==>
  var
    message: down_r;
    k: slot_t;
  begin
    message := slice[s].down[0];
    pop_down(s);
    if !slice[s].outstanding then
      error "message without a request";
    end;
    k := slice[s].request.slot;

    switch message.kind
    case GRANT:
      if !slice[s].request.dirty | slice[s].granted | slice[s].slot[k].state != LEAVING then
        error "unexpected grant";
      end;

      -- Send both beats at once. In the slice they leave in the two cycles
      -- after the grant, ahead of the first fill beat.
      send_up(s, 0, slice[s].slot[k].pixel);
      send_up(s, 1, slice[s].slot[k].pixel);
      slice[s].granted := true;
      if slice[s].request.read then
        slice[s].slot[k].state := FILLING;
        slice[s].slot[k].pixel := slice[s].request.pixel;
        slice[s].slot[k].dirty := false;
        slice[s].slot[k].beats := 0;
      else
        fill_empty(s, k, slice[s].request.pixel);
      end;

    case FILL:
      if !slice[s].request.read | slice[s].slot[k].state != FILLING
         | slice[s].slot[k].beats != message.beat then
        error "unexpected fill beat";
      end;
      assert message.fresh "fill returns stale data";
      if message.beat = 0 then
        slice[s].slot[k].beats := 1;
      else
        slice[s].slot[k].state := VALID;
        undefine slice[s].slot[k].beats;
      end;

    case CREDIT:
      if (slice[s].request.dirty & !slice[s].granted)
         | (slice[s].request.read & slice[s].slot[k].state != VALID) then
        error "unexpected credit";
      end;
      slice[s].outstanding := false;
      slice[s].granted := false;
      undefine slice[s].request;
    end;
  end;
end;

-- Read beat 0, with the grant of a dirty victim

ruleset s: slice_t do
  rule "bank reads beat 0"
    service[s].valid & service[s].request.read & service[s].read_beats = 0
    & (!service[s].request.dirty | !reserved)
  ==>
  var
    p: pixel_t;
  begin
    p := service[s].request.pixel;
    for b: beat_t do
      if pending[b].valid & pending[b].slice = s & pending[b].pixel = p then
        error "fill overtakes the write of an evict";
      end;
    end;
    for i: 0..1 do
      if i < slice[s].up_count then
        if slice[s].up[i].pixel = p then
          error "fill overtakes evict beats on the bus";
        end;
      end;
    end;
    if memory[s][p][0] = UNWRITTEN | memory[s][p][1] = UNWRITTEN then
      error "read of a pixel never written";
    end;

    if service[s].request.dirty then
      send_down(s, GRANT, 0, false);
      service[s].granted := true;
      reserved := true;
      reserved_for := s;
      reserved_written := 0;
    end;
    send_down(s, FILL, 0, memory[s][p][0] = FRESH);
    service[s].read_beats := 1;
  end;
end;

-- Read beat 1, with the credit of a clean request

ruleset s: slice_t do
  rule "bank reads beat 1"
    service[s].valid & service[s].read_beats = 1
  ==>
  begin
    send_down(s, FILL, 1, memory[s][service[s].request.pixel][1] = FRESH);
    service[s].read_beats := 2;
    if !service[s].request.dirty then
      send_down(s, CREDIT, 0, false);
      undefine service[s];
      service[s].valid := false;
    end;
  end;
end;

-- Grant an evict-only request

ruleset s: slice_t do
  rule "bank grants evict"
    service[s].valid & !service[s].request.read & service[s].request.dirty
    & !service[s].granted & !reserved
  ==>
  begin
    send_down(s, GRANT, 0, false);
    service[s].granted := true;
    reserved := true;
    reserved_for := s;
    reserved_written := 0;
  end;
end;

-- Take an evict beat in the bank

ruleset s: slice_t do
  rule "bank takes evict beat"
    slice[s].up_count > 0
  ==>
  var
    beat: up_r;
  begin
    beat := slice[s].up[0];
    pop_up(s);
    if !service[s].valid | !service[s].granted | service[s].received != beat.beat then
      error "unexpected evict beat";
    end;
    assert reserved & reserved_for = s "evict beat without write slots";
    assert !pending[beat.beat].valid "evict beat overwrites a pending write";
    pending[beat.beat].valid := true;
    pending[beat.beat].slice := s;
    pending[beat.beat].pixel := service[s].request.victim;
    pending[beat.beat].fresh := beat.fresh;
    service[s].received := service[s].received + 1;
  end;
end;

-- Write an evict beat

ruleset b: beat_t do
  rule "bank writes evict beat"
    pending[b].valid
  ==>
  var
    s: slice_t;
  begin
    s := pending[b].slice;
    if pending[b].fresh then
      memory[s][pending[b].pixel][b] := FRESH;
    else
      memory[s][pending[b].pixel][b] := STALE;
    end;
    undefine pending[b];
    pending[b].valid := false;

    -- Free the write slots after the second write
    reserved_written := reserved_written + 1;
    if reserved_written = 2 then
      reserved := false;
      undefine reserved_for;
      undefine reserved_written;
    end;
  end;
end;

-- Return the credit of a dirty request only when both beats are in the
-- macros. The next request of the slice may read the victim at once.
ruleset s: slice_t do
  rule "bank returns dirty credit"
    service[s].valid & service[s].request.dirty & service[s].received = 2
    & (!service[s].request.read | service[s].read_beats = 2)
    & !(reserved & reserved_for = s)
  ==>
  begin
    send_down(s, CREDIT, 0, false);
    undefine service[s];
    service[s].valid := false;
  end;
end;

startstate
begin
  undefine slice;
  undefine service;
  undefine pending;
  for s: slice_t do
    for k: slot_t do
      slice[s].slot[k].state := FREE;
    end;
    slice[s].outstanding := false;
    slice[s].granted := false;
    slice[s].down_count := 0;
    slice[s].up_count := 0;
    for p: pixel_t do
      slice[s].evicted[p] := false;
      slice[s].touched[p] := false;
    end;
    service[s].valid := false;
  end;
  for b: beat_t do
    pending[b].valid := false;
  end;
  reserved := false;
  undefine memory;
  for s: slice_t do
    for p: pixel_t do
      for b: beat_t do
        memory[s][p][b] := UNWRITTEN;
      end;
    end;
  end;
end;

-- Ownership

invariant "a pixel sits in at most one slot"
  forall s: slice_t do
    forall k: slot_t do
      forall j: slot_t do
        k = j | slice[s].slot[k].state = FREE | slice[s].slot[j].state = FREE
        | slice[s].slot[k].pixel != slice[s].slot[j].pixel
      end
    end
  end;

-- Newest data is held somewhere

function beat_stored(s: slice_t; p: pixel_t; b: beat_t): boolean;
begin
  if pending[b].valid & pending[b].slice = s & pending[b].pixel = p & pending[b].fresh then
    return true;
  end;
  for i: 0..1 do
    if i < slice[s].up_count then
      if slice[s].up[i].beat = b & slice[s].up[i].pixel = p & slice[s].up[i].fresh then
        return true;
      end;
    end;
  end;
  return memory[s][p][b] = FRESH;
end;

function newest_held(s: slice_t; p: pixel_t): boolean;
begin
  for k: slot_t do
    if (slice[s].slot[k].state = VALID | slice[s].slot[k].state = LEAVING)
       & slice[s].slot[k].pixel = p then
      return true;
    end;
  end;
  return !slice[s].touched[p] | (beat_stored(s, p, 0) & beat_stored(s, p, 1));
end;

invariant "newest data is never lost"
  forall s: slice_t do
    forall p: pixel_t do
      newest_held(s, p)
    end
  end;

-- Every request finishes

ruleset s: slice_t do
  liveness "request finishes"
    !slice[s].outstanding;
end;
