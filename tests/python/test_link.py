import struct
import zlib

import numpy as np
import pytest

from model import link

import expected

WIDTH = 16


def image(height=6, width=WIDTH, seed=3):
    return np.random.default_rng(seed).integers(0, 256, size=(height, width), dtype=np.uint8)


def good(records):
    return [(record.frame, record.line, bytes(record.pixels)) for record in records if record.verdict == 0]


# CRC-32

def test_crc_of_123456789_is_cbf43926():
    assert link.crc32(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("length", [0, 1, 3, 4, 12, 1612])
def test_crc_equals_zlib_on_random_bytes(length):
    data = np.random.default_rng(length).integers(0, 256, size=length, dtype=np.uint8).tobytes()
    assert link.crc32(data) == zlib.crc32(data)


def test_crc_bit_serial_form_equals_zlib():
    data = bytes(range(256)) * 3
    assert link.crc32_bitwise(data) == zlib.crc32(data)
    assert link.crc32_bitwise(b"123456789") == 0xCBF43926


def test_crc_chains_across_calls_like_zlib():
    assert link.crc32(b"56789", link.crc32(b"1234")) == zlib.crc32(b"123456789")


# LINE PACKET

def test_packet_bytes_of_hand_worked_line():
    packet = link.encode_line(0x1234, 0x0102, [0x10, 0x20, 0x30, 0x40], flags=1)
    crc = zlib.crc32(bytes([0x34, 0x12, 0x02, 0x01, 0x04, 0x00, 0x01, 0x00, 0x10, 0x20, 0x30, 0x40]))
    assert packet[:16] == bytes([0xF0, 0x0F, 0xC3, 0xA5, 0x34, 0x12, 0x02, 0x01,
                                 0x04, 0x00, 0x01, 0x00, 0x10, 0x20, 0x30, 0x40])
    assert packet[16:] == bytes([crc & 0xFF, (crc >> 8) & 0xFF, (crc >> 16) & 0xFF, crc >> 24])


@pytest.mark.parametrize("width", [16, 1600])
def test_packet_matches_independent_encoder(width):
    pixels = image(1, width, seed=width)[0]
    packet = link.encode_line(65535, 999, pixels)
    assert packet == expected.line_packet(65535, 999, pixels)
    assert len(packet) == 12 + width + 4


def test_packet_crc_covers_bytes_4_to_11_plus_width_and_is_sent_lsb_first():
    pixels = image(1)[0]
    packet = link.encode_line(5, 6, pixels)
    assert struct.unpack("<I", packet[12 + WIDTH:])[0] == zlib.crc32(packet[4:12 + WIDTH])


def test_packet_carries_a_width_field_other_than_the_pixel_count():
    packet = link.encode_line(1, 2, image(1)[0], width=32)
    assert struct.unpack("<H", packet[8:10])[0] == 32


def test_frame_stream_has_idle_between_packets_and_last_line_flag():
    picture = image(4)
    stream = link.encode_frame(picture, 9)
    packet_bytes = 12 + WIDTH + 4
    start = stream.index(expected.SYNC)
    assert set(stream[:start]) == {0x5A}
    for line in range(4):
        packet = stream[start:start + packet_bytes]
        assert packet == expected.line_packet(9, line, picture[line], 1 if line == 3 else 0)
        following = stream.find(expected.SYNC, start + 4)
        if following < 0:
            assert set(stream[start + packet_bytes:]) == {0x5A}
            break
        gap = stream[start + packet_bytes:following]
        assert len(gap) >= 4 and set(gap) == {0x5A}
        start = following
    assert line == 3


# LANES

def test_lane_split_of_hand_worked_bytes():
    lane1, lane0 = link.to_lanes(bytes([0xB4, 0x2E]))
    assert list(lane1) == [1, 0, 1, 1, 0, 0, 1, 0]
    assert list(lane0) == [0, 1, 0, 0, 1, 1, 1, 0]


def test_lane_split_matches_independent_split():
    stream = image(1, 64)[0].tobytes()
    lane1, lane0 = link.to_lanes(stream)
    assert (list(lane1), list(lane0)) == expected.lane_bits(stream)


@pytest.mark.parametrize("offset", [0, 1, 2, 3, 5])
def test_lanes_rejoin_at_a_bit_offset(offset):
    stream = image(1, 32)[0].tobytes()
    lane1, lane0 = expected.lane_bits(stream)
    lead = [0, 1, 1, 0, 1][:offset]
    assert link.from_lanes(lead + lane1, lead + lane0, offset) == stream


def test_idle_byte_is_5a_and_toggles_both_lanes_every_bit():
    assert link.IDLE == 0x5A
    lane1, lane0 = link.to_lanes(bytes([0x5A] * 8))
    for lane in (list(lane1), list(lane0)):
        assert all(lane[i] != lane[i + 1] for i in range(len(lane) - 1))


def test_sync_word_lane_patterns_are_as_documented():
    lane1, lane0 = link.to_lanes(link.SYNC)
    assert "".join(map(str, lane1)) == "1111000011001010"
    assert "".join(map(str, lane0)) == "0000111100110101"
    assert link.SYNC == bytes([0xF0, 0x0F, 0xC3, 0xA5])


def test_sync_pattern_absent_from_idle_and_idle_to_sync_at_every_bit_offset():
    idle_bytes = 8
    stream = bytes([0x5A] * idle_bytes) + expected.line_packet(1, 2, image(1)[0])
    lanes = expected.lane_bits(stream)
    patterns = expected.lane_bits(expected.SYNC)
    sync_bit = 4 * idle_bytes
    for lane, pattern in zip(lanes, patterns):
        hits = [p for p in range(sync_bit + 1) if lane[p:p + 16] == pattern]
        assert hits == [sync_bit]


# RECEIVER AND PIXEL FIFO

def test_decode_of_clean_frame_gives_every_line_good_in_order():
    picture = image()
    records = link.decode_stream(expected.frame_stream(picture, 77), WIDTH)
    assert good(records) == [(77, y, picture[y].tobytes()) for y in range(6)]
    assert len(records) == 6
    assert [record.flags & 1 for record in records] == [0, 0, 0, 0, 0, 1]


def test_decode_of_crc_error_gives_header_only_line_with_verdict_1():
    picture = image()

    def flip_pixel_bit(packet):
        packet[12 + 5] ^= 0x04
        return packet

    records = link.decode_stream(expected.frame_stream(picture, 3, corrupt={2: flip_pixel_bit}), WIDTH)
    assert [record.verdict for record in records] == [0, 0, 1, 0, 0, 0]
    assert records[2].pixels is None
    words = link.fifo_words(records)
    assert words.count(expected.header_word(3, 2, 1)) == 1
    assert len(words) == 6 + 5 * WIDTH // 4


def test_decode_of_wrong_width_field_gives_header_only_line_with_verdict_2():
    picture = image()

    def widen(packet):
        body = bytes(packet[4:8]) + struct.pack("<H", 32) + bytes(packet[10:12 + WIDTH])
        return bytearray(expected.SYNC + body + struct.pack("<I", zlib.crc32(body)))

    records = link.decode_stream(expected.frame_stream(picture, 3, corrupt={4: widen}), WIDTH)
    assert [record.verdict for record in records] == [0, 0, 0, 0, 2, 0]
    assert records[4].pixels is None


def test_frame_with_a_line_field_fault_sends_the_true_crc_and_decodes_as_a_crc_error():
    picture = image()
    stream = link.encode_frame(picture, 3, faults=link.FrameFaults(line_field={2: 5}))
    packet = bytearray(expected.line_packet(3, 2, picture[2]))
    packet[6:8] = struct.pack("<H", 5)
    assert bytes(packet) in stream
    assert expected.line_packet(3, 5, picture[2]) not in stream
    records = link.decode_stream(stream, WIDTH)
    assert [(record.line, record.verdict) for record in records] == [(0, 0), (1, 0), (5, 1), (3, 0), (4, 0), (5, 0)]


def test_frame_with_an_extra_packet_sends_it_good_ahead_of_its_line():
    picture = image()
    stream = link.encode_frame(picture, 3, faults=link.FrameFaults(crc_error={0}, extra={1: 52}))
    extra = expected.line_packet(3, 52, 255 - picture[1])
    assert stream.index(extra) < stream.index(expected.line_packet(3, 1, picture[1]))
    records = link.decode_stream(stream, WIDTH)
    assert [(record.line, record.verdict) for record in records] == [(0, 1), (52, 0), (1, 0), (2, 0), (3, 0), (4, 0),
                                                                       (5, 0)]
    assert bytes(records[1].pixels) == (255 - picture[1]).tobytes() and records[1].flags == 0


def test_decode_of_corrupted_sync_leaves_the_line_missing():
    picture = image()

    def break_sync(packet):
        packet[1] ^= 0x10
        return packet

    records = link.decode_stream(expected.frame_stream(picture, 3, corrupt={3: break_sync}), WIDTH)
    assert good(records) == [(3, y, picture[y].tobytes()) for y in (0, 1, 2, 4, 5)]
    assert len(records) == 5


def test_decode_of_dropped_line_leaves_it_missing_and_keeps_later_numbers():
    picture = image()
    records = link.decode_stream(expected.frame_stream(picture, 3, skip={1}), WIDTH)
    assert good(records) == [(3, y, picture[y].tobytes()) for y in (0, 2, 3, 4, 5)]
    assert len(records) == 5


def test_decode_of_cut_packet_gives_a_crc_error_and_loses_the_next_line():
    picture = image()
    records = link.decode_stream(
        expected.frame_stream(picture, 3, corrupt={2: lambda packet: packet[:12 + WIDTH // 2]}), WIDTH)
    assert good(records) == [(3, y, picture[y].tobytes()) for y in (0, 1, 4, 5)]
    assert len(records) == 5
    assert records[2].verdict == 1 and records[2].pixels is None


def test_decode_of_sync_word_inside_pixels_keeps_the_line():
    picture = image()
    picture[2, 4:8] = [0xF0, 0x0F, 0xC3, 0xA5]
    records = link.decode_stream(expected.frame_stream(picture, 3), WIDTH)
    assert good(records) == [(3, y, picture[y].tobytes()) for y in range(picture.shape[0])]


def test_decode_of_packet_cut_by_clock_loss_discards_the_line():
    picture = image(3)
    stream = expected.frame_stream(picture, 3)
    cut = stream.rindex(expected.SYNC) + 12 + WIDTH // 2
    records = link.decode_stream(stream[:cut], WIDTH)
    assert good(records) == [(3, y, picture[y].tobytes()) for y in (0, 1)]
    assert len(records) == 2


def test_fifo_words_of_hand_worked_line():
    record = link.LineRecord(7, 3, 0, bytes([0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]))
    assert link.fifo_words([record]) == [0x4_0003_0007, 0x44332211, 0x88776655]


def test_fifo_header_word_of_bad_line_carries_verdict_in_bits_33_32():
    records = [link.LineRecord(0xABCD, 0x0123, 2), link.LineRecord(1, 2, 1)]
    assert link.fifo_words(records) == [0x6_0123_ABCD, 0x5_0002_0001]
