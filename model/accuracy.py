"""Tie-point accuracy of the bit-exact model on synthetic sheets.

Run from the repository root: python3 -m model.accuracy --sheets 10 --jobs 12
Curved sheets: python3 -m model.accuracy --settings tests/cases/sheets/curved.json
Other settings: --set shift=0 --set half_shift=0, --set bend_column='"sheet"' (values in JSON)
"""

import argparse
import dataclasses
import json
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

# On curved sheets the searches without the term must miss at least five times
# the share that the target allows, or the bows are too small to need the term.
AFFINE_SHARE_LIMIT = 0.90

# Job tables of a curved run: the term with its shift and shear in A10 and Oy,
# the same tables on sheets whose bends do not move with the labels, the same
# tables with word 11 cleared as the 1.0 image reads them, K = 0 with the
# least-squares line of each label's bend over its G0 list in A10 and Oy, and
# the flat run's tables on the same sheets without bends.
VIEW_TITLES = {
    "flat": "flat sheets, A identity, K = 0",
    "curved": "with the term",
    "sheet_bend": "with the term, bend fixed at the label's nominal column",
    "affine": "affine only, K = 0, best line in A10 and Oy",
    "golden": "curved tables with word 11 ignored (1.0 image)",
}
TERM_VIEWS = ("curved", "sheet_bend")
HISTOGRAM_EDGES = [0.0, 0.0625, 0.125, 0.1875, 0.25, 0.5, 1.0, 2.0, 4.0, math.inf]

# Region jobs: a 20 x 12 block list stepped over itself, 6 x 5 times, 120 x 60 G0 pixels a job.
# The job width stays a multiple of four, because a tile of 128 pixels at most
# cannot hold a 127-pixel span that starts off a four-pixel boundary.
REGION_BLOCK = (20, 12)
REGION_COUNT = (6, 5)
REGION_ROWS = 4

# G2 window half-width and search reach, G0 pixels
EDGE_REACH = 32 + 16 + 4

# Bins of the slope 2 c s that a bend fixed to the sheet adds to a label printed s pixels off in x,
# of the largest bow over a template's lists, and of the G0 tile rows that the term adds
SLOPE_EDGES = [0.0, 0.005, 0.01, 0.015, 0.02, math.inf]
BOW_EDGES = [0.0, 1.2, 1.4, 1.6, 1.8, math.inf]
ROW_EDGES = [0, 1, 2, 3, 4, 5, 6, math.inf]


@dataclass
class View:
    memories: list
    predicted: list         # G0 displacement of each template centre that its job's transform predicts
    settings: object = None     # sheets printed with other settings than the run's, same tables


@dataclass
class Setup:
    settings: synth.SheetSettings
    memories: list          # channels of the first view
    points: list            # TiePoint per search job, job number = index
    templates: list
    regions: list           # RegionJob
    region_list: object
    views: dict = None      # name -> View
    bows: list = None       # largest list bow of each curved template, G0 pixels
    rows_added: list = None     # G0 box rows that the term and its shear add to each curved template


def curved(settings):
    return settings.bow[1] > 0


def job_transform(view, settings, point, template, curvature):
    """K, A and origin of a tie-point's job in one view."""
    if view == "flat":
        return 0, (ONE, 0, 0, ONE), template.origin
    bend_x = synth.grid(settings)[point.stamp][0][0] + settings.stamp[0] / 2.0 - settings.window[0]
    if view == "affine":
        a, origin = select.fitted_transform(template.origin, curvature, bend_x, template.lists[0].tx)
        return 0, a, origin
    return select.bent_transform(template.origin, curvature, bend_x)


