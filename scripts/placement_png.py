#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, one colour per unit."""
import argparse
import json
import re
import struct
import sys
import zlib

# unit name prefix, colour
UNITS = [
    ("g_engine[0]", (230, 25, 75)), ("g_engine[1]", (245, 130, 48)),
    ("g_engine[2]", (255, 225, 25)), ("g_engine[3]", (210, 245, 60)),
    ("g_engine[4]", (60, 180, 75)), ("g_engine[5]", (70, 240, 240)),
    ("g_engine[6]", (0, 130, 200)), ("g_engine[7]", (145, 30, 180)),
    ("scheduler", (240, 50, 230)), ("tiles", (128, 128, 0)),
    ("g_channel[0]", (0, 128, 128)), ("g_channel[1]", (0, 90, 90)),
    ("g_half[0]", (170, 110, 40)), ("g_half[1]", (128, 0, 0)),
    ("bridge", (0, 0, 128)), ("flash", (255, 215, 180)),
]
OTHER = (160, 160, 160)
BACKGROUND = (255, 255, 255)
BEL = re.compile(r"X(\d+)/Y(\d+)/")
SCALE = 6


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed_json) as f:
        design = json.load(f)
    top = next((m for m in design["modules"].values()
                if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("placement_png: no top module in the JSON")

    tiles = {}
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"placement_png: unreadable BEL {bel} of {name}")
        placed += 1
        tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(colour(name))
    if not placed:
        sys.exit("placement_png: no placed cell, is this a routed JSON?")

    columns = max(x for x, _ in tiles) + 1
    rows_count = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows_count * SCALE
    image = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), colours in tiles.items():
        rgb = max(set(colours), key=colours.count)
        for dy in range(1, SCALE):
            for dx in range(1, SCALE):
                image[y * SCALE + dy][x * SCALE + dx] = rgb
    rows = [[channel for pixel in row for channel in pixel] for row in image]
    write_png(args.png, width, height, rows)
    print(f"placement_png: {placed} cells in {len(tiles)} tiles, {width} x {height} pixels")


if __name__ == "__main__":
    main()
