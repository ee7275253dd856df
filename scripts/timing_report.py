#!/usr/bin/env python3
import argparse
import json
import re
import sys


class ReportError(Exception):
    pass


# PLAN FIGURES
# Whole-image totals from the architecture plan with the curvature term (about
# 300 LUTs and one multiplier more per engine). FF has no planned figure.
RESOURCES = [
    ("LUT4", "TRELLIS_COMB", 53100),
    ("FF", "TRELLIS_FF", None),
    ("DP16KD", "DP16KD", 142),
    ("MULT18X18D", "MULT18X18D", 104),
    ("PLL", "EHXPLLL", 2),
    ("IO", "TRELLIS_IO", 156),
]

# nextpnr prints a missed clock as Warning with --timing-allow-fail and as ERROR
# without it.
FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
UTIL_LINE = re.compile(r"^Info:\s+([A-Z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock|path) ")


def read_log(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise ReportError(f"{path}: no 'Program finished normally' line, the log is cut short or the run failed")

    utilization = {}
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "Info: Device utilisation:")
    except StopIteration:
        raise ReportError(f"{path}: no 'Device utilisation' section")
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            break
        match = UTIL_LINE.match(line.replace("\t", " "))
        if not match:
            raise ReportError(f"{path}:{number + 1}: cannot parse utilisation line {line!r}")
        utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    fmax = {}
    for number, line in enumerate(lines, 1):
        if "Max frequency for clock" not in line:
            continue
        match = FMAX_LINE.match(line.strip())
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse frequency line {line!r}")
        # The last line per clock is the one after routing.
        fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if not fmax:
        raise ReportError(f"{path}: no 'Max frequency for clock' line")

    # nextpnr prints the hold count only when it is above zero, at the end of
    # the timing analysis of the routed design, so zero is read only where that
    # analysis is in the log.
    try:
        routed = next(i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete.")
    except StopIteration:
        raise ReportError(f"{path}: no 'Routing complete.' line, so there is no routed timing analysis")
    tail = lines[routed:]
    if not any(line.startswith("Info: Critical path report for clock ") for line in tail):
        raise ReportError(f"{path}: no critical path report after routing, so hold cannot be read")
    counts = [int(m.group(1)) for m in (HOLD_COUNT.match(line.strip()) for line in tail) if m]
    listed = sum(1 for line in tail if HOLD_PATH.match(line.strip()))
    if len(counts) > 1:
        raise ReportError(f"{path}: {len(counts)} hold count lines after routing, expected at most one")
    hold = counts[0] if counts else 0
    if hold == 0 and listed:
        raise ReportError(f"{path}: {listed} hold violation paths listed without a hold count line")
    if hold and listed != min(hold, 10):
        raise ReportError(f"{path}: hold count {hold} but {listed} violation paths listed")
    return utilization, fmax, hold


def read_json(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot read report ({error})")
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            raise ReportError(f"{path}: no '{section}' section")
    paths = []
    for entry in report["critical_paths"]:
        try:
            steps = entry["path"]
            delay = sum(float(step["delay"]) for step in steps)
            levels = sum(1 for step in steps if step["type"] == "logic")
            start = steps[0]["from"]["cell"]
            end = steps[-1]["to"]["cell"]
            paths.append({"from": entry["from"], "to": entry["to"], "delay": delay, "levels": levels,
                          "start": start, "end": end})
        except (KeyError, IndexError, TypeError, ValueError):
            raise ReportError(f"{path}: cannot parse a critical path entry")
    return report["fmax"], report["utilization"], paths


def short(name, width=48):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def run_section(seed, log_path, json_path, top):
    utilization, log_fmax, hold = read_log(log_path)
    fmax, json_utilization, paths = read_json(json_path)
    if set(fmax) != set(log_fmax):
        raise ReportError(f"{json_path}: clocks {sorted(fmax)} differ from the log's {sorted(log_fmax)}")
    for clock, (achieved, _, _) in log_fmax.items():
        if abs(float(fmax[clock]["achieved"]) - achieved) > 0.01:
            raise ReportError(f"{json_path}: {clock} reaches {float(fmax[clock]['achieved']):.2f} MHz "
                              f"but the log's last figure is {achieved:.2f} MHz, so they are not from one run")

    lines = [f"### Seed {seed}", "", f"Log `{log_path}`, report `{json_path}`.", ""]
    lines += ["| Clock | Achieved (MHz) | Constraint (MHz) | Setup |", "|---|---|---|---|"]
    verdicts = {}
    for clock in sorted(fmax):
        achieved = float(fmax[clock]["achieved"])
        constraint = float(fmax[clock]["constraint"])
        met = achieved >= constraint
        verdicts[clock] = (achieved, constraint, met)
        lines.append(f"| {clock} | {achieved:.2f} | {constraint:.2f} | {'met' if met else 'FAILED'} |")
    lines.append("")
    lines += [f"Hold: {hold} violations in the timing analysis of the routed design"
              f"{' (met)' if hold == 0 else ' (FAILED)'}.", ""]

    lines += ["| Resource | Used | Available | Plan | Used / plan |", "|---|---|---|---|---|"]
    for label, cell, plan in RESOURCES:
        if cell not in utilization:
            raise ReportError(f"{log_path}: no utilisation line for {cell}")
        used, available = utilization[cell]
        if cell in json_utilization and int(json_utilization[cell]["used"]) != used:
            raise ReportError(f"{json_path}: {cell} used {json_utilization[cell]['used']} differs from the log's {used}")
        ratio = f"{100.0 * used / plan:.0f}%" if plan else "-"
        lines.append(f"| {label} | {used:,} | {available:,} | {f'{plan:,}' if plan else '-'} | {ratio} |")
    lines.append("")

    lines += ["| From | To | Delay (ns) | Logic levels | Start | End |", "|---|---|---|---|---|---|"]
    for entry in sorted(paths, key=lambda p: -p["delay"])[:top]:
        lines.append(f"| {entry['from']} | {entry['to']} | {entry['delay']:.3f} | {entry['levels']} | "
                     f"`{short(entry['start'])}` | `{short(entry['end'])}` |")
    lines.append("")
    return lines, verdicts, hold


def main(argv=None):
    parser = argparse.ArgumentParser(description="Summarize nextpnr runs (one per seed) as Markdown.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("SEED", "LOG", "REPORT"),
                        help="seed, nextpnr log and --report JSON of one run")
    parser.add_argument("--top", type=int, default=5, help="critical paths listed per run")
    parser.add_argument("--title", default="Timing and utilization")
    parser.add_argument("--out", help="Markdown file to write, standard output if left out")
    parser.add_argument("--rule", choices=["all", "first-and-one"], default="all",
                        help="all: every run meets every clock and hold; first-and-one: the first run (the "
                             "committed seed) and at least one other do")
    args = parser.parse_args(argv)

    body = []
    summary = {}
    holds = []
    try:
        for seed, log_path, json_path in args.run:
            lines, verdicts, hold = run_section(seed, log_path, json_path, args.top)
            body += lines
            holds.append(hold)
            for clock, verdict in verdicts.items():
                summary.setdefault(clock, {})[seed] = verdict
    except ReportError as error:
        print(f"timing_report: {error}", file=sys.stderr)
        return 2

    seeds = [seed for seed, _, _ in args.run]
    run_met = [all(summary[clock][seed][2] for clock in summary if seed in summary[clock]) and hold == 0
               for seed, hold in zip(seeds, holds)]
    text = [f"## {args.title}", "",
            "Generated by `scripts/timing_report.py` from the runs listed below.", "",
            "| Clock | Constraint (MHz) | " + " | ".join(f"Seed {s} (MHz)" for s in seeds) + " | Seeds met |",
            "|---|---|" + "---|" * len(seeds) + "---|"]
    all_met = True
    for clock in sorted(summary):
        row = summary[clock]
        constraint = max(v[1] for v in row.values())
        met = sum(1 for v in row.values() if v[2])
        all_met &= met == len(seeds)
        cells = [f"{row[s][0]:.2f}" + ("" if row[s][2] else " (fail)") if s in row else "missing" for s in seeds]
        text.append(f"| {clock} | {constraint:.2f} | " + " | ".join(cells) + f" | {met} of {len(seeds)} |")
    text.append("| hold violations | 0 | " + " | ".join(str(h) + ("" if h == 0 else " (fail)") for h in holds)
                + f" | {sum(1 for h in holds if h == 0)} of {len(seeds)} |")
    text.append("")
    all_met &= all(h == 0 for h in holds)
    if args.rule == "first-and-one":
        others = [seed for seed, met in zip(seeds[1:], run_met[1:]) if met]
        passed = run_met[0] and len(others) >= 1
        text += [f"Rule: the committed seed {seeds[0]} and at least one other meet every clock and hold. "
                 f"Seed {seeds[0]} {'meets' if run_met[0] else 'does not meet'} them; "
                 f"{'seeds ' + ', '.join(others) + ' meet' if others else 'no other seed meets'} them: "
                 f"{'met' if passed else 'NOT MET'}.", ""]
    else:
        passed = all_met
    text += body
    output = "\n".join(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    else:
        print(output)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
