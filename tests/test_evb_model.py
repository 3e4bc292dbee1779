import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import evb_model as m  # noqa: E402


def frames(crossing, counts, trunc=()):
    lanes = []
    for link, count in enumerate(counts):
        clusters = [link << 8 | index for index in range(count)]
        lanes.append([m.Frame(crossing, clusters, link in trunc)])
    return lanes


def field(row, high, low):
    return row >> low & ((1 << (high - low + 1)) - 1)


# LINK WORDS
def test_header_parity_is_even_over_the_word():
    word = m.event_header(0x2A, 17, trunc=True)
    assert word >> 15 == 1 and word >> 14 & 1 == 0
    assert field(word, 13, 8) == 0x2A and field(word, 7, 2) == 17 and word >> 1 & 1 == 1
    assert m.parity_good(word)
    assert not m.parity_good(word ^ 1)


def test_decoder_good_short_long_and_empty_frames():
    words = [m.event_header(5, 3), 1, 2, 3,           # good
             m.event_header(6, 4), 4, 5,               # short: closed by the next header
             m.event_header(7, 1), 6, 7, 8,            # long: extra words dropped
             m.event_header(8, 0)]                     # empty, complete at once
    pushed, _ = m.decode(words)
    assert [(f.crossing, f.clusters, f.trunc) for f in pushed] == [
        (5, [1, 2, 3], False), (6, [4, 5], True), (7, [6], False), (8, [], False)]


def test_decoder_bad_parity_loses_the_frame():
    words = [m.event_header(5, 2) ^ 1, 1, 2, m.event_header(6, 1), 3]
    pushed, _ = m.decode(words)
    assert [(f.crossing, f.clusters) for f in pushed] == [(6, [3])]


def test_decoder_configuration_only_on_link_zero():
    words = [m.config_header(True, m.TIMEOUT, 9), m.config_data(0x20), m.event_header(1, 0)]
    _, accesses = m.decode(words, lane=0)
    assert accesses == [m.Access(True, m.TIMEOUT, 9, 0x20)]
    pushed, accesses = m.decode(words, lane=3)
    assert accesses == [] and [f.crossing for f in pushed] == [1]


# CROSSING COMPARISON
def test_relation_by_sign_of_six_bit_difference():
    assert m.relation(10, 10) == "current"
    assert m.relation(11, 10) == "ahead"
    assert m.relation(41, 10) == "ahead"
    assert m.relation(42, 10) == "late"
    assert m.relation(9, 10) == "late"
    assert m.relation(0, 63) == "ahead"


# EVENTS
def test_full_event_layer_order_and_rows():
    lanes = frames(12, [1] * 12)
    packet = m.EventBuilder().run(lanes)[0]
    assert packet.kept == 12 and packet.received == 12
    assert packet.status == [m.PRESENT] * 12
    header = packet.rows[0]
    assert field(header, 63, 62) == 0b10 and field(header, 61, 56) == 12
    assert field(header, 55, 49) == 12 and field(header, 48, 39) == 12
    assert field(header, 38, 24) == 0
    assert len(packet.rows) == m.row_count(12) == 4
    assert field(packet.rows[1], 15, 0) == 0x8000 | 0 << 8
    assert field(packet.rows[1], 63, 48) == 0x8000 | 3 << 8


def test_layer_map_reorders_links():
    builder = m.EventBuilder()
    builder.registers[m.LAYER_MAP0] = 0x012       # link 0 in layer 2, link 2 in layer 0
    packet = builder.run(frames(3, [1, 1, 1] + [0] * 9))[0]
    lanes_in_order = [field(packet.rows[1], 16 * p + 14, 16 * p + 8) for p in range(3)]
    assert lanes_in_order == [2, 1, 0]


def test_sixty_four_cluster_limit():
    packet = m.EventBuilder().run(frames(0, [8] * 12))[0]
    assert packet.kept == 64 and packet.received == 96
    assert len(packet.rows) == 17
    assert field(packet.rows[-1], 63, 48) != 0


def test_empty_event_is_a_header_row_only():
    packet = m.EventBuilder().run(frames(4, [0] * 12))[0]
    assert packet.rows == [m.header_row(4, 0, 0, [m.PRESENT] * 12)]


def test_truncated_status_counts_its_clusters():
    packet = m.EventBuilder().run(frames(2, [3] * 12, trunc={5}))[0]
    assert packet.status[5] == m.TRUNCATED
    assert field(packet.rows[0], 11, 10) == 0b10
    assert packet.received == 36


def test_lost_frame_is_missing_and_the_next_event_is_whole():
    lanes = [[m.Frame(20, [1]), m.Frame(21, [2])] for _ in range(12)]
    lanes[2] = [m.Frame(21, [2])]
    first, second = m.EventBuilder().run(lanes)
    assert first.crossing == 20 and first.status[2] == m.MISSING and first.received == 11
    assert second.crossing == 21 and second.status == [m.PRESENT] * 12


