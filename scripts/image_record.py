#!/usr/bin/env python3
"""Bitstream hash and tool versions of one image, compared with an expected hash."""
import argparse
import hashlib
import pathlib
import subprocess
import sys

TOOLS = [
    ("yosys", ["yosys", "-V"]),
    ("nextpnr-ecp5", ["nextpnr-ecp5", "--version"]),
    ("ecppack", ["ecppack", "--version"]),
]


def tool_version(command):
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"image_record: {command[0]} did not answer: {error}")
    lines = [line.strip() for line in (run.stdout + run.stderr).splitlines() if "ersion" in line or "Yosys" in line]
    if not lines:
        raise SystemExit(f"image_record: no version line from {' '.join(command)}")
    return lines[-1]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("bitstream")
    parser.add_argument("--image", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--commit", default=None)
    parser.add_argument("--expect", default=None, help="sha256 of an earlier build of the same commit and tools")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tools", nargs="*", default=None, help="name=version pairs instead of asking the tools")
    args = parser.parse_args(argv)

    path = pathlib.Path(args.bitstream)
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"image_record: no bitstream at {path}")
    data = path.read_bytes()
    sha = hashlib.sha256(data).hexdigest()
    if args.tools is not None:
        versions = [tuple(pair.split("=", 1)) for pair in args.tools]
    else:
        versions = [(name, tool_version(command)) for name, command in TOOLS]
    commit = args.commit
    if commit is None:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True).stdout.strip()
        commit = (commit or "unknown") + (" with uncommitted changes" if dirty else "")

    lines = [f"| Item | Value |", "|---|---|",
             f"| image | {args.image} |", f"| tree when packed | {commit} |", f"| seed | {args.seed} |",
             f"| bitstream bytes | {len(data):,} |", f"| sha256 | {sha} |"]
    lines += [f"| {name} | {version} |" for name, version in versions]
    status = 0
    if args.expect:
        if args.expect.lower() == sha:
            lines.append(f"| expected sha256 | {args.expect}, same |")
        else:
            lines.append(f"| expected sha256 | {args.expect}, DIFFERENT |")
            status = 1
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if status:
        print(f"image_record: {path} has sha256 {sha}, expected {args.expect}", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
