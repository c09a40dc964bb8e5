Integration notes
=================

The zone append engine (``zae_top``) is one hard block of the SSD controller.
It holds eight copies of the channel partition ``zae_channel`` in two rows of
four, with the top's own logic in a spine between the rows, and it is built
in ASAP7 for 1.0 GHz at SS. This guide tells you how to place the block, feed
its supplies and clocks, drive its resets and test ports, and which views you
get. Ports, registers and their cycle rules are in the interface page, and
are not repeated here.

Every timing, power and drop figure below rests on the SRAM's typical-only
Liberty view and on the block's first routed top database, so each is an
estimate. The design is not signed off (see the README).

Outline and pins
----------------

The block is a rectangle of 546.624 x 315.072 um. Each partition is
126.144 x 134.816 um. The south row stands in R0 and the north row in MX, so
every partition's pin edge faces the spine.

============== ============================================ =====================================
edge           ports                                        layers
============== ============================================ =====================================
west           ``host_cmd_*``, ``host_data_*``, ``cpl_*``   M4 and M6 in turn, spread over
                                                            120 um centred on the spine
east           ``dram_*``                                   M4 and M6 in turn, same span
north          ``pgm_*``                                    M5 and M7, over the middle channel
south          ``clk``, ``ring_clk``, ``rst_n``,            M5 and M7; both clocks on M7 at the
               ``ring_rst_n``, ``ring_*``, ``scan_*``,      middle of the edge, the rest in the
               ``test_mode``                                channel nearest the partitions served
============== ============================================ =====================================

Signals route on M1 to M7, and M8 and M9 carry power only, so the chip
cannot route over the block. Inside a partition, one M6 band of 32 tracks in
every 96 is left free for the top's broadcast and flush returns.

Supplies
--------

The block has one supply (``VDD``, 0.7 V nominal, 0.63 V at SS) and one
ground (``VSS``). Both are fed from bumps on a 50 um pitch in an alternating
VDD and VSS array centred on the block: 11 columns by 6 rows, 66 bumps in
all, 33 of each net, with 16 um pads. The block's grid is as follows.

========= ========================================================== ===========
layer     straps                                                      direction
========= ========================================================== ===========
M9        two VDD and two VSS straps of 1.6 um under each bump        vertical
          column, 4 um apart
M8        2 um straps, a VDD and a VSS strap every 6 um                horizontal
M7        0.544 um straps on an 11.328 um pitch, plus one VSS strap   vertical
          at the west core edge and one VDD strap at the east
M6, M5    the partitions' own straps, fed where the top's M7 crosses  M6 across,
          their M6 straps                                             M5 upright
M1, M2    row rails                                                   horizontal
========= ========================================================== ===========

The drop limit of the specification is 3% per rail at 1.25 times the virus
power, which is 2.4% at the virus power. It is shared as 0.8% inside a
partition and 1.6% from the bumps to the partition pins and the top's own
cells. Sign-off takes every bump as an ideal source, so the drop in the
package, the bumps and the chip's grid above M9 is not in these figures.
That part must come out of the chip's own budget, not out of the block's 3%.

================================== ========= ========= ====================================
run (at SS, 0.63 V)                VDD drop  VSS drop  figure from
================================== ========= ========= ====================================
partition, virus, 27.96 mW         0.190%    0.175%    sign-off ``zae_channel``
partition, channel 0 busy window,  0.231%    0.214%    sign-off ``zae_channel_window``
35.40 mW
top, virus, 234.09 mW              1.113%    1.484%    sign-off ``zae_top``, grid before
                                                       the edge straps
top, every partition at the busy   1.529%    1.864%    sign-off ``zae_top_window``, grid
window's power, 296.06 mW                                 before the edge straps
================================== ========= ========= ====================================

The top's figures predate the edge straps and the wider M8, which the
record of IR hot spots in runs/ judges. With both, sign-off measures 0.820%
on VDD and 0.997% on VSS at the virus power on a copy of the final database
whose grid was built again, and the flow's own solve gives 1.17% on VSS with
partition 0 busy in the window. With a partition's own drop the worst total
is then about 1.2% to 1.5% of the 2.4%, which leaves close to 40% of the
block's budget as margin. That margin is the block's, and the chip's drop
above the bumps needs a budget of its own. These figures await sign-off on
the rebuilt top.

Each VDD and VSS bump carries about 11 mA at the virus power. Current density
is not judged by sign-off on ASAP7.

Clocks
------

