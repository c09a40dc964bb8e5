-- Commit tracker pipeline, one rule firing per clk edge

const
  DEPTH: 2;
  NSLOT: 2;
  SEQN: 2;

type
  slot_t: 0..NSLOT-1;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  seq_t: 0..SEQN-1;
  need_t: enum {NEED_2, NEED_5};
  unit_t: enum {UNIT_NONE, UNIT_2, UNIT_5};
  choice_t: 0..NSLOT * 2;

  entry_t: record
    valid: boolean;
    done: boolean;
    write_error: boolean;
    slot: slot_t;
    need: need_t;
    seq: seq_t;
    next: index_t;
  end;

  list_t: record
    nonempty: boolean;
    head: index_t;
    tail: index_t;
  end;

  -- what the testbench expects of one slot's appends, oldest first
  expected_t: record
    need: need_t;
    reported: boolean;
    error_due: boolean;
  end;

  slot_bench_t: record
    count: count_t;
    append: array [index_t] of expected_t;
    first_seq: seq_t;
    next_seq: seq_t;
    last_need: need_t;
    reported: unit_t;
    error_pin: boolean;
  end;

var
  -- port registers
  ev_valid_q: boolean;
  ev_slot_q: slot_t;
  ev_unit_q: unit_t;
  alloc_valid_q: boolean;
  alloc_slot_q: slot_t;
  alloc_need_q: need_t;
  alloc_seq_q: seq_t;
  cpl_ready_q: boolean;
  zone_error_q: array [slot_t] of boolean;

  -- entries and per-slot lists
  entry: array [index_t] of entry_t;
  list: array [slot_t] of list_t;
  entry_count: count_t;
  free_pick: count_t;

  -- select and output stages
  select_valid: boolean;
  select_index: index_t;
  arbiter_last: slot_t;
  cpl_valid: boolean;
  cpl_slot: slot_t;
  cpl_seq: seq_t;
  cpl_write_error: boolean;

  -- testbench
  bench: array [slot_t] of slot_bench_t;
  outstanding: count_t;

function need_met(n: need_t; u: unit_t): boolean;
begin
  return u = UNIT_5 | (u = UNIT_2 & n = NEED_2);
end;

function head_ready(s: slot_t): boolean;
begin
  return list[s].nonempty & entry[list[s].head].done;
end;

function tracker_busy(s: slot_t): boolean;
begin
  return list[s].nonempty |
    (select_valid & entry[select_index].slot = s) |
    (alloc_valid_q & alloc_slot_q = s);
end;

-- lowest entry free after this edge, leaving out the one allocated now and
-- the one sent now, as the registered pick in the RTL does
function next_free_pick(taken: count_t): count_t;
begin
  for i: index_t do
    if !entry[i].valid & i != taken then
      return i;
    endif;
  endfor;
  return DEPTH;
end;

