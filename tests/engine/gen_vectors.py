#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import engine as bitexact  # noqa: E402

# COMMAND CODES (first number of each line, read by warp_engine_tb.sv)
CMD_END = 0
CMD_LOAD = 1      # ctx param addr data
CMD_OP = 2        # ctx clear emit base count width height a00 a01 a10 a11 c00 c10 gain offset blank curve level tag
CMD_IDLE = 3      # cycles
CMD_STALL = 4     # cycles with sums_ready low
CMD_READY = 5     # percent of cycles with sums_ready high
CMD_DRAIN = 6     # wait for every expected sums and both contexts idle
CMD_RESET = 7     # cycles
CMD_CHECK = 8     # most operations held since the last check, fewest sums at exact latency

EXP_END = 0
EXP_SUMS = 1      # tag ctx sum_t sum_tt sum_tp0 points blanked
EXP_RESET = 2     # sums expected before this mark may be lost to the reset

SUM_MASK = (1 << 48) - 1
COUNT_MASK = (1 << 24) - 1
OP_FIELDS = [("ctx", 1), ("clear", 1), ("emit", 1), ("base", 9), ("count", 9),
             ("width", 8), ("height", 7), ("a00", 18), ("a01", 18), ("a10", 18),
             ("a11", 18), ("c00", 26), ("c10", 26), ("gain", 10), ("offset", 9),
             ("blank", 8), ("curve", 18), ("level", 2), ("tag", 16)]


def clamp(value, low, high):
    return max(low, min(high, value))


# Written from the data formats note alone. The expected sums come from the
# bit-exact model, and every operation is also computed here, so the generator
# fails when the model and the formats note disagree.
def sample(tile, width, height, op, tx, ty):
    """Return (t, blanked) for one target point."""
    sx = op["a00"] * tx + op["a01"] * ty + op["c00"]
    sy = op["a10"] * tx + op["a11"] * ty + op["c10"] + (((op["curve"] * tx * tx) << op["level"]) >> 8)
    xi, yi = sx >> 16, sy >> 16
    fx, fy = (sx >> 8) & 255, (sy >> 8) & 255
    if xi < 0 or yi < 0 or xi + 1 >= width or yi + 1 >= height:
        return op["blank"], 1
    a, b = tile[yi][xi], tile[yi][xi + 1]
    c, d = tile[yi + 1][xi], tile[yi + 1][xi + 1]
    top = 256 * a + (b - a) * fx
    bottom = 256 * c + (d - c) * fx
    v = 256 * top + (bottom - top) * fy
    p = (v + 2048) >> 12
    g = p * op["gain"]
    return clamp(((g + 2048) >> 12) + op["offset"], 0, 255), 0


