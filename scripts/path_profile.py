#!/usr/bin/env python3
"""Every failing register-to-register path of a routed image, grouped by unit.

nextpnr reports only the worst path of each clock. This script rebuilds the
arrival time of every endpoint of one clock from the routed netlist
(--write) and the routed delay of every arc (flow/arc_delays.py), so that
all endpoints below the constraint can be counted and grouped by the units
that launch and capture them. Logic cell delays are those that nextpnr-ecp5 takes from the Trellis
timing database for grade 8, split into the halves of a slice as nextpnr
splits them, and every logic arc of nextpnr's own report must match them.
The run fails when the database cannot be read, when a report arc differs
from it, when an arc has no routed delay or when the worst path found
differs from nextpnr's own figure by more than 3%.
"""

import argparse
import collections
import json
import os
import re
import shutil
import sys

# CELL DELAYS (ns)
CLK_TO_Q = {"TRELLIS_FF": 0.395, "DP16KD": 4.263, "MULT18X18D": 0.395}
SETUP = {"CE": 0.0, "DI": 0.0, "M": 0.0, "LSR": 0.287, "WRE": 0.266, "WAD0": 0.266,
         "WAD1": 0.266, "WAD2": 0.266, "WAD3": 0.266, "WD": 0.266}
RAM_SETUP = 0.256
IOLOGIC = ("IOLOGIC", "SIOLOGIC")
IOLOGIC_SETUP = 0.1
MULT_COMB = 3.5         # assumed, an unregistered multiplier
AGREEMENT = 0.03        # worst path against nextpnr's figure
ARC_TOLERANCE = 0.0005  # report arc against the table, ns
SPEED = "speed_8"

COMB_IN = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB")
COMB_OUT = ("F", "OFX", "FCO")
RAMW_PORTS = ("WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE")


def fail(message):
    print(f"path_profile: {message}", file=sys.stderr)
    sys.exit(1)


