"""Tie-point accuracy of the bit-exact model on synthetic sheets.

Run from the repository root: python3 -m model.accuracy --sheets 10 --jobs 12
"""

import argparse
import math
import multiprocessing
import os
import subprocess
import sys
import time
from dataclasses import dataclass

import numpy as np

from . import pyramid, search, select, sheet, synth
from .engine import ONE

TARGET_SHARE = 0.98
TARGET_ERROR = 0.25
HISTOGRAM_EDGES = [0.0, 0.0625, 0.125, 0.1875, 0.25, 0.5, 1.0, 2.0, 4.0, math.inf]

# Region jobs: a 20 x 12 block list stepped over itself, 6 x 5 times, 120 x 60 G0 pixels a job.
# The job width stays a multiple of four, because a tile of 128 pixels at most
# cannot hold a 127-pixel span that starts off a four-pixel boundary.
REGION_BLOCK = (20, 12)
REGION_COUNT = (6, 5)
REGION_ROWS = 4

# G2 window half-width and search reach, G0 pixels
EDGE_REACH = 32 + 16 + 4


@dataclass
class Setup:
    settings: synth.SheetSettings
    memories: list
    points: list            # TiePoint per search job, job number = index
    templates: list
    regions: list           # RegionJob
    region_list: object


def build_setup(settings, workers):
    """Reference renders, templates, region lists and the job table in both channels."""
    with multiprocessing.Pool(min(workers, 2)) as pool:
        references = pool.starmap(synth.render, [(settings, None, half) for half in (0, 1)])
    memories = sheet.new_memories()
    area = select.PointArea()
    points, templates, jobs = [], [], []

    # tie-points, halves interleaved in the table
    per_half = [synth.tie_points(settings, half) for half in (0, 1)]
    levels = [pyramid.build(reference) for reference in references]
    order = [point for pair in zip(*per_half) for point in pair]
    for number, point in enumerate(order):
        template = select.make_template(levels[point.half], point.nominal)
        select.write_template(memories, area, template)
        points.append(point)
        templates.append(template)
        jobs.append(select.search_job(number, point.half, template))

    # regions over the top quarter of each half
    region_list = select.block_list(*REGION_BLOCK)
    addr = select.write_list(memories, area, region_list)
    regions = []
    span_x = REGION_BLOCK[0] * REGION_COUNT[0]
    span_y = REGION_BLOCK[1] * REGION_COUNT[1]
    for half in (0, 1):
        for row in range(REGION_ROWS):
            for x0 in range(0, settings.width, span_x):
                job = select.region_job(len(jobs), half, 0, addr, region_list, x0, row * span_y,
                                        REGION_BLOCK, REGION_COUNT)
                regions.append(job)
                jobs.append(job)

    table = search.job_table_words(jobs)
    for buffer in (0, 1):
        for memory in memories:
            memory.write_words(0x400000 + 0x20000 * buffer, table)
    return Setup(settings, memories, points, templates, regions, region_list)


def region_expected(frame, job, points):
    """Region sums straight from the frame, without the engine: (evaluations, blanked, SumT, SumTT, SumTP0)."""
    height, width = frame.shape
    sum_t = sum_tt = sum_tp0 = blanked = 0
    for j in range(job.ny):
        for i in range(job.nx):
            x = job.x0 + i * job.step_x + points.tx
            y = job.y0 + j * job.step_y + points.ty
            inside = (x + 1 < width) & (y + 1 < height)
            t = np.where(inside, frame[np.minimum(y, height - 1), np.minimum(x, width - 1)].astype(np.int64), job.blank)
            sum_t += int(t.sum())
            sum_tt += int((t * t).sum())
            sum_tp0 += int((t * points.p0).sum())
            blanked += int((~inside).sum())
    return len(points) * job.nx * job.ny, blanked, sum_t, sum_tt, sum_tp0


_SETUP = None


