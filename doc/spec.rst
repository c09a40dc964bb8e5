Zone append engine specification
================================

The zone append engine takes Zone Append commands from the host interface,
places each command's sectors at its zone's running byte offset in a flash
page image, stages the image in on-chip page banks, writes every full 2 KiB
chunk to the DRAM write buffer, and returns each append's completion once the
flash sequencer reports its data programmed together with every page paired
with it on its wordlines. Eight identical channel partitions place, stage and
track. The top maps open zones to channels, broadcasts commands and data,
arbitrates chunk flushes onto one AXI4 write port, distributes
program-complete events and merges completions.

The design is built in ASAP7 with OpenROAD-flow-scripts and closes at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and for
hold also at the fast corner.

The ports, registers and cycle rules are in the interface page. The signals
between the partition's units are in the units page. This page gives the
design's structure, rates, sizes and budgets and how they were derived.

Rates
-----

The host link delivers 32 GB/s, which at 32 bytes a beat needs one beat a
cycle at 1.0 GHz. The whole engine takes one host beat a cycle, and the DRAM
write port carries one beat a cycle, so the flush rate equals the fill rate.

A protected sector of 4,104 bytes is 128.25 beats, so one beat in 128.25 on a
channel that receives a long append is split across a plane-page boundary.
Page boundaries lie on 32-byte words, so a split changes which chunk and page
a word goes to but never its rotation. A partition takes a beat in every
cycle, with no bubble at a split or at a command boundary.

The event path from the north port to the completion port takes 9 cycles of
the 10 allowed:

===== ==================================================
cycle register
===== ==================================================
1     north port register
2     spine column register
3     partition ``ev_`` register
4     tracker compare
5     tracker return register
6     partition ``cpl_`` register
7     spine merge register
8     merge arbiter
9     completion port register
===== ==================================================

A beat passes the partition's port register (cycle 1), aligner stage A (2)
and stage B (3), and reaches the bank write register (4). The SRAM takes it
at the edge that ends cycle 4, inside the limit of 6 cycles for every complete
word.

Flush path
----------

Each partition sends its chunk as 64 beats at fixed run edges after its
grant. The top's DRAM writer collects the beats in a chain with one stage for
each column, so that every column's beats take the same number of run edges
to the east end. A buffer of three entries behind the W port register absorbs
the stall's round trip, and the registered ``fl_stall`` holds every stage and
reader while the buffer fills.

The writer's clock gates get their enables from its own registers only. A
gate's clock pin sits about 300 ps ahead of its registers in the clock tree,
so an enable from a partition's ``fl_valid`` pin or from ``dram_wready`` has
too little of the cycle left. For each column the writer follows the
partition's output from the grants (``column_valid``), as the interface fixes
the run edge of every beat, and an assertion checks it against the column's
``fl_valid`` pins. A beat that reaches the east end is written into the entry
at the buffer's write pointer whether or not it goes straight to the port. The
W port register is clocked whenever a beat may load and keeps its beat through
its data input while ``dram_wready`` is low. The buffer count, the read pointer
and ``dram_wvalid`` have their next values worked out for both levels of
``dram_wready``, which arrives 500 ps into the cycle and only selects between
them.

Clocks, resets and modes
------------------------

==========  ==========  ==========  =========  =========
mode        clk         ring_clk    scan_en    test_mode
==========  ==========  ==========  =========  =========
func        1.0 ns      10 ns       0          0
shift       10 ns       10 ns       1          1
capture     1.0 ns      10 ns       0          1
==========  ==========  ==========  =========  =========

The two clocks are asynchronous. Signals cross only through ``zae_sync`` (two
flops) and four-phase handshakes whose data is held stable while the request
crosses. Each crossing is bounded by a maximum delay of 1.0 ns.

Both resets are synchronized at the top and reach each partition as
synchronous resets through one register stage per column. Every flop is a scan
flop with a synchronous reset where it has one, because ASAP7 has no scan flop
with an asynchronous reset. Datapath registers carry no reset.

Every flop is on a scan chain, and each chain stays in one clock domain, so no
lockup latch is needed. A partition has five ``clk`` chains and one
``ring_clk`` chain. The top has six ``clk`` chains of its own and one
``ring_clk`` chain that runs through the top and all eight partitions, so
``scan_in`` and ``scan_out`` are 47 bits wide. No chain is longer than 1,600
flops or ends on a synchronizer's first stage. Clock gates are
``zae_clock_gate`` cells with their test enable on ``scan_en``.

Budgets
-------

=================================== ============================================
budget                              value
=================================== ============================================
cells, partition                    about 24,000 plus four SRAMs
cells, top                          about 15,000, no SRAM
port delays, func and capture       host 450 ps in, completions 400 ps out,
                                    events 400 ps in, DRAM port 500 ps, ring
                                    4 ns, each direction
port delays, shift                  scan ports and ``test_mode`` 4 ns
partition ports                     registered inside, 40% of the period outside
uncertainty                         setup 30 ps, hold 8 ps, every clock and mode
skew                                80 ps in a partition, 100 ps through the
                                    hierarchy
threshold voltage                   SLVT at most 28% of cells, RVT first
IR drop at the virus power          partition 0.8%, top 1.6%, each rail
=================================== ============================================

The IR limit of 3% holds at 1.25 times the virus power. Static drop is linear
in current, so that is 2.4% at the virus power, shared as 0.8% inside a
partition and 1.6% from the bumps to the partition pins.

Port delays count from the mean clock arrival at each level's registers, and
every port register lies within 50 ps of that mean.

Floorplan
---------

The partition is 126.144 x 134.816 um, sized for 54% starting utilization
at ``TRACKER_DEPTH`` 16. Its width is 657 M5 pitches of 0.192 um, and its
height lies 0.032 um above a multiple of the 0.064 um M6 pitch, so a mirrored copy keeps every track on the top's grid. The four SRAMs
stand against the south edge in two facing pairs, each pair's pin edges 16.4 um
apart around the bank's register channel. The ingress, aligner, tracker and
flush reader fill the band along the north edge, which faces the spine and
holds every pin, with broadcast pins to the west and flush pins to the east.
The 738 pins take M3 slots every six tracks along that edge.
The partition routes on M1 to M6. On M6 it uses 64 of every 96 tracks and
leaves 32 free as horizontal bands for the top's routing over it.

The top is 546.624 x 315.072 um. The partitions stand in two rows of four, the
south row in R0 and the north row in MX, so each pin edge faces the spine. The
column pitch is 135.936 um, which is 12 pitches of the top's M7 straps, and
the channels between columns are 9.792 um. Every partition origin lies on a
0.576 um grid, on which the router finds the partitions' M3 pins. The spine
is 32.992 um tall, which gives the buses along it room in global routing,
and the strips along the edges are about 6.1 um. The host and completion pins sit
on the west edge and the DRAM pins on the east edge, on M4 and M6 over 120 um
centred on the spine. The events enter on the north edge, and the ring, scan,
clocks and resets on the south edge.

Power
-----

The partition has M1 and M2 rails, M5 straps every 2.88 um that also join the
SRAMs' supply stripes, and M6 straps in its used bands, which are its supply
pins. The top has M7 straps every 11.328 um that land on the partitions' M6
straps, M8 straps and M9 straps under a 50 um alternating VDD and VSS bump
array.
