"""Pyramid levels G1 and G2 and the bad-line rules of the builder."""

from dataclasses import dataclass

import numpy as np

from .link import VERDICT_GOOD

LEVELS = 3


def reduce(level):
    """One 2 x 2 average with round-half-up."""
    level = np.asarray(level, dtype=np.uint16)
    total = level[0::2, 0::2] + level[0::2, 1::2] + level[1::2, 0::2] + level[1::2, 1::2]
    return ((total + 2) >> 2).astype(np.uint8)


def build(g0):
    """All three levels of a complete image."""
    g0 = np.asarray(g0, dtype=np.uint8)
    g1 = reduce(g0)
    return [g0, g1, reduce(g1)]


def check_frame_size(width, height):
    if width % 16 or height % 4 or width <= 0 or height <= 0:
        raise ValueError(f"frame {width} x {height}: width must be a multiple of 16 and height of 4")


@dataclass
class LevelWrites:
    """What the builder writes for one half. Lines with written[k][y] False keep the old memory."""
    images: list        # per level, height x width uint8
    written: list       # per level, bool per line
    bad_g0: np.ndarray  # bad-line map, True for a bad or missing G0 line

    @property
    def bad_lines(self):
        return int(self.bad_g0.sum())

    def bad(self, level):
        """True for every line of the level that was not written."""
        return ~self.written[level]


def from_records(records, width, height):
    """Run the builder on pixel FIFO records of one frame.

    A G1 line is written when G0 lines 2j and 2j + 1 were both good and the
    second directly followed the first. A G2 line needs the same of G1 lines
    2m and 2m + 1, counted in the order that the G1 lines were written. A good
    line numbered below the next line expected, or beyond the frame, is
    dropped and changes nothing, because the lines it skipped are already
    recorded as missing. A bad line counts as the next line of the frame
    whatever its number, and the frame ends at its H-th line counting bad
    ones, so records after that change nothing.
    """
    check_frame_size(width, height)
    images = [np.zeros((height >> k, width >> k), dtype=np.uint8) for k in range(LEVELS)]
    written = [np.zeros(height >> k, dtype=bool) for k in range(LEVELS)]
    previous_g0 = None
    previous_g1 = None
    expected = 0
    taken = 0

    for record in records:
        if record.verdict != VERDICT_GOOD or len(record.pixels) != width:
            previous_g0 = None
            if taken == height - 1:
                break
            taken += 1
            continue
        line = record.line
        if not expected <= line < height:
            continue
        expected = taken = line + 1
        images[0][line] = np.frombuffer(record.pixels, dtype=np.uint8)
        written[0][line] = True

        # G1 from a consecutive good pair
        if line & 1 and previous_g0 == line - 1:
            j = line >> 1
            images[1][j] = reduce(images[0][line - 1:line + 1])[0]
            written[1][j] = True

            # G2 from two G1 lines written back to back
            if j & 1 and previous_g1 == j - 1:
                images[2][j >> 1] = reduce(images[1][j - 1:j + 1])[0]
                written[2][j >> 1] = True
            previous_g1 = j
        previous_g0 = line

    return LevelWrites(images, written, ~written[0])


def from_image(g0):
    """Builder output for a frame received without faults."""
    levels = build(g0)
    return LevelWrites(levels, [np.ones(level.shape[0], dtype=bool) for level in levels],
                       np.zeros(levels[0].shape[0], dtype=bool))


def level_coordinate(u0, level):
    """Level coordinate of a G0 coordinate, u_k = (u_0 + 0.5) / 2^k - 0.5."""
    return (u0 + 0.5) / (1 << level) - 0.5