def run_one(index):
    """One printed sheet: render, run the model, compare with the truth."""
    setup = _SETUP
    settings = setup.settings
    started = time.time()
    frames = [synth.render(settings, index, half) for half in (0, 1)]
    memories = [memory.copy() for memory in setup.memories]
    modelled = time.time()
    output = sheet.run_sheet(index, [sheet.HalfInput.from_image(frame) for frame in frames], memories,
                             settings.width, settings.height)
    modelled = time.time() - modelled
    layouts = [synth.layout(settings, index, half) for half in (0, 1)]

    searches = []
    for point, template, result in zip(setup.points, setup.templates, output.results):
        truth = synth.truth(settings, layouts[point.half], point)
        searches.append((point, truth, result))

    regions = []
    for job in setup.regions:
        result = output.results[job.number]
        expected = region_expected(frames[job.half], job, setup.region_list)
        got = (result.evaluations, result.blanked, result.sum_t, result.sum_tt, result.sum_tp0)
        regions.append((job.number, result.status, got == expected))
    return index, searches, regions, time.time() - started, modelled


# MISS CAUSES

def template_variance(points):
    p0 = np.asarray(points.p0, dtype=np.int64)
    return len(p0) * int((p0 * p0).sum()) - int(p0.sum()) ** 2


def classify(settings, template, truth, result):
    """Cause of a miss, from the search trace and the template."""
    status = result.status & 0xF
    if status == search.STATUS_NO_CANDIDATE:
        return "no candidate (blanked or flat)"
    if status != search.STATUS_OK:
        return f"status {status}"

    # G2 window and reach cut by the frame edge
    middle = select.template_centre(select.FULL_PLAN)
    centre_x = template.origin[0] / ONE + middle[0]
    centre_y = template.origin[1] / ONE + middle[1]
    if min(centre_x, centre_y, settings.width - centre_x, settings.height - centre_y) < EDGE_REACH:
        return "edge of frame"

    d2 = np.array(result.trace[0][0]) / ONE * 4
    d1 = np.array(result.trace[1][0]) / ONE * 2
    d0 = np.array(result.trace[2][0]) / ONE
    truth = np.array(truth)
    if np.abs(d2 - truth).max() > 4.0:
        cause = "wrong coarse peak (G2)"
    elif np.abs(d1 - truth).max() > 2.0:
        cause = "wrong peak at G1"
    elif np.abs(d0 - truth).max() > 1.0:
        cause = "wrong peak at G0"
    else:
        cause = "sub-pixel bias"
    variance = template_variance(template.lists[0]) / len(template.lists[0]) ** 2
    if variance < 400:
        cause += ", low texture"
    return cause


def ncc(template, result):
    if result.var <= 0:
        return 0.0
    return result.cov / math.sqrt(result.var * template_variance(template.lists[0]))


# REPORT

