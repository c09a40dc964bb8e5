First placement of both levels
==============================

Commit ``bfccac3``, run as ``make check`` from a fresh clone (the CI command),
with ``make channel-timing`` afterwards and the same timing script on the top's
placed database.

Partition
---------

The first synthesis of ``zae_channel`` at ``TRACKER_DEPTH`` 32 gave 29,326
cells, the four SRAMs included, against the plan's estimate of about 24,000.
A synthesis of the same commit with ``TRACKER_DEPTH`` 16 gave 24,639 cells, so
depth 16 is the setting nearest the estimate. The depth stays at 32 for now.
The outline, the bench's tracker runs and the placed figures below were all
made at 32, and at 16 the appends that stream without a Zone Finish must be
twice as large (one zone needs 3 sectors, four zones 12). The change to 16 is
open.

The outline is 138.24 x 139.104 um. The width is 720 M5 pitches, and the
height keeps an MX copy's tracks on the top's. The four SRAMs stand against
the south edge in facing pairs with 16.4 um register channels, and the logic
fills the band along the north (spine) edge. Scan swap put 7,559 flops on six
chains of at most 1,467 flops.

::

   timing: func setup WNS 72.5 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -1.5 ps with ideal clocks
   timing: capture setup WNS 72.5 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -1.5 ps with ideal clocks
   timing: shift setup WNS 627.8 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -1.5 ps with ideal clocks

The worst setup path runs from the ingress slot register through the
aligner's ``chunk_take`` into the flush reader's free count, across three
units. It is the first candidate for a register if the clock tree eats the
margin. The starting utilization that the floorplan check measures from
synthesis is 51.1% after the last RTL changes, below the 54% target, and is
listed in ``signoff/pending`` until the outline is redrawn.

Top
---

The top's own logic synthesized to 21,104 cells, the eight partition
instances included, against the plan's 15,000. The zone map, DRAM writer and
completion merge make up most of it. An earlier placement, on a scratch copy of the partition's abstract, missed setup by
63 ps on the ``dram_awready`` and ``cpl_ready`` paths, which fed about seven
levels of logic behind a 500 ps and a 400 ps input budget. The ready inputs
now reach only their port flops, and the top met:

::

   timing: func setup WNS 99.1 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 14.2 ps with ideal clocks
   timing: capture setup WNS 99.1 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 14.2 ps with ideal clocks
   timing: shift setup WNS 202.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 59.5 ps with ideal clocks

=================== ========== =========
top, func setup     before     after
=================== ========== =========
WNS                 -62.9 ps   +99.1 ps
TNS                 -1,470 ps  0
=================== ========== =========

The die is 595.2 x 297.408 um with a column pitch of 148.224 um (12 M7 strap
pitches) and 9.984 um channels. The floorplan check passes every target but
one: the ring_clk scan chain runs through the top and all eight partitions
and holds 1,903 flops, over the 1,600 limit. It is listed in
``signoff/pending``.

Not run: clock trees, routing, extraction, IR drop and the full sign-off.
