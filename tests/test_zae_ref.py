# Reference model checks on hand-worked cases

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import zae_ref as ref  # noqa: E402


def test_beats_per_append():
    assert ref.beats(1) == 129
    assert ref.beats(2) == 257
    assert ref.beats(4) == 513
    assert ref.beats(255) == 32704


def test_lane_data_hash_matches_splitmix64():
    # the first splitmix64 output from state 0 is a published constant
    assert ref.lane_data(0, 0) == 0xE220A8397B1DCDAF
    assert ref.lane_data(0x80000001, 5) == 0x8000000100000005


def test_one_sector_from_offset_zero():
    zone = ref.Zone(0, 0)
    p = zone.place(tag=1, sectors=1, key=0x80000001)
    assert p.rotation == 0
    assert p.end == 4104
    # lane 512 sits at byte 4096: chunk 2, word 0, lane 0, and waits as residue
    assert p.end_residue_lanes == 1
    assert zone.lane(4096) == 0x8000000100000200
    assert zone.full_chunks() == 2
    assert p.last_unit == 0 and p.need == 2
    assert p.page_splits == [] and p.unit_splits == []


def test_rotation_runs_through_every_phase():
    zone = ref.Zone(0, 0)
    rotations = []
    residues = []
    for tag in range(5):
        p = zone.place(tag, 1, 0x80000000 | tag)
        rotations.append(p.rotation)
        residues.append(p.end_residue_lanes)
    assert rotations == [0, 1, 2, 3, 0]
    assert residues == [1, 2, 3, 0, 1]
    # the second sector's lane 0 is at byte 4104: word 128, lane 1
    assert zone.word(4096) == (0x8000000000000200
                               | 0x8000000100000000 << 64
                               | 0x8000000100000001 << 128
                               | 0x8000000100000002 << 192)


def test_page_and_unit_splits():
    zone = ref.Zone(0, 0)
    p = zone.place(1, 20, 0x80000001)
    # sector 3 spans bytes 12312 to 16415 across the page boundary at 16384
    assert p.page_splits[:4] == [3, 7, 11, 15]
    # sector 15 spans bytes 61560 to 65663 across the unit boundary at 65536
    assert p.unit_splits == [15]
    assert p.end == 82080 and p.last_unit == 1 and p.need == 2


def test_wordline_group_needs():
    assert [ref.needed_unit(v) for v in range(7)] == [2, 2, 2, 5, 5, 5, 8]
    zone = ref.Zone(0, 0)
    # 47 sectors end at 192888, inside unit 2; the 48th crosses into unit 3
    assert zone.place(1, 47, 1).need == 2
    assert zone.place(2, 1, 2).need == 5


def test_dram_address_fields():
    address = ref.dram_address(0x5A5, 3, 1, 2)
    assert address == 0x5A5 << 29 | 3 << 26 | 1 << 24 | 2 << 11
    assert address < 1 << 40
    # offset bits 23:11 wrap every 16 MiB
    assert ref.dram_address(0, 0, 0, 8192) == 0


def test_finish_pads_residue_and_partial_chunk():
    engine = ref.Engine()
    assert engine.open_slot(0, 0)
    assert engine.open_entry(0, 0x123, 100)
    engine.append(0x123, tag=7, sectors=1, key=0x80000007)
    assert [chunk for *_, chunk in engine.bursts] == [0, 1]
    assert engine.finish_entry(0)
    address, awid, words, zone, chunk = engine.bursts[-1]
    assert chunk == 2 and awid == 0
    assert words[0] == 0x8000000700000200
    assert all(w == 0 for w in words[1:])
    assert engine.map[0].state == ref.IDLE


def test_events_complete_in_group_order():
    engine = ref.Engine()
    engine.open_slot(2, 1)
    engine.open_entry(9, 0x55, 1000)
    for tag in range(12):
        engine.append(0x55, tag, 4, tag)
    engine.event(2, 1, 0)
    engine.event(2, 1, 1)
    assert engine.completions == []
    # 11 appends end by byte 180576, inside unit 2; the 12th ends in unit 3
    engine.event(2, 1, 2)
    assert [c[0] for c in engine.completions] == list(range(11))
    assert engine.completions[3] == (3, 12, ref.OK, 2, 1)
    engine.event(2, 1, 5)
    assert engine.completions[-1] == (11, 44, ref.OK, 2, 1)
    assert engine.credits(2) == ref.TRACKER_DEPTH


def test_tracker_full_recovered_by_finish():
    engine = ref.Engine()
    engine.open_slot(0, 0)
    engine.open_entry(0, 0x10, 1000)
    for tag in range(16):
        engine.append(0x10, tag, 1, tag)
    assert engine.credits(0) == 0
    engine.event(0, 0, 0)
    engine.event(0, 0, 1)
    assert engine.credits(0) == 0
    engine.finish_entry(0)
    # 16 sectors end at byte 65664: 32 full chunks and one padded
    assert engine.zones[0][0].flushed == 33
    assert engine.sequencer_events(0, 0) == [0, 2]
    engine.event(0, 0, 2)
    assert engine.credits(0) == 16


def test_rejections():
    engine = ref.Engine()
    engine.open_slot(1, 2)
    engine.open_entry(6, 0xABC, 5)
    assert engine.append(0x999, 1, 1, 1) is None
    assert engine.append(0xABC, 2, 0, 1) is None
    assert engine.append(0xABC, 3, 6, 1) is None
    engine.set_offline(0x02)
    assert engine.append(0xABC, 4, 1, 1) is None
    engine.set_offline(0)
    assert engine.append(0xABC, 5, 5, 1).wp == 0
    # capacity reached exactly finishes the zone, so its index is unknown again
    assert engine.append(0xABC, 6, 1, 1) is None
    assert [(t, s) for t, _, s, _, _ in engine.completions] == [
        (1, ref.INVALID), (2, ref.INVALID), (3, ref.CLOSED), (4, ref.INVALID), (6, ref.INVALID)]


