#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

TOP = "search_scheduler"

# Ordered, first match wins. Each pattern is matched against the signal name
# that synthesis gave the cell (the cell name less its mapping suffix).
BLOCKS = [
    ("exact compare", r"u_compare\."),
    ("score terms", r"(g_terms\[|tv$|t_slot$|t_pos$|t_elig$|t_last$|tn$|tp0$|tsum$|ttt$|ttp$|dsum$|cov_hold$|cmp_slot$)"),
    ("best store and per-slot flags", r"(b_cov|b_var|b_pos|has_best|inflight|pending|phase|drained_q|ctx_busy_slot|is_region|curved)$"),
    ("sums intake and region hold", r"(take_q|take_engine|sums_\w+|stage_\w+|region_(full|slot|blanked|t|tt|tp))$"),
    ("engine operation registers", r"(op|op_valid|op_valid_q|put_q|op_full|op_full_d|op_ctx_d)$"),
    ("operation issuer and its per-slot counters", r"(iss|iss_\w+|i_(ix|iy|ox|oy|active|fresh|first|last_x|last_y)|r_\w+|n_(ix|iy|ox|oy)|op_new\w*)$"),
    ("result records and FIFO", r"(rec_\w+|emit_sheet|fifo_\w+|result_\w+)$"),
    ("load requests and outstanding counts", r"(split_req|load_req\w*|req_valid_q|room|room_ready|piece_q|piece_ready|balance|split_busy|accept_q|accept_slot|done_q|done_slot|outstanding)$"),
    ("job table walker and job store", r"(walk\w*|job_count|job_total|job_index|no_more|free_\w+|js_\w+|job_store|sched_word\w*)$"),
    ("per-slot job state and operation templates", r"(s_\w+|t_(a|c00|c10|stepx|stepy|fine|nx|ny|width|height|count|pixel|step|shape))$"),
    ("sequencer tile, step and damage arithmetic",
     r"(okx|oky|orx|ory|base_x|base_y|from_x|from_y|corner_x|corner_y|best_\w+|x_lo|x_hi|y_lo|y_hi|level_w|level_h"
     r"|tx0|ty0|tw|th|ext_x|ext_y|mul_a|mul_b|shared_mult|evaluations|line_first|line_last|over_\w+|tile_empty"
     r"|too_large|dmg_\w+|bad_word|bad_addr|box_\w+|step_(grid|shift|space|radius))$"),
    ("sequencer control, job words and events",
     r"(sq|cur|cur_\w+|cw|status|event_kind|fetch_\w+|ev_\w+|seq_\w+|step_clear\w*|iss_start\w*|sheet_done|done"
     r"|aborted_count|job_bad_q|desc_bad_q|list_bad_q|region_bad_q|level_start|all_free|region_release)$"),
    ("sheet registers", r"(run|busy|abort_flag|abort_q|buf_sel|frame_slot|sheet|fw|fh|last_x|last_y|half|half_closed|half_code)$"),
]

SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"}
COMBINATIONAL = {"LUT4", "CCU2C"}
COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def signal_of(name):
    # Strip what the mapping and autoname passes appended to the signal name.
    name = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD)_.*$", "", name)
    name = re.sub(r"\.\d+\.\d+(_\w+)?$", "", name)          # memories and their port registers
    name = re.sub(r"\.mult(\.mult)?$", "", name)
    return name


def block_of(name):
    signal = signal_of(name)
    for block, pattern in BLOCKS:
        if re.match(pattern, signal):
            return block
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: size_by_block.py NETLIST_JSON")
    with open(sys.argv[1]) as f:
        module = json.load(f)["modules"].get(TOP)
    if module is None:
        sys.exit(f"size_by_block: no module {TOP} in {sys.argv[1]}")

    cells = module["cells"]
    unknown_types = {c["type"] for c in cells.values()} - SEQUENTIAL - COMBINATIONAL
    if unknown_types:
        sys.exit(f"size_by_block: cell types not handled: {sorted(unknown_types)}")

    # NETS
    sinks = defaultdict(list)                  # bit -> cells reading it
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append(name)
    port_block = {}
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            block = block_of(port)
            if block is None:
                sys.exit(f"size_by_block: output port {port} matches no block")
            for bit in info["bits"]:
                if isinstance(bit, int):
                    port_block.setdefault(bit, set()).add(block)

    owner = {}
    unmatched = []
    for name, cell in cells.items():
        if cell["type"] in SEQUENTIAL:
            block = block_of(name)
            if block is None:
                unmatched.append(name)
            owner[name] = block
    if unmatched:
        sys.exit("size_by_block: cells that match no block:\n  " + "\n  ".join(sorted(unmatched)))

    # ENDPOINT BLOCKS OF EACH LUT
    # A LUT4 or CCU2C counts for every block whose flip-flops, RAMs, multipliers
    # or output ports it feeds through other logic, shared equally among them.
    memo = {}

    def reached(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            sys.exit(f"size_by_block: combinational loop through {name}")
        stack.add(name)
        found = set()
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                found |= port_block.get(bit, set())
                for sink in sinks[bit]:
                    if cells[sink]["type"] in SEQUENTIAL:
                        found.add(owner[sink])
                    else:
                        found |= reached(sink, stack)
        stack.discard(name)
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(100000)
    counts = defaultdict(lambda: defaultdict(float))
    shared = 0
    dangling = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in SEQUENTIAL:
            counts[owner[name]][kind] += 1
            continue
        blocks = reached(name, set())
        if not blocks:
            dangling += 1
            counts["(drives nothing)"][kind] += 1
            continue
        if len(blocks) > 1:
            shared += 1
        for block in blocks:
            counts[block][kind] += 1.0 / len(blocks)

    # TABLE
    order = [b for b, _ in BLOCKS] + ["(drives nothing)"]
    print("| Block | " + " | ".join(COLUMNS) + " | LUT4 equivalents |")
    print("|---" * (len(COLUMNS) + 2) + "|")
    totals = defaultdict(float)
    for block in order:
        if block not in counts:
            continue
        row = counts[block]
        equivalent = row["LUT4"] + 2 * row["CCU2C"] + 6 * row["TRELLIS_DPR16X4"]
        for kind in COLUMNS:
            totals[kind] += row[kind]
        print(f"| {block} | " + " | ".join(f"{row[k]:,.0f}" for k in COLUMNS) + f" | {equivalent:,.0f} |")
    equivalent = totals["LUT4"] + 2 * totals["CCU2C"] + 6 * totals["TRELLIS_DPR16X4"]
    print("| total | " + " | ".join(f"{totals[k]:,.0f}" for k in COLUMNS) + f" | {equivalent:,.0f} |")
    combinational = sum(1 for c in cells.values() if c["type"] in COMBINATIONAL)
    print(f"\n{shared} of {combinational} LUT4 and CCU2C cells feed more than one block and are shared equally.")
    if dangling:
        sys.exit(f"size_by_block: {dangling} LUT4 or CCU2C cells reach no endpoint")


if __name__ == "__main__":
    main()
