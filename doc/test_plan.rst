Test plan
=========

The engine is verified by one self-checking testbench, ``tb/zae_tb.sv``,
written from the interface specification. It drives the host port, the DRAM
write port, the program-complete events and the register ring of ``zae_top``,
and keeps its own model of the zone map, the slots and every append. Each burst
on the DRAM port is compared byte for byte with the placement that the model
expects, and each completion with its tag, offset, status and order. The same
bench tests the partition where it stands, as ``dut.u_channel_0``.

You select a run with ``+test=NAME`` and a seed with ``+seed=N``. A run ends
with ``BENCH PASS``, or stops at its first failed check with a ``BENCH FAIL``
line that names the check, the cycle and the time. ``signoff run
signoff/zae_top.toml --only bench`` builds the bench and runs the twelve runs
that ``designs/zae_top.json`` lists, and the partition's configuration runs the
same list.

Runs
----

============== ==================================================================
run            what it checks
============== ==================================================================
smoke          a few appends on channels 0 and 7, through placement, DRAM,
               events and completions
sustained      two zones per channel at full host rate; prints the host rate,
               which must be at least 99.9%
virus          the power workload, eight channels at full rate, then one
splits         the reference model's vectors, then page, unit and group splits
zones          interleaved zones, a finish against traffic, capacity reached and
               exceeded, slots opened again, patterns in the idle map entries
tracker_full   one-sector appends fill the tracker over one, four and eight
               channels, recovered by a finish, then a finish that meets a
               descriptor waiting for a credit
dram           long and alternating ``wready`` stalls, SLVERR and DECERR,
               ``awready`` held low, hand-overs between channels, changes of
               zone against back-to-back bursts, then held write responses
errors         error completions of the top, ``tlast`` errors, a finish against a
               waiting append, a write error after an event, a slot reopened
               after a late error response of its old zone, then each slot of
               channel 0 busy alone while its write responses are held
resets         each reset alone and both together, as listed below
ring           every register and refused command, map writes against lookups,
               then the ring reset window, a map command cut while the
               command queue is full, and map field writes while it is full
events         wordline pairing, late units, events against admissions, the
               10-cycle event latency
mbist          BIST refused in traffic, passing and failing on an offline
               channel, traffic afterwards
============== ==================================================================

Four cases of the ``errors``, ``resets`` and ``ring`` runs also run alone as
``late_error``, ``busy_slots``, ``reset_cases`` and ``ring_window``, after the
bench's usual first reset.

Run time
--------

Sign-off repeats the twelve runs for every gate-level start and every mutant,
so they share a budget of 40 s. Nearly all of that time goes into the design
itself. A sampling profile of the ``zones`` run puts about 7% of it in the
bench: its clocked process, the counting of its class handles, its waiting
processes and the scheduler that resumes them. The simulator evaluates the
design at both edges of ``clk`` (9,158 evaluations in the 4,557 cycles of
``smoke``), also when nothing moves, and a run that only waits 30,000 cycles
takes as long per cycle as a run with traffic, some 16,000 cycles a second on
the shared machine. The bench therefore saves time by running fewer cycles,
not by doing less in each. Many cycles wait on the register ring, where a
request to the top takes 10 ``ring_clk`` cycles and one to a channel 28, since
every response goes round all eight partitions.

The bench runs fewer cycles in these ways, none of which drops a check:

- A register access returns in the ring cycle in which its response arrives,
  and the next one goes out at the following edge. A request that a run times
  against a reset keeps the driver's older timing, in which it goes out at the
  edge after the next.
- A zone can be opened in the background while the host streams into the zones
  already open. The host holds the descriptors and data of a zone back until
  its open is done, and every other ring access waits until all queued opens
  are done, so the ring order stays as the run writes it. The smoke, splits,
  zones, tracker_full, dram, events and mbist runs use it where appends follow
  the opens. The eight-channel phase of ``dram`` does not, because its
  ``awready`` stall must meet every channel streaming to fill the DRAM
  writer's address queue, which a copy of the run with those opens in the
  background left unreached.
- A drain reads each entry's state right after its FINISH, while it is still
  selected. With the host idle the Zone Finish leaves at once, so the entry is
  already IDLE, and the later select and read are saved. A wait for an IDLE
  entry selects it once and then polls its state alone.
- Ring edges fall on ``clk`` falling edges, inside the same ``clk`` cycle as the
  phase that the seed draws. No register samples there, so the order of events
  is unchanged, and the simulator evaluates both clocks in one time step.
- The end of BIST is polled with back-to-back reads, and the check for a
  DRAM port left idle keeps the earliest fill time of a waiting chunk instead
  of walking every slot in each idle cycle.

