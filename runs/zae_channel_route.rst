Routing the partition
=====================

This record covers the channel partition from the redrawn floorplan to the
final layout and its sign-off run. Every stage was run with ``NUM_CORES=6``
through its own make target, each on the content of the stage before it:

::

   make NUM_CORES=6 channel-timing
   make NUM_CORES=6 channel-cts
   make NUM_CORES=6 channel-grt
   make NUM_CORES=6 channel-route
   make NUM_CORES=6 channel-final
   make NUM_CORES=6 channel-abstract channel-routed-picture
   signoff run signoff/zae_channel.toml -j 6 --out <scratch folder>

Floorplan and placement
-----------------------

The tracker depth is 16. Synthesis gives 24,639 cells and 9,129 um2 with the
four SRAMs, and the floorplan check reads 54.0% over the new core of
126.144 x 133.92 um (496 rows). The die is 126.144 x 134.816 um. Its width is
657 M5 pitches, which leaves the top a channel of 10.176 um at a column pitch
of ten M7 strap pitches of 13.632 um, and its height keeps an MX copy on the
M6 grid. The 738 pins fit on the narrower north edge with M3 slots every six
tracks. The partition checks of the floorplan script all pass::

   PASS partition.utilization: 54.0% from synthesis over a core of 16893 um2, target 54.0% +- 2.0
   PASS partition.keepouts: 0 cells inside the 1.08 x 1.08 um keep-outs of 4 SRAMs
   PASS partition.sram_pairs: pairs face each other across 16.40, 16.40 um, ...
   PASS partition.pin_sides: 0 signal pins off the spine edge, broadcast pins west of flush pins
   PASS partition.layers: MAX_ROUTING_LAYER M6, shapes above M6: none
   PASS partition.free_bands: 699 of 2107 M6 tracks free in the abstract, in runs of [32], 0 free tracks under supply straps
   PASS partition.scan: 6 chains, 6525 flops, longest 1260, one clock each, none ends on a flop that takes a crossing

The top's checks were not run with this outline, since the top has not been
placed on it. Placed timing at the slow corner, with ideal clocks::

   timing: func setup WNS 123.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.0 ps with ideal clocks
   timing: capture setup WNS 123.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.0 ps with ideal clocks
   timing: shift setup WNS 640.3 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -4.0 ps with ideal clocks

Clock tree
----------

The tree is built with the slow and fast libraries loaded. The SRAM clock
pins are taken off the clock net before the tree is built and hung on the
nearest leaf of the register tree afterwards. The constraints are then read
again, so that the port budgets count from the tree's mean arrival, and setup
and hold are repaired at both corners with a hold margin of 10 ps. The
stage's own reading of the register arrivals (midpoint of early and late
latency)::

   cts: slow setup WNS 1.6 ps, TNS 0.0 ps; hold WNS 11.0 ps, TNS 0.0 ps
   cts: fast setup WNS 336.9 ps, TNS 0.0 ps; hold WNS 8.9 ps, TNS 0.0 ps
   cts: clk slow mean arrival 397.7 ps, range 365.7 to 431.7 ps (spread 65.9 ps) over 6299 registers, port registers within 31.9 ps of the mean (625)
   cts: clk fast mean arrival 226.8 ps, range 208.3 to 253.6 ps (spread 45.2 ps) over 6299 registers, port registers within 23.2 ps of the mean (625)
   cts: ring_clk slow mean arrival 139.4 ps, range 136.4 to 140.6 ps (spread 4.2 ps) over 226 registers, port registers within 2.6 ps of the mean (98)

Hold repair put in 3,372 buffers, most of them on scan hops between
neighbouring flops. OpenSTA's ``report_clock_skew`` reads 270 ps at the slow
corner, because it counts the clock gates' own clock pins, which sit early
in the tree.

Global route
------------

With the platform's layer adjustment of 0.25, global routing needed 30 extra
rounds and 11 minutes to clear overflow over the SRAMs, where only M6 crosses
them between its straps and the free bands. M6 is now adjusted by 0.05 and
the route ends without overflow after 2.3 minutes. Repair on global-route
parasitics then added 311 buffers for slew and 470 hold buffers::

   grt: slow setup WNS -0.8 ps, TNS -0.8 ps; hold WNS 27.1 ps, TNS 0.0 ps
   grt: fast setup WNS 331.2 ps, TNS 0.0 ps; hold WNS 7.9 ps, TNS 0.0 ps
   grt: clk slow mean arrival 421.6 ps, range 363.6 to 497.5 ps (spread 133.9 ps) over 6299 registers, port registers within 58.1 ps of the mean (625)
   grt: clk fast mean arrival 235.7 ps, range 197.7 to 305.4 ps (spread 107.7 ps) over 6299 registers, port registers within 38.0 ps of the mean (625)

The design then has 30,990 cells of 4,838 um2 (SRAMs, taps and fill left
out), 155 of them SLVT (0.5%).

The clock spread misses the 80 ps target. Sorted by the clock gate that each
register hangs behind, every gate's registers lie within about 10 ps of each
other, but the gates' means range from 367 to 470 ps, and the three entry
gates of the flush reader's first buffer spread their own registers over
100 ps. Those entries have registers in both SRAM channels, so each gate's
tree crosses the SRAMs, where the wires detour on M6. The tree builder
balances on straight wires and does not see the detour.