def database_dir(given):
    if given:
        return given
    candidates = []
    ecppack = shutil.which("ecppack")
    if ecppack:
        candidates.append(os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis", "database"))
    candidates += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for path in candidates:
        if os.path.isfile(os.path.join(path, "ECP5", "timing", SPEED, "cells.json")):
            return path
    fail("no Trellis timing database found (give --timing-db)")


def comb_tables(database):
    """Logic arcs of TRELLIS_COMB and of both carry halves, in ns, as nextpnr imports them."""
    path = os.path.join(database, "ECP5", "timing", SPEED, "cells.json")
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    for kind in ("SLOGICB", "SCCU2C"):
        if kind not in cells:
            fail(f"{path} has no {kind} cell")
        arcs[kind] = {}
        for entry in cells[kind]:
            if entry.get("type") == "IOPath":
                # nextpnr takes the slow corner as the smaller of rise and fall
                delay = min(entry["rising"][2], entry["falling"][2]) / 1000.0
                arcs[kind][(entry["from_pin"], entry["to_pin"])] = delay

    def arc(kind, source, sink):
        if (source, sink) not in arcs[kind]:
            fail(f"{path}: {kind} has no arc {source} to {sink}")
        return arcs[kind][(source, sink)]

    logic, carry0, carry1 = {}, {}, {}
    for pin in "ABCD":
        logic[(pin, "F")] = arc("SLOGICB", pin + "0", "F0")
        logic[(pin, "OFX")] = arc("SLOGICB", pin + "0", "OFX0")
        carry0[(pin, "F")] = arc("SCCU2C", pin + "0", "F0")
        carry0[(pin, "FCO")] = arc("SCCU2C", pin + "0", "FCO")
        carry1[(pin, "F")] = arc("SCCU2C", pin + "1", "F1")
        carry1[(pin, "FCO")] = arc("SCCU2C", pin + "1", "FCO")
    logic[("M", "OFX")] = arc("SLOGICB", "M0", "OFX0")
    logic[("F1", "OFX")] = arc("SLOGICB", "A1", "OFX0") - arc("SLOGICB", "A1", "F1")
    logic[("FXA", "OFX")] = arc("SLOGICB", "FXA", "OFX1")
    logic[("FXB", "OFX")] = arc("SLOGICB", "FXB", "OFX1")
    # The slice's carry runs through its lower half, so the upper half adds
    # nothing to FCO and its sum output lacks the lower half's carry delay.
    carry0[("FCI", "F")] = arc("SCCU2C", "FCI", "F0")
    carry0[("FCI", "FCO")] = arc("SCCU2C", "FCI", "FCO")
    carry1[("FCI", "F")] = arc("SCCU2C", "FCI", "F1") - arc("SCCU2C", "FCI", "FCO")
    carry1[("FCI", "FCO")] = 0.0
    return {"LOGIC": logic, "CARRY0": carry0, "CARRY1": carry1}


def comb_kind(name, cell):
    """Which table a TRELLIS_COMB takes: LOGIC, or the carry half of its placed BEL."""
    if str(cell["parameters"].get("MODE", "LOGIC")).strip() != "CCU2":
        return "LOGIC"
    bel = str(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    found = re.search(r"\.K([01])$", bel)
    if not found:
        fail(f"carry cell {name} has no placed slice half (NEXTPNR_BEL {bel!r})")
    return "CARRY" + found.group(1)


def check_report_arcs(cells, report, tables):
    """Every logic arc of a TRELLIS_COMB in nextpnr's report against the table."""
    checked, wrong = 0, []
    for path in report.get("critical_paths", []):
        for step in path.get("path", []):
            if step.get("type") != "logic":
                continue
            name = step["from"]["cell"]
            if name not in cells or cells[name]["type"] != "TRELLIS_COMB":
                continue
            kind = comb_kind(name, cells[name])
            key = (step["from"]["port"], step["to"]["port"])
            table = tables[kind].get(key)
            checked += 1
            if table is None or abs(table - step["delay"]) > ARC_TOLERANCE:
                wrong.append(f"{name}.{key[0]} to {key[1]} ({kind}): report {step['delay']:.3f} ns, "
                             f"table {'none' if table is None else f'{table:.3f} ns'}")
    return checked, wrong


def unit_of(cell, depth):
    name = re.split(r"_TRELLIS|\$|_LUT4|_CCU2C", cell)[0]
    parts = [p for p in re.findall(r"[^.\[]+(?:\[[^\]]*\])?", name) if p]
    parts = [p for p in parts[:-1] if not p.isdigit()]
    return ".".join(parts[:depth]) if parts else "(top)"


def load(routed_path, report_path, arcs_path):
    with open(routed_path) as handle:
        routed = json.load(handle)
    with open(arcs_path) as handle:
        arcs = json.load(handle)
    if not arcs.get("arcs"):
        fail(f"{arcs_path} holds no arcs")
    with open(report_path) as handle:
        report = json.load(handle)
    if "fmax" not in report:
        fail(f"{report_path} has no 'fmax' section")
    modules = list(routed.get("modules", {}).values())
    if len(modules) != 1:
        fail(f"{routed_path} must hold exactly one module")
    return modules[0], report, arcs


def build(module, arcs):
    cells = module["cells"]
    bit_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or len(name) < len(bit_name[bit])):
                bit_name[bit] = name

    # routed arc delays
    arc = {}
    for driver, port, sink, sink_port, delay in arcs["arcs"]:
        arc[(driver, port, sink, sink_port)] = delay

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell["port_directions"]
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    clock_of = {}
    for name, cell in cells.items():
        for port in ("CLK", "WCK", "CLKA", "CLKB", "CLK0"):
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                clock_of[(name, port)] = bit_name.get(bits[0], "?")
    return cells, drivers, sinks, arc, clock_of


def clock_net(clock_of, cell, ports):
    for port in ports:
        if (cell, port) in clock_of:
            return clock_of[(cell, port)]
    return None


def comb_cells(cells):
    """Combinational cells and the inputs that reach their outputs."""
    comb = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB":
            comb[name] = COMB_IN
        elif cell["type"] == "MULT18X18D" and all(
                cell["parameters"].get(p, "NONE").strip() == "NONE"
                for p in ("REG_INPUTA_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")):
            comb[name] = tuple(p for p, d in cell["port_directions"].items() if d == "input")
    return comb


def order_of(cells, comb, drivers):
    needs = {name: set() for name in comb}
    users = collections.defaultdict(set)
    for name, inputs in comb.items():
        for port in inputs:
            for bit in cells[name]["connections"].get(port, ()):
                if isinstance(bit, int) and bit in drivers and drivers[bit][0] in comb and drivers[bit][0] != name:
                    needs[name].add(drivers[bit][0])
                    users[drivers[bit][0]].add(name)
    ready = collections.deque(n for n, s in needs.items() if not s)
    order, cut = [], 0
    while len(order) < len(comb):
        if not ready:
            # loop: take the waiting cell with the fewest open inputs
            name = min((n for n, s in needs.items() if s), key=lambda n: len(needs[n]))
            needs[name].clear()
            ready.append(name)
            cut += 1
        name = ready.popleft()
        order.append(name)
        needs[name] = None
        for user in users[name]:
            if needs[user]:
                needs[user].discard(name)
                if not needs[user]:
                    ready.append(user)
    return order, cut


def analyse(cells, drivers, sinks, arc, clock_of, clock, period, comb, order, tables, kinds):
    """Arrival times from every start point of `clock` (longest path)."""
    arrival = {}            # (cell, output port) -> (time, input node)
    best_in = {}            # (cell, input port) -> (time, output node)
    missing = 0

    def is_clock(net):
        return net is not None and re.sub(r"^\$glbnet\$", "", net).split("$")[0] == clock

    def push(node):
        nonlocal missing
        cell, port = node
        time = arrival[node][0]
        for bit in cells[cell]["connections"][port]:
            if not isinstance(bit, int):
                continue
            for sink in sinks.get(bit, ()):
                key = (cell, port, sink[0], sink[1])
                if key not in arc:
                    missing += 1
                at = time + arc.get(key, 0.0)
                if at > best_in.get(sink, (-1.0,))[0]:
                    best_in[sink] = (at, node)

    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF" and is_clock(clock_net(clock_of, name, ("CLK",))):
            if cell["connections"].get("Q"):
                arrival[(name, "Q")] = (CLK_TO_Q["TRELLIS_FF"], None)
        elif kind == "DP16KD":
            for port, direction in cell["port_directions"].items():
                if direction != "output" or not cell["connections"].get(port):
                    continue
                side = "A" if port.startswith("DOA") else "B"
                mode = cell["parameters"].get("REGMODE_" + side, "NOREG").strip()
                if is_clock(clock_net(clock_of, name, ("CLK" + side,))):
                    arrival[(name, port)] = (0.395 if mode == "OUTREG" else CLK_TO_Q["DP16KD"], None)
        elif kind in IOLOGIC and is_clock(clock_net(clock_of, name, ("CLK",))):
            for port in ("INFF", "RXDATA0", "RXDATA1"):
                if cell["connections"].get(port):
                    arrival[(name, port)] = (CLK_TO_Q["TRELLIS_FF"], None)
        elif kind == "MULT18X18D" and name not in comb:
            if is_clock(clock_net(clock_of, name, ("CLK0",))):
                for port, direction in cell["port_directions"].items():
                    if direction == "output" and cell["connections"].get(port):
                        arrival[(name, port)] = (CLK_TO_Q["MULT18X18D"], None)
    for node in list(arrival):
        push(node)

    for name in order:
        cell = cells[name]
        inputs = comb[name]
        if cell["type"] == "MULT18X18D":
            worst = max(((best_in[(name, p)][0] + MULT_COMB, (name, p)) for p in inputs if (name, p) in best_in),
                        default=None)
            if worst is None:
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "output" and cell["connections"].get(port):
                    arrival[(name, port)] = worst
                    push((name, port))
            continue
        table = tables[kinds[name]]
        for out in COMB_OUT:
            if not cell["connections"].get(out):
                continue
            worst = None
            for inp in inputs:
                if (inp, out) in table and (name, inp) in best_in:
                    value = best_in[(name, inp)][0] + table[(inp, out)]
                    if worst is None or value > worst[0]:
                        worst = (value, (name, inp))
            if worst is not None:
                arrival[(name, out)] = worst
                push((name, out))

    endpoints = [node for node in best_in if not (node[0] in comb and node[1] in comb[node[0]])]
    return arrival, best_in, endpoints, missing


def finish(cells, clock_of, clock, period, arrival, best_in, endpoints):
    """Slack of every endpoint captured by `clock`."""
    results = {}
    for cell, port in set(endpoints):
        kind = cells[cell]["type"]
        if kind == "TRELLIS_FF":
            capture = clock_net(clock_of, cell, ("CLK",))
            setup = SETUP.get(port, 0.0)
        elif kind == "TRELLIS_COMB":
            capture = clock_net(clock_of, cell, ("WCK",))
            setup = SETUP.get(port, 0.266)
        elif kind == "DP16KD":
            side = "CLKA" if port.endswith("A") or re.match(r"(DI|AD|CS)A", port) or port in ("CEA", "OCEA", "WEA", "RSTA") else "CLKB"
            capture = clock_net(clock_of, cell, (side,))
            setup = RAM_SETUP
        elif kind == "MULT18X18D":
            capture = clock_net(clock_of, cell, ("CLK0",))
            setup = RAM_SETUP
        elif kind in IOLOGIC:
            capture = clock_net(clock_of, cell, ("CLK",))
            setup = IOLOGIC_SETUP
        else:
            continue
        if capture is None or re.sub(r"^\$glbnet\$", "", capture).split("$")[0] != clock:
            continue
        at = best_in[(cell, port)][0]
        results[(cell, port)] = period - at - setup
    return results


def trace(arrival, best_in, endpoint):
    chain = [endpoint]
    node = best_in[endpoint][1]
    while node is not None:
        chain.append(node)
        previous = arrival.get(node, (0, None))[1]
        if previous is None:
            break
        chain.append(previous)
        node = best_in.get(previous, (0, None))[1]
    return list(reversed(chain))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("arcs", help="routed arc delays from flow/arc_delays.py")
    parser.add_argument("--clock", action="append", required=True, help="clock net name, e.g. sys_clk")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--paths", type=int, default=12, help="worst distinct paths listed per clock")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="also group endpoints whose slack is below this many ns")
    parser.add_argument("--out", help="markdown summary")
    parser.add_argument("--timing-db", help="Trellis database folder (default: beside ecppack, then the usual places)")
    args = parser.parse_args()

    module, report, arcs = load(args.routed, args.report, args.arcs)
    tables = comb_tables(database_dir(args.timing_db))
    cells, drivers, sinks, arc, clock_of = build(module, arcs)
    comb = comb_cells(cells)
    kinds = {name: comb_kind(name, cells[name]) for name in comb if cells[name]["type"] == "TRELLIS_COMB"}
    order, cut = order_of(cells, comb, drivers)
    checked, wrong = check_report_arcs(cells, report, tables)
    if not checked:
        fail(f"{args.report} lists no logic arc to check the cell delays against")
    lines = [f"Cell delays: {checked} logic arcs of nextpnr's report checked against the timing database, "
             f"{len(wrong)} differ.\n"]
    lines += [f"    {line}" for line in wrong]
    if wrong:
        lines.append("")
    status = 1 if wrong else 0
    for clock in args.clock:
        key = next((k for k in report["fmax"] if re.sub(r"^\$glbnet\$", "", k).split("$")[0] == clock), None)
        if key is None:
            fail(f"clock {clock} is not in the report's fmax section")
        period = 1000.0 / report["fmax"][key]["constraint"]
        arrival, best_in, endpoints, missing = analyse(cells, drivers, sinks, arc, clock_of, clock, period,
                                                       comb, order, tables, kinds)
        slack = finish(cells, clock_of, clock, period, arrival, best_in, endpoints)
        if not slack:
            fail(f"no endpoint of {clock} was found")
        worst = min(slack.values())
        achieved = 1000.0 / (period - worst)
        reported = report["fmax"][key]["achieved"]
        agree = abs(achieved - reported) / reported <= AGREEMENT
        failing = {k: v for k, v in slack.items() if v < 0}
        listed = {k: v for k, v in slack.items() if v < args.margin}

        groups = collections.defaultdict(lambda: [0, float("inf"), None])
        for endpoint, value in listed.items():
            chain = trace(arrival, best_in, endpoint)
            source = unit_of(chain[0][0], args.depth)
            sink = unit_of(endpoint[0], args.depth)
            group = groups[(source, sink)]
            group[0] += 1
            if value < group[1]:
                group[1] = value
                group[2] = chain

        lines.append(f"## {clock}\n")
        lines.append(f"Constraint {1000.0 / period:.2f} MHz. Worst path {period - worst:.2f} ns "
                     f"({achieved:.2f} MHz here, {reported:.2f} MHz in nextpnr's report"
                     f"{'' if agree else ', DISAGREE'}). {len(failing)} of {len(slack)} endpoints fail; "
                     f"{missing} arcs had no routed delay, {cut} loops cut.\n")
        histogram = collections.Counter()
        for value in failing.values():
            histogram[min(int(-value // 0.5), 7)] += 1
        lines.append("| Negative slack (ns) | Endpoints |")
        lines.append("|---|---|")
        for bucket in sorted(histogram):
            upper = "more" if bucket == 7 else f"{(bucket + 1) * 0.5:.1f}"
            lines.append(f"| {bucket * 0.5:.1f} to {upper} | {histogram[bucket]} |")
        lines.append("")
        if args.margin > 0:
            lines.append(f"Groups below list every endpoint with less than {args.margin:.2f} ns of slack "
                         f"({len(listed)} endpoints).\n")
        lines.append("| Launch unit | Capture unit | Endpoints | Worst slack (ns) | Levels | Routing (ns) |")
        lines.append("|---|---|---|---|---|---|")
        ranked = sorted(groups.items(), key=lambda item: item[1][1])
        for (source, sink), (count, value, chain) in ranked:
            levels = sum(1 for node in chain if cells[node[0]]["type"] == "TRELLIS_COMB" and node[1] in COMB_OUT)
            logic = sum(1 for _ in chain)
            routing = 0.0
            for first, second in zip(chain, chain[1:]):
                if first[0] != second[0]:
                    routing += best_in[second][0] - arrival[first][0] if second in best_in and first in arrival else 0.0
            lines.append(f"| {source} | {sink} | {count} | {value:.2f} | {levels} | {routing:.2f} |")
        lines.append("")
        lines.append(f"Worst {args.paths} groups, their worst path:\n")
        for (source, sink), (count, value, chain) in ranked[:args.paths]:
            lines.append(f"    {source} -> {sink} ({value:.2f} ns)")
            for node in chain:
                if node[1] in COMB_IN or node in best_in and cells[node[0]]["type"] != "TRELLIS_COMB":
                    continue
                at = arrival.get(node, (best_in.get(node, (0,))[0],))[0]
                lines.append(f"      {at:6.2f}  {node[0][:100]}.{node[1]}")
            at = best_in[chain[-1]][0]
            lines.append(f"      {at:6.2f}  {chain[-1][0][:100]}.{chain[-1][1]} (endpoint)")
            lines.append("")
        units = {}
        for (cell, port), value in slack.items():
            unit = unit_of(cell, min(args.depth, 2))
            units[unit] = min(value, units.get(unit, value))
        lines.append("| Capture unit | Worst slack (ns) |")
        lines.append("|---|---|")
        for unit, value in sorted(units.items()):
            lines.append(f"| {unit} | {value:.2f} |")
        lines.append("")
        if not agree or missing:
            status = 1
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if status:
        fail("a report arc differs from the cell delays, an arc has no routed delay, or the rebuilt worst path "
             "differs from nextpnr's figure by more than 3%")


if __name__ == "__main__":
    main()