The virus and sustained runs keep the original ring and drain timing and open
their zones before the traffic, because the power checks read them. Channel
0's full-rate window of the power configurations is fixed at 29,500 to 40,500
ns in the virus run, and both runs' lengths set their average power, of which
the virus run's must stay the higher. A sustained run without its idle opens
would carry more host beats per cycle than the virus run. Both keep their
cycles (48,757 and 52,387), channel 0's phase still ends at cycle 40,929, and
the host rate is still 99.979%.

Cycles were also cut where the dropped ones meet a state, or check a thing,
that kept ones already meet or check:

- ``rst_n`` alone during a read of channel 0 (``resets``). The read goes out at
  ring edge 0, and channel 0 sends the response at edge 12 with its node idle
  again. From there channels 1 to 7 and the top's ring path pass it on to
  ``ring_out`` on ``ring_clk`` registers, and ``rst_n`` resets no ``ring_clk``
  register and the top's chain state ignores the ``clk`` side. A reset that
  falls after edge 12 therefore changes nothing on the response's path, and
  once the response is out the transfer has ended. The sweep keeps the falls
  in ring cycles 12 and 26 and leaves out the 17 after 12.
- ``ring_rst_n`` and then both resets during a read of channel 0
  (``reset_cases``). The ring reset falls k + 1.2 edges after the read and
  clears the transport two or three edges later. For k from 11 to 21 that
  happens while channels 1 to 7 forward the response, up to edge 26, each
  holding it in the same two registers, and the reset drops it wherever it is,
  so those eleven values of k are left out. The kept values still step the
  ``clk`` phase of the second reset through every cycle of the ring period.
- The ring reset window (``ring_window``). From edge 5 to edge 8 the pin is
  low and the synchronized reset has held every ring register for a cycle or
  more, so a request meets the same state at each. Edges 6 and 7 are left out.
- ``rst_n`` and ``ring_rst_n`` together in mid-traffic ran twice, once in
  ``resets`` and once in ``reset_cases``. The first copy is left out, because
  the second meets the same reset from a random state, with a map write in
  flight, and checks every register that the first read.
- ``rst_n`` alone in mid-traffic also ran twice. The copy in ``resets`` is
  left out, because the one in ``reset_cases`` meets it from a random state
  with a burst half sent, as the first did, and checks a superset of its
  registers. ``resets`` keeps the event and the read of channel 0 in the first
  cycles after ``rst_n`` alone.
- The six zones of channel 7 in ``dram``. Zones 0 and 1 now close at 25
  sectors instead of 249. The dropped cycles streamed the middle of two
  appends of 248 sectors, each into one zone with no change of zone. The five
  changes of zone that write bank 0 in two cycles running are kept: at each
  capacity close the padded word is in bank 0 and the next zone starts its
  first word there too, and three plain changes follow. So are the re-opens of
  slots 0 and 1 while appends still stream, and the back-to-back bursts. A
  copy of the RTL that reports the flush reader's lead shows channel 7's bank
  readers down to three reads ahead in this phase, as with 249 sectors. The
  padded word is now word 6 of its chunk instead of word 62, so the burst of
  that partial chunk carries 7 words instead of 63. Both counts are odd, so
  bank 1's reader still reads one word fewer than bank 0's, as before.
- The eight-channel phase of ``tracker_full`` reads the zone slots of channels
  0 to 3 only, and ``STATUS`` and the credits of all eight. Channel ``c + 4``
  has the same slot roles as channel ``c`` (slot A is ``c mod 4``, slot B the
  next) and the same write-error choice (odd channels), and the partition is
  one module.
- ``mbist`` streams four appends before its refusals instead of eight, and
  three after BIST instead of six. The bench checks that the host still
  streams when BIST is refused in traffic. The dropped appends streamed on
  after both refusals and were drained, and after BIST one append into each of
  the three zones shows that traffic is placed right.
- The idle map entries take their patterns in the ``zones`` run, while its
  257-sector zone streams for 33,000 cycles and the ring has nothing else to
  do. In ``tracker_full``, where they were taken before, the ring was what
  held the eight-channel phase up, with 16 opens and 128 pattern accesses
  against 16,500 cycles of host data. The same 16 entries are written and read
  back in the same order. The one-sector descriptors of ``tracker_full`` were
  looked up meanwhile, and those lookups are not met any more; the
  ``ring_window`` part meets map writes with a lookup in every cycle.
- The 257-sector zone of ``zones`` streams with both ports at full rate. The
  boundary that it is there for is the same at any rate, and the rest of the
  run keeps its ``wready`` drops and host gaps.

