Interface
=========

This page gives every port and register of ``zae_top`` and of the channel
partition ``zae_channel``, the cycle rules of each interface, and the outcome
wherever two requests meet on one zone, slot or register. You can write a
testbench or a driver from it. Constants come from ``zae_pkg`` and are repeated
here.

All ports are synchronous to ``clk`` unless the table says ``ring_clk``. A
transfer on a valid/ready pair takes place at a rising edge of its clock at
which both are high. A pulse port (valid with no ready) carries one item in
each cycle in which it is high.

Data formats
------------

A protected sector is 4,104 bytes, or 513 lanes of 8 bytes. The host delivers
an append of ``n`` sectors as ``ceil(513 n / 4)`` beats of 32 bytes, packed
from byte 0 of the first beat. Lane ``k`` of a beat is bits ``64k+63:64k`` and
byte ``j`` is bits ``8j+7:8j`` (little-endian). The last beat holds
``n mod 4`` lanes of data, or four when ``n mod 4`` is 0. Its other lanes are
ignored.

Each zone has a byte offset that starts at 0 when its slot is opened and grows
by 4,104 bytes for every sector appended. Every offset is a multiple of 8.

============== ========= ==================================================
unit           size      byte offset bits
============== ========= ==================================================
word           32 B      ``[4:0]`` is the place inside the word
chunk          2 KiB     ``[10:5]`` is the word in the chunk
plane page     16 KiB    ``[13:11]`` is the chunk in the page
program unit   64 KiB    ``[15:14]`` is the plane, ``[30:16]`` the unit
============== ========= ==================================================

Every chunk of a zone is written to DRAM at

``awaddr = {DRAM_BASE[10:0], channel[2:0], slot[1:0], offset[23:11], 11'b0}``

so each zone slot has a ring of 256 program units (16 MiB) in a 512 MiB
window of the DRAM write buffer. The data of a word is the zone's bytes at
that word's byte offsets. Bytes of a chunk that no append wrote (the padding
of a Zone Finish) are zero.

Wordline pairing
~~~~~~~~~~~~~~~~

``PAIRED_UNITS`` is 3. An append whose last byte lies in program unit ``v``
needs unit ``r = 3*floor(v/3) + 2``. Its completion may be returned once a
program-complete event for its channel and slot reports a unit ``u >= r``.
An event reports that every unit of the zone up to ``u`` is programmed.

Completion status
~~~~~~~~~~~~~~~~~

====== ============== ======================================================
code   name           meaning
====== ============== ======================================================
0      OK             placed at ``cpl_offset`` and programmed
1      INVALID        unknown zone, zero sector count, or channel offline
2      CLOSED         the append passes the zone's remaining capacity, or
                      the zone is being finished
3      WRITE_ERROR    a DRAM write of this zone returned SLVERR or DECERR
====== ============== ======================================================

