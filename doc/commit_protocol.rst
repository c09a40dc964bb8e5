Commit protocol
===============

An append is admitted at the top, broadcast to its channel's partition,
allocated a tracker entry there, and completed once the flash sequencer
reports its wordline group as programmed. The tracker credit that the top took
at admission comes back with the completion. This page states the rules of that
exchange that are not obvious from the interface alone, the decisions behind
them, and what the Murphi models in ``model/`` check. Port and register
details are in the interface specification.

Normal operation
----------------

The top admits a descriptor when its zone is open, its channel has a credit
and the zone's remaining capacity covers it. A descriptor that waits for a
credit is looked up again in every cycle. The partition takes every broadcast
operation, and the zone state allocates one tracker entry per append with the
unit that holds the append's last byte. The tracker stores the needed unit
``3*floor(v/3)+2``.

A program-complete event for a slot marks done every waiting entry of that slot
whose needed unit is at most the event's unit. Done entries leave one a cycle,
each slot's in allocation order. The top returns the channel's credit when the
completion arrives, so the tracker always has a free entry for an admitted
append.

Inside the tracker an event and an allocation take these cycles, counted from
the cycle in which they are at the tracker's inputs:

=========================== ============ =============================================
step                        cycle        note
=========================== ============ =============================================
event registered            t+1          compared with every entry in this cycle
entry marked done           end of t+1
head selected               t+2          round robin over the slots with a done head
completion on ``cpl_*``     t+4          when ``cpl_ready`` was high in cycle t+2
allocation registered       a+1          needed unit computed, entry written at the end
entry visible to events     a+2          an event at the inputs in cycle a+1 sees it
=========================== ============ =============================================

An entry allocated in the cycle of an event therefore does not see that event.
This is safe, because an event that covers an append reports the append's own
data as programmed, and that data reaches the partition after the append's
descriptor.

Zone Finish, write errors and reopening
---------------------------------------

A Zone Finish (from the ring, or when an admission takes the capacity to 0)
moves the map entry to FINISHING. Descriptors looked up from then on, until
the entry returns to IDLE, complete with CLOSED, including one that was
already waiting for a credit. A waiting descriptor whose decision is still
held back when the entry returns to IDLE is looked up again and completes
with INVALID. The finish
follows the zone's last admitted append on the broadcast path, and the
sequencer then pads and programs the open group, which completes every waiting
append of the zone.

A DRAM write error marks the zone. An entry of that zone that is not done when
the error reaches the tracker, or that is allocated later, completes with
WRITE_ERROR without waiting for an event, because the sequencer may never
report data whose write failed. An entry marked done by an event before the
error arrived keeps status OK. This needs the sequencer to program a unit only
after the DRAM write responses of its data have returned without error. The
engine cannot enforce that order, since a chunk's bank slot frees when its last
word is loaded, so the integration guide makes it a rule for the flash
sequencer.

A slot may be reused for another zone only in this order:

1. Finish the zone (``MAP_COMMAND`` FINISH) and wait until ``MAP_STATE`` is
   IDLE.
2. Wait until the channel's ``ZONE_s`` shows finished and not busy.
3. Wait until the flash sequencer has sent its last event for the old zone.
4. Write ``ZONE_s`` to open the slot, then write ``MAP_ZONE``,
   ``MAP_CAPACITY`` and ``MAP_COMMAND`` OPEN.

After a core reset the zones are closed and the tracker is empty, but the
sequencer keeps reporting the zones that it held. Step 3 applies to every slot
before it is opened again. Events that arrive before the reopening find no
entry and have no effect.

Decisions
---------

The following points were not fixed by the interface and were decided here.

* Completion order is kept among admitted appends. A CLOSED or INVALID
  completion from the top may leave ahead of earlier admitted appends of the
  same zone.
* The write error status is taken when an entry becomes done, from the error
  flags as the tracker has registered them. An error and an event that reach
  the tracker in the same cycle give WRITE_ERROR.
* The tracker picks a free entry one cycle ahead and leaves out the entry
  released in the same cycle. The top's credit return is later than that, so
  no allocation finds the tracker without a free entry.
* ``trk_head_slot`` is the slot of the oldest entry that has not yet been
  selected for output. It follows a selection one cycle late.
* A needed unit above 32,767 cannot be stored. Units above 16,415 do not occur,
  since a zone holds at most 2^18 sectors.

Models
------

``model/commit.m`` models one channel at message level. The top admits,
rejects or delays descriptors against the zone map, the credits and the
capacity, and sends appends and finishes over a broadcast queue. The partition
allocates entries, the sequencer programs full or padded groups and sends
events, the tracker completes entries, and the top takes completions and
returns credits. Firmware finishes and reopens slots. Each start state allows
at most one fault, a core reset or a DRAM write error, and a reset keeps the
events that are on their way from the sequencer. A message that its receiver
does not expect is an error.