One change adds a case at no cost: the ``clk`` cycle at which ``rst_n`` falls
in the two ``rst_n`` sweeps of ``resets`` now steps through the ring period,
as the second reset of ``reset_cases`` already did.

The runs took these cycles, and these times in sign-off's bench check (seconds
of processor time from the simulator's own report). The first round of cuts
had taken the cycles from 745,614 to 662,784. The machine is shared, and the
times move with its load, so the same build can differ by a quarter from one
run to the next.

============== ========= ========= ====== ====== ========= =========
run            cycles    cycles    top    top    partition partition
               before    after     before after  before    after
============== ========= ========= ====== ====== ========= =========
smoke              4,557     4,557   0.33   0.35      0.26      0.31
sustained         52,387    52,387   4.48   3.63      2.60      3.38
virus             48,757    48,757   4.10   3.27      2.38      3.35
splits            35,047    35,047   3.23   2.44      1.72      2.71
zones             78,717    75,367   6.07   5.09      3.90      4.15
tracker_full      60,437    50,017   5.14   3.39      2.98      2.83
dram             137,127    79,697  11.96   5.51      7.01      4.34
errors            25,967    25,967   1.94   1.48      1.41      2.36
resets            95,197    87,867   7.49   5.04      4.57      5.73
ring              63,427    63,427   5.54   5.31      3.16      3.19
events            26,867    26,867   1.96   1.87      1.92      1.38
mbist             34,297    28,087   2.42   1.94      1.83      1.72
all              662,784   578,044   54.7   39.3      33.7      35.5
============== ========= ========= ====== ====== ========= =========

Sign-off's bench check at the top printed no note about the time after the
cuts, which it does above 40 s, and it had printed 55 s before them; the
partition's check printed none either time. The same build took 33.7 s at the
partition and 54.7 s at the top before the cuts, which shows how far the
machine's load moves these times. Run side by side with sign-off's own
builds, two at a time, so that each pair met the same load, the twelve runs
took 42.9 s before and 33.6 s after at the top, and 39.2 s and 35.3 s at the
partition. The cycles, which do not move with the load, fell by 12.8%. At the
slowest rate seen on this machine, some 13,300 cycles a second, the 578,044
cycles would still take 43 s, so the total can pass 40 s again on a loaded
machine. The virus and sustained runs hold 101,144 of those cycles, which the
power checks depend on.

The cases added with the write response limit, the armed ring node, the map
field writes and the finish against a waiting descriptor lengthen four runs.
Sign-off's bench check at both levels (``signoff run --only
lock,design,bench,coverage``, on commit ``7fd019f``, the two levels side by
side with four jobs each) gave these cycles and seconds:

============== ========= ========= ====== =========
run            cycles    cycles    top    partition
               before    after     after  after
============== ========= ========= ====== =========
smoke              4,557     4,557   0.40      0.23
sustained         52,387    52,387   2.95      2.24
virus             48,757    48,757   2.48      3.78
splits            35,047    35,047   1.92      2.07
zones             75,367    75,367   4.74      3.74
tracker_full      50,017    57,347   4.00      2.92
dram              79,697    98,937   4.53      6.55
errors            25,967    34,417   1.66      1.94
resets            87,867   105,977   5.51      5.09
ring              63,427    71,687   3.16      4.31
events            26,867    26,867   1.17      1.59
mbist             28,087    28,087   1.66      1.73
all              578,044   639,434   34.2      36.2
============== ========= ========= ====== =========

The cycles rose by 10.6%. Both checks passed without a note about the time,
but the margin to 40 s is smaller than before, and at the slowest rate seen
on this machine the 639,434 cycles would take 48 s.

The busy-slot case at the end of ``errors`` lengthens that run from 34,417 to
43,177 cycles, and the twelve runs to 648,194 (49 s at the slowest rate
seen). Its sixteen reads of ``ZONE_s`` take some 4,500 of those cycles and its
four opens 2,700. Sign-off's bench check at the partition then took 34.3 s
for the twelve runs, 2.2 s of it in ``errors``.

A thirteenth run, ``wide_offset``, streams 8,192 sectors into one zone for
completion offsets with bit 13 set. It takes 1.05 million cycles and 73 s on its
own, more than the 40 s that sign-off allows for all runs together, so it stays
outside sign-off's runs and you run it with ``make sim-wide-offset``. A copy of
the RTL with that offset bit held at 0 fails it
(``BENCH FAIL tag 0022 completed at offset 0, expected 8192``).

Resets
------