``clk`` runs at 1.0 GHz in the functional and capture modes and at 100 MHz
in scan shift. ``ring_clk`` runs at 100 MHz in every mode and has no phase
relation to ``clk``. Both enter on M7 at the middle of the south edge, run up
the middle channel to the spine's centre and branch along the spine to four
column taps. The block balances its own registers to the partitions'
registers, so treat the mean register arrival below as the block's insertion
delay when you balance the chip's tree to it.

======== ====== ================================ ====================================
clock    corner top's registers, from its pin    partition's registers, from its pin
======== ====== ================================ ====================================
clk      SS     717.6 to 901.1 ps, mean 796.6 ps mean 383.8 ps
clk      TT     not reported                     mean 281.7 ps
clk      FF     415.8 to 560.7 ps, mean 470.1 ps mean 222.4 ps
ring_clk SS     510.0 to 533.5 ps, mean 523.8 ps mean 86.2 ps
ring_clk TT     not reported                     mean 64.2 ps
ring_clk FF     319.0 to 340.2 ps, mean 327.4 ps mean 51.7 ps
======== ====== ================================ ====================================

The top's figures come from the final report of its first routed database
(``make top-final``), where the partitions' registers sit 702.8 to 776.9 ps
from the block's ``clk`` pin at SS. The partition's figures come from its
abstract views of its final database (``make channel-abstract``). The spread
through the hierarchy on that database is 198.3 ps at SS against the 100 ps
target, which is still open.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers,
so the insertion delay above costs no port budget. Each value is the time
that the chip may take outside the block, within a 1.0 ns ``clk`` period or a
10 ns ``ring_clk`` or shift period. Every port is registered inside the block.

============================== ========== ========= ============ ===============
ports                          edge       func      capture      shift
============================== ========== ========= ============ ===============
``host_*`` in and out          west       450 ps    450 ps       idle
``cpl_*`` in and out           west       400 ps    400 ps       idle
``pgm_*`` in                   north      400 ps    400 ps       idle
``dram_*`` in and out          east       500 ps    500 ps       idle
``ring_in_*``, ``ring_out_*``  south      4 ns      4 ns         4 ns
``scan_*``, ``test_mode``      south      held      held         4 ns
============================== ========== ========= ============ ===============

Drive every input with at least the strength of a ``BUFx2`` and load every
output with no more than 5 fF, since the budgets were closed with these.

Resets
------

Both resets are active low and synchronized inside the block, so you may
assert and release them at any time, alone or together. Assert both together
at power-up.

============== ============ ===================================================
reset          clock        minimum length
============== ============ ===================================================
``rst_n``      ``clk``      80 ns, which is 8 ``ring_clk`` cycles
``ring_rst_n`` ``ring_clk`` 8 ``ring_clk`` cycles
============== ============ ===================================================

You must reset the DRAM controller's write port with ``rst_n``. A burst cut
by the reset is not resumed, and its response must not arrive after the
reset.

The flash sequencer must discard, when ``rst_n`` is asserted, every pending
and future program-complete event of a program that it started before that
reset. An event from before the reset would otherwise complete a new append
in the same slot before its data is programmed.

A ring request that ``ring_rst_n`` cuts off gets no response, but a write that
had already reached its node is still performed. You may send requests at
any time during and after the reset. A request never changes the address or
data of a register access under way, so a zone map write takes effect with
its own values or not at all. The interface page (Resets, Ring reset, cycle
by cycle) gives the outcome for each ``ring_clk`` cycle. After a ring reset,
read back any register whose write was cut before you rely on it, and send a
request that is answered with ``ring_out_error`` again.

Scan and test
-------------

The block has full scan with 47 chains, none longer than 1,600 flops, and
every chain stays in one clock domain, so no lockup latch is needed.

============== =================================================================
chains         flops
============== =================================================================
0 to 39        partition ``c`` holds ``clk`` chains ``5c`` to ``5c+4``
40 to 45       the top's ``clk`` flops
46             every ``ring_clk`` flop, through the top and all eight
               partitions in turn
============== =================================================================

================= ============ ============== ===================================
mode              ``scan_en``  ``test_mode``  clocks
================= ============ ============== ===================================
functional        0            0              ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz
scan shift        1            1              both at 100 MHz
scan capture      0            1              ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz
================= ============ ============== ===================================

Clock gates open on ``scan_en``. ``test_mode`` bypasses neither reset
synchronizer, so a reset in capture acts as it does in the functional mode.

Register ring
-------------

The ring starts at the top (node 0) and passes the eight partitions as nodes
1 to 8. One request travels at a time, and every request gets one response.
To bring a channel up, read its ``ID`` to check the tracker depth, then open
a zone as below.

