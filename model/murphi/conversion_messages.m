-- Conversion ordering at message level: order point, tracker, engine and adapter
--
-- The order point is atomic here, one request per rule. The adapter executes
-- any request that has no older request to the same line, which is all the
-- interface promises. Host data values are small numbers and every host read
-- carries the value it must return, captured when the order point takes it.
-- Left out: the host and issue pipelines (see the pipeline model), poison,
-- regions other than the converting one, and the mode-table port.

const
  LINES: 2;
  VALUES: 2;
  TRACKER_DEPTH: 2;
  HOST_SLOTS: 1;
  QUEUE_DEPTH: 3;

  -- Set false to let a host write to a tracked line go out in the source
  -- format without marking the entry, which loses the write.
  SUPERSEDE: true;

type
  line_t: 0..LINES-1;
  pointer_t: 0..LINES;
  value_t: 0..VALUES;
  format_t: enum {STRONG, REDUCED};
  entry_t: 0..TRACKER_DEPTH-1;
  slot_t: 0..HOST_SLOTS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  kind_t: enum {READ, WRITE};
  owner_t: enum {HOST, ENGINE};
  entry_state_t: enum {FREE, WAIT_DATA, LANDED, MOVED};
  slot_state_t: enum {IDLE, WAIT, DATA};

  request_t: record
    kind: kind_t;
    line: line_t;
    format: format_t;
    value: value_t;
    owner: owner_t;
    slot: slot_t;
    entry: entry_t;
    expected: value_t;
  end;

  cell_t: record
    format: format_t;
    value: value_t;
  end;

  tracker_entry_t: record
    state: entry_state_t;
    line: line_t;
    superseded: boolean;
    value: value_t;
  end;

  host_slot_t: record
    state: slot_state_t;
    line: line_t;
    format: format_t;
    expected: value_t;
    stored: cell_t;
  end;

var
  table_mode: format_t;
  converting: boolean;
  source: format_t;
  target: format_t;
  pointer: pointer_t;
  tracker: array [entry_t] of tracker_entry_t;
  queue: array [queue_index_t] of request_t;
  queue_count: queue_count_t;
  memory: array [line_t] of cell_t;
  host_slots: array [slot_t] of host_slot_t;
  last_written: array [line_t] of value_t;

-- helpers

function other(f: format_t): format_t;
begin
  if f = STRONG then return REDUCED; else return STRONG; endif;
end;

function tracked(l: line_t): boolean;
begin
  return exists e: entry_t do tracker[e].state != FREE & tracker[e].line = l end;
end;

function tracked_superseded(l: line_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].state != FREE & tracker[e].line = l & tracker[e].superseded
  end;
end;

-- The format rule of the order point
function line_format(l: line_t): format_t;
begin
  if !converting then
    return table_mode;
  endif;
  if (l < pointer & !tracked(l)) | tracked_superseded(l) then
    return target;
  endif;
  return source;
end;

procedure clear_entry(e: entry_t);
begin
  tracker[e].state := FREE;
  undefine tracker[e].line;
  undefine tracker[e].superseded;
  undefine tracker[e].value;
end;

procedure clear_slot(s: slot_t);
begin
  host_slots[s].state := IDLE;
  undefine host_slots[s].line;
  undefine host_slots[s].format;
  undefine host_slots[s].expected;
  undefine host_slots[s].stored;
end;

