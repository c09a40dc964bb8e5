-- Commit protocol of one channel

const
  DEPTH: 2;
  NSLOT: 2;
  NUNIT: 6;
  GROUP: 3;
  MAXLEN: 2;
  SEQN: 2;
  BC_LEN: 2;
  EV_LEN: 1;
  CPL_LEN: 1;

type
  slot_t: scalarset(NSLOT);
  unit_t: 0..GROUP * ((NUNIT + GROUP - 1) / GROUP) - 1;
  pos_t: 0..GROUP * ((NUNIT + GROUP - 1) / GROUP);
  len_t: 1..MAXLEN;
  seq_t: 0..SEQN-1;
  credit_t: 0..DEPTH;
  entry_index_t: 0..DEPTH-1;
  entry_count_t: 0..DEPTH;
  bc_count_t: 0..BC_LEN;
  bc_index_t: 0..BC_LEN-1;
  ev_count_t: 0..EV_LEN;
  ev_index_t: 0..EV_LEN-1;
  cpl_count_t: 0..CPL_LEN;
  cpl_index_t: 0..CPL_LEN-1;

  map_state_t: enum {MAP_IDLE, MAP_OPEN, MAP_FINISHING};
  zone_state_t: enum {ZONE_CLOSED, ZONE_OPEN, ZONE_FINISHED};
  sequencer_mode_t: enum {SEQUENCER_IDLE, SEQUENCER_ATTACHED, SEQUENCER_DETACHED};
  status_t: enum {STATUS_OK, STATUS_WRITE_ERROR};
  bc_kind_t: enum {BC_APPEND, BC_FINISH};
  fault_t: enum {FAULT_NONE, FAULT_RESET, FAULT_WRITE_ERROR};

  map_entry_t: record
    state: map_state_t;
    capacity: pos_t;
  end;

  bc_msg_t: record
    kind: bc_kind_t;
    slot: slot_t;
    seq: seq_t;
    len: len_t;
  end;

  -- current is false for an event of a zone that the slot no longer holds
  ev_msg_t: record
    slot: slot_t;
    unit: unit_t;
    current: boolean;
  end;

  cpl_msg_t: record
    slot: slot_t;
    seq: seq_t;
    status: status_t;
  end;

  entry_t: record
    slot: slot_t;
    seq: seq_t;
    need: unit_t;
    done: boolean;
    status: status_t;
    error_due: boolean;
  end;

  zone_t: record
    state: zone_state_t;
    written: pos_t;
    write_error: boolean;
  end;

  -- limit is the last unit a detached sequencer can still report, plus one
  sequencer_t: record
    mode: sequencer_mode_t;
    programmed: pos_t;
    limit: pos_t;
  end;

var
  -- top: waiting descriptor, zone map, credits
  host_valid: boolean;
  host_slot: slot_t;
  host_len: len_t;
  map: array [slot_t] of map_entry_t;
  credits: credit_t;
  admit_seq: array [slot_t] of seq_t;
  expect_seq: array [slot_t] of seq_t;

  -- links: broadcast, program-complete events, completions
  bc_count: bc_count_t;
  bc_queue: array [bc_index_t] of bc_msg_t;
  ev_count: ev_count_t;
  ev_queue: array [ev_index_t] of ev_msg_t;
  cpl_count: cpl_count_t;
  cpl_queue: array [cpl_index_t] of cpl_msg_t;

  -- partition: zone state and the tracker in age order
  zone: array [slot_t] of zone_t;
  entry_count: entry_count_t;
  entry: array [entry_index_t] of entry_t;

  -- flash sequencer, outside the chip
  sequencer: array [slot_t] of sequencer_t;

  -- at most one fault, chosen at the start
  fault: fault_t;

-- needed unit of an append whose last byte is in unit v
function needed_unit(v: unit_t): unit_t;
begin
  return GROUP * (v / GROUP) + GROUP - 1;
end;

function group_floor(p: pos_t): pos_t;
begin
  return GROUP * (p / GROUP);
end;

function group_ceiling(p: pos_t): pos_t;
begin
  return GROUP * ((p + GROUP - 1) / GROUP);
end;

procedure push_bc(kind: bc_kind_t; s: slot_t; seq: seq_t; len: len_t);
begin
  assert bc_count < BC_LEN "broadcast queue overflow";
  bc_queue[bc_count].kind := kind;
  bc_queue[bc_count].slot := s;
  if kind = BC_APPEND then
    bc_queue[bc_count].seq := seq;
    bc_queue[bc_count].len := len;
  endif;
  bc_count := bc_count + 1;
