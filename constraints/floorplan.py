# Floorplan regions for nextpnr, run with --pre-place
#
# Each receive link's capture logic is every flip-flop on its rx_sclk plus the
# LUTs that feed only those flip-flops. It goes beside the link's pads. In the
# full design the link layer of each port follows its receive pads and the
# reorder buffer of each port (its EBRs named with "reorder") takes half of an
# EBR row. FLOORPLAN_DESIGN selects the rules (ring or bridge), and in the
# bridge every rule must catch cells.
import os
import re

design = os.environ.get("FLOORPLAN_DESIGN", "bridge")
if design not in ("ring", "bridge"):
    raise RuntimeError(f"FLOORPLAN_DESIGN must be ring or bridge, not '{design}'")

# Regions as (x0, y0, x1, y1) in tiles, inclusive
RX_REGIONS = {
    0: (2, 8, 24, 46),
    1: (2, 44, 24, 62),
    2: (100, 28, 124, 52),
    3: (100, 28, 124, 52),
}
LINK_REGIONS = {
    1: (2, 40, 40, 80),
    2: (84, 20, 124, 60),
    3: (84, 20, 124, 60),
}
ROB_REGIONS = {
    0: (2, 46, 62, 46),
    1: (64, 46, 124, 46),
    2: (64, 22, 124, 22),
}


def each(sequence):
    """Walk a nextpnr container, whose iterators lack __iter__ in this build."""
    iterator = sequence.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


def net_of(cell, port):
    if port not in cell.ports:
        return None
    net = cell.ports[port].net
    return None if net is None else net.name


def followers(cells, chosen):
    """LUTs whose every load is already in the chosen set."""
    added = set()
    for name, cell in cells:
        if cell.type != "TRELLIS_COMB" or name in chosen:
            continue
        loads = []
        for port in ("F", "OFX"):
            if port not in cell.ports or cell.ports[port].net is None:
                continue
            loads.extend(user.cell.name for user in each(cell.ports[port].net.users))
        if loads and all(load in chosen for load in loads):
            added.add(name)
    return added


def constrain(region, box, names):
    ctx.createRectangularRegion(region, *box)
    for name in sorted(names):
        ctx.constrainCellToRegion(name, region)
    print(f"floorplan: {region} {box} holds {len(names)} cells")


cells = [(name, cell) for name, cell in each(ctx.cells)]

# Receive capture per link, by clock
for link, box in RX_REGIONS.items():
    clock = re.compile(rf"rx_sclk\[{link}\]$")
    chosen = {name for name, cell in cells
              if cell.type == "TRELLIS_FF" and clock.search(net_of(cell, "CLK") or "")}
    if not chosen:
        raise RuntimeError(f"floorplan: no flip-flop on rx_sclk[{link}]")
    chosen |= followers(cells, chosen)
    constrain(f"rx_capture_{link}", box, chosen)

if design == "bridge":
    # Link layers of the downstream ports
    for link, box in LINK_REGIONS.items():
        prefix = f"g_link[{link}].u_link."
        chosen = {name for name, cell in cells
                  if cell.type in ("TRELLIS_FF", "TRELLIS_COMB") and name.startswith(prefix)}
        if not chosen:
            raise RuntimeError(f"floorplan: no cell under {prefix}")
        constrain(f"link_{link}", box, chosen)

    # Reorder buffers on the EBR rows
    for port, box in ROB_REGIONS.items():
        prefix = f"g_port[{port}].u_cpl."
        chosen = {name for name, cell in cells
                  if cell.type == "DP16KD" and name.startswith(prefix) and "reorder" in name}
        if len(chosen) != 24:
            raise RuntimeError(f"floorplan: {len(chosen)} reorder EBRs under {prefix}, expected 24")
        constrain(f"reorder_{port}", box, chosen)
