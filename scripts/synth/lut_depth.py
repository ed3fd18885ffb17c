#!/usr/bin/env python3
"""LUT levels in front of every flip-flop of a synthesized ECP5 netlist.

Reads the flattened JSON that `make synth` writes and walks each flip-flop input
(DI, CE, LSR) back through LUT4, carry and LUT RAM cells to flip-flops, block
RAM outputs or top-level ports. A LUT4 counts one level, a carry cell one level
where a path enters it through a LUT input and none along its carry chain, and
a LUT RAM one level from its read address. The report groups the inputs by the
clock net of the flip-flop and the source file of the flip-flop, and gives the
deepest input and how many inputs have 8 or more and 10 or more levels.

This counts logic levels only. Routing, which is most of every routed path of
the bridge, is not in it; the routed reports in runs/ have that.

usage: lut_depth.py NETLIST.json [--clock NAME] [--worst N]
"""
import argparse
import collections
import json
import re
import sys

OUTPUTS = {"LUT4": ("Z",), "CCU2C": ("S0", "S1", "COUT"), "TRELLIS_DPR16X4": ("DO",)}


def load(path):
    with open(path) as f:
        design = json.load(f)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"lut_depth: {path} has {len(tops)} top modules, expected one flattened top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="", help="only flip-flops whose clock net name contains this")
    parser.add_argument("--worst", type=int, default=0, help="print the cells of the N deepest inputs")
    args = parser.parse_args()

    top = load(args.netlist)
    cells = top["cells"]
    netname = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in netname or len(name) < len(netname[bit])):
                netname[bit] = name

    driver = {}
    for cname, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cname

    memo = {}
    sys.setrecursionlimit(1000000)

    def depth(bit):
        """Levels and cells of the deepest path ending at a net bit"""
        cname = driver.get(bit)
        if cname is None or cells[cname]["type"] not in OUTPUTS:
            return 0, ()
        if cname in memo:
            return memo[cname]
        memo[cname] = (0, ())                     # breaks combinational loops, if any
        cell = cells[cname]
        best = (0, ())
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            if cell["type"] == "TRELLIS_DPR16X4" and not port.startswith("RAD"):
                continue
            step = 0 if port == "CIN" else 1
            for b in cell["connections"][port]:
                if isinstance(b, int):
                    levels, path = depth(b)
                    if levels + step > best[0]:
                        best = (levels + step, path)
        memo[cname] = (best[0], best[1] + (cname,))
        return memo[cname]

    groups = collections.defaultdict(list)
    inputs = []
    flops = 0
    for cname, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = netname.get(cell["connections"]["CLK"][0], "?")
        if args.clock not in clock:
            continue
        flops += 1
        src = cell.get("attributes", {}).get("src", "").split("|")[0]
        source = re.sub(r":.*", "", src).split("/")[-1] or "?"
        clock = re.sub(r"\[\d+\]", "[*]", clock.replace("$glbnet$", ""))
        for port in ("DI", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    levels, path = depth(bit)
                    groups[(clock, source)].append(levels)
                    inputs.append((levels, f"{cname}.{port}", path))
    if not flops:
        sys.exit(f"lut_depth: no flip-flop in {args.netlist}" + (f" on a clock with '{args.clock}'" if args.clock else ""))

    print(f"{'clock':24} {'flip-flop source':28} {'inputs':>7} {'deepest':>8} {'>= 8':>6} {'>= 10':>6}")
    for (clock, source), levels in sorted(groups.items()):
        print(f"{clock[-24:]:24} {source:28} {len(levels):7} {max(levels):8} "
              f"{sum(1 for x in levels if x >= 8):6} {sum(1 for x in levels if x >= 10):6}")
    inputs.sort(key=lambda x: -x[0])
    for levels, name, path in inputs[:args.worst]:
        print(f"\n{levels} levels into {name}")
        for cname in path:
            src = cells[cname].get("attributes", {}).get("src", "").split("|")[0]
            print(f"    {cells[cname]['type']:16} {cname[:90]}  {src}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
