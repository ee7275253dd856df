#!/usr/bin/env python3
"""Pins, constraints, ports and PLL settings of the upgrade image against the golden commit."""
import argparse
import json
import subprocess
import sys

CONSTRAINTS = ["constraints/flufftail.lpf", "constraints/ports.txt"]


def committed(commit, path):
    run = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    if run.returncode != 0:
        raise SystemExit(f"check_unchanged: cannot read {path} at {commit}: {run.stderr.decode().strip()}")
    return run.stdout


def top_module(path):
    try:
        with open(path) as f:
            design = json.load(f)
    except (OSError, ValueError) as error:
        raise SystemExit(f"check_unchanged: cannot read netlist {path}: {error}")
    top = [m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise SystemExit(f"check_unchanged: {path} has {len(top)} top modules")
    return top[0]


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def plls(module):
    found = {name: cell["parameters"] for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL"}
    if not found:
        raise SystemExit("check_unchanged: no EHXPLLL in a netlist")
    return found


def compare(what, golden, upgrade, lines):
    differences = []
    for key in sorted(set(golden) | set(upgrade)):
        if golden.get(key) != upgrade.get(key):
            differences.append(f"{what} {key}: {golden.get(key)} at the golden commit, {upgrade.get(key)} now")
    lines.append(f"{what}: {len(golden)} at the golden commit, {len(upgrade)} now, {len(differences)} differ")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--golden-netlist", help="netlist synthesized from the golden commit")
    parser.add_argument("--netlist", help="netlist of the upgrade image")
    parser.add_argument("--root", default=".", help="checkout whose constraint files are compared")
    args = parser.parse_args(argv)
    if bool(args.golden_netlist) != bool(args.netlist):
        raise SystemExit("check_unchanged: give both netlists or neither")

    lines, differences = [], []
    for path in CONSTRAINTS:
        try:
            with open(f"{args.root}/{path}", "rb") as f:
                now = f.read()
        except OSError as error:
            raise SystemExit(f"check_unchanged: {error}")
        same = now == committed(args.commit, path)
        lines.append(f"{path}: {'same as' if same else 'DIFFERS from'} {args.commit}")
        if not same:
            differences.append(f"{path} differs from {args.commit}")

    if args.netlist:
        golden, upgrade = top_module(args.golden_netlist), top_module(args.netlist)
        differences += compare("port", ports(golden), ports(upgrade), lines)
        golden_plls, upgrade_plls = plls(golden), plls(upgrade)
        differences += compare("PLL", {name: json.dumps(p, sort_keys=True) for name, p in golden_plls.items()},
                               {name: json.dumps(p, sort_keys=True) for name, p in upgrade_plls.items()}, lines)
    else:
        lines.append("netlists: not compared (constraint files only)")

    print("\n".join(lines))
    for line in differences:
        print(f"FAIL {line}")
    if differences:
        return 1
    print(f"check_unchanged: PASS against {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
