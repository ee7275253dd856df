import importlib.util
import os

context = ctx  # noqa: F821, defined by nextpnr

spec = importlib.util.spec_from_file_location("floorplan", os.path.join(os.getcwd(), "flow", "floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

# The engine is placed inside the region of engine 6, the worst engine of the
# whole image, with its multipliers and block RAMs pinned as flow/floorplan.py
# pins them there.
box = floorplan.REGIONS[os.environ.get("ENGINE_REGION", "g_engine[6].engine.")]
context.createRectangularRegion("engine", *box)
floorplan.pin(context, "MULT18X18D", [name + ".mult" for name in floorplan.MULTIPLIERS],
              floorplan.sites_in(context, "MULT18X18D", box), "engine")
floorplan.pin(context, "DP16KD", [name + f".0.{half}" for name in floorplan.MEMORIES for half in (0, 1)],
              floorplan.sites_in(context, "DP16KD", box), "engine")

constrained = 0
for name, _ in context.cells:
    context.constrainCellToRegion(name, "engine")
    constrained += 1
if constrained == 0:
    raise RuntimeError("ooc_region: no cells to constrain")
print(f"ooc_region: {constrained} cells in columns {box[0]} to {box[2]}, rows {box[1]} to {box[3]}")
