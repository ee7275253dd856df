#!/usr/bin/env python3
"""Planted-fault checks: draw faulty lines into a table, then show that the checks catch each."""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import resource
import shlex
import shutil
import signal
import subprocess
import sys
import tempfile
import time

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "anchor", "operator", "check", "state", "note", "origin"]
FILE_LIST = "rtl/files.f"

# OPERATORS
# Each takes a line and returns the faulty line, or None where it does not apply.
COMPARE_SWAP = [(">=", ">"), ("<=", "<"), ("==", "!="), ("!=", "=="), (">", ">="), ("<", "<=")]


def compare_flip(line):
    code = line.split("//")[0]
    for old, new in COMPARE_SWAP:
        for match in re.finditer(re.escape(old), code):
            start, end = match.span()
            before = code[start - 1] if start else " "
            after = code[end] if end < len(code) else " "
            if before in "<>=!" or after in "<>=":
                continue
            # A <= outside parentheses is a nonblocking assignment.
            if old == "<=" and code[:start].count("(") <= code[:start].count(")"):
                continue
            return line[:start] + new + line[end:]
    return None


def constant_step(line):
    code = line.split("//")[0]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w.'])", code)
    if not match:
        return None
    value = int(match.group(1))
    return line[:match.start()] + str(value + 1) + line[match.end():]


def logic_swap(line):
    code = line.split("//")[0]
    for old, new in (("&&", "||"), ("||", "&&")):
        index = code.find(old)
        if index >= 0:
            return line[:index] + new + line[index + 2:]
    return None


def bit_flip(line):
    code = line.split("//")[0]
    for old, new in (("1'b1", "1'b0"), ("1'b0", "1'b1")):
        index = code.find(old)
        if index >= 0:
            return line[:index] + new + line[index + 4:]
    return None


def literal_reverse(line):
    code = line.split("//")[0]
    for match in re.finditer(r"\d+'b([01]+)", code):
        digits = match.group(1)
        if digits != digits[::-1]:
            return line[:match.start(1)] + digits[::-1] + line[match.end(1):]
    return None


