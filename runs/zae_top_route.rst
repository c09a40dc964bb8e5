Clock tree and routing of the top
=================================

This record covers the top's clock tree, global route and detailed route at
commit ``83c2c24``, run with ``NUM_CORES=4``. The routed partition abstract was
not ready, so every figure here uses the partition's abstract at the new
outline (126.144 x 134.816 um), written by ``scripts/channel_abstract.tcl``
and ``scripts/channel_abstract_lef.tcl`` from the partition's clock tree
database. Those views time the partition's ports against an ideal clock at its
pin. Their clock-to-output arcs were therefore raised, and their setup and hold
checks moved, by the partition's insertion delay at each corner (306.6 ps at
SS, 167.0 ps at FF on ``clk``, 98.2 ps and 54.4 ps on ``ring_clk``), so that
the top sees the partition's registers where they are. The figures are
estimates until the stages are run again on the routed abstract.

Floorplan
---------

The partitions now stand on a 0.576 um grid, the common pitch of the M3 and
the M5 to M7 tracks. On the 0.192 um grid the router found no access point for
``bc_data[0]`` of the partitions in columns 0 and 1, whose M3 tracks fell off
the top's. The die is 546.624 x 311.04 um, with a column pitch of 135.936 um,
9.792 um channels and a 29.024 um spine.

Clock tree
----------

``flow/top/clock_trunk.tcl`` draws each clock's trunk from its pin at the
middle of the south edge up the middle channel to the spine's centre, and along
the spine in an H to one tap a column. Each tap drives its column's two
partition pins, one buffer for its registers and one for its clock gates. The
tree builder grows only the nets below those buffers and the gated nets.
``flow/top/clock_balance.tcl`` then lines every group of top registers up with
the partitions' registers, which lie the partition's insertion delay behind
its pin. It puts chains of ``BUFx2`` cells in front of clock gates, register
trees and partition pins, about 25 ps a buffer at SS, and judges the slow
corner. The constraints are then read again on the built tree and timing is
repaired at both corners.

``make top-cts`` took 7.2 minutes. Its own report lines, before and after
balancing and after repair:

::

   report: cts_tree clk slow top registers 7258, 420.2 to 669.7 ps, mean 528.7 ps; partition registers 595.7 to 596.9 ps (insertion 306.6 ps); spread through the hierarchy 249.5 ps
   report: cts_before_repair clk slow top registers 7258, 622.5 to 725.4 ps, mean 686.5 ps; partition registers 675.9 to 683.1 ps (insertion 306.6 ps); spread through the hierarchy 102.9 ps
   report: cts slow setup WNS -34.9 ps, TNS -124.2 ps; hold WNS 10.5 ps, TNS 0.0 ps
   report: cts fast setup WNS 200.8 ps, TNS 0.0 ps; hold WNS 7.1 ps, TNS 0.0 ps
   report: cts clk slow top registers 7258, 622.5 to 725.4 ps, mean 686.8 ps; partition registers 675.9 to 683.1 ps (insertion 306.6 ps); spread through the hierarchy 102.8 ps
   report: cts clk fast top registers 7258, 356.0 to 418.8 ps, mean 390.4 ps; partition registers 387.3 to 394.5 ps (insertion 167.0 ps); spread through the hierarchy 62.8 ps
   report: cts ring_clk slow top registers 95, 383.7 to 392.6 ps, mean 388.7 ps; partition registers 380.7 to 383.2 ps (insertion 98.2 ps); spread through the hierarchy 12.0 ps
   report: cts ring_clk fast top registers 95, 236.2 to 241.0 ps, mean 238.6 ps; partition registers 233.9 to 235.5 ps (insertion 54.4 ps); spread through the hierarchy 7.1 ps
   [INFO RSZ-0046] Found 4027 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6728 hold buffers.

The spread is the range of register arrivals, each the midpoint of its early
and late latency, with the partitions' registers counted at their pin's
arrival plus the insertion delay. It was measured on placement parasitics.

=============================== ============ ============
figure                          SS           FF
=============================== ============ ============
setup WNS, flow constraints     -34.9 ps     +200.8 ps
setup TNS                       -124.2 ps    0
hold WNS                        +10.5 ps     +7.1 ps
clk spread, top and partitions  102.8 ps     62.8 ps
ring_clk spread                 12.0 ps      7.1 ps
=============================== ============ ============

The clock tree left 32,305 cells of 5,101 um2 (23,433 cells of 4,290 um2
after placement): 1,603 tree buffers, 509 balancing buffers and 6,728 hold
buffers. The setup misses are the enables of the DRAM writer's clock gates
(``u_dram_writer.u_port_gate`` and ``g_buffer[0..2].u_gate``). A clock gate is
clocked ahead of its registers by its own tree, which its enable path loses.
The clk spread at SS misses the 100 ps target by 2.8 ps. The balance aligns
the groups' means within a buffer, but the trees of the widest gated nets
(``u_dram_writer.g_stage[0..2]``, 257 registers each) spread by up to 75 ps
inside themselves. Before repair the worst hold paths ended at the host
ingress's data registers (``u_host_ingress.bus_data``), 108.7 ps short at SS.

Global route
------------

With the platform's adjustment of a quarter on M2 to M7, the global router
still had overflow after 10 of its 30 extra iterations, 21 minutes into the
stage, and was stopped. A tenth, set in ``flow/top/fastroute.tcl`` before the router starts,
raised the derated capacity by about 15 points on each layer. That run was
still removing overflow when this record was written, so neither the overflow
nor the detailed route is known yet.

