#!/usr/bin/env python3
# Cells of the synthesized netlist by unit of the requirements, beside the unit's estimate
#
# Every cell name of the flattened netlist begins with its instance path, which
# places it in a unit. Logic cells are counted as the packer fills them: a LUT4
# takes one, a CCU2C two and a 16x4 LUT RAM six (four for its bits, two for its
# write port). The packer adds carry cells of its own at chain ends, which no
# unit owns. With --base the same table of a second netlist is subtracted.
import argparse
import collections
import json
import re
import sys

PRIMITIVES = {"IDDRX2F", "ODDRX2F", "DELAYF", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA"}
COLUMNS = [("LUT4", "LUT4"), ("CCU2C", "CCU2C"), ("TRELLIS_DPR16X4", "LUT RAM"), ("TRELLIS_FF", "FF"),
           ("DP16KD", "EBR"), ("primitive", "I/O, clock")]
CELL_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# Unit, LUT and RAM estimates of the requirements' unit table, instance patterns.
# The first unit whose pattern matches a cell's name takes it.
UNITS = [
    ("upstream link port", 4000, 10, [r"^g_link\[0\]\.", r"^u_io\.up_(rx|tx)\.core\."]),
    ("downstream link port 0", 2800, 6, [r"^g_link\[1\]\.", r"^u_io\.g_port\[0\]\.(rx|tx)\.core\."]),
    ("downstream link port 1", 2800, 6, [r"^g_link\[2\]\.", r"^u_io\.g_port\[1\]\.(rx|tx)\.core\."]),
    ("downstream link port 2", 2800, 6, [r"^g_link\[3\]\.", r"^u_io\.g_port\[2\]\.(rx|tx)\.core\."]),
    ("request decode and queues", 4500, 8, [r"^u_decode\."]),
    ("tracker 0", 5000, 8, [r"^g_port\[0\]\.u_cpl\.u_tracker\."]),
    ("tracker 1", 5000, 8, [r"^g_port\[1\]\.u_cpl\.u_tracker\."]),
    ("tracker 2", 5000, 8, [r"^g_port\[2\]\.u_cpl\.u_tracker\."]),
    ("reorder buffer and merge 0", 3500, 24, [r"^g_port\[0\]\."]),
    ("reorder buffer and merge 1", 3500, 24, [r"^g_port\[1\]\."]),
    ("reorder buffer and merge 2", 3500, 24, [r"^g_port\[2\]\."]),
    ("completion arbiter", 2500, 0, [r"^u_arbiter\."]),
    ("register file, SPI, counters, histograms", 3500, 4, [r"^u_regs\."]),
    ("PHY and clock cells", None, None, [r"^u_io\."]),
    ("top level", None, None, [r"^[^.]*$"]),
]
# Parts of a unit shown on a line of their own below it
DETAILS = {"register file, SPI, counters, histograms":
           ("of which counters and histograms", [r"^u_regs\.u_core\.(u_counters|g_hist\[\d\])\."])}


def unit_of(name, kind):
    if kind in PRIMITIVES:
        return "PHY and clock cells"
    for unit, _, _, patterns in UNITS:
        if any(re.search(pattern, name) for pattern in patterns):
            return unit
    return None


def load(path):
    with open(path) as handle:
        return json.load(handle)


def count(design, path):
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {len(tops)}")
    totals = collections.defaultdict(collections.Counter)
    unplaced = []
    for name, cell in tops[0]["cells"].items():
        unit = unit_of(name, cell["type"])
        if unit is None:
            unplaced.append(name)
            continue
        kind = "primitive" if cell["type"] in PRIMITIVES else cell["type"]
        totals[unit][kind] += 1
        detail = DETAILS.get(unit)
        if detail and any(re.search(pattern, name) for pattern in detail[1]):
            totals[detail[0]][kind] += 1
    if unplaced:
        raise ValueError(f"{path}: {len(unplaced)} cells in no unit, e.g. {unplaced[0]}")
    for unit, estimate, _, _ in UNITS:
        if estimate is not None and not totals[unit]:
            raise ValueError(f"{path}: no cells in unit '{unit}', its instance names have changed")
    return totals


def logic_cells(counts):
    return sum(weight * counts[kind] for kind, weight in CELL_WEIGHT.items())


def table(totals, base=None):
    heads = ["Unit"] + [title for _, title in COLUMNS] + ["logic cells", "LUT est.", "over", "EBR est."]
    listed = []
    for unit, estimate, rams, _ in UNITS:
        listed.append((unit, estimate, rams))
        if unit in DETAILS:
            listed.append((DETAILS[unit][0], None, None))
    rows = []
    for unit, estimate, rams in listed:
        counts = totals[unit]
        cells = logic_cells(counts)
        if base is not None:
            row = [unit] + [f"{counts[kind] - base[unit][kind]:+d}" for kind, _ in COLUMNS] + \
                  [f"{cells - logic_cells(base[unit]):+d}", "", "", ""]
        else:
            over = "" if estimate is None else f"{100 * (cells / estimate - 1):+.0f}%"
            row = [unit] + [str(counts[kind]) for kind, _ in COLUMNS] + \
                  [str(cells), "" if estimate is None else str(estimate), over, "" if rams is None else str(rams)]
        rows.append(row)
    whole, before = collections.Counter(), collections.Counter()
    for unit, _, _, _ in UNITS:
        whole.update(totals[unit])
        if base is not None:
            before.update(base[unit])
    if base is not None:
        rows.append(["total"] + [f"{whole[kind] - before[kind]:+d}" for kind, _ in COLUMNS] +
                    [f"{logic_cells(whole) - logic_cells(before):+d}", "", "", ""])
    else:
        estimate = sum(unit[1] for unit in UNITS if unit[1])
        rams = sum(unit[2] for unit in UNITS if unit[2] is not None)
        rows.append(["total"] + [str(whole[kind]) for kind, _ in COLUMNS] +
                    [str(logic_cells(whole)), str(estimate), f"{100 * (logic_cells(whole) / estimate - 1):+.0f}%",
                     str(rams)])
    widths = [max(len(heads[index]), *(len(row[index]) for row in rows)) for index in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        if row[0] == "total":
            lines.append(rule)
        lines.append(" ".join(value.ljust(width) if index == 0 else value.rjust(width)
                              for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells of a synthesized netlist by unit of the requirements")
    parser.add_argument("netlist", help="Yosys JSON of the whole design")
    parser.add_argument("--base", help="a second netlist, whose counts are subtracted")
    parser.add_argument("--controls", action="store_true",
                        help="also count two broken copies, a unit without cells and a cell of no unit, which must fail")
    arguments = parser.parse_args()
    try:
        design = load(arguments.netlist)
        totals = count(design, arguments.netlist)
        base = count(load(arguments.base), arguments.base) if arguments.base else None
    except (OSError, ValueError, KeyError) as problem:
        print(f"unit-table: FAIL, {problem}")
        return 1
    print(table(totals, base))
    if arguments.controls:
        top = next(module for module in design["modules"].values()
                   if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001"))
        cells = top["cells"]
        missing = {name: cell for name, cell in cells.items()
                   if unit_of(name, cell["type"]) != "downstream link port 1"}
        controls = [("a unit without cells", missing, "no cells in unit"),
                    ("a cell of no unit", dict(cells, **{"u_spare.extra_LUT4_Z": {"type": "LUT4"}}), "cells in no unit")]
        for name, broken, expect in controls:
            top["cells"] = broken
            try:
                count(design, arguments.netlist)
                print(f"unit-table: FAIL, {name} was counted without an error")
                return 1
            except ValueError as problem:
                if expect not in str(problem):
                    print(f"unit-table: FAIL, {name} gave '{problem}'")
                    return 1
                print(f"unit-table: {name} is refused ({problem})")
        top["cells"] = cells
    return 0


if __name__ == "__main__":
    sys.exit(main())