def test_write_error_marks_waiting_and_later_appends():
    engine = ref.Engine()
    engine.open_slot(0, 3)
    engine.open_entry(3, 0x77, 100)
    engine.append(0x77, 1, 2, 1)
    engine.dram_error(0, 3)
    engine.append(0x77, 2, 2, 2)
    assert engine.completions == [(1, 0, ref.WRITE_ERROR, 0, 3), (2, 2, ref.WRITE_ERROR, 0, 3)]
    # opening the slot again waits for every write response, then clears the flag
    engine.finish_entry(3)
    zone = engine.zones[0][3]
    assert not engine.open_slot(0, 3)
    for _ in range(zone.flushed):
        engine.dram_response(0, 3)
    assert engine.open_slot(0, 3)
    assert not engine.write_error[0][3]


def test_late_write_error_keeps_the_slot_busy():
    engine = ref.Engine()
    engine.open_slot(2, 1)
    engine.open_entry(9, 0x55, 100)
    engine.append(0x55, 1, 5, 1)
    engine.finish_entry(9)
    zone = engine.zones[2][1]
    assert zone.flushed == 11
    assert engine.dram_response(2, 1, error=True) == 0
    assert engine.completions == [(1, 0, ref.WRITE_ERROR, 2, 1)]
    # the entry is IDLE and the tracker empty, but chunk 1's response is due
    assert engine.map[9].state == ref.IDLE
    assert engine.slot_busy(2, 1)
    assert not engine.open_slot(2, 1)
    # the held error arrives and marks the old zone only
    assert engine.dram_response(2, 1, error=True) == 1
    for _ in range(zone.flushed - 2):
        engine.dram_response(2, 1)
    assert not engine.slot_busy(2, 1)
    assert engine.open_slot(2, 1)
    assert engine.open_entry(9, 0x56, 100)
    engine.append(0x56, 2, 2, 2)
    engine.event(2, 1, 2)
    assert engine.completions[-1] == (2, 0, ref.OK, 2, 1)


def test_write_error_after_an_event_keeps_ok():
    engine = ref.Engine()
    engine.open_slot(0, 0)
    engine.open_entry(0, 0x40, 1000)
    first = engine.append(0x40, 1, 47, 1)
    engine.append(0x40, 2, 20, 2)
    zone = engine.zones[0][0]
    # 67 sectors end at byte 274968: 134 full chunks, units 0 to 2 are chunks 0 to 95
    assert zone.flushed == 134
    assert [engine.dram_response(0, 0) for _ in range(96)] == list(range(96))
    assert zone.reportable_unit() == 2
    # the event satisfies the first append while its completion is held back
    engine.set_cpl_ready(False)
    engine.event(0, 0, 2)
    failed = engine.dram_response(0, 0, error=True)
    assert engine.completions == []
    # the failed chunk lies above the reported unit and holds no byte of the first append
    assert failed == 96
    assert failed * ref.CHUNK_BYTES // ref.UNIT_BYTES > 2
    assert failed * ref.CHUNK_BYTES >= first.end
    engine.set_cpl_ready(True)
    assert engine.completions == [(1, 0, ref.OK, 0, 0), (2, 47, ref.WRITE_ERROR, 0, 0)]
    assert zone.reportable_unit() == 2


def test_write_error_before_the_event_marks_the_append():
    engine = ref.Engine()
    engine.open_slot(3, 1)
    engine.open_entry(13, 0x41, 1000)
    engine.append(0x41, 5, 47, 5)
    assert engine.dram_response(3, 1) == 0
    assert engine.dram_response(3, 1, error=True) == 1
    assert engine.completions == [(5, 0, ref.WRITE_ERROR, 3, 1)]
    # the sequencer may report no unit, and an event changes nothing
    assert engine.zones[3][1].reportable_unit() is None
    engine.event(3, 1, 2)
    assert len(engine.completions) == 1


def test_finished_zone_reportable_once_padded_chunk_answers():
    engine = ref.Engine()
    engine.open_slot(0, 2)
    engine.open_entry(2, 0x42, 1000)
    engine.append(0x42, 1, 1, 1)
    engine.finish_entry(2)
    zone = engine.zones[0][2]
    assert zone.flushed == 3
    engine.dram_response(0, 2)
    engine.dram_response(0, 2)
    assert zone.reportable_unit() is None
    engine.dram_response(0, 2)
    assert zone.reportable_unit() == 2


def test_ring_reset_outcomes():
    # top register access
    assert ref.ring_reset_outcome(0, 1) == "performed"
    assert ref.ring_reset_outcome(0, 1, in_flight=True) == "lost"
    assert ref.ring_reset_outcome(0, 2) == "lost"
    assert ref.ring_reset_outcome(0, 3) == "lost"
    assert ref.ring_reset_outcome(0, 4) == "ignored"
    # channel 0 is node 1, channel 7 node 8
    assert ref.ring_reset_outcome(1, 0) == "performed"
    assert ref.ring_reset_outcome(1, 1) == "lost"
    assert ref.ring_reset_outcome(2, -2) == "performed"
    assert ref.ring_reset_outcome(2, -1) == "lost"
    assert ref.ring_reset_outcome(8, -14) == "performed"
    assert ref.ring_reset_outcome(8, -13) == "lost"
    # after the release
    assert ref.ring_reset_outcome(0, "R3") == "ignored"
    assert ref.ring_reset_outcome(8, "R4") == "answered"