def build_setup(settings, workers):
    """Reference renders, templates, region lists and the job table in both channels, per view."""
    with multiprocessing.Pool(min(workers, 2)) as pool:
        references = pool.starmap(synth.render, [(settings, None, half) for half in (0, 1)])

    # tie-points, halves interleaved in the table
    per_half = [synth.tie_points(settings, half) for half in (0, 1)]
    levels = [pyramid.build(reference) for reference in references]
    order = [point for pair in zip(*per_half) for point in pair]
    points = order
    templates = [select.make_template(levels[point.half], point.nominal) for point in order]
    curvatures = [synth.label_curvatures(settings, half) for half in (0, 1)]
    middle = select.template_centre(select.FULL_PLAN)

    views, bows, rows_added = {}, [], []
    region_list = select.block_list(*REGION_BLOCK)
    for view in (("curved", "affine", "flat") if curved(settings) else ("flat",)):
        memories = sheet.new_memories()
        area = select.PointArea()
        jobs, predicted = [], []
        for number, (point, template) in enumerate(zip(points, templates)):
            curve, a, origin = job_transform(view, settings, point, template, curvatures[point.half][point.stamp])
            if view == "curved":
                bows.append(select.list_bow(template.lists, curve))
                if bows[-1] > select.BOW_LIMIT:
                    raise ValueError(f"job {number}: bow {bows[-1]:.3f} G0 pixels over a list, limit {select.BOW_LIMIT}")
                bent = search.bounding_box(template.lists[0], a, curve, 0)
                plain = search.bounding_box(template.lists[0])
                rows_added.append((bent[3] - bent[1]) - (plain[3] - plain[1]))
            select.write_template(memories, area, template, a=a, curve=curve)
            jobs.append(search.SearchJob(number, point.half, template.address, *a, *origin))
            predicted.append(select.predicted_shift(template.origin, a, curve, origin, middle))

        # regions over the top quarter of each half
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
        unbent = dataclasses.replace(settings, bow=(0.0, 0.0)) if view == "flat" and curved(settings) else None
        views[view] = View(memories, predicted, unbent)

        # the 1.0 image ignores word 11 of the same tables
        if view == "curved":
            golden = [memory.copy() for memory in memories]
            for job in jobs[:len(points)]:
                for memory in golden:
                    memory.write_word(job.descriptor + 11, 0)
            views["golden"] = View(golden, predicted)

        # the same tables on sheets whose bends stay at the nominal columns
        if view == "curved" and settings.bend_column == "label":
            views["sheet_bend"] = View(memories, predicted, dataclasses.replace(settings, bend_column="sheet"))

    first = next(iter(views.values()))
    return Setup(settings, first.memories, points, templates, regions, region_list, views, bows or None,
                 rows_added or None)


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
    """One printed sheet: render, run the model on every view's tables, compare with the truth."""
    setup = _SETUP
    started = time.time()
    prints = {}
    outcomes, modelled = {}, 0.0
    for name, view in setup.views.items():
        settings = view.settings or setup.settings
        if repr(settings) not in prints:
            frames = [synth.render(settings, index, half) for half in (0, 1)]
            layouts = [synth.layout(settings, index, half) for half in (0, 1)]
            truths = [synth.truth(settings, layouts[point.half], point) for point in setup.points]
            expected = {job.number: region_expected(frames[job.half], job, setup.region_list)
                        for job in setup.regions}
            prints[repr(settings)] = frames, truths, expected
        frames, truths, expected = prints[repr(settings)]
        memories = [memory.copy() for memory in view.memories]
        began = time.time()
        output = sheet.run_sheet(index, [sheet.HalfInput.from_image(frame) for frame in frames], memories,
                                 settings.width, settings.height)
        modelled = max(modelled, time.time() - began)
        searches = [(point, truth, result, shift)
                    for point, truth, result, shift in zip(setup.points, truths, output.results, view.predicted)]
        regions = []
        for job in setup.regions:
            result = output.results[job.number]
            got = (result.evaluations, result.blanked, result.sum_t, result.sum_tt, result.sum_tp0)
            regions.append((job.number, result.status, got == expected[job.number]))
        outcomes[name] = (searches, regions)
    return index, outcomes, time.time() - started, modelled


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