``cpl_offset`` is the zone-relative sector index of the append's first sector
(the zone's write pointer when it was admitted). It is 0 for status 1 and 2.

A write error reaches the appends of its zone that still wait for their
event, and every append of the zone admitted later. When an error response is
taken at edge ``t`` (``dram_bvalid`` and ``dram_bready`` high, ``dram_bresp[1]``
set), an event of the same slot taken at edge ``t + 1`` or earlier satisfies
its appends first, and one taken at ``t + 2`` or later finds them marked.

An append that an event has satisfied completes OK, even if its completion
has not yet left the partition when the error arrives, because its data is
programmed and none of it lies in the failed chunk. The responses of one
``{channel, slot}`` return in burst order, so the failed chunk is the oldest
chunk of that slot that was still waiting for its response. The flash
sequencer programs a unit only after every write of its chunks has completed
without error (see Integration notes, DRAM write buffer), so the failed chunk
lies above every unit that an event has reported, while a satisfied append
ends at or below the reported unit. The engine does not enforce this order
itself. A chunk's data is in DRAM before its response reaches ``dram_b*``,
and its slot in the page banks is free again once its last word has been
loaded, so an event can reach ``pgm_*`` before the responses of the chunks
that it covers.

Top ports
---------

West edge: host append and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``host_cmd_valid``       in     1      descriptor valid
``host_cmd_ready``       out    1      descriptor accepted
``host_cmd_zone``        in     24     zone index
``host_cmd_tag``         in     16     host tag, returned in the completion
``host_cmd_sectors``     in     8      sector count, 1 to 255 (0 is rejected)
``host_data_tvalid``     in     1      data beat valid
``host_data_tready``     out    1      data beat accepted
``host_data_tdata``      in     256    data beat
``host_data_tlast``      in     1      last beat of a command
``cpl_valid``            out    1      completion valid
``cpl_ready``            in     1      completion accepted
``cpl_tag``              out    16     tag of the append
``cpl_offset``           out    18     assigned sector offset
``cpl_status``           out    2      completion status
======================== ====== ====== ===========================================

The data of the commands follows the descriptors in order. The top accepts
each descriptor before any beat of its data. A zero-sector append carries no
data beats. ``host_data_tlast`` must be high
on beat ``ceil(513 n / 4) - 1`` of each command and low elsewhere. The top
counts beats from the sector count. A disagreeing ``tlast`` sets
``STATUS.tlast_error`` and is otherwise ignored.

A descriptor is admitted when its zone is open in the zone map, its channel
has a tracker credit (``TRACKER_DEPTH`` at reset, one taken per admitted
append, one returned per completion of that channel) and the zone's remaining
capacity covers the sector count. A descriptor that waits for a credit is
looked up again in every cycle, so a Zone Finish or a change of the map that
happens meanwhile decides its outcome. Its descriptor handshake may complete
while it waits, but no data beat of it is taken before it is admitted. A descriptor that is rejected does not wait for a
credit. A rejected append (status 1 or 2) has its data accepted and
discarded, and its completion comes from the top.

``host_data_tready`` is low while the partition of the current command
signals stop, while no admitted command is waiting for data, in the cycle
in which the top sends a Zone Finish to a partition, and in reset. In the
sustained workload it is high in at least 99.9% of the cycles in which the
host offers a beat.

Completions from the eight channels and the top's own error completions are
merged round-robin. Once ``cpl_valid`` is high, it and ``cpl_tag``,
``cpl_offset`` and ``cpl_status`` hold until the transfer. Completions of one zone's admitted appends leave in
admission order. The order between zones, and between a partition's
completions and the top's error completions, is free, so an INVALID or CLOSED
completion may overtake earlier admitted appends of its zone. When an append
is both INVALID and CLOSED, it completes with INVALID.

A channel's credits are ``TRACKER_DEPTH`` after ``rst_n``. One returns when a
completion of that channel enters the top's merge buffer. ``OFFLINE`` does not
change them.

East edge: DRAM write port (AXI4 write master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``dram_awvalid``         out    1      address valid
``dram_awready``         in     1      address accepted
``dram_awaddr``          out    40     chunk address (see Data formats)
``dram_awlen``           out    8      always 63
``dram_awsize``          out    3      always 5 (32 bytes)
``dram_awburst``         out    2      always 1 (INCR)
``dram_awid``            out    5      ``{channel, slot}``
``dram_wvalid``          out    1      write data valid
``dram_wready``          in     1      write data accepted
``dram_wdata``           out    256    chunk word
``dram_wstrb``           out    32     always all ones
``dram_wlast``           out    1      word 63 of the chunk
``dram_bvalid``          in     1      response valid
``dram_bready``          out    1      high except in reset
``dram_bresp``           in     2      OKAY, or SLVERR/DECERR for a write error
``dram_bid``             in     5      ``{channel, slot}`` of the burst
======================== ====== ====== ===========================================

Every chunk is one burst of 64 beats. The W beats of the bursts follow the AW
order. W beats may be offered before their AW is accepted, and the port
carries one beat in every cycle in which ``dram_wready`` is high and a chunk
is waiting, except while two addresses wait for ``dram_awready``: W then waits
for the address port. Between two bursts of one channel the port may also
idle for some 16 cycles, while that channel's reader refills after a change of
zone. A response with ``bresp[1]`` set marks the zone of ``bid`` with a
write error. The DRAM controller's write port must be reset with ``rst_n``.

At most 48 bursts of one channel await their write responses. While 48 are
outstanding, the channel holds its further chunks until a response returns,
and the host is held once that channel has no room for its data.

North edge: program-complete events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``pgm_valid``            in     1      event pulse
``pgm_channel``          in     3      channel
``pgm_slot``             in     2      zone slot
``pgm_unit``             in     15     every unit up to this one is programmed
======================== ====== ====== ===========================================

The top takes one event in every cycle. An event reaches the ``cpl_*`` port as
the completion of every waiting append of that slot that it satisfies. The
first of them leaves at most 10 cycles after the event when no other
completion is waiting and ``cpl_ready`` is high. An event changes only the
appends that were admitted at least one cycle before it reached the tracker,
and an event for a slot with no waiting append has no effect.

South edge: clocks, resets, ring and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``clk``                  in     1      core clock, 1.0 GHz
``ring_clk``             in     1      register ring clock, 100 MHz, asynchronous
``rst_n``                in     1      core reset, active low
``ring_rst_n``           in     1      ring reset, active low, ``ring_clk``
``ring_in_valid``        in     1      request pulse (``ring_clk``)
``ring_in_write``        in     1      1 write, 0 read
``ring_in_node``         in     4      0 top, 1 to 8 channel 0 to 7
``ring_in_addr``         in     8      register address
``ring_in_wdata``        in     32     write data
``ring_out_valid``       out    1      response pulse (``ring_clk``)
``ring_out_error``       out    1      refused, unknown node or address, or reset
``ring_out_rdata``       out    32     read data (0 for a write)
``scan_en``              in     1      scan shift enable
``test_mode``            in     1      test mode
``scan_in``              in     47     scan chain inputs
``scan_out``             out    47     scan chain outputs
======================== ====== ====== ===========================================

The ring carries one request at a time. Send the next request only after the
response to the previous one. ``ring_out_error`` and ``ring_out_rdata`` are
defined only in a cycle with ``ring_out_valid`` high. Every request gets exactly one response, unless
``ring_rst_n`` cuts it (see Resets). A request to a node from 9 to 15 is
answered with ``ring_out_error``.

Register ring
-------------

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. A read of
the channel's ``CONTROL`` returns 0, and any write to ``ZONE_s`` opens the
slot, whatever its data. A write to
a read-only register, an access to an unlisted address or a refused command is
answered with ``ring_out_error`` and changes nothing. Every register lives in
the ``clk`` domain, so ``rst_n`` resets them all (the map's zone and capacity
fields aside), and a request that reaches a
node while its ``clk`` logic is in reset is answered with ``ring_out_error``.
So is a request that reaches a node before its ``clk`` logic has seen the
ring idle after that reset: it is not performed.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

====== ================ ====== =====================================================
addr   name             access fields
====== ================ ====== =====================================================
0x00   ``ID``           RO     ``0x5A450000 | TRACKER_DEPTH``
0x01   ``STATUS``       RW1C   bit 0 ``tlast_error``
0x02   ``OFFLINE``      RW     bits 7:0, one per channel
0x03   ``DRAM_BASE``    RW     bits 10:0, written to ``awaddr[39:29]``
0x04   ``MAP_SELECT``   RW     bits 4:0, map entry ``{channel, slot}``
0x05   ``MAP_ZONE``     RW     bits 23:0, zone index of the selected entry
0x06   ``MAP_CAPACITY`` RW     bits 17:0, remaining sectors of the selected entry
0x07   ``MAP_COMMAND``  W      bits 31:0, 1 OPEN, 2 FINISH, for the selected entry
0x08   ``MAP_STATE``    RO     bits 1:0 state of the selected entry: 0 IDLE,
                               1 OPEN, 2 FINISHING
0x10+c ``CREDITS_c``    RO     bits 6:0, free tracker credits of channel ``c``
====== ================ ====== =====================================================

``MAP_ZONE`` and ``MAP_CAPACITY`` can be written only while the selected entry
is IDLE. A write to either while the selected entry is not IDLE is answered
with ``ring_out_error`` and changes nothing. They have no reset value and read undefined until written, and
``rst_n`` leaves the values written before it. ``rst_n`` sets ``MAP_SELECT``
to 0. A read of
``MAP_COMMAND``, or a command value other than 1 or 2, is answered with
``ring_out_error``. OPEN moves an IDLE entry to OPEN and is refused otherwise. FINISH
moves an OPEN entry to FINISHING and is refused otherwise. The response to
FINISH follows the entry's move to FINISHING, and the Zone Finish may reach
the partition before or after it. An entry also
moves to FINISHING when an admitted append takes its remaining capacity to 0.

A FINISHING entry still matches lookups, and appends to it complete with
CLOSED. The top sends the Zone Finish to the partition after the last beat of
the last admitted append of that zone, ahead of any later command, and the
entry then returns to IDLE. An IDLE entry matches nothing. If two entries
that are not IDLE hold the same zone index, the lower entry number wins.

A map write takes effect between two lookups: a descriptor looked up in the
cycle after the write sees the new state, one admitted before it keeps its
outcome. ``OFFLINE`` works the same way: appends to an offline channel
complete with INVALID, and admitted ones stream to the end. A chunk's address
takes ``DRAM_BASE`` as it stands when the address is first presented on
``dram_aw*``.

Channel registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================ ====== =====================================================
addr   name             access fields
====== ================ ====== =====================================================
0x00   ``ID``           RO     ``0x5A430000 | TRACKER_DEPTH``
0x01   ``STATUS``       RO     bit 0 tracker full, bit 1 drained, bit 2 head
                               valid, bits 4:3 head slot (0 while bit 2 is 0),
                               bit 5 BIST busy, bit 6 BIST done, bit 7 BIST
                               fail, bit 8 open refused, bit 9 BIST refused,
                               bits 13:10 write error per slot, bits 21:16
                               tracker entries in use
0x02   ``CONTROL``      W      bit 0 start BIST, bit 1 clear bits 9:6 of STATUS
0x04+s ``ZONE_s``       RW     write: open slot ``s``. read: bit 0 open, bit 1
                               finished, bit 2 write error, bit 3 busy
0x08+s ``ZONE_WP_s``    RO     bits 17:0 write pointer of slot ``s`` in sectors
0x0C   ``BIST_RESULT``  RO     bits 3:0 failing SRAMs, bits 15:8 first failing
                               address
====== ================ ====== =====================================================

The head slot is the slot of the oldest append in the tracker. A slot is busy
while it has a tracker entry, a filling chunk, residue bytes, a queued or
unsent chunk, or a DRAM write response outstanding. Opening a slot that is busy is refused, sets ``open refused``
and changes nothing. Opening an idle slot sets its write pointer and byte
offset to 0, clears its finished and write-error flags and makes it open.

``drained`` is high when no slot is busy, no chunk is being read and no DRAM
response is outstanding. A BIST start is accepted only while the top has the
channel offline and the channel is drained, and is refused otherwise (``BIST
refused``), and also while BIST is running. A ``CONTROL`` write with both bits
starts BIST and clears ``STATUS`` bits 9:6. When the start is refused, the
write is answered with ``ring_out_error``, sets ``BIST refused`` and clears
nothing. BIST runs March C- on all four SRAMs at once for about 2,600
cycles, then sets ``BIST done`` and, on a miscompare, ``BIST fail`` and
``BIST_RESULT``. The chunk free list is rebuilt after it. Zones keep their
state across a BIST.

Zone Finish
-----------

A Zone Finish writes the zone's residue bytes into their word with zero
padding, queues the zone's partial chunk for flushing with its unwritten words
sent as zeros, and closes the zone. Appends admitted to the zone before the
finish are placed and completed as usual. Waiting appends complete once the
flash sequencer reports the padded group as programmed. A finish of a zone
with no partial chunk and no residue only closes it.

The tracker holds ``TRACKER_DEPTH`` appends for each channel, and an append
completes only when its wordline group of 192 KiB (47.9 sectors) is
programmed. Appends of ``n`` sectors to ``z`` zones of one channel,
interleaved in turn, stream without a Zone Finish when
``(floor(TRACKER_DEPTH / z) - 1) * n > 47.9``, that is ``n >= 4`` for one zone
and ``n >= 16`` for four with ``TRACKER_DEPTH`` 16. In a full tracker the
oldest append then has ``floor(TRACKER_DEPTH / z) - 1`` appends of its zone
behind it, which reach more than a whole group past its last sector, so its
group can be programmed. Smaller appends can fill the tracker and wait for a
Zone Finish from the ring.

Resets
------

Both resets are synchronized inside the design. Hold ``rst_n`` low for at
least 80 ns (8 ``ring_clk`` cycles) and ``ring_rst_n`` low for at least 8
``ring_clk`` cycles. They may be asserted alone or together, in any cycle.
After power-up, assert both together.

``rst_n`` alone returns every ``clk`` register to idle: zones closed, map
entries IDLE, credits full, trackers and chunk buffers empty, DRAM port idle.
Data and appends in flight are lost and no completion is returned for them.
``ring_clk`` logic keeps its state, and a ring request to a node in reset is
answered with ``ring_out_error``.

``ring_rst_n`` alone clears the ring transport, and a request in flight gets
no response. A register access that has already reached the ``clk`` side of
its node is still performed, exactly once and with its own address and data,
and only its response is dropped. No other ``clk`` register changes.

Each reset reaches the logic through a synchronizer and a column register,
so it acts a few cycles after the pin changes. Counting the first ``clk``
edge at which ``rst_n`` is low as the first, ``host_cmd_ready``,
``host_data_tready``, ``cpl_valid``, ``dram_awvalid``, ``dram_wvalid`` and
``dram_bready`` are low as sampled at the eighth edge and at every edge after
it until after ``rst_n`` rises. A transfer offered in the first cycle in which a
ready is high again is accepted.

Ring reset, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges here are rising ``ring_clk`` edges. Edge 1 is the first edge at which
``ring_rst_n`` is low, and the edges before it count down from 0. Edge R1 is
the first edge at which ``ring_rst_n`` is high again. A request is sent at
the edge at which ``ring_in_valid`` is high. The counts hold when
``ring_rst_n`` changes between two edges, as the other ring inputs do.

===================== =========================================================
request sent at edge  outcome
===================== =========================================================
0 or earlier          the request in flight, see below
1                     a top register access (node 0) is performed without a
                      response if no other request is in flight, and lost
                      otherwise. A channel access is lost.
2 and 3               lost
4 to R3               ignored, because the ring is in reset
R4 and later          answered, with ``ring_out_error`` while an access that
                      the reset cut is still under way at that node
===================== =========================================================

A lost or ignored request gets no response and changes nothing. A response
can still appear at edge 4 at the latest. From edge 5 until the response to a
request sent at R4 or later, ``ring_out_valid`` is low.

The request in flight is performed if it was sent early enough: a top
register access at edge 1 or earlier, and an access to channel ``c`` (node
``c + 1``) at edge ``-2c`` or earlier, because each partition on the way adds
two ``ring_clk`` cycles. It then runs to its end on the ``clk`` side, and its
response is dropped unless it appears by edge 4. A request in flight that was
sent later is lost.

A request never changes the address or data of an access under way. The top
takes a request into its port registers only while its handshake with the
``clk`` side is idle on both sides, and a partition takes one into its request
word only while its own handshake is idle. A zone map write is therefore
either performed once with its own entry, address and data, or lost, and the
map then holds either the written value or the old one. A cut ``MAP_COMMAND``
write waits, like every ``MAP_COMMAND`` write, while the top's command queue is
full. That queue is shared by all channels, and it is full only when a Zone
Finish is queued behind three other commands whose host data has not all
arrived. Every request that reaches the top meanwhile, to any node, is
answered with ``ring_out_error``, and so are the few that arrive in the ``ring_clk`` cycles
in which the command's completion passes the handshake back. Every other cut
access ends within a few ``ring_clk`` cycles, so after a reset of the minimum
length the first request sent at R4 is answered normally. Send a refused
request again.

Channel partition ports
-----------------------

The partition ``zae_channel`` is hardened once and placed eight times. All its
ports are on the edge that faces the spine, and every one is registered inside
the partition, so a path from a partition pin to its first or from its last
register uses at most 40% of the clock period. ``*_q`` below means the value
registered at the partition's port.

Broadcast in
~~~~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``bc_valid``             in     1      an operation for this channel
``bc_finish``            in     1      the operation is a Zone Finish, no data
``bc_first``             in     1      first beat of an append, descriptor valid
``bc_last``              in     1      last beat of an append
``bc_slot``              in     2      zone slot
``bc_tag``               in     16     tag, on the first beat
``bc_sectors``           in     8      sector count, on the first beat
``bc_data``              in     256    data beat
``bc_offline``           in     1      the top has this channel offline (level)
``bc_stop``              out    1      stop sending data to this channel (level)
======================== ====== ====== ===========================================

Every operation with ``bc_valid`` high is accepted; the partition never
refuses one. The top has already checked the slot, the capacity and the
tracker credit. ``bc_stop`` rises while the partition's free chunk space is
below what the top can still deliver after seeing it. The top must send no
beat to this channel more than ``STOP_SLACK`` cycles (12) after the first
cycle in which ``bc_stop`` is high at its pin. A Zone Finish may still be sent
while ``bc_stop`` is high. The beats of one append reach the partition in
order and are never interleaved with another append's beats, but a Zone
Finish of another slot may come between them. On a finish, ``bc_first``,
``bc_last``, ``bc_tag`` and ``bc_sectors`` are ignored.

Flush out
~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``fl_req``               out    1      a full or finished chunk waits (level)
``fl_req_slot``          out    2      slot of the waiting chunk
``fl_req_offset``        out    13     byte offset bits 23:11 of the chunk
``fl_grant``             in     1      pulse: the waiting chunk is granted
``fl_stall``             in     1      freeze the flush output (level)
``fl_valid``             out    1      flush beat valid
``fl_last``              out    1      word 63 of the chunk
``fl_data``              out    256    chunk word
``fl_resp_valid``        in     1      pulse: a DRAM response for this channel
``fl_resp_slot``         in     2      its slot
``fl_resp_error``        in     1      the response was SLVERR or DECERR
======================== ====== ====== ===========================================

``fl_req`` and ``fl_req_*`` describe the oldest queued chunk that is not yet
granted. A grant takes that chunk. While a burst runs, ``fl_req`` stays low
until the reader has four words of each bank read ahead, and it rises no later
than the cycle after the burst's last word is loaded. ``fl_req`` also stays low
while 48 granted chunks of the partition await their responses. This hold gives the
reader back the reads that a change of zone costs it. Grants to one partition are at least 64
run edges apart, and ``fl_req`` may be read again three cycles after a grant.

The flush output runs on run edges: a rising edge at which ``fl_stall_q`` is
low. Counting run edges from the one after the edge that captures
``fl_grant``, the output register loads word ``k`` of the granted chunk at run
edge ``FL_LATENCY + k`` (``FL_LATENCY`` is 8), with ``fl_valid`` high, and
``fl_last`` high for ``k`` = 63. At any other edge that is not a run edge the
output register holds; at a run edge that loads no word, ``fl_valid`` falls.
So a stall freezes the beat on ``fl_data``. Back-to-back grants give
back-to-back bursts with no gap, whatever the writes into the banks and the
stall pattern. The chunk's slot in the page banks is free again once its last
word has been loaded.

Events in
~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``ev_valid``             in     1      pulse: a program-complete event
``ev_slot``              in     2      zone slot
``ev_unit``              in     15     unit reported programmed
======================== ====== ====== ===========================================

An event taken at edge ``t + 1`` or earlier satisfies its appends before an
error response on ``fl_resp_*`` taken at edge ``t``, and one taken at ``t + 2``
or later finds them marked. An event sees an append whose first beat
(``bc_first``) was taken six or more edges before it.

Completions out
~~~~~~~~~~~~~~~

======================== ====== ====== ===========================================
port                     dir    width  description
======================== ====== ====== ===========================================
``cpl_valid``            out    1      pulse: one completion
``cpl_tag``              out    16     tag
``cpl_offset``           out    18     assigned sector offset
``cpl_status``           out    2      0 OK or 3 WRITE_ERROR
``cpl_ready``            in     1      the top can take completions (level)
======================== ====== ====== ===========================================

The partition sends a completion at an edge only when ``cpl_ready`` was high
at the pin two cycles before. The top lowers ``cpl_ready`` while its buffer
for this partition has fewer than four free entries.

Ring in and out
~~~~~~~~~~~~~~~

``ring_in_*`` and ``ring_out_*`` are in the ``ring_clk`` domain, each a
registered packet: ``valid``, ``resp`` (a response on its way back),
``write``, ``error``, ``node`` (4), ``addr`` (8) and ``data`` (32). The top's
ring root sends a request for node ``n`` from 1 to 8 with ``node = n - 1``
into channel 0, whose ``ring_out`` feeds channel 1 and so on, and channel 7's
``ring_out`` returns to the root. A partition that sees a request with node 0
performs it and sends the response (``resp`` high, ``error``, ``data``). It
forwards any other request with ``node`` decreased by one, and any response
unchanged. A packet passes each partition in two ``ring_clk`` cycles, as the
top sees it.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

``clk``, ``ring_clk``, ``rst_n`` and ``ring_rst_n`` (synchronized by the top,
each a synchronous reset in its own domain), ``scan_en``, ``test_mode``,
``scan_in[5:0]`` and ``scan_out[5:0]``. Chains 0 to 4 are ``clk`` chains and
chain 5 is the ``ring_clk`` chain.