Each reset is held for its minimum length of 80 ns. The bench checks the
following in every run that applies a reset. From the eighth ``clk`` edge
after ``rst_n`` falls, ``host_cmd_ready``, ``host_data_tready``,
``cpl_valid``, ``dram_awvalid``, ``dram_wvalid`` and ``dram_bready`` are low.
From the fifth ``ring_clk`` edge at which ``ring_rst_n`` is low, no response
leaves the ring, and a response that comes without a request fails the run.
The request after a ring reset goes out at R4, the fourth edge at which
``ring_rst_n`` is high again, which the interface specification names as the
first at which requests are answered.
No append that ``rst_n`` cut off completes, and no burst of a slot from before
the reset reaches the DRAM port.

The ``resets`` run begins from a random state, with every input driven at
random and both resets high, and then applies both resets together. It goes
on with these cases:

- ``rst_n`` alone, with an event and a ring read of channel 0 in the first
  cycles after it.
- A stale event after ``rst_n`` that must complete nothing.
- ``rst_n`` alone in each ring cycle of a map write at the top, and of a read
  of channel 0 but for the cycles in which channels 1 to 7 and the top's ring
  path pass its response on (see Run time). Inside each ring cycle the
  ``clk`` cycle at which ``rst_n`` falls steps with the ring cycle, so that
  each sweep meets all ten ``clk`` phases of the ring period. Each request
  gets exactly one response, right or an error.
- Requests to the top while ``rst_n`` is low, answered with an error.
- ``ring_rst_n`` alone in a ring transfer while traffic flows, and a request
  sent while it is low, which is ignored.
- ``ring_rst_n`` alone in each ring cycle of a write of ``DRAM_BASE``. The
  write was sent before the reset fell, so it must be performed.
- A request at the first allowed cycle after each kind of reset.
- ``rst_n`` rising while a ``ZONE_s`` write travels into the node of channel
  0, 3 or 7. The rise steps from 30 to 66 ns after the request is driven, in
  steps of 4 ns, plus 20 ns for each channel along the ring, and the slot is
  read back after each write. A write must be performed and answered without
  an error, or answered with ``ring_out_error`` and not performed. The run
  counts every outcome and fails at the end if a write broke the rule, or if
  no write of a channel was refused, since the latest rises leave the node in
  reset when the write arrives.

The ``reset_cases`` part then builds a random state twice: zones open
on three random channels, three idle map entries of a fourth channel with
written zone and capacity fields, that channel offline, a random
``DRAM_BASE``, and random behaviour of the completion, DRAM and event ports
under a stream of appends. On that state:

=========================================== ===================================================
case                                        expected
=========================================== ===================================================
``ring_rst_n`` alone in mid-traffic, a      the request at R4 is answered; ``OFFLINE``,
request to a random node in flight          ``DRAM_BASE``, the open entries and slots and the
                                            idle entries' fields are unchanged; the stream
                                            completes correctly
``rst_n`` alone in mid-traffic, at a        one response, right or an error; every map entry
random cycle of a read of channel 7         IDLE, credits full, slots closed, write pointers
                                            0, ``STATUS`` registers at rest, ``OFFLINE`` and
                                            ``DRAM_BASE`` 0; the idle entries keep their zone
                                            and capacity fields; the descriptor offered
                                            through the reset completes with INVALID
``rst_n`` held 600 ns, reads of channel 0   both answered with an error
and channel 7 sent while it is low
``rst_n`` alone, a ``DRAM_BASE`` write in   refused and without effect, or taken
the first ring cycle after it
both resets in mid-traffic, a write of an   the entry holds the old zone or the new one; the
idle entry's zone in flight                 top answers at R4; every register as after
                                            ``rst_n``
``ring_rst_n``, then both resets, in each   a cut read that is answered returns its own
ring cycle of a read of channel 0 but       register; the read at R4 returns its own
those in which channels 1 to 7 forward      register, never the cut one's
its response, both resets also at a
``clk`` phase that steps through the ring
period
both resets in each ring cycle of a map     the entry holds the old zone or the new one,
write, at a stepping ``clk`` phase          keeps its capacity and stays IDLE; the first
                                            request after the rise is answered
=========================================== ===================================================

A stream of appends after the last case must complete correctly.

Where the required cases run
----------------------------

The requirements ask for each reset alone and both together at the minimum
length, from a random start state, in mid-traffic and with an access in the
first cycle after each reset ends, and for the ring handshake with each reset
in each cycle of a transfer between ``clk`` and ``ring_clk``. This table names
the run of each. ``reset_cases`` is the second part of the ``resets`` run.

