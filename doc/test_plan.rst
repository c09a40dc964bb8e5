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
               exceeded, slots opened again
tracker_full   one-sector appends fill the tracker over one, four and eight
               channels, recovered by a finish
dram           long and alternating ``wready`` stalls, SLVERR and DECERR,
               ``awready`` held low, hand-overs between channels
errors         error completions of the top, ``tlast`` errors, a finish against a
               waiting append, then a write error after an event
resets         each reset alone and both together, as listed below
ring           every register and refused command, map writes against lookups,
               then the ring reset window and a map command cut while the
               command queue is full
events         wordline pairing, late units, events against admissions, the
               10-cycle event latency
mbist          BIST refused in traffic, passing and failing on an offline
               channel, traffic afterwards
============== ==================================================================

The three cases added to the ``errors``, ``resets`` and ``ring`` runs also
run alone as ``late_error``, ``reset_cases`` and ``ring_window``, after the
bench's usual first reset.

Run time
--------

Sign-off repeats the twelve runs for every gate-level start and every mutant,
so they share a budget of 40 s. Nearly all of a run's time goes into the
design itself, and an idle cycle costs about as much as a busy one, so the
bench saves time by leaving fewer cycles idle. Most idle cycles wait on the
register ring, where a request to the top takes 10 ``ring_clk`` cycles and one
to a channel 28, since every response goes round all eight partitions.

The bench was changed in these ways, none of which drops a check:

- A register access returns in the ring cycle in which its response arrives,
  and the next one goes out at the following edge. The driver used to poll for
  the response and for the next request on later edges, which cost two or three
  ring cycles for each of the 2,300 accesses of the twelve runs. A request that
  a run times against a reset keeps the old timing, in which it goes out at the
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

Three sweeps were also cut where the dropped cycles meet a state that a kept
cycle already meets:

- ``rst_n`` alone during a read of channel 0 (``resets``). The read goes out at
  ring edge 0, channel 0 sends the response at edge 12 with its node idle
  again, and channels 1 to 7 forward it up to edge 26. A reset that falls in
  that range changes no register on the response's path, because ``rst_n``
  resets no ``ring_clk`` register and the top's chain state ignores the
  ``clk`` side. The sweep keeps the falls at 12.1 and 26.1 edges and leaves out
  the 13 between them.
- ``ring_rst_n`` and then both resets during a read of channel 0
  (``reset_cases``). The ring reset falls k + 1.2 edges after the read and
  clears the transport a few edges later. For k from 11 to 19 that happens
  while channels 1 to 7 forward the response, each holding it in the same two
  registers, and the reset drops it wherever it is, so those nine values of k
  are left out. The kept values still step the ``clk`` phase of the second
  reset through every cycle of the ring period.
- The ring reset window (``ring_window``). From edge 5 to edge 8 the pin is
  low and the synchronized reset has held every ring register for a cycle or
  more, so a request meets the same state at each. Edges 6 and 7 are left out.

``rst_n`` and ``ring_rst_n`` together in mid-traffic ran twice, once in
``resets`` and once in ``reset_cases``. The first copy is left out, because
the second meets the same reset from a random state, with a map write in
flight, and checks every register that the first read.

