Partition units
===============

The channel partition ``zae_channel`` is built from the units below. This page
fixes the signals between them. Every unit is clocked by ``clk`` and reset by
``core_rst_n``, the partition's registered copy of its ``rst_n`` pin, except
the ``ring_clk`` side of ``zae_ring_node``. Resets are synchronous and active
low. Datapath registers carry no reset.

A beat is registered at the port (cycle 1), passes aligner stage A (cycle 2)
and stage B (cycle 3), reaches the bank write register (cycle 4) and is
written into its SRAM at the edge that ends cycle 4. An SBY proof of the front
path shows, without bound, that a bank writes in exactly those cycles in which
a beat or a Zone Finish at the port four cycles before completed a word of
that bank. A bounded run of it also checks the address and lanes of the word.
Word addresses are ``{chunk[2:0], word[5:0]}``, and the bank of a word is
``word[0]``. Bank ``b`` is SRAMs ``2b`` (bits 127:0) and ``2b+1`` (bits
255:128), each at address ``{chunk[2:0], word[5:1]}``.

Front end: ``zae_ingress``, ``zae_aligner``, ``zae_zone_state``
---------------------------------------------------------------

The ingress registers the ``bc_*`` pins. The aligner keeps a byte offset and a
residue of up to three lanes for each slot, places every beat at its slot's
offset, and presents complete words to the page banks. The zone state keeps
each slot's write pointer, flags and current chunk, takes a chunk from the
free list when a slot starts one, queues every full chunk for flushing,
carries out Zone Finish, allocates tracker entries and drives ``bc_stop``.

Signals to the page banks and the flush reader:

=================== ====== ====== ==============================================
signal              dir    width  meaning
=================== ====== ====== ==============================================
``wr_pre_valid``    out    1      a write will be presented in the next cycle
``wr_pre_bank``     out    1      its bank
``wr_valid``        out    1      a write is presented (bank write register)
``wr_addr``         out    9      its word address
``wr_data``         out    256    its data
``fq_push``         out    1      pulse: queue a chunk for flushing
``fq_chunk``        out    3      the chunk
``fq_slot``         out    2      its zone slot
``fq_offset``       out    13     zone byte offset bits 23:11 of the chunk
``fq_words``        out    7      words written, 1 to 64; later words read as 0
``free_count``      in     4      free chunks not yet taken
``free_chunk``      in     3      a free chunk, valid while ``free_count`` > 0
``chunk_take``      out    1      pulse: take ``free_chunk``
``werr_valid``      in     1      pulse: a DRAM response with an error
``werr_slot``       in     2      its slot
=================== ====== ====== ==============================================

``fq_push`` comes no earlier than the cycle in which the chunk's last write is
presented. ``chunk_take`` in a cycle makes ``free_count`` and ``free_chunk``
show the next free chunk in the following cycle.

Signals to the commit tracker:

=================== ====== ====== ==============================================
signal              dir    width  meaning
=================== ====== ====== ==============================================
``alloc_valid``     out    1      pulse: a new append
``alloc_tag``       out    16     its tag
``alloc_slot``      out    2      its slot
``alloc_offset``    out    18     its first sector's write pointer
``alloc_last_unit`` out    15     unit that holds its last byte
``zone_error``      out    4      per slot: write error flag
=================== ====== ====== ==============================================

Signals to the ring node:

=================== ====== ====== ==============================================
signal              dir    width  meaning
=================== ====== ====== ==============================================
``zone_open``       out    4      per slot: open
``zone_finished``   out    4      per slot: finished
``zone_wp``         out    72     per slot: write pointer, 18 bits each
``front_busy``      out    4      per slot: filling chunk, residue, or an
                                  append still streaming
``open_valid``      in     1      pulse: open ``open_slot`` (already checked)
``open_slot``       in     2      the slot
``offline``         out    1      ``bc_offline`` registered
=================== ====== ====== ==============================================

Back end: ``zae_page_bank``, ``zae_flush_reader``, ``zae_mbist``
----------------------------------------------------------------

