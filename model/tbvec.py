"""Vector files for the top-level testbench.

Run from the repository root: python3 -m model.tbvec --scenario short --out build/model/tb
"""

import argparse
import dataclasses
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from . import engine, host_protocol, link, pyramid, search, select, sheet, synth
from .sdram import ChannelMemory, job_table_addr

REG_FRAME_WIDTH = 0x0100
REG_FRAME_HEIGHT = 0x0104

SHORT_CENTRES = [(40, 16), (64, 16), (88, 16)]


@dataclass
class SheetPlan:
    number: int
    frames: list                                    # two uint8 images
    faults: list = field(default_factory=lambda: [None, None])
    edits: list = field(default_factory=lambda: [None, None])     # applied to each camera's byte stream
    silent: bool = False                            # neither camera sends a frame
    closed: list = field(default_factory=lambda: [False, False])  # that camera alone sends no frame
    size: tuple = None                              # width and height when not the scenario's


@dataclass
class Scenario:
    name: str
    width: int
    height: int
    host: ChannelMemory                             # words the host writes to both channels
    sheets: list
    registers: list = field(default_factory=list)   # (address, value) written before the first sheet
    checks: list = field(default_factory=list)      # (description, callable on the outputs)
    lost_end: int = None                            # sheet whose own end-of-sheet record a sys_clk reset loses
    ended: set = field(default_factory=set)         # sheets whose slot is reused while they wait


def frame_registers(width, height):
    return [(REG_FRAME_WIDTH, width), (REG_FRAME_HEIGHT, height)]


def write_table(memory, jobs):
    words = search.job_table_words(jobs)
    for buffer in (0, 1):
        memory.write_words(job_table_addr(buffer), words)


# SCENARIOS

def short_setup(settings):
    """A few searches per half and one G1 region on short frames."""
    references = [synth.render(settings, None, half) for half in (0, 1)]
    host = ChannelMemory()
    area = select.PointArea()
    jobs = []
    for half in (0, 1):
        levels = pyramid.build(references[half])
        for centre in SHORT_CENTRES:
            if centre[0] + 24 > settings.width:
                continue
            template = select.make_template(levels, centre, select.SHORT_PLAN)
            select.write_template([host], area, template)
            jobs.append(select.search_job(len(jobs), half, template))
    block = select.block_list(8, 4)
    addr = select.write_list([host], area, block)
    jobs.append(select.region_job(len(jobs), 0, 1, addr, block, 8, 4, (8, 4), (4, 2)))
    write_table(host, jobs)
    return host


def short(settings, sheets=2):
    host = short_setup(settings)
    plans = [SheetPlan(n, [synth.render(settings, n, half) for half in (0, 1)]) for n in range(sheets)]
    return Scenario("short", settings.width, settings.height, host, plans, frame_registers(settings.width, settings.height))


def r3(settings):
    """Short frames with a corrupted sync word and a CRC error mid-frame, then a clean sheet."""
    scenario = short(settings)
    scenario.name = "r3"
    middle = settings.height // 2
    scenario.sheets[0].faults[0] = link.FrameFaults(corrupt_sync={middle - 3}, crc_error={middle + 4})

    def damaged(outputs):
        first = outputs[0]
        return first.end.bad_lines[0] == 2 and any(r.status & search.DAMAGED for r in first.results)
    scenario.checks.append(("sheet 0 has two bad lines on half A and a DAMAGED job", damaged))
    return scenario


def saturated_regions(name, regions):
    """128 x 64 frames at 255 and one region job of the 16 x 16 block per (half, step, count)."""
    width, height = 128, 64
    frames = [np.full((height, width), 255, dtype=np.uint8) for _ in (0, 1)]
    host = ChannelMemory()
    area = select.PointArea()
    block = select.block_list(16, 16)
    addr = select.write_list([host], area, block)
    jobs = [select.region_job(number, half, 0, addr, block, 0, 0, step, count)
            for number, (half, step, count) in enumerate(regions)]
    write_table(host, jobs)
    scenario = Scenario(name, width, height, host, [SheetPlan(0, frames)], frame_registers(width, height))

    p0 = int(block.p0.sum())

    def exact(outputs):
        ok = True
        for result, (_, _, count) in zip(outputs[0].results, regions):
            translations = count[0] * count[1]
            evaluations = 256 * translations
            ok &= result.status == search.STATUS_OK and result.blanked == 0
            ok &= result.evaluations == evaluations and result.sum_t == 255 * evaluations
            ok &= result.sum_tt == 65025 * evaluations and result.sum_tp0 == 255 * p0 * translations
        return ok
    scenario.checks.append(("region sums equal the closed-form values", exact))
    return scenario


def r10():
    """The largest region tile with every pixel at 255, and a region at the field limits."""
    return saturated_regions("r10", [(0, (1, 1), (112, 48)), (1, (0, 0), (255, 255))])


# The field-limit region with ny cut from 255 to 5. 326,400 evaluations keep
# SumTT above 2^34, the width that R10 found too narrow, in a quarter of the
# simulated time of the largest tile.
R10_SHORT_COUNT = (255, 5)


def r10_short():
    """The field-limit region at 255 x 5 translations."""
    scenario = saturated_regions("r10_short", [(0, (0, 0), R10_SHORT_COUNT)])

    def wide(outputs):
        return all(result.sum_tt >= 1 << 34 for result in outputs[0].results)
    scenario.checks.append(("SumTT needs more than 34 bits", wide))
    return scenario


def full(settings):
    """One full sheet with 900 searches and the quarter sheet of regions of the accuracy run."""
    from .accuracy import build_setup
    setup = build_setup(settings, 2)
    frames = [synth.render(settings, 0, half) for half in (0, 1)]
    return Scenario("full", settings.width, settings.height, setup.memories[0], [SheetPlan(0, frames)],
                    frame_registers(settings.width, settings.height))


def rate_even(settings, sheets=3):
    """Full sheets one press period apart, the table of the full scenario on both halves."""
    scenario = full(settings)
    scenario.name = "rate_even"
    scenario.sheets = [SheetPlan(n, [synth.render(settings, n, half) for half in (0, 1)]) for n in range(sheets)]
    return scenario


def one_sided_setup(settings):
    """900 searches and the quarter sheet of regions, all on camera A's half."""
    from .accuracy import REGION_BLOCK, REGION_COUNT, REGION_ROWS
    reference = synth.render(settings, None, 0)
    levels = pyramid.build(reference)
    host = ChannelMemory()
    area = select.PointArea()
    jobs = []

    # six tie-point rows per stamp give 900 points on one half
    dense = dataclasses.replace(settings, tie_points=(3, 6))
    for point in synth.tie_points(dense, 0):
        template = select.make_template(levels, point.nominal)
        select.write_template([host], area, template)
        jobs.append(select.search_job(len(jobs), 0, template))

    block = select.block_list(*REGION_BLOCK)
    addr = select.write_list([host], area, block)
    span_x = REGION_BLOCK[0] * REGION_COUNT[0]
    span_y = REGION_BLOCK[1] * REGION_COUNT[1]
    for row in range(2 * REGION_ROWS):
        for x0 in range(0, settings.width, span_x):
            jobs.append(select.region_job(len(jobs), 0, 0, addr, block, x0, row * span_y, REGION_BLOCK,
                                          REGION_COUNT))
    write_table(host, jobs)
    return host


