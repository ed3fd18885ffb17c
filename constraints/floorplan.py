# Floorplan regions for nextpnr, run with --pre-place
#
# Each receive link's capture logic is every flip-flop on its rx_sclk plus the
# LUTs that feed only those flip-flops. It goes beside the link's pads, and the
# transmit logic on tx_sclk goes beside the transmit pads on the left edge. In
# the full design the link layer of each port follows its receive pads and the
# reorder buffer of each port (the 24 EBRs under its u_rob) takes half of an
# EBR row. FLOORPLAN_DESIGN selects the rules (ring or bridge), and in the
# bridge every rule must catch cells.
import collections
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
TX_REGION = (2, 4, 20, 94)
# Receive halves of the link layers of ports 1 and 2, on the right beside their pads
# and their completion ports, one half of the die height each
LINK_REGIONS = {
    2: (64, 2, 124, 44),
    3: (64, 50, 124, 94),
}
# The first layout puts the reorder buffers of ports 0 and 1 on the middle EBR row and
# that of port 2 on the upper one. Port 2's tracker then lands at the bottom of the die,
# far from its buffer and merge, so the second layout moves port 2's buffer to the
# third row, beside that tracker, and leaves the upper right to port 1.
ROB_LAYOUTS = {
    "middle": {
        0: (2, 46, 62, 46),
        1: (64, 46, 124, 46),
        2: (64, 22, 124, 22),
    },
    "apart": {
        0: (2, 46, 62, 46),
        1: (64, 46, 124, 46),
        2: (36, 70, 96, 70),
    },
}
ROB_LAYOUTS["off"] = {}
ROB_REGIONS = ROB_LAYOUTS[os.environ.get("FLOORPLAN_ROB", "apart")]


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
        # A LUT RAM is written in the other clock and stays with its write port
        if "MODE" in cell.params and str(cell.params["MODE"]) == "DPRAM":
            continue
        loads = []
        for port in ("F", "OFX"):
            if port not in cell.ports or cell.ports[port].net is None:
                continue
            loads.extend(user.cell.name for user in each(cell.ports[port].net.users))
        if loads and all(load in chosen for load in loads):
            added.add(name)
    return added


def carry_chains(cells):
    """Cells of each carry chain, from its first cell along FCO to FCI."""
    following = {}
    for name, cell in cells:
        if cell.type != "TRELLIS_COMB" or "FCO" not in cell.ports or cell.ports["FCO"].net is None:
            continue
        for user in each(cell.ports["FCO"].net.users):
            if user.port == "FCI":
                following[name] = user.cell.name
    for first in set(following) - set(following.values()):
        chain = [first]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        yield chain


cells = [(name, cell) for name, cell in each(ctx.cells)]
boxes, region_of = {}, {}


def assign(region, box, names):
    boxes[region] = box
    for name in names:
        region_of[name] = region


# Receive capture per link, by clock
for link, box in RX_REGIONS.items():
    clock = re.compile(rf"rx_sclk\[{link}\]$")
    chosen = {name for name, cell in cells
              if cell.type == "TRELLIS_FF" and clock.search(net_of(cell, "CLK") or "")}
    if not chosen:
        raise RuntimeError(f"floorplan: no flip-flop on rx_sclk[{link}]")
    assign(f"rx_capture_{link}", box, chosen | followers(cells, chosen))

# Transmit gearboxes and resets, by clock
# The reset gates of the transmit PHYs drive flip-flops all along the left edge,
# and without this region the placer pulls the PHYs of ports 1 and 2 towards
# their link layers on the right side.
clock = re.compile(r"tx_sclk$")
chosen = {name for name, cell in cells
          if cell.type == "TRELLIS_FF" and clock.search(net_of(cell, "CLK") or "")}
if not chosen:
    raise RuntimeError("floorplan: no flip-flop on tx_sclk")
assign("tx_gearbox", TX_REGION, chosen | followers(cells, chosen))

if design == "bridge":
    # Link layers of ports 1 and 2
    # FLOORPLAN_LINKS picks the receive halves (receive), the whole link layers (whole)
    # or neither (off)
    links = os.environ.get("FLOORPLAN_LINKS", "receive")
    if links not in ("receive", "whole", "off"):
        raise RuntimeError(f"FLOORPLAN_LINKS must be receive, whole or off, not '{links}'")
    for link, box in (LINK_REGIONS.items() if links != "off" else []):
        prefix = f"g_link[{link}].u_link." + ("receive." if links == "receive" else "")
        chosen = {name for name, cell in cells
                  if cell.type in ("TRELLIS_FF", "TRELLIS_COMB") and name.startswith(prefix)}
        if not chosen:
            raise RuntimeError(f"floorplan: no cell under {prefix}")
        assign(f"link_{link}", box, chosen)

    # Reorder buffers on the EBR rows
    for port, box in ROB_REGIONS.items():
        prefix = f"g_port[{port}].u_cpl."
        chosen = {name for name, cell in cells
                  if cell.type == "DP16KD" and name.startswith(prefix + "u_rob.")}
        if len(chosen) != 24:
            raise RuntimeError(f"floorplan: {len(chosen)} reorder EBRs under {prefix}, expected 24")
        assign(f"reorder_{port}", box, chosen)

# Carry chains
# Synthesis names some cells of a chain after nets of another unit, so a rule can
# catch part of a chain. The placer moves a chain as one piece and cannot legalise
# one whose cells sit in different regions or partly outside its region, so every
# cell of a chain goes where most of its constrained cells go.
joined = 0
for chain in carry_chains(cells):
    votes = collections.Counter(region_of[name] for name in chain if name in region_of)
    if votes and len(votes) + (len(chain) > sum(votes.values())) > 1:
        region = votes.most_common(1)[0][0]
        for name in chain:
            region_of[name] = region
        joined += 1

members = collections.defaultdict(list)
for name, region in region_of.items():
    members[region].append(name)
for region, box in boxes.items():
    ctx.createRectangularRegion(region, *box)
    for name in sorted(members[region]):
        ctx.constrainCellToRegion(name, region)
    print(f"floorplan: {region} {box} holds {len(members[region])} cells")
print(f"floorplan: {joined} carry chains brought into one region")