With clock wires estimated on M5, as planned, the first global route found
2,566 hold endpoints (worst -124 ps), and its hold repair did not converge in
25 minutes. With the platform's estimate it found 1,483 (worst -53 ps) and
finished. Two more trials on scratch copies of the tree, neither adopted,
measured the spread on global routes before repair: 223 ps for the tree
above, 183 ps for a tree built with ``-balance_levels``, clusters of 20 um
and obstruction awareness, and 184 ps after putting 422 delay buffers ahead
of the early clock gates and leaves, which raised the mean arrival by 90 ps.

Detailed route
--------------

Detailed routing of the globally routed database ran for two hours on six
threads and was stopped in its eighth iteration with 11 violations left. The
router's count after each iteration::

   [INFO DRT-0199]   Number of violations = 11901.
   [INFO DRT-0199]   Number of violations = 1951.
   [INFO DRT-0199]   Number of violations = 1609.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.

The first three iterations took 25 to 30 minutes each, and the stubborn-tile
iterations that followed took as long again without a change. Nine of the 11
are M3 spacing between a signal wire and the VDD or VSS via stacks that join
the M2 rails to the M5 straps, and two are shorts, one on M2 and one on M3 to
VSS (``5_route_drc.rpt-5.rpt``). No routed database was written, so the final
stage, the abstract from it, the routed picture and the full sign-off run
have not been run.

Sign-off checks run so far
--------------------------

The runs above used the ring node and flush reader of commit ``57c2747``,
whose bench still expected a tracker of depth 32, so its bench failed the
``tracker_full`` run there. On the merged sources of commit ``a2df147`` the
source checks pass in CI (``--only lock,design,bench,mutants,coverage``).

On a copy of the configuration that reads the globally routed database in
place of the final one (``--only crossings,sdc,constrained,exceptions,placement,macros,grid``)::

   PASS  placement    4 of 4 items passed, 12 s
   FAIL  grid         6 of 7 items passed, 29 s
           fail pins: 11882 supply pins are on no net of their kind (global_connect ties cells that were added late): ...
   PASS  macros       7 of 7 items passed, 38 s
   PASS  crossings    7 of 7 items passed, 68 s

The grid failure is of the clock and repair buffers, which the final stage's
``global_connect`` ties. The timing checks need extracted wires and could not
run on that database.

At the frozen RTL
-----------------

The same stages were run on main at commit ``bd86db3`` (ring node with 151
``ring_clk`` flops, registered chunk take in the flush reader), on six
threads. Synthesis gave 24,377 cells. The clock tree met setup and hold at
both corners::

   cts: slow setup WNS 23.6 ps, TNS 0.0 ps; hold WNS 14.1 ps, TNS 0.0 ps
   cts: fast setup WNS 391.3 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
   cts: clk slow mean arrival 402.8 ps, range 384.7 to 420.5 ps (spread 35.7 ps) over 6278 registers, port registers within 15.9 ps of the mean (626)

Global routing then crashed twice, at four and at six threads, in the hold
repair that follows it::

   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
   16# rsz::RepairHold::repairEndHold(sta::Vertex*, sta::LibertyCell*, double, double, bool) in /usr/local/bin/openroad.bin

A third run skipped the repair after global routing
(``SKIP_INCREMENTAL_REPAIR``). It ended without overflow, but without slew
repair on the routed long nets the slow corner missed by almost a clock::

   grt: slow setup WNS -996.3 ps, TNS -30354.4 ps; hold WNS -58.1 ps, TNS -124.1 ps
   grt: fast setup WNS -66.9 ps, TNS -528.3 ps; hold WNS -76.0 ps, TNS -7591.5 ps
   grt: clk slow mean arrival 418.1 ps, range 386.5 to 550.8 ps (spread 164.3 ps) over 6278 registers, port registers within 31.5 ps of the mean (626)

The setting was taken out again (commit ``885c64d``), and that run's detailed
route was stopped in its first iteration, since a flush reader fix was due
that changes the RTL. The next run repairs after global routing as before, and
if the crash comes back, it repairs slew and setup there and leaves hold to the
ECO stage on the routed database.

Clock spread after global routing
---------------------------------

The clock tree and global route were run again on the RTL of commit ``3054d40``
(frozen RTL, 6,278 registers on ``clk``), on six threads, to find why the
register spread grows from the tree to the global route and to remove the
crash in hold repair. You can list the slow-corner arrivals grouped by the
clock gate that each register hangs behind, for either stage::

   make NUM_CORES=6 channel-arrivals CHANNEL_ARRIVAL_STAGE=4_cts
   make NUM_CORES=6 channel-arrivals CHANNEL_ARRIVAL_STAGE=5_1_grt

Repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage no longer runs the flow's own repair after global routing
(``SKIP_INCREMENTAL_REPAIR``). Its hook repairs slew, capacitance and setup
on the global routes and routes the changed nets again. A second session,
loaded from ``5_1_grt.odb``, then repairs setup and hold at both corners and
writes the database again. That session never starts the detailed router's
pin access, in which hold repair crashed twice. ``make NUM_CORES=6
channel-grt`` ran to its end in 19.6 minutes, with 380 slew buffers after
routing and 355 hold buffers in the second session, which then repaired hold
only::

   grt: slow setup WNS -31.2 ps, TNS -145.8 ps; hold WNS 30.1 ps, TNS 0.0 ps
   grt: fast setup WNS 338.1 ps, TNS 0.0 ps; hold WNS 2.7 ps, TNS 0.0 ps
   grt: clk slow mean arrival 499.4 ps, range 432.7 to 649.9 ps (spread 217.3 ps) over 6278 registers, port registers within 66.7 ps of the mean (626)
   grt: clk fast mean arrival 277.6 ps, range 243.8 to 386.4 ps (spread 142.6 ps) over 6278 registers, port registers within 29.7 ps of the mean (626)