The runs took these cycles, and these times in sign-off's bench check at the
top level (seconds from the simulator's own report). The machine is shared,
and the times move with its load: the run before had a load of about 6, the
run after one of about 16.

============== ============ ============ ========= =========
run            cycles       cycles       time      time
               before       after        before    after
============== ============ ============ ========= =========
smoke          5,407        4,557        0.40      0.47
sustained      52,387       52,387       4.95      3.80
virus          48,757       48,757       3.74      5.25
splits         38,847       35,047       2.98      2.49
zones          82,857       78,717       8.02      7.00
tracker_full   71,947       60,437       5.36      4.50
dram           142,867      137,127      12.36     10.02
errors         29,097       25,967       2.16      2.02
resets         131,547      95,197       10.61     6.77
ring           71,957       63,427       6.42      4.74
events         29,487       26,867       3.23      2.15
mbist          40,457       34,297       3.93      2.45
all            745,614      662,784      64.2      51.7
============== ============ ============ ========= =========

Sign-off's own total was 60 s before and 51 s after at the top, and 52 s after
at the partition, where the same runs are checked. Run back to back at one
machine load with sign-off's build settings, the twelve runs took 52.7 s before
and 42.5 s after, and the cycles, which do not move, fell by 11%. The total is
still above 40 s on a loaded machine. The rest of the time goes to appends
that the cases need at full length (the six zones of the ``dram`` run and the
257-sector zone of ``zones`` alone take 111,000 cycles), to register accesses
that now run at the ring's own latency, and to the virus and sustained runs,
whose lengths the power checks depend on.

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

- ``rst_n`` alone in mid-traffic with a burst half sent, and a ring read of
  channel 0 in the first ring cycle after it.
- A stale event after ``rst_n`` that must complete nothing.
- ``rst_n`` alone in each ring cycle of a map write at the top, and of a read
  of channel 0 but for the cycles in which channels 1 to 7 forward its response
  (see Run time). Each request gets exactly one response, right or an error.
- Requests to the top while ``rst_n`` is low, answered with an error.
- ``ring_rst_n`` alone in a ring transfer while traffic flows, and a request
  sent while it is low, which is ignored.
- ``ring_rst_n`` alone in each ring cycle of a write of ``DRAM_BASE``. The
  write was sent before the reset fell, so it must be performed.
- A request at the first allowed cycle after each kind of reset.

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
against each. With the runs as they stand, the bench catches 29 of the 30
mutants of the full draw and 18 of the 20 in control logic at the top, where
one more was proved to change no output and the ``read_ok`` mutant below was
set aside by sign-off's rule for changes that only a RAM's unused reads see,
and 29 of 30 and 19 of 20 in the partition. An earlier draw on the same RTL
kept the ``read_ok`` mutant as a survivor, at 17 of 20. The draws left the
survivors below. Each was taken to the
interface specification to see whether any legal input at the top can make
the mutant differ at an output. The partition level runs this same bench
with the partition where it stands, so its ports are driven by the top
there too.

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
``zae_flush_reader``,             bank 0's reader never takes a word straight  open. A direct take happens only when
``from_buffer[0]`` stuck at 1     from its read register, so a word that       a bank reader is exactly two reads
in ``take_direct`` (top)          arrives in the cycle in which it is due      ahead and the older read arrives in the
                                  would be kept twice                          cycle its word is due. No run reaches
                                                                               that: a copy of the RTL that reports
                                                                               every direct take saw none in the
                                                                               twelve runs
================================= ============================================ ======================================

The direct take is left as a known gap. The request hold keeps four reads of
each bank ahead whenever a burst is granted, and the Partition units page
counts two reads that a bank can lose before that burst ends, one at a change
of zone and one at a Zone Finish between two beats. Losing both in one bank
within that window, with both ports at full rate, is the case that would reach
a direct take. At the top a finish lands only at an append boundary, when a
FINISH from the ring is queued between two appends of the same channel. A
search outside the twelve runs put such a finish, of a zone holding one, two,
three, five, six or seven sectors, between appends of 20 to 25 and of 6
sectors, with none to three sectors already in the second zone, all at full
rate on both ports. At none of those 144 boundaries did a bank reader come
closer than three reads ahead, so the case that reaches a direct take is
still not known.

Memory BIST on the netlists
---------------------------

Sign-off's gate-level simulation runs every bench run, ``mbist`` among them,
on two netlists of each level: the synthesized netlist (``files.synth``) and
the final netlist of the routed database. Each netlist run starts four times,
from three random states of the flops, memories and bench variables and from
all ones. Sign-off names them ``test=mbist.seed1``, ``seed2`` and ``seed3`` for
the random starts and ``test=mbist.ones`` for all ones, under ``gatesim/synth``
and ``gatesim/final`` in the level's sign-off folder. The ``mbist`` run checks
that BIST is refused in traffic, then starts it through the ring on an
offline, drained channel and checks a pass, a stuck bit in channel 0, the same
bit stuck in the seven other channels at once, and traffic afterwards.

============ ================================= ======================================= =========
level        netlist                           RTL beside it                           result
============ ================================= ======================================= =========
partition    ``zae_channel`` synthesized       the top's logic                         passes
partition    ``zae_channel`` final             the top's logic                         passes
top          ``zae_top`` synthesized           the eight partitions                    passes
top          ``zae_top`` final                 the eight partitions                    passes
============ ================================= ======================================= =========

Each row passes from all four starts, in 40,457 cycles, and the first BIST
is seen done within 3,130 cycles of its start. At the partition level the
partition's netlist takes the place of its RTL, so the BIST engine and the
ring node are in gates and the SRAMs are their behavioural model. These runs
test the engine itself. At the top the partitions are RTL, so these runs test
BIST started and read through the top's ring root and ring path in gates.

These results come from the last whole sign-off runs of both levels, which
were made on the RTL before the current freeze (the RTL of commit
``5efccd2``). The ring root and node, the flush reader and the DRAM writer
have changed since, and the netlist runs have not yet been repeated on the
current RTL.
