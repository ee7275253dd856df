"""Warp-correlation engine operation, bit-exact."""

from dataclasses import dataclass

import numpy as np

SUM_MASK = (1 << 48) - 1
ONE = 1 << 16           # 1.0 in s.16
GAIN_ONE = 256


@dataclass
class PointList:
    tx: np.ndarray
    ty: np.ndarray
    p0: np.ndarray
    p1: np.ndarray = None

    def __len__(self):
        return len(self.tx)

    @classmethod
    def from_words(cls, words):
        words = np.asarray(words, dtype=np.int64)
        return cls(words & 0xFF, (words >> 8) & 0xFF, (words >> 16) & 0xFF, (words >> 24) & 0xFF)

    def words(self):
        p1 = self.p1 if self.p1 is not None else np.zeros_like(self.tx)
        return [int(x) | int(y) << 8 | int(p) << 16 | int(q) << 24
                for x, y, p, q in zip(self.tx, self.ty, self.p0, p1)]


@dataclass
class EngineOp:
    """Coefficients of one operation. a.. are s2.16, c00 and c10 s10.16 tile coordinates."""
    a00: int
    a01: int
    a10: int
    a11: int
    c00: int
    c10: int
    gain: int = GAIN_ONE
    offset: int = 0
    blank: int = 0
    curve: int = 0      # K, s18 with 24 fraction bits
    level: int = 0


@dataclass
class EngineSums:
    sum_t: int
    sum_tt: int
    sum_tp0: int
    points: int
    blanked: int


def check_op(op):
    for name in ("a00", "a01", "a10", "a11"):
        value = getattr(op, name)
        if not -(1 << 17) <= value < (1 << 17):
            raise ValueError(f"{name} {value} outside s2.16")
    for name in ("c00", "c10"):
        value = getattr(op, name)
        if not -(1 << 25) <= value < (1 << 25):
            raise ValueError(f"{name} {value} outside s10.16")
    if not 0 <= op.gain < 1024 or not -256 <= op.offset < 256 or not 0 <= op.blank < 256:
        raise ValueError("gain, offset or blanking value out of range")
    if not -(1 << 17) <= op.curve < (1 << 17) or op.level not in (0, 1, 2):
        raise ValueError(f"curvature {op.curve} or level {op.level} out of range")


def curve_term(tx, curve, level):
    """floor((K tx^2 << L) / 2^8), the curvature term of sy in 1/65,536 pixel."""
    tx = np.asarray(tx, dtype=np.int64)
    return ((int(curve) * tx * tx) << level) >> 8


def sample(tile, points, a, c00, c10, gain=GAIN_ONE, offset=0, blank=0, curve=0, level=0):
    """Engine output t for every point at every coefficient pair.

    c00 and c10 are arrays of positions. Returns (t, blanked) with shape
    (positions, points), t as int64 and blanked as bool.
    """
    tile = np.asarray(tile)
    height, width = tile.shape
    a00, a01, a10, a11 = a
    tx = np.asarray(points.tx, dtype=np.int64)
    ty = np.asarray(points.ty, dtype=np.int64)
    c00 = np.asarray(c00, dtype=np.int64).reshape(-1, 1)
    c10 = np.asarray(c10, dtype=np.int64).reshape(-1, 1)

    # address generation
    sx = (a00 * tx + a01 * ty)[None, :] + c00
    sy = (a10 * tx + a11 * ty + curve_term(tx, curve, level))[None, :] + c10
    xi = sx >> 16
    yi = sy >> 16
    fx = (sx >> 8) & 255
    fy = (sy >> 8) & 255
    blanked = (xi < 0) | (yi < 0) | (xi + 1 >= width) | (yi + 1 >= height)

    # bilinear fetch
    xs = np.where(blanked, 0, xi)
    ys = np.where(blanked, 0, yi)
    pixels = tile.astype(np.int64)
    if width < 2 or height < 2:
        pa = pb = pc = pd = np.zeros_like(xs)
    else:
        pa = pixels[ys, xs]
        pb = pixels[ys, xs + 1]
        pc = pixels[ys + 1, xs]
        pd = pixels[ys + 1, xs + 1]
    top = 256 * pa + (pb - pa) * fx
    bottom = 256 * pc + (pd - pc) * fx
    v = 256 * top + (bottom - top) * fy
    p = (v + 2048) >> 12

    # gain, offset, saturation
    g = p * gain
    t = np.clip(((g + 2048) >> 12) + offset, 0, 255)
    t = np.where(blanked, blank, t)
    return t, blanked


def accumulate(t, blanked, p0):
    """Sums per position (rows of t) as Python ints: (sum_t, sum_tt, sum_tp0, blanked)."""
    p0 = np.asarray(p0, dtype=np.int64)[None, :]
    sum_t = t.sum(axis=1)
    sum_tt = (t * t).sum(axis=1)
    sum_tp0 = (t * p0).sum(axis=1)
    return sum_t, sum_tt, sum_tp0, blanked.sum(axis=1)


def run(tile, points, op, sums=None):
    """One engine operation. With `sums` given, it accumulates without clearing."""
    check_op(op)
    t, blanked = sample(tile, points, (op.a00, op.a01, op.a10, op.a11), [op.c00], [op.c10],
                        op.gain, op.offset, op.blank, op.curve, op.level)
    sum_t, sum_tt, sum_tp0, count = accumulate(t, blanked, points.p0)
    if sums is None:
        sums = EngineSums(0, 0, 0, 0, 0)
    return EngineSums((sums.sum_t + int(sum_t[0])) & SUM_MASK,
                      (sums.sum_tt + int(sum_tt[0])) & SUM_MASK,
                      (sums.sum_tp0 + int(sum_tp0[0])) & SUM_MASK,
                      sums.points + len(points),
                      sums.blanked + int(count[0]))


def run_positions(tile, points, a, c00, c10, gain=GAIN_ONE, offset=0, blank=0, curve=0, level=0):
    """One cleared operation per coefficient pair, as a list of EngineSums."""
    t, blanked = sample(tile, points, a, c00, c10, gain, offset, blank, curve, level)
    sum_t, sum_tt, sum_tp0, count = accumulate(t, blanked, points.p0)
    return [EngineSums(int(sum_t[i]), int(sum_tt[i]), int(sum_tp0[i]), len(points), int(count[i]))
            for i in range(len(sum_t))]
