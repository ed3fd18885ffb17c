#!/usr/bin/env python3
"""Tabulate cell counts from a Yosys stat report, per module where it has them."""
import re
import sys

CELLS = {"LUT4": "LUTs", "TRELLIS_FF": "FFs", "DP16KD": "EBRs",
         "CCU2C": "carries", "TRELLIS_DPR16X4": "LUT RAMs"}


def parse(path):
    modules, current = {}, None
    with open(path) as f:
        for line in f:
            head = re.match(r"^=== (\S+) ===", line)
            if head:
                current = head.group(1)
                modules[current] = {}
                continue
            cell = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if current and cell and cell.group(2) in CELLS:
                modules[current][cell.group(2)] = int(cell.group(1))
    return modules


def main(path):
    modules = parse(path)
    if not modules:
        sys.exit(f"report_units: no module statistics in {path}")
    names = list(CELLS)
    print(f"{'module':40}" + "".join(f"{CELLS[n]:>10}" for n in names))
    for module, counts in modules.items():
        print(f"{module:40}" + "".join(f"{counts.get(n, 0):>10}" for n in names))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: report_units.py STAT.txt")
    sys.exit(main(sys.argv[1]))
