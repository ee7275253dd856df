#!/usr/bin/env python3
"""Write pixel FIFO streams for the pyramid builder and the writes and events they must give."""
import argparse
import random
from pathlib import Path

G0_BASE, G1_BASE, G2_BASE = 0x000000, 0x100000, 0x200000
GOOD, CRC, WIDTH = 0, 1, 2


def header(frame, line, verdict):
    return (1 << 34) | (verdict << 32) | (line << 16) | frame


def pixel_words(pixels):
    return [sum(pixels[4 * i + b] << (8 * b) for b in range(4)) for i in range(len(pixels) // 4)]


def shrink(upper, lower):
    """One level down from two lines: 2 x 2 average, rounding half up."""
    return [(upper[2 * i] + upper[2 * i + 1] + lower[2 * i] + lower[2 * i + 1] + 2) >> 2
            for i in range(len(upper) // 2)]


class Builder:
    """Reference of the placement rules, fed one FIFO line at a time."""

    def __init__(self, width, height, half, decisions):
        self.width, self.height, self.half = width, height, half
        self.size = height         # height that the next frame takes at its begin
        self.decisions = iter(decisions)
        self.events, self.own, self.mirror = [], [], []
        self.open = self.done = False
        self.frame = None
        self.expected = 0
        self.taken = 0             # lines of the open frame, bad ones included
        self.even_line = None      # (number, pixels) of the G0 line just before
        self.g1_even = None        # (number, pixels) of the G1 line just before
        self.accepted, self.slot = False, 0

    def write(self, port, address, pixels):
        port.append(("C", address, len(pixels) // 4))
        port.extend(("D", word) for word in pixel_words(pixels))

    def missing(self, end):
        while self.expected < end:
            number = self.expected
            levels = 1 | (number & 1) << 1 | ((number & 3) == 3) << 2
            self.events.append(("X", number, levels))
            self.expected += 1
            self.even_line = self.g1_even = None

    def close(self):
        if self.open and not self.done:
            self.missing(self.height)
            self.events.append(("E",))
            self.done = True
            self.even_line = self.g1_even = None

    def close_pulse(self):
        self.events.append(("K",))
        self.close()

    def line(self, frame, number, verdict, pixels):
        if verdict != GOOD:
            self.events.append(("L", number, verdict))
            self.even_line = self.g1_even = None
            # The number of a bad line is not trusted. It counts as the next
            # line of the frame, and the frame's H-th line ends the frame.
            if self.open and not self.done:
                if self.taken == self.height - 1:
                    self.close()
                else:
                    self.taken += 1
            return
        # A new frame is judged by the height it takes at its begin, and a
        # line of another frame that opens none is dropped.
        if (not self.open or frame != self.frame) and number < self.size:
            self.close()
            self.accepted, self.slot = next(self.decisions)
            self.events.append(("B", frame))
            self.open, self.done, self.frame, self.expected, self.taken = True, False, frame, 0, 0
            self.height = self.size
            self.even_line = self.g1_even = None
        elif (not self.open or frame != self.frame or self.done or number < self.expected
              or number >= self.height):
            self.events.append(("L", number, GOOD))
            return
        self.missing(number)
        self.events.append(("L", number, GOOD))
        level_slot = 2 * self.half + self.slot
        if self.accepted:
            self.write(self.own, G0_BASE + 0x80000 * self.slot + 512 * number, pixels)
        if number % 2 == 1 and self.even_line is not None and self.even_line[0] == number - 1:
            g1 = shrink(self.even_line[1], pixels)
            j = number // 2
            if self.accepted:
                address = G1_BASE + 0x40000 * level_slot + 512 * j
                self.write(self.own, address, g1)
                self.write(self.mirror, address, g1)
            if j % 2 == 1 and self.g1_even is not None and self.g1_even[0] == j - 1:
                g2 = shrink(self.g1_even[1], g1)
                if self.accepted:
                    address = G2_BASE + 0x20000 * level_slot + 512 * (j // 2)
                    self.write(self.own, address, g2)
                    self.write(self.mirror, address, g2)
            self.g1_even = (j, g1) if j % 2 == 0 else None
        self.even_line = (number, pixels) if number % 2 == 0 else None
        if number % 2 == 1:
            self.even_line = None
        self.expected = self.taken = number + 1
        if number == self.height - 1:
            self.events.append(("E",))
            self.done = True


# 2 x 2 blocks and their rounded means, worked by hand
ROUNDING = [((0, 0, 0, 2), 1), ((1, 1, 1, 2), 1), ((255, 255, 255, 254), 255),
            ((0, 0, 1, 1), 1), ((1, 2, 1, 2), 2), ((3, 3, 3, 4), 3), ((0, 0, 0, 1), 0)]


def rounding_lines(width):
    """Two G0 lines whose G1 line walks through the ROUNDING blocks."""
    upper, lower = [], []
    for i in range(width // 2):
        (a, b, c, d), _ = ROUNDING[i % len(ROUNDING)]
        upper += [a, b]
        lower += [c, d]
    return upper, lower


CLOSE = "close"             # in a frame list: the testbench pulses frame_close here
HEIGHT = "height"           # (HEIGHT, lines) in a frame list: the testbench sets cfg_height here
FRAME_WIDTH = "width"       # (FRAME_WIDTH, pixels) in a frame list: the testbench sets cfg_width here


def build_case(directory, name, width, height, half, frames, decisions, seed, fixed=None):
    rng = random.Random(seed)
    fixed = fixed or {}
    stream = []
    model = Builder(width, height, half, decisions)
    for item in frames:
        if item == CLOSE:
            stream.append(CLOSE)
            model.close_pulse()
            continue
        if item[0] == HEIGHT:
            stream.append(f"{HEIGHT} {item[1]}")
            model.size = item[1]
            continue
        if item[0] == FRAME_WIDTH:
            stream.append(f"{FRAME_WIDTH} {item[1]}")
            width = item[1]
            continue
        frame, lines = item
        for number, verdict in lines:
            if verdict == GOOD:
                pixels = fixed.get((frame, number)) or [rng.randrange(256) for _ in range(width)]
                stream.append(header(frame, number, GOOD))
                stream.extend(pixel_words(pixels))
            else:
                pixels = None
                stream.append(header(frame, number, verdict))
            model.line(frame, number, verdict, pixels)
    model.close_pulse()

    def port_text(port):
        return "".join(f"C {a:06x} {n:03x}\n" if kind == "C" else f"D {a:08x}\n"
                       for kind, a, *rest in port for n in (rest or [0]))

    (directory / f"{name}.fifo").write_text("".join(f"{w}\n" if isinstance(w, str) else f"{w:09x}\n" for w in stream))
    (directory / f"{name}.own").write_text(port_text(model.own))
    (directory / f"{name}.mirror").write_text(port_text(model.mirror))
    (directory / f"{name}.decisions").write_text(
        "".join(f"{int(a)} {s}\n" for a, s in decisions))
    text = []
    for event in model.events:
        if event[0] == "B":
            text.append(f"B {event[1]:04x}\n")
        elif event[0] == "L":
            text.append(f"L {event[1]:04x} {event[2]}\n")
        elif event[0] == "X":
            text.append(f"X {event[1]:04x} {event[2]}\n")
        elif event[0] == "K":
            text.append("K 0000\n")
        else:
            text.append("E 0000\n")
    (directory / f"{name}.events").write_text("".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    good = lambda lines: [(n, GOOD) for n in lines]
    faulty = (good(range(0, 5)) + [(5, CRC)] + good(range(6, 9)) + good(range(10, 12))
              + [(12, WIDTH)] + good(range(13, 17)) + good(range(18, 22)) + [(22, CRC), (40, CRC)]
              + good(range(23, 30)))
    duplicate = good(range(0, 4)) + good([3, 2]) + good(range(4, 32)) + good([31])
    frames = [
        (10, good(range(32))),
        (11, faulty),
        (12, good(range(8))),
        (13, duplicate),
        (14, good(range(2, 11))),
    ]
    upper, lower = rounding_lines(128)
    g1 = shrink(upper, lower)
    assert all(g1[i] == ROUNDING[i % len(ROUNDING)][1] for i in range(len(g1)))
    frames.append((15, good(range(32))))
    decisions = [(True, 0), (True, 1), (False, 0), (True, 1), (True, 0), (True, 1)]
    build_case(args.out, "short", 128, 32, 1, frames, decisions, seed=1,
               fixed={(15, 0): upper, (15, 1): lower})

    build_case(args.out, "full", 1600, 1000, 1, [(3, good(range(0, 12)))], [(True, 1)], seed=2)

    # Frames whose last line arrives bad end at that line, before the close.
    # Frame 22 ends on its 32nd line, whose number is past the frame. Frame 23
    # lost line 30, so its bad line numbered 31 is only its 31st line and the
    # frame ends at the close.
    last_bad = [
        (20, good(range(31)) + [(31, CRC)]), CLOSE,
        (21, good(range(31)) + [(31, WIDTH)]), CLOSE,
        (22, good(range(30)) + [(30, CRC), (200, CRC)]), CLOSE,
        (23, good(range(29)) + [(29, CRC), (31, CRC)]), CLOSE,
        (24, good(range(30)) + [(30, WIDTH), (31, CRC)]),
    ]
    build_case(args.out, "last_bad", 128, 32, 1, last_bad, [(True, 0), (True, 1)] * 3, seed=5)

    # A bad line numbered H - 1 in mid-frame costs its own line only. Frame 32
    # lost line 30 before its bad line 31, so it ends at the close.
    bad_number = [
        (30, good(range(15)) + [(31, CRC)] + good(range(16, 32))), CLOSE,
        (31, good(range(23)) + [(31, CRC)] + good(range(24, 32))), CLOSE,
        (32, good(range(30)) + [(31, CRC)]), CLOSE,
        (33, good(range(32))),
    ]
    build_case(args.out, "bad_number", 128, 32, 1, bad_number, [(True, 0), (True, 1)] * 2, seed=7)

    # Good lines numbered at or past the height, of the frame's own number or
    # another, are dropped. They come first in a frame (frame 40 with no frame
    # open), after a bad first line and in mid-frame. Line 2,048 reads 0 in
    # the low 11 bits of its field.
    past_height = [
        (40, good([52]) + good(range(32))), CLOSE,
        (41, [(0, CRC)] + good([52]) + good(range(1, 32))), CLOSE,
        (42, good([32]) + good(range(32))), CLOSE,
        (999, good([52])), (43, good(range(32))), CLOSE,
        (44, [(0, WIDTH)]), (999, good([2048])), (44, good(range(1, 32))), CLOSE,
        (45, good(range(20))), (998, good([60])), (45, good(range(20, 32))), CLOSE,
    ]
    build_case(args.out, "past_height", 128, 32, 1, past_height, [(True, 0), (True, 1)] * 3, seed=8)

    # The height changes between frames and in mid-frame. After the shrink
    # from 48 to 32 lines, line 40 of frame 51 is past the height that
    # frame takes and opens nothing. After the growth to 48, frame 53 sends
    # only lines 36 to 47 and begins at line 36. Frame 54 is open with 48
    # lines when the height drops to 32, so the good lines 32 and 40 of other
    # frames open nothing and frame 54 still ends at its line 47.
    size_change = [
        (HEIGHT, 48), (50, good(range(48))), CLOSE,
        (HEIGHT, 32), (51, good([40]) + good(range(32))), CLOSE,
        (HEIGHT, 48), (53, good(range(36, 48))), CLOSE,
        (54, good(range(20))), (HEIGHT, 32), (997, good([32])), (54, good(range(20, 30))),
        (996, good([40])), (54, good(range(30, 48))), CLOSE,
    ]
    build_case(args.out, "size_change", 128, 32, 1, size_change, [(True, 0), (True, 1)] * 2, seed=11)

    # A frame still open when the height grows from 32 to 48 closes at its
    # own 32 lines, and the next frame begins at its first good line with the
    # new height. That line is numbered the old height (frame 61), one above
    # it (frame 63) and one below it (frame 65).
    size_grow = []
    for frame, first in ((60, 32), (62, 33), (64, 31)):
        size_grow += [(HEIGHT, 32), (frame, good(range(10))), (HEIGHT, 48),
                      (frame + 1, good(range(first, 48))), CLOSE]
    build_case(args.out, "size_grow", 128, 32, 1, size_grow, [(True, 0), (True, 1)] * 3, seed=13)

    # The width changes between frames, and the new frame's first good lines
    # are numbered at or past the height. The receiver sends them at the new
    # width, so they must be read by the width in use and not by that of the
    # frame before. A shrink makes a wrong reading swallow the next header.
    # Frames 70 and 72 are still open when the width drops from 128 to 64
    # and from 64 to 32. Line 2,048 reads 0 in the low 11 bits.
    width_shrink_open = [
        (70, good(range(20))), (FRAME_WIDTH, 64), (71, good([40, 32]) + good(range(32))), CLOSE,
        (72, good(range(10))), (FRAME_WIDTH, 32), (73, good([2048]) + good(range(32))), CLOSE,
    ]
    build_case(args.out, "width_shrink_open", 128, 32, 1, width_shrink_open,
               [(True, 0), (True, 1)] * 2, seed=15)

    # The same with the frame before complete, at its line 31 (frame 74) or
    # at the close (frame 76).
    width_shrink_done = [
        (74, good(range(32))), (FRAME_WIDTH, 64), (75, good([40]) + good(range(32))), CLOSE,
        (76, good(range(12))), CLOSE, (FRAME_WIDTH, 32), (77, good([32, 33]) + good(range(32))), CLOSE,
    ]
    build_case(args.out, "width_shrink_done", 128, 32, 1, width_shrink_done,
               [(True, 0), (True, 1)] * 2, seed=17)

    # The width grows from 64 to 128 with frame 80 open and from 32 to 128
    # after frame 82 is complete. A reading that stops short leaves the rest
    # of the line to be skipped as words that are no header, which this
    # testbench cannot tell from a right reading.
    width_grow = [
        (FRAME_WIDTH, 64), (80, good(range(20))), (FRAME_WIDTH, 128), (81, good([40]) + good(range(32))), CLOSE,
        (FRAME_WIDTH, 32), (82, good(range(32))), (FRAME_WIDTH, 128), (83, good([32]) + good(range(32))), CLOSE,
    ]
    build_case(args.out, "width_grow", 128, 32, 1, width_grow, [(True, 0), (True, 1)] * 2, seed=19)


if __name__ == "__main__":
    main()
