"""Search and region jobs as the scheduler runs them, with their records."""

from dataclasses import dataclass, field

import numpy as np

from . import engine
from .engine import ONE, PointList
from .sdram import MAX_JOBS, POINTS_BASE, POINTS_END, JOB_WORDS, job_table_addr

JOB_SEARCH = 0
JOB_REGION = 1

RECORD_SEARCH = 0
RECORD_REGION = 1
RECORD_SHEET_END = 2

STATUS_OK = 0
STATUS_NO_CANDIDATE = 1
STATUS_ABORTED = 2
STATUS_UNINSPECTED = 3
STATUS_TILE_TOO_LARGE = 4
STATUS_BAD_JOB = 5
DAMAGED = 0x10
CURVED = 0x20

TILE_MAX_WIDTH = 128
TILE_MAX_HEIGHT = 64
MAX_POINTS = 256

# Steps as (level, grid radius, spacing in 1/65,536 level pixel)
STEPS = [
    (2, 4, ONE),
    (1, 2, ONE),
    (0, 1, ONE),
    (0, 1, ONE // 2),
    (0, 1, ONE // 4),
    (0, 1, ONE // 8),
]
TILE_RADIUS = {2: 4, 1: 2, 0: 2}
EIGHTH = ONE // 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# TEMPLATE DESCRIPTORS

@dataclass
class LevelList:
    addr: int
    count: int
    box: tuple          # bx0, by0, bx1, by1 in level pixels
    sum_p0: int


@dataclass
class Descriptor:
    levels: list        # LevelList for G0, G1, G2
    gain: int = engine.GAIN_ONE
    offset: int = 0
    blank: int = 0
    curve: int = 0      # K, word 11, s18 with 24 fraction bits

    def words(self):
        out = []
        for entry in self.levels:
            out.append((entry.addr & 0x7FFFFF) | (entry.count & 0x1FF) << 23)
            out.append(sum((value & 0xFF) << (8 * i) for i, value in enumerate(entry.box)))
            out.append(entry.sum_p0 & 0xFFFF)
        out.append((self.gain & 0x3FF) | (self.offset & 0x1FF) << 16)
        out.append(self.blank & 0xFF)
        out.append(self.curve & 0x3FFFF)
        return out

    @classmethod
    def from_words(cls, words):
        levels = []
        for k in range(3):
            head, box, sum_p0 = words[3 * k:3 * k + 3]
            levels.append(LevelList(head & 0x7FFFFF, (head >> 23) & 0x1FF,
                                    tuple(signed(box >> (8 * i), 8) for i in range(4)), sum_p0 & 0xFFFF))
        return cls(levels, words[9] & 0x3FF, signed(words[9] >> 16, 9), words[10] & 0xFF, signed(words[11], 18))


def bounding_box(points, a=(ONE, 0, 0, ONE), curve=0, level=0):
    """Box of the transform over a list in level pixels, low edges rounded down and high edges up."""
    tx = np.asarray(points.tx, dtype=np.int64)
    ty = np.asarray(points.ty, dtype=np.int64)
    sx = a[0] * tx + a[1] * ty
    sy = a[2] * tx + a[3] * ty + engine.curve_term(tx, curve, level)
    ceil = lambda value: -((-int(value)) >> 16)
    return (int(sx.min()) >> 16, int(sy.min()) >> 16, ceil(sx.max()), ceil(sy.max()))


# JOB RECORDS

@dataclass
class SearchJob:
    number: int
    half: int
    descriptor: int
    a00: int = ONE
    a01: int = 0
    a10: int = 0
    a11: int = ONE
    ox: int = 0         # s15.16, G0 position of target (0, 0)
    oy: int = 0

    def words(self):
        return [(self.number & 0xFFFF) | JOB_SEARCH << 16 | (self.half & 1) << 18,
                self.descriptor & 0x7FFFFF,
                self.a00 & 0x3FFFF, self.a01 & 0x3FFFF, self.a10 & 0x3FFFF, self.a11 & 0x3FFFF,
                self.ox & 0xFFFFFFFF, self.oy & 0xFFFFFFFF]


@dataclass
class RegionJob:
    number: int
    half: int
    level: int
    list_addr: int
    count: int
    x0: int
    y0: int
    step_x: int
    step_y: int
    nx: int
    ny: int
    box: tuple          # bx0, by0, bx1, by1, u8
    gain: int = engine.GAIN_ONE
    offset: int = 0
    blank: int = 0

    def words(self):
        return [(self.number & 0xFFFF) | JOB_REGION << 16 | (self.half & 1) << 18 | (self.level & 3) << 19,
                (self.list_addr & 0x7FFFFF) | (self.count & 0x1FF) << 23,
                (self.x0 & 0xFFFF) | (self.y0 & 0xFFFF) << 16,
                (self.step_x & 0xFF) | (self.step_y & 0xFF) << 8 | (self.nx & 0xFF) << 16 | (self.ny & 0xFF) << 24,
                (self.gain & 0x3FF) | (self.offset & 0x1FF) << 16,
                self.blank & 0xFF,
                sum((value & 0xFF) << (8 * i) for i, value in enumerate(self.box)),
                0]


@dataclass
class OtherJob:
    """A record with job type 2 or 3, reported as BAD_JOB."""
    number: int
    half: int
    kind: int


def decode_job(words):
    number = words[0] & 0xFFFF
    kind = (words[0] >> 16) & 3
    half = (words[0] >> 18) & 1
    if kind == JOB_SEARCH:
        return SearchJob(number, half, words[1] & 0x7FFFFF,
                         signed(words[2], 18), signed(words[3], 18), signed(words[4], 18), signed(words[5], 18),
                         signed(words[6], 32), signed(words[7], 32))
    if kind == JOB_REGION:
        return RegionJob(number, half, (words[0] >> 19) & 3, words[1] & 0x7FFFFF, (words[1] >> 23) & 0x1FF,
                         words[2] & 0xFFFF, (words[2] >> 16) & 0xFFFF,
                         words[3] & 0xFF, (words[3] >> 8) & 0xFF, (words[3] >> 16) & 0xFF, (words[3] >> 24) & 0xFF,
                         tuple((words[6] >> (8 * i)) & 0xFF for i in range(4)),
                         words[4] & 0x3FF, signed(words[4] >> 16, 9), words[5] & 0xFF)
    return OtherJob(number, half, kind)


def job_table_words(jobs):
    """Words of a job table buffer: count, seven zero words, then eight words a job."""
    if len(jobs) > MAX_JOBS:
        raise ValueError(f"{len(jobs)} jobs, at most {MAX_JOBS}")
    words = [len(jobs)] + [0] * 7
    for job in jobs:
        words += job.words()
    return words


def read_job_table(memory, buffer):
    """Decoded jobs of a buffer. A count above 1,024 is cut to 1,024."""
    base = job_table_addr(buffer)
    count = min(memory.read_word(base) & 0xFFFF, MAX_JOBS)
    words = memory.read_words(base + JOB_WORDS, JOB_WORDS * count)
    return [decode_job(words[JOB_WORDS * i:JOB_WORDS * (i + 1)]) for i in range(count)]


# RESULT RECORDS

@dataclass
class SearchResult:
    number: int
    status: int = STATUS_OK         # includes the DAMAGED bit
    dx: int = 0                     # 1/8 G0 pixel from the origin
    dy: int = 0
    cov: int = 0
    var: int = 0
    d2: tuple = (0, 0)
    d1: tuple = (0, 0)
    last_step: int = 0
    trace: list = field(default_factory=list, repr=False, compare=False)   # per step (best d, cov, var)

    def words(self):
        return [(self.number & 0xFFFF) | (self.status & 0xFF) << 16 | RECORD_SEARCH << 30,
                (self.dx & 0xFFFF) | (self.dy & 0xFFFF) << 16,
                self.cov & 0xFFFFFFFF,
                signed(self.cov >> 32, 2) & 0xFFFFFFFF,
                self.var & 0xFFFFFFFF,
                (self.var >> 32) & 1,
                (self.d2[0] & 0xFF) | (self.d2[1] & 0xFF) << 8 | (self.d1[0] & 0xFF) << 16 | (self.d1[1] & 0xFF) << 24,
                self.last_step & 0xF]


@dataclass
class RegionResult:
    number: int
    status: int = STATUS_OK
    evaluations: int = 0
    blanked: int = 0
    sum_t: int = 0
    sum_tt: int = 0
    sum_tp0: int = 0

    def words(self):
        return [(self.number & 0xFFFF) | (self.status & 0xFF) << 16 | RECORD_REGION << 30,
                self.evaluations & 0xFFFFFF,
                self.blanked & 0xFFFFFF,
                self.sum_t & 0xFFFFFFFF,
                ((self.sum_t >> 32) & 0xFFFF) | (self.sum_tt & 0xFFFF) << 16,
                (self.sum_tt >> 16) & 0xFFFFFFFF,
                self.sum_tp0 & 0xFFFFFFFF,
                (self.sum_tp0 >> 32) & 0xFFFF]


END_RESULTS_LOST = 1 << 30       # word 4 of the end-of-sheet record, set by the bridge
END_REBUILT = 1 << 31


@dataclass
class SheetEnd:
    sheet: int
    job_count: int
    aborted: int = 0
    half_states: tuple = (0, 0)
    bad_lines: tuple = (0, 0)
    lost: int = 0                   # word 4, filled by the bridge; the scheduler sends zero
    results_lost: bool = False
    rebuilt: bool = False

    def words(self):
        return [(self.sheet & 0xFFFF) | RECORD_SHEET_END << 30,
                (self.job_count & 0xFFFF) | (self.aborted & 0xFFFF) << 16,
                (self.half_states[0] & 0xFF) | (self.half_states[1] & 0xFF) << 8,
                (self.bad_lines[0] & 0xFFFF) | (self.bad_lines[1] & 0xFFFF) << 16,
                (self.lost & 0xFFFF) | (END_RESULTS_LOST if self.results_lost else 0)
                | (END_REBUILT if self.rebuilt else 0),
                0, 0, 0]


def decode_record(words):
    """SearchResult, RegionResult or SheetEnd from eight words."""
    kind = words[0] >> 30
    if kind == RECORD_SEARCH:
        return SearchResult(words[0] & 0xFFFF, (words[0] >> 16) & 0xFF,
                            signed(words[1], 16), signed(words[1] >> 16, 16),
                            signed(words[2] | (words[3] & 3) << 32, 34),
                            words[4] | (words[5] & 1) << 32,
                            (signed(words[6], 8), signed(words[6] >> 8, 8)),
                            (signed(words[6] >> 16, 8), signed(words[6] >> 24, 8)),
                            words[7] & 0xF)
    if kind == RECORD_REGION:
        return RegionResult(words[0] & 0xFFFF, (words[0] >> 16) & 0xFF, words[1] & 0xFFFFFF, words[2] & 0xFFFFFF,
                            words[3] | (words[4] & 0xFFFF) << 32,
                            (words[4] >> 16) | words[5] << 16,
                            words[6] | (words[7] & 0xFFFF) << 32)
    if kind == RECORD_SHEET_END:
        return SheetEnd(words[0] & 0xFFFF, words[1] & 0xFFFF, words[1] >> 16,
                        (words[2] & 0xFF, (words[2] >> 8) & 0xFF), (words[3] & 0xFFFF, words[3] >> 16),
                        words[4] & 0xFFFF, bool(words[4] & END_RESULTS_LOST), bool(words[4] & END_REBUILT))
    raise ValueError(f"record type {kind}")


# SCORE

def score(n, sums, sum_p0):
    """(cov, var) of one position."""
    cov = n * sums.sum_tp0 - sums.sum_t * sum_p0
    var = n * sums.sum_tt - sums.sum_t * sums.sum_t
    return cov, var


def beats(cov_s, var_s, cov_b, var_b):
    """Exact compare of signed squared NCC by cross-multiplication."""
    return cov_s * abs(cov_s) * var_b > cov_b * abs(cov_b) * var_s


# TILES AND COEFFICIENTS

@dataclass
class Tile:
    level: int
    x0: int
    y0: int
    width: int
    height: int


def level_origin(origin, level):
    """Ok = ((O + 2^15) >>> k) - 2^15 in 1/65,536 pixel."""
    return ((origin + (1 << 15)) >> level) - (1 << 15)


def plan_tile(level, lo_x, hi_x, lo_y, hi_y, level_width, level_height):
    """Clip and round a wanted pixel span. Returns (Tile or None, status)."""
    lo_x, hi_x = max(lo_x, 0), min(hi_x, level_width - 1)
    lo_y, hi_y = max(lo_y, 0), min(hi_y, level_height - 1)
    if hi_x < lo_x or hi_y < lo_y:
        return None, STATUS_NO_CANDIDATE
    x0 = lo_x & ~3
    width = (hi_x - x0 + 4) & ~3
    height = hi_y - lo_y + 1
    if width > TILE_MAX_WIDTH or height > TILE_MAX_HEIGHT:
        return None, STATUS_TILE_TOO_LARGE
    return Tile(level, x0, lo_y, width, height), STATUS_OK


def search_tile(level, origin, centre, box, level_width, level_height):
    """Tile of one search level. origin and centre are (x, y) in 1/65,536 level pixel."""
    radius = TILE_RADIUS[level]
    base_x = (origin[0] + centre[0]) >> 16
    base_y = (origin[1] + centre[1]) >> 16
    return plan_tile(level, base_x + box[0] - radius, base_x + box[2] + radius + 1,
                     base_y + box[1] - radius, base_y + box[3] + radius + 1, level_width, level_height)


def step_positions(centre, radius, spacing):
    """Offsets of one step in scan order, dy outer and dx inner."""
    span = range(-radius, radius + 1)
    return [(centre[0] + dx * spacing, centre[1] + dy * spacing) for dy in span for dx in span]


def coefficients(origin, offset, tile):
    """C00 and C10 (s10.16) of a position: the sample origin Ok + d less the tile origin."""
    return origin[0] + offset[0] - (tile.x0 << 16), origin[1] + offset[1] - (tile.y0 << 16)


# SOURCES

class MemorySource:
    """Levels, lists and bad-line maps of one sheet as the scheduler sees them."""

    def __init__(self, memories, slot, width, height, bad=None):
        self.memories = memories
        self.slot = slot
        self.width = width
        self.height = height
        self.bad = bad or {}    # (half, level) -> bool per line, True if not written

    def level_size(self, level):
        return self.width >> level, self.height >> level

    def tile(self, half, tile):
        return self.memories[half].read_tile(tile.level, half, self.slot, tile.x0, tile.y0, tile.width, tile.height)

    def damaged(self, half, tile):
        lines = self.bad.get((half, tile.level))
        return lines is not None and bool(lines[tile.y0:tile.y0 + tile.height].any())

    def words(self, half, addr, count):
        return self.memories[half].read_words(addr, count)

    def points(self, half, addr, count):
        return PointList.from_words(self.words(half, addr, count))


def _list_ok(addr, count):
    return 1 <= count <= MAX_POINTS and POINTS_BASE <= addr and addr + count <= POINTS_END


# SEARCH

def run_search(job, source):
    """Run a search job through all six steps. Returns a SearchResult."""
    result = SearchResult(job.number)
    curved = 0
    if not POINTS_BASE <= job.descriptor <= POINTS_END - 12:
        result.status = STATUS_BAD_JOB
        return result
    descriptor = Descriptor.from_words(source.words(job.half, job.descriptor, 12))
    if not all(_list_ok(entry.addr, entry.count) for entry in descriptor.levels):
        result.status = STATUS_BAD_JOB
        return result

    a = (job.a00, job.a01, job.a10, job.a11)
    damaged = False
    centre = (0, 0)
    tile = pixels = points = None
    best = None

    for step, (level, radius, spacing) in enumerate(STEPS, start=1):
        origin = (level_origin(job.ox, level), level_origin(job.oy, level))
        entry = descriptor.levels[level]

        # new level: tile and point list
        if step <= 3:
            if step > 1:
                centre = (2 * best[0][0], 2 * best[0][1])
            tile, status = search_tile(level, origin, centre, entry.box, *source.level_size(level))
            if tile is None:
                result.status = status | (DAMAGED if damaged else 0) | curved
                return result
            pixels = source.tile(job.half, tile)
            damaged |= source.damaged(job.half, tile)
            points = source.points(job.half, entry.addr, entry.count)
        else:
            centre = best[0]

        # evaluate the grid
        offsets = step_positions(centre, radius, spacing)
        pairs = [coefficients(origin, offset, tile) for offset in offsets]
        sums = engine.run_positions(pixels, points, a, [p[0] for p in pairs], [p[1] for p in pairs],
                                    descriptor.gain, descriptor.offset, descriptor.blank, descriptor.curve, level)
        curved = CURVED if descriptor.curve else 0
        best = None
        for offset, position in zip(offsets, sums):
            cov, var = score(entry.count, position, entry.sum_p0)
            if var == 0 or position.blanked:
                continue
            if best is None or beats(cov, var, best[1], best[2]):
                best = (offset, cov, var)
        if best is None:
            result.status = STATUS_NO_CANDIDATE | (DAMAGED if damaged else 0) | curved
            return result
        result.trace.append(best)
        result.last_step = step
        if step == 1:
            result.d2 = (best[0][0] >> 16, best[0][1] >> 16)
        elif step == 2:
            result.d1 = (best[0][0] >> 16, best[0][1] >> 16)

    result.dx = best[0][0] // EIGHTH
    result.dy = best[0][1] // EIGHTH
    result.cov = best[1]
    result.var = best[2]
    result.status = STATUS_OK | (DAMAGED if damaged else 0) | curved
    return result


def clear_incomplete(result):
    """Zero the position fields of a search that did not end OK."""
    if result.status & 0xF != STATUS_OK:
        result.dx = result.dy = result.cov = result.var = 0
        result.d2 = result.d1 = (0, 0)
    return result


# REGION

def region_tile(job, level_width, level_height):
    return plan_tile(job.level, job.x0 + job.box[0], job.x0 + (job.nx - 1) * job.step_x + job.box[2] + 1,
                     job.y0 + job.box[1], job.y0 + (job.ny - 1) * job.step_y + job.box[3] + 1,
                     level_width, level_height)


def run_region(job, source):
    """Accumulate a region job's list over all its translations. Returns a RegionResult."""
    result = RegionResult(job.number)
    if job.level > 2 or job.nx == 0 or job.ny == 0 or not _list_ok(job.list_addr, job.count):
        result.status = STATUS_BAD_JOB
        return result
    tile, status = region_tile(job, *source.level_size(job.level))
    if tile is None:
        result.status = status
        return result
    damaged = source.damaged(job.half, tile)
    pixels = source.tile(job.half, tile)
    points = source.points(job.half, job.list_addr, job.count)

    columns = np.arange(job.nx, dtype=np.int64) * job.step_x + job.x0 - tile.x0
    for j in range(job.ny):
        row = job.y0 + j * job.step_y - tile.y0
        t, blanked = engine.sample(pixels, points, (ONE, 0, 0, ONE), columns << 16,
                                   np.full(job.nx, row << 16, dtype=np.int64), job.gain, job.offset, job.blank)
        sum_t, sum_tt, sum_tp0, count = engine.accumulate(t, blanked, points.p0)
        result.sum_t += int(sum_t.sum())
        result.sum_tt += int(sum_tt.sum())
        result.sum_tp0 += int(sum_tp0.sum())
        result.blanked += int(count.sum())
    result.sum_t &= engine.SUM_MASK
    result.sum_tt &= engine.SUM_MASK
    result.sum_tp0 &= engine.SUM_MASK
    result.evaluations = job.count * job.nx * job.ny
    result.status = STATUS_OK | (DAMAGED if damaged else 0)
    return result


def run_job(job, source):
    """Any decoded job, with the non-OK search fields cleared as the record carries them."""
    if isinstance(job, SearchJob):
        return clear_incomplete(run_search(job, source))
    if isinstance(job, RegionJob):
        return run_region(job, source)
    return SearchResult(job.number, STATUS_BAD_JOB)


def uninspected(job):
    """Record of a job whose half was closed uninspected."""
    if isinstance(job, RegionJob):
        return RegionResult(job.number, STATUS_UNINSPECTED)
    return SearchResult(job.number, STATUS_UNINSPECTED)
