#!/usr/bin/env python3
import argparse
import json
import sys

# Cells whose outputs start a path and whose inputs end one
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO"}
# Cells that add one logic level from every input to every output
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4"}


def load(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    if top not in modules:
        raise SystemExit(f"check_boundary: module {top} not in {path}")
    return modules[top]


def build_graph(module):
    fanout = {}      # bit -> [(cell name, output bits)] through combinational cells
    endpoints = {}   # bit -> [cell name and pin] where a sequential cell takes it
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        inputs = [b for p, bits in cell["connections"].items() if directions.get(p) == "input" for b in bits]
        outputs = [b for p, bits in cell["connections"].items() if directions.get(p) == "output" for b in bits]
        if kind in COMBINATIONAL:
            for bit in inputs:
                if isinstance(bit, int):
                    fanout.setdefault(bit, []).append((name, outputs))
        elif kind in SEQUENTIAL:
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            endpoints.setdefault(bit, []).append(f"{name}.{pin}")
        else:
            raise SystemExit(f"check_boundary: cell type {kind} of {name} is not known to this check")
    return fanout, endpoints


def port_bits(module, names):
    ports = module["ports"]
    bits = {}
    for name in names:
        if name not in ports:
            raise SystemExit(f"check_boundary: no port {name}")
        for index, bit in enumerate(ports[name]["bits"]):
            if isinstance(bit, int):
                bits[bit] = f"{name}[{index}]"
    return bits


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driven[bit] = (name, cell)
    return driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--inputs", nargs="*", default=[], help="ports whose paths must end at a flop")
    parser.add_argument("--outputs", nargs="*", default=[], help="ports whose paths must start at a flop")
    parser.add_argument("--sources", nargs="*", default=[], help="inputs that may start an output's path")
    parser.add_argument("--input-levels", type=int, default=1)
    parser.add_argument("--output-levels", type=int, default=1)
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    fanout, endpoints = build_graph(module)
    outputs = port_bits(module, args.outputs)
    failures = []

    # INPUTS TO FLOPS
    # Longest combinational path from each input bit, breadth first over levels.
    worst_in = 0
    for bit, label in port_bits(module, args.inputs).items():
        level = {bit: 0}
        frontier = [bit]
        while frontier:
            following = []
            for net in frontier:
                if net in outputs and f"{label} reaches output {outputs[net]} without a flop" not in failures:
                    failures.append(f"{label} reaches output {outputs[net]} without a flop")
                for _, outs in fanout.get(net, []):
                    for out in outs:
                        if isinstance(out, int) and level.get(out, -1) < level[net] + 1:
                            level[out] = level[net] + 1
                            if level[out] > 64:
                                raise SystemExit(f"check_boundary: loop behind {label}")
                            following.append(out)
            frontier = following
        deepest, where = 0, ""
        for net in level:
            if net in endpoints and level[net] > deepest:
                deepest, where = level[net], endpoints[net][0]
        worst_in = max(worst_in, deepest)
        if deepest > args.input_levels:
            failures.append(f"{label} passes {deepest} logic levels before {where}")

    # FLOPS TO OUTPUTS
    driven = drivers(module)
    sources = set(port_bits(module, args.sources))
    inputs_all = {b for p in module["ports"].values() if p["direction"] == "input" for b in p["bits"]}
    memo = {}

    def depth(bit, trail):
        if bit in memo:
            return memo[bit]
        if bit in trail:
            raise SystemExit("check_boundary: combinational loop")
        if bit in inputs_all:
            result = 0 if bit in sources else None
        elif bit not in driven:
            result = 0
        else:
            name, cell = driven[bit]
            if cell["type"] in SEQUENTIAL:
                result = 0
            else:
                directions = cell.get("port_directions", {})
                result = 0
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) != "input":
                        continue
                    for net in bits:
                        if isinstance(net, int):
                            below = depth(net, trail | {bit})
                            if below is None:
                                result = None
                                break
                            result = max(result, below + 1)
                    if result is None:
                        break
        memo[bit] = result
        return result

    sys.setrecursionlimit(100000)
    worst_out = 0
    for bit, label in outputs.items():
        levels = depth(bit, frozenset())
        if levels is None:
            failures.append(f"{label} depends on an input port without a flop")
            continue
        worst_out = max(worst_out, levels)
        if levels > args.output_levels:
            failures.append(f"{label} leaves {levels} logic levels after a flop")

    print(f"{args.top}: {len(port_bits(module, args.inputs))} input bits, worst {worst_in} levels to a flop; "
          f"{len(outputs)} output bits, worst {worst_out} levels from a flop "
          f"(limits {args.input_levels} and {args.output_levels})")
    for line in failures[:40]:
        print("  " + line)
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