end;

procedure pop_bc();
begin
  for i: bc_index_t do
    if i + 1 < bc_count then
      bc_queue[i] := bc_queue[i + 1];
    endif;
  endfor;
  bc_count := bc_count - 1;
  undefine bc_queue[bc_count];
end;

procedure push_ev(s: slot_t; u: unit_t);
begin
  assert ev_count < EV_LEN "event queue overflow";
  ev_queue[ev_count].slot := s;
  ev_queue[ev_count].unit := u;
  ev_queue[ev_count].current := sequencer[s].mode = SEQUENCER_ATTACHED;
  ev_count := ev_count + 1;
end;

procedure pop_ev();
begin
  for i: ev_index_t do
    if i + 1 < ev_count then
      ev_queue[i] := ev_queue[i + 1];
    endif;
  endfor;
  ev_count := ev_count - 1;
  undefine ev_queue[ev_count];
end;

procedure pop_cpl();
begin
  for i: cpl_index_t do
    if i + 1 < cpl_count then
      cpl_queue[i] := cpl_queue[i + 1];
    endif;
  endfor;
  cpl_count := cpl_count - 1;
  undefine cpl_queue[cpl_count];
end;

procedure remove_entry(k: entry_index_t);
begin
  for i: entry_index_t do
    if i >= k & i + 1 < entry_count then
      entry[i] := entry[i + 1];
    endif;
  endfor;
  entry_count := entry_count - 1;
  undefine entry[entry_count];
end;

function slot_has_entry(s: slot_t): boolean;
begin
  return exists i: entry_index_t do i < entry_count & entry[i].slot = s endexists;
end;

function slot_in_events(s: slot_t): boolean;
begin
  return exists i: ev_index_t do i < ev_count & ev_queue[i].slot = s endexists;
end;

function outstanding(): 0..DEPTH * 3;
var
  n: 0..DEPTH * 3;
begin
  n := entry_count + cpl_count;
  for i: bc_index_t do
    if i < bc_count then
      if bc_queue[i].kind = BC_APPEND then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure detach_sequencer(s: slot_t);
begin
  if sequencer[s].mode = SEQUENCER_ATTACHED then
    sequencer[s].mode := SEQUENCER_DETACHED;
    if zone[s].state = ZONE_FINISHED then
      sequencer[s].limit := group_ceiling(zone[s].written);
    else
      sequencer[s].limit := group_floor(zone[s].written);
    endif;
    if sequencer[s].limit < sequencer[s].programmed then
      sequencer[s].limit := sequencer[s].programmed;
    endif;
  endif;
end;

procedure core_reset();
begin
  host_valid := false;
  undefine host_slot;
  undefine host_len;
  for s: slot_t do
    detach_sequencer(s);
    map[s].state := MAP_IDLE;
    undefine map[s].capacity;
    admit_seq[s] := 0;
    expect_seq[s] := 0;
    zone[s].state := ZONE_CLOSED;
    zone[s].written := 0;
    zone[s].write_error := false;
  endfor;
  for i: ev_index_t do
    if i < ev_count then
      ev_queue[i].current := false;
    endif;
  endfor;
  credits := DEPTH;
  bc_count := 0;
  undefine bc_queue;
  cpl_count := 0;
  undefine cpl_queue;
  entry_count := 0;
  undefine entry;
end;

-- Start states, each with the one fault it may still see

ruleset f: fault_t do
  startstate "start"
    ev_count := 0;
    undefine ev_queue;
    for s: slot_t do
      sequencer[s].mode := SEQUENCER_IDLE;
      undefine sequencer[s].programmed;
      undefine sequencer[s].limit;
    endfor;
    core_reset();
    fault := f;
  endstartstate;
endruleset;

-- Top: look a descriptor up, admit, reject or let it wait for a credit

function host_rejected(): boolean;
begin
  return map[host_slot].state != MAP_OPEN | host_len > map[host_slot].capacity;
end;

function host_admissible(): boolean;
begin
  return !host_rejected() & credits > 0 & bc_count < BC_LEN;
end;

procedure clear_host();
begin
  host_valid := false;
  undefine host_slot;
  undefine host_len;
end;

procedure admit_host();
var
  s: slot_t;
begin
  s := host_slot;
  credits := credits - 1;
  map[s].capacity := map[s].capacity - host_len;
  push_bc(BC_APPEND, s, admit_seq[s], host_len);
  admit_seq[s] := (admit_seq[s] + 1) % SEQN;
  if map[s].capacity = 0 then
    map[s].state := MAP_FINISHING;
    undefine map[s].capacity;
  endif;
  clear_host();