function valid_count(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: index_t do
    if entry[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function slot_in_flight(s: slot_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: index_t do
    if entry[i].valid then
      if entry[i].slot = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  if alloc_valid_q then
    if alloc_slot_q = s then
      n := n + 1;
    endif;
  endif;
  if cpl_valid then
    if cpl_slot = s then
      n := n + 1;
    endif;
  endif;
  return n;
end;

procedure clear_entry(i: index_t);
begin
  entry[i].valid := false;
  undefine entry[i].done;
  undefine entry[i].write_error;
  undefine entry[i].slot;
  undefine entry[i].need;
  undefine entry[i].seq;
  undefine entry[i].next;
end;

-- Testbench: check and retire the completion on the cpl pins
procedure take_completion();
var
  s: slot_t;
begin
  s := cpl_slot;
  assert bench[s].count > 0 "completion with nothing outstanding";
  assert cpl_seq = bench[s].first_seq "completion out of order, lost or duplicated";
  if cpl_write_error then
    assert bench[s].error_pin "write error status without a zone error";
  else
    assert bench[s].append[0].reported "completion before its group is reported";
    assert !bench[s].append[0].error_due "OK status after a zone error reached the tracker";
  endif;
  for i: index_t do
    if i + 1 < bench[s].count then
      bench[s].append[i] := bench[s].append[i + 1];
    endif;
  endfor;
  bench[s].count := bench[s].count - 1;
  undefine bench[s].append[bench[s].count];
  bench[s].first_seq := (bench[s].first_seq + 1) % SEQN;
  outstanding := outstanding - 1;
end;

startstate "reset"
  ev_valid_q := false;
  undefine ev_slot_q;
  undefine ev_unit_q;
  alloc_valid_q := false;
  undefine alloc_slot_q;
  undefine alloc_need_q;
  undefine alloc_seq_q;
  cpl_ready_q := false;
  for s: slot_t do
    zone_error_q[s] := false;
    list[s].nonempty := false;
    undefine list[s].head;
    undefine list[s].tail;
    bench[s].count := 0;
    undefine bench[s].append;
    bench[s].first_seq := 0;
    bench[s].next_seq := 0;
    bench[s].last_need := NEED_2;
    bench[s].reported := UNIT_NONE;
    bench[s].error_pin := false;
  endfor;
  for i: index_t do
    clear_entry(i);
  endfor;
  entry_count := 0;
  free_pick := 0;
  select_valid := false;
  undefine select_index;
  arbiter_last := 0;
  cpl_valid := false;
  undefine cpl_slot;
  undefine cpl_seq;
  undefine cpl_write_error;
  outstanding := 0;
endstartstate;

-- One clk cycle. The ruleset picks the pins of this cycle: an allocation and
-- an event (0 none, else slot and unit), a rising zone error or a slot
-- reopened from the ring (0 none, 1 to NSLOT error, then reopen), and cpl_ready.
ruleset
  alloc_choice: choice_t;
  event_choice: choice_t;
  zone_choice: choice_t;
  ready: boolean
do
  rule "clock"
    -- appends of a slot in order of their data, within the credits
    (alloc_choice = 0 |
      (outstanding < DEPTH &
       ((alloc_choice - 1) % 2 = 1 | bench[(alloc_choice - 1) / 2].last_need = NEED_2))) &
    -- events report more of a zone, never less, and none follow a write error
    (event_choice = 0 |
      (((event_choice - 1) % 2 = 1 | bench[(event_choice - 1) / 2].reported != UNIT_5) &
       !bench[(event_choice - 1) / 2].error_pin)) &
    (zone_choice = 0 | zone_choice > NSLOT | !bench[zone_choice - 1].error_pin) &
    -- the ring opens only a slot that the tracker shows idle, after its last event
    (zone_choice <= NSLOT |
      (!tracker_busy(zone_choice - NSLOT - 1) &
       !(alloc_choice != 0 & (alloc_choice - 1) / 2 = zone_choice - NSLOT - 1) &
       !(event_choice != 0 & (event_choice - 1) / 2 = zone_choice - NSLOT - 1) &
       !(ev_valid_q & ev_slot_q = zone_choice - NSLOT - 1))) &
    -- keep the state space small: at most two of these in one cycle
    ((alloc_choice != 0 ? 1 : 0) + (event_choice != 0 ? 1 : 0) +
     (zone_choice != 0 ? 1 : 0) <= 2)
  ==>
  var
    alloc_slot: slot_t;
    alloc_need: need_t;
    event_slot: slot_t;
    event_unit: unit_t;
    send: boolean;
    load: boolean;
    pick: slot_t;
    picked: boolean;
    free: count_t;
    s: slot_t;
    k: count_t;
    nx_entry: array [index_t] of entry_t;
    nx_list: array [slot_t] of list_t;
    nx_select_valid: boolean;
    nx_select_index: index_t;
    nx_count: count_t;
  begin
    if alloc_choice != 0 then
      alloc_slot := (alloc_choice - 1) / 2;
      alloc_need := ((alloc_choice - 1) % 2 = 0) ? NEED_2 : NEED_5;
    endif;
    if event_choice != 0 then
      event_slot := (event_choice - 1) / 2;
      event_unit := ((event_choice - 1) % 2 = 0) ? UNIT_2 : UNIT_5;
    endif;

    -- testbench takes what the cpl pins show in this cycle
    if cpl_valid then
      take_completion();
    endif;

    nx_entry := entry;
    nx_list := list;
    nx_select_valid := select_valid;
    if select_valid then
      nx_select_index := select_index;
    else
      undefine nx_select_index;
    endif;
    nx_count := entry_count;

    -- compare the registered event and zone errors with every entry
    for i: index_t do
      if entry[i].valid then
        if !entry[i].done then
          if (ev_valid_q & entry[i].slot = ev_slot_q & need_met(entry[i].need, ev_unit_q)) |
             zone_error_q[entry[i].slot] then
            nx_entry[i].done := true;
            nx_entry[i].write_error := zone_error_q[entry[i].slot];
          endif;
        endif;
      endif;
    endfor;

    -- send the selected entry and free it
    send := select_valid & cpl_ready_q;
    if send then
      cpl_valid := true;
      cpl_slot := entry[select_index].slot;
      cpl_seq := entry[select_index].seq;
      cpl_write_error := entry[select_index].write_error;
      nx_entry[select_index].valid := false;
      nx_count := nx_count - 1;
    else
      cpl_valid := false;
      undefine cpl_slot;
      undefine cpl_seq;
      undefine cpl_write_error;
    endif;

    -- select a done head, round robin over the slots
    load := !select_valid | cpl_ready_q;
    picked := false;
    if load then
      for j: slot_t do
        s := (arbiter_last + 1 + j) % NSLOT;
        if !picked & head_ready(s) then
          pick := s;
          picked := true;
        endif;
      endfor;
      nx_select_valid := picked;
      if picked then
        nx_select_index := list[pick].head;
        arbiter_last := pick;
      else
        undefine nx_select_index;
      endif;
    endif;

    -- pop the picked head
    if picked then
      if list[pick].head = list[pick].tail then
        nx_list[pick].nonempty := false;
        undefine nx_list[pick].head;
        undefine nx_list[pick].tail;
      else
        nx_list[pick].head := entry[list[pick].head].next;
      endif;
    endif;

    -- write the registered allocation into the entry picked a cycle ago
    if alloc_valid_q then
      free := free_pick;
      assert free < DEPTH "allocation with no free entry";
      nx_entry[free].valid := true;
      nx_entry[free].done := false;
      nx_entry[free].write_error := false;
      nx_entry[free].slot := alloc_slot_q;
      nx_entry[free].need := alloc_need_q;
      nx_entry[free].seq := alloc_seq_q;
      undefine nx_entry[free].next;
      if list[alloc_slot_q].nonempty then
        nx_entry[list[alloc_slot_q].tail].next := free;
      endif;
      if !nx_list[alloc_slot_q].nonempty then
        nx_list[alloc_slot_q].head := free;
      endif;
      nx_list[alloc_slot_q].nonempty := true;
      nx_list[alloc_slot_q].tail := free;
      nx_count := nx_count + 1;
    endif;

    -- undefine what no register needs, to keep the state space small
    for i: index_t do
      if !nx_entry[i].valid then
        undefine nx_entry[i];
        nx_entry[i].valid := false;
      elsif nx_entry[i].done then
        undefine nx_entry[i].need;
      endif;
    endfor;
    for j: slot_t do
      if nx_list[j].nonempty then
        undefine nx_entry[nx_list[j].tail].next;
      endif;
    endfor;

    if alloc_valid_q then
      free_pick := next_free_pick(free);
    else
      free_pick := next_free_pick(DEPTH);
    endif;

    entry := nx_entry;
    list := nx_list;
    select_valid := nx_select_valid;
    if nx_select_valid then
      select_index := nx_select_index;
    else
      undefine select_index;
    endif;
    entry_count := nx_count;

    -- testbench: the reopen, error and event pins of this cycle
    if zone_choice > NSLOT then
      s := zone_choice - NSLOT - 1;
      assert bench[s].count = 0 "slot reopened while an append is outstanding";
      bench[s].first_seq := 0;
      bench[s].next_seq := 0;
      bench[s].last_need := NEED_2;
      bench[s].reported := UNIT_NONE;
      bench[s].error_pin := false;
    endif;

    -- an append not reported by an earlier event must end with the error
    if zone_choice != 0 & zone_choice <= NSLOT then
      s := zone_choice - 1;
      bench[s].error_pin := true;
      for i: index_t do
        if i < bench[s].count then
          if !bench[s].append[i].reported then
            bench[s].append[i].error_due := true;
          endif;
        endif;
      endfor;
    endif;

    -- an event reports the appends allocated in earlier cycles
    if event_choice != 0 then
      bench[event_slot].reported := event_unit;
      for i: index_t do
        if i < bench[event_slot].count then
          if !bench[event_slot].append[i].reported then
            if need_met(bench[event_slot].append[i].need, event_unit) then
              bench[event_slot].append[i].reported := true;
              undefine bench[event_slot].append[i].need;
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- port registers capture the pins
    ev_valid_q := event_choice != 0;
    if event_choice != 0 then
      ev_slot_q := event_slot;
      ev_unit_q := event_unit;
    else
      undefine ev_slot_q;
      undefine ev_unit_q;
    endif;
    alloc_valid_q := alloc_choice != 0;
    if alloc_choice != 0 then
      alloc_slot_q := alloc_slot;
      alloc_need_q := alloc_need;
      alloc_seq_q := bench[alloc_slot].next_seq;
      k := bench[alloc_slot].count;
      bench[alloc_slot].append[k].need := alloc_need;
      bench[alloc_slot].append[k].reported := false;
      bench[alloc_slot].append[k].error_due := bench[alloc_slot].error_pin;
      bench[alloc_slot].count := k + 1;
      bench[alloc_slot].next_seq := (bench[alloc_slot].next_seq + 1) % SEQN;
      bench[alloc_slot].last_need := alloc_need;
      outstanding := outstanding + 1;
    else
      undefine alloc_slot_q;
      undefine alloc_need_q;
      undefine alloc_seq_q;
    endif;
    for j: slot_t do
      zone_error_q[j] := bench[j].error_pin;
    endfor;
    cpl_ready_q := ready;
  endrule;
endruleset;

invariant "entry count matches the valid entries"
  entry_count = valid_count();

invariant "every outstanding append is in the tracker once"
  forall s: slot_t do slot_in_flight(s) = bench[s].count endforall;

liveness "every allocated append completes"
  outstanding = 0;
