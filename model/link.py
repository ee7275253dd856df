"""Camera link: line packets, lane bit streams and a reference receiver."""

from dataclasses import dataclass, field

import numpy as np

SYNC = bytes([0xF0, 0x0F, 0xC3, 0xA5])
IDLE = 0x5A
MIN_IDLE = 4
HEADER_BYTES = 12
FLAG_LAST_LINE = 1

VERDICT_GOOD = 0
VERDICT_CRC = 1
VERDICT_WIDTH = 2


# CRC-32

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32(data, crc=0):
    """IEEE 802.3 CRC-32, same value and chaining as zlib.crc32."""
    table = _CRC_TABLE
    crc ^= 0xFFFFFFFF
    for byte in bytes(data):
        crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def crc32_bitwise(data, crc=0):
    """Bit-serial form of crc32(), the way the receiver's LFSR computes it."""
    crc ^= 0xFFFFFFFF
    for byte in bytes(data):
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


# LINE PACKETS

def encode_line(frame, line, pixels, flags=0, width=None):
    """One line packet: sync, header, pixels and CRC, without idle."""
    pixels = bytes(np.asarray(pixels, dtype=np.uint8).tobytes())
    if width is None:
        width = len(pixels)
    header = (frame & 0xFFFF).to_bytes(2, "little") + (line & 0xFFFF).to_bytes(2, "little") \
        + (width & 0xFFFF).to_bytes(2, "little") + (flags & 0xFFFF).to_bytes(2, "little")
    body = header + pixels
    return SYNC + body + crc32(body).to_bytes(4, "little")


@dataclass
class FrameFaults:
    """Faults injected into a frame, keyed by line number."""
    corrupt_sync: set = field(default_factory=set)   # sync word bit flipped
    crc_error: set = field(default_factory=set)      # one pixel bit flipped after the CRC
    drop: set = field(default_factory=set)           # packet left out
    truncate: dict = field(default_factory=dict)     # line -> bytes of the packet kept
    wrong_width: dict = field(default_factory=dict)  # line -> width field sent
    line_field: dict = field(default_factory=dict)   # line -> line field sent, CRC of the true header
    extra: dict = field(default_factory=dict)        # line -> line field of a good packet ahead of it, pixels inverted
    stop_after: int = None                            # clock lost after this many stream bytes


def encode_frame(image, frame, idle_gap=MIN_IDLE, lead_idle=16, tail_idle=16, faults=None):
    """Byte stream of one frame with idle before, between and after the packets."""
    image = np.asarray(image, dtype=np.uint8)
    height, width = image.shape
    faults = faults or FrameFaults()
    out = bytearray([IDLE] * lead_idle)
    for line in range(height):
        if line in faults.extra:
            out += encode_line(frame, faults.extra[line], 255 - image[line], 0, width)
            out += bytes([IDLE] * idle_gap)
        if line in faults.drop:
            continue
        flags = FLAG_LAST_LINE if line == height - 1 else 0
        packet = bytearray(encode_line(frame, line, image[line], flags,
                                       faults.wrong_width.get(line, width)))
        if line in faults.line_field:
            packet[6:8] = (faults.line_field[line] & 0xFFFF).to_bytes(2, "little")
        if line in faults.corrupt_sync:
            packet[1] ^= 0x10
        if line in faults.crc_error:
            packet[HEADER_BYTES + width // 2] ^= 0x01
        if line in faults.truncate:
            packet = packet[:faults.truncate[line]]
        out += packet
        out += bytes([IDLE] * idle_gap)
    out += bytes([IDLE] * (tail_idle - idle_gap if tail_idle > idle_gap else 0))
    if faults.stop_after is not None:
        del out[faults.stop_after:]
    return bytes(out)


# LANE BIT STREAMS

def to_lanes(stream):
    """Split bytes into (lane1, lane0) bit arrays, four bits per byte each, MSB first."""
    data = np.frombuffer(bytes(stream), dtype=np.uint8)
    bits = np.unpackbits(data).reshape(-1, 8)
    return bits[:, :4].reshape(-1).copy(), bits[:, 4:].reshape(-1).copy()


def from_lanes(lane1, lane0, offset=0):
    """Join lane bit arrays back into bytes, starting at bit offset `offset` of both lanes."""
    lane1 = np.asarray(lane1, dtype=np.uint8)[offset:]
    lane0 = np.asarray(lane0, dtype=np.uint8)[offset:]
    count = min(len(lane1), len(lane0)) // 4
    bits = np.concatenate([lane1[:4 * count].reshape(-1, 4), lane0[:4 * count].reshape(-1, 4)], axis=1)
    return np.packbits(bits.reshape(-1)).tobytes()


# RECEIVER

@dataclass
class LineRecord:
    """A line as the pixel FIFO delivers it. Bad lines carry no pixels."""
    frame: int
    line: int
    verdict: int
    pixels: bytes = None
    flags: int = 0
    offset: int = 0      # stream position of the sync word


def _header_field(packet, offset):
    chunk = packet[offset:offset + 2]
    return int.from_bytes(chunk + bytes(2 - len(chunk)), "little")


def decode_stream(stream, width):
    """Reference receiver: line records in pixel FIFO order.

    Inside a packet no sync word is looked for, because the length follows
    from `width`, so pixel data that happens to hold the sync word is safe. A
    width field other than `width` gives a header-only record with verdict 2,
    and the search for the next sync word starts right after that header. A
    CRC mismatch gives a header-only record with verdict 1. A packet still
    open when the stream ends is discarded, as on a clock loss.
    """
    stream = bytes(stream)
    records = []
    length = HEADER_BYTES + width + 4
    start = stream.find(SYNC)
    while start >= 0:
        if start + HEADER_BYTES > len(stream):
            break
        header = stream[start:start + HEADER_BYTES]
        frame = _header_field(header, 4)
        line = _header_field(header, 6)
        flags = _header_field(header, 10)
        if _header_field(header, 8) != width:
            records.append(LineRecord(frame, line, VERDICT_WIDTH, None, flags, start))
            start = stream.find(SYNC, start + HEADER_BYTES)
            continue
        packet_end = start + length
        if packet_end > len(stream):
            break
        packet = stream[start:packet_end]
        body = packet[4:HEADER_BYTES + width]
        sent = int.from_bytes(packet[HEADER_BYTES + width:], "little")
        if crc32(body) != sent:
            records.append(LineRecord(frame, line, VERDICT_CRC, None, flags, start))
        else:
            records.append(LineRecord(frame, line, VERDICT_GOOD, packet[HEADER_BYTES:HEADER_BYTES + width], flags, start))
        start = stream.find(SYNC, packet_end)
    return records


def fifo_words(records):
    """36-bit pixel FIFO words of a record list, header word first for every line."""
    words = []
    for record in records:
        words.append((1 << 34) | (record.verdict << 32) | ((record.line & 0xFFFF) << 16) | (record.frame & 0xFFFF))
        if record.verdict == VERDICT_GOOD:
            data = np.frombuffer(record.pixels, dtype="<u4")
            words.extend(int(value) for value in data)
    return words