def rate_one_sided(settings, sheets=3):
    """The design review's one-sided table (R1) on full sheets one press period apart."""
    host = one_sided_setup(settings)
    plans = [SheetPlan(n, [synth.render(settings, n, half) for half in (0, 1)]) for n in range(sheets)]
    scenario = Scenario("rate_one_sided", settings.width, settings.height, host, plans,
                        frame_registers(settings.width, settings.height))

    def one_sided(outputs):
        return all(len(o.results) == 1012 and all(job.half == 0 for job in o.jobs) for o in outputs)
    scenario.checks.append(("1,012 jobs a sheet, every one on half A", one_sided))
    return scenario


# CASE D AND BAD PAIRS

EDGE_BAR = 100          # first G0 column of half A's dark bar
EDGE_DARK = 45          # bar value
EDGE_BLANK = 40         # blanking value, and P0 of the template's dark points
EDGE_ORIGIN = (65 * search.ONE + search.ONE // 2, search.ONE + search.ONE // 2)   # G2 origin (16, 0)
EDGE_CENTRES = {2: -2, 1: -4, 0: -8}    # level centre of the true match, in level pixels
EDGE_ROWS = {2: (1, 2, 3, 4, 5), 1: (2, 4, 6, 8, 10, 12), 0: (4, 8, 12, 16, 20, 24)}


def edge_frame(frame):
    """Half A's right half flat along x over a fixed vertical profile, with a dark four-column bar."""
    frame = frame.copy()
    profile = np.random.default_rng(7).integers(120, 230, frame.shape[0])
    frame[:, 64:] = profile[:, None]
    frame[:, EDGE_BAR:EDGE_BAR + 4] = EDGE_DARK
    return frame


def edge_step(image, level, points, centre, radius):
    """Offsets and engine sums of one search step on a level image, as the model's search runs it."""
    height, width = image.shape
    origin = (search.level_origin(EDGE_ORIGIN[0], level), search.level_origin(EDGE_ORIGIN[1], level))
    tile, _ = search.search_tile(level, origin, centre, search.bounding_box(points), width, height)
    pixels = image[tile.y0:tile.y0 + tile.height, tile.x0:tile.x0 + tile.width]
    offsets = search.step_positions(centre, radius, search.ONE)
    pairs = [search.coefficients(origin, offset, tile) for offset in offsets]
    sums = engine.run_positions(pixels, points, (search.ONE, 0, 0, search.ONE), [c[0] for c in pairs],
                                [c[1] for c in pairs], engine.GAIN_ONE, 0, EDGE_BLANK)
    return offsets, sums


def edge_list(image, level, dark_x, centre):
    """Dark points on level column dark_x at the given centre, bright ones three and five columns
    to their left. Bright P0 are the values sampled there, dark P0 the blanking value."""
    left = search.level_origin(EDGE_ORIGIN[0], level) // search.ONE
    tx, ty = [], []
    for row in EDGE_ROWS[level]:
        for column in (dark_x - 5, dark_x - 3, dark_x):
            tx.append(column - centre - left)
            ty.append(row)
    zeros = np.zeros(len(tx), dtype=np.int64)
    points = engine.PointList(np.array(tx, dtype=np.int64), np.array(ty, dtype=np.int64), zeros.copy(), zeros)
    _, sums = edge_step(image, level, points, (centre * search.ONE, 0), 0)
    origin = (search.level_origin(EDGE_ORIGIN[0], level), search.level_origin(EDGE_ORIGIN[1], level))
    tile, _ = search.search_tile(level, origin, (centre * search.ONE, 0), search.bounding_box(points),
                                 image.shape[1], image.shape[0])
    c00, c10 = search.coefficients(origin, (centre * search.ONE, 0), tile)
    pixels = image[tile.y0:tile.y0 + tile.height, tile.x0:tile.x0 + tile.width]
    t, _ = engine.sample(pixels, points, (search.ONE, 0, 0, search.ONE), [c00], [c10], engine.GAIN_ONE, 0,
                         EDGE_BLANK)
    points.p0 = np.where(np.arange(len(tx)) % 3 == 2, EDGE_BLANK, t[0]).astype(np.int64)
    return points


def edge(settings):
    """Case d on short frames. Job 0 sits at half A's right edge, where a candidate of its first step
    with blanked points would beat every eligible one. Job 1's dark points are blanked at every
    position of its first step. Three searches on half B keep the other engines busy."""
    plans = [SheetPlan(n, [edge_frame(synth.render(settings, n, 0)), synth.render(settings, n, 1)])
             for n in range(2)]
    levels = pyramid.build(edge_frame(synth.render(settings, None, 0)))
    host = ChannelMemory()
    area = select.PointArea()
    lists = [edge_list(levels[k], k, EDGE_BAR >> k, EDGE_CENTRES[k]) for k in (0, 1, 2)]
    trap = select.Template(EDGE_ORIGIN, lists)
    select.write_template([host], area, trap, blank=EDGE_BLANK)
    beyond = edge_list(levels[2], 2, 35, 0)
    none = select.Template(EDGE_ORIGIN, [lists[0], lists[1], beyond])
    select.write_template([host], area, none, blank=EDGE_BLANK)
    jobs = [select.search_job(0, 0, trap), select.search_job(1, 0, none)]
    levels_b = pyramid.build(synth.render(settings, None, 1))
    for centre in SHORT_CENTRES:
        template = select.make_template(levels_b, centre, select.SHORT_PLAN)
        select.write_template([host], area, template)
        jobs.append(select.search_job(len(jobs), 1, template))
    write_table(host, jobs)
    scenario = Scenario("edge", settings.width, settings.height, host, plans,
                        frame_registers(settings.width, settings.height))

    # Without the rule the first step of job 0 would pick a position with blanked points.
    offsets, sums = edge_step(levels[2], 2, lists[2], (0, 0), 4)
    count, sum_p0 = len(lists[2]), int(lists[2].p0.sum())
    best = best_blanked = None
    for offset, position in zip(offsets, sums):
        cov, var = search.score(count, position, sum_p0)
        if var == 0:
            continue
        if position.blanked:
            if best_blanked is None or search.beats(cov, var, best_blanked[1], best_blanked[2]):
                best_blanked = (offset, cov, var)
        elif best is None or search.beats(cov, var, best[1], best[2]):
            best = (offset, cov, var)
    trap_live = best_blanked is not None and best is not None and search.beats(
        best_blanked[1], best_blanked[2], best[1], best[2])
    scenario.checks.append(("a blanked candidate of job 0's first step scores above its winner",
                            lambda outputs: trap_live))
    scenario.checks.append(("job 0 ends OK with its first step at (-2, 0)",
                            lambda outputs: all(o.results[0].status == search.STATUS_OK
                                                and o.results[0].d2 == (-2, 0) for o in outputs)))
    scenario.checks.append(("job 1 ends NO_CANDIDATE in its first step",
                            lambda outputs: all(o.results[1].status == search.STATUS_NO_CANDIDATE
                                                and o.results[1].last_step == 0 for o in outputs)))
    return scenario


def repeat_bad(line, width):
    """Byte stream edit: a copy of G0 line's packet with a CRC error follows it. Both lines of the pair
    stay good, but the bad packet between them breaks the pair."""
    def edit(stream):
        size = width + 16
        start = 16 + line * (size + link.MIN_IDLE)
        copy = bytearray(stream[start:start + size])
        copy[link.HEADER_BYTES + width // 2] ^= 0x01
        end = start + size + link.MIN_IDLE
        return bytes(stream[:end]) + bytes(copy) + bytes([link.IDLE] * link.MIN_IDLE) + bytes(stream[end:])
    return edit


def bad_pairs(settings):
    """Short frames where a CRC-bad copy of G0 line 14 arrives between lines 14 and 15 of camera A's
    sheet 0. Every G0 line is good, but the pair is not consecutive, so G1 line 7 and G2 line 3 are bad."""
    scenario = short(settings)
    scenario.name = "bad_pairs"
    scenario.sheets[0].edits[0] = repeat_bad(14, settings.width)

    def damaged(outputs):
        first = outputs[0]
        return first.end.bad_lines[0] == 0 and any(
            r.status & search.DAMAGED for r, job in zip(first.results, first.jobs) if job.half == 0)
    scenario.checks.append(("sheet 0 has no bad G0 line and a DAMAGED job on half A", damaged))
    return scenario


# LOST END-OF-SHEET RECORD

def rebuilt(settings):
    """Short frames. Neither camera sends a frame for sheets 0 and 1, and sheet 2 is whole. A sys_clk
    reset loses sheet 1's own end-of-sheet record from the result FIFO, with the records of its open
    packet, and the first record of sheet 2 makes the bridge close sheet 1 with a rebuilt record."""
    scenario = short(settings, sheets=3)
    scenario.name = "rebuilt"
    for plan in scenario.sheets[:2]:
        plan.silent = True
    scenario.lost_end = 1

    def closed(records):
        end = records[1][-1]
        return len(records[1]) == 1 and end[4] == search.END_RESULTS_LOST | search.END_REBUILT
    scenario.checks.append(("sheet 1 reaches the host as a rebuilt end-of-sheet record alone", closed))
    return scenario


def silent(settings):
    """Short frames. Neither camera sends a frame for sheets 0 and 1, whose records depend on no
    SDRAM traffic but the job table, and sheet 2 is whole."""
    scenario = short(settings, sheets=3)
    scenario.name = "silent"
    for plan in scenario.sheets[:2]:
        plan.silent = True
    return scenario


def host_records(outputs, lost_end):
    """Records per sheet as the host receives them, through the bridge's packing rules.

    The reset comes while the end-of-sheet record of sheet lost_end is in the result FIFO, so that
    record and its sheet's open packet are lost, and the first record of the next sheet closes the
    sheet with a rebuilt record."""
    board = host_protocol.Board()
    board.session = 1
    packets = []
    for output in outputs:
        records = [result.words() for result in output.results]
        tag = output.sheet & 3
        if output.sheet == lost_end:
            packets += board.push_records(records, output.sheet, tag)
            board.domain_reset()
        else:
            packets += board.push_records(records, tag=tag)
            packets += board.end_sheet(output.end.words(), tag=tag)
    received = {output.sheet: [] for output in outputs}
    for data in packets:
        packet = host_protocol.ResultPacket.decode(data)
        received[packet.sheet] += packet.records
    return received


# CURVED TEMPLATES

K_FIELD = (-(1 << 17), (1 << 17) - 1)   # word 11, s18 with 24 fraction bits
BOW_LIMIT = 2.0                         # G0 pixels over any level's list


def g0_span(points, level):
    """Lowest and highest tx of a list in G0 pixels."""
    tx = np.asarray(points.tx, dtype=np.int64) << level
    return int(tx.min()), int(tx.max())


def bow(curve, lists):
    """Largest bow |K| (tx_max - tx_min)^2 / 4 over the levels' lists, in G0 pixels."""
    spans = [g0_span(points, level) for level, points in enumerate(lists)]
    return max(abs(curve) * (high - low) ** 2 / 4 / (1 << 24) for low, high in spans)


def largest_curve(lists):
    """Largest K whose bow stays within the specification's 2 G0 pixels on every level."""
    span = max(high - low for low, high in (g0_span(p, level) for level, p in enumerate(lists)))
    return min(int(BOW_LIMIT * 4 * (1 << 24)) // (span * span), K_FIELD[1])


def bend(memories, levels, curves, flatten=True):
    """Give the searches named in curves (job number -> K) a curved template.

    Each template's P0 are sampled again from the reference levels where the
    engine samples them with the term. With flatten, the term's shift and
    shear over the G0 span of all three lists go into Oy and A10, as the host
    is to write them, so that only the bow is left. Boxes, SumP0 and word 11
    are written anew, and the job in both table buffers of every channel."""
    memory = memories[0]
    jobs = search.read_job_table(memory, 0)
    seen = set()
    for index, job in enumerate(jobs):
        if job.number not in curves:
            continue
        if not isinstance(job, search.SearchJob) or job.descriptor in seen:
            raise ValueError(f"job {job.number} is no search with a template of its own")
        seen.add(job.descriptor)
        curve = curves[job.number]
        descriptor = search.Descriptor.from_words(memory.read_words(job.descriptor, 12))
        lists = [engine.PointList.from_words(memory.read_words(entry.addr, entry.count))
                 for entry in descriptor.levels]
        spans = [g0_span(points, level) for level, points in enumerate(lists)]
        low, high = min(s[0] for s in spans), max(s[1] for s in spans)
        a10, oy = job.a10, job.oy
        if flatten:
            a10 -= (curve * (low + high)) >> 8
            oy += (curve * low * high) >> 8
        a = (job.a00, job.a01, a10, job.a11)
        entries = []
        for level, (entry, points) in enumerate(zip(descriptor.levels, lists)):
            tx, ty = points.tx, points.ty
            sx = a[0] * tx + a[1] * ty + search.level_origin(job.ox, level)
            sy = a[2] * tx + a[3] * ty + engine.curve_term(tx, curve, level) + search.level_origin(oy, level)
            values = select.interpolate(levels[job.half][level], sx / search.ONE, sy / search.ONE)
            points.p0 = np.clip(np.rint(values), 0, 255).astype(np.int64)
            box = search.bounding_box(points, a, curve, level)
            if min(box) < -128 or max(box) > 127:
                raise ValueError(f"job {job.number}: level {level} box {box} outside s8")
            for target in memories:
                target.write_words(entry.addr, points.words())
            entries.append(search.LevelList(entry.addr, entry.count, box, int(points.p0.sum())))
        bent = search.Descriptor(entries, descriptor.gain, descriptor.offset, descriptor.blank, curve)
        for target in memories:
            target.write_words(job.descriptor, bent.words())
        jobs[index] = dataclasses.replace(job, a10=a10, oy=oy)
    words = search.job_table_words(jobs)
    for target in memories:
        for buffer in (0, 1):
            target.write_words(job_table_addr(buffer), words)


def template_lists(memory, job):
    descriptor = search.Descriptor.from_words(memory.read_words(job.descriptor, 12))
    return descriptor, [engine.PointList.from_words(memory.read_words(entry.addr, entry.count))
                        for entry in descriptor.levels]


def run_plan(scenario, plan, host):
    """One sheet of a scenario through the model with another host memory, as generate runs it."""
    halves = []
    for camera in (0, 1):
        if plan.silent or plan.closed[camera]:
            halves.append(sheet.HalfInput(None, sheet.HALF_NO_FRAME))
            continue
        stream = link.encode_frame(plan.frames[camera], plan.number + 1, faults=plan.faults[camera])
        halves.append(sheet.HalfInput.from_stream(stream, scenario.width))
    return sheet.run_sheet(plan.number, halves, [host.copy(), host.copy()], scenario.width, scenario.height)


def flat_records(scenario, plan):
    """Records of one sheet with word 11 of every template cleared, as an image that ignores K gives."""
    host = scenario.host.copy()
    for job in search.read_job_table(host, 0):
        if isinstance(job, search.SearchJob):
            host.write_word(job.descriptor + 11, 0)
    return run_plan(scenario, plan, host).results


def region_with_curve(scenario, plan, job, curve):
    """A region job's sums with a stale K applied at its level, as a scheduler that keeps word 11 gives."""
    host = scenario.host
    frame = plan.frames[job.half]
    level_image = pyramid.build(frame)[job.level]
    tile, _ = search.region_tile(job, level_image.shape[1], level_image.shape[0])
    pixels = level_image[tile.y0:tile.y0 + tile.height, tile.x0:tile.x0 + tile.width]
    points = engine.PointList.from_words(host.read_words(job.list_addr, job.count))
    columns = np.arange(job.nx, dtype=np.int64) * job.step_x + job.x0 - tile.x0
    sum_t = 0
    for j in range(job.ny):
        row = job.y0 + j * job.step_y - tile.y0
        t, blanked = engine.sample(pixels, points, (search.ONE, 0, 0, search.ONE), columns << 16,
                                   np.full(job.nx, row << 16, dtype=np.int64), job.gain, job.offset, job.blank,
                                   curve, job.level)
        sum_t += int(engine.accumulate(t, blanked, points.p0)[0].sum())
    return sum_t


def evaluated(result):
    """A search that evaluated a position: it finished a step, or found no candidate in one."""
    return isinstance(result, search.SearchResult) and (
        result.last_step > 0 or result.status & 0xF == search.STATUS_NO_CANDIDATE)


def curved_checks(scenario, curves, regions_after=()):
    """Model checks of a curved scenario: CURVED exactly on the searches with K that evaluated a
    position, every OK one different from what a K of zero gives, and each region after a curved search
    different from what the stale K would give."""
    def flags(outputs):
        for output in outputs:
            for result, job in zip(output.results, output.jobs):
                wanted = bool(curves.get(job.number)) and evaluated(result)
                if bool(result.status & search.CURVED) != wanted:
                    return False
        return True
    scenario.checks.append(("CURVED set exactly on the searches with K that evaluated a position", flags))

    def differs(outputs):
        for output, plan in zip(outputs, scenario.sheets):
            flat = flat_records(scenario, plan)
            for result, other, job in zip(output.results, flat, output.jobs):
                if curves.get(job.number) and result.status & 0x2F == search.STATUS_OK | search.CURVED:
                    if result.words()[1:] == other.words()[1:]:
                        return False
        return True
    scenario.checks.append(("every curved record with status OK differs from the record with K = 0", differs))

    for before, region in regions_after:
        def stale(outputs, before=before, region=region):
            for output, plan in zip(outputs, scenario.sheets):
                job = output.jobs[region]
                result = output.results[region]
                if result.status != search.STATUS_OK:
                    continue
                if region_with_curve(scenario, plan, job, curves[before]) == result.sum_t:
                    return False
            return True
        scenario.checks.append((f"region job {region} differs with the K of job {before}", stale))


def curved_setup(settings, entries, frames_height=None):
    """Short templates and regions in table order. An entry is ("search", half, centre) or
    ("region", half, level)."""
    references = [synth.render(settings, None, half) for half in (0, 1)]
    levels = [pyramid.build(reference) for reference in references]
    host = ChannelMemory()
    area = select.PointArea()
    block = select.block_list(8, 4)
    block_addr = select.write_list([host], area, block)
    jobs = []
    for entry in entries:
        if entry[0] == "search":
            template = select.make_template(levels[entry[1]], entry[2], select.SHORT_PLAN)
            select.write_template([host], area, template)
            jobs.append(select.search_job(len(jobs), entry[1], template))
        else:
            step = (8, 4) if entry[2] == 1 else (16, 8)
            jobs.append(select.region_job(len(jobs), entry[1], entry[2], block_addr, block, 8, 4, step, (4, 2)))
    write_table(host, jobs)
    return host, levels


def curved_scenario(name, settings, entries, choose, closed_sheet=None, flatten=True, same_frames=False):
    """A short curved scenario. choose(job number, lists) gives each search's K.

    With same_frames, sheet 1 repeats sheet 0's frames, so its tile loads follow sheet 0's in time.
    """
    host, levels = curved_setup(settings, entries)
    curves = {}
    for job in search.read_job_table(host, 0):
        if isinstance(job, search.SearchJob):
            curves[job.number] = choose(job.number, template_lists(host, job)[1])
    bend([host], levels, {number: k for number, k in curves.items() if k}, flatten)
    plans = [SheetPlan(n, [synth.render(settings, 0 if same_frames else n, half) for half in (0, 1)])
             for n in range(2)]
    if closed_sheet is not None:
        plans[closed_sheet].closed = [False, True]
    scenario = Scenario(name, settings.width, settings.height, host, plans,
                        frame_registers(settings.width, settings.height))
    regions = [(index - 1, index) for index, entry in enumerate(entries)
               if entry[0] == "region" and index > 0 and curves.get(index - 1)]
    curved_checks(scenario, curves, regions)
    return scenario, curves


def curved(settings):
    """Seven jobs like short: curved searches of both signs with half the largest bow on both halves,
    a plain one, and a region right after a curved search on each half (design review C4)."""
    entries = [("search", 0, (40, 16)), ("region", 0, 1), ("search", 0, (64, 16)), ("search", 0, (88, 16)),
               ("search", 1, (40, 16)), ("search", 1, (64, 16)), ("region", 1, 0)]
    signs = {0: 1, 2: -1, 3: 0, 4: -1, 5: 1}
    scenario, _ = curved_scenario("curved", settings, entries,
                                  lambda number, lists: signs[number] * (largest_curve(lists) // 2))
    return scenario


def curved_repeat(settings):
    """The jobs of curved on two sheets with the same frames, for the aimed engine_clk reset."""
    entries = [("search", 0, (40, 16)), ("region", 0, 1), ("search", 0, (64, 16)), ("search", 0, (88, 16)),
               ("search", 1, (40, 16)), ("search", 1, (64, 16)), ("region", 1, 0)]
    signs = {0: 1, 2: -1, 3: 0, 4: -1, 5: 1}
    scenario, _ = curved_scenario("curved_repeat", settings, entries,
                                  lambda number, lists: signs[number] * (largest_curve(lists) // 2), same_frames=True)
    return scenario


def curved_bow(settings):
    """The largest bow that the specification allows at G2, both signs, and K at both ends of its
    field, with a region right after the first."""
    entries = [("search", 0, (40, 16)), ("region", 0, 1), ("search", 0, (64, 16)), ("search", 0, (88, 16)),
               ("search", 1, (40, 16)), ("search", 1, (64, 16)), ("search", 1, (88, 16))]
    field_ends = {4: K_FIELD[1], 5: K_FIELD[0]}

    def choose(number, lists):
        if number in field_ends:
            return field_ends[number]
        return {0: 1, 2: -1, 3: 1, 6: -1}[number] * largest_curve(lists)
    host, levels = curved_setup(settings, entries)
    curves = {}
    for job in search.read_job_table(host, 0):
        if isinstance(job, search.SearchJob):
            curves[job.number] = choose(job.number, template_lists(host, job)[1])
    bend([host], levels, {n: k for n, k in curves.items() if n not in field_ends})
    # A field-end K over a flattened list would need an A10 beyond its field, so those keep the term whole.
    bend([host], levels, {n: k for n, k in curves.items() if n in field_ends}, flatten=False)
    plans = [SheetPlan(n, [synth.render(settings, n, half) for half in (0, 1)]) for n in range(2)]
    scenario = Scenario("curved_bow", settings.width, settings.height, host, plans,
                        frame_registers(settings.width, settings.height))
    curved_checks(scenario, curves, [(0, 1)])

    def at_bound(outputs):
        for number in (0, 2, 3, 6):
            job = search.read_job_table(host, 0)[number]
            lists = template_lists(host, job)[1]
            spans = [g0_span(points, level) for level, points in enumerate(lists)]
            widest = max(range(3), key=lambda level: spans[level][1] - spans[level][0])
            if widest != 2 or not BOW_LIMIT - 0.001 < bow(curves[number], lists) <= BOW_LIMIT:
                return False
        return True
    scenario.checks.append(("jobs 0, 2, 3 and 6 bow by the largest allowed 2 G0 pixels over their G2 lists", at_bound))
    return scenario


def curved_closed(settings):
    """Curved searches followed by searches in half B, which camera B leaves without a frame in
    sheet 0 (design review C4). Sheet 1 is whole."""
    entries = [("search", 0, (40, 16)), ("search", 1, (40, 16)), ("search", 0, (64, 16)), ("search", 1, (64, 16)),
               ("search", 0, (88, 16)), ("search", 1, (88, 16)), ("region", 0, 1)]
    signs = {0: 1, 1: -1, 2: -1, 3: 0, 4: 1, 5: 1}
    scenario, curves = curved_scenario("curved_closed", settings, entries,
                                       lambda number, lists: signs[number] * largest_curve(lists), closed_sheet=0)

    def closed(outputs):
        first = outputs[0]
        return all(r.status == search.STATUS_UNINSPECTED for r, job in zip(first.results, first.jobs) if job.half == 1)
    scenario.checks.append(("sheet 0 half B jobs UNINSPECTED without CURVED", closed))
    return scenario


# Tall template: the G0 list spans 64 columns and TALL_ROWS + 1 rows, the G1 and G2 lists the same
# area. A 1.0 G0 tile is the box plus 2 R + 2 = 6 rows.
TALL_ORIGIN = (30 * search.ONE, 14 * search.ONE)
TALL_FRAME = (128, 96)


def tall_lists(rows):
    lists = []
    for level in (0, 1, 2):
        xs = np.arange(0, 65 >> level, 8 >> level if level < 2 else 2)
        ys = np.linspace(0, rows >> level, 15 if level == 0 else 8).round().astype(np.int64)
        tx, ty = np.meshgrid(xs, ys)
        zeros = np.zeros(tx.size, dtype=np.int64)
        lists.append(engine.PointList(tx.reshape(-1).astype(np.int64), ty.reshape(-1), zeros.copy(), zeros))
    return lists


def g0_tile_rows(template_lists_, a, curve):
    box = search.bounding_box(template_lists_[0], a, curve, 0)
    return box[3] - box[1] + 2 * search.TILE_RADIUS[0] + 2


def curved_tall(settings):
    """128 x 96 frames, one sheet. A template whose G0 tile has 63 rows runs without K (job 0) and
    ends TILE_TOO_LARGE with the largest bow (job 1, design review C3). One of 61 rows with the
    largest bow fits (job 2). Job 3 is a short plain search on half B."""
    settings = dataclasses.replace(settings, width=TALL_FRAME[0], height=TALL_FRAME[1])
    references = [synth.render(settings, None, half) for half in (0, 1)]
    levels = [pyramid.build(reference) for reference in references]
    host = ChannelMemory()
    area = select.PointArea()
    jobs = []
    for rows in (57, 57, 55):
        template = select.Template(TALL_ORIGIN, tall_lists(rows))
        select.write_template([host], area, template)
        jobs.append(select.search_job(len(jobs), 0, template))
    template = select.make_template(levels[1], (64, 48), select.SHORT_PLAN)
    select.write_template([host], area, template)
    jobs.append(select.search_job(len(jobs), 1, template))
    write_table(host, jobs)
    bend([host], levels, {0: 0, 3: 0})          # P0 of the plain templates from the reference
    k = largest_curve(tall_lists(57))
    bend([host], levels, {1: k, 2: k})
    plans = [SheetPlan(0, [synth.render(settings, 0, half) for half in (0, 1)])]
    scenario = Scenario("curved_tall", settings.width, settings.height, host, plans,
                        frame_registers(settings.width, settings.height))
    curved_checks(scenario, {1: k, 2: k})

    def rows(outputs):
        table = search.read_job_table(host, 0)
        heights = []
        for job in table[:3]:
            descriptor, lists = template_lists(host, job)
            box = descriptor.levels[0].box
            heights.append(box[3] - box[1] + 2 * search.TILE_RADIUS[0] + 2)
        results = outputs[0].results
        return (heights[0] == 63 and heights[1] > 64 and heights[2] <= 64
                and results[0].status == search.STATUS_OK
                and results[1].status == search.STATUS_TILE_TOO_LARGE | search.CURVED and results[1].last_step == 2
                and results[2].status & 0xF == search.STATUS_OK)
    scenario.checks.append(("G0 tiles of 63, over 64 and at most 64 rows; job 1 TILE_TOO_LARGE after G1, "
                            "jobs 0 and 2 OK", rows))
    return scenario


def curve_every_search(scenario, settings):
    """The rate runs' templates with the largest allowed bow, signs alternating by job number.

    Sheet 1 carries sheet 0's frames. The rate runs aim sheet k's press so that
    its first record meets a repeat of sheet k - 1's end packet, predicting the
    first record from sheet k - 1's, within a window of about 14 us. With the
    bow on every template that delay moved by 13 to 20 us between sheets of
    other frames, and by about 2 us in the flat runs, so sheet 1's aim
    is taken on the frames that sheet 0 measured. Sheet 2 keeps frames of its own."""
    levels = [pyramid.build(synth.render(settings, None, half)) for half in (0, 1)]
    curves = {}
    for job in search.read_job_table(scenario.host, 0):
        if isinstance(job, search.SearchJob):
            k = largest_curve(template_lists(scenario.host, job)[1])
            curves[job.number] = k if job.number % 2 == 0 else -k
    bend([scenario.host], levels, curves)
    scenario.name += "_curved"
    if len(scenario.sheets) > 1:
        scenario.sheets[1] = dataclasses.replace(scenario.sheets[1], frames=scenario.sheets[0].frames)
        first, second = scenario.sheets[0], scenario.sheets[1]
        scenario.checks.append(("sheet 1 has sheet 0's frames",
                                lambda outputs: all(np.array_equal(a, b) for a, b in zip(first.frames, second.frames))))

    def all_curved(outputs):
        return all(result.status & search.CURVED for output in outputs for result, job in
                   zip(output.results, output.jobs) if isinstance(job, search.SearchJob) and evaluated(result))
    scenario.checks.append(("every search that evaluated a position is CURVED", all_curved))
    return scenario


# FRAME SIZE BETWEEN SHEETS

SIZE_SMALL = (96, 24)


def sized_sheets(settings, sizes):
    """Sheets of the given sizes, each frame cut from a render at the largest of them, so that
    the pixels two sizes share are the same."""
    width = max(size[0] for size in sizes)
    height = max(size[1] for size in sizes)
    large = dataclasses.replace(settings, width=width, height=height)
    plans = []
    for number, (w, h) in enumerate(sizes):
        frames = [np.ascontiguousarray(synth.render(large, number, half)[:h, :w]) for half in (0, 1)]
        plans.append(SheetPlan(number, frames, size=(w, h)))
    return plans


def records_at_size(scenario, plans, number, size):
    """Records of sheet number when its frames are built at their own size and its jobs run at
    another, as a scheduler that takes the size of a later sheet gives."""
    memories = [scenario.host.copy(), scenario.host.copy()]
    for plan in plans[:number + 1]:
        own = plan.size
        halves = [sheet.HalfInput.from_stream(link.encode_frame(frame, plan.number + 1), own[0]) for frame in plan.frames]
        writes = sheet.write_pyramids(memories, plan.number & 1, halves, *own)
    source = search.MemorySource(memories, number & 1, *size, sheet.bad_maps(writes, *size))
    return [search.run_job(job, source).words() for job in search.read_job_table(memories[0], number & 1)]


def size_scenario(name, settings, sizes):
    """The short job table on sheets of the given sizes. The first size is written before the first
    sheet, and the testbench writes each later one while the sheet before is in flight."""
    host = short_setup(settings)
    plans = sized_sheets(settings, sizes)
    scenario = Scenario(name, sizes[0][0], sizes[0][1], host, plans, frame_registers(*sizes[0]))

    def differs(outputs):
        records = [[result.words() for result in output.results] for output in outputs]
        for number in range(len(plans)):
            if records_at_size(scenario, plans, number, plans[number].size) != records[number]:
                return False
            for other in (number - 1, number + 1):
                if 0 <= other < len(plans) and records_at_size(scenario, plans, number, plans[other].size) == records[number]:
                    return False
        return True
    scenario.checks.append(("every sheet's records change when its jobs run at the size of the sheet "
                            "before or after it", differs))
    return scenario


def size_shadow(settings):
    """Three sheets: the short size, then the small size, then the small width with the short height."""
    return size_scenario("size_shadow", settings, [(settings.width, settings.height), SIZE_SMALL,
                                                    (SIZE_SMALL[0], settings.height)])


def size_down(settings):
    """The short size, then the small size (design review M1, the smaller direction)."""
    return size_scenario("size_down", settings, [(settings.width, settings.height), SIZE_SMALL])


def size_up(settings):
    """The small size, then the short size (design review M1, the larger direction)."""
    return size_scenario("size_up", settings, [SIZE_SMALL, (settings.width, settings.height)])


# ISSUE FAIRNESS

FAIR_CENTRES = [(32, 16), (48, 16), (64, 16), (80, 16), (40, 14), (56, 18), (72, 14), (88, 18)]


def fair_setup(settings, searches, regions=0):
    """Short searches in table order, halves taking turns, so job j runs in slot j (engine j / 2),
    then small G1 regions, each one position of an 8 x 4 block."""
    references = [synth.render(settings, None, half) for half in (0, 1)]
    levels = [pyramid.build(references[half]) for half in (0, 1)]
    host = ChannelMemory()
    area = select.PointArea()
    jobs = []
    for index in range(searches):
        half = index & 1
        template = select.make_template(levels[half], FAIR_CENTRES[(index // 2) % len(FAIR_CENTRES)],
                                        select.SHORT_PLAN)
        select.write_template([host], area, template)
        jobs.append(select.search_job(len(jobs), half, template))
    block = select.block_list(8, 4)
    addr = select.write_list([host], area, block)
    for index in range(regions):
        x0 = 4 + 4 * (index % 12)
        y0 = 2 + 2 * ((index // 12) % 4)
        jobs.append(select.region_job(len(jobs), index & 1, 1, addr, block, x0, y0, (1, 1), (1, 1)))
    write_table(host, jobs)
    return host


def fair(name, settings, searches, regions=0, sheets=2):
    host = fair_setup(settings, searches, regions)
    plans = [SheetPlan(n, [synth.render(settings, n, half) for half in (0, 1)]) for n in range(sheets)]
    return Scenario(name, settings.width, settings.height, host, plans,
                    frame_registers(settings.width, settings.height))


# SHEET SEQUENCING

SEQ_TILE_JOBS = 32


def seq_tiles(settings, sheets=4, upper=True):
    """128 x 64 frames and a one-sided table of cheap region jobs on half A at G0, each loading a tile
    of the whole frame width: 128 x 64 on even jobs, and on odd ones the upper 128 x 32 or, without
    upper, 128 x 64 too. Each job runs 1,024 evaluations, so the sheet's time is that of its tile
    loads on channel A, and a context waits on a load for most of it. Camera A's frame of sheet 0
    has a CRC error on line 50, which only the full tiles cover."""
    settings = dataclasses.replace(settings, width=128, height=64)
    host = ChannelMemory()
    area = select.PointArea()
    block = select.block_list(16, 16)
    addr = select.write_list([host], area, block)
    jobs = [select.region_job(number, 0, 0, addr, block, 0, 0, (112, 16 if upper and number % 2 else 48), (2, 2))
            for number in range(SEQ_TILE_JOBS)]
    write_table(host, jobs)
    plans = [SheetPlan(n, [synth.render(settings, n, half) for half in (0, 1)]) for n in range(sheets)]
    plans[0].faults[0] = link.FrameFaults(crc_error={50})
    scenario = Scenario("seq_tiles", settings.width, settings.height, host, plans,
                        frame_registers(settings.width, settings.height))

    def split(outputs):
        first = outputs[0].results
        return (outputs[0].end.bad_lines == (1, 0)
                and all(bool(r.status & search.DAMAGED) == (not upper or r.number % 2 == 0) for r in first)
                and all(r.status & 0xF == search.STATUS_OK for r in first))
    scenario.checks.append(("sheet 0: the full tiles DAMAGED, the upper ones not, every job OK", split))
    return scenario


def seq_bound(settings):
    """One sheet of seq_tiles with a 128 x 64 tile on every job, the largest tile, for the abort-to-end
    time on short frames."""
    scenario = seq_tiles(settings, sheets=1, upper=False)
    scenario.name = "seq_bound"
    return scenario


def seq_handoffs(settings):
    """seq_tiles with sheet 1 ended without running, because trigger 3 comes while it waits, and
    no frame for sheets 2 and 3, so that their halves close at a short half deadline."""
    scenario = seq_tiles(settings)
    scenario.name = "seq_handoffs"
    scenario.ended = {1}
    for plan in scenario.sheets[2:]:
        plan.silent = True
    return scenario


def seq_lines(settings, sheets=4):
    """Short frames with bad lines in sheets 1 and 2 of other counts: two on camera A in sheet 1,
    one on each camera in sheet 2. Sheets 0 and 3 are clean."""
    scenario = short(settings, sheets)
    scenario.name = "seq_lines"
    scenario.sheets[1].faults[0] = link.FrameFaults(crc_error={10, 21})
    scenario.sheets[2].faults[0] = link.FrameFaults(crc_error={5})
    scenario.sheets[2].faults[1] = link.FrameFaults(crc_error={12})

    def counts(outputs):
        return ([o.end.bad_lines for o in outputs] == [(0, 0), (2, 0), (1, 1), (0, 0)]
                and any(r.status & search.DAMAGED for r in outputs[1].results))
    scenario.checks.append(("bad lines (0, 0), (2, 0), (1, 1), (0, 0) and a DAMAGED job in sheet 1", counts))
    return scenario


def seq_reuse(settings):
    """seq_lines with sheet 1 ended without running: trigger 3 comes while it waits."""
    scenario = seq_lines(settings)
    scenario.name = "seq_reuse"
    scenario.ended = {1}
    return scenario


def seq_one_sided(settings):
    """The one-sided table on one full sheet, for the abort-to-end time at the largest load."""
    settings = synth.SheetSettings.load("tests/cases/sheets/full.json")
    scenario = rate_one_sided(settings, sheets=1)
    scenario.name = "seq_one_sided"
    return scenario


def ended_without_running(output):
    """Records of a waiting sheet whose slot was reused: started and aborted at once, every job
    ABORTED with DAMAGED set, the end-of-sheet record counting them with its own half states and
    bad-line counts. Words 1 to 7 of an ABORTED record are not specified and are written as zero."""
    status = search.STATUS_ABORTED | search.DAMAGED
    records = []
    for job in output.jobs:
        if isinstance(job, search.RegionJob):
            records.append(search.RegionResult(job.number, status).words())
        else:
            records.append(search.SearchResult(job.number, status).words())
    end = dataclasses.replace(output.end, aborted=len(output.jobs))
    return records + [end.words()]


SEQ_SCENARIOS = {"seq_tiles": seq_tiles, "seq_handoffs": seq_handoffs, "seq_lines": seq_lines, "seq_reuse": seq_reuse,
                 "seq_bound": seq_bound, "seq_one_sided": seq_one_sided}


# BAND REGIONS

BAND_SIZE = (64, 32)


def band_setup(settings):
    """Region jobs in bands over every line of G0, G1 and G2 of both halves: eight rows of G0 and
    G1 each, four rows of G2, so that a bad line damages only the bands over it."""
    host = ChannelMemory()
    area = select.PointArea()
    block = select.block_list(8, 4)
    addr = select.write_list([host], area, block)
    jobs = []
    for half in (0, 1):
        for level in range(3):
            rows = settings.height >> level
            band = 8 if level < 2 else 4
            count = (2, 2) if level < 2 else (1, 1)
            for y0 in range(0, rows, band):
                jobs.append(select.region_job(len(jobs), half, level, addr, block, 0, y0, (4, 4), count))
    write_table(host, jobs)
    return host


def band_scenario(name, settings, sizes):
    settings = dataclasses.replace(settings, width=BAND_SIZE[0], height=BAND_SIZE[1])
    host = band_setup(settings)
    plans = sized_sheets(settings, sizes)
    return Scenario(name, sizes[0][0], sizes[0][1], host, plans, frame_registers(*sizes[0]))


def damaged_jobs(output, half):
    return [job.number for result, job in zip(output.results, output.jobs)
            if job.half == half and result.status & search.DAMAGED]


def band_damage(outputs, bad, damaged):
    """Every sheet with both halves complete, the bad-line counts and the DAMAGED jobs of both halves
    given, every job OK."""
    return all(output.end.half_states == (0, 0) and output.end.bad_lines == bad[n]
               and damaged_jobs(output, 0) + damaged_jobs(output, 1) == damaged[n]
               and all(r.status & 0xF == search.STATUS_OK for r in output.results)
               for n, output in enumerate(outputs))


def bad_last(settings):
    """64 x 32 frames whose last line is bad on camera A: a CRC error in sheet 0 and a header
    width of 80 in sheet 1. Camera B's frames are clean."""
    scenario = band_scenario("bad_last", settings, [BAND_SIZE] * 2)
    scenario.sheets[0].faults[0] = link.FrameFaults(crc_error={31})
    scenario.sheets[1].faults[0] = link.FrameFaults(wrong_width={31: 80})
    scenario.checks.append(("bad lines (1, 0) on both sheets, DAMAGED only on the G0 band over line 31 "
                            "and the G1 and G2 bands above it",
                            lambda outputs: band_damage(outputs, [(1, 0)] * 2, [[3, 5, 7]] * 2)))
    return scenario


def margin(settings):
    """Two clean sheets of 64 x 32 frames under the band regions."""
    scenario = band_scenario("margin", settings, [BAND_SIZE] * 2)
    scenario.checks.append(("no bad line and no DAMAGED job",
                            lambda outputs: band_damage(outputs, [(0, 0)] * 2, [[]] * 2)))
    return scenario


def bad_count(settings):
    """A CRC error on camera A's line 30 of a 64 x 32 frame, followed by its good last line, then
    a 64 x 48 frame with a CRC error on line 46."""
    scenario = band_scenario("bad_count", settings, [BAND_SIZE, (64, 48)])
    scenario.sheets[0].faults[0] = link.FrameFaults(crc_error={30})
    scenario.sheets[1].faults[0] = link.FrameFaults(crc_error={46})
    scenario.checks.append(("bad lines (1, 0) on both sheets, DAMAGED on the bands over line 30 only",
                            lambda outputs: band_damage(outputs, [(1, 0)] * 2, [[3, 5, 7], []])))
    return scenario


def bad_count_reset(settings):
    """64 x 32 frames, CRC errors on camera A's lines 5 and 17 and no frame from camera B."""
    scenario = band_scenario("bad_count_reset", settings, [BAND_SIZE])
    scenario.sheets[0].faults[0] = link.FrameFaults(crc_error={5, 17})
    scenario.sheets[0].closed[1] = True

    def counted(outputs):
        output = outputs[0]
        return (output.end.bad_lines[0] == 2 and output.end.half_states == (0, 2)
                and damaged_jobs(output, 0) == [0, 2, 4, 5, 6, 7])
    scenario.checks.append(("half A counts two bad lines and the bands over lines 5 and 17 are DAMAGED, "
                            "half B has no frame", counted))
    return scenario


def bad_number(settings):
    """A CRC error on camera A's line 15 whose line field reads 31 (one flipped bit) in sheet 0, and
    on line 23 reading 31 in sheet 1. Each costs its own line, and the frame ends at line 31."""
    scenario = band_scenario("bad_number", settings, [BAND_SIZE] * 2)
    scenario.sheets[0].faults[0] = link.FrameFaults(line_field={15: 31})
    scenario.sheets[1].faults[0] = link.FrameFaults(line_field={23: 31})
    scenario.checks.append(("bad lines (1, 0) on both sheets, DAMAGED only on the bands over G0 line 15, "
                            "G1 line 7 and G2 line 3, then G0 line 23, G1 line 11 and G2 line 5",
                            lambda outputs: band_damage(outputs, [(1, 0)] * 2, [[1, 4, 6], [2, 5, 7]])))
    return scenario


def above_height(settings):
    """A good packet of camera B's frame numbered 52, after a CRC error on line 0 in sheet 0 and
    ahead of line 0 in sheet 1. It is dropped, and the frame begins with the next good line."""
    scenario = band_scenario("above_height", settings, [BAND_SIZE] * 2)
    scenario.sheets[0].faults[1] = link.FrameFaults(crc_error={0}, extra={1: 52})
    scenario.sheets[1].faults[1] = link.FrameFaults(extra={0: 52})
    scenario.checks.append(("bad lines (0, 1), then (0, 0), DAMAGED only on half B's bands over line 0 "
                            "of each level in sheet 0",
                            lambda outputs: band_damage(outputs, [(0, 1), (0, 0)], [[8, 12, 14], []])))
    return scenario


def size_drop(settings):
    """A good packet of camera B's frame numbered 43, after a CRC error on line 0 in sheet 0 and
    ahead of line 0 in sheet 1, as in above_height. The testbench leaves a 1,600-wide frame open in
    each builder before the size becomes 64 x 32, and the dropped packet costs its own 16 words only."""
    scenario = band_scenario("size_drop", settings, [BAND_SIZE] * 2)
    scenario.sheets[0].faults[1] = link.FrameFaults(crc_error={0}, extra={1: 43})
    scenario.sheets[1].faults[1] = link.FrameFaults(extra={0: 43})
    scenario.checks.append(("bad lines (0, 1), then (0, 0), DAMAGED only on half B's bands over line 0 "
                            "of each level in sheet 0",
                            lambda outputs: band_damage(outputs, [(0, 1), (0, 0)], [[8, 12, 14], []])))
    return scenario


def width_drop(settings):
    """Camera A's last line with a header width of 80 in sheet 0, then idle until sheet 1, which is
    clean."""
    scenario = band_scenario("width_drop", settings, [BAND_SIZE] * 2)
    scenario.sheets[0].faults[0] = link.FrameFaults(wrong_width={31: 80})
    scenario.checks.append(("bad lines (1, 0), then (0, 0), DAMAGED only on the bands over G0 line 31, "
                            "G1 line 15 and G2 line 7 in sheet 0",
                            lambda outputs: band_damage(outputs, [(1, 0), (0, 0)], [[3, 5, 7], []])))
    return scenario


def late_half(settings):
    """Camera A's line 30 bad by its CRC, then by its width, then missing, over three sheets, with a
    good last line each time. Camera B's frames are clean."""
    scenario = band_scenario("late_half", settings, [BAND_SIZE] * 3)
    scenario.sheets[0].faults[0] = link.FrameFaults(crc_error={30})
    scenario.sheets[1].faults[0] = link.FrameFaults(wrong_width={30: 80})
    scenario.sheets[2].faults[0] = link.FrameFaults(drop={30})
    scenario.checks.append(("bad lines (1, 0) on every sheet, DAMAGED only on the bands over G0 line 30, "
                            "G1 line 15 and G2 line 7",
                            lambda outputs: band_damage(outputs, [(1, 0)] * 3, [[3, 5, 7]] * 3)))
    return scenario


BAND_SCENARIOS = {"bad_last": bad_last, "margin": margin, "bad_count": bad_count, "bad_count_reset": bad_count_reset,
                  "bad_number": bad_number, "above_height": above_height, "width_drop": width_drop,
                  "late_half": late_half, "size_drop": size_drop}


# OUTPUT FILES

def write_bytes(path, data):
    with open(path, "w") as handle:
        handle.write("\n".join(f"{byte:02x}" for byte in data))
        handle.write("\n")


def write_memory(path, memory):
    """$readmemh image: an @address line before every run of touched line slots."""
    with open(path, "w") as handle:
        for index in sorted(memory.slots):
            words = memory.slots[index]
            used = np.nonzero(words)[0]
            if len(used) == 0:
                continue
            handle.write(f"@{index * 512:06x}\n")
            handle.write("\n".join(f"{int(word):08x}" for word in words[:used[-1] + 1]))
            handle.write("\n")


def write_records(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(" ".join(f"{word:08x}" for word in record) + "\n")


def generate(scenario, out):
    """Run a scenario through the model and write its files. Returns the sheet outputs."""
    os.makedirs(out, exist_ok=True)
    memories = [scenario.host.copy(), scenario.host.copy()]
    write_memory(os.path.join(out, "host_memory.hex"), scenario.host)
    with open(os.path.join(out, "registers.hex"), "w") as handle:
        for addr, value in scenario.registers:
            handle.write(f"{addr:04x} {value:08x}\n")

    outputs = []
    for plan in scenario.sheets:
        width, height = plan.size or (scenario.width, scenario.height)
        halves = []
        for camera in (0, 1):
            if plan.silent or plan.closed[camera]:
                halves.append(sheet.HalfInput(None, sheet.HALF_NO_FRAME))
                continue
            stream = link.encode_frame(plan.frames[camera], plan.number + 1, faults=plan.faults[camera])
            if plan.edits[camera] is not None:
                stream = plan.edits[camera](stream)
            write_bytes(os.path.join(out, f"cam{camera}_sheet{plan.number}.hex"), stream)
            halves.append(sheet.HalfInput.from_stream(stream, width))
        output = sheet.run_sheet(plan.number, halves, memories, width, height)
        outputs.append(output)

    # The host's view differs from the scheduler's only when a reset loses records.
    if scenario.lost_end is None:
        received = {output.sheet: output.records() for output in outputs}
    else:
        received = host_records(outputs, scenario.lost_end)
    for number in scenario.ended:
        received[number] = ended_without_running(outputs[number])
    for output in outputs:
        write_records(os.path.join(out, f"records_sheet{output.sheet}.hex"), received[output.sheet])

    failed = [name for name, check in scenario.checks
              if not check(received if scenario.lost_end is not None else outputs)]
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(f"scenario {scenario.name}, frames {scenario.width} x {scenario.height}\n")
        for output in outputs:
            statuses = {}
            for result in output.results:
                statuses[result.status] = statuses.get(result.status, 0) + 1
            handle.write(f"sheet {output.sheet}: {len(output.results)} jobs, status counts "
                         + ", ".join(f"{status:#04x}: {count}" for status, count in sorted(statuses.items()))
                         + f", bad lines {output.end.bad_lines}\n")
        for name, _ in scenario.checks:
            handle.write(f"check {'FAILED' if name in failed else 'passed'}: {name}\n")
    if failed:
        raise SystemExit(f"{scenario.name}: model self-check failed: {', '.join(failed)}")
    return outputs


def make(name, width=None, height=None):
    if name == "r10":
        return r10()
    if name == "r10_short":
        return r10_short()
    large = name in ("full", "rate_even", "rate_one_sided", "full_curved", "rate_even_curved", "rate_one_sided_curved")
    settings = synth.SheetSettings.load(f"tests/cases/sheets/{'full' if large else 'short'}.json")
    if width or height:
        settings = dataclasses.replace(settings, width=width or settings.width, height=height or settings.height)
    pyramid.check_frame_size(settings.width, settings.height)
    if name == "short":
        return short(settings)
    if name == "r3":
        return r3(settings)
    if name == "edge":
        return edge(settings)
    if name == "bad_pairs":
        return bad_pairs(settings)
    if name == "rebuilt":
        return rebuilt(settings)
    if name == "silent":
        return silent(settings)
    if name == "full":
        return full(settings)
    if name in SEQ_SCENARIOS:
        return SEQ_SCENARIOS[name](settings)
    if name in BAND_SCENARIOS:
        return BAND_SCENARIOS[name](settings)
    if name == "rate_even":
        return rate_even(settings)
    if name == "rate_one_sided":
        return rate_one_sided(settings)
    if name == "curved":
        return curved(settings)
    if name == "curved_repeat":
        return curved_repeat(settings)
    if name == "curved_bow":
        return curved_bow(settings)
    if name == "curved_closed":
        return curved_closed(settings)
    if name == "curved_tall":
        return curved_tall(settings)
    if name == "size_shadow":
        return size_shadow(settings)
    if name == "size_down":
        return size_down(settings)
    if name == "size_up":
        return size_up(settings)
    if name == "fair_two":
        return fair(name, settings, 4)
    if name == "fair_eight":
        return fair(name, settings, 16)
    if name == "result_stall":
        return fair(name, settings, 4, regions=188, sheets=1)
    if name == "full_curved":
        return curve_every_search(full(settings), settings)
    if name == "rate_even_curved":
        return curve_every_search(rate_even(settings), settings)
    if name == "rate_one_sided_curved":
        return curve_every_search(rate_one_sided(settings), settings)
    raise SystemExit(f"unknown scenario {name}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scenario", action="append", choices=["short", "r3", "r10", "r10_short", "full", "rate_even", "rate_one_sided",
                                                                  "edge", "bad_pairs", "rebuilt",
                                                                  "silent", "curved", "curved_repeat", "curved_bow", "curved_closed",
                                                                  "curved_tall", "full_curved", "rate_even_curved",
                                                                  "rate_one_sided_curved", "size_shadow", "size_down", "size_up",
                                                                  "fair_two", "fair_eight", "result_stall"] + list(SEQ_SCENARIOS)
                        + list(BAND_SCENARIOS))
    parser.add_argument("--width", type=int, help="frame width of short and r3")
    parser.add_argument("--height", type=int, help="frame height of short and r3")
    parser.add_argument("--out", default="build/model/tb")
    args = parser.parse_args(argv)
    for name in args.scenario or ["short", "r3", "r10"]:
        scenario = make(name, args.width, args.height)
        outputs = generate(scenario, os.path.join(args.out, name))
        print(f"{name}: {sum(len(o.results) for o in outputs)} job records over {len(outputs)} sheets "
              f"in {os.path.join(args.out, name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
