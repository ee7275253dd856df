#!/usr/bin/env python3
"""Write camera link byte streams and the FIFO headers they must produce."""
import argparse
import zlib
from pathlib import Path

SYNC = bytes([0xF0, 0x0F, 0xC3, 0xA5])
IDLE = 0x5A
GOOD, CRC, WIDTH = 0, 1, 2


def pattern(frame, line, x):
    return (x * 7 + line * 13 + frame * 29) & 255


def packet(frame, line, width, last, header_width=None):
    header_width = width if header_width is None else header_width
    body = bytearray()
    body += frame.to_bytes(2, "little") + line.to_bytes(2, "little")
    body += header_width.to_bytes(2, "little") + (1 if last else 0).to_bytes(2, "little")
    body += bytes(pattern(frame, line, x) for x in range(width))
    crc = zlib.crc32(bytes(body)) & 0xFFFFFFFF
    return bytearray(SYNC) + body + crc.to_bytes(4, "little")


def frame_stream(frame, width, height, faults):
    """Return the bytes of a frame and the expected FIFO headers."""
    stream = bytearray()
    expect = []
    swallowed = False
    for line in range(height):
        last = line == height - 1
        fault = faults.get(line)
        lost = swallowed
        swallowed = False
        if fault == "width":
            data = packet(frame, line, width - 8, last, header_width=width - 8)
            expect.append((frame, line, WIDTH))
        else:
            data = packet(frame, line, width, last)
            if fault is None:
                expect.append((frame, line, GOOD))
            elif fault == "crc":
                data[12 + width // 2] ^= 0x10
                expect.append((frame, line, CRC))
            elif fault == "sync":
                data[2] ^= 0x04
            elif fault == "truncate":
                # read to full length, so the next packet's sync is swallowed
                data = data[: 12 + width // 2]
                expect.append((frame, line, CRC))
                swallowed = True
            else:
                raise ValueError(fault)
        if lost and expect and expect[-1][1] == line:
            expect.pop()
        stream += data + bytes([IDLE] * 4)
    return stream, expect


def write_case(directory, name, parts, gap):
    stream = bytearray()
    expect = []
    for frame, width, height, faults in parts:
        data, headers = frame_stream(frame, width, height, faults)
        stream += data + bytes([IDLE] * gap)
        expect += headers
    (directory / f"{name}.hex").write_text("".join(f"{b:02x}\n" for b in stream))
    (directory / f"{name}.expect").write_text(
        "".join(f"{f:04x} {l:04x} {v:x}\n" for f, l, v in expect))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    faults = {5: "crc", 9: "sync", 14: "truncate", 20: "width"}
    write_case(args.out, "errors", [(3, 128, 32, faults), (4, 128, 32, {})], gap=2000)
    write_case(args.out, "clean", [(7, 128, 32, {}), (8, 128, 32, {})], gap=2000)


if __name__ == "__main__":
    main()