def lpf_site(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


def lpf_standard(line):
    swaps = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in swaps:
        return None
    return line[:match.start(1)] + swaps[match.group(1)] + line[match.end(1):]


OPERATORS = {
    "compare_flip": compare_flip,
    "constant_step": constant_step,
    "logic_swap": logic_swap,
    "bit_flip": bit_flip,
    "literal_reverse": literal_reverse,
    "lpf_site": lpf_site,
    "lpf_standard": lpf_standard,
}
RTL_OPERATORS = ["compare_flip", "constant_step", "logic_swap", "bit_flip", "literal_reverse"]
LPF_OPERATORS = ["lpf_site", "lpf_standard"]

# CHECKS
# The cheapest check that runs each file. Files without a unit bench of their
# own fall to the top-level smoke test.
UNIT_CHECKS = {
    "camera": "camera-test",
    "common": "tiles-test",
    "engine": "engine-test",
    "eth": "eth-test",
    "flash": "flash-test",
    "pyramid": "pyramid-test",
    "sched": "sched-test",
    "sdram": "sdram-test",
    "tiles": "tiles-test",
}
FILE_CHECKS = {
    "rtl/top/bad_line_map.sv": "glue-test",
    "rtl/top/value_snapshot.sv": "tiles-test",
}
TOP_CHECK = "top-test TOP_CI_TESTS=top_short TOP_TB_JOBS=4"

# The longest checks start first, so that they overlap the short ones.
SLOW_FIRST = ["top-test", "eth-test", "sdram-test", "flash", "engine-test", "sched-test", "camera-test", "tiles-test"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        rows = [r for r in csv.DictReader(f, delimiter="\t")]
    for row in rows:
        row["origin"] = row.get("origin") or ""
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# A bare declaration is left out of the draw. Its only fault is a wider
# vector, which is zero-extended at every use and so nearly always equivalent.
DECLARATION = re.compile(r"^(input|output|inout|logic|reg|wire|bit|int|[a-z_]+_t)\b[^=]*[;,]?$")


def candidates(path, operators):
    """Every line of a file that takes at least one operator, with the operators that apply."""
    with open(path) as f:
        lines = f.read().splitlines()
    texts = [line.split("//")[0].strip() for line in lines]
    found = []
    for line, text in zip(lines, texts):
        if not text or text.startswith(("/*", "*", "#", "`")) or DECLARATION.match(text):
            continue
        if [other.strip() for other in lines].count(line.strip()) != 1:
            continue
        applying = [name for name in operators if OPERATORS[name](line) is not None]
        if applying:
            found.append((line.strip(), applying))
    return found


def lines_added_by(path, revision):
    """The lines of a file that git blame gives to one commit."""
    commit = subprocess.run(["git", "rev-parse", "--verify", f"{revision}^{{commit}}"],
                            capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit(f"mutate.py: no commit {revision}")
    blame = subprocess.run(["git", "blame", "--line-porcelain", "--", path],
                           capture_output=True, text=True, check=True).stdout
    found = set()
    owner = None
    for line in blame.splitlines():
        if line.startswith("\t"):
            if owner == commit.stdout.strip():
                found.add(line[1:].strip())
        elif re.match(r"^[0-9a-f]{40} ", line):
            owner = line.split()[0]
    return found


def unit_files():
    units = {}
    with open(FILE_LIST) as f:
        for name in f.read().split():
            parts = name.split("/")
            if len(parts) == 3 and parts[0] == "rtl":
                units.setdefault(parts[1], []).append(name)
    return units


def check_for(path):
    if path in FILE_CHECKS:
        return FILE_CHECKS[path]
    return UNIT_CHECKS.get(path.split("/")[1], TOP_CHECK)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(r["file"], r["anchor"], r["operator"]) for r in rows}
    if args.file:
        groups = [(" ".join(args.file), args.file)]
    else:
        units = unit_files()
        wanted = args.unit or sorted(units)
        missing = [u for u in wanted if u not in units]
        if missing:
            sys.exit(f"mutate.py: no file of {FILE_LIST} in rtl/{missing[0]}")
        groups = [(u, units[u]) for u in wanted]

    # Each unit draws a line among all lines of its files that take an
    # operator, then one operator among those that apply to that line.
    for group, files in groups:
        lines = []
        for path in files:
            operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
            added = lines_added_by(path, args.added_by) if args.added_by else None
            for text, applying in candidates(path, operators):
                if added is not None and text not in added:
                    continue
                if args.match and not re.search(args.match, text):
                    continue
                free = [op for op in applying if (path, text, op) not in taken]
                if free:
                    lines.append((path, text, free))
        for _ in range(args.count):
            if not lines:
                sys.exit(f"mutate.py: no line of {group} takes an operator")
            path, text, free = lines.pop(rng.randrange(len(lines)))
            operator = free[rng.randrange(len(free))]
            taken.add((path, text, operator))
            check = args.check or check_for(path)
            rows.append({"id": str(len(rows) + 1), "file": path, "anchor": text, "operator": operator,
                         "check": check, "state": "active", "note": "", "origin": f"draw seed {args.seed}"})
            print(f"drew {rows[-1]['id']}: {path}: {operator}: {text}")
    write_table(rows)


def planted(text, row):
    """The text of a row's file with its fault, and the faulty line."""
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"row {row['id']}: anchor found {len(hits)} times in {row['file']}")
    faulty = OPERATORS[row["operator"]](lines[hits[0]])
    if faulty is None:
        raise RuntimeError(f"row {row['id']}: operator no longer applies")
    lines[hits[0]] = faulty
    return "\n".join(lines), faulty.strip()


def apply(root, row):
    path = os.path.join(root, row["file"])
    with open(path) as f:
        text, faulty = planted(f.read(), row)
    with open(path, "w") as f:
        f.write(text)
    return faulty


def plant(args):
    """Print one row's file with its fault, whatever the row's state, for checks that compare the two."""
    rows = [r for r in read_table() if r["id"] == args.row]
    if not rows:
        sys.exit(f"mutate.py: no row {args.row} in the table")
    with open(rows[0]["file"]) as f:
        try:
            text, _ = planted(f.read(), rows[0])
        except RuntimeError as error:
            sys.exit(f"mutate.py: {error}")
    sys.stdout.write(text)


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    for name in files.decode().split("\0"):
        if not name or not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = [r for r in read_table() if r["state"] == "active"]
    if len(rows) < 3:
        sys.exit("mutate.py: fewer than three active planted faults in the table")
    if not any(r["file"].endswith(".lpf") or r["file"].startswith("flow/") for r in rows):
        sys.exit("mutate.py: no planted fault in constraints or flow settings")
    # Each fault runs in its own copy of the tree, several at a time.
    def check(row):
        with tempfile.TemporaryDirectory(prefix="mutant") as root:
            copy_tree(root)
            faulty = apply(root, row)
            # A BUILD given to the make that runs this script reaches the
            # checks through MAKEFLAGS and would put every row in one build
            # folder, so the make variables are dropped and BUILD is given again.
            build = os.path.join(root, "build")
            env = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
            env["BUILD"] = build
            # A check is a make target with its variables, or a command of the tree.
            words = shlex.split(row["check"])
            command = words if "/" in words[0] else ["make", "-C", root, f"BUILD={build}"] + words
            start = time.monotonic()
            # The check runs in its own process group, so a time-out stops
            # every simulator and compiler below it.
            process = subprocess.Popen(command, cwd=root, env=env, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            try:
                output, _ = process.communicate(timeout=args.timeout)
                status = process.returncode
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                output, _ = process.communicate()
                status = None
            return row, faulty, status, output, time.monotonic() - start

    def rank(row):
        name = row["check"].split()[0]
        return next((i for i, slow in enumerate(SLOW_FIRST) if slow in name), len(SLOW_FIRST))

    if args.rows:
        rows = [r for r in rows if r["id"] in args.rows]
        if len(rows) != len(args.rows):
            sys.exit("mutate.py: a row named is not active in the table")
    rows.sort(key=rank)
    logs = os.path.join(os.environ.get("BUILD", "build"), "mutants")
    os.makedirs(logs, exist_ok=True)
    start = time.monotonic()

    # A check that times out has not shown the fault, so the row fails.
    survived = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, faulty, status, output, seconds in pool.map(check, rows):
            caught = status not in (0, None)
            survived += not caught
            verdict = "caught" if caught else "TIMED OUT" if status is None else "MISSED"
            with open(os.path.join(logs, f"row{row['id']}.log"), "wb") as log:
                log.write(output)
            print(f"fault {row['id']} {verdict} by {row['check']} in {seconds:.0f} s: {row['file']}: {faulty}",
                  flush=True)
            if not caught:
                print(output.decode(errors="replace")[-2000:])
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"{len(rows) - survived} passed, {survived} failed, {time.monotonic() - start:.0f} s, "
          f"{usage.ru_utime + usage.ru_stime:.0f} CPU s")
    sys.exit(1 if survived else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("draw")
    p.add_argument("--seed", type=int, required=True)
    p.add_argument("--count", type=int, default=1, help="rows per unit")
    p.add_argument("--unit", action="append", help="unit directory under rtl/, all if none")
    p.add_argument("--file", action="append",
                   help="a file instead of the units, such as the LPF; several files form one group")
    p.add_argument("--match", help="only lines that this regular expression finds, such as one group of lines")
    p.add_argument("--check", help="check of the new rows, by default the unit's own")
    p.add_argument("--added-by", help="only lines that git blame gives to this commit")
    p.set_defaults(func=draw)
    p = sub.add_parser("plant")
    p.add_argument("row", help="row id")
    p.set_defaults(func=plant)
    p = sub.add_parser("run")
    p.add_argument("--timeout", type=int, default=1200)
    p.add_argument("--jobs", type=int, default=4)
    p.add_argument("rows", nargs="*", help="row ids, all active rows if none")
    p.set_defaults(func=run)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