====== ====== ==================== ===========================================
node   addr   register             use at start
====== ====== ==================== ===========================================
0      0x00   ``ID``               ``0x5A450000 | TRACKER_DEPTH``
0      0x02   ``OFFLINE``          one bit per channel, 0 after reset
0      0x03   ``DRAM_BASE``        bits 39:29 of every DRAM chunk address
0      0x04   ``MAP_SELECT``       map entry ``{channel, slot}``, then
                                   ``MAP_ZONE``, ``MAP_CAPACITY`` and OPEN
                                   through ``MAP_COMMAND``
1 to 8 0x00   ``ID``               ``0x5A430000 | TRACKER_DEPTH``
1 to 8 0x04+s ``ZONE_s``           a write opens slot ``s`` of the channel
====== ====== ==================== ===========================================

To open a zone, open its slot in the channel first, then write ``MAP_ZONE``
and ``MAP_CAPACITY`` of the map entry and issue OPEN. The channel refuses to
open a busy slot, and the map refuses to open an entry that is not IDLE, so
read both responses. Open a slot again only after the flash sequencer has
sent its last event for the slot's previous zone.

A zone is closed by FINISH through the top, or when an admitted append takes
its remaining capacity to 0. The sequencer must then pad and program the
zone's open wordline group, so that the waiting appends complete. Small
appends to one zone fill the channel's tracker before a wordline group is
complete. The interface page gives the sizes that stream without a finish.
For smaller ones, watch the channel's ``STATUS.tracker full`` and head slot
and issue a FINISH for that zone.

For memory BIST, set the channel's bit in ``OFFLINE``, wait until its
``STATUS.drained`` is high, start BIST through ``CONTROL`` and clear the bit
after ``STATUS.BIST done``.

Each zone slot has a 16 MiB ring in a 512 MiB window of the DRAM write buffer
whose base is ``DRAM_BASE``. The sequencer must read a program unit's chunks
before the ring wraps to it.

The flash sequencer must program a unit only after every DRAM write of that
unit's chunks has completed without error. An append that an event satisfies
then has no data in a failed chunk, and it completes OK even when a write
error of its zone arrives before its completion has left. The engine cannot
check this order, because a chunk's data can be read from DRAM before its
write response reaches the engine. A sequencer that programmed a unit over a
failed write would let appends complete OK over data that was never written.

Hand-off views
--------------

``make handoff`` writes every view from the final databases into
``build/handoff/``. Run it after both levels are routed and signed off
(``make signoff``) and after ``make signoff-workloads`` has run the
sustained and window configurations, since the maps come from those runs.
Where the final databases must not be rebuilt, add ``-o channel-final -o
channel-abstract -o top-final``.

========================= ===================================================================
file                      contents
========================= ===================================================================
``LEVEL.gds``             the layout; the top's holds the eight partitions
``LEVEL.lef``             abstract: the partition's keeps its free M6 bands open, the top's is
                          written by ``write_abstract_lef``
``LEVEL_CORNER.lib``      timing views at SS, TT and FF, one corner a session, from the
                          extracted wires and the functional constraints
``LEVEL.v``               the final netlist
``LEVEL.spef``            the extracted wires, since the kit's one set of extraction rules
                          serves every corner
``LEVEL_MODE.sdc``        the constraints of func, shift and capture, written as one file each
``ir/RUN_NET.png``        the drop of each rail, in mV and percent, worst tiles marked
``ir/RUN_hotspots.tsv``   the 20 worst 10 um tiles of each rail and every tile over half the
                          level's share
``virus.saif``            in ``activity/``, the activity of the virus run, whole (0 to 48,748 ns)
``virus_window.saif``     in ``activity/``, the same for 29,500 to 40,500 ns, the window in which
                          channel 0 takes a beat every cycle and flushes at full rate
``manifest.txt``          every file with its SHA-256
========================= ===================================================================

``LEVEL`` is ``zae_channel`` or ``zae_top``. The partition's timing views and
LEF are those of ``make channel-abstract``, which the top was built on. The
top's timing views and both levels' SDC views are timed on the extracted
wires with the built clock tree, as sign-off times them, and the timing views
leave out the input drivers of the functional constraints, since
``write_timing_model`` would count a driver into every arc. Read back in a
plain timing session, the top's netlist, SPEF and func SDC give the same SS
slack as sign-off on the same database (runs/handoff.rst). The top's timing
views have not been compared with the flat timing of both levels.

The activity files come from the testbench's virus run on the RTL, with seed
1, and cover every net of the design. Sign-off's own power run uses the same
test on the final netlist. Its whole-run figures read the complete run, and
its window configurations read 29,500 to 40,500 ns.