def view_figures(setup, runs, name):
    """Errors, misses, per-sheet counts and region and CURVED counts of one view over all sheets."""
    errors, misses, per_sheet = [], [], []
    region_total = region_exact = curved_records = ok_flat = 0
    for index, outcomes, *_ in sorted(runs, key=lambda run: run[0]):
        searches, regions = outcomes[name]
        sheet_errors = []
        for point, truth, result, shift in searches:
            ok = result.status & 0xF == search.STATUS_OK
            position = (shift[0] + result.dx / 8, shift[1] + result.dy / 8)
            error = math.hypot(position[0] - truth[0], position[1] - truth[1]) if ok else math.inf
            errors.append(error)
            sheet_errors.append(error)
            curved_records += bool(result.status & search.CURVED)
            ok_flat += ok and not result.status & search.CURVED
            if error > TARGET_ERROR:
                template = setup.templates[result.number]
                target = (truth[0] - shift[0], truth[1] - shift[1])
                misses.append((index, result.number, point, truth, result, position,
                               classify(setup.settings, template, target, result), ncc(template, result), error))
        per_sheet.append((index, len(sheet_errors), sum(e <= TARGET_ERROR for e in sheet_errors)))
        region_total += len(regions)
        region_exact += sum(1 for _, status, same in regions if same and status == search.STATUS_OK)
    errors = np.array(errors)
    return dict(errors=errors, within=int((errors <= TARGET_ERROR).sum()), misses=misses, per_sheet=per_sheet,
                region_total=region_total, region_exact=region_exact, curved_records=curved_records, ok_flat=ok_flat)


def label_slopes(settings, indices, points):
    """Slope 2 c s of every search, sheet by sheet, for a bend left at the label's nominal column."""
    curvatures = [synth.label_curvatures(settings, half) for half in (0, 1)]
    slopes = []
    for index in indices:
        stamps = [synth.layout(settings, index, half) for half in (0, 1)]
        slopes += [2 * curvatures[p.half][p.stamp] * stamps[p.half][p.stamp].shift[0] for p in points]
    return np.abs(np.array(slopes))


def bend_tables(setup, runs, figures):
    """Misses of the flat, moving-bend and fixed-bend views by slope, bow and added rows, and their overlaps."""
    slopes = label_slopes(setup.settings, sorted(run[0] for run in runs), setup.points)
    sheets = len(runs)
    bows = np.tile(np.array(setup.bows), sheets)
    rows = np.tile(np.array(setup.rows_added), sheets)
    names = ("flat", "curved", "sheet_bend")
    lines = []
    for title, values, edges in (("Slope 2 c s of a fixed bend", slopes, SLOPE_EDGES),
                                 ("Largest bow over the lists, G0 pixels", bows, BOW_EDGES),
                                 ("G0 tile rows added by the term", rows, ROW_EDGES)):
        lines.append("")
        lines.append(f"| {title} | Searches | Misses, flat | Misses, bend with the label | Misses, bend fixed |")
        lines.append("|---|---|---|---|---|")
        for low, high in zip(edges[:-1], edges[1:]):
            chosen = (values >= low) & (values < high)
            if high == math.inf:
                label = f"{low:g} and above"
            elif isinstance(low, int):
                label = f"{low}"
            else:
                label = f"{low:g} to {high:g}"
            counts = [int((figures[name]["errors"][chosen] > TARGET_ERROR).sum()) for name in names]
            lines.append(f"| {label} | {int(chosen.sum())} | {counts[0]} | {counts[1]} | {counts[2]} |")
    flat, moving, fixed = ({miss[:2] for miss in figures[name]["misses"]} for name in names)
    lines.append("")
    lines.append(f"Misses in common (same sheet and job): bend fixed and bend with the label {len(fixed & moving)}, "
                 f"bend fixed and flat {len(fixed & flat)}, bend with the label and flat {len(moving & flat)}, "
                 f"all three {len(fixed & moving & flat)}")
    return lines


