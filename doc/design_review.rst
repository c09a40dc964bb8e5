Design review
=============

The plan was reviewed against the requirements before design work began. The
reviewers worked concrete cases through it and reported each fault with its
failing case. A second review of the plan added cases S1 to S4, and the bench
found S5 after the RTL was written. The table keeps each finding, its fix in
the specification and the test or run that covers it. Bench runs are named as ``+test=NAME``.

=== ======================================== ======== ============================================== ==============================
id  failing case                             severity fix                                            covered by
=== ======================================== ======== ============================================== ==============================
R1  One-sector appends to one zone fill the  high     Zone Finish from the ring pads and flushes the  ``tracker_full``, ``virus``
    tracker before unit 2 fills, so no event          open chunk and closes the zone; a status
    frees an entry and the host stream stops          register shows a full tracker and its head
                                                      slot; the interface page states which append
                                                      sizes stream without a finish
R2  A partition cannot refuse a command      high     admission moves to the top (credits per        ``tracker_full``, ``dram``
    whose data already follows, and a long            channel, capacity in the zone map); each
    DRAM stall overruns the chunk buffers             partition drives a registered stop that holds
                                                      ``host_data_tready`` low
R3  A zone that ends inside a chunk never    high     the top finishes a zone when it reaches its    ``zones``, ``errors``
    flushes it; appends past capacity block           capacity; appends past capacity, with zero
    the channel; a late event completes a             sectors or to an unknown zone complete at once
    re-opened slot's appends                          with an error; a slot opens only when idle
R4  Flush beats of two columns collide at    medium   equal latency from every reader to the east    ``dram``, ``virus``
    the east end at a burst hand-over                 end, fixed read latency after a grant, a
                                                      registered stall with a small skid buffer
R5  A write error is lost once the chunk is  medium   a write error marks the zone, whose appends    ``dram``, ``resets``
    freed; a core reset in mid-burst leaves           complete with WRITE_ERROR until it is
    beats and responses behind                        finished; the DRAM write port resets with
                                                      ``rst_n``
R6  BIST started on a streaming channel      medium   BIST starts only on an offline, drained        ``mbist``
    corrupts buffered chunks                          channel and is refused otherwise; the free
                                                      list is rebuilt afterwards
R7  The partition outline is too small for   medium   outline derived from the first synthesis at    floorplan check in CI
    its cells at 54%                                  54% with room for ``TRACKER_DEPTH`` 48
R8  The top's registers are clocked 200 ps   medium   the top's tree balances to the partitions'     ``make skew`` (flat, through
    before the partition registers that they          registers, using their measured insertion      the hierarchy)
    talk to                                           delay
R9  An append's tail bytes wait in the       low      the 6-cycle limit applies to each complete     ``splits`` checks the data;
    residue register beyond 6 cycles                  32-byte word; tail bytes wait in the residue   beat latency proof
                                                      register until completed or finished           (``make formal``)
R10 Scan chains exceed 1,600 flops           low      five ``clk`` chains and one ``ring_clk`` chain floorplan and scan check in CI,
                                                      per partition, six and one at the top; the     ``make check-scan``
                                                      ring node takes its handshake words without
                                                      synchronizer stages, which keeps the ring
                                                      chain through all partitions under the limit
R11 About 340 side-edge pins do not fit the  low      6 um strips on the west and east edges, pins   floorplan check in CI
    spine's span                                      on M4 and M6 over about 120 um
R12 Partition copies lie off the routing     low      column pitch on the 0.192 um grid and the M7   floorplan check in CI
    grids                                             strap pitch, height chosen for the MX copy
S1  A DRAM ``wready`` high every second      medium   the reader keeps reading the free bank into    ``dram``, flush reader proof
    cycle, with writes alternating banks,             its buffer during stalls, and only its output
    starves one bank and sends wrong data             freezes
S2  A Zone Finish overtakes an append that   high     Zone Finish goes through the top: the map      ``errors``, ``zones``
    waits for a credit, which is then                 entry turns FINISHING, admitted appends end,
    admitted to a closed zone                         the finish follows them on the broadcast, and
                                                      a waiting descriptor is looked up again every
                                                      cycle
S3  After ``rst_n`` alone, an event from a   high     the integration notes require the flash        ``resets``, ``events``
    program started before the reset                  sequencer to discard, at ``rst_n``, the events
    completes a new append                            of programs started before it
S4  The virus spreads traffic over eight     medium   the virus run adds a phase of page-splitting   ``virus``
    channels, so one partition's datapath             appends at full rate to one channel, and the
    switches at an eighth of its possible             partition's drop is judged on that activity
    rate
S5  A channel streams zones back to back at  high     the reader holds ``fl_req`` during a burst     ``dram`` (six zones of one
    full rate; each change of zone writes a           until it has four words of each bank read      channel back to back)
    bank two cycles running and costs its             ahead, and each bank keeps four buffer words
    flush reader a read for good, so after
    five changes a wrong word reaches DRAM
=== ======================================== ======== ============================================== ==============================

The latency of R9 is proved rather than simulated, because the bench cannot
see SRAM writes. The beat latency proof shows without bound that a bank writes
exactly four cycles after the port operation that completed the word, and
bounded tasks check the written address and data. Versions with one and three
extra port stages fail it, as expected.

Test plan
---------

The testbench serves both levels with the twelve runs named in the table
above. The Test plan page lists what each run checks, among them the resets
at their minimum length, the ring reset window and a write error after an
event. Sign-off also draws mutants from the RTL at each level and runs the
bench against each of them. A mutant that every run passes gets a test that
catches it, or is listed with the reason why no test at the top's ports can
see it.

The ``wide_offset`` run streams 8,192 sectors into one zone of channel 0 and
checks the completion offsets of the two appends behind them, whose bit 13 is
set. No shorter stream reaches such an offset, so the run takes about 1.05
million cycles, 73 s on its own, against the 40 s that all of sign-off's runs
share. It therefore stays outside sign-off's twelve runs, and you run it with
``make sim-wide-offset``. Sign-off's draw still counts the bit 13 mutant as a
survivor. A copy of the RTL with that bit held at 0 fails the run.

The survivors of the last draws, with what each changes and why no run
catches it, are in the Test plan page under Mutant survivors. One of them, the
flush reader's direct take, is still open: no run reaches it, and a search for
the traffic that would reach it found none.