def commit_id():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--", "model/*.py"], capture_output=True, text=True)
        return head.stdout.strip() + (" (model sources modified)" if dirty.stdout.strip() else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def report(setup, runs, command, elapsed):
    errors, misses, lines = [], [], []
    region_total = region_exact = 0
    per_sheet = []
    for index, searches, regions, *_ in sorted(runs, key=lambda run: run[0]):
        sheet_errors = []
        for point, truth, result in searches:
            ok = result.status & 0xF == search.STATUS_OK
            error = math.hypot(result.dx / 8 - truth[0], result.dy / 8 - truth[1]) if ok else math.inf
            errors.append(error)
            sheet_errors.append(error)
            if error > TARGET_ERROR:
                template = setup.templates[result.number]
                misses.append((index, result.number, point, truth, result,
                               classify(setup.settings, template, truth, result), ncc(template, result), error))
        per_sheet.append((index, len(sheet_errors), sum(e <= TARGET_ERROR for e in sheet_errors)))
        region_total += len(regions)
        region_exact += sum(1 for _, status, same in regions if same and status == search.STATUS_OK)

    errors = np.array(errors)
    within = int((errors <= TARGET_ERROR).sum())
    share = within / len(errors)
    verdict = "met" if share >= TARGET_SHARE else "NOT met"

    lines.append(f"Command: {command}")
    lines.append(f"Commit: {commit_id()}")
    lines.append(f"Sheets: {len(runs)}, searches: {len(errors)}, region jobs: {region_total}, "
                 f"wall time {elapsed:.0f} s, model time per sheet {max(run[4] for run in runs):.1f} s at most")
    lines.append("")
    lines.append(f"Tie-points within {TARGET_ERROR} G0 pixel of the truth: {within} of {len(errors)} "
                 f"({100 * share:.2f}%), target {100 * TARGET_SHARE:.0f}% {verdict}")
    finite = errors[np.isfinite(errors)]
    lines.append(f"Error median {np.median(finite):.3f}, 95th percentile {np.percentile(finite, 95):.3f}, "
                 f"99th percentile {np.percentile(finite, 99):.3f} G0 pixel, {int((~np.isfinite(errors)).sum())} "
                 f"searches without a position")
    lines.append(f"Region jobs equal to sums taken straight from the frame: {region_exact} of {region_total}")
    lines.append("")
    lines.append("| Error (G0 pixel) | Searches |")
    lines.append("|---|---|")
    for low, high in zip(HISTOGRAM_EDGES[:-1], HISTOGRAM_EDGES[1:]):
        count = int(((errors > low) & (errors <= high)).sum()) if low > 0 else int((errors <= high).sum())
        label = f"above {low:g}" if high == math.inf else f"{low:g} to {high:g}"
        lines.append(f"| {label} | {count} |")
    lines.append("")
    lines.append("| Sheet | Searches | Within |")
    lines.append("|---|---|---|")
    for index, total, good in per_sheet:
        lines.append(f"| {index} | {total} | {good} |")
    lines.append("")
    causes = {}
    for miss in misses:
        causes[miss[5]] = causes.get(miss[5], 0) + 1
    lines.append("| Cause | Misses |")
    lines.append("|---|---|")
    for cause, count in sorted(causes.items(), key=lambda item: -item[1]):
        lines.append(f"| {cause} | {count} |")
    lines.append("")
    lines.append("| Sheet | Job | Half | Stamp | Centre (x, y) | Truth | Result | Error | NCC | Cause |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|")
    for index, number, point, truth, result, cause, score, error in misses:
        lines.append(f"| {index} | {number} | {point.half} | {point.stamp} | ({point.nominal[0]:.0f}, "
                     f"{point.nominal[1]:.0f}) | ({truth[0]:.3f}, {truth[1]:.3f}) | "
                     f"({result.dx / 8:.3f}, {result.dy / 8:.3f}) | {error:.3f} | {score:.3f} | {cause} |")
    return "\n".join(lines) + "\n", share, region_exact == region_total


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="tests/cases/sheets/full.json")
    parser.add_argument("--sheets", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=min(12, os.cpu_count() or 1))
    parser.add_argument("--out", default="build/model/accuracy")
    args = parser.parse_args(argv)

    global _SETUP
    started = time.time()
    settings = synth.SheetSettings.load(args.settings)
    _SETUP = build_setup(settings, args.jobs)
    context = multiprocessing.get_context("fork")
    with context.Pool(args.jobs) as pool:
        runs = []
        for run in pool.imap_unordered(run_one, range(args.sheets)):
            runs.append(run)
            print(f"sheet {run[0]} done in {run[3]:.1f} s, of which {run[4]:.1f} s in the model", flush=True)
    command = "python3 -m model.accuracy " + " ".join(argv if argv is not None else sys.argv[1:])
    text, share, regions_exact = report(_SETUP, runs, command.strip(), time.time() - started)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.md"), "w") as handle:
        handle.write(text)
    print(text)
    return 0 if share >= TARGET_SHARE and regions_exact else 1


if __name__ == "__main__":
    sys.exit(main())