=============================== ================= ==================================================
case                            run               what it checks
=============================== ================= ==================================================
both resets, from a random      ``resets``        inputs driven at random for 300 cycles with both
start                                             resets high, then both low for 80 ns; the IDs of
                                                  the top and channel 7, ``OFFLINE``,
                                                  ``DRAM_BASE``, seven map entries, the credits
                                                  and ``STATUS`` of all eight channels and channel
                                                  0's zone slots at rest
``ring_rst_n`` alone, random    ``reset_cases``   zones on three random channels, an offline
state, mid-traffic                                channel and random port behaviour, a request to a
                                                  random node in flight; the table above
``rst_n`` alone, random state,  ``reset_cases``   the same stream with a burst half sent and a read
mid-traffic                                       of channel 7 in flight; the table above
both resets, random state,      ``reset_cases``   a second random state with a map write in
mid-traffic                                       flight; the table above
access in the first cycle       ``resets``,       after ``rst_n`` alone an event and a read of
after each reset                ``reset_cases``   channel 0 (``resets``), a ``DRAM_BASE`` write
                                                  (``reset_cases``) and the descriptor that the
                                                  host offered through the reset, which completes
                                                  with INVALID; after ``ring_rst_n`` alone and after
                                                  both, a top read at R4, the first edge at which
                                                  requests are answered, in both parts
``rst_n`` alone in each cycle   ``resets``        each ring cycle of a map write at the top, and of
of a transfer                                     a read of channel 0 up to the cycle in which
                                                  channel 0 answers, and one after it; the ``clk``
                                                  cycle of the fall steps through all ten of the
                                                  ring period
``ring_rst_n`` alone in each    ``resets``,       each ring cycle of a ``DRAM_BASE`` write at the
cycle of a transfer             ``reset_cases``   top (``resets``) and of a read of channel 0 but
                                                  those in which channels 1 to 7 forward the
                                                  response (``reset_cases``)
both resets in each cycle of a  ``reset_cases``   the same cycles of a read of channel 0, and each
transfer                                          ring cycle of a map write at the top, at a
                                                  ``clk`` phase that steps through the ring period
BIST started from the ring on   ``mbist``         sign-off's gate-level simulation runs every run,
a netlist at each level                           ``mbist`` among them, on both netlists of each
                                                  level; see Memory BIST on the netlists
=============================== ================= ==================================================

The power-up random start is met by both resets together only. Each reset
alone meets a random state that traffic and register writes built, not a
random power-up state.

Ring reset window
-----------------

Edges are counted as in the interface specification (Resets, Ring reset,
cycle by cycle): edge 1 is the first ``ring_clk`` edge at which ``ring_rst_n``
is low, the edges before it count down from 0, and R1 is the first edge at
which it is high again. With a reset of 80 ns, R4 is edge 12. The
``ring_window`` part holds one descriptor waiting for a credit, so that the
zone map is looked up in every cycle, and reads every written map entry back
through the ring after each case:

============================================ ====================================================
case                                         expected
============================================ ====================================================
a zone write to an idle entry sent at edge   the zone write is performed and not answered; the
0, then a capacity write to the same entry   capacity write is lost at edges 1 to 3, ignored
at each edge from 1 to 12 but 6 and 7        from 4 to 11, answered and performed at 12
a capacity write alone at edge 1             performed without a response
a capacity write alone at edges 2, 3 and 4   lost or ignored, no response, no change
a write that clears channel ``c``'s BIST     performed at edges -2c - 1 and -2c, lost at -2c + 1,
flags, for channels 0 and 3                  and never answered after edge 4
============================================ ====================================================

``MAP_SELECT`` and the entry's state must not change, and a value that lands
in the other field of the entry shows, since zone and capacity values differ
in bits 17 and 16.

A map command cut on a full queue
---------------------------------

A map command waits while the top's command queue is full, and a ring reset
can cut it in that wait. The ``ring_window`` part ends with this case. Three
one-sector appends to a zone of channel 0 are admitted while the bench holds
their host data back, and ``CREDITS_0`` shows the three credits taken. A
FINISH of that zone then queues its Zone Finish behind them, which fills the
queue. A FINISH of an open entry of channel 1 is sent next, and the bench
checks that it gets no response within a top round trip and four cycles.
``ring_rst_n`` then falls for its minimum length.

============================================ ====================================================
request                                      expected
============================================ ====================================================
a ``MAP_SELECT`` write of another entry,     answered with ``ring_out_error``
sent at R4
a ``MAP_STATE`` read and a ``DRAM_BASE``     answered with ``ring_out_error``
write, sent next
reads of ``MAP_SELECT`` every 20 cycles      errors until the cut FINISH has landed, then the
after the host data is released              cut entry's number
============================================ ====================================================