The session now repairs setup as well. Run once more on a copy of that
database, it added 17 hold buffers and met both corners::

   grt: slow setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 30.1 ps, TNS 0.0 ps
   grt: fast setup WNS 338.1 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

The full stage with that session has not been run from the tree again.

A clock gate for each SRAM channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run above was built with a copy of each clock gate whose registers lie
in more than one of the channels between the SRAMs, made before the tree so
that no gated tree has to cross an SRAM. Seven gates were copied: the three
entry gates of the flush reader's first buffer gave 107 registers each to a
copy in the first bank's channel, the three of its second buffer 40 each to
a copy east of the last SRAM, and the second read gate 11. The copies did not
help. The tree itself came out with a spread of 95.2 ps before repair, against
35.7 ps without them, and at global route the latest gates were all in the
first bank's channel::

   arrival: u_aligner/u_write_data_gate/u_icg                                        256 registers, mean 646.0 ps, 641.9 to 649.9 ps
   arrival: u_flush_reader/g_buffer\[0\].g_entry\[0\].u_entry_gate/u_icg_channel1    107 registers, mean 560.2 ps, 557.2 to 562.6 ps
   arrival: u_page_bank/g_read\[0\].u_read_gate/u_icg                                256 registers, mean 559.2 ps, 556.2 to 562.8 ps
   arrival: root                                                                    1342 registers, mean 511.1 ps, 500.2 to 532.9 ps

The write-data gate of the aligner was 538 ps at the tree and 646 ps at
global route. Its registers and those of the first read gate fill the first
bank's channel, which no gate copy changes. This suggests that the routes
inside the long channels, more than those across the SRAMs, add the delay.

Violations at the supply via stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 11 violations that the detailed route left all lie under an M5 strap,
within 0.1 um of its centre line and within 0.02 um of a row's rail, that is
on the M3 pad of a via stack from an M2 rail to the strap. Nine are spacing
between that pad and a signal wire's end, and the two shorts sit at the same
kind of place. Two changes might clear them. Neither has been tried,
since a detailed route takes 25 to 30 minutes an iteration here:

- ``REPAIR_PDN_VIA_LAYER`` lets the detailed router remove the supply vias
  that still break a rule after its last iteration. It names one cut layer
  (``V2`` or ``V3``), and whether the M3 pad of the other half of the
  stack goes as well has not been seen. The drop through fewer stacks needs
  checking too.
- In the power grid, fewer stacks from M2 to M5 (a via at every second rail
  crossing, or one cut column under each strap) leave the router more room on
  M3 beside the straps, at the cost of a new floorplan and every later stage.

Delaying the early branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within each clock gate the registers lie within about 10 ps of each other,
so the spread is between branches. After the tree, the clock tree stage now
puts BUFx2 buffers in front of each early branch, at a clock gate's clock
pin or at the input of a leaf buffer of the ungated tree, until the earliest
register of that branch comes within 50 ps of the latest register of all.
Each round counts about 20 ps a buffer, and three rounds on placement
parasitics put in 51 buffers. Timing repair follows as before. The tree's report, with the
gate copies above::

   cts_balanced: clk slow mean arrival 507.6 ps, range 488.3 to 542.5 ps (spread 54.2 ps) over 6278 registers, port registers within 19.3 ps of the mean (626)
   cts_balanced: clk fast mean arrival 289.6 ps, range 263.5 to 321.6 ps (spread 58.1 ps) over 6278 registers, port registers within 32.1 ps of the mean (626)

The tree was built on a scratch copy of the placed database with the
settings of ``make channel-cts``. Its global route, read by a hook that only
reports before any repair, halved the spread of the copies alone, but still
misses 80 ps at the slow corner::

   grt_unrepaired: clk slow mean arrival 522.6 ps, range 482.8 to 588.2 ps (spread 105.4 ps) over 6278 registers, port registers within 39.8 ps of the mean (626)
   grt_unrepaired: clk fast mean arrival 287.1 ps, range 261.4 to 339.6 ps (spread 78.2 ps) over 6278 registers, port registers within 25.7 ps of the mean (626)

The whole stage on that tree, with the second session repairing hold only,
met setup and hold at both corners, with 405 slew buffers and 452 hold
buffers after routing (34,296 instances)::

   grt: slow setup WNS 0.4 ps, TNS 0.0 ps; hold WNS 27.1 ps, TNS 0.0 ps
   grt: fast setup WNS 331.7 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps
   grt: clk slow mean arrival 522.6 ps, range 482.8 to 588.1 ps (spread 105.4 ps) over 6278 registers, port registers within 39.8 ps of the mean (626)

Two other trials were dropped. With clock nets allowed on M2 to M6 in place
of M4 to M6, the same tree's global route spread 136.4 ps at the slow
corner. Balancing on the global routes' parasitics instead, tried on the
earlier run's globally routed database, raised every branch by about 200 ps
(363.6 to 497.5 ps became 593.3 to 717.0 ps), and the branches that got no
buffer came later too. Its cause was not found, so branches are balanced on
placement parasitics only. At the balanced tree's global route, the latest
branches are again gates whose registers fill the SRAM channels::

   arrival: u_page_bank/g_read\[1\].u_read_gate/u_icg                                245 registers, mean 586.6 ps, 584.4 to 588.1 ps
   arrival: u_aligner/u_write_data_gate/u_icg                                        256 registers, mean 580.3 ps, 576.8 to 583.3 ps
   arrival: u_flush_reader/g_buffer\[1\].g_entry\[0\].u_entry_gate/u_icg             216 registers, mean 554.0 ps, 550.1 to 557.4 ps
