-- Order-point pipeline, cycle by cycle: host stages H1 to H4 with the order
-- point's places, control queue, issue stage I1 with the write-buffer read,
-- adapter, read return, tracker and the order point's match register
--
-- One rule is one clock cycle. Its parameters are the inputs of that cycle:
-- the host request presented, the order point's pick, the engine's use of
-- the host write port, dfi_req_ready and the read slot whose data returns.
-- The order point may pick any request that is ready, which covers every
-- engine share setting. Left out, because they add no ordering of their own:
-- stage H0 (the request is modelled from its first cycle in H1), issue
-- stages I2 to I4 and the output registers (a queue of EGRESS_DEPTH to the
-- adapter that advances with dfi_req_ready), decoder stages D0 to D3 and
-- the read-buffer read latency (read data returns and moves after any delay),
-- host_rsp backpressure (a host slot is freed when its data returns), the
-- read-modify-write read of the mode-table word (only the converting
-- region's field is kept), poison, and every region but the converting one.
-- H4 has PLACES places (the head and one waiting) where the RTL has
-- ORDER_PLACES (6). The lookup credits are replaced by a stall of H1 to H3
-- while every place is taken, which allows at least every arrival at H4 that
-- credits for PLACES would. The end-of-region table write takes a place on
-- its way to the head, where the RTL counts the lookups ahead of it instead.
-- One conversion runs per trace and the host presents at most HOST_OPS
-- requests, each write with a new value. The tracker has one entry. With two
-- entries and three slots the search alone takes three minutes and the
-- liveness check runs past five, and the message model covers two entries.

const
  LINES: 2;
  PORT_IDLE: 0;
  PORT_MOVE: 2*LINES+1;
  PORT_TABLE: 2*LINES+2;
  HOST_OPS: 3;
  TRACKER_DEPTH: 1;
  SLOTS: 2;
  WB_ENTRIES: 3;
  QUEUE_DEPTH: 2;
  EGRESS_DEPTH: 2;
  PLACES: 2;

  -- The engine moves its line into the write buffer before it offers the
  -- write-back. Set false for the order before the fix.
  MOVE_FIRST: true;

  -- The override ends when the table write's bubble leaves H4. Set false to
  -- end it HOLD_CYCLES cycles after the table write instead.
  OVERRIDE_BY_TOKEN: true;
  HOLD_CYCLES: 3;

  -- The order point decides the format in the cycle it takes the request.
  -- Set false to decide it when the request reaches H4 and keep it.
  FORMAT_AT_PICK: true;

  -- The match register takes the head's line only in a cycle in which the
  -- head place takes a request (release 1.1). Set false to load it in every
  -- cycle with a free head (release 1.0), with an unknown line when no
  -- request is taken.
  MATCH_ON_REQUEST: true;

  -- With MATCH_ON_REQUEST, a head taken from the waiting places loads the
  -- match too. Set false to load it only while a request arrives from H3.
  MATCH_FROM_PLACES: true;

  -- Every tracker entry compares the registered line in every cycle. Set
  -- false to register each entry's line compare at the load instead.
  MATCH_LIVE: true;

type
  line_t: 0..LINES-1;
  pointer_t: 0..LINES;
  value_t: 0..HOST_OPS;
  ops_t: 0..HOST_OPS;
  format_t: enum {STRONG, REDUCED};
  entry_t: 0..TRACKER_DEPTH-1;
  slot_t: 0..SLOTS-1;
  wb_t: 0..WB_ENTRIES-1;
  stage_t: 1..4;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  egress_index_t: 0..EGRESS_DEPTH-1;
  egress_count_t: 0..EGRESS_DEPTH;
  hold_t: 0..HOLD_CYCLES;
  place_index_t: 0..PLACES-2;
  place_count_t: 0..PLACES-1;

  stage_kind_t: enum {EMPTY, HOST_READ, HOST_WRITE, MOVE, TABLE_WRITE};
  kind_t: enum {READ, WRITE};
  owner_t: enum {HOST, ENGINE};
  entry_state_t: enum {FREE, WAIT_DATA, LANDED, MOVING, MOVED};
  slot_state_t: enum {SLOT_FREE, ISSUED, RETURNED, HELD};

  -- use of the host write port: 0 idle, 1 + l host read of line l,
  -- 1 + LINES + l host write of line l, then the engine's move and table write
  port_t: 0..2*LINES+2;
  pick_t: enum {PICK_NONE, PICK_HOST, PICK_ENGINE_READ, PICK_WRITE_BACK};
  return_choice_t: 0..SLOTS;

  host_stage_t: record
    kind: stage_kind_t;
    acted: boolean;
    line: line_t;
    value: value_t;
    wb: wb_t;
    mode: format_t;
    held_format: format_t;
    entry: entry_t;
  end;

  issue_t: record
    kind: kind_t;
    line: line_t;
    format: format_t;
    value: value_t;
    wb: wb_t;
    owner: owner_t;
    slot: slot_t;
  end;

  tracker_entry_t: record
    state: entry_state_t;
    line: line_t;
    superseded: boolean;
    value: value_t;
    slot: slot_t;
    wb: wb_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    owner: owner_t;
    entry: entry_t;
    format: format_t;
    expected: value_t;
    stored_format: format_t;
    stored_value: value_t;
  end;

  wb_entry_t: record
    used: boolean;
    written: boolean;
    value: value_t;
  end;

  cell_t: record
    format: format_t;
    value: value_t;
  end;

  pending_move_t: record
    valid: boolean;
    wb: wb_t;
    value: value_t;
  end;

var
  stage: array [stage_t] of host_stage_t;
  waiting: array [place_index_t] of host_stage_t;
  waiting_count: place_count_t;
  match_line: line_t;
  match_held: array [entry_t] of boolean;
  queue: array [queue_index_t] of issue_t;
  queue_count: queue_count_t;
  issue_valid: boolean;
  issue_read: boolean;
  issue: issue_t;
  egress: array [egress_index_t] of issue_t;
  egress_count: egress_count_t;
  slots: array [slot_t] of slot_record_t;
  write_buffer: array [wb_t] of wb_entry_t;
  memory: array [line_t] of cell_t;
  tracker: array [entry_t] of tracker_entry_t;
  pending_move: pending_move_t;
  table_mode: format_t;
  started: boolean;
  converting: boolean;
  table_write_sent: boolean;
  hold: hold_t;
  source: format_t;
  target: format_t;
  pointer: pointer_t;
  host_ops_left: ops_t;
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

function tracker_empty(): boolean;
begin
  return forall e: entry_t do tracker[e].state = FREE end;
end;

-- format rule with the engine override; mode is the table lookup from H1
function line_format(l: line_t; mode: format_t): format_t;
begin
  if !converting then
    return mode;
  endif;
  if (l < pointer & !tracked(l)) | tracked_superseded(l) then
    return target;
  endif;
  return source;
end;

-- the tracker's compare with the registered match line, as the RTL makes it
function match_vector(e: entry_t): boolean;
begin
  if MATCH_LIVE then
    return tracker[e].state != FREE & tracker[e].line = match_line;
  endif;
  return tracker[e].state != FREE & match_held[e];
end;

function match_hit(): boolean;
begin
  return exists e: entry_t do match_vector(e) end;
end;

function match_superseded(): boolean;
begin
  return exists e: entry_t do match_vector(e) & tracker[e].superseded end;
end;

-- format of the head's request at the order point, from the match register
function head_format(): format_t;
begin
  if !converting then
    return stage[4].mode;
  endif;
  if match_hit() then
    if stage[4].kind = HOST_WRITE | match_superseded() then
      return target;
    endif;
    return source;
  endif;
  if stage[4].line < pointer then
    return target;
  endif;
  return source;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do slots[s].state = SLOT_FREE end;
end;

function first_free_slot(): slot_t;
begin
  for s: slot_t do
    if slots[s].state = SLOT_FREE then return s; endif;
  endfor;
  error "no free slot";
end;

function free_wb_exists(): boolean;
begin
  return exists w: wb_t do !write_buffer[w].used end;
end;

function free_wb_count(): 0..WB_ENTRIES;
var n: 0..WB_ENTRIES;
begin
  n := 0;
  for w: wb_t do
    if !write_buffer[w].used then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free_wb(): wb_t;
begin
  for w: wb_t do
    if !write_buffer[w].used then return w; endif;
  endfor;
  error "no free write-buffer entry";
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if tracker[e].state = FREE then return e; endif;
  endfor;
  error "no free tracker entry";
end;

function host_stage_busy(k: stage_t): boolean;
begin
  return stage[k].kind = HOST_READ | stage[k].kind = HOST_WRITE;
end;

procedure clear_stage(k: stage_t);
begin
  stage[k].kind := EMPTY;
  undefine stage[k].acted;
  undefine stage[k].line;
  undefine stage[k].value;
  undefine stage[k].wb;
  undefine stage[k].mode;
  undefine stage[k].held_format;
  undefine stage[k].entry;
end;

procedure clear_entry(e: entry_t);
begin
  tracker[e].state := FREE;
  undefine tracker[e].line;
  undefine tracker[e].superseded;
  undefine tracker[e].value;
  undefine tracker[e].slot;
  undefine tracker[e].wb;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := SLOT_FREE;
  undefine slots[s].owner;
  undefine slots[s].entry;
  undefine slots[s].format;
  undefine slots[s].expected;
  undefine slots[s].stored_format;
  undefine slots[s].stored_value;
end;

procedure free_wb(w: wb_t);
begin
  write_buffer[w].used := false;
  write_buffer[w].written := false;
  undefine write_buffer[w].value;
end;

procedure queue_push(r: issue_t);
begin
  assert queue_count < QUEUE_DEPTH "control queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

-- whether the order point can take each kind of request this cycle
function pick_ready(p: pick_t): boolean;
var ok: boolean;
begin
  ok := queue_count < QUEUE_DEPTH;
  switch p
  case PICK_NONE:
    return true;
  case PICK_HOST:
    return ok & host_stage_busy(4) & (stage[4].kind = HOST_WRITE | free_slot_exists());
  case PICK_ENGINE_READ:
    return ok & converting & pointer < LINES & free_slot_exists()
      & exists e: entry_t do tracker[e].state = FREE end;
  case PICK_WRITE_BACK:
    if MOVE_FIRST then
      return ok & exists e: entry_t do tracker[e].state = MOVED end;
    else
      return ok & !pending_move.valid & free_wb_exists()
        & exists e: entry_t do tracker[e].state = LANDED end;
    endif;
  endswitch;
end;

-- start

startstate "reset"
  for k: stage_t do clear_stage(k); endfor;
  for i: place_index_t do undefine waiting[i]; endfor;
  waiting_count := 0;
  undefine match_line;
  for e: entry_t do undefine match_held[e]; endfor;
  for i: queue_index_t do undefine queue[i]; endfor;
  queue_count := 0;
  issue_valid := false;
  undefine issue_read;
  undefine issue;
  for i: egress_index_t do undefine egress[i]; endfor;
  egress_count := 0;
  for s: slot_t do clear_slot(s); endfor;
  for w: wb_t do free_wb(w); endfor;
  for l: line_t do
    memory[l].format := STRONG;
    memory[l].value := 0;
    last_written[l] := 0;
  endfor;
  for e: entry_t do clear_entry(e); endfor;
  pending_move.valid := false;
  undefine pending_move.wb;
  undefine pending_move.value;
  table_mode := STRONG;
  started := false;
  converting := false;
  table_write_sent := false;
  hold := 0;
  undefine source;
  undefine target;
  pointer := 0;
  host_ops_left := HOST_OPS;
endstartstate;

-- one clock cycle

function head_free(p: pick_t): boolean;
begin
  return !host_stage_busy(4) | p = PICK_HOST;
end;

-- H1 to H3 hold only while H3 has work that no place can take
function pipeline_moves(p: pick_t): boolean;
begin
  return stage[3].kind = EMPTY | head_free(p) | waiting_count < PLACES - 1;
end;

function drained(): boolean;
begin
  return (forall k: stage_t do stage[k].kind = EMPTY end)
    & waiting_count = 0 & queue_count = 0 & !issue_valid & egress_count = 0
    & (forall s: slot_t do slots[s].state = SLOT_FREE end)
    & tracker_empty() & !pending_move.valid;
end;

rule "firmware starts the conversion"
  !started & !converting
==>
  started := true;
  converting := true;
  source := table_mode;
  target := other(table_mode);
  pointer := 0;
endrule;

ruleset port: port_t; p: pick_t; ready: boolean; r: return_choice_t do
rule "cycle"
  pick_ready(p)
  & (p != PICK_NONE | !pick_ready(PICK_HOST))
  & (port = PORT_IDLE | pipeline_moves(p))
  & (port = PORT_IDLE | port >= PORT_MOVE | host_ops_left > 0)
  & (port <= LINES | port >= PORT_MOVE | free_wb_exists())
  & (port <= LINES | port >= PORT_MOVE | MOVE_FIRST | p != PICK_WRITE_BACK
     | free_wb_count() >= 2)
  & (port != PORT_MOVE
     | (MOVE_FIRST & free_wb_exists() & exists e: entry_t do tracker[e].state = LANDED end)
     | (!MOVE_FIRST & pending_move.valid))
  & (port != PORT_TABLE
     | (converting & pointer = LINES & tracker_empty() & !table_write_sent
        & !pending_move.valid))
  & (r = SLOTS | slots[r].state = RETURNED)
==>
var
  picked: issue_t;
  head: issue_t;
  free_head: boolean;
  moves: boolean;
  arriving: boolean;
  took_host: boolean;
  load: boolean;
  new_stage: host_stage_t;
  e: entry_t;
  s: slot_t;
  w: wb_t;
  l: line_t;
  f: format_t;
begin
  -- I1 reads the write buffer at the same edge as any H1 write below, so it
  -- sees the contents from before that write
  if issue_valid & !issue_read & issue.kind = WRITE then
    if !write_buffer[issue.wb].written | write_buffer[issue.wb].value != issue.value then
      error "issue read a write-buffer entry before its data landed";
    endif;
    free_wb(issue.wb);
  endif;
  if issue_valid then
    issue_read := true;
  endif;

  -- adapter
  if ready & egress_count > 0 then
    head := egress[0];
    for i: egress_index_t do
      if i + 1 < egress_count then egress[i] := egress[i + 1]; endif;
    endfor;
    egress_count := egress_count - 1;
    undefine egress[egress_count];
    if head.kind = WRITE then
      memory[head.line].format := head.format;
      memory[head.line].value := head.value;
    else
      if slots[head.slot].state != ISSUED then
        error "read data for a slot that is not waiting";
      endif;
      slots[head.slot].state := RETURNED;
      slots[head.slot].stored_format := memory[head.line].format;
      slots[head.slot].stored_value := memory[head.line].value;
    endif;
  endif;

  -- I1 to the egress queue, control-queue head to I1
  if issue_valid & egress_count < EGRESS_DEPTH then
    egress[egress_count] := issue;
    egress_count := egress_count + 1;
    issue_valid := false;
    undefine issue_read;
    undefine issue;
  endif;
  if !issue_valid & queue_count > 0 then
    issue := queue[0];
    issue_valid := true;
    issue_read := false;
    for i: queue_index_t do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  endif;

  -- order point at H4
  switch p
  case PICK_HOST:
    l := stage[4].line;
    if FORMAT_AT_PICK then
      f := head_format();
    else
      f := stage[4].held_format;
    endif;
    if stage[4].kind = HOST_WRITE then
      if converting then
        for x: entry_t do
          if match_vector(x) then
            tracker[x].superseded := true;
          endif;
        endfor;
      endif;
      picked.kind := WRITE;
      picked.line := l;
      picked.format := f;
      picked.value := stage[4].value;
      picked.wb := stage[4].wb;
      picked.owner := HOST;
      undefine picked.slot;
      last_written[l] := stage[4].value;
    else
      s := first_free_slot();
      picked.kind := READ;
      picked.line := l;
      picked.format := f;
      picked.value := last_written[l];
      undefine picked.wb;
      picked.owner := HOST;
      picked.slot := s;
      slots[s].state := ISSUED;
      slots[s].owner := HOST;
      undefine slots[s].entry;
      slots[s].format := f;
      slots[s].expected := last_written[l];
    endif;
    queue_push(picked);

  case PICK_ENGINE_READ:
    e := first_free_entry();
    s := first_free_slot();
    tracker[e].state := WAIT_DATA;
    tracker[e].line := pointer;
    tracker[e].superseded := false;
    undefine tracker[e].value;
    tracker[e].slot := s;
    undefine tracker[e].wb;
    slots[s].state := ISSUED;
    slots[s].owner := ENGINE;
    slots[s].entry := e;
    slots[s].format := source;
    undefine slots[s].expected;
    picked.kind := READ;
    picked.line := pointer;
    picked.format := source;
    undefine picked.value;
    undefine picked.wb;
    picked.owner := ENGINE;
    picked.slot := s;
    queue_push(picked);
    pointer := pointer + 1;

  case PICK_WRITE_BACK:
    for x: entry_t do
      if (MOVE_FIRST & tracker[x].state = MOVED) | (!MOVE_FIRST & tracker[x].state = LANDED) then
        e := x;
      endif;
    endfor;
    if MOVE_FIRST then
      w := tracker[e].wb;
    else
      w := first_free_wb();
      write_buffer[w].used := true;
      write_buffer[w].written := false;
      pending_move.valid := true;
      pending_move.wb := w;
      pending_move.value := tracker[e].value;
    endif;
    if tracker[e].superseded then
      free_wb(w);
      if !MOVE_FIRST then
        pending_move.valid := false;
        undefine pending_move.wb;
        undefine pending_move.value;
      endif;
    else
      if tracker[e].value != last_written[tracker[e].line] then
        error "write-back carries a stale value";
      endif;
      picked.kind := WRITE;
      picked.line := tracker[e].line;
      picked.format := target;
      picked.value := tracker[e].value;
      picked.wb := w;
      picked.owner := ENGINE;
      undefine picked.slot;
      queue_push(picked);
    endif;
    clear_slot(tracker[e].slot);
    clear_entry(e);

  case PICK_NONE:
  endswitch;

  -- H1 macro actions, once, at the end of the first cycle in H1
  if stage[1].kind != EMPTY & !stage[1].acted then
    switch stage[1].kind
    case HOST_READ:
      stage[1].mode := table_mode;
    case HOST_WRITE:
      stage[1].mode := table_mode;
      write_buffer[stage[1].wb].written := true;
      write_buffer[stage[1].wb].value := stage[1].value;
    case MOVE:
      write_buffer[stage[1].wb].written := true;
      write_buffer[stage[1].wb].value := stage[1].value;
      if MOVE_FIRST then
        tracker[stage[1].entry].state := MOVED;
      endif;
    case TABLE_WRITE:
      table_mode := target;
      if !OVERRIDE_BY_TOKEN then
        hold := HOLD_CYCLES;
      endif;
    endswitch;
    stage[1].acted := true;
  endif;

  -- read data returns
  if r != SLOTS then
    s := r;
    if slots[s].stored_format != slots[s].format then
      error "read decoded in the wrong format";
    endif;
    if slots[s].owner = HOST then
      if slots[s].stored_value != slots[s].expected then
        error "host read returned a stale value";
      endif;
      clear_slot(s);
    else
      e := slots[s].entry;
      if tracker[e].state != WAIT_DATA then
        error "engine read data for an entry that is not waiting";
      endif;
      tracker[e].state := LANDED;
      tracker[e].value := slots[s].stored_value;
      slots[s].state := HELD;
      undefine slots[s].stored_format;
      undefine slots[s].stored_value;
    endif;
  endif;

  -- fixed override hold
  if !OVERRIDE_BY_TOKEN & hold > 0 then
    hold := hold - 1;
    if hold = 0 then
      converting := false;
      undefine source;
      undefine target;
    endif;
  endif;

  -- H4 places
  -- The head takes the oldest waiting request first, then the one arriving
  -- from H3. The pick above has already read the head's request.
  free_head := head_free(p);
  moves := pipeline_moves(p);
  arriving := moves & host_stage_busy(3);
  if free_head then
    if stage[4].kind = TABLE_WRITE & OVERRIDE_BY_TOKEN then
      converting := false;
      undefine source;
      undefine target;
    endif;
    if waiting_count > 0 then
      stage[4] := waiting[0];
      for i: place_index_t do
        if i + 1 < waiting_count then waiting[i] := waiting[i + 1]; endif;
      endfor;
      waiting_count := waiting_count - 1;
      undefine waiting[waiting_count];
      if moves & stage[3].kind != EMPTY then
        waiting[waiting_count] := stage[3];
        waiting_count := waiting_count + 1;
      endif;
    elsif moves & stage[3].kind != EMPTY then
      stage[4] := stage[3];
    else
      clear_stage(4);
    endif;
  elsif moves & stage[3].kind != EMPTY then
    waiting[waiting_count] := stage[3];
    waiting_count := waiting_count + 1;
  endif;
  took_host := free_head & host_stage_busy(4);

  -- match register
  if !MATCH_ON_REQUEST then
    load := free_head;
  elsif MATCH_FROM_PLACES then
    load := took_host;
  else
    load := free_head & arriving;
  endif;
  if load then
    if took_host then
      match_line := stage[4].line;
    elsif arriving then
      match_line := stage[3].line;
    else
      undefine match_line;
    endif;
    for x: entry_t do
      if MATCH_LIVE | isundefined(match_line) then
        undefine match_held[x];
      else
        match_held[x] := tracker[x].state != FREE & tracker[x].line = match_line;
      endif;
    endfor;
  endif;

  if !FORMAT_AT_PICK & took_host then
    if stage[4].kind = HOST_WRITE & converting & tracked(stage[4].line) then
      stage[4].held_format := target;
    else
      stage[4].held_format := line_format(stage[4].line, stage[4].mode);
    endif;
  endif;

  -- H1 to H3
  if moves then
    stage[3] := stage[2];
    stage[2] := stage[1];
    clear_stage(1);
    if stage[2].kind = MOVE | (stage[2].kind = TABLE_WRITE & !OVERRIDE_BY_TOKEN) then
      clear_stage(2);
    endif;

    if port != PORT_IDLE & port < PORT_MOVE then
        new_stage.acted := false;
        undefine new_stage.entry;
        undefine new_stage.mode;
        if port <= LINES then
          new_stage.kind := HOST_READ;
          new_stage.line := port - 1;
          undefine new_stage.value;
          undefine new_stage.wb;
        else
          new_stage.kind := HOST_WRITE;
          new_stage.line := port - 1 - LINES;
          new_stage.value := HOST_OPS - host_ops_left + 1;
          w := first_free_wb();
          write_buffer[w].used := true;
          write_buffer[w].written := false;
          undefine write_buffer[w].value;
          new_stage.wb := w;
        endif;
        stage[1] := new_stage;
        host_ops_left := host_ops_left - 1;
    elsif port = PORT_MOVE then
      new_stage.kind := MOVE;
      new_stage.acted := false;
      undefine new_stage.line;
      undefine new_stage.mode;
      if MOVE_FIRST then
        for x: entry_t do
          if tracker[x].state = LANDED then e := x; endif;
        endfor;
        w := first_free_wb();
        write_buffer[w].used := true;
        write_buffer[w].written := false;
        undefine write_buffer[w].value;
        tracker[e].wb := w;
        tracker[e].state := MOVING;
        new_stage.wb := w;
        new_stage.value := tracker[e].value;
        new_stage.entry := e;
      else
        new_stage.wb := pending_move.wb;
        new_stage.value := pending_move.value;
        undefine new_stage.entry;
        pending_move.valid := false;
        undefine pending_move.wb;
        undefine pending_move.value;
      endif;
      stage[1] := new_stage;
    elsif port = PORT_TABLE then
      new_stage.kind := TABLE_WRITE;
      new_stage.acted := false;
      undefine new_stage.line;
      undefine new_stage.value;
      undefine new_stage.wb;
      undefine new_stage.mode;
      undefine new_stage.entry;
      stage[1] := new_stage;
      table_write_sent := true;
    endif;
  endif;
endrule;
endruleset;

-- properties

invariant "one tracker entry a line"
  forall e: entry_t do forall x: entry_t do
    (e != x & tracker[e].state != FREE & tracker[x].state != FREE)
      -> tracker[e].line != tracker[x].line
  end end;

invariant "tracked lines are below the pointer"
  forall e: entry_t do
    tracker[e].state != FREE -> (converting & tracker[e].line < pointer)
  end;

invariant "engine slots stay within the tracker"
  (forall s: slot_t do
     (slots[s].state != SLOT_FREE & slots[s].owner = ENGINE)
       -> tracker[slots[s].entry].state != FREE & tracker[slots[s].entry].slot = s
   end);

invariant "drained memory holds the table's format and the last written values"
  (drained() & !converting)
    -> forall l: line_t do
         memory[l].format = table_mode & memory[l].value = last_written[l]
       end;

liveness "the conversion finishes and everything drains"
  started & !converting & drained();
