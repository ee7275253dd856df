#!/usr/bin/env python3
"""Scheduler test cases: memory images, bad-line maps and expected result records.

The search, region statistics and record layout are computed here from the data
format note alone, with Python integers, and share no code with the RTL or with
the project's model package.
"""
import os
import random
import sys

# ADDRESS MAP
G0_BASE, G1_BASE, G2_BASE = 0x000000, 0x100000, 0x200000
POINTS_BASE, JOBS_BASE = 0x300000, 0x400000
SLOT_WORDS = 512

STATUS_OK, NO_CANDIDATE, ABORTED, UNINSPECTED, TILE_TOO_LARGE, BAD_JOB = range(6)
DAMAGED = 0x10
CURVED = 0x20
K_MAX, K_MIN = (1 << 17) - 1, -(1 << 17)   # descriptor word 11, s18
COEF_LIMIT = 1 << 25             # C00 and C10 are s9.16


def s_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fix(value):
    return int(round(value * 65536))


# IMAGES
def pyramid_down(img):
    h, w = len(img), len(img[0])
    return [[(img[2 * j][2 * i] + img[2 * j][2 * i + 1] + img[2 * j + 1][2 * i]
              + img[2 * j + 1][2 * i + 1] + 2) >> 2 for i in range(w // 2)]
            for j in range(h // 2)]


def texture(rng, width, height):
    raw = [[rng.randint(0, 255) for _ in range(width + 4)] for _ in range(height + 4)]
    img = []
    for y in range(height):
        row = []
        for x in range(width):
            acc = sum(raw[y + j][x + i] for j in range(5) for i in range(5))
            row.append(max(0, min(255, (acc // 25 - 128) * 3 + 128)))
        img.append(row)
    return img


def curve_term(tx, curve, level):
    """floor((K tx^2 << L) / 2^8), the curvature term of sy in 1/65536 pixel."""
    return ((curve * tx * tx) << level) >> 8


def sample(img, x, y, blank):
    """Engine interpolation at a 1/65536 position of a whole level, gain 1, offset 0."""
    xi, yi = x >> 16, y >> 16
    fx, fy = (x >> 8) & 255, (y >> 8) & 255
    h, w = len(img), len(img[0])
    if xi < 0 or yi < 0 or xi + 1 >= w or yi + 1 >= h:
        return blank
    a, b = img[yi][xi], img[yi][xi + 1]
    c, d = img[yi + 1][xi], img[yi + 1][xi + 1]
    top = 256 * a + (b - a) * fx
    bottom = 256 * c + (d - c) * fx
    v = 256 * top + (bottom - top) * fy
    p = (v + 2048) >> 12
    return min(255, (p * 256 + 2048) >> 12)


# ENGINE ARITHMETIC
def evaluate(tile, tw, th, points, a, c00, c10, gain, offset, blank, curve=0, level=0):
    sum_t = sum_tt = sum_tp = blanked = 0
    for tx, ty, p0 in points:
        sx = a[0] * tx + a[1] * ty + c00
        sy = a[2] * tx + a[3] * ty + c10 + curve_term(tx, curve, level)
        xi, yi = sx >> 16, sy >> 16
        fx, fy = (sx >> 8) & 255, (sy >> 8) & 255
        if xi < 0 or yi < 0 or xi + 1 >= tw or yi + 1 >= th:
            t = blank
            blanked += 1
        else:
            pa, pb = tile[yi][xi], tile[yi][xi + 1]
            pc, pd = tile[yi + 1][xi], tile[yi + 1][xi + 1]
            top = 256 * pa + (pb - pa) * fx
            bottom = 256 * pc + (pd - pc) * fx
            v = 256 * top + (bottom - top) * fy
            p = (v + 2048) >> 12
            g = p * gain
            t = max(0, min(255, ((g + 2048) >> 12) + offset))
        sum_t += t
        sum_tt += t * t
        sum_tp += t * p0
    return sum_t, sum_tt, sum_tp, blanked


def beats(cov_s, var_s, cov_b, var_b):
    return cov_s * abs(cov_s) * var_b > cov_b * abs(cov_b) * var_s


class Sheet:
    """Frames, bad lines and geometry of one sheet as the scheduler sees them."""

    def __init__(self, width, height, g0, bad_lines):
        self.width, self.height = width, height
        self.levels = [[g0[h]] for h in range(2)]
        for h in range(2):
            self.levels[h].append(pyramid_down(self.levels[h][0]))
            self.levels[h].append(pyramid_down(self.levels[h][1]))
        self.bad = bad_lines            # set of G0 lines per half

    def tile(self, half, k, lo_x, hi_x, lo_y, hi_y):
        """Clip, round and check a wanted tile. Returns (status, tile data)."""
        wk, hk = self.width >> k, self.height >> k
        if hi_x < 0 or lo_x > wk - 1 or hi_y < 0 or lo_y > hk - 1:
            return NO_CANDIDATE, None
        lo_x, hi_x = max(lo_x, 0), min(hi_x, wk - 1)
        lo_y, hi_y = max(lo_y, 0), min(hi_y, hk - 1)
        x0 = lo_x & ~3
        tw = (hi_x - x0 + 1 + 3) & ~3
        th = hi_y - lo_y + 1
        if tw > 128 or th > 64:
            return TILE_TOO_LARGE, None
        img = self.levels[half][k]
        data = [[img[lo_y + y][x0 + x] for x in range(tw)] for y in range(th)]
        first, last = lo_y << k, ((lo_y + th) << k) - 1
        damaged = any(line in self.bad[half] for line in range(first, last + 1))
        return STATUS_OK, (x0, lo_y, tw, th, data, damaged)


# SEARCH
STEPS = [  # level, radius, spacing (offset units), offsets in 1/8 pixel
    (2, 4, 1, False), (1, 2, 1, False),
    (0, 1, 8, True), (0, 1, 4, True), (0, 1, 2, True), (0, 1, 1, True)]


def run_search(sheet, job, desc, honour_blank=True, honour_var=True):
    half = job["half"]
    a = job["a"]
    status = STATUS_OK
    damaged = False
    steps_done = 0
    pos = (0, 0)
    d2 = d1 = (0, 0)
    best = None
    centre = (0, 0)
    tile = None
    evaluated = False
    for step, (k, radius, spacing, fine) in enumerate(STEPS, start=1):
        lvl = desc["levels"][k]
        okx = ((job["ox"] + (1 << 15)) >> k) - (1 << 15)
        oky = ((job["oy"] + (1 << 15)) >> k) - (1 << 15)
        if step in (1, 2, 3):
            cx, cy = (centre[0] >> 3, centre[1] >> 3) if fine else centre
            base_x, base_y = (okx >> 16) + cx, (oky >> 16) + cy
            rl = 4 if k == 2 else 2
            bx0, by0, bx1, by1 = lvl["box"]
            result, tile = sheet.tile(half, k, base_x + bx0 - rl, base_x + bx1 + rl + 1,
                                      base_y + by0 - rl, base_y + by1 + rl + 1)
            if result != STATUS_OK:
                status = result
                break
            damaged |= tile[5]
        evaluated = True
        x0, y0, tw, th, data, _ = tile
        unit_shift = 13 if fine else 16
        n = len(lvl["points"])
        best = None
        grid = 2 * radius + 1
        for iy in range(grid):
            for ix in range(grid):
                dx = centre[0] + (ix - radius) * spacing
                dy = centre[1] + (iy - radius) * spacing
                c00 = okx - (x0 << 16) + (dx << unit_shift)
                c10 = oky - (y0 << 16) + (dy << unit_shift)
                if not (-COEF_LIMIT <= c00 < COEF_LIMIT and -COEF_LIMIT <= c10 < COEF_LIMIT):
                    continue
                st, stt, stp, blanked = evaluate(data, tw, th, lvl["points"], a, c00, c10,
                                                 desc["gain"], desc["offset"], desc["blank"],
                                                 desc["curve"], k)
                cov = n * stp - st * lvl["sum_p0"]
                var = n * stt - st * st
                if (var == 0 and honour_var) or (blanked and honour_blank):
                    continue
                if best is None or beats(cov, var, best[0], best[1]):
                    best = (cov, var, dx, dy)
        if best is None:
            status = NO_CANDIDATE
            break
        steps_done = step
        bx, by = best[2], best[3]
        if step == 1:
            d2 = (bx, by)
            pos = (32 * bx, 32 * by)
            centre = (2 * bx, 2 * by)
        elif step == 2:
            d1 = (bx, by)
            pos = (16 * bx, 16 * by)
            centre = (16 * bx, 16 * by)
        else:
            pos = (bx, by)
            centre = (bx, by)
    # A search that does not end OK reports only its status and last step.
    # CURVED needs K and at least one evaluated position.
    code = status | (DAMAGED if damaged else 0) | (CURVED if desc["curve"] and evaluated else 0)
    words = [0] * 8
    words[0] = job["number"] | (code << 16)
    if status == STATUS_OK:
        cov, var = best[0], best[1]
        words[1] = (pos[0] & 0xFFFF) | ((pos[1] & 0xFFFF) << 16)
        words[2] = cov & 0xFFFFFFFF
        words[3] = (cov >> 32) & 0xFFFFFFFF
        words[4] = var & 0xFFFFFFFF
        words[5] = var >> 32
        words[6] = (d2[0] & 255) | ((d2[1] & 255) << 8) | ((d1[0] & 255) << 16) | ((d1[1] & 255) << 24)
    words[7] = steps_done
    return words


def run_region(sheet, job):
    k, half = job["level"], job["half"]
    sx, sy, nx, ny = job["step"][0], job["step"][1], job["nx"], job["ny"]
    bx0, by0, bx1, by1 = job["box"]
    result, tile = sheet.tile(half, k, job["x0"] + bx0, job["x0"] + (nx - 1) * sx + bx1 + 1,
                              job["y0"] + by0, job["y0"] + (ny - 1) * sy + by1 + 1)
    words = [0] * 8
    if result != STATUS_OK:
        words[0] = job["number"] | (result << 16) | (1 << 30)
        return words
    x0, y0, tw, th, data, damaged = tile
    one = 1 << 16
    totals = [0, 0, 0, 0]
    for j in range(ny):
        for i in range(nx):
            c00 = (job["x0"] + i * sx - x0) << 16
            c10 = (job["y0"] + j * sy - y0) << 16
            part = evaluate(data, tw, th, job["points"], (one, 0, 0, one), c00, c10,
                            job["gain"], job["offset"], job["blank"])
            totals = [t + p for t, p in zip(totals, part)]
    st, stt, stp, blanked = totals
    code = STATUS_OK | (DAMAGED if damaged else 0)
    words[0] = job["number"] | (code << 16) | (1 << 30)
    words[1] = len(job["points"]) * nx * ny
    words[2] = blanked
    words[3] = st & 0xFFFFFFFF
    words[4] = (st >> 32) | ((stt & 0xFFFF) << 16)
    words[5] = (stt >> 16) & 0xFFFFFFFF
    words[6] = stp & 0xFFFFFFFF
    words[7] = stp >> 32
    return words


# CASE BUILDER
class Case:
    def __init__(self, name, width=128, height=32, seed=1, buffer=0, slot=0, sheet=7):
        self.name = name
        self.rng = random.Random(seed)
        self.width, self.height = width, height
        self.buffer, self.slot, self.sheet_number = buffer, slot, sheet
        self.half_state = [0, 0]
        self.bad = [set(), set()]
        self.g0 = [texture(self.rng, width, height) for _ in range(2)]
        self.jobs = []                 # (record words, expected words or None)
        self.lists = {}                # word address -> list of point words
        self.next_list = POINTS_BASE + 0x40
        self.abort_after = 0
        self.abort_start = 0           # 1 abort in the start cycle, 2 in the cycle before
        self.reset_after = 0
        self.op_stall = 25
        self.sums_delay = 6
        self.load_stall = 20
        self.fair_engines = 0          # engines whose issue waits are checked

    def place(self, words, cross=False):
        """Reserve point-list space, optionally across a line-slot boundary."""
        if cross:
            start = (self.next_list | (SLOT_WORDS - 1)) + 1 - len(words) // 2
        else:
            start = self.next_list
        self.lists[start] = words
        self.next_list = start + len(words) + 5
        return start

    def sheet(self):
        return Sheet(self.width, self.height, self.g0, self.bad)

    def template(self, half, k, a, okx_true, oky_true, cols, rows, blank, curve=0):
        img = self.sheet().levels[half][k]
        points = []
        for ty in range(rows):
            for tx in range(cols):
                x = a[0] * tx + a[1] * ty + okx_true
                y = a[2] * tx + a[3] * ty + oky_true + curve_term(tx, curve, k)
                points.append((tx, ty, sample(img, x, y, blank)))
        return points

    def add_search(self, number, half, ox, oy, a, true_dx, true_dy, sizes=((8, 6), (6, 4), (4, 3)),
                   gain=256, offset=0, blank=0, cross=False, box_pad=None, pad_levels=(0, 1, 2), curve=0):
        """A search cut from the frame at O + true offset (G0 pixels), sizes from G0 up."""
        levels = []
        o_true_x, o_true_y = ox + fix(true_dx), oy + fix(true_dy)
        for k in range(3):
            cols, rows = sizes[k]
            okx = ((o_true_x + (1 << 15)) >> k) - (1 << 15)
            oky = ((o_true_y + (1 << 15)) >> k) - (1 << 15)
            points = self.template(half, k, a, okx, oky, cols, rows, blank, curve)
            levels.append(self.make_level(points, a, cross and k == 0,
                                          box_pad if k in pad_levels else None, curve, k))
        desc = {"levels": levels, "gain": gain, "offset": offset, "blank": blank, "curve": curve}
        return self.add_search_desc(number, half, ox, oy, a, desc, cross)

    def make_level(self, points, a, cross=False, box_pad=None, curve=0, level=0):
        xs = [a[0] * tx + a[1] * ty for tx, ty, _ in points]
        ys = [a[2] * tx + a[3] * ty + curve_term(tx, curve, level) for tx, ty, _ in points]
        box = [min(xs) >> 16, min(ys) >> 16, -((-max(xs)) >> 16), -((-max(ys)) >> 16)]
        if box_pad:
            box = [box[0] - box_pad, box[1], box[2] + box_pad, box[3]]
        words = [tx | (ty << 8) | (p0 << 16) | (((tx + ty) & 255) << 24) for tx, ty, p0 in points]
        addr = self.place(words, cross)
        return {"points": points, "box": box, "sum_p0": sum(p for _, _, p in points), "addr": addr}

    def add_search_desc(self, number, half, ox, oy, a, desc, cross_desc=False):
        dwords = []
        for lvl in desc["levels"]:
            count = len(lvl["points"])
            dwords.append(lvl["addr"] | ((count & 511) << 23))
            dwords.append(sum((b & 255) << (8 * i) for i, b in enumerate(lvl["box"])))
            dwords.append(lvl["sum_p0"] & 0xFFFF)
        dwords.append((desc["gain"] & 1023) | ((desc["offset"] & 511) << 16))
        dwords.append(desc["blank"] & 255)
        dwords.append(desc["curve"] & 0x3FFFF)
        daddr = self.place(dwords, cross_desc)
        record = [number | (half << 18), daddr] + [x & 0x3FFFF for x in a] + [ox & 0xFFFFFFFF, oy & 0xFFFFFFFF]
        job = {"number": number, "half": half, "a": a, "ox": ox, "oy": oy}
        self.jobs.append((record, ("search", job, desc)))
        return job, desc

    def add_region(self, number, half, level, x0, y0, step, nx, ny, cols, rows,
                   gain=256, offset=0, blank=0):
        img = self.sheet().levels[half][level]
        points = [(i, j, img[min(y0 + j, len(img) - 1)][min(x0 + i, len(img[0]) - 1)])
                  for j in range(rows) for i in range(cols)]
        words = [tx | (ty << 8) | (p0 << 16) for tx, ty, p0 in points]
        addr = self.place(words)
        box = [0, 0, cols - 1, rows - 1]
        record = [number | (1 << 16) | (half << 18) | (level << 19),
                  addr | (len(points) << 23),
                  x0 | (y0 << 16),
                  step[0] | (step[1] << 8) | (nx << 16) | (ny << 24),
                  (gain & 1023) | ((offset & 511) << 16),
                  blank & 255,
                  box[0] | (box[1] << 8) | (box[2] << 16) | (box[3] << 24),
                  0]
        job = {"number": number, "half": half, "level": level, "x0": x0, "y0": y0,
               "step": step, "nx": nx, "ny": ny, "points": points, "box": box,
               "gain": gain, "offset": offset, "blank": blank}
        self.jobs.append((record, ("region", job)))
        return job

    def add_raw(self, record, expected_words):
        self.jobs.append((record, ("raw", expected_words)))

    # EXPECTED RECORDS
    def expected(self):
        sheet = self.sheet()
        out = []
        for record, how in self.jobs:
            number = record[0] & 0xFFFF
            kind = how[0]
            half = (record[0] >> 18) & 1
            type_bits = 1 if kind == "region" else 0
            if kind == "raw":
                type_bits = 1 if ((record[0] >> 16) & 3) == 1 else 0
            if self.half_state[half]:
                out.append([number | (UNINSPECTED << 16) | (type_bits << 30)] + [0] * 7)
            elif self.abort_start:
                out.append([number | (ABORTED << 16) | (type_bits << 30)] + [0] * 7)
            elif kind == "raw":
                out.append(how[1])
            elif kind == "search":
                out.append(run_search(sheet, how[1], how[2]))
            else:
                out.append(run_region(sheet, how[1]))
        bad_counts = [len(self.bad[0]), len(self.bad[1])]
        aborted = sum(1 for words in out if (words[0] >> 16) & 15 == ABORTED)
        end = [self.sheet_number | (2 << 30), len(self.jobs) | (aborted << 16),
               self.half_state[0] | (self.half_state[1] << 8),
               bad_counts[0] | (bad_counts[1] << 16), 0, 0, 0, 0]
        return out, end

    # FILES
    def write(self, root):
        path = os.path.join(root, self.name)
        os.makedirs(path, exist_ok=True)
        sheet = self.sheet()
        mem = [{}, {}]
        for ch in range(2):
            g0 = sheet.levels[ch][0]
            for y, row in enumerate(g0):
                for w in range(self.width // 4):
                    addr = G0_BASE + 0x80000 * self.slot + y * SLOT_WORDS + w
                    mem[ch][addr] = sum(row[4 * w + i] << (8 * i) for i in range(4))
            for h in range(2):
                for k, base, stride in ((1, G1_BASE, 0x40000), (2, G2_BASE, 0x20000)):
                    img = sheet.levels[h][k]
                    for y, row in enumerate(img):
                        for w in range(len(row) // 4):
                            addr = base + stride * (2 * h + self.slot) + y * SLOT_WORDS + w
                            mem[ch][addr] = sum(row[4 * w + i] << (8 * i) for i in range(4))
            for start, words in self.lists.items():
                for i, word in enumerate(words):
                    mem[ch][start + i] = word
            table = JOBS_BASE + 0x20000 * self.buffer
            mem[ch][table] = len(self.jobs)
            for i, (record, _) in enumerate(self.jobs):
                for j, word in enumerate(record):
                    mem[ch][table + 8 + 8 * i + j] = word & 0xFFFFFFFF
        with open(os.path.join(path, "mem.txt"), "w") as f:
            for ch in range(2):
                for addr in sorted(mem[ch]):
                    f.write("%x %06x %08x\n" % (ch, addr, mem[ch][addr]))
        with open(os.path.join(path, "bad.txt"), "w") as f:
            for h in range(2):
                for w in range(32):
                    word = sum(1 << b for b in range(32) if 32 * w + b in self.bad[h])
                    f.write("%x %02x %08x\n" % (h, w, word))
        records, end = self.expected()
        with open(os.path.join(path, "expected.txt"), "w") as f:
            for words in records + [end]:
                f.write(" ".join("%08x" % (w & 0xFFFFFFFF) for w in words) + "\n")
        with open(os.path.join(path, "config.txt"), "w") as f:
            f.write("%x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x\n" % (
                self.buffer, self.slot, self.sheet_number, self.width, self.height,
                self.half_state[0], self.half_state[1], len(self.bad[0]), len(self.bad[1]),
                len(records), self.abort_after, self.op_stall, self.sums_delay, self.load_stall,
                self.reset_after, self.abort_start, self.fair_engines))
        return records


# SCENARIOS
A_ROT = (fix(1.02), fix(0.04), fix(-0.03), fix(0.98))
A_ONE = (fix(1.0), 0, 0, fix(1.0))


def build_main(case):
    """Searches on both halves, regions, the blanked and var = 0 traps, bad job, damage."""
    rng = case.rng
    # flat patch on half 1 (G0 columns 0 to 47 of rows 0 to 31): var = 0 there
    for y in range(case.height):
        for x in range(48):
            case.g0[1][y][x] = 90
    # constant right edge on half 0 at the blanking value: a blanked position there
    # would correlate perfectly
    for y in range(case.height):
        for x in range(case.width - 4, case.width):
            case.g0[0][y][x] = 77
    case.bad[1].add(29)

    number = 100
    for half in (0, 1):
        for i in range(4):
            ox = fix(rng.choice((52, 60, 68, 76)) + rng.random())
            oy = fix(8 + rng.random() * 4)
            case.add_search(number, half, ox, oy, A_ROT,
                            rng.uniform(-2.5, 2.5), rng.uniform(-1.5, 1.5))
            number += 1
    # list and descriptor across a line-slot boundary
    case.add_search(number, 0, fix(40.25), fix(10.5), A_ONE, 1.125, -0.75, cross=True)
    number += 1
    # blanked-candidate trap: template cut at the right edge, perfect match blanked
    edge = case.add_search(number, 0, fix(case.width - 20), fix(9), A_ONE, 0, 0,
                           sizes=((20, 6), (10, 4), (5, 3)), blank=77)
    number += 1
    # var = 0 on the flat patch of half 1 with texture next to it
    flat = case.add_search(number, 1, fix(30), fix(10), A_ONE, 0.5, 0.25)
    number += 1
    case.add_search(number, 1, fix(8), fix(10), A_ONE, 0.0, 0.0)
    number += 1
    # regions
    case.add_region(number, 0, 0, 10, 4, (3, 2), 4, 3, 6, 4, gain=300, offset=-5)
    number += 1
    case.add_region(number, 1, 1, 20, 6, (2, 1), 5, 4, 5, 3)
    number += 1
    case.add_region(number, 1, 0, 100, 20, (5, 3), 6, 4, 4, 3)      # covers bad line 29
    number += 1
    case.add_region(number, 0, 2, 26, 3, (1, 1), 3, 2, 4, 3, blank=200)   # last column blanked
    number += 1
    # bad jobs: type 3, a descriptor outside the point-list area, a list past its
    # end, and a region list of 300 points
    case.add_raw([number | (3 << 16)] + [0] * 7, [number | (BAD_JOB << 16)] + [0] * 7)
    number += 1
    case.add_raw([number, POINTS_BASE - 16] + [0x10000, 0, 0, 0x10000, 0, 0],
                 [number | (BAD_JOB << 16)] + [0] * 7)
    number += 1
    past_end = [(0x3FFFF0 | (48 << 23)), 0, 0, (0x300100 | (48 << 23)), 0, 0,
                (0x300100 | (12 << 23)), 0, 0, 256, 0, 0]
    daddr = case.place(past_end)
    case.add_raw([number | (1 << 18), daddr] + [0x10000, 0, 0, 0x10000, 0, 0],
                 [number | (BAD_JOB << 16)] + [0] * 7)
    number += 1
    case.add_raw([number | (1 << 16), 0x300100 | (300 << 23), 0, 0x01010101, 256, 0, 0, 0],
                 [number | (BAD_JOB << 16) | (1 << 30)] + [0] * 7)
    number += 1
    # more searches than contexts so slots are reused
    for i in range(6):
        half = i & 1
        ox = fix(rng.choice((44, 56, 64, 72)) + rng.random())
        oy = fix(6 + rng.random() * 8)
        case.add_search(number, half, ox, oy, A_ROT, rng.uniform(-3, 3), rng.uniform(-1.5, 1.5))
        number += 1
    return edge, flat


def build_curved(case):
    """Curved searches in every slot first, then jobs that must not see their K."""
    rng = case.rng
    # flat patch on half 1: a curved search there evaluates step 1 and finds no candidate
    for y in range(case.height):
        for x in range(40):
            case.g0[1][y][x] = 90
    curves = [K_MAX, K_MIN, 65536, -65536, 20000, -20000, 1, -1,
              K_MAX, K_MIN, 99999, -99999, 40000, -70000, K_MAX, K_MIN]
    number = 300
    for i, curve in enumerate(curves):
        half = i & 1
        wide = i % 4 >= 2
        ox = fix(rng.choice((52, 60, 68)) + rng.random())
        oy = fix(8 + rng.random() * 4)
        case.add_search(number, half, ox, oy, A_ROT if i % 3 else A_ONE,
                        rng.uniform(-2.5, 2.5), rng.uniform(-1.5, 1.5), curve=curve,
                        sizes=((16, 6), (8, 4), (4, 3)) if wide else ((8, 6), (6, 4), (4, 3)))
        number += 1
    # regions, which must run without the term of the slot's last search
    case.add_region(number, 0, 0, 10, 4, (3, 2), 4, 3, 6, 4, gain=300, offset=-5)
    number += 1
    case.add_region(number, 1, 1, 20, 6, (2, 1), 5, 4, 5, 3)
    number += 1
    case.add_region(number, 0, 2, 16, 3, (1, 1), 3, 2, 4, 3)
    number += 1
    case.add_region(number, 1, 0, 60, 20, (5, 3), 6, 4, 4, 3)
    number += 1
    # K = 0 after K
    case.add_search(number, 0, fix(60.5), fix(10.25), A_ROT, 0.75, -0.5)
    number += 1
    # descriptor not fetched: outside the point-list area
    case.add_raw([number, POINTS_BASE - 16] + [0x10000, 0, 0, 0x10000, 0, 0],
                 [number | (BAD_JOB << 16)] + [0] * 7)
    number += 1
    # descriptor fetched, K set, a list past its end: BAD_JOB without CURVED
    past_end = [(0x3FFFF0 | (48 << 23)), 0, 0, (0x300100 | (48 << 23)), 0, 0,
                (0x300100 | (12 << 23)), 0, 0, 256, 0, K_MAX & 0x3FFFF]
    daddr = case.place(past_end)
    case.add_raw([number | (1 << 18), daddr] + [0x10000, 0, 0, 0x10000, 0, 0],
                 [number | (BAD_JOB << 16)] + [0] * 7)
    number += 1
    # G0 tile too large after two steps: CURVED
    case.add_search(number, 1, fix(60.5), fix(10.25), A_ROT, -0.5, 0.5, box_pad=70, pad_levels=(0,),
                    curve=K_MIN)
    number += 1
    # tile outside the level: NO_CANDIDATE before any position, no CURVED
    case.add_search(number, 0, fix(600), fix(10), A_ONE, 0, 0, curve=K_MAX)
    number += 1
    # var = 0 at every step 1 position: NO_CANDIDATE after evaluation, CURVED
    case.add_search(number, 1, fix(12), fix(10), A_ONE, 0, 0, curve=-30000)
    number += 1
    # more of each half after the curved ones, K = 0
    for i in range(6):
        half = i & 1
        ox = fix(rng.choice((52, 60, 68)) + rng.random())
        oy = fix(8 + rng.random() * 4)
        case.add_search(number, half, ox, oy, A_ROT, rng.uniform(-2.5, 2.5), rng.uniform(-1.5, 1.5))
        number += 1


def build_fair(case, engines):
    """Two searches per engine on the first engines, every slot taken at once."""
    rng = case.rng
    for i in range(2 * engines):
        half = i & 1
        ox = fix(rng.choice((48, 56, 64, 72)) + rng.random())
        oy = fix(8 + rng.random() * 4)
        case.add_search(500 + i, half, ox, oy, A_ROT, rng.uniform(-2.5, 2.5), rng.uniform(-1.5, 1.5))
    case.fair_engines = engines
    case.op_stall, case.sums_delay, case.load_stall = 10, 4, 10


def check_curved(case):
    """The curved cases must hold records with and without CURVED, and the term must matter."""
    records, _ = case.expected()
    if case.half_state != [0, 0] or case.abort_start:
        return
    statuses = {(words[0] & 0xFFFF): (words[0] >> 16) & 0xFF for words in records}
    assert statuses[300] == STATUS_OK | CURVED and statuses[301] == STATUS_OK | CURVED
    assert statuses[321] == BAD_JOB and statuses[322] == BAD_JOB
    assert statuses[323] == TILE_TOO_LARGE | CURVED
    assert statuses[324] == NO_CANDIDATE and statuses[325] == NO_CANDIDATE | CURVED
    sheet = case.sheet()
    changed = 0
    for record, how in case.jobs:
        if how[0] == "search" and how[2]["curve"]:
            flat = dict(how[2], curve=0)
            changed += run_search(sheet, how[1], how[2])[1:] != run_search(sheet, how[1], flat)[1:]
    assert changed >= 8, "the curvature term changes too few searches"


def check_traps(case, traps):
    """Each trap must change the result of a search that ignores its rule."""
    sheet = case.sheet()
    (job, desc), (flat_job, flat_desc) = traps
    assert run_search(sheet, job, desc) != run_search(sheet, job, desc, honour_blank=False), \
        "blanked-candidate trap is not live"
    assert run_search(sheet, flat_job, flat_desc) != run_search(sheet, flat_job, flat_desc,
                                                                honour_var=False), \
        "var = 0 trap is not live"


def main():
    root = sys.argv[1]
    names = []

    case = Case("main", seed=11)
    check_traps(case, build_main(case))
    case.write(root)
    names.append(case.name)

    case = Case("uninspected", seed=11, buffer=1, slot=1, sheet=8)
    build_main(case)
    case.half_state = [0, 3]
    case.op_stall, case.sums_delay = 50, 12
    case.write(root)
    names.append(case.name)

    case = Case("abort", seed=11, sheet=9)
    build_main(case)
    case.abort_after = 5
    case.write(root)
    names.append(case.name)

    case = Case("reset", seed=11, sheet=12)
    build_main(case)
    case.reset_after = 4
    case.write(root)
    names.append(case.name)

    case = Case("curved", width=256, seed=21, sheet=13)
    build_curved(case)
    check_curved(case)
    case.write(root)
    names.append(case.name)

    case = Case("curved_uninspected", width=256, seed=21, buffer=1, slot=1, sheet=14)
    build_curved(case)
    case.half_state = [0, 2]
    case.write(root)
    names.append(case.name)

    case = Case("curved_abort", width=256, seed=21, sheet=15)
    build_curved(case)
    case.abort_after = 12
    case.write(root)
    names.append(case.name)

    case = Case("abort_start", width=256, seed=21, sheet=16)
    build_curved(case)
    case.abort_start = 1
    case.write(root)
    names.append(case.name)

    case = Case("abort_before_start", width=256, seed=21, sheet=17)
    build_curved(case)
    case.abort_start = 2
    case.write(root)
    names.append(case.name)

    case = Case("wide", width=256, height=32, seed=5, sheet=10)
    case.add_search(200, 0, fix(120.5), fix(10.25), A_ROT, 0.75, -0.5)
    case.add_search(201, 1, fix(120.5), fix(10.25), A_ROT, -1.25, 0.5, box_pad=70)  # G0 tile too wide
    case.add_region(202, 0, 0, 0, 2, (4, 1), 33, 2, 4, 3)                            # too wide
    case.add_region(203, 1, 0, 250, 2, (1, 1), 2, 2, 4, 3)                           # last column
    case.add_region(204, 1, 0, 300, 2, (1, 1), 2, 2, 4, 3)                           # past the edge
    case.write(root)
    names.append(case.name)

    for name, engines, seed in (("sched_fair_two", 2, 31), ("sched_fair_eight", 8, 32)):
        case = Case(name, seed=seed, sheet=18)
        build_fair(case, engines)
        case.write(root)
        names.append(case.name)

    with open(os.path.join(root, "cases.txt"), "w") as f:
        f.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
