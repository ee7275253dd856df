#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# ENGINE REGIONS
# The LFE5U-85F has its multipliers in rows 10, 34 and 58 and its block RAMs in
# rows 22, 46, 70 and 82, 52 of each per row. Each engine takes the columns of 11
# multipliers in row 34 or 58, which its 11 multipliers fill since the curvature
# term, and at least 10 block RAMs in the row twelve below. Columns 51 to 70 stay
# for the scheduler, whose 15 multipliers fill the 16 sites there.
COLUMNS = [(1, 26), (27, 50), (71, 96), (97, 124)]
BANDS = [(52, 75), (28, 51)]            # multipliers 58, RAM 70; multipliers 34, RAM 46
SCHEDULER = (51, 28, 70, 75)

# MIDDLE BLOCK RAMS
# The scheduler's and the tile distribution's block RAMs take the row 46 sites
# of the middle columns, halfway between the scheduler's two multiplier rows,
# so that both units are drawn to the middle of the engine bands.
MIDDLE_ROW = 46
MIDDLE_RAMS = {
    "scheduler.job_store.0.0": 53,
    "scheduler.fifo_mem.0.0": 55,
    "tiles.g_channel[0].return_fifo.mem.0.0": 58,
    "tiles.g_channel[0].return_fifo.mem.0.1": 60,
    "tiles.g_channel[1].return_fifo.mem.0.0": 62,
    "tiles.g_channel[1].return_fifo.mem.0.1": 64,
}
MIDDLE_UNITS = ("scheduler.", "tiles.")

REGIONS = {}
for band, (y0, y1) in enumerate(BANDS):
    for column, (x0, x1) in enumerate(COLUMNS):
        REGIONS[f"g_engine[{4 * band + column}].engine."] = (x0, y0, x1, y1)

KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D", "DP16KD")
BEL = re.compile(r"X(\d+)/Y(\d+)/([\w.]+)")


def region_name(prefix):
    return prefix.rstrip(".").replace(".engine", "")


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def bel_kind(site):
    if site.startswith("SLICE"):
        return "TRELLIS_FF" if ".FF" in site else "TRELLIS_COMB" if ".K" in site else None
    if site.startswith("MULT18"):
        return "MULT18X18D"
    if site.startswith("EBR"):
        return "DP16KD"
    return None


# HARD BLOCKS
# In pipeline order, so that the address multipliers sit by the parameter memory
# and the interpolation by the tile banks.
MULTIPLIERS = ["mult_x0", "mult_x1", "mult_y0", "mult_y1", "mult_curve", "mult_top", "mult_bottom",
               "mult_vertical", "mult_gain", "mult_tt", "mult_tp0"]
MEMORIES = ["param_memory"] + [f"tile_store.g_bank[{k}].memory" for k in range(4)]


def sites_in(ctx, kind, box):
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == kind:
            location = ctx.getBelLocation(bel)
            if inside(box, location.x, location.y):
                sites.append((location.y, location.x, location.z, bel))
    return [site[3] for site in sorted(sites)]


def pin(ctx, kind, cells, sites, owner):
    if len(sites) < len(cells):
        raise RuntimeError(f"floorplan: {len(sites)} {kind} sites for {len(cells)} cells of {owner}")
    for cell, bel in zip(cells, sites):
        if cell not in ctx.cells or ctx.cells[cell].type != kind:
            raise RuntimeError(f"floorplan: no {kind} named {cell}")
        ctx.cells[cell].setAttr("BEL", bel)


def pin_hard_blocks(ctx):
    for prefix, box in REGIONS.items():
        pin(ctx, "MULT18X18D", [prefix + name + ".mult" for name in MULTIPLIERS],
            sites_in(ctx, "MULT18X18D", box), prefix)
        pin(ctx, "DP16KD", [prefix + name + f".0.{half}" for name in MEMORIES for half in (0, 1)],
            sites_in(ctx, "DP16KD", box), prefix)

    # The compare's eight partial products go to row 58, the rest to row 34.
    multipliers = []
    for name, _ in ctx.cells:
        if name.startswith("scheduler.") and ctx.cells[name].type == "MULT18X18D":
            multipliers.append((".g_row[" not in name, name))
    multipliers.sort()
    sites = sorted(sites_in(ctx, "MULT18X18D", SCHEDULER),
                   key=lambda bel: -int(BEL.match(bel).group(2)))
    pin(ctx, "MULT18X18D", [name for _, name in multipliers], sites, "scheduler")

    memories = []
    for name, _ in ctx.cells:
        if name.startswith(MIDDLE_UNITS) and ctx.cells[name].type == "DP16KD":
            memories.append(name)
    unplanned = sorted(set(memories) - set(MIDDLE_RAMS))
    if unplanned:
        raise RuntimeError(f"floorplan: block RAMs without a place: {', '.join(unplanned)}")
    row = {location.x: bel for location, bel in
           ((ctx.getBelLocation(bel), bel) for bel in sites_in(ctx, "DP16KD", SCHEDULER))
           if location.y == MIDDLE_ROW}
    for name, column in MIDDLE_RAMS.items():
        pin(ctx, "DP16KD", [name], [row[column]] if column in row else [], name)


