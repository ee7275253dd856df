#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        h.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as f:
            h.update(f.read())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage.py: no command")
    missing = [p for p in args.inputs if not os.path.isfile(p)]
    if missing:
        sys.exit(f"stage.py: {args.name}: missing input {missing[0]}")

    stamp = os.path.join(os.environ.get("BUILD", "build"), "stamps", args.name)
    key = digest(args.inputs, command)
    if os.path.isfile(stamp) and open(stamp).read().strip() == key \
            and all(os.path.exists(p) for p in args.outputs):
        print(f"{args.name}: inputs unchanged, kept {len(args.outputs)} result(s)")
        return

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    absent = [p for p in args.outputs if not os.path.exists(p)]
    if absent:
        sys.exit(f"stage.py: {args.name}: command left no {absent[0]}")
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as f:
        f.write(key + "\n")


if __name__ == "__main__":
    main()