end;

procedure look_up();
begin
  if host_rejected() then
    clear_host();
  elsif host_admissible() then
    admit_host();
  endif;
end;

ruleset s: slot_t; n: len_t do
  rule "host offers an append"
    !host_valid
  ==>
  begin
    host_valid := true;
    host_slot := s;
    host_len := n;
    look_up();
  endrule;
endruleset;

rule "top looks the waiting append up again"
  host_valid & (host_rejected() | host_admissible())
==>
begin
  look_up();
endrule;

-- Top: send the Zone Finish behind the zone's last append

ruleset s: slot_t do
  rule "top sends a zone finish"
    map[s].state = MAP_FINISHING & bc_count < BC_LEN
  ==>
  begin
    push_bc(BC_FINISH, s, 0, 1);
    map[s].state := MAP_IDLE;
  endrule;
endruleset;

-- Firmware: finish, reopen, abandon a zone lost to a reset

ruleset s: slot_t do
  rule "firmware finishes a zone"
    map[s].state = MAP_OPEN
  ==>
  begin
    map[s].state := MAP_FINISHING;
    undefine map[s].capacity;
  endrule;

  rule "firmware reopens the slot"
    map[s].state = MAP_IDLE &
    zone[s].state != ZONE_OPEN &
    !slot_has_entry(s) &
    sequencer[s].mode = SEQUENCER_IDLE &
    !slot_in_events(s)
  ==>
  begin
    zone[s].state := ZONE_OPEN;
    zone[s].written := 0;
    zone[s].write_error := false;
    sequencer[s].mode := SEQUENCER_ATTACHED;
    sequencer[s].programmed := 0;
    undefine sequencer[s].limit;
    map[s].state := MAP_OPEN;
    map[s].capacity := NUNIT;
  endrule;

  rule "firmware abandons a zone lost to a reset"
    sequencer[s].mode = SEQUENCER_DETACHED
  ==>
  begin
    sequencer[s].mode := SEQUENCER_IDLE;
    undefine sequencer[s].programmed;
    undefine sequencer[s].limit;
  endrule;
endruleset;

-- Partition: take the next broadcast operation

rule "partition takes an append"
  bc_count > 0 & bc_queue[0].kind = BC_APPEND
==>
var
  s: slot_t;
  last: unit_t;
begin
  s := bc_queue[0].slot;
  assert zone[s].state = ZONE_OPEN "append to a slot that is not open";
  assert entry_count < DEPTH "tracker overflow";
  assert zone[s].written + bc_queue[0].len <= NUNIT "append past the zone end";
  last := zone[s].written + bc_queue[0].len - 1;
  entry[entry_count].slot := s;
  entry[entry_count].seq := bc_queue[0].seq;
  entry[entry_count].need := needed_unit(last);
  entry[entry_count].done := false;
  undefine entry[entry_count].status;
  entry[entry_count].error_due := zone[s].write_error;
  entry_count := entry_count + 1;
  zone[s].written := zone[s].written + bc_queue[0].len;
  pop_bc();
endrule;

rule "partition takes a zone finish"
  bc_count > 0 & bc_queue[0].kind = BC_FINISH
==>
var
  s: slot_t;
begin
  s := bc_queue[0].slot;
  assert zone[s].state = ZONE_OPEN "zone finish to a slot that is not open";
  zone[s].state := ZONE_FINISHED;
  pop_bc();
endrule;

-- DRAM: a write of data not yet programmed fails

ruleset s: slot_t do
  rule "DRAM write error"
    fault = FAULT_WRITE_ERROR &
    zone[s].state != ZONE_CLOSED &
    !zone[s].write_error &
    sequencer[s].mode = SEQUENCER_ATTACHED &
    sequencer[s].programmed < zone[s].written
  ==>
  begin
    fault := FAULT_NONE;
    zone[s].write_error := true;
    for i: entry_index_t do
      if i < entry_count then
        if entry[i].slot = s & !entry[i].done then
          entry[i].error_due := true;
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- Sequencer: program a full group, or the padded last group of a finished zone

