Integration notes
=================

These notes list what the chip around ``zae_top`` must do for the engine to
work as specified. Ports, registers and their timing are in the interface
page.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in the functional and capture modes and at 100 MHz in
scan shift. ``ring_clk`` runs at 100 MHz in every mode and has no phase
relation to ``clk``. Both enter at the middle of the south edge.

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, alone
or together. Hold each low for at least 80 ns, and assert both together at
power-up. The engine synchronizes both.

A ring request that ``ring_rst_n`` cuts off gets no response, but a write that
had already reached its node is still performed. You may send requests at
any time during and after the reset. A request never changes the address or
data of a register access under way, so a zone map write takes effect with
its own values or not at all. The interface page (Resets, Ring reset, cycle
by cycle) gives the outcome for each ``ring_clk`` cycle. After a ring reset,
read back any register whose write was cut before you rely on it, and send a
request that is answered with ``ring_out_error`` again.

The DRAM controller's write port must be reset with ``rst_n``. A burst that
is cut by the reset is not resumed, and its response must not arrive after
the reset.

The flash sequencer must discard, when ``rst_n`` is asserted, every pending
and future program-complete event of a program that it started before that
reset. An event from before the reset would otherwise complete a new append
in the same slot before its data is programmed.

Opening and closing zones
-------------------------

To open a zone, open its slot in the channel first (``ZONE_s`` of that
channel's node), then write ``MAP_ZONE`` and ``MAP_CAPACITY`` of the map entry
``{channel, slot}`` and issue OPEN. The channel refuses to open a busy slot,
and the map refuses to open an entry that is not IDLE. Read both responses.

Open a slot again only after the flash sequencer has sent its last event for
the slot's previous zone. A late event for the old zone would otherwise be
taken as an event of the new one.

A zone is closed by FINISH through the top, or when an admitted append takes
its remaining capacity to 0. The top then sends the Zone Finish to the channel
after the zone's admitted appends. The sequencer must then pad and program the
zone's open wordline group, so that the waiting appends complete. Read the
zone's write pointer (``ZONE_WP_s``) to find where its data ends.

Small appends to one zone fill the channel's tracker before a wordline group
is complete. The interface page gives the sizes that stream without a finish.
For smaller appends, watch ``STATUS.tracker full`` and the head slot and issue
a FINISH for that zone.

Memory BIST
-----------

Set the channel's bit in ``OFFLINE``, wait until its ``STATUS.drained`` is
high, then start BIST through ``CONTROL``. Zones of an offline channel reject
appends with INVALID. Clear the bit after ``STATUS.BIST done``.

DRAM write buffer
-----------------

Each zone slot has a 16 MiB ring in a 512 MiB window whose base is
``DRAM_BASE``. The sequencer must read a program unit's chunks before the
ring wraps to it, which at full rate on one zone takes 16 MiB of further
appends to that zone.

The flash sequencer must program a unit only after every DRAM write of that
unit's chunks has completed without error. An append that an event satisfies
then has no data in a failed chunk, and it completes OK even when a write
error of its zone arrives before its completion has left. The engine cannot
check this order, because a chunk's data can be read from DRAM before its
write response reaches the engine. A sequencer that programmed a unit over a
failed write would let appends complete OK over data that was never written.

Physical hand-off
-----------------

The hand-off views of each level are its GDS, LEF abstract, Liberty timing
views (one per corner), netlist, SPEF and SDC. Until the design is routed,
``make channel-abstract`` gives the partition's LEF and timing views from its
placed database. The top's pins and their sides are set by the floorplan
scripts. M8 and M9 carry
power only, and the bumps sit on a 50 um alternating VDD and VSS array over
the block.
