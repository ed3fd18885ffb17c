#!/usr/bin/env python3
"""Deepest register-to-register paths of a synthesized ECP5 netlist, in cells."""
import argparse
import json
import sys

# A LUT, a LUT RAM read and the entry into a carry chain each count as one cell, since each
# adds a routed hop. The carry ripple runs on dedicated wires, so eight CCU2C add one cell.
COMBINATIONAL = {
    "LUT4": ({"A", "B", "C", "D"}, {"Z"}),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"}, {"S0", "S1", "COUT"}),
    "TRELLIS_DPR16X4": ({"RAD"}, {"DO"}),
}
RIPPLE = 1 / 8
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"}
KNOWN = set(COMBINATIONAL) | SEQUENTIAL


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, required=True, help="largest level count allowed")
    parser.add_argument("--show", type=int, default=8)
    parser.add_argument("--verbose", action="store_true", help="list the cells of each path shown")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        module = json.load(handle)["modules"][arguments.top]
    cells = module["cells"]
    unknown = {cell["type"] for cell in cells.values()} - KNOWN
    if unknown:
        print(f"depth {arguments.top}: FAIL, cell types not understood: {sorted(unknown)}")
        return 1

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)

    depth = {}
    origin = {}
    visiting = set()
    previous = {}

    def level(name):
        if name in depth:
            return depth[name]
        cell = cells[name]
        if cell["type"] not in COMBINATIONAL:
            depth[name] = 0
            origin[name] = name
            return 0
        if name in visiting:
            raise RuntimeError(f"combinational loop through {name}")
        visiting.add(name)
        inputs, _ = COMBINATIONAL[cell["type"]]
        best, best_origin, best_from = 0, None, None
        for port in inputs:
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int) or bit not in drivers:
                    continue
                source, source_port = drivers[bit]
                source_cell = cells[source]
                if source_cell["type"] in COMBINATIONAL and source_port in COMBINATIONAL[source_cell["type"]][1]:
                    step = level(source)
                    if cell["type"] == "CCU2C" and port == "CIN":
                        step -= 1 - RIPPLE
                    found = origin[source]
                else:
                    step, found = 0, source
                if step >= best:
                    best, best_origin = step, found
                    best_from = source if source_cell["type"] in COMBINATIONAL else None
        visiting.discard(name)
        depth[name] = best + 1
        origin[name] = best_origin or name
        previous[name] = best_from
        return depth[name]

    sys.setrecursionlimit(100000)
    endpoints = []
    for name, cell in cells.items():
        if cell["type"] not in SEQUENTIAL:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port.startswith("CLK") or port in ("WCK", "RAD"):
                continue
            for bit in bits:
                if isinstance(bit, int) and bit in drivers:
                    source, source_port = drivers[bit]
                    source_cell = cells[source]
                    if source_cell["type"] in COMBINATIONAL and source_port in COMBINATIONAL[source_cell["type"]][1]:
                        endpoints.append((level(source), origin[source], name, source))

    def src(name):
        return cells[name].get("attributes", {}).get("src", "?").split("|")[0]

    endpoints.sort(reverse=True)
    shown = set()
    worst = endpoints[0][0] if endpoints else 0
    print(f"depth {arguments.top}: deepest path {worst:.1f} cells, limit {arguments.limit}")
    for levels, start, end, last in endpoints:
        key = (src(start), src(end))
        if key in shown:
            continue
        shown.add(key)
        print(f"  {levels:5.1f}  {src(start)} -> {src(end)}")
        if arguments.verbose:
            chain = []
            while last is not None:
                chain.append(f"{last.split('.')[-1][:40]} [{src(last).split('/')[-1]}]")
                last = previous.get(last)
            print("         " + " <- ".join(chain))
        if len(shown) >= arguments.show:
            break
    over = sum(1 for levels, _, _, _ in endpoints if levels > arguments.limit)
    print(f"depth {arguments.top}: {'PASS' if over == 0 else 'FAIL'}, {over} endpoint(s) over {arguments.limit} levels")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