A count of net bounding boxes on the clock tree database shows where the
demand lies. A vertical cut at x = 150 um is crossed by 1,561 nets, and cuts
between 100 and 400 um by 914 to 1,245. In the spine the horizontal layers
offer about 1,800 tracks (M2, M4 and M6 over 29 um), and the cells' own wiring
takes much of M2; the free M6 bands over the partitions can take the rest
only through M7. A taller spine (the floorplan check allows up to 33 um),
routability-driven placement (``GPL_ROUTABILITY_DRIVEN`` is 0) or a lower
placement density are the next steps to try. Pin access took 6.4 and 5.7 minutes at
four threads.

Global route in a taller spine
------------------------------

The congestion report at the tenth extra iteration of the run above placed the
overflow. Of 8,077 overflowed gcell edges, 5,644 were horizontal, all between
x = 125 and 175 um and spread evenly over the spine's height and the first
10 um of the partitions on either side. There the zone map's 1,556 cells fill
the spine and take its M2, and the buses that cross every column boundary
(the broadcast bus, and the ring chain that runs from one partition to the
next) meet the host ingress's buses to the middle. The placer left each
broadcast stage at the west end of its span between columns (stage 1 at
x = 46 um, its partitions' pins at 144 um), since any place in that span gives
the same wire length, so its 256-bit output runs the length of a column to
its pins. Most of the 2,433 vertical overflows lay in gcells that the router
counted at no vertical capacity, on eight long nets from the south edge (scan
inputs and buffered south-edge inputs) that cross a south partition to the
spine.

The next run, ``make -o channel-abstract top-grt NUM_CORES=4`` on the same
partition abstract, changed three settings.

* ``flow/top/floorplan.py`` makes the spine as tall as the floorplan check
  allows with the north row's M6 tracks on the top's, 32.992 um against
  29.024 um. The die grows to 546.624 x 315.072 um. This adds about 250
  horizontal tracks on M2, M4 and M6 to every cut through the spine.
* Global placement is routability-driven. Its own congestion estimate fell
  from 1.167 to 1.089 over ten rounds of cell inflation, short of its target.
* ``flow/top/fastroute.tcl`` keeps a tenth of M2 and M3 for pin access and
  holds back a twentieth of M4 to M7. The derated M4 and M5 capacity rose by
  8 points. M6 and M7 changed by less than one point, since the partitions'
  used M6 bands and the M7 straps already take more than the adjustment.

``make check-floorplan CHANNEL_VIEW=placed`` passes on this floorplan, with a
spine of 32.992 um and a north strip of 6.112 um, and so does
``make check-floorplan-selftest CHANNEL_VIEW=placed``.

=============================== =============== ===============
figure                          29.024 um spine 32.992 um spine
=============================== =============== ===============
overflow at extra iteration 5   14,340          10,260
horizontal                      6,327           110
vertical                        8,013           10,150
overflow at extra iteration 10  8,077           1,854
horizontal                      5,644           98
vertical                        2,433           1,756
overflow at extra iteration 15  not reached     40
horizontal                                      26
vertical                                        14
=============================== =============== ===============

The overflow counts are the sums over the congestion reports that the router
writes every five extra iterations. The horizontal overflow in the spine is
nearly gone. What remains horizontal lies between x = 125 and 175 um. The
vertical overflow at the tenth iteration is 11 nets from the south edge, each
along the whole height of a south partition in a gcell column that the router
counts at no vertical capacity. Their pins can lie far from that column:
``scan_in[2]`` of ``u_channel_4`` leaves its buffer at x = 67.3 um and is
routed up x = 16.5 um. The partition's abstract blocks M1 to M5 and the used
M6 bands and leaves M7 open, so the cause of the zero capacity is not yet
known. By the fifteenth iteration the router had moved them all. Of the 40
overflows left, 26 are horizontal in the spine between x = 125 and 225 um,
and 14 vertical on two nets (``chain_node[20]`` and a buffered net) that run
5.4 um into ``u_channel_5`` at x = 174.4 and 184.7 um, where the router counts
no vertical capacity.

The clock tree of this run, on the new placement:

=============================== ============ ============
figure                          SS           FF
=============================== ============ ============
setup WNS, flow constraints     -23.1 ps     +206.2 ps
setup TNS                       -64.6 ps     0
hold WNS                        +10.3 ps     +8.1 ps
clk spread, top and partitions  89.0 ps      60.9 ps
ring_clk spread                 14.9 ps      8.2 ps
=============================== ============ ============

The tree and its repairs left 32,724 cells, with 7,023 hold buffers. The
stages took 1.7 minutes for synthesis, 2.7 for the floorplan, 15.8 for global
placement, 2.1 for detailed placement and 6.9 for the clock tree, on a loaded
machine. The global route took 31.8 minutes to its sixteenth extra
iteration, by then about four minutes an iteration, and was stopped there with
its overflow still above zero. The overflow per layer, setup and hold at SS and
FF and the clock spread after global routing are therefore not known for this
run. The next steps are to let it finish, to find why the router counts no
vertical capacity in some columns over the partitions, and to anchor each
broadcast stage under its column's pins.

Not run
-------

Detailed route, the final database, extraction, the GDS with the partition's
GDS merged, the routed picture and the full sign-off. Sign-off needs the
routed partition's abstract and GDS as well.

Run table
---------

========== ========== ============ ============ ========== ========== ======== ===== =============
commit     level      stage        WNS func     TNS func   hold WNS   overflow DRC   cells
========== ========== ============ ============ ========== ========== ======== ===== =============
83c2c24    zae_top    clock tree   -34.9 ps     -124 ps    +7.1 ps    not run  n/a   32,305
e3d2cec    zae_top    clock tree   -23.1 ps     -65 ps     +8.1 ps    40       n/a   32,724
========== ========== ============ ============ ========== ========== ======== ===== =============

The rows' timing is the flow's constraints at SS, and their hold the worse of
SS and FF, on placement parasitics. The overflow of ``e3d2cec`` is the count at
the global router's fifteenth extra iteration.

Routed at the frozen RTL
------------------------

This section covers the top's first pass to a routed database at the frozen
RTL, with the flow of commit ``19744f8`` and ``NUM_CORES=6`` (12 threads in
the detailed router). It was placed on the partition's placed view, and its
clock tree and routes were built on the view from the partition's global
route (``CHANNEL_VIEW=grt``), since the routed partition came only later:

::

   make CHANNEL_VIEW=placed -o channel-abstract-placed top-place NUM_CORES=6
   make CHANNEL_VIEW=grt -o top-place -o channel-abstract-grt top-route NUM_CORES=6
   make CHANNEL_VIEW=final -o top-route -o channel-abstract top-final NUM_CORES=6

A rebuild from the committed files takes the final view at every stage.

Clock tree
~~~~~~~~~~

The partition's view put its clock tree paths at 341.3 ps (minimum) and
472.2 ps (maximum) at SS, against a mean register arrival of 401.3 ps. The
balance read the maximum as the insertion delay, which clocked the top's
registers some 70 ps behind the partitions' mean, and the tree came out at
-41.3 ps. It now reads the midpoint (406.8 ps), and the stage was run again
(9.8 minutes, 6,937 hold buffers)::

   report: cts slow setup WNS -35.6 ps, TNS -118.2 ps; hold WNS 10.0 ps, TNS 0.0 ps
   report: cts fast setup WNS 200.5 ps, TNS 0.0 ps; hold WNS 6.3 ps, TNS 0.0 ps
   report: cts clk slow top registers 7250, 700.6 to 780.0 ps, mean 718.0 ps; partition registers 710.5 to 711.9 ps (insertion 406.8 ps); spread through the hierarchy 79.3 ps
   report: cts clk fast top registers 7250, 393.5 to 454.4 ps, mean 402.4 ps; partition registers 437.2 to 438.4 ps (insertion 245.6 ps); spread through the hierarchy 61.0 ps

The setup misses are again the enables of the DRAM writer's clock gates
(``g_buffer[0..2].u_gate`` and ``u_port_gate``), whose gated trees put their
clock pins about 300 ps ahead of their registers.

Global route
~~~~~~~~~~~~

The first run, with 20 extra iterations, had 52 overflowed gcells left at its
fifteenth. After the twentieth the router took the clock tree's spacing rule
off one congested root net and started all its iterations again, and ended
that second round at 4,510 overflowed edges. The stage then stopped in the
flow's incremental route after power recovery, which fails on any overflow,
after 67 minutes. The route now runs in a session of its own
(``scripts/top_grt.tcl``): the spacing rule comes off the 250 root nets
first, the router stops after 15 extra iterations, and no incremental route
follows. It took 25.1 minutes and still ended with 4,903 overflowed edges
after layer assignment, all but 18 of them on M4 (3,405) and M6 (1,480) in
the spine::

   M4             1187183        400871           33.77%             6 /  0 / 3405
   M6             1164910        225279           19.34%             5 /  0 / 1480
   Total          7767007       1271946           16.38%            12 /  1 / 4903

The detours open the clock tree's spread and break hold, since the stage has
no repair after routing::

   report: grt slow setup WNS -127.3 ps, TNS -2645.5 ps; hold WNS -24.6 ps, TNS -670.4 ps
   report: grt fast setup WNS 135.2 ps, TNS 0.0 ps; hold WNS -51.1 ps, TNS -9540.8 ps
   report: grt clk slow top registers 7250, 769.9 to 957.2 ps, mean 837.6 ps; partition registers 758.8 to 824.9 ps (insertion 406.8 ps); spread through the hierarchy 198.3 ps

Detailed route
~~~~~~~~~~~~~~

The router's first pass over that overflow took about half an hour and
reached 28,000 violations at 60%, so its iterations are capped
(``TOP_ROUTE_ITERATIONS``, 2, which the router counts as three passes). The
passes left 42,006 and 17,609 violations.
The third left 17,121, so further passes would have changed little while the
spine overflows. The stage took 96.0 minutes, most of it in the router, on a
machine shared with the partition's sign-off and CI.

Of the router's last 17,121 violations, 7,196 are end-of-line keep-outs,
4,067 shorts and 2,404 metal spacings, and they lie on M2 (6,295), M4
(4,664) and M3 (3,222), that is in the spine's cell rows and on its
horizontal layer. The cause is the global route's overflow, not the router's
pass count: the spine's horizontal tracks do not carry the buses between
the columns beside the zone map's cells. A wider spine, or the broadcast
stages placed under their columns' pins so that fewer buses run along it,
is the next step.

Final database
~~~~~~~~~~~~~~

``top-final`` took 8.6 minutes and merged the routed partition's GDS. Its
report on the extracted layout, with the partition's final views::

   report: final slow setup WNS -186.7 ps, TNS -5055.2 ps; hold WNS -51.7 ps, TNS -2148.3 ps
   report: final fast setup WNS 145.9 ps, TNS 0.0 ps; hold WNS -63.7 ps, TNS -11879.3 ps
   report: final clk slow top registers 7250, 717.6 to 901.1 ps, mean 796.6 ps; partition registers 702.8 to 776.9 ps (insertion 389.1 ps); spread through the hierarchy 198.3 ps

``runs/zae_top_routed.png`` (``make top-routed-picture``) shows the routed
database's cells, partitions and bumps; it draws no wires.

Sign-off
~~~~~~~~

The top's run was split into parts that ran side by side, each with
``--only`` and its own folder, so that the whole set of checks fit the time
left. Together the parts cover every check. Each part prints a partial
verdict, so no single run gives the top's overall verdict.

* ``--only lock,design,bench,coverage,mutants -j 3``: all pass. The host
  rate is 99.979%. Mutants are 29 of 30 and 18 of 20.
* ``--only gatesim -j 3``: 0 of 24 items pass. Every run stops on the
  flush reader's RTL assertion ``grant_spacing``. The partitions are
  simulated as RTL here, and the assertion is disabled by ``core_rst_n``,
  which is itself a register with a random start.
* ``--only drc -j 3``: see below.
* Every other check, ``-j 6`` (the default folder, which the project's own
  checks read), 24 minutes:

::

   PASS  placement, size, grid, macros, equiv, parasitics, corners, power, rtl, ir, exceptions, constrained, sdc
   FAIL  structure    4 of 6 items passed, 87 s
   FAIL  crossings    2 of 4 items passed, 205 s
   FAIL  electrical   9 of 19 items passed, 521 s
   FAIL  slack        34 of 45 items passed, 525 s
   FAIL  lvs          6 of 7 items passed, 832 s
   FAIL  routing      4 of 40 items passed, 1148 s
   FAIL  clocks       15 of 24 items passed, 1463 s
   OPEN  levels       0 of 1 items passed, 0 s
   figures: synth_cells=20795 die_area_um2=1.7223e+05 core_area_um2=1.7115e+05 cell_area_um2=5117.5 wire_length_um=7.3962e+05 power_mw=234.09 period_ns=1 setup_slack_ns=-0.18668 hold_slack_ns=-0.063668 timed_endpoints=53631 exceptions=16 excepted_endpoints=11470 max_delays_ns=1

The static drop under the virus workload (234.09 mW with each partition at
its own run's 27.96 mW), fed at the 528 bump points, is 1.11% on VDD and
1.48% on VSS. The top's share is 1.6%, so IR passes. ``make ir-hotspots`` places the
worst tiles at the die's east and west edges, 7 to 10 um beyond the last M7
strap, and at the clock centre buffer::

   level    net  rank  x_um    y_um    drop_mv  drop_pct_vdd  instance
   zae_top  VDD  1     545.91  168.75  7.012    1.1130        FILLER_116_10099
   zae_top  VDD  2     545.10  171.45  7.001    1.1113        output642
   zae_top  VDD  3     269.51  157.95  6.423    1.0195        clk_centre
   zae_top  VSS  1     0.78    144.72  9.347    1.4837        hold17228
   zae_top  VSS  2     0.78    151.20  7.904    1.2546        hold14952
   zae_top  VSS  3     13.88   143.64  7.427    1.1789        clkbuf_leaf_39_clk_registers_0_out

Adding a strap at each edge would pull in these spots. No fix was made.

The failures, largest first:

============ =====================================================================================
check        cause
============ =====================================================================================
routing, lvs rule breaks in 36 of 40 items and 618 shorts (VDD to VSS among them), in the
             spine where the global route overflows and the router stopped with 17,121 violations
slack        setup -186.7 ps at SS on 132 endpoints, first the DRAM writer's clock gate enables
             from the partitions' ``fl_valid``; hold -63.7 ps at FF on 855 endpoints, the scan
             paths from the DRAM writer's stages into the broadcast stages
clocks       port registers up to 75.3 ps from the mean (limit 50), and 70.4 ps of clock-pin
             slew at TT on 3 pins, from clock routes detoured round the overflow
electrical   206 pins over the slew limit at SS (worst 1.776 ns on a long wire's buffer), and
             ``scan_out[41]`` and ``scan_out[45]`` without output buffers
crossings    7,002 unlisted crossings, led by the scan inputs and the two reset synchronisers;
             the configuration has no [[crossing]] entry yet
structure    56 constant outputs (the DRAM address's low bits, 0 by chunk alignment) and the
             unread ``dram_bresp[0]`` are not listed with their reasons
gatesim      the RTL assertion above
levels       the partition's run is OPEN
goals        judged in the part without the bench, so no host rate to judge
record       no whole run of the top with ``--record``
============ =====================================================================================

The DRC part had finished 27 of the top's 352 windows after 40 minutes. It
was stopped before it ended, so the top has no DRC verdict.

Flat timing across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k flat-timing skew`` on both levels' sign-off netlists and
extraction ran only its func session at SS before the stop. It annotated
every loaded driver, and reached all 62,921 register clock pins::

   flat func SS: setup WNS -195.4 ps, TNS -5856.1 ps, 206 failing endpoints
   flat func SS: hold WNS -53.3 ps, TNS -2737.5 ps, 142 failing endpoints
   flat func SS: across partition edges, worst setup slack -195.4 ps, worst hold slack -3.4 ps

The other five sessions, and the skew and clock slew reports that read
them, were stopped for time.

The spine's overflow: cause and fix
-----------------------------------

Four ideas were judged at global route on the top's clock tree database
before the cause was found. None was kept.

* Bus registers anchored under their columns' pins before global placement
  (the broadcast stages' ``out_data`` and the flush collection stages). The
  placer had left each broadcast stage about a column west of its pins. With
  the anchors, more nets crossed each cut through the spine (1,460 against
  1,375 at x = 150 um, 1,272 against 1,043 at x = 300 um, counted by bounding
  box), and after the clock tree the spread through the hierarchy was
  112.3 ps against 79.3 ps.
* A region adjustment over the spine (half of M2, a fifth of M4 and M6) to
  push the buses onto the partitions' free M6 bands. At the tenth extra
  iteration the congestion report still held 10,000 horizontal entries (the
  report's limit) and 6,524 vertical overflows, against 2,290 entries without
  it. The region must also stay off the partitions' edges, where the router's
  capacity wrapped round (GRT-0113) and read M4 at -4,442% derated.
* The CUGR router (``-use_cugr``): 48 s, but 33,055 units of wire overflow on
  18,778 nets, and the repair after it stopped with RSZ-0074.
* A spine of 40.992 um in place of 32.992 um. A review of the change found
  that the worst cut would still run M4 and M6 at 88 to 94% before any
  detour, and that it worked round the free M6 bands instead of using them.
  It was stopped in global placement.

The congestion reports held the cause. Over the partitions, 7,977 vertical
gcell edges had a capacity of 0, most of them far from any M7 strap, and the
horizontal ones read 0, 3 or 13. Small cases with one partition and a few
crossing nets showed two rules of the global router for a block's
obstructions. An obstruction on one layer takes half of the layer above it,
and all of it when that layer is the top routing layer. The abstract blocked
M5 and the used M6 bands, so M7 was closed over two thirds of every partition
and each free M6 band lost half its tracks. No top net could reach the bands
that the plan reserves for the buses, and all of them crowded the spine. The
GRT-0053 table does not show it, since its first column already has those
tracks taken out (M7 1,941,878 against 4,207,333 with the fix).

The abstract now keeps M1 to M4 and a strip of M5 along the pin edge, and
``scripts/channel_abstract_lef.tcl`` writes the rest of M5 and the used M6
bands to ``zae_channel_blockages.tcl``. ``flow/top/partition_blockages.tcl``
lays them over each partition as the top's own routing obstructions after the
power grid, which the router does not extend. On the old clock tree database,
with five extra iterations and no pin access:

=================================== ============== ==============
figure                              old abstract   fix
=================================== ============== ==============
total overflow                      15,355         5,093
M7 overflow                         9,138          0
M6 overflow                         2,221          1,321
guides over the partitions, M7      8,216 um       18,262 um
guides over the partitions, M6      3,364 um       16,167 um
=================================== ============== ==============

On a small case the detailed router then ran its wires straight over the
partition on M7 and on the free M6 tracks, with no violation.

Whole sign-off run
------------------

With the crossing and allow entries in its configuration and the bench's
assertions held off until judging starts, the top's sign-off ran whole, on
the routed databases above (the top of ``1dce61c``, the partition of
``3f87cd4``), at commit ``0dd0a58``:
``signoff run signoff/zae_top.toml -j 8 --record``, 2 h 9 min, most of it in
DRC on 352 windows while the machine also ran layout stages::

   PASS  lock, placement, size, design, structure, grid, macros, equiv, crossings, parasitics, corners,
         bench, power, coverage, exceptions, constrained, sdc, ir, rtl, gatesim, mutants
   OPEN  electrical   9 of 19 items passed, 747 s
   OPEN  slack        34 of 45 items passed, 817 s
   OPEN  clocks       15 of 24 items passed, 1529 s
   OPEN  lvs          6 of 7 items passed, 1872 s
   OPEN  routing      4 of 40 items passed, 2092 s
   OPEN  drc          3 of 23 items passed, 7753 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL zae_top (not signed off): 21 passed; failed: goals, record; open: routing, drc, lvs, slack, clocks, electrical, levels

Goals and record failed only because their pending rows had nothing left
under them (the bench's host rate was judged, and ``--record`` wrote the
top's row of ``runs/signoff.csv``). The rows are removed, so the same run
now reads OPEN. Structure, crossings and gatesim pass, all three for the
first time at the top. Mutants are 29 of 30 and 18 of 20, and the static
drop is 1.48% on VSS at 234.09 mW.

DRC found 43,178 markers in 20 rules. Of them 32,243 are V6 spacing in the
grid's M2 to M7 via stacks in the spine, whose default arrays stand 34 nm
apart against the deck's 45. ``flow/top/pdn.tcl`` now gives that connection
a pitch of 0.078 um, and on a rebuilt floorplan database those cuts stand
46 nm apart. 8,327 are M4 width markers spread over the partitions' area,
which the partition's own run, on 37 of its 182 windows, did not report.
Their cause is not yet known. The rest, some 2,600 spacing, bend and cut markers on M3 to M7 and V3
to V5, lie in the spine where the router left its violations.

Routed with the partition's obstructions at the top
---------------------------------------------------

The top was built again from synthesis with the split abstract, on the
partition's final views, with the flow of ``60ccf17`` (whose grid still has
pdngen's default V6 pitch) and ``NUM_CORES=4``, on a machine that also ran the
whole sign-off above, CI and the partition's ECO::

   make -o channel-abstract top-grt NUM_CORES=4
   make -o channel-abstract -o top-grt top-route NUM_CORES=4 ROUTE_CORES=12

The floorplan laid 184 obstructions, 23 on each partition. The stages took
1.7 minutes for synthesis, 3.1 for the floorplan, 18.6 for global placement,
2.6 for detailed placement, 9.5 for the clock tree and 44.4 for the global
route with its repair.

The global route now ends with no overflow on any layer, at the first
report and after layer assignment, where the abstract of before left 4,903
edges::

   M6             1898282        233440           12.30%             0 /  0 /  0
   M7             3700395         36805            0.99%             0 /  0 /  0
   Total         10501910       1232972           11.74%             0 /  0 /  0

The stage now buffers the two scan outputs that had lost their buffers and
repairs slew, setup and hold on the global route's parasitics::

   report: cts slow setup WNS -29.3 ps, TNS -88.6 ps; hold WNS 10.3 ps, TNS 0.0 ps
   report: grt_before_repair slow setup WNS -1237.1 ps, TNS -13358.7 ps; hold WNS 7.1 ps, TNS 0.0 ps
   report: grt_before_repair fast setup WNS -911.1 ps, TNS -911.1 ps; hold WNS -36.5 ps, TNS -5000.1 ps
   report: grt slow setup WNS -197.0 ps, TNS -817.5 ps; hold WNS 9.5 ps, TNS 0.0 ps
   report: grt fast setup WNS 4.4 ps, TNS 0.0 ps; hold WNS 8.8 ps, TNS 0.0 ps

Slew repair took the worst path from -1,237 ps to -431 ps, and setup repair
to -197 ps on 12 endpoints, with 17 buffers and 189 resized cells. Hold
repair added 2,206 buffers, against 6,937 after the old route, and hold is
met at both corners. What misses setup are the DRAM writer's clock gate
enables (``u_dram_writer.g_buffer[0].u_gate``) and a few ``dram_wdata``
outputs. A clock gate is clocked ahead of its registers by its own tree,
and the enable loses that time. The fix is structural (a gate at each end
of the tree, or an enable registered a cycle earlier) and is not made.

The stage's report puts the clock spread through the hierarchy at 117.7 ps
before repair and 254.0 ps after it, where the earliest top registers moved
from 733.8 to 566.8 ps. Repair touches no clock net, so the later figure more
likely comes from clock nets that the incremental route left without
parasitics than from the tree. It is not yet explained.

Flat timing and skew across the hierarchy
-----------------------------------------

``make -k -j 2 flat-timing skew clock-slew`` ran all six sessions on the
databases and extraction that the whole sign-off run judged, with both
levels' netlists flat. Every session fails::

   flat func SS: setup WNS -195.4 ps, TNS -5856.1 ps, 206 failing endpoints
   flat func SS: hold WNS -53.3 ps, TNS -2737.5 ps, 142 failing endpoints
   flat func FF: hold WNS -63.9 ps, TNS -11648.8 ps, 907 failing endpoints
   flat shift SS: setup WNS 37.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat shift FF: hold WNS -63.9 ps, TNS -11321.0 ps, 806 failing endpoints
   flat capture SS: setup WNS -195.4 ps, TNS -5856.1 ps, 206 failing endpoints
   flat capture FF: hold WNS -63.9 ps, TNS -11648.8 ps, 907 failing endpoints
   flat func FF: across partition edges, worst setup slack 177.4 ps, worst hold slack -8.0 ps

The flat figures equal sign-off's own at the top (setup -186.7 ps, hold
-63.7 ps) within 9 ps, and the worst paths across a partition edge are the
same DRAM writer clock gate enables. Skew from the same sessions::

   skew func SS clk u_channel_0: 6792 registers, mean insertion 840.6 ps, spread 98.5 ps
   skew func SS clk hierarchy: 61586 registers, mean insertion 810.9 ps, spread 254.6 ps
   skew func FF clk hierarchy: 61586 registers, mean insertion 497.0 ps, spread 154.2 ps
   skew func SS ring_clk hierarchy: 1303 registers, mean insertion 570.6 ps, spread 58.3 ps
   skew: FAIL, 30 misses

Every partition copy spreads 98.4 to 98.7 ps at SS (limit 80). Through the
hierarchy the top's registers run from 769.9 ps (the DRAM writer's stage
registers) to 965.2 ps (column 1's broadcast registers), on clock nets that
the router detoured round the spine's overflow. ``clock-slew`` has no limit
to check, since no constraint file sets a clock slew limit.

The other checks on the same databases:

* ``make check-scan`` with ``SCAN_CHANNEL_DB`` and ``SCAN_TOP_DB`` set to the
  final databases traced and flushed every chain of both final netlists::

     scan: channel, 6 chains, longest 1359 flops, 2750 shift cycles, compile 121 s, simulation 0.0 s, total 127 s
     scan: top, 47 chains, longest 1359 flops, 2750 shift cycles, compile 304 s, simulation 3.8 s, total 316 s
     scan: PASS, every chain traced and flushed

* ``make slvt``: 285,396 standard cells over all levels, 0.62% SLVT (limit 28%).
* ``make check-xprop``: no control output unknown after reset at either level.

Detailed route of the rebuilt top
---------------------------------

``make -o channel-abstract -o top-grt top-route`` with 12 router threads, on
the global route above with no overflow. The first pass took 48 minutes on a
machine loaded to about twice its cores::

   [INFO DRT-0199]   Number of violations = 33792.
   [INFO DRT-0199]   Number of violations = 12191.
   [INFO DRT-0199]   Number of violations = 10995.
   [INFO DRT-0199]   Number of violations = 5184.
   [INFO DRT-0199]   Number of violations = 3502.
   [INFO DRT-0199]   Number of violations = 2783.
   [INFO DRT-0199]   Number of violations = 2488.

Against the old route's 42,006, 17,609 and 17,121 over its three passes this
is better. The count keeps falling, but more slowly with each pass (a
third at the fifth, a tenth at the seventh), at 20 to 25 minutes a pass. With no global overflow left,
the violations come from local crowding, most likely in the spine's cell rows
as before. Their places are read from the router's report, which it writes only at
its end. The run was still going when this record was written.

M4 width markers
----------------

The whole sign-off run above checked 352 of the top's 1,760 windows and
reported 8,327 markers of M4.W.3 over the partitions, where the partition's
own run, on 37 of its 182 windows, reported none. The rule forbids an M4
shape whose vertical width is an even multiple of the 24 nm minimum. The
deck takes the vertical edges of each M4 shape narrower than 481 nm and
flags those that are 48, 96 and up to 480 nm long. This section finds the
step that puts them there. Every figure is from the GDS files and the
violation list that the run judged.

Where they lie
~~~~~~~~~~~~~~

``scripts/drc_markers.py`` names the shapes under each marker of a rule in
the top's GDS and maps the marker into the partition copy below it. The
copies' placements in the GDS match ``6_final.odb``: four at R0 along the
south edge and four at MX along the north edge. All 8,327 markers lie over
partitions, from 488 on ``u_channel_2`` to 1,868 on ``u_channel_7``, at 5,946
places of the partition. Each is a vertical edge 0.096 um long, and each is
an edge of the M4 pad of ``VIA_via4_5_216_96_2_1_250_58`` in the partition's
cell, a 0.216 x 0.096 um rectangle over two V4 cuts. No shape of the top's
own lies under any of them::

   python3 scripts/drc_markers.py build/zae_top/results/asap7/zae_top/base/6_final.gds \
     build/signoff/zae_top/drc/violations.txt --rule M4.W.3
   M4.W.3: 8327 markers, 8327 over copies of zae_channel at 5946 places of the block
         8327  zae_channel: VIA_via4_5_216_96_2_1_250_58  (4267 placed); e.g. (257.592, 6.624) at (115.320, 0.288) in the copy; ...

The first marker, at (257.592, 6.624) um, is the east edge of the pad from
(115.104, 0.288) to (115.320, 0.384) um in ``u_channel_1``.

These vias are the partition's SRAM grid, which joins the M5 straps to the
SRAMs' supply pins on M4. The partition has 4,818 of them, 2,398 on VDD and
2,420 on VSS. Each sits where an M5 strap crosses one of an SRAM's supply
stripes, which are 16.624 x 0.096 um, and pdngen draws its M4 pad over the
whole crossing. ``scripts/sram_pad_markers.py`` reads the partition's DEF and
the SRAM's LEF, and passes only if every marker is the edge of such a pad
and the pad lies wholly on a supply pin of its own net::

   python3 scripts/sram_pad_markers.py build/zae_top/results/asap7/zae_top/base/6_final.gds \
     build/signoff/zae_top/drc/violations.txt build/zae_channel/results/asap7/zae_channel/base/6_final.def \
     $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef
   sram_pad_markers: 31624 grid pads on M4, 4818 of them wholly on an SRAM supply pin of their own net
   sram_pad_markers: 8327 of 8327 markers are edges of grid pads on SRAM supply pins
   sram_pad_markers: PASS

It failed, as it should, on a list with one marker moved by 0.5 um, on a
marker at a pad of the core grid and on a copy of the LEF with its supply
pins swapped.

The step
~~~~~~~~

The SRAM ``fakeram_256x128`` has no layout. The platform lets its cell stay
empty in the GDS merge, so the pads stand alone in the partition's GDS and in
the top's, and on its own each breaks M4.W.3. In a layout that drew the
SRAM, each pad would merge into the stripe below it. The four steps that
could have put the markers there were checked in turn.

* The partition's own layout holds them. The deck gives the same 104 M4.W.3
  markers, at the same coordinates, on a clip of the partition's GDS as on a
  clip of the top's GDS at the same place of ``u_channel_1``.
* The GDS merge copies the partition faithfully. The partition's cell in the
  top's GDS holds the same number of shapes on every layer as the
  partition's own GDS (35,125 on M4 in each), and sign-off's comparison of
  the two passed.
* The abstract reaches no GDS. The merge replaces its cell with the
  partition's.
* The top's own shapes lie under no marker.

The partition's run did not miss the markers by its sample. Six of its 37
windows lie over SRAMs and hold 174 of the pads. Sign-off draws each black
box of the database it judges as that box's LEF pins before the deck runs,
and leaves out markers that lie among a black box's pins on their layer. The
partition's window files hold the SRAMs' supply stripes, which its GDS
lacks, and the pads merge into them. At the top the SRAMs lie inside the
partition's GDS and are not in the top's database, so nothing is drawn under
the pads. Checked whole, the die would give about 77,000 such markers (4,818
pads with two edges each, in eight copies).

The clips below were cut from both GDS files around a 10 um square over the
west edge of SRAM 1 in ``u_channel_1``, (38, 14) to (48, 24) um in the
partition and (180.272, 20.336) to (190.272, 30.336) um in the top, with
1 um of margin. Each was run through sign-off's deck in KLayout, and only
markers that touch the square count. For the rows with pins, the SRAM's LEF
pins were drawn by ``scripts/sram_pin_gds.py`` and read into the empty SRAM
cell, as the flow's merge reads a macro's GDS:

=================================== ======== ======== ========
clip                                M4.W.3   M4.S.2   M4.S.3
=================================== ======== ======== ========
top, as judged                      104      0        0
partition, as judged                104      0        0
top, SRAM pins drawn                0        18       36
partition, SRAM pins drawn          0        18       36
partition, SRAM supply pins only    0        18       36
=================================== ======== ======== ========

Every other rule gave the same count with and without the pins.

The fix
~~~~~~~

No change to the layout clears these markers honestly. With the SRAM's pins
drawn, the pads merge and M4.W.3 clears, but M4.S.2 (40 nm of horizontal
spacing) appears along the SRAM's pin edge. The SRAM's signal pins stand
24 nm from the ends of its supply stripes, and the partition's wires that end
on those pins stand 36 nm from them. Those are markers of the SRAM's own
abstract, which the partition's run leaves out by the same rule as above.
Pins drawn into the partition's cell at the top would also make that cell
differ from the partition's GDS, which sign-off compares. In the partition's
grid, pdngen draws the pad over the whole crossing whatever via it is given.
On the partition's floorplan database, ``add_pdn_connect -max_rows 1`` gave
one cut with 36 nm of M4 enclosure and ``-fixed_vias VIA45`` gave three cuts,
and both pads were again 0.216 x 0.096 um.

The markers therefore stand while the SRAM has no layout, and they say
nothing about the partition's wiring. The top's ``rule/M4.W.3`` item needs a
row on the pending list that names sign-off's limit (it draws a black box's
pins only at the level that places the box), with
``scripts/sram_pad_markers.py`` standing in as the check. An SRAM with a
real layout would clear them at both levels.

To confirm this at the next sign-off of the top, run the two scripts above
on its GDS and ``violations.txt``. ``drc_markers.py`` must put every M4.W.3
marker on ``zae_channel: VIA_via4_5_216_96_2_1_250_58`` and
``sram_pad_markers.py`` must print PASS. A marker anywhere else is a new
fault. The count changes with the windows that the run draws.

V6 spacing markers
~~~~~~~~~~~~~~~~~~

The same count was made for V6.S.1-2-3, which wants 45 nm between V6 cuts.
Of its 32,243 markers, 32,224 lie on the V6 arrays of the grid's M2 to M7
stacks, on 4,629 arrays, which is 6.96 markers an array, one for each of the
seven gaps in a row of eight cuts:

========================================= ===== ======= ======= ======= =======
V6 array                                  cuts  gap     in GDS  seen    markers
========================================= ===== ======= ======= ======= =======
M2 to M7 stacks, 1 x 8 at 66 nm pitch     8     34 nm   7,104   4,629   32,224
M6 to M7 on the partitions, 7 x 7, 78 nm  49    46 nm   3,872   525     0
routing vias (VIA67)                      1             6,383   37      19
========================================= ===== ======= ======= ======= =======

The seen column counts the arrays in the checked windows that carry any V6
marker, their stock V6.M7.AUX.2 markers included. The arrays over the
partitions, already at a pitch of 0.078 um, carry no spacing marker. This
confirms the pitch as the cause and the 0.078 um pitch that
``flow/top/pdn.tcl`` now gives the M2 to M7 stacks as the fix. At the next
sign-off, ``drc_markers.py --rule V6.S.1-2-3`` should find markers only on
routing vias.

Other rules
~~~~~~~~~~~

Every other judged rule with over 100 markers lies in the spine, on the
router's wires and vias, some of them against the grid's M2 to M7 stacks.
None comes from a step:

============ ======== ======================================================
rule         markers  shapes under the markers
============ ======== ======================================================
M4.S.2       972      routing VIA34 and VIA45 and M4 wires
M4.S.1       270      routing M4 and vias, half of them beside the stacks' pads
M4.AUX.3     216      routing M4 and vias that overlap the stacks' M4 pads
M6.S.1       198      routing M6 wires and vias, 82 beside the stacks' M6 pads
M5.S.2       182      routing VIA45 and VIA56 and M5 wires
V4.S.1-2-3   171      routing VIA45, 30 beside the stacks' V4 cuts
V3.S.2       160      routing VIA34 beside the stacks' V3 cuts
============ ======== ======================================================

Among the stock rules, which sign-off does not judge, V2.M3.AUX.2,
V4.M5.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2 and M5.W.2 come from the grids' via
arrays at both levels, and V5.M6.AUX.2 from those and from routing vias.
M1.S.2, LIG.S.4-5, V1.S.4, V0.S.1 and LIG.LISD.S.7 come from the library's
cells and the vias onto their pins.

DRAM writer gate enables at the clock tree
------------------------------------------

The gates of ``u_dram_writer`` are clocked about 300 ps ahead of their
registers, and their enables started at the partitions' ``fl_valid`` pins and
at ``dram_wready``. The writer now follows each column's flush output from its
grants, since the interface fixes the run edge of every beat after a grant, so
``column_valid`` is a register equal to the column's ``fl_valid`` pins, held so
by the assertion ``column_model``. Every gate enable starts at the writer's own
registers. ``dram_wready`` selects between precomputed next values of the
count, the read pointer and ``dram_wvalid``, and the W port register keeps its
beat through its data input while the port stalls.

The figures below are slacks at SS in func with OCV and uncertainty, read from
each run's ``4_cts.odb`` with the functional constraints and the tree marked
built. The first column is the earlier top's tree on the partition's
global-routed abstract; the other two are built with
``make -o channel-abstract top-cts NUM_CORES=3`` on the partition's routed
abstract. These rest on the SRAM's typical-only view and are estimates.

======================================= ====================== ================= ===========================
endpoint                                before                 writer of 13d8c13 writer of 403fe9d (freeze)
======================================= ====================== ================= ===========================
entry gate enables 0, 1, 2              -39.2, -37.4, -33.6 ps +348.8, +325.0,   +268.5, +287.8, +277.8 ps
                                                               +331.4 ps
stage gate enables 0, 1, 2              +57.7, +14.4, +243.4   +227.3, +187.6,   +244.3, +242.1, +402.8 ps
                                                               +249.7 ps
port gate enable                        -22.4 ps               +339.6 ps         +277.3 ps
``dram_wdata`` outputs, worst           +232.1 ps              +239.2 ps         +220.9 ps
``dram_wready`` to count, read pointer  +58.4, +85.9 ps        -6.6, -3.5 ps     +31.9, +34.9 ps
whole design, setup SS and hold FF      -39.2, +6.3 ps         -6.6, +7.8 ps     +11.9, +8.1 ps
======================================= ====================== ================= ===========================

The flow's own stage report of the last run gives setup +11.9 ps at SS, hold
+19.1 ps at SS and +8.1 ps at FF, and a clock spread through the hierarchy of
110.6 ps at SS. The top's synthesis has 21,116 cells against 20,803 before.
The writer now writes a 257-bit buffer entry on every beat at full rate, and
``dram_wready`` drives the 256 hold multiplexers of the W port register.
