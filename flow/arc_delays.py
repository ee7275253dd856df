# Routed delay of every net arc, for scripts/path_profile.py.
# Run by nextpnr on a routed netlist: --json routed.json --run flow/arc_delays.py
import json
import os

out_path = os.environ["ARC_DELAYS_OUT"]
arcs = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        if user.cell is None:
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        arcs.append([driver.cell.name, driver.port, user.cell.name, user.port, round(delay, 4)])
with open(out_path, "w") as handle:
    json.dump({"arcs": arcs}, handle)
print(f"arc_delays: {len(arcs)} arcs written to {out_path}")