def cause_counts(misses):
    causes = {}
    for miss in misses:
        causes[miss[6]] = causes.get(miss[6], 0) + 1
    return sorted(causes.items(), key=lambda item: -item[1])


def report(setup, runs, command, elapsed):
    """Report text and the list of failed checks."""
    names = list(setup.views)
    figures = {name: view_figures(setup, runs, name) for name in names}
    main_view = figures[names[0]]
    errors = main_view["errors"]
    within = main_view["within"]
    share = within / len(errors)
    failed = []
    if share < TARGET_SHARE:
        failed.append(f"{100 * share:.2f}% within {TARGET_ERROR} pixel, target {100 * TARGET_SHARE:.0f}%")
    verdict = "met" if share >= TARGET_SHARE else "NOT met"
    lines = []

    lines.append(f"Command: {command}")
    lines.append(f"Commit: {commit_id()}")
    lines.append(f"Sheets: {len(runs)}, searches: {len(errors)}, region jobs: {main_view['region_total']}, "
                 f"wall time {elapsed:.0f} s, model time per sheet and view {max(run[3] for run in runs):.1f} s "
                 f"at most")
    if setup.bows:
        bows = np.array(setup.bows)
        lines.append(f"Label bows {setup.settings.bow[0]:g} to {setup.settings.bow[1]:g} G0 pixels over "
                     f"{setup.settings.bow_span:g} pixels of x; largest bow over a template's lists: median "
                     f"{np.median(bows):.2f}, largest {bows.max():.3f} G0 pixels (limit {select.BOW_LIMIT:g}); "
                     f"bend column: {setup.settings.bend_column}")
    lines.append("")
    lines.append(f"Tie-points within {TARGET_ERROR} G0 pixel of the truth: {within} of {len(errors)} "
                 f"({100 * share:.2f}%), target {100 * TARGET_SHARE:.0f}% {verdict}")
    finite = errors[np.isfinite(errors)]
    lines.append(f"Error median {np.median(finite):.3f}, 95th percentile {np.percentile(finite, 95):.3f}, "
                 f"99th percentile {np.percentile(finite, 99):.3f} G0 pixel, {int((~np.isfinite(errors)).sum())} "
                 f"searches without a position")
    lines.append(f"Region jobs equal to sums taken straight from the frame: {main_view['region_exact']} of "
                 f"{main_view['region_total']}")
    for name in names:
        if figures[name]["region_exact"] != figures[name]["region_total"]:
            failed.append(f"{name}: {figures[name]['region_total'] - figures[name]['region_exact']} region jobs differ")
    if "sheet_bend" in figures:
        fixed = figures["sheet_bend"]["within"] / len(figures["sheet_bend"]["errors"])
        if fixed < TARGET_SHARE:
            failed.append(f"bend fixed to the sheet: {100 * fixed:.2f}% within {TARGET_ERROR} pixel, "
                          f"target {100 * TARGET_SHARE:.0f}%")
        lines.append(f"With the bend fixed at each label's nominal column: {figures['sheet_bend']['within']} of "
                     f"{len(errors)} ({100 * fixed:.2f}%), target {100 * TARGET_SHARE:.0f}% "
                     f"{'met' if fixed >= TARGET_SHARE else 'NOT met'}")

    # views of the curved tables
    if len(names) > 1:
        affine = figures["affine"]["within"] / len(figures["affine"]["errors"])
        if affine > AFFINE_SHARE_LIMIT:
            failed.append(f"affine only {100 * affine:.2f}% within {TARGET_ERROR} pixel, above "
                          f"{100 * AFFINE_SHARE_LIMIT:.0f}%: the bows do not show the term")
        lines.append("")
        lines.append(f"Affine only must stay at or below {100 * AFFINE_SHARE_LIMIT:.0f}% within {TARGET_ERROR} "
                     f"pixel: {100 * affine:.2f}%, {'met' if affine <= AFFINE_SHARE_LIMIT else 'NOT met'}")
        lines.append("")
        lines.append("| Job tables | Within 0.25 G0 pixel | Share | Median error | Without a position | CURVED records |")
        lines.append("|---|---|---|---|---|---|")
        for name in names:
            view = figures[name]
            finite_view = view["errors"][np.isfinite(view["errors"])]
            lines.append(f"| {VIEW_TITLES[name]} | {view['within']} of {len(view['errors'])} | "
                         f"{100 * view['within'] / len(view['errors']):.2f}% | {np.median(finite_view):.3f} | "
                         f"{len(view['errors']) - len(finite_view)} | {view['curved_records']} |")
            if name in TERM_VIEWS and view["ok_flat"]:
                failed.append(f"{name}: {view['ok_flat']} OK records without CURVED")
            if name not in TERM_VIEWS and view["curved_records"]:
                failed.append(f"{name}: {view['curved_records']} CURVED records with K = 0")
        if "sheet_bend" in figures:
            lines += bend_tables(setup, runs, figures)
        for name in names[1:]:
            lines.append("")
            lines.append(f"| Cause, {VIEW_TITLES[name]} | Misses |")
            lines.append("|---|---|")
            for cause, count in cause_counts(figures[name]["misses"]):
                lines.append(f"| {cause} | {count} |")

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
    for index, total, good in main_view["per_sheet"]:
        lines.append(f"| {index} | {total} | {good} |")
    lines.append("")
    lines.append("| Cause | Misses |")
    lines.append("|---|---|")
    for cause, count in cause_counts(main_view["misses"]):
        lines.append(f"| {cause} | {count} |")
    lines.append("")
    lines.append("| Sheet | Job | Half | Stamp | Centre (x, y) | Truth | Result | Error | NCC | Cause |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|")
    for index, number, point, truth, result, position, cause, score, error in main_view["misses"]:
        lines.append(f"| {index} | {number} | {point.half} | {point.stamp} | ({point.nominal[0]:.0f}, "
                     f"{point.nominal[1]:.0f}) | ({truth[0]:.3f}, {truth[1]:.3f}) | "
                     f"({position[0]:.3f}, {position[1]:.3f}) | {error:.3f} | {score:.3f} | {cause} |")
    if failed:
        lines.append("")
        lines.extend(f"FAILED: {reason}" for reason in failed)
    return "\n".join(lines) + "\n", failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", default="tests/cases/sheets/full.json")
    parser.add_argument("--sheets", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=min(12, os.cpu_count() or 1))
    parser.add_argument("--out", default="build/model/accuracy")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=JSON",
                        help="override one of the settings, such as shift=0")
    args = parser.parse_args(argv)

    global _SETUP
    started = time.time()
    settings = synth.SheetSettings.load(args.settings)
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in {entry.name for entry in dataclasses.fields(settings)}:
            parser.error(f"--set {item}: no setting {name}")
        value = json.loads(value)
        settings = dataclasses.replace(settings, **{name: tuple(value) if isinstance(value, list) else value})
    _SETUP = build_setup(settings, args.jobs)
    context = multiprocessing.get_context("fork")
    with context.Pool(args.jobs) as pool:
        runs = []
        for run in pool.imap_unordered(run_one, range(args.sheets)):
            runs.append(run)
            print(f"sheet {run[0]} done in {run[2]:.1f} s, {run[3]:.1f} s at most in the model per view", flush=True)
    command = "python3 -m model.accuracy " + " ".join(argv if argv is not None else sys.argv[1:])
    text, failed = report(_SETUP, runs, command.strip(), time.time() - started)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.md"), "w") as handle:
        handle.write(text)
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