``model/tracker_pipeline.m`` models the tracker cycle by cycle with the tables
of the RTL: entries with valid, done, status and next pointer, the per-slot
lists, the registered free pick, the select stage held while the output
stalls, and the port registers. Each rule firing is one clock edge, and the
ruleset chooses the pins of that cycle: an allocation, an event, a rising zone
error or a reopened slot, and ``cpl_ready``. A testbench inside the model
checks each completion.

================ ================================== ========== ===========
model            size                               states     run time
================ ================================== ========== ===========
commit           1 channel, 2 slots, 2 entries,     1,288,790  15 s
                 units 0 to 5, appends of 1 or 2
                 units
tracker_pipeline 2 entries, 2 slots, needed units   416,580    54 s
                 2 and 5, at most two pin changes
                 per cycle
================ ================================== ========== ===========

Both run with four threads. Together the models check:

* ownership: one entry per append, the entry count equal to the valid entries,
  and every outstanding append in the tracker exactly once;
* data and order: completions of a slot in allocation order, none lost or
  duplicated, OK only after an event for the append's own zone covered its
  group, WRITE_ERROR whenever the zone's error reached the tracker first, and
  credits conserved;
* deadlock: no state without a way forward, and from every state a way to a
  state where every admitted append has completed (with Zone Finish available
  and no write error needed).

The models leave out the data path (placement, chunks, residue, padding
bytes), DRAM backpressure and ``bc_stop``, the zone index lookup (appends name
their slot), capacity in sectors (the models count units), BIST and the
offline channel, the ring transport, and the completion merge across channels.
The tracker's status outputs and the two-cycle ``cpl_ready`` rule are checked
by the unit testbench, not by the model. The liveness check asks that a drained
state can be reached, not that a fair schedule reaches it.

Run the models with ``make model``, or ``model/run_models.sh BUILD_DIR``. The
script prints progress and fails if a model reports an error or runs past five
minutes.

Counterexamples and tests
-------------------------

Each counterexample below was found by a model while the protocol was written,
on a version without the rule in the last column. Each is a test case for the
testbench.

===================================== ============================================ ===================================================
case                                  failing trace                                rule and expected outcome
===================================== ============================================ ===================================================
stale event after reopen              slot reopened while the old zone's event     reopen only after the sequencer's last event. Test:
                                      was on its way, the event completed a        reopen, then send the old zone's event late. No new
                                      new append before its group was programmed   append completes from it before its own event.
stale event after core reset          core reset with a group programmed, slot     same rule after a reset. Test: core reset in
                                      reopened at once, the old event completed    mid-traffic, events of the old zones after it
                                      a new append                                 have no effect, new appends complete normally.
finish racing a waiting append        append waiting for a credit kept its first   look the descriptor up again in every cycle. Test:
                                      lookup, was admitted after the finish and    tracker full, an append to the zone waiting, FINISH
                                      reached a finished slot                      from the ring, credits return. The waiting append
                                                                                   completes CLOSED.
finish in flight at reopen            map IDLE, finish still on the broadcast      open the channel slot only when ``ZONE_s`` shows
                                      path, slot reopened, the late finish         finished. Test: FINISH then reopen at once. The new
                                      closed the new zone                          zone's appends complete OK.
completions out of order              two done entries of a slot sent youngest     send only a slot's oldest entry. Test: one event
                                      first                                        covering several appends of a slot while
                                                                                   ``cpl_ready`` toggles. Tags leave in admission order.
tracker full without finish           one-unit appends filled the tracker inside   Zone Finish. Test: tracker full with one-sector
                                      one group, nothing could complete            appends to one and to four zones, recovered by a
                                                                                   finish from the ring.
write error not sticky                append admitted after a write error          the error marks later appends too. Test: SLVERR on
                                      completed OK                                 one burst, appends waiting and admitted afterwards
                                                                                   complete WRITE_ERROR.
write error waits for an event        errored zone never reported, its entries     completions of an errored zone need no event.
                                      stayed in the tracker                        Test: SLVERR and no further events for that zone.
                                                                                   Its appends complete WRITE_ERROR.
event in the allocation cycle         entry written with the event of its own      an entry does not see the event of its allocation
                                      cycle applied, completed before any event    cycle. Test: send an event covering an append in
                                      after it                                     the cycle it is admitted. It completes only after
                                                                                   a later event.
last entry leaves as one arrives      a slot's only entry was selected while a     a push to a list whose last entry leaves becomes the
                                      new one was appended, the list lost the      head. Test: single appends to one slot, timed so
                                      new entry                                    that completion and allocation coincide.
select overwritten while stalled      selected entry replaced while                the select stage holds while the output cannot
                                      ``cpl_ready`` was low, a completion was      send. Test: ``cpl_ready`` low in bursts with
                                      lost                                         completions waiting. None is lost.
entry freed at selection              entry reused while its completion waited     an entry is freed when its completion is sent.
                                      for the output, the completion carried       Test: full tracker with ``cpl_ready`` throttled.
                                      the new append's tag                         Every tag and offset matches.
===================================== ============================================ ===================================================
