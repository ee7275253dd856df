import struct
import zlib

import pytest

from model import host

BOARD = host.Endpoint(bytes([0x02, 0, 0, 0, 0, 0x01]), bytes([192, 168, 1, 50]), 0x4747)
HOST = host.Endpoint(bytes([0x02, 0, 0, 0, 0, 0x02]), bytes([192, 168, 1, 10]), 50000)


def ones_complement_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += data[i] << 8 | data[i + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


# FRAME CHECK SEQUENCE

def test_fcs_is_the_crc_of_the_frame_sent_least_significant_byte_first():
    frame = host.udp_frame(b"hello", BOARD, HOST)
    assert frame[-4:] == struct.pack("<I", zlib.crc32(frame[:-4]))


def test_frame_with_its_fcs_leaves_the_crc_32_residue():
    for payload in (b"", b"x" * 17, bytes(range(200))):
        assert zlib.crc32(host.udp_frame(payload, BOARD, HOST)) == 0x2144DF1C


def test_corrupted_frame_is_refused():
    frame = bytearray(host.udp_frame(b"payload", BOARD, HOST))
    frame[20] ^= 0x01
    with pytest.raises(ValueError):
        host.parse_frame(bytes(frame))


# FRAME LAYOUT

def test_ipv4_header_checksum_of_a_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert host.ip_checksum(header) == 0xB861


def test_udp_frame_fields_in_network_order():
    payload = bytes(range(40))
    frame = host.udp_frame(payload, BOARD, HOST, identification=0x1234)
    assert frame[0:6] == HOST.mac and frame[6:12] == BOARD.mac
    assert frame[12:14] == b"\x08\x00"
    ip = frame[14:34]
    assert ip[0] == 0x45
    assert struct.unpack("!H", ip[2:4])[0] == 20 + 8 + 40
    assert struct.unpack("!H", ip[4:6])[0] == 0x1234
    assert ip[8] == 64 and ip[9] == 17
    assert ones_complement_sum(ip) == 0xFFFF
    assert ip[12:16] == BOARD.ip and ip[16:20] == HOST.ip
    udp = frame[34:34 + 8 + 40]
    assert struct.unpack("!HHH", udp[:6]) == (0x4747, 50000, 48)
    pseudo = BOARD.ip + HOST.ip + bytes([0, 17]) + struct.pack("!H", 48)
    assert ones_complement_sum(pseudo + udp) == 0xFFFF
    assert udp[8:] == payload
    assert len(frame) == 14 + 20 + 8 + 40 + 4


def test_short_frame_is_padded_to_60_bytes_before_the_fcs():
    frame = host.udp_frame(b"ab", BOARD, HOST)
    assert len(frame) == 64
    assert frame[14 + 20 + 8 + 2:60] == bytes(60 - 44)


def test_frame_on_the_wire_starts_with_preamble_and_delimiter():
    frame = host.udp_frame(b"ab", BOARD, HOST)
    assert host.on_wire(frame) == bytes([0x55] * 7 + [0xD5]) + frame


def test_parse_returns_the_datagram_that_was_framed():
    frame = host.udp_frame(b"\x00\x01request", HOST, BOARD, identification=7)
    datagram = host.parse_frame(frame)
    assert datagram.payload == b"\x00\x01request"
    assert (datagram.source.port, datagram.destination.port, datagram.identification) == (50000, 0x4747, 7)


def test_board_addresses_match_the_register_reset_values():
    # MAC_HIGH 0x00000200 and MAC_LOW 0x00000001, IP_ADDR 0xC0A80132
    assert host.BOARD_MAC == bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])
    assert host.BOARD_IP == (0xC0A80132).to_bytes(4, "big")
