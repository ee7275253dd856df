"""Share of RTL lines covered, from a verilator_coverage --write-info file."""

import sys


def main(argv):
    if len(argv) != 3:
        print("usage: coverage_share.py COVERAGE_INFO RTL_FOLDER")
        return 1
    info, folder = argv[1], argv[2].rstrip("/") + "/"
    files = {}
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = line[3:]
                current = files.setdefault(path, {}) if f"/{folder}" in f"/{path}" or path.startswith(folder) else None
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(count))
    if not files:
        print(f"no coverage lines under {folder} in {info}")
        return 1
    total = hit = 0
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        share = 100.0 * covered / len(lines) if lines else 100.0
        print(f"{share:6.1f}%  {covered:5d} of {len(lines):5d}  {path}")
    print(f"RTL line coverage: {100.0 * hit / total:.1f}% ({hit} of {total} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