class Case:
    """One test case: engine state as the engine should see it, and both files."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.expected = []
        self.tiles = [None, None]          # (rows, width, height) per context
        self.params = [[0] * 512, [0] * 512]
        self.totals = [[0] * 5, [0] * 5]   # sum_t, sum_tt, sum_tp0, points, blanked
        self.model_totals = [bitexact.EngineSums(0, 0, 0, 0, 0)] * 2
        self.tag = 0

    # LOADS
    def load_tile(self, ctx, width, height, pixels=None):
        rng = self.rng
        if pixels is None:
            pixels = [[rng.randrange(256) for _ in range(width)] for _ in range(height)]
        for y in range(height):
            for w in range(width // 4):
                data = sum(pixels[y][4 * w + i] << (8 * i) for i in range(4))
                self.commands.append((CMD_LOAD, ctx, 0, y * 32 + w, data))
        self.tiles[ctx] = (pixels, width, height)

    def load_points(self, ctx, base, points):
        for i, (tx, ty, p0) in enumerate(points):
            index = (base + i) % 512
            p1 = self.rng.randrange(256)   # ignored by the engine
            self.commands.append((CMD_LOAD, ctx, 1, index, tx | ty << 8 | p0 << 16 | p1 << 24))
            self.params[ctx][index] = (tx, ty, p0)

    # OPERATIONS
    def op(self, ctx, base, count, a, c, gain=256, offset=0, blank=0,
           clear=1, emit=1, curve=0, level=0):
        pixels, width, height = self.tiles[ctx]
        op = {"ctx": ctx, "clear": clear, "emit": emit, "base": base, "count": count,
              "width": width, "height": height, "a00": a[0], "a01": a[1], "a10": a[2],
              "a11": a[3], "c00": c[0], "c10": c[1], "gain": gain, "offset": offset,
              "blank": blank, "curve": curve, "level": level, "tag": self.tag}
        self.tag = (self.tag + 1) & 0xFFFF
        self.commands.append((CMD_OP,) + tuple(op[name] & ((1 << bits) - 1)
                                               for name, bits in OP_FIELDS))
        totals = [0] * 5 if clear else self.totals[ctx]
        points = []
        for i in range(count):
            tx, ty, p0 = self.params[ctx][(base + i) % 512]
            points.append((tx, ty, p0))
            t, blanked = sample(pixels, width, height, op, tx, ty)
            totals = [totals[0] + t, totals[1] + t * t, totals[2] + t * p0,
                      totals[3] + 1, totals[4] + blanked]
        self.totals[ctx] = totals

        # expected sums from the bit-exact model
        point_list = bitexact.PointList(*(np.array(column, dtype=np.int64) for column in zip(*points)))
        model_op = bitexact.EngineOp(op["a00"], op["a01"], op["a10"], op["a11"], op["c00"], op["c10"],
                                     gain, offset, blank, curve, level)
        sums = bitexact.run(np.array(pixels, dtype=np.int64), point_list, model_op,
                            None if clear else self.model_totals[ctx])
        self.model_totals[ctx] = sums
        expected = [sums.sum_t & SUM_MASK, sums.sum_tt & SUM_MASK, sums.sum_tp0 & SUM_MASK,
                    sums.points & COUNT_MASK, sums.blanked & COUNT_MASK]
        note = [totals[0] & SUM_MASK, totals[1] & SUM_MASK, totals[2] & SUM_MASK,
                totals[3] & COUNT_MASK, totals[4] & COUNT_MASK]
        if expected != note:
            raise SystemExit("%s: tag %d: model %s, formats note %s" % (self.name, op["tag"], expected, note))
        if emit:
            self.expected.append((EXP_SUMS, op["tag"], ctx) + tuple(expected))
        return totals

    def idle(self, cycles):
        self.commands.append((CMD_IDLE, cycles))

    def stall(self, cycles):
        self.commands.append((CMD_STALL, cycles))

    def ready(self, percent):
        self.commands.append((CMD_READY, percent))

    def drain(self):
        self.commands.append((CMD_DRAIN,))

    def reset(self, cycles):
        self.commands.append((CMD_RESET, cycles))
        self.expected.append((EXP_RESET,))
        self.totals = [[0] * 5, [0] * 5]
        self.model_totals = [bitexact.EngineSums(0, 0, 0, 0, 0)] * 2

    def check(self, held, exact_sums):
        self.commands.append((CMD_CHECK, held, exact_sums))

    # FILES
    def write(self, folder):
        with open(os.path.join(folder, self.name + ".cmd"), "w") as out:
            for command in self.commands + [(CMD_END,)]:
                code, fields = command[0], command[1:]
                out.write(" ".join([str(code)] + [format(f, "x") for f in fields]) + "\n")
        with open(os.path.join(folder, self.name + ".exp"), "w") as out:
            for entry in self.expected + [(EXP_END,)]:
                code, fields = entry[0], entry[1:]
                out.write(" ".join([str(code)] + [format(f, "x") for f in fields]) + "\n")


# COEFFICIENTS
ONE = 1 << 16


def fixed(value, fraction_bits=16):
    return int(round(value * (1 << fraction_bits)))


def random_points(rng, count, span_x, span_y):
    return [(rng.randrange(span_x), rng.randrange(span_y), rng.randrange(256))
            for _ in range(count)]


def random_affine(rng, scale=1.0):
    """Rotation, scale and shear near identity, with both signs."""
    a00 = fixed(rng.uniform(0.5, 1.5) * scale) * rng.choice([1, -1])
    a11 = fixed(rng.uniform(0.5, 1.5) * scale) * rng.choice([1, -1])
    a01 = fixed(rng.uniform(-0.4, 0.4))
    a10 = fixed(rng.uniform(-0.4, 0.4))
    return [clamp(v, -(1 << 17), (1 << 17) - 1) for v in (a00, a01, a10, a11)]


def centre_offset(rng, a, points, width, height, spread):
    """C00 and C10 that place the mean of A t near the tile centre, plus a spread."""
    mean_x = sum(a[0] * tx + a[1] * ty for tx, ty, _ in points) // len(points)
    mean_y = sum(a[2] * tx + a[3] * ty for tx, ty, _ in points) // len(points)
    c00 = (width // 2) * ONE - mean_x + rng.randrange(-spread, spread + 1)
    c10 = (height // 2) * ONE - mean_y + rng.randrange(-spread, spread + 1)
    limit = (1 << 25) - 1
    return [clamp(c00, -limit - 1, limit), clamp(c10, -limit - 1, limit)]


# CASES
def case_basic(seed):
    case = Case("basic", seed)
    rng = case.rng
    case.load_tile(0, 32, 16)
    points = random_points(rng, 40, 30, 14)
    case.load_points(0, 0, points)
    case.op(0, 0, 40, [ONE, 0, 0, ONE], [0, 0])
    case.op(0, 0, 40, [ONE, 0, 0, ONE], [ONE // 2, ONE // 4])
    case.op(0, 5, 1, [ONE, 0, 0, ONE], [ONE + 77, 3 * ONE + 200])
    case.op(0, 0, 40, [ONE, 0, 0, ONE], [0, 0], gain=300, offset=-20, blank=9)
    case.drain()
    return case


def case_corners(seed):
    case = Case("corners", seed)
    rng = case.rng
    width, height = 16, 8
    case.load_tile(0, width, height)
    case.load_tile(1, 128, 64)

    # points on a grid that covers the tile and one pixel beyond on every side
    grid = [(x, y, rng.randrange(256)) for y in range(height + 2) for x in range(width + 2)]
    case.load_points(0, 0, grid)
    identity = [ONE, 0, 0, ONE]
    count = len(grid)

    # blanking on every side and at the last column and row (xi + 1 == W)
    for cx, cy in [(-ONE, -ONE), (-1, 0), (0, -1), (0, 0), (ONE - 1, ONE - 1),
                   (-ONE + 255, -ONE + 255), (2 * ONE, 0), (0, 2 * ONE)]:
        case.op(0, 0, count, identity, [cx, cy], blank=rng.randrange(256))

    # fractions 0 and 255 in both axes
    for fx in (0, 255):
        for fy in (0, 255):
            case.op(0, 0, count, identity, [fx << 8 | rng.randrange(256), fy << 8],
                    blank=17)

    # gain and offset extremes, saturation at both ends
    for gain, offset in [(0, 0), (0, 255), (0, -256), (1023, 0), (1023, -256),
                         (1023, 255), (256, -256), (256, 255), (1, 0), (512, -128)]:
        case.op(0, 0, count, identity, [ONE // 3, ONE // 5], gain=gain, offset=offset,
                blank=200)

    # negative coefficients: mirror in x, in y and both, and a rotation
    for a, c in [([-ONE, 0, 0, ONE], [(width - 1) * ONE, 0]),
                 ([ONE, 0, 0, -ONE], [0, (height - 1) * ONE]),
                 ([-ONE, 0, 0, -ONE], [(width - 1) * ONE - 300, (height - 1) * ONE - 999]),
                 ([0, -ONE, ONE, 0], [(height - 1) * ONE, 0]),
                 ([-(1 << 17), (1 << 17) - 1, (1 << 17) - 1, -(1 << 17)],
                  [(1 << 25) - 1, -(1 << 25)])]:
        case.op(0, 0, count, a, c, blank=3)

    # largest tile: every edge of the 128 x 64 store and the far corners
    edge = [(x, y, rng.randrange(256)) for x in (0, 1, 63, 64, 125, 126, 127)
            for y in (0, 1, 31, 32, 61, 62, 63)]
    case.load_points(1, 300, edge)
    case.op(1, 300, len(edge), identity, [0, 0], blank=77)
    case.op(1, 300, len(edge), identity, [255, 255], blank=78)
    case.op(1, 300, len(edge), identity, [-255, -255], blank=79)

    # largest magnitudes of A t + C
    far = [(255, 255, 255), (0, 255, 1), (255, 0, 2), (0, 0, 3)]
    case.load_points(1, 400, far)
    limit = (1 << 17) - 1
    for a in ([limit] * 4, [-(1 << 17)] * 4, [limit, -(1 << 17), -(1 << 17), limit]):
        for c in ([(1 << 25) - 1] * 2, [-(1 << 25)] * 2):
            case.op(1, 400, 4, a, c, blank=5)
    case.drain()
    return case


def case_long_lists(seed):
    case = Case("long_lists", seed)
    rng = case.rng
    case.load_tile(0, 128, 64)
    case.load_tile(1, 96, 40)
    case.load_points(0, 0, random_points(rng, 256, 100, 50))
    case.load_points(1, 256, random_points(rng, 256, 80, 30))
    case.ready(70)

    # back to back on alternating contexts, with clear and emit varied
    for i in range(24):
        ctx = i % 2
        base = 256 * ctx
        a = random_affine(rng)
        points = [case.params[ctx][base + k] for k in range(256)]
        width, height = case.tiles[ctx][1:]
        c = centre_offset(rng, a, points, width, height, 8 * ONE)
        count = rng.choice([256, 256, 255, 1, 2, 17, 128])
        clear = 1 if i < 2 else rng.choice([0, 1, 1])
        emit = rng.choice([0, 1, 1, 1])
        case.op(ctx, base, count, a, c, gain=rng.randrange(1024),
                offset=rng.randrange(-256, 256), blank=rng.randrange(256),
                clear=clear, emit=emit)
    # end on an emit per context so that every accumulation is seen
    for ctx in (0, 1):
        case.op(ctx, 256 * ctx, 256, [ONE, 0, 0, ONE], [0, 0], clear=0, emit=1)
    case.drain()
    return case


def case_overlap(seed):
    case = Case("overlap", seed)
    rng = case.rng
    case.ready(90)
    for ctx in (0, 1):
        case.load_tile(ctx, 64, 32)
        case.load_points(ctx, 0, random_points(rng, 256, 60, 28))

    # one context computes long operations while the other is reloaded
    for round_index in range(6):
        ctx = round_index % 2
        other = 1 - ctx
        for _ in range(6):
            a = random_affine(rng, 0.9)
            points = [case.params[ctx][k] for k in range(256)]
            c = centre_offset(rng, a, points, 64, 32, 4 * ONE)
            case.op(ctx, 0, 256, a, c, gain=rng.randrange(200, 400),
                    offset=rng.randrange(-40, 40), blank=rng.randrange(256))
        width = rng.choice([32, 48, 64, 128])
        height = rng.choice([16, 33, 64])
        case.load_tile(other, width, height)
        case.load_points(other, 0, random_points(rng, 256, width, height))
    case.drain()
    return case


def case_stall(seed):
    case = Case("stall", seed)
    rng = case.rng
    case.load_tile(0, 16, 16)
    case.load_tile(1, 16, 16)
    case.load_points(0, 0, random_points(rng, 64, 16, 16))
    case.load_points(1, 0, random_points(rng, 64, 16, 16))
    identity = [ONE, 0, 0, ONE]

    # single-point operations with emit against a blocked sums port: the sums
    # buffer fills, then the operation queue, then op_ready falls
    case.stall(2000)
    for i in range(60):
        case.op(i % 2, i % 64, 1, identity, [rng.randrange(ONE), rng.randrange(ONE)])
    case.idle(100)

    # random ready with bursts of single-point and short operations
    case.ready(30)
    for i in range(80):
        if i % 20 == 0:
            case.stall(rng.randrange(50, 400))
        count = rng.choice([1, 1, 2, 3, 64])
        base = rng.randrange(0, 64 - count + 1)
        case.op(rng.randrange(2), base, count, identity,
                [rng.randrange(ONE), rng.randrange(ONE)], emit=rng.choice([1, 1, 0]),
                clear=rng.choice([1, 0]))
    case.ready(100)
    for ctx in (0, 1):
        case.op(ctx, 0, 1, identity, [0, 0], clear=0)
    case.drain()
    return case


def case_reset(seed):
    case = Case("reset", seed)
    rng = case.rng
    identity = [ONE, 0, 0, ONE]
    case.load_tile(0, 32, 32)
    case.load_points(0, 0, random_points(rng, 256, 30, 30))
    for _ in range(8):
        case.op(0, 0, 256, random_affine(rng, 0.5), [8 * ONE, 8 * ONE])
    case.idle(600)
    case.reset(3)     # mid-traffic, sums in flight are lost

    # an operation in the first cycle after reset, tile store and parameters kept
    case.op(0, 0, 256, identity, [0, 0], clear=0)
    case.op(0, 0, 16, identity, [ONE // 2, ONE // 2])
    case.drain()

    # reset while idle, then a load and operation right after it
    case.reset(1)
    case.load_tile(1, 8, 8)
    case.load_points(1, 0, random_points(rng, 16, 8, 8))
    case.op(1, 0, 16, identity, [0, 0])
    case.drain()
    return case


def case_random(name, seed):
    case = Case(name, seed)
    rng = case.rng
    case.ready(rng.choice([100, 80, 50]))
    for ctx in (0, 1):
        width = rng.choice([4, 8, 20, 64, 100, 128])
        height = rng.choice([1, 2, 9, 40, 64])
        case.load_tile(ctx, width, height)
        case.load_points(ctx, 0, random_points(rng, 512, width + 2, height + 2))
    for step in range(60):
        ctx = rng.randrange(2)
        if rng.random() < 0.08:
            other = 1 - ctx
            width = rng.choice([4, 12, 36, 128])
            height = rng.choice([2, 17, 64])
            case.load_tile(other, width, height)
            base = rng.randrange(512)
            case.load_points(other, base, random_points(rng, 256, width + 2, height + 2))
        count = rng.choice([1, 2, 5, 48, 64, 200, 256])
        base = rng.randrange(512 - count + 1)
        a = random_affine(rng, rng.choice([0.5, 1.0, 2.0]))
        points = [case.params[ctx][base + k] for k in range(count)]
        width, height = case.tiles[ctx][1:]
        c = centre_offset(rng, a, points, width, height, 6 * ONE)
        if rng.random() < 0.1:
            case.stall(rng.randrange(20, 300))
        if rng.random() < 0.1:
            case.idle(rng.randrange(1, 40))
        case.op(ctx, base, count, a, c, gain=rng.randrange(1024),
                offset=rng.randrange(-256, 256), blank=rng.randrange(256),
                clear=rng.choice([1, 1, 0]), emit=rng.choice([1, 1, 1, 0]))
    for ctx in (0, 1):
        case.op(ctx, 0, 1, [0, 0, 0, 0], [0, 0], clear=0)
    case.drain()
    return case


# CURVED CASES
K_MIN = -(1 << 17)
K_MAX = (1 << 17) - 1
A_LIMIT = 1 << 17
C_LIMIT = 1 << 25


def curve_of(curve, level, tx):
    return ((curve * tx * tx) << level) >> 8


def aim_y(rng, curve, level, x0, ty, height):
    """A10, A11 and C10 that bring the point at (x0, ty) near the middle row.

    A10 takes the slope of the term at x0 as far as s2.16 reaches, so that as
    many neighbours of x0 as possible stay inside the tile. When even the
    largest A10, A11 and C10 cannot reach the tile, the points are all blanked.
    """
    slope = (2 * curve * x0 << level) >> 8
    a10 = clamp(-slope, -A_LIMIT, A_LIMIT - 1)
    rest = (height // 2) * ONE + rng.randrange(ONE) - curve_of(curve, level, x0) - a10 * x0
    a11 = clamp(rest // ty, -A_LIMIT, A_LIMIT - 1) if ty else 0
    c10 = clamp(rest - a11 * ty, -C_LIMIT, C_LIMIT - 1)
    return a10, a11, c10


def case_curve_bounds(seed):
    case = Case("curve_bounds", seed)
    rng = case.rng
    case.load_tile(0, 128, 64)
    case.load_tile(1, 96, 40)

    # every tx once, at the bottom row of the target, so that A11 adds a shift
    row = 255
    case.load_points(0, 0, [(tx, row, rng.randrange(256)) for tx in range(256)])
    a00 = fixed(0.45)
    c00 = ONE + rng.randrange(ONE)

    # both ends of K at every level, a band of points around each anchor
    for curve in (K_MIN, K_MAX):
        for level in (0, 1, 2):
            for x0 in (0, 1, 60, 128, 181, 221, 254, 255):
                a10, a11, c10 = aim_y(rng, curve, level, x0, row, 64)
                case.op(0, 0, 256, [a00, 0, a10, a11], [c00, c10], blank=rng.randrange(256),
                        curve=curve, level=level)

    # negative, small and zero K at every level
    for curve in (-1, 1, -2, 3, -255, 256, -4097, 20000, -65536, 65535, 0):
        for level in (0, 1, 2):
            x0 = rng.randrange(256)
            a10, a11, c10 = aim_y(rng, curve, level, x0, row, 64)
            case.op(0, 0, 256, [a00, 0, a10, a11], [c00, c10], blank=rng.randrange(256),
                    curve=curve, level=level)

    # a few points around the anchor only, so that none is blanked (at level 2
    # with K at either end, no coefficients bring tx 250 into the tile)
    for curve, level in ((K_MAX, 2), (K_MIN, 2), (K_MAX, 0), (K_MIN, 1), (-3, 2)):
        for x0 in (3, 100, 171, 212 if level == 2 else 250):
            a10, a11, c10 = aim_y(rng, curve, level, x0, row, 64)
            case.op(0, x0 - 2, 5, [a00, 0, a10, a11], [c00, c10], curve=curve, level=level)

    # largest magnitudes of the affine part plus the term, all blanked
    far = [(255, 255, 255), (254, 255, 1), (255, 0, 2), (128, 255, 3)]
    case.load_points(1, 400, far)
    for curve in (K_MIN, K_MAX):
        for level in (0, 1, 2):
            for a in ([A_LIMIT - 1] * 4, [-A_LIMIT] * 4):
                for c in ([C_LIMIT - 1] * 2, [-C_LIMIT] * 2):
                    case.op(1, 400, 4, a, c, blank=5, curve=curve, level=level)
    case.drain()
    return case


def case_curve_mixed(seed):
    case = Case("curve_mixed", seed)
    rng = case.rng
    case.load_tile(0, 128, 64)
    case.load_tile(1, 64, 48)
    case.load_points(0, 0, random_points(rng, 512, 256, 40))
    case.load_points(1, 0, random_points(rng, 512, 256, 40))
    scale = [fixed(0.45), fixed(0.22)]

    def curved_op(ctx, count, curve, level, clear, emit):
        width, height = case.tiles[ctx][1:]
        base = rng.randrange(512 - count + 1)
        points = [case.params[ctx][base + k] for k in range(count)]
        mean_x = sum(p[0] for p in points) // count
        ty = sum(p[1] for p in points) // count
        a01 = rng.randrange(-ONE // 8, ONE // 8)
        c00 = rng.randrange(ONE) - a01 * ty
        a10, _, c10 = aim_y(rng, curve, level, mean_x, 0, height)
        a11 = rng.randrange(-ONE // 16, ONE // 16)
        c10 = clamp(c10 - a11 * ty, -C_LIMIT, C_LIMIT - 1)
        case.op(ctx, base, count, [scale[ctx], a01, a10, a11], [c00, c10],
                gain=rng.randrange(200, 400), offset=rng.randrange(-30, 30),
                blank=rng.randrange(256), clear=clear, emit=emit, curve=curve, level=level)

    # one-point operations back to back, K, level and context changing every cycle
    for i in range(64):
        curve = rng.choice([K_MIN, K_MAX, -1, 1, 0, rng.randrange(-3000, 3000)])
        curved_op(i % 2 if i < 32 else rng.randrange(2), 1, curve, rng.randrange(3),
                  clear=1, emit=1)

    # short and long operations with small bows, mixed clear and emit
    for ready in (100, 60):
        case.ready(ready)
        for i in range(60):
            curve = rng.choice([rng.randrange(-3000, 3000), rng.randrange(-300, 300),
                                K_MIN, K_MAX, 0])
            count = rng.choice([1, 1, 2, 3, 5, 17, 64, 256])
            curved_op(rng.randrange(2), count, curve, rng.randrange(3),
                      clear=rng.choice([1, 1, 0]), emit=rng.choice([1, 1, 1, 0]))
    case.ready(100)
    for ctx in (0, 1):
        curved_op(ctx, 1, 0, 0, clear=0, emit=1)
    case.drain()
    return case


# A blocked port holds 16 sums entries, the sums output register and 16 queue
# entries, all of one-point operations with emit.
HELD_AT_MOST = 16 + 1 + 16


def case_depth(seed):
    case = Case("depth", seed)
    rng = case.rng
    identity = [ONE, 0, 0, ONE]
    for ctx in (0, 1):
        case.load_tile(ctx, 32, 32)
        case.load_points(ctx, 0, random_points(rng, 64, 30, 30))

    # isolated operations of one to three points: exact sums latency and busy
    for count in (1, 2, 3, 1, 2, 3):
        for ctx in (0, 1):
            case.op(ctx, rng.randrange(32), count, identity, [rng.randrange(ONE), rng.randrange(ONE)],
                    curve=rng.randrange(-4000, 4000), level=rng.randrange(3))
            case.idle(40)
    case.check(1, 12)

    # back to back on both contexts, each context reloaded as soon as it is idle
    for round_index in range(4):
        for i in range(12):
            ctx = i % 2 if round_index % 2 == 0 else 0
            case.op(ctx, rng.randrange(32), rng.choice([1, 2, 3]), identity,
                    [rng.randrange(ONE), rng.randrange(ONE)], clear=rng.choice([0, 1]),
                    emit=rng.choice([0, 1, 1]), curve=rng.randrange(-4000, 4000),
                    level=rng.randrange(3))
        case.load_tile(1, 32, 32)
        case.load_points(1, 0, random_points(rng, 64, 30, 30))
        case.op(1, 0, 64, identity, [0, 0], curve=rng.randrange(-4000, 4000), level=2)
    case.idle(300)

    # a blocked sums port against a stream of one-point operations: the sums
    # buffer, the output register and the queue fill while the pipeline holds
    # more operations than there are sums entries
    case.stall(1500)
    for i in range(60):
        case.op(i % 2, rng.randrange(64), 1, identity, [rng.randrange(ONE), rng.randrange(ONE)],
                curve=rng.choice([K_MIN, K_MAX, 0]), level=rng.randrange(3))
    case.drain()
    case.check(HELD_AT_MOST, 0)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write warp_engine testbench vectors.")
    parser.add_argument("--out", required=True, help="folder for the .cmd and .exp files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-cases", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cases = [case_basic(args.seed), case_corners(args.seed + 1),
             case_long_lists(args.seed + 2), case_overlap(args.seed + 3),
             case_stall(args.seed + 4), case_reset(args.seed + 5),
             case_curve_bounds(args.seed + 6), case_curve_mixed(args.seed + 7),
             case_depth(args.seed + 8)]
    cases += [case_random("random_%d" % i, args.seed + 100 + i)
              for i in range(args.random_cases)]
    for case in cases:
        case.write(args.out)
        sums = sum(1 for entry in case.expected if entry[0] == EXP_SUMS)
        print("%-12s %6d commands %5d sums" % (case.name, len(case.commands), sums))


if __name__ == "__main__":
    main()
