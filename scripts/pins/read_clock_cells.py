#!/usr/bin/env python3
# Where the clock cells landed in a routed design, checked against the clock plan
import argparse
import json
import re
import sys

CLOCK_TYPES = ("EHXPLLL", "ECLKBRIDGECS", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "DCCA")
BANK_OF_ECLKSYNC = re.compile(r"^X(\d+)/Y(\d+)/(?:ECLKSYNC(\d)_BK(\d)|BRGECLKSYNC(\d))$")


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flattened module, found {len(modules)}")
    module = next(iter(modules.values()))
    drivers, names = {}, {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    for name, cell in module["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)
    return module["cells"], drivers, names


def bel_of(cell, name):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        raise ValueError(f"{name} has no NEXTPNR_BEL, the design is not placed")
    return bel


def source_of(cells, drivers, cell, port):
    """Follow a clock input back through buffers to the cell that makes it."""
    bits = cell["connections"].get(port, [])
    seen = []
    while bits and isinstance(bits[0], int) and bits[0] in drivers:
        name, out_port = drivers[bits[0]]
        seen.append((name, cells[name]["type"], out_port))
        if cells[name]["type"] not in ("DCCA", "TRELLIS_ECLKBUF"):
            break
        bits = cells[name]["connections"].get("CLKI" if cells[name]["type"] == "DCCA" else "ECLKI", [])
    return seen


def main():
    parser = argparse.ArgumentParser(description="Read back clock cell placement")
    parser.add_argument("routed")
    parser.add_argument("--report", help="nextpnr report JSON, to list the clocks it timed")
    arguments = parser.parse_args()
    try:
        cells, drivers, names = load(arguments.routed)
        problems = []

        print("Clock cells")
        for name, cell in sorted(cells.items(), key=lambda item: (item[1]["type"], item[0])):
            if cell["type"] in CLOCK_TYPES:
                print(f"  {cell['type']:<16} {bel_of(cell, name):<24} {name}")

        # Transmit PLL on the left, every receive divider beside an edge clock of its own index
        for name, cell in cells.items():
            if cell["type"] == "CLKDIVF":
                bel = bel_of(cell, name)
                chain = source_of(cells, drivers, cell, "CLKI")
                syncs = [link for link in chain if link[1] == "ECLKSYNCB"]
                if not syncs:
                    problems.append(f"{name}: CLKI is not fed by an ECLKSYNCB")
                    continue
                sync_bel = bel_of(cells[syncs[0][0]], syncs[0][0])
                match = BANK_OF_ECLKSYNC.match(sync_bel)
                index = bel[-1]
                if not match or match.group(3) != index:
                    problems.append(f"{name} on {bel} is fed by {sync_bel}, indices differ")

        for name, cell in cells.items():
            if cell["type"] != "IOLOGIC":
                continue
            mode = cell.get("parameters", {}).get("MODE", "")
            sclk = source_of(cells, drivers, cell, "CLK")
            if mode == "ODDRXN":
                if not sclk or sclk[-1][1] != "EHXPLLL" or sclk[-1][2] != "CLKOS":
                    problems.append(f"{name}: ODDRX2F SCLK is not the transmit PLL CLKOS ({sclk})")
                else:
                    pll_bel = bel_of(cells[sclk[-1][0]], sclk[-1][0])
                    if not re.search(r"EHXPLL_(UL|LL)$", pll_bel):
                        problems.append(f"{name}: transmit PLL {pll_bel} is not on the left side")
            if mode == "IDDRXN" and (not sclk or sclk[-1][1] != "CLKDIVF"):
                problems.append(f"{name}: IDDRX2F SCLK is not a CLKDIVF output ({sclk})")

        transmit = sorted({source_of(cells, drivers, cell, "CLK")[-1][0]
                           for cell in cells.values()
                           if cell["type"] == "IOLOGIC" and cell.get("parameters", {}).get("MODE") == "ODDRXN"})
        print(f"ODDRX2F gearboxes on a PLL SCLK: "
              f"{sum(1 for c in cells.values() if c['type'] == 'IOLOGIC' and c.get('parameters', {}).get('MODE') == 'ODDRXN')}"
              f" (from {', '.join(transmit) or 'none'})")

        if arguments.report:
            with open(arguments.report) as handle:
                report = json.load(handle)
            clocks = sorted(report["fmax"])
            print("Clocks timed by nextpnr: " + ", ".join(clocks))
            endpoints = sum(1 for net in report.get("detailed_net_timings", [])
                            for end in net.get("endpoints", [])
                            if re.match(r"TXDATA\d", end.get("port", "")))
            print(f"ODDRX2F data inputs timed against their SCLK: {endpoints}")
            if any("eclk" in clock.lower() for clock in clocks):
                print("An edge clock domain is timed")
            else:
                print("No edge clock domain is timed, so the SCLK to ECLK transfer inside each gearbox is not checked")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as problem:
        print(f"clock cells: FAIL, {problem}")
        return 1

    for problem in problems:
        print(f"clock cells: {problem}")
    if problems:
        print(f"clock cells: FAIL, {len(problems)} problems")
        return 1
    print("clock cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