The balancing without the gate copies has not been run.

Routed at the frozen RTL
------------------------

This section covers the first full pass of the partition at the frozen RTL
(the flush reader fix included), from synthesis to the final database and
its sign-off run, with the flow of commit ``19744f8``. The stages ran
``make channel-abstract NUM_CORES=6`` with the detailed router at 12 threads
(``ROUTE_CORES``). The partition's view from its global-routed database
(``make channel-abstract-grt``) was written on the way, so that the top could
build its tree on the partition's real insertion delay.

======================= ============ ============ ============ ============
stage                   setup SS     hold SS/FF   clk spread   time
======================= ============ ============ ============ ============
clock tree              +1.8 ps      +10.5/+9.6   54.2 ps      3.8 min
global route            +1.4 ps      +28.7/+2.6   98.2 ps      15.6 min
final (flow's report)   -38.6 ps     +20.2/+6.2   98.4 ps      4.8 min
======================= ============ ============ ============ ============

Hold repair after global routing added 182 buffers, and the slew repair 382.
Synthesis gives 25,174 cells (sign-off's count) and the final database 31,588
cells of 5,123 um2 without fill and taps, 0.7% of them SLVT.

The global route ended with no overflow (31.9% of the derated resources
used). The detailed route took 88.8 minutes. Its violations went 12,486,
2,053, 1,547, 125, 21, 5, 5 and 4 over the eight iterations, and the router's
last pass left none, so the via stack repair (``scripts/channel_via_repair.tcl``)
found nothing to remove::

   repair: 0 violations in the router's report
   repair: 0 supply vias removed
   repair: done

The band check passed on the routed database::

   bands: 22 free bands on M6
   bands: PASS, none of 32090 routed nets and no supply shape reaches into the free bands

Setup misses after detailed routing on 8 endpoints, from the flush reader's
``buffer_read`` registers to its ``fl_data`` outputs, which global routing had
met. An ECO on the extracted wires (slew and setup repair, with buffers on the
six scan outputs) met setup at +7.9 ps before routing again, but its detailed
route reached 387,621 violations in its first pass and was stopped. It is not
part of the flow. The likely cause is that the incremental global route ran
without the stage's layer settings, and this was not checked.

Sign-off
~~~~~~~~

``signoff run signoff/zae_channel.toml -j 4`` on this database took 42
minutes. Its last lines::

   figures: bench_cycles=49137 bench_host_rate_pct=99.979 synth_cells=25174 die_area_um2=17006 core_area_um2=16893 cell_area_um2=5122.6 wire_length_um=2.4612e+05 power_mw=27.941 period_ns=1 setup_slack_ns=-0.038598 hold_slack_ns=0.006231 timed_endpoints=44547 exceptions=8 excepted_endpoints=228 max_delays_ns=1
   SIGNOFF FAIL zae_channel (not signed off): 22 passed; failed: gatesim, structure, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Routing, DRC (on 37 of the die's 182 windows, as the tool draws them), LVS,
equivalence, the RTL match, crossings, power and IR drop passed. The drop
under the virus workload (27.94 mW at SS) is 0.190% on VDD and 0.175% on VSS
against the partition's share of 0.8%, both at the clock root buffer::

   ir drop/VDD pass 0.18952 % (at most 0.8), 1.19 mV at clkbuf_1_0__f_clk (95.796, 84.24)
   ir drop/VSS pass 0.17508 % (at most 0.8), 1.1 mV at clkbuf_1_0__f_clk (95.796, 84.51)

The failures and their causes:

============ =====================================================================================
check        cause
============ =====================================================================================
gatesim      every bench run failed from a random and an all-ones start at cycle 2: the bench
             judged ``cpl_valid`` before the power-up reset had acted. The bench now waits for
             the reset's eighth clk edge, as the interface states (``251c366``).
structure    ``test_mode`` is unread in the partition. It is now allowed with its reason.
slack        setup -38.6 ps at SS on 8 endpoints, as above
electrical   52 data pins over the 0.32 ns slew limit at SS (worst 0.542 ns on a repair net of 35
             loads in the flush reader), and the six ``scan_out`` ports have no output buffer
clocks       clock-pin slew 87.0 ps against 60 ps at TT on 7 registers of one flush reader gate
record       ``runs/signoff.csv`` had no row for the partition yet
============ =====================================================================================

Port skew passes at every corner, 33.9 ps at most against 50 ps.

The run was repeated with the bench fix and the allowed input, with
``--record``, on the same database (``signoff run signoff/zae_channel.toml -j 4
--record``, 48 minutes, commit ``3f87cd4`` with the bench of ``251c366``).
Gate-level simulation now passes all 24 items, and every failure left is on
the pending list::

   PASS  gatesim      24 of 24 items passed, 2836 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=48757 bench_host_rate_pct=99.979 synth_cells=25174 die_area_um2=17006 core_area_um2=16893 cell_area_um2=5122.6 wire_length_um=2.4612e+05 power_mw=27.965 period_ns=1 setup_slack_ns=-0.038598 hold_slack_ns=0.006231 timed_endpoints=44547 exceptions=8 excepted_endpoints=228 max_delays_ns=1
   SIGNOFF OPEN zae_channel (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR hot spots
~~~~~~~~~~~~

``make ir-hotspots`` lists the 20 worst 10 um tiles of each supply from
sign-off's own maps of that run (the top's part failed, since the top had no
sign-off run yet). The worst spots sit at the clock root buffer, the SRAMs'
supply pins and clock buffers in the middle of the register area, each at
most 1.3 um from a strap. No fix was made, since the drop is a quarter of the
partition's share::

   level        net  rank  x_um    y_um    drop_mv  drop_pct_vdd  instance
   zae_channel  VDD  1     95.80   84.24   1.194    0.1895        clkbuf_1_0__f_clk
   zae_channel  VDD  2     46.60   94.50   1.139    0.1808        clkbuf_leaf_72_clk_regs
   zae_channel  VDD  3     17.34   42.19   1.012    0.1606        u_page_bank/u_sram_0/u_ram
   zae_channel  VSS  1     95.80   84.51   1.104    0.1752        clkbuf_1_0__f_clk
   zae_channel  VSS  2     82.19   95.31   1.065    0.1690        clkbuf_3_4__f_clk_regs
   zae_channel  VSS  3     50.46   42.19   1.018    0.1616        u_page_bank/u_sram_1/u_ram

Repair after detailed routing
-----------------------------

The routed partition missed three sign-off checks, all on the frozen RTL. The
failing items of sign-off's report on that final database, by check, item,
status and text::

   slack       setup/func/SS   fail  -0.038598 ns (at least 0), u_flush_reader/buffer_read[0]$_SDFFE_PN0P_/QN to u_flush_reader/fl_data[79]$_SDFF_PP0_/D; 8 of 14483 endpoints miss, by 0.1444 ns in all
   electrical  slew/func/SS    fail  52 pins over; worst u_flush_reader/_11974_/B 0.542 ns (at most 0.32), u_flush_reader/_11976_/A1 0.542 ns (at most 0.32)
   electrical  port_buffers    fail  6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   clocks      slew/func/TT    fail  87.035 ps (at most 60), u_flush_reader/g_buffer[0].g_entry[3].entry[251]$_DFF_P_/CLK; 7 of 6943 pins over

The same items failed in shift and capture, and slew also at TT and FF.

``make channel-eco`` is a stage between the route repair and the final
database. It runs ``scripts/channel_eco.tcl`` on the repaired route
(``5_2_route.odb``) and writes ``5_4_eco.odb``. It is not yet a step of the
flow: ``channel-final`` still takes the routed database, and will take the
stage's output in place of the fill step's copy (metal fill is off on this
platform) once its route ends clean. Its steps are these:

#. A session of its own (``scripts/channel_extract.tcl``) extracts the routed
   wires into ``5_2_route.spef``.
#. The repair session reads that file into each corner over a placement
   estimate, so that a net that the repair changes is estimated again from
   its pins. Its slack then equals sign-off's.
#. It buffers the six ``scan_out`` ports with ``BUFx2``.
#. It mends the clock buffers whose registers see more than 50 ps of slew,
   the worst over the slow and fast corners (sign-off judges 60 ps at the
   typical corner). A buffer whose loads all lie more than 15 um away moves
   into their middle. A buffer with only some loads that far gets a twin on
   the same input, beside it, for those loads.
#. ``repair_design`` with 10% slew and capacitance margins, setup repair with
   a 10 ps margin, and hold repair with a 5 ps margin and the delay cells
   freed.
#. Detailed placement moves only the new, moved and resized cells, with every
   other cell locked meanwhile, and the incremental global route, which reads
   ``flow/channel/fastroute.tcl`` (M2 to M6 and the stage's capacities), routes
   the changed nets.
#. The wires of every net whose pins changed or moved are destroyed, and every
   other net loses its guides (kept aside), so that the detailed router routes
   only the changed nets and keeps every other wire.
#. The detailed router runs with ``ROUTE_CORES`` threads and up to eight
   iterations. The stage fails on any violation or open net left.
#. Fill, the database, and then a report on its extracted wires.

The stage's last line, ``eco: done``, is checked by make, and
``scripts/channel_bands.py`` checks the free M6 bands on its database.

Why the earlier ECO broke
~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier try's incremental global route ran without the stage's layer
settings, but its guides were not the cause: its router read guides on M1 to
M6 only (the guide region query above M6 was empty). The cause is the
extraction in the same session. ``extract_parasitics`` rewrites the wires in
the database, and the detailed router then reads them with thousands of
violations. The router's own check (``drt::check_drc``) on the routed
database as read found 306 violations, and after ``extract_parasitics`` in
the same session 74,627 (the report stops at 10,000 a type, with shorts,
spacing, minimum area and rectangle-only rules on every layer). The first
version of this stage, with the extraction in its session, stopped in the
same way as the earlier try, with 385,546 violations at 30% of the first
iteration (387,621 before). With the extraction in a session of its own,
the first iteration ended with 1,354.

The stage's run
~~~~~~~~~~~~~~~

``make channel-eco -o channel-route-repair NUM_CORES=4 ROUTE_CORES=8`` ran
the stage on the routed database of the previous section (``-o`` keeps make
from running the earlier stages, whose stamps belong to another work tree).
Beware ``make -n`` on the channel stages: make runs any recipe line that
calls ``$(MAKE)`` itself even then, so ``channel-grt`` and
``channel-route-repair`` ran their stage runner, whose sub-make only printed,
and the runner stamped both stages as done. Here that rewrote two stamps of
the copied build and no database. OpenROAD ran on 4 threads and the detailed
router on 8, on a machine whose
load stood between 20 and 29 on 15 cores. Before the repair, the stage's
report equals sign-off's slack::

   eco_before: slow setup WNS -38.6 ps, TNS -144.4 ps; hold WNS 20.2 ps, TNS 0.0 ps
   eco_before: fast setup WNS 327.4 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps
   eco_before: clk slow mean arrival 444.5 ps, range 393.3 to 491.7 ps (spread 98.4 ps) over 6792 registers, port registers within 33.9 ps of the mean (626)
   eco_before: worst clock-pin slew 90.7 ps, 23 pins over 50 ps

The 23 clock pins hang on four buffers. Three are leaf buffers of the
flush reader's first buffer entries, about 22 um from their registers, and
the fourth, ``clkbuf_leaf_72_clk_regs``, drives ten aligner registers beside
it and both SRAMs' clock pins at the foot of the die, 94 um away::

   eco: clock buffer clkbuf_leaf_72_clk_regs keeps 11 loads, its twin clock_twin_0 drives the 2 beyond 15.0 um: u_page_bank/u_sram_1/u_ram/clk u_page_bank/u_sram_0/u_ram/clk
   eco: clock buffer clkbuf_4_15__f_u_flush_reader\/g_buffer\[0\].g_entry\[3\].entry_clk moved from (39.26, 66.69) to (61.16, 85.45), the middle of its 5 loads

The buffers of entries 0 and 2 kept one load each within 15 um, so they got
a twin beside them for the other four, which leaves those four on the same
long wire. A twin in the middle of its loads would serve them better; that
has not been tried. Their slew was 62 ps at the slow corner, and sign-off
did not count them over at the typical one.

The repair on the extracted wires, before routing again: ``repair_design``
found 26 slew violations and inserted 13 buffers and resized 2 cells, setup
repair took the 12 endpoints under the 10 ps margin from -38.6 ps to an
estimated +12.4 ps with 3 buffers and 14 threshold swaps, and hold repair
added one buffer. In all, 43 instances were new, moved or resized, and 95
nets were to be routed again while 32,022 kept their wires.

The detailed route did not end clean, and the stage was stopped after 154.6
minutes without writing its database:

============ ===================================================================================
attempt      router
============ ===================================================================================
1            stopped at once on DRT-1231, ``u_aligner/wr_data[225]$_DFF_P_/SE`` without an
             access point (a kept scan enable net, ``net3738``); a scratch test that only
             buffered the scan outputs stopped on the same pin
2            with ``net3738`` routed again: 1,354 and 363 violations in the first two
             iterations, then DRT-1231 on ``u_flush_reader/out_word[3]$_SDFFE_PP0P_/SE``
             (``net3705``, another scan enable net) in the third
3            with both nets routed again: 1,725, 722, 715 and 678 violations in the first
             four iterations; stopped in the fifth
============ ===================================================================================

Pin access took about 7 minutes each time, and the first two iterations
about 24 minutes each, since the router visits the whole die in them. The
678 violations left after the fourth iteration were nearly all metal spacing
on M1 (202) and M2 (422), both as many as after the first iteration, so the
router was not clearing them.

A scratch session that repeated the stage's steps up to the route and then
ran the router's check found 300 violations, the 306 of the routed database
less six on destroyed wires, and none beside a new, moved or resized cell. So
the new cells do not meet the kept wires as placed. The spacing violations
come from the router's own wires to the touched nets, which it cannot clear
while every other net keeps its wires and has no guides to be routed by.

What was not run, and what to try next:

- ``channel-final``, ``channel-abstract`` and the sign-off runs
  (``--only slack,electrical,clocks,routing,equiv`` and the whole one), since
  the stage wrote no database. ``channel-final`` does not wait for
  ``channel-eco``, so the final database stays the routed one until the
  stage's route ends clean.
- Keeping the guides of every net, with only the touched nets' wires
  destroyed, as in the usual incremental recipe: the router may then move the
  neighbours that block it. A scratch run of that, with the extraction in its
  own session, gave track assignment to every net (139,885 vertical wires)
  and stopped on DRT-1231 at the same ``wr_data[225]`` scan enable pin, so
  that stop does not come from the missing guides. It was ended there, before
  a first iteration finished.
- Handing the router, together with the touched nets, every kept net with a
  wire or pin within a few tracks of a touched pin, with its guides back.
- A twin placed in the middle of its distant loads, for the flush reader's
  entries 0 and 2.

Closing in the main flow
------------------------

This section covers the partition from the clock tree on, with the repairs
that the ECO stage made moved into the flow's own stages. Every OpenROAD
session ran on three threads and the detailed router on four. The first runs
used the RTL of commit ``32170b4``; the flush reader's output select and the
ring node's held request word then landed on main, and the flow was run again
from synthesis on the merged RTL (see the end of this section)::

   make NUM_CORES=3 ROUTE_CORES=4 channel-grt
   make NUM_CORES=3 ROUTE_CORES=4 channel-abstract

On the RTL of ``32170b4``, placement was unchanged and its slow-corner timing
with ideal clocks was::

   timing: func setup WNS 118.0 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -6.3 ps with ideal clocks
   timing: capture setup WNS 118.0 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -6.3 ps with ideal clocks
   timing: shift setup WNS 606.9 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -6.3 ps with ideal clocks

Clock wires against their estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage estimated clock wires at the platform's 51 ohm/um and
0.145 fF/um. The global router routes only the nets above the leaves on the
clock layers (M4 to M6). A leaf net, which drives registers, is routed as a
signal. On the globally routed database of the previous section, the route
guides of the clock nets were, in um of guide by layer::

   nets                   M2       M3       M4      M5      M6
   230 above the leaves      547      591   2,968   3,549     177
   489 leaves             11,020   10,302   1,479     113      93

So the upper nets ran at about 20 ohm/um (M4 has 20, M5 19) and the leaves at
36 to 46 ohm/um with more capacitance. Timed on the same database, once with
the placement estimate and once with the global routes, the delay of each
clock net stage (from its driver's input to its latest sink) fell by 1.1 ps on
average over the 211 nets routed mostly above M3 and rose by 2.0 ps over the
507 routed mostly on M2 and M3.
The register arrivals went from 455.1 to 509.4 ps (spread 54.2 ps) on the
estimate to 431.7 to 529.9 ps (98.2 ps) on the routes. Branches with long
upper nets came early, and branches with long leaves in the SRAM channels
came late. The stage's database itself did not change them, since the placement
estimate on the globally routed database gave 455.7 to 509.4 ps, as at the
clock tree.

The clock tree stage now estimates clock wires with the M4 and M5 figures
(``set_wire_rc -clock`` with horizontal and vertical values), and sink
clusters of at most 20 um keep the leaf nets, which the estimate misses, short.

Clock gates and the tree builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_tree_synthesis`` moves each clock gate to the middle of its tree. A
scratch session on the placed database placed the gate of the flush reader's
first buffer entry at the mouth of its channel, (32.6, 86.3) um, and found it
at (46.6, 44.1) um after the tree, over the SRAM beside the channel, and the
legaliser then put it at (39.9, 42.9) um, half way down the channel. The
first run of the new settings (gates as the tree builder left them) then put
two gates from each side of that SRAM on one leaf net of the gates' tree.
Estimated as a straight 22 um across the SRAM, the net was routed round its
north end over about 270 um, and its stage grew from 69.8 to 171.2 ps::

   grt_setup: clk slow mean arrival 442.3 ps, range 408.8 to 665.1 ps (spread 256.3 ps) over 6792 registers, port registers within 32.2 ps of the mean (626)

The stage now places each gate among its registers (at their middle when most
of them lie north of the SRAMs, else at the north mouth of the channel that
holds most of them), legalises it, and holds it FIRM through the tree. The
gates are free again after it. Each channel's gate tree then starts at the
channel's open end. The tree builder can still put a leaf buffer across an
SRAM from its registers (see the end of this section).

Balancing on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier record found that balancing on global-route parasitics raised
every branch by about 200 ps. One round of the balance, run on the previous
section's globally routed database, with the global routes estimated before
and after and both with and without the stage's layer settings, did not show
it. It put 34 buffers in front of 31 early branches and moved the register
arrivals from 431.7 to 529.9 ps to 473.0 to 529.9 ps, and the latest register
did not move.

The first run on the merged RTL showed it again, and its cause. A branch was
then the clock pin of the gate above a register, and the registers under one
gate spread by up to 120 ps on the routes. Every branch whose earliest register
lay more than 50 ps before the latest register of all got buffers, the branch
that held the latest register too, so that register moved up with the others
in every round::

   balance: round 1, registers from 491.7 to 616.8 ps, 133 of 133 branches early
   balance: round 2, registers from 554.4 to 694.0 ps, 133 of 133 branches early
   balance: round 3, registers from 641.2 to 777.1 ps, 133 of 133 branches early
   balance: 1252 clock buffers put in front of early branches
   grt_balanced: clk slow mean arrival 753.8 ps, range 730.4 to 854.1 ps (spread 123.7 ps) over 6980 registers, port registers within 22.2 ps of the mean (626)

A branch is now the input of the leaf buffer that drives a register (or the
gate's clock pin where a gate drives registers directly), and no branch gets
more delay than lies between its own latest register and the latest of all.
A second balance on the same database also created no instance, since the
balance after the clock tree had named its buffers ``clock_balance_N``
(``dbInst_create`` gives NULL for a name in use), so each stage now gives its
balance buffers a prefix of its own.

The stage's global route now balances once more on its own routes, in a
session of its own between the route and the hold repair
(``scripts/channel_grt_balance.tcl``). In the stage's session, setup and
slew repair after the balance stopped with
``[ERROR EST-0104] inconsistent parasitics state``, as did a scratch
``repair_timing`` after a balance in one session. Read afresh from the
written database, the repair ran.

Clock layers and the spacing rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tree's spacing rule on every clock net (``-apply_ndr full``),
clock layers limited to M4 and M5, and the gates at the channel mouths, the
global route had overflow left after its 30 extra rounds and began them
again, and it was stopped. The rule is back on the root nets only
(``-apply_ndr root_only``) and clock nets may use M4 to M6, which routed
without overflow.

Margins and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Setup lost 40.0 ps from the global route (+1.4 ps) to the routed and
extracted database (-38.6 ps) in the previous section. Timing repair at the
clock tree and the global route now aims 40 ps above zero
(``SETUP_SLACK_MARGIN``), and ``repair_design`` runs with 20% slew and
capacitance margins after the tree and after the global route. The six
``scan_out`` ports get a ``BUFx4`` beside their pins before the tree, after
the stitch, and the buffer drives the port alone and is kept from timing repair.
Each SRAM clock pin gets a buffer of its own beside the pin, a twin of the
nearest leaf buffer on that buffer's input. The nearest leaf buffers stood
29.8, 13.4, 4.7 and 2.4 um from the four pins.

Slow clock pins after the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sink cluster can still reach from a channel to registers north of the next
SRAM. On the global routes of the run below, nine clock pins of the flush
reader's first buffer entries saw more than 55 ps of slew at the slow corner,
the worst 122.0 ps, all on leaf nets whose buffer stood in the first bank's
channel at (39.3, 66.7) um with four of its five registers at about
(62, 86) um. The balance session now first gives each leaf buffer with a
register over 45 ps a twin on the same input, in the middle of its registers
that lie more than 15 um away, or moves the buffer there when all of them do.
On a copy of that run's globally routed database this made one twin and one
move. The worst clock-pin slew fell to 38.8 ps at the slow corner, and the
register spread from 53.1 to 42.9 ps, before any balance buffer.

Stage figures on the RTL of ``32170b4``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack is the stage's own report at the slow and fast corners; spread is that
of the registers' clock arrivals (midpoint of early and late latency) at the
slow corner. The global route had no overflow after 11 extra rounds, with
32.3% of the derated resources used.

============================= ============ ============= ============ =========
stage                         setup SS     hold SS/FF    clk spread   time
============================= ============ ============= ============ =========
clock tree                    +67.6 ps     +29.0/+9.8    54.5 ps      4.2 min
global route, before repair   -878.8 ps    -86.9/-52.5   122.3 ps
after slew and setup repair   +46.7 ps     -96.3/-52.5   122.3 ps
after the balance             +0.6 ps      -51.8/-24.4   54.8 ps
after setup and hold repair   +40.1 ps     +19.5/+8.0    53.1 ps      30.5 min
============================= ============ ============= ============ =========

Slew repair after the global route found 309 violations with its 20% margin.
The balance put 250 buffers in front of early branches in three rounds and
raised the mean register arrival from 475.6 to 540.7 ps, since the latest
branch lay 122 ps after the earliest. The database then had 36,134
instances. Its detailed route was started and stopped after the RTL changes
landed on main, so the loss from the global to the detailed route has not yet
been measured on this flow.

Stage figures on the merged RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of main at ``99a8ec9`` (flush reader output selects copied per
16-bit slice, ring node request word held while the handshake is busy) was
merged, and the partition ran again from synthesis with the flow of
``162d6e9``. Synthesis gave 25,342 cells, and the tree has 6,980 registers on
``clk`` under 50 clock gates. Placed timing at the slow corner, with ideal
clocks::

   timing: func setup WNS 125.6 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -8.5 ps with ideal clocks
   timing: capture setup WNS 125.6 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -8.5 ps with ideal clocks
   timing: shift setup WNS 662.5 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -8.5 ps with ideal clocks

============================= ============ ============= ============ =========
stage                         setup SS     hold SS/FF    clk spread   time
============================= ============ ============= ============ =========
clock tree                    +41.0 ps     +10.9/+9.8    65.0 ps      5.0 min
global route, before repair   -770.8 ps    -181.2/-181.1 184.0 ps
after slew and setup repair   +40.3 ps     -177.9/-178.5 183.0 ps     23.6 min
after the twins and balance   -99.2 ps     -77.6/-68.1   65.0 ps
after setup and hold repair   +21.2 ps     +1.3/-1.5     67.2 ps      17.2 min
============================= ============ ============= ============ =========

The clock tree's balance, now by leaf, put 138 buffers in front of early
leaves. After the global route, slew repair found 207 violations with its 20%
margin and inserted 424 buffers. The global route had no overflow after its
extra rounds, with 32.4% of the derated resources used. The balance session
moved six leaf buffers among their distant registers and made no twin, and
its three rounds put 2,639 buffers in front of early leaves, since the latest
registers lay 183 ps after the earliest. That raised the mean arrival at the
slow corner from 505.3 to 643.5 ps. The latest registers were those of the
flush reader's first buffer entries (about 650 to 685 ps after the balance).
Speeding up those branches, in place of delaying every other one, has not
been tried.

Setup and hold repair after the balance reached only +21.2 ps of its 40 ps
setup margin, and left two fast-corner hold endpoints at -1.5 ps (-2.2 ps in
all). The database has 40,155 instances::

   grt: slow setup WNS 21.2 ps, TNS 0.0 ps; hold WNS 1.3 ps, TNS 0.0 ps
   grt: fast setup WNS 301.1 ps, TNS 0.0 ps; hold WNS -1.5 ps, TNS -2.2 ps
   grt: clk slow mean arrival 645.4 ps, range 628.2 to 695.4 ps (spread 67.2 ps) over 6980 registers, port registers within 33.5 ps of the mean (626)
   grt: clk fast mean arrival 339.7 ps, range 320.9 to 377.8 ps (spread 56.9 ps) over 6980 registers, port registers within 18.2 ps of the mean (626)

On these routes 29 clock pins saw more than 55 ps of slew at the slow corner,
the worst 300.2 ps, on the leaf of the flush reader's entry 0 of its first
buffer. The tree builder had put that leaf buffer at (60.0, 54.5) um, in the
channel east of the first bank's second SRAM, and its five registers at about
(34.6, 43.2) um in the channel west of it, so the net runs round the SRAM's
north end. The balance session skipped the buffer, because a dummy load of the
tree stood beside it. It now moves such a buffer to its registers together
with the tree's dummy loads. A detailed route of this global route was started
and stopped for that, and the global route and the stages after it were
started again with the fix (``make NUM_CORES=3 ROUTE_CORES=4
channel-abstract``). Their figures, the loss from the global to the detailed
route, and the sign-off runs are not part of this record yet.