Once the host data arrives, the cut FINISH must land on its own entry. The
entry is no longer OPEN, the channel's ``ZONE`` register shows the slot
finished, and ``DRAM_BASE`` keeps its value. The three held appends complete,
their zone is flushed whole and channel 0 has all its credits back. No
response to the cut FINISH may appear, because the ring monitor fails on a
response that has no request.

Map field writes while the queue is full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ring`` run then fills the queue again in the same way and writes
``MAP_ZONE`` and ``MAP_CAPACITY`` of an idle entry. Neither takes a place in
the queue, so each must be answered without an error within 40 ``ring_clk``
cycles and read back. A zone write to the same entry is then sent at edge 0
and cut by ``ring_rst_n`` of the minimum length, and the capacity write sent
at R4 must be answered without an error. Both fields then hold the values of
the two writes. A FINISH sent last must get no response within 40 cycles,
which shows that the queue stayed full, and is answered once the host data
is released.

Write error after an event
--------------------------

The ``late_error`` part holds the completions back, so that the top's buffer
for channel 6 fills and an append whose event has arrived keeps its
completion in the partition. ``CREDITS_6`` shows that it has not left. A
write of the zone's next chunk then returns SLVERR. The satisfied append must
complete OK, as the interface specification says under Completion status. The
append admitted after the event, which still waits for its own, and the append
admitted after the error complete with WRITE_ERROR, and an event for them after
the error changes nothing. The slot's ``ZONE`` register shows the write error.

The same part then takes an error response on each slot of channel 4 at edge
``t`` and an event for that slot's append at edge ``t + d``, for ``d`` from 0
to 3. The append completes OK for ``d`` of 0 and 1 and with WRITE_ERROR for 2
and 3, as the interface specification states under Completion status.

Reopening after a late write error
----------------------------------

The ``errors`` run then reopens a slot while a write response of its old
zone comes late. Chunks 0 and 1 of a 5-sector append to channel 2 slot 3
return SLVERR. The response of chunk 0 is returned at once, and that of chunk
1 is held with every response behind it. The append completes WRITE_ERROR, and
the zone is finished until its entry is IDLE. With the response still held,
``ZONE_3`` must read busy, and an open of the slot must be refused with
``ring_out_error`` and set ``open refused``. The response is released 500
cycles later, the slot must then read finished, write error and not busy,
and it is opened again in the order of the commit protocol. The new zone's
append must not complete before its event, the slot must not show the write
error, and the append completes OK once the sequencer reports its group.

Busy with write responses only
------------------------------

The ``errors`` run ends with each slot of channel 0 in turn kept busy by its
write responses alone. The four slots are opened with a capacity of one
sector. A one-sector append to slot ``s`` closes its zone at capacity, and the
responses of its three chunks are held. The bench sends the event that
completes the append, so that the slot has no tracker entry, chunk or residue
left, only the responses. ``ZONE_0`` to ``ZONE_3`` are then read, and slot
``s`` must read busy while the other three must not. The responses are then
returned, and the reads for the next slot show slot ``s`` not busy again.
After the last slot, channel 0 must read drained with no tracker entry in
use. Four copies of the RTL, in each of which the busy bit of one slot ``k``
follows the responses of slot ``k ^ 1``, fail this case when it runs alone
(``busy_slots``). For ``k`` of 0 and 2 the held slot reads not busy, and for
1 and 3 slot ``k`` reads busy while slot ``k - 1`` is held (``BENCH FAIL slot 1
of channel 0 reads 9, busy, while only slot 0 has write responses
outstanding``). In the ``errors`` run the copy for slot 3 already fails in the
reopening case before it.

Held write responses
--------------------

The ``dram`` run ends on channel 5 with its write responses held by the DRAM
model, which counts each channel's bursts from AW to response in every run and
fails when more than 48 await their responses. Two 30-sector appends stream
at full rate into one zone, so the channel must stop its bursts at the limit
and hold the host back until the responses are released 600 cycles after the
host stalls. ``STATUS`` must not read drained meanwhile. A second zone then
takes 41 chunks with the responses held, its appends complete on an event and
it is finished, which leaves nothing in flight but the responses. The channel
must still not read drained, and a BIST start on it, taken offline, must be
refused. Once the responses return the channel reads drained and every append
has completed OK.

Waiting descriptor at a finish
------------------------------

The ``tracker_full`` run ends with the tracker of channel 2 full of one-sector
appends to one zone, their data all in and the sequencer's events held back.
One more descriptor to that zone waits for a credit for 200 to 600 cycles,
and no beat of it may be taken. The zone is then finished from the ring, and
the waiting descriptor must complete with CLOSED. The sequencer then pads the
zone and the sixteen admitted appends complete OK.

