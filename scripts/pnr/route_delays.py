# Routed delay of every net arc, written as a table for worst_paths.py
#
# Run inside nextpnr on a routed netlist, which keeps its placement and routing:
#   ROUTE_DELAYS=out.tsv nextpnr-ecp5 <device> --lpf <lpf> --json routed.json --run route_delays.py
import os

path = os.environ.get("ROUTE_DELAYS")
if not path:
    raise RuntimeError("route_delays: set ROUTE_DELAYS to the output file")

arcs = 0
with open(path, "w") as out:
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            if user.cell is None:
                continue
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f"{driver.cell.name}\t{driver.port}\t{user.cell.name}\t{user.port}\t{delay:.4f}\t{name}\n")
            arcs += 1

if arcs == 0:
    raise RuntimeError("route_delays: no routed arc found, is the netlist routed?")
print(f"route_delays: {arcs} arcs written to {path}")