# PLACEMENT HOOK
def constrain(ctx):
    capacity = {}
    for prefix, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(region_name(prefix), x0, y0, x1, y1)
        capacity[region_name(prefix)] = dict.fromkeys(KINDS, 0)

    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in KINDS:
            continue
        location = ctx.getBelLocation(bel)
        for prefix, box in REGIONS.items():
            if inside(box, location.x, location.y):
                capacity[region_name(prefix)][kind] += 1

    pin_hard_blocks(ctx)

    # Region constraints on the logic are left off by default. HeAP finds no legal
    # placement with them, and with them the static placer pushes the scheduler
    # out of the engine bands, which costs more than it gains.
    fenced = os.environ.get("FLOORPLAN_REGIONS") == "1"
    counts = dict.fromkeys(capacity, 0)
    for name, _ in ctx.cells:
        for prefix in REGIONS:
            if name.startswith(prefix):
                if fenced:
                    ctx.constrainCellToRegion(name, region_name(prefix))
                counts[region_name(prefix)] += 1
    # An engine without cells means the hierarchy names changed, and the
    # floorplan would then constrain nothing.
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        raise RuntimeError(f"floorplan: no cells found for {', '.join(empty)}")

    report = os.environ.get("FLOORPLAN_REPORT")
    if report:
        with open(report, "w") as f:
            json.dump({"regions": {region_name(p): b for p, b in REGIONS.items()},
                       "capacity": capacity, "constrained": counts,
                       "middle": SCHEDULER}, f, indent=1)


# CHECK OF A ROUTED DESIGN
def check(routed_path, report_path):
    with open(report_path) as f:
        plan = json.load(f)
    with open(routed_path) as f:
        design = json.load(f)
    top = next((m for m in design["modules"].values()
                if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("floorplan: no top module in the routed JSON")

    if "middle" not in plan:
        sys.exit("floorplan: the region report has no middle box, it predates the middle block RAMs")
    used = {name: dict.fromkeys(KINDS, 0) for name in plan["regions"]}
    own = {name: [0, 0] for name in plan["regions"]}     # engine cells inside, in all
    hard_outside = {name: 0 for name in plan["regions"]}
    middle = {unit: [0, 0] for unit in MIDDLE_UNITS}
    middle_outside = []
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"floorplan: unreadable BEL {bel} of {name}")
        placed += 1
        x, y, kind = int(match.group(1)), int(match.group(2)), bel_kind(match.group(3))
        for region, box in plan["regions"].items():
            if kind and inside(box, x, y):
                used[region][kind] += 1
            if name.startswith(region + ".engine."):
                own[region][1] += 1
                if inside(box, x, y):
                    own[region][0] += 1
                elif kind in ("MULT18X18D", "DP16KD"):
                    hard_outside[region] += 1
        for unit in MIDDLE_UNITS:
            if name.startswith(unit):
                middle[unit][1] += 1
                if inside(plan["middle"], x, y):
                    middle[unit][0] += 1
                elif kind in ("MULT18X18D", "DP16KD"):
                    middle_outside.append(name)
    if not placed:
        sys.exit("floorplan: no placed cell, is this a routed JSON?")

    header = "".join(f"  {kind + ' free':>17}" for kind in KINDS)
    print(f"{'region':<13}{header}  engine cells inside")
    failed = False
    for region in plan["regions"]:
        free = {kind: plan["capacity"][region][kind] - used[region][kind] for kind in KINDS}
        inside_share = 100.0 * own[region][0] / max(own[region][1], 1)
        print(f"{region:<13}" + "".join(f"  {free[kind]:>17}" for kind in KINDS)
              + f"  {own[region][0]:>6} of {own[region][1]:<6} {inside_share:5.1f}%")
        if own[region][1] == 0:
            print(f"FAIL {region}: no engine cells in the routed design")
            failed = True
        if hard_outside[region]:
            print(f"FAIL {region}: {hard_outside[region]} block RAMs or multipliers outside the region")
            failed = True
    for unit, (count_inside, count) in middle.items():
        x0, y0, x1, y1 = plan["middle"]
        print(f"{unit.rstrip('.'):<13} {count_inside} of {count} cells in columns {x0} to {x1}, "
              f"rows {y0} to {y1} ({100.0 * count_inside / max(count, 1):.1f}%)")
        if count == 0:
            print(f"FAIL {unit.rstrip('.')}: no cells in the routed design")
            failed = True
    for name in middle_outside:
        print(f"FAIL {name}: outside the middle box")
        failed = True
    if failed:
        sys.exit(1)
    print("floorplan: every engine's RAMs and multipliers in its region, "
          "the middle units' hard blocks in the middle box")


if "ctx" in globals():
    constrain(ctx)  # noqa: F821, defined by nextpnr
elif __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("report", help="region report written by the placement hook")
    args = parser.parse_args()
    check(args.routed_json, args.report)