Faults that the cases catch
---------------------------

Each new check was seen to fail once. Four faults were planted in a copy of
the RTL, and the other checks were given a wrong expectation for one run.
In the case of a map command cut on a full queue, a copy of the bench that
expects the ``MAP_SELECT`` write at R4 to be answered without an error stops
with ``BENCH FAIL a MAP_SELECT write at R4 was answered without an error while
a cut FINISH waited``, and one that expects the cut entry to stay OPEN stops
with ``BENCH FAIL the FINISH cut by ring_rst_n while the command queue was
full was lost``. The planted faults were these:

===================================================== ==========================================
planted fault                                         first failing check
===================================================== ==========================================
the tracker marks done entries with a zone's write    WRITE_ERROR for an append that an event
error                                                 satisfied before the error
``rst_n`` clears the map's capacity fields            capacity field of an idle entry after
                                                      ``rst_n``
a ring node answers a request in ``clk`` reset        read of channel 0 while ``rst_n`` is low
without an error                                      answered without an error
the ring root and node from before their request      the zone write sent at edge 0 is lost,
words were held during an access                      since the capacity write at edge 1 took
                                                      its place
===================================================== ==========================================

Mutant survivors
----------------

Sign-off draws mutants from the RTL at both levels and runs the twelve runs
against each. With the runs as they stand, after the cuts under Run time, the
default draw gives the same scores as before them. At the top the bench
catches 29 of the 30 mutants of the full draw and 18 of the 20 in control
logic, where one more was proved to change no output and the ``read_ok``
mutant below was set aside by sign-off's rule for changes that only a RAM's
unused reads see. In the partition it catches 29 of 30 and 19 of 20. An
earlier draw on the same RTL kept the ``read_ok`` mutant as a survivor, at 17
of 20. The draws left the survivors below. Each was taken to the interface
specification to see whether any legal input at the top can make the mutant
differ at an output. The partition level runs this same bench with the
partition where it stands, so its ports are driven by the top there too.

================================= ============================================ ======================================
mutant                            what it changes                              answer
================================= ============================================ ======================================
``zae_commit_tracker``,           ``cpl_offset`` bit 13 held at 0, seen only   ``make sim-wide-offset``, outside the
``cpl_offset[13]`` stuck at 0     in an append placed at sector 8,192 or       twelve runs. A zone's write pointer
(partition)                       later                                        starts at 0 when it opens and the host
                                                                               port carries one beat a cycle, so the
                                                                               offset needs 1,050,624 beats, more than
                                                                               the 40 s of all runs allow
``zae_ingress``, the load of      the tail lane count is reloaded in every     no input at the top reaches it. The
``tail_lanes`` with               cycle without a finish, so it differs only   top raises ``bc_first`` only with a
``in_valid && in_first`` stuck    after a Zone Finish with ``bc_first`` high   beat taken for an append at the head of
at 1 (partition)                  has reloaded ``in_sectors`` between two      its command queue, and sends a finish
                                  beats of another slot's append               only in a cycle without a beat, so a
                                                                               finish never has ``bc_first``. The
                                                                               partition's contract allows that input
                                                                               and ignores it, so a bench at the
                                                                               partition's own ports would catch the
                                                                               mutant; the project has none
``zae_host_ingress``, ``consume`` ``bc_last`` also high while no beat is       no input reaches it. A partition reads
stuck at 1 in ``bus_last``        taken and on a Zone Finish                   ``bc_last`` only with ``bc_valid`` high
(top)                                                                          on an append, and the top raises
                                                                               ``bc_valid`` for an append only in a
                                                                               cycle that takes a beat, where the two
                                                                               values agree
