# Zone append engine reference model

from dataclasses import dataclass, field

# formats
SECTOR_BYTES = 4104
LANE_BYTES = 8
LANES_PER_SECTOR = SECTOR_BYTES // LANE_BYTES
WORD_BYTES = 32
LANES_PER_WORD = WORD_BYTES // LANE_BYTES
CHUNK_BYTES = 2048
WORDS_PER_CHUNK = CHUNK_BYTES // WORD_BYTES
PAGE_BYTES = 16384
UNIT_BYTES = 65536
PAIRED_UNITS = 3

# sizing
TRACKER_DEPTH = 16
CHANNELS = 8
SLOTS = 4
MAP_ENTRIES = CHANNELS * SLOTS
WP_MASK = (1 << 18) - 1
CHUNK_FIELD_MASK = (1 << 13) - 1

# completion status
OK = 0
INVALID = 1
CLOSED = 2
WRITE_ERROR = 3

# map entry states
IDLE = 0
OPEN = 1
FINISHING = 2

MASK64 = (1 << 64) - 1


def beats(sectors):
    """Host beats of an append of this many sectors."""
    return (LANES_PER_SECTOR * sectors + LANES_PER_WORD - 1) // LANES_PER_WORD


def needed_unit(last_unit):
    """Unit that must be reported programmed before an append ending in last_unit completes."""
    return PAIRED_UNITS * (last_unit // PAIRED_UNITS) + PAIRED_UNITS - 1


def lane_data(key, index):
    """Host data of lane `index` of the append with data key `key`.

    A key with bit 31 set gives a readable pattern {key, index}. Any other key
    gives a 64-bit hash of both, which the power runs use as random data.
    """
    key &= 0xFFFFFFFF
    index &= 0xFFFFFFFF
    if key >> 31:
        return (key << 32) | index
    x = (key << 32) | index
    x = (x + 0x9E3779B97F4A7C15) & MASK64
    x = ((x ^ (x >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    x = ((x ^ (x >> 27)) * 0x94D049BB133111EB) & MASK64
    return x ^ (x >> 31)


def host_beat(key, sectors, beat, junk=0):
    """Beat `beat` of an append as a 256-bit integer; lanes past the data take `junk`."""
    lanes = LANES_PER_SECTOR * sectors
    value = 0
    for lane in range(LANES_PER_WORD):
        index = beat * LANES_PER_WORD + lane
        data = lane_data(key, index) if index < lanes else junk
        value |= data << (64 * lane)
    return value


def dram_address(base, channel, slot, chunk):
    """awaddr of a zone's chunk (chunk = zone byte offset // 2048)."""
    return ((base & 0x7FF) << 29) | ((channel & 7) << 26) | ((slot & 3) << 24) \
        | ((chunk & CHUNK_FIELD_MASK) << 11)


@dataclass
class Placement:
    """Where one append lands in its zone."""
    tag: int
    sectors: int
    key: int
    start: int                 # zone byte offset of lane 0
    wp: int                    # write pointer in sectors at admission
    rotation: int = 0          # lane of the first word that lane 0 lands in
    end_residue_lanes: int = 0 # lanes left waiting in the residue register
    last_unit: int = 0
    need: int = 0
    page_splits: list = field(default_factory=list)   # sector indices that straddle a page
    unit_splits: list = field(default_factory=list)   # sector indices that straddle a unit

    @property
    def end(self):
        return self.start + SECTOR_BYTES * self.sectors


class Zone:
    """One zone slot's image from its opening to its finish."""

    def __init__(self, channel, slot):
        self.channel = channel
        self.slot = slot
        self.offset = 0
        self.wp = 0
        self.appends = []
        self.finished = False
        self.flushed = 0          # chunks handed to DRAM so far
        self.answered = 0         # chunks whose write response has come back
        self.failed = []          # chunks whose write answered with an error

    def place(self, tag, sectors, key):
        """Place an append at the running offset and return its placement."""
        start = self.offset
        p = Placement(tag=tag, sectors=sectors, key=key, start=start, wp=self.wp)
        p.rotation = (start // LANE_BYTES) % LANES_PER_WORD
        end = start + SECTOR_BYTES * sectors
        p.end_residue_lanes = (end % WORD_BYTES) // LANE_BYTES
        p.last_unit = (end - 1) // UNIT_BYTES
        p.need = needed_unit(p.last_unit)
        for k in range(sectors):
            first = start + SECTOR_BYTES * k
            last = first + SECTOR_BYTES - 1
            if first // PAGE_BYTES != last // PAGE_BYTES:
                p.page_splits.append(k)
            if first // UNIT_BYTES != last // UNIT_BYTES:
                p.unit_splits.append(k)
        self.appends.append(p)
        self.offset = end
        self.wp += sectors
        return p

    def lane(self, byte_offset):
        """The 8 bytes at a zone byte offset, 0 where no append wrote."""
        for p in self.appends:
            if p.start <= byte_offset < p.end:
                return lane_data(p.key, (byte_offset - p.start) // LANE_BYTES)
        return 0

    def word(self, byte_offset):
        value = 0
        for lane in range(LANES_PER_WORD):
            value |= self.lane(byte_offset + LANE_BYTES * lane) << (64 * lane)
        return value

    def chunk_words(self, chunk):
        base = CHUNK_BYTES * chunk
        return [self.word(base + WORD_BYTES * w) for w in range(WORDS_PER_CHUNK)]

    def full_chunks(self):
        return self.offset // CHUNK_BYTES

    def take_flushes(self):
        """Chunks that are ready for DRAM and not handed out yet."""
        ready = self.full_chunks()
        if self.finished and self.offset % CHUNK_BYTES:
            ready += 1
        chunks = list(range(self.flushed, ready))
        self.flushed = ready
        return chunks

    def pad_unit(self):
        """Unit that the sequencer reports after padding a finished zone's group."""
        if self.offset == 0:
            return None
        return needed_unit((self.offset - 1) // UNIT_BYTES)

    def reportable_unit(self):
        """Highest unit whose chunks, and those below, were all written without error.

        The flash sequencer may report no unit above it. A finished zone's last
        unit counts once its padded chunk is written.
        """
        good = min(self.failed) if self.failed else self.answered
        if self.finished and good == self.flushed:
            return self.pad_unit()
        units = good * CHUNK_BYTES // UNIT_BYTES
        return units - 1 if units else None


@dataclass
class MapEntry:
    state: int = IDLE
    zone: int = 0
    capacity: int = 0


@dataclass
class TrackerEntry:
    tag: int
    slot: int
    wp: int
    need: int
    zone: Zone
    done_status: int = -1


class Engine:
    """Untimed model of zae_top.

    Every admitted append is placed at once, and a Zone Finish is applied as
    soon as the zone's last admitted append is placed, so FINISHING lasts no
    time here.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.map = [MapEntry() for _ in range(MAP_ENTRIES)]
        self.offline = 0
        self.dram_base = 0
        self.map_select = 0
        self.tlast_error = 0
        self.zones = [[None] * SLOTS for _ in range(CHANNELS)]
        self.trackers = [[] for _ in range(CHANNELS)]
        self.write_error = [[False] * SLOTS for _ in range(CHANNELS)]
        self.bursts = []        # (awaddr, awid, words, zone, chunk)
        self.completions = []   # (tag, offset, status, channel, slot or -1)
        self.cpl_ready = True

    # ring
    def open_slot(self, channel, slot):
        """Channel register ZONE_s write; False when the slot is busy."""
        if self.slot_busy(channel, slot):
            return False
        self.zones[channel][slot] = Zone(channel, slot)
        self.write_error[channel][slot] = False
        return True

    def slot_busy(self, channel, slot):
        zone = self.zones[channel][slot]
        if any(e.slot == slot for e in self.trackers[channel]):
            return True
        if zone is not None and zone.answered < zone.flushed:
            return True
        if zone is None or zone.finished:
            return False
        return zone.offset % CHUNK_BYTES != 0

    def open_entry(self, entry, zone_index, capacity):
        """MAP_ZONE, MAP_CAPACITY and OPEN; False when the entry is not IDLE."""
        e = self.map[entry]
        if e.state != IDLE:
            return False
        e.zone = zone_index
        e.capacity = capacity
        e.state = OPEN
        return True

    def finish_entry(self, entry):
        """MAP_COMMAND FINISH; False when the entry is not OPEN."""
        e = self.map[entry]
        if e.state != OPEN:
            return False
        e.state = FINISHING
        self._apply_finish(entry)
        return True

    def set_offline(self, mask):
        self.offline = mask & 0xFF

    # host
    def lookup(self, zone_index):
        for entry, e in enumerate(self.map):
            if e.state != IDLE and e.zone == zone_index:
                return entry
        return None

    def append(self, zone_index, tag, sectors, key):
        """Offer one append; returns its placement, or None when rejected."""
        entry = self.lookup(zone_index)
        status = None
        if sectors == 0 or entry is None:
            status = INVALID
        elif self.offline >> (entry >> 2) & 1:
            status = INVALID
        elif self.map[entry].state == FINISHING:
            status = CLOSED
        elif sectors > self.map[entry].capacity:
            status = CLOSED
        if status is not None:
            self.completions.append((tag, 0, status, -1, -1))
            return None
        channel, slot = entry >> 2, entry & 3
        if len(self.trackers[channel]) >= TRACKER_DEPTH:
            raise RuntimeError("no tracker credit: the untimed model cannot wait")
        zone = self.zones[channel][slot]
        placement = zone.place(tag, sectors, key)
        self.trackers[channel].append(
            TrackerEntry(tag, slot, placement.wp, placement.need, zone))
        if self.write_error[channel][slot]:
            self.trackers[channel][-1].done_status = WRITE_ERROR
        self.map[entry].capacity -= sectors
        if self.map[entry].capacity == 0:
            self.map[entry].state = FINISHING
            self._apply_finish(entry)
        self._flush(channel, slot)
        self._retire(channel)
        return placement

    def _apply_finish(self, entry):
        channel, slot = entry >> 2, entry & 3
        zone = self.zones[channel][slot]
        if zone is not None:
            zone.finished = True
            self._flush(channel, slot)
        self.map[entry].state = IDLE

    def _flush(self, channel, slot):
        zone = self.zones[channel][slot]
        for chunk in zone.take_flushes():
            address = dram_address(self.dram_base, channel, slot, chunk)
            self.bursts.append((address, channel * SLOTS + slot, zone.chunk_words(chunk), zone, chunk))

    # flash sequencer and DRAM responses
    def event(self, channel, slot, unit):
        for e in self.trackers[channel]:
            if e.slot == slot and e.done_status < 0 and e.need <= unit:
                e.done_status = OK
        self._retire(channel)

    def dram_error(self, channel, slot):
        self.write_error[channel][slot] = True
        for e in self.trackers[channel]:
            if e.slot == slot and e.done_status < 0:
                e.done_status = WRITE_ERROR
        self._retire(channel)

    def dram_response(self, channel, slot, error=False):
        """Write response for bid {channel, slot}; returns the chunk that it answers.

        Responses of one ID come back in burst order, so a response answers the
        slot's oldest chunk still waiting for one. An error marks the zone.
        """
        zone = self.zones[channel][slot]
        if zone.answered >= zone.flushed:
            raise RuntimeError("write response with no burst outstanding")
        chunk = zone.answered
        zone.answered += 1
        if error:
            zone.failed.append(chunk)
            self.dram_error(channel, slot)
        return chunk

    def set_cpl_ready(self, ready):
        """Hold or release the completions of every channel's tracker."""
        self.cpl_ready = ready
        for channel in range(CHANNELS):
            self._retire(channel)

    def _retire(self, channel):
        """Return done entries; each slot's entries leave in allocation order."""
        if not self.cpl_ready:
            return
        kept = []
        blocked = set()
        for e in self.trackers[channel]:
            if e.done_status >= 0 and e.slot not in blocked:
                self.completions.append((e.tag, e.wp & WP_MASK, e.done_status, channel, e.slot))
            else:
                blocked.add(e.slot)
                kept.append(e)
        self.trackers[channel] = kept

    def credits(self, channel):
        return TRACKER_DEPTH - len(self.trackers[channel])

    def sequencer_events(self, channel, slot):
        """Events a sequencer sends once every flushed chunk of the slot is programmed."""
        zone = self.zones[channel][slot]
        units = zone.flushed * CHUNK_BYTES // UNIT_BYTES
        events = list(range(units))
        if zone.finished:
            pad = zone.pad_unit()
            if pad is not None:
                events.append(pad)
        return events


# ring reset
def ring_reset_outcome(node, sent_edge, in_flight=False):
    """Outcome of a request sent at a ring_clk edge around a ring reset.

    Edge 1 is the first edge at which ring_rst_n is low, earlier edges count
    down from 0, and edges after the release are given as 'R1', 'R2' and so
    on. Returns 'performed', 'lost', 'ignored' or 'answered'. A performed
    request gets a response only if it leaves by edge 4. A request sent at
    edge 1 while another is in flight at the top is lost. 'answered' holds
    after a reset of the minimum length, unless a cut MAP_COMMAND write still
    waits for room in the top's command queue.
    """
    if isinstance(sent_edge, str):
        return "answered" if int(sent_edge[1:]) >= 4 else "ignored"
    if sent_edge >= 4:
        return "ignored"
    if node == 0:
        return "performed" if sent_edge <= 1 and not in_flight else "lost"
    return "performed" if sent_edge <= -2 * (node - 1) else "lost"