procedure push(r: request_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure remove(k: queue_index_t);
begin
  for i: queue_index_t do
    if i >= k & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function executable(k: queue_index_t): boolean;
begin
  if k >= queue_count then return false; endif;
  return !exists i: queue_index_t do i < k & queue[i].line = queue[k].line end;
end;

-- format and value the line will hold once the queue drains
function pending_format(l: line_t): format_t;
var f: format_t;
begin
  f := memory[l].format;
  for i: queue_index_t do
    if i < queue_count & queue[i].kind = WRITE & queue[i].line = l then
      f := queue[i].format;
    endif;
  endfor;
  return f;
end;

function pending_value(l: line_t): value_t;
var v: value_t;
begin
  v := memory[l].value;
  for i: queue_index_t do
    if i < queue_count & queue[i].kind = WRITE & queue[i].line = l then
      v := queue[i].value;
    endif;
  endfor;
  return v;
end;

-- start

ruleset m: format_t do
  startstate "reset"
    table_mode := m;
    converting := false;
    undefine source;
    undefine target;
    pointer := 0;
    for e: entry_t do clear_entry(e); endfor;
    for s: slot_t do clear_slot(s); endfor;
    for i: queue_index_t do undefine queue[i]; endfor;
    queue_count := 0;
    for l: line_t do
      memory[l].format := m;
      memory[l].value := 0;
      last_written[l] := 0;
    endfor;
  endstartstate;
endruleset;

-- firmware

rule "start conversion"
  !converting
==>
  converting := true;
  source := table_mode;
  target := other(table_mode);
  pointer := 0;
endrule;

rule "end conversion"
  converting & pointer = LINES & !exists e: entry_t do tracker[e].state != FREE end
==>
  table_mode := target;
  converting := false;
  undefine source;
  undefine target;
  pointer := 0;
endrule;

-- order point: host requests

ruleset l: line_t; v: value_t do
  rule "host write"
    v != 0 & queue_count < QUEUE_DEPTH
  ==>
  var r: request_t;
  begin
    r.kind := WRITE;
    r.line := l;
    r.value := v;
    r.owner := HOST;
    undefine r.slot;
    undefine r.entry;
    undefine r.expected;
    if converting & tracked(l) & SUPERSEDE then
      for e: entry_t do
        if tracker[e].state != FREE & tracker[e].line = l then
          tracker[e].superseded := true;
        endif;
      endfor;
      r.format := target;
    else
      r.format := line_format(l);
    endif;
    push(r);
    last_written[l] := v;
  endrule;
endruleset;

ruleset l: line_t; s: slot_t do
  rule "host read"
    host_slots[s].state = IDLE & queue_count < QUEUE_DEPTH
  ==>
  var r: request_t;
  begin
    r.kind := READ;
    r.line := l;
    r.format := line_format(l);
    undefine r.value;
    r.owner := HOST;
    r.slot := s;
    undefine r.entry;
    r.expected := last_written[l];
    push(r);
    host_slots[s].state := WAIT;
    host_slots[s].line := l;
    host_slots[s].format := r.format;
    host_slots[s].expected := r.expected;
  endrule;
endruleset;

-- order point: engine requests

ruleset e: entry_t do
  rule "engine read"
    converting & pointer < LINES & tracker[e].state = FREE & queue_count < QUEUE_DEPTH
    & !exists f: entry_t do f < e & tracker[f].state = FREE end
  ==>
  var r: request_t;
  begin
    r.kind := READ;
    r.line := pointer;
    r.format := source;
    undefine r.value;
    r.owner := ENGINE;
    undefine r.slot;
    r.entry := e;
    undefine r.expected;
    push(r);
    tracker[e].state := WAIT_DATA;
    tracker[e].line := pointer;
    tracker[e].superseded := false;
    undefine tracker[e].value;
    pointer := pointer + 1;
  endrule;

  rule "engine move"
    tracker[e].state = LANDED
  ==>
    tracker[e].state := MOVED;
  endrule;

  rule "engine write-back"
    tracker[e].state = MOVED & queue_count < QUEUE_DEPTH
  ==>
  var r: request_t;
  begin
    if tracker[e].superseded then
      clear_entry(e);
    else
      if tracker[e].value != last_written[tracker[e].line] then
        error "write-back carries a stale value";
      endif;
      r.kind := WRITE;
      r.line := tracker[e].line;
      r.format := target;
      r.value := tracker[e].value;
      r.owner := ENGINE;
      undefine r.slot;
      r.entry := e;
      undefine r.expected;
      push(r);
      clear_entry(e);
    endif;
  endrule;
endruleset;

-- adapter

ruleset k: queue_index_t do
  rule "adapter executes"
    executable(k)
  ==>
  var r: request_t;
  begin
    r := queue[k];
    remove(k);
    if r.kind = WRITE then
      memory[r.line].format := r.format;
      memory[r.line].value := r.value;
    elsif r.owner = HOST then
      if host_slots[r.slot].state != WAIT | host_slots[r.slot].line != r.line then
        error "read data for a host slot that is not waiting";
      endif;
      host_slots[r.slot].state := DATA;
      host_slots[r.slot].stored := memory[r.line];
    else
      if tracker[r.entry].state != WAIT_DATA | tracker[r.entry].line != r.line then
        error "read data for a tracker entry that is not waiting";
      endif;
      if memory[r.line].format != r.format then
        error "engine read decoded in the wrong format";
      endif;
      tracker[r.entry].state := LANDED;
      tracker[r.entry].value := memory[r.line].value;
    endif;
  endrule;
endruleset;

-- host takes its response

ruleset s: slot_t do
  rule "host response"
    host_slots[s].state = DATA
  ==>
    if host_slots[s].stored.format != host_slots[s].format then
      error "host read decoded in the wrong format";
    endif;
    if host_slots[s].stored.value != host_slots[s].expected then
      error "host read returned a stale value";
    endif;
    clear_slot(s);
  endrule;
endruleset;

-- properties

invariant "one tracker entry a line"
  forall e: entry_t do forall f: entry_t do
    (e != f & tracker[e].state != FREE & tracker[f].state != FREE)
      -> tracker[e].line != tracker[f].line
  end end;

invariant "tracked lines are below the pointer"
  forall e: entry_t do
    tracker[e].state != FREE -> (converting & tracker[e].line < pointer)
  end;

invariant "memory will hold the format the order point uses"
  forall l: line_t do pending_format(l) = line_format(l) end;

invariant "memory will hold the last written value"
  forall l: line_t do pending_value(l) = last_written[l] end;

liveness "everything drains"
  !converting & queue_count = 0
  & forall s: slot_t do host_slots[s].state = IDLE end;