def test_late_frame_followed_at_once_by_the_on_time_one():
    lanes = [[m.Frame(5, [1]), m.Frame(6, [2])] for _ in range(12)]
    lanes[3] = [m.Frame(5, [1]), m.Frame(4, [7]), m.Frame(6, [2])]
    first, second = m.EventBuilder().run(lanes)
    assert second.crossing == 6 and second.status[3] == m.PRESENT
    assert 7 not in [field(row, 16 * p + 14, 16 * p) for row in second.rows[1:] for p in range(4)]


def test_frames_out_of_order_keep_their_own_crossing():
    lanes = [[m.Frame(9, [1]), m.Frame(10, [2])] for _ in range(12)]
    lanes[3] = [m.Frame(10, [0x310]), m.Frame(9, [0x309], on_time=False)]
    first, second = m.EventBuilder().run(lanes)
    assert first.crossing == 9 and first.status[3] == m.MISSING
    assert second.crossing == 10 and second.status[3] == m.PRESENT
    payloads = [field(row, 16 * p + 14, 16 * p) for row in second.rows[1:] for p in range(4)]
    assert 0x310 in payloads and 0x309 not in payloads


def test_frame_after_timeout_is_missing():
    lanes = frames(30, [2] * 12)
    lanes[7][0].on_time = False
    packet = m.EventBuilder().run(lanes)[0]
    assert packet.status[7] == m.MISSING and packet.received == 22


def test_ahead_head_waits_through_missing_events():
    lanes = [[] for _ in range(12)]
    lanes[0] = [m.Frame(1, [1]), m.Frame(3, [3])]
    packets = m.EventBuilder().run(lanes)
    assert [p.crossing for p in packets] == [1, 2, 3]
    assert packets[1].status[0] == m.MISSING and packets[1].status[1] == m.MISSING


def test_disabled_link_traffic_is_dropped():
    builder = m.EventBuilder()
    builder.registers[m.LINK_ENABLE] = 0xFFF & ~(1 << 4)
    packet = builder.run(frames(8, [2] * 12))[0]
    assert packet.status[4] == m.DISABLED and packet.received == 22


def test_all_links_disabled_builds_nothing():
    builder = m.EventBuilder()
    builder.registers[m.LINK_ENABLE] = 0
    assert builder.run(frames(8, [2] * 12)) == []


# CONFIGURATION
def test_register_reset_values_and_reserved_addresses():
    builder = m.EventBuilder()
    reads = {a: builder.apply(m.Access(False, a, a)).rows[0] & 0xFFF for a in range(16)}
    assert reads[m.LINK_ENABLE] == 0xFFF and reads[m.TIMEOUT] == 0x400
    assert [reads[m.LAYER_MAP0 + k] for k in range(4)] == [0x210, 0x543, 0x876, 0xBA9]
    assert reads[m.EARLY_COMPLETE] == 0 and reads[m.DROP_COUNT] == 0 and reads[0x0F] == 0


def test_reply_row_fields():
    builder = m.EventBuilder()
    row = builder.apply(m.Access(True, m.TIMEOUT, 0x55, 0x123)).rows[0]
    assert field(row, 63, 62) == 0b11 and field(row, 61, 57) == m.TIMEOUT
    assert field(row, 56, 50) == 0x55 and field(row, 49, 49) == 1
    assert field(row, 48, 12) == 0 and field(row, 11, 0) == 0x123


def test_reserved_writes_are_ignored():
    builder = m.EventBuilder()
    row = builder.apply(m.Access(True, m.EARLY_COMPLETE, 1, 1)).rows[0]
    assert row & 0xFFF == 0
    assert builder.apply(m.Access(False, m.EARLY_COMPLETE, 2)).rows[0] & 0xFFF == 0


def test_status_flag_is_sticky_until_cleared():
    builder = m.EventBuilder()
    builder.config_dropped()
    row = builder.apply(m.Access(False, m.TIMEOUT, 1)).rows[0]
    assert field(row, 48, 48) == 1
    row = builder.apply(m.Access(True, m.STATUS, 2, 1)).rows[0]
    assert field(row, 48, 48) == 0 and row & 0xFFF == 0


def test_enable_write_takes_effect_between_two_retires():
    lanes = [[m.Frame(c, [c]) for c in range(4)] for _ in range(12)]
    write = m.Access(True, m.LINK_ENABLE, 3, 0xFFE)
    packets = m.EventBuilder().run(lanes, {2: [write]})
    assert [p.kind for p in packets] == ["event", "event", "reply", "event", "event"]
    assert packets[1].status[0] == m.PRESENT
    assert packets[3].status[0] == m.DISABLED and packets[3].received == 11