``zae_flush_reader``, the value   bank 0's reader would stay busy after a      no input reaches it. A queued chunk has
loaded into ``read_ok`` when      chunk with no words for it (the drawn copy   1 to 64 words written, and bank 0 reads
``look_count`` is 0 stuck at 1    adds 1 to the word count before halving it,  half of them rounded up, never none.
(top)                             so it is bank 0's)                           The same mutant in bank 1's reader
                                                                               meets a one-word chunk, which the
                                                                               one-sector zones of ``tracker_full``
                                                                               give every channel; a copy of the RTL
                                                                               with it in channel 3 fails there
                                                                               (``DRAM burst 000f000000 of channel 3
                                                                               slot 3 chunk 0``)
``zae_ring_node``,                a local request is also forwarded, as a      no input reaches it through a defined
``!local_request`` stuck at 1     request for node 15 that counts down         output. The stray request never reaches
in ``forward`` (top)              through the later channels and that the      node 0 and carries no ``resp``, so the
                                  top ignores                                  top waits on for the real response.
                                                                               Only ``ring_out_rdata`` and
                                                                               ``ring_out_error`` change, while
                                                                               ``ring_out_valid`` is low, where the
                                                                               interface leaves them undefined. The
                                                                               partition's own ``ring_out_valid``
                                                                               shows the stray packet, so a bench at
                                                                               its ports would catch it
``zae_flush_reader``,             bank 0's reader never takes a word straight  no input reaches it. A direct take
``from_buffer[0]`` stuck at 1     from its read register, so a word that       needs bank 0's reader two reads ahead
in ``take_direct`` (top)          arrives in the cycle in which it is due      of the output, and under the request
                                  would be kept twice                          hold it never falls below three; see
                                                                               below
================================= ============================================ ======================================

Why no input reaches the direct take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank reader takes a word straight from its read register only when its
buffer is empty as the word falls due, so that the word arrives in the cycle
in which it is due. With both ports at full rate, each bank is written in
every second cycle and read in the cycles between, and its words fall due in
every second cycle. The reads then fall either on the cycles in which words
are due or between them. Only in the second case can a read arrive in the
cycle of its word, and then only when the reader is exactly two reads ahead.

A bank loses a read when it is written in two cycles running. That moves its
reads from one case to the other, and the move from between the due cycles
onto them costs the reader one read, while the move back costs nothing. A
cycle in which the bank is not written gives a read back. Between the last
word of one append and the first word of the next, the top can put one Zone
Finish, whose padded word may fall in either bank, and an idle cycle. A
second finish there keeps the next append out of the top's command queue of
four until the first append leaves it, which leaves idle cycles. One append
boundary therefore writes a bank at most three times running and costs a
reader at most one read.

The request hold keeps both readers four reads ahead whenever a request is
seen. A loss after that lasts until the burst that the request starts has
ended, about 80 cycles later, and a gap then lets the readers refill. An
append carries at least one sector, 129 beats, so at most one boundary of a
channel falls in that window, and the reader never falls below three reads
ahead. ``tb/flush_lead.py`` (``make sim-flush-lead``) models one bank reader
cycle by cycle as the RTL has it (credits, three-cycle reads, a buffer of
four) and runs it over every pattern of two such boundaries, 129 to 300
cycles apart, at both phases of the output. It finds the lead never below
three and no direct take, and it fails as it should when two words may be
written between appends, which brings the lead to two.

A copy of the RTL that reports every direct take and the lowest lead of each
burst saw no direct take in the twelve runs, and a lowest lead of three, in
``dram``, ``events`` and ``sustained``. A copy without the request hold also
passes all twelve runs: its lowest lead is three as well, and with the
249-sector zones that ``dram`` had before it fell to two, in the case where a
read arrives a cycle before its word. No run catches the hold's removal,
because five changes of zone on one channel do not cost enough reads without
it. A run that did would need some eight changes of zone, each writing one
bank twice running, inside one stretch of back-to-back bursts.

Memory BIST on the netlists
---------------------------

Sign-off's gate-level simulation runs every run of the bench list on two
netlists of each level, the synthesized netlist (``files.synth``) and the
final netlist of the routed database, each from three random starts of the
flops, memories and bench variables and from all ones. ``mbist`` is one of
those runs, so BIST started and read back through the ring runs on both
netlists at both levels, with no configuration of its own. It checks that
BIST is refused in traffic, then starts it through the ring on an offline,
drained channel and checks a pass, a stuck bit in channel 0, the same bit
stuck in the seven other channels at once, and traffic afterwards.

============ ================================= ======================================= ==================
level        netlist                           RTL beside it                           what is in gates
============ ================================= ======================================= ==================
partition    ``zae_channel`` synthesized,      the top's logic                         the BIST engine
             ``zae_channel`` final                                                     and the ring node
top          ``zae_top`` synthesized,          the eight partitions                    the ring root and
             ``zae_top`` final                                                         the ring path
============ ================================= ======================================= ==================

The SRAMs are their behavioural model at both levels.

The netlist runs of ``mbist`` that exist are of the RTL freeze ``4f60fc8``,
in both cases among the 24 items of sign-off's gate-level simulation, all of
which passed: the partition's whole sign-off run on its final database of
``9a07eaa``, and the top's ``gatesim`` group on its final database (flow of
``c879eca``), with the synthesized netlist of the same run as
``files.synth``.