The page banks hold the four ``zae_sram_256x128`` with the write and read
registers at their pins. A write uses its bank in its cycle. The flush reader
reads the other bank whenever it has room, including during a stall, so that
it always has the words that its fixed-latency output needs. Each bank reader
keeps up to four words in a buffer behind the read register. The output
register is loaded in 16 slices of 16 bits, and each slice has its own
registered copy of every select on its way to ``fl_data``: the buffer's read
pointer (one-hot), whether each bank serves from its buffer, the bank of the
word due and the zero fill. No select register then drives more than one
slice. Assertions hold the copies equal. The reader keeps
the chunk free list and the flush queue, drives the ``fl_*`` pins, counts
outstanding DRAM responses and passes write errors on. The BIST engine takes
all four SRAMs while it runs and rebuilds the free list after it.

When the host and the DRAM port both run at full rate, a bank is busy in every
cycle with one write or one read, so a read that a bank loses is never won
back. A bank loses one when it is written in two cycles running, which
happens at a change of zone, for example when a zone closes with its last
word in bank 0 and a new zone starts at word 0. To keep its lead, the reader
holds ``fl_req`` low while a burst runs and a bank reader that still has words
to read has fewer than four read ahead of the output. The next burst then
starts after a gap of some 16 cycles, in which both readers refill. At full
rate a bank reader needs only two reads ahead of the output, the older of
which reaches the read register in the cycle in which its word is due. Four
reads ahead therefore cover two lost reads
between one request and the end of the burst that it starts: one at an append
boundary, since appends on a channel are at least 128 cycles long, and one at
a Zone Finish that comes between two beats.

Signals to the ring node:

=================== ====== ====== ==============================================
signal              dir    width  meaning
=================== ====== ====== ==============================================
``back_busy``       out    4      per slot: a chunk queued or being read,
                                  or a response due
``back_idle``       out    1      no chunk queued or read, no response due
``bist_start``      in     1      pulse: start BIST (already checked)
``bist_busy``       out    1      BIST running
``bist_done``       out    1      sticky: BIST finished
``bist_fail``       out    1      sticky: BIST found a miscompare
``bist_fail_mask``  out    4      sticky: failing SRAMs
``bist_fail_addr``  out    8      sticky: first failing address
``bist_clear``      in     1      pulse: clear the sticky BIST results
=================== ====== ====== ==============================================

Commit tracker: ``zae_commit_tracker``
--------------------------------------

``TRACKER_DEPTH`` entries, each holding tag, slot, assigned offset and needed
unit (``3*floor(v/3)+2``). It registers ``ev_*`` at the port; a registered
event is compared with every entry in one cycle, and each entry of that slot
whose needed unit is at most the event's unit becomes done. Entries of a slot
whose ``zone_error`` is set become done with WRITE_ERROR, also those
allocated later. Done entries leave through the ``cpl_*`` pins, one a cycle,
each slot's in allocation order. An entry allocated in the cycle of an event
does not see that event.

Signals to the ring node: ``trk_count`` (6 bits), ``trk_full``,
``trk_head_valid``, ``trk_head_slot`` (2 bits, the slot of the oldest entry)
and ``trk_busy`` (4 bits, per slot: has an entry).

Ring node: ``zae_ring_node``
----------------------------

The ring node registers the ``ring_in_*`` packet, forwards it, and for a
request addressed to this channel passes it to the ``clk`` domain by a
four-phase handshake, performs the register access there and returns the
response on ``ring_out_*``. Only ``req``, ``ack`` and the ``clk`` reset state
pass through ``zae_sync``. The request word is held in ``request_hold`` while
``req`` is high and the response word in ``response_hold`` while ``ack`` is
high, and each side takes the other's word directly in the cycle in which its
synchronized ``req`` or ``ack`` is seen. This keeps the partition's share of
the ``ring_clk`` scan chain small. It holds the channel's register map, checks
an open against ``front_busy | back_busy | trk_busy`` and a BIST start against
``offline`` and ``drained``, and drives ``open_valid``, ``open_slot``,
``bist_start`` and ``bist_clear``.