ruleset s: slot_t do
  rule "sequencer programs a group"
    sequencer[s].mode = SEQUENCER_ATTACHED &
    ev_count < EV_LEN &
    (zone[s].written >= sequencer[s].programmed + GROUP |
     (zone[s].state = ZONE_FINISHED & sequencer[s].programmed < zone[s].written))
  ==>
  begin
    sequencer[s].programmed := sequencer[s].programmed + GROUP;
    push_ev(s, sequencer[s].programmed - 1);
  endrule;

  rule "sequencer retires a finished zone"
    sequencer[s].mode = SEQUENCER_ATTACHED &
    zone[s].state = ZONE_FINISHED &
    sequencer[s].programmed >= zone[s].written
  ==>
  begin
    sequencer[s].mode := SEQUENCER_IDLE;
    undefine sequencer[s].programmed;
  endrule;

  rule "detached sequencer reports a group"
    sequencer[s].mode = SEQUENCER_DETACHED &
    ev_count < EV_LEN &
    sequencer[s].programmed < sequencer[s].limit
  ==>
  begin
    sequencer[s].programmed := sequencer[s].programmed + GROUP;
    push_ev(s, sequencer[s].programmed - 1);
  endrule;
endruleset;

-- Tracker: apply the next event

rule "tracker applies an event"
  ev_count > 0
==>
var
  s: slot_t;
  u: unit_t;
begin
  s := ev_queue[0].slot;
  u := ev_queue[0].unit;
  for i: entry_index_t do
    if i < entry_count then
      if entry[i].slot = s & !entry[i].done & entry[i].need <= u then
        entry[i].done := true;
        if zone[s].write_error then
          entry[i].status := STATUS_WRITE_ERROR;
        else
          entry[i].status := STATUS_OK;
          assert ev_queue[0].current "completion from an event of an older zone";
        endif;
      endif;
    endif;
  endfor;
  pop_ev();
endrule;

-- Tracker: mark the waiting entries of a slot with a write error

ruleset s: slot_t do
  rule "tracker applies a write error"
    zone[s].write_error &
    exists i: entry_index_t do
      i < entry_count & entry[i].slot = s & !entry[i].done
    endexists
  ==>
  begin
    for i: entry_index_t do
      if i < entry_count then
        if entry[i].slot = s & !entry[i].done then
          entry[i].done := true;
          entry[i].status := STATUS_WRITE_ERROR;
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- Tracker: send the oldest entry of a slot once it is done

ruleset k: entry_index_t do
  rule "tracker sends a completion"
    k < entry_count &
    entry[k].done &
    cpl_count < CPL_LEN &
    !exists i: entry_index_t do i < k & entry[i].slot = entry[k].slot endexists
  ==>
  begin
    assert !entry[k].error_due | entry[k].status = STATUS_WRITE_ERROR
      "append completes OK after a write error of its zone";
    cpl_queue[cpl_count].slot := entry[k].slot;
    cpl_queue[cpl_count].seq := entry[k].seq;
    cpl_queue[cpl_count].status := entry[k].status;
    cpl_count := cpl_count + 1;
    remove_entry(k);
  endrule;
endruleset;

-- Top: take a completion and return its credit

rule "top takes a completion"
  cpl_count > 0
==>
var
  s: slot_t;
begin
  s := cpl_queue[0].slot;
  assert cpl_queue[0].seq = expect_seq[s] "completion out of order, lost or duplicated";
  expect_seq[s] := (expect_seq[s] + 1) % SEQN;
  assert credits < DEPTH "credit returned twice";
  credits := credits + 1;
  pop_cpl();
endrule;

-- Core reset: every clk register returns to idle, events outside the chip survive

rule "core reset"
  fault = FAULT_RESET
==>
begin
  core_reset();
  fault := FAULT_NONE;
endrule;

-- Properties

invariant "credits conserved"
  credits + outstanding() = DEPTH;

invariant "one entry per append"
  forall i: entry_index_t do forall j: entry_index_t do
    (i < j & j < entry_count) ->
      !(entry[i].slot = entry[j].slot & entry[i].seq = entry[j].seq)
  endforall endforall;

invariant "done entries are a prefix of each slot"
  forall i: entry_index_t do forall j: entry_index_t do
    (i < j & j < entry_count & entry[i].slot = entry[j].slot & entry[j].done) ->
      entry[i].done
  endforall endforall;

invariant "needed units grow within a slot"
  forall i: entry_index_t do forall j: entry_index_t do
    (i < j & j < entry_count & entry[i].slot = entry[j].slot) ->
      entry[i].need <= entry[j].need
  endforall endforall;

-- A fault still to come would give every state an easy way out, so a state
-- counts as drained only once its fault has happened.
liveness "every admitted append completes"
  fault = FAULT_NONE & credits = DEPTH;
