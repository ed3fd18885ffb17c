#!/usr/bin/env python3
"""Check a nextpnr report for device fit and print the main resource figures."""
import json
import sys

REQUIRED = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL",
            "ECLKSYNCB", "CLKDIVF"]


def main(path):
    try:
        with open(path) as f:
            report = json.load(f)
    except (OSError, ValueError) as err:
        sys.exit(f"check_pack: cannot read {path}: {err}")
    util = report.get("utilization")
    if not util:
        sys.exit(f"check_pack: {path} has no utilization section")
    bad = False
    for name in REQUIRED:
        if name not in util:
            print(f"check_pack: {name} missing from the report")
            bad = True
            continue
        used, avail = util[name]["used"], util[name]["available"]
        flag = "" if used <= avail else "  over capacity"
        print(f"{name:14} {used:7} / {avail:7}  {100.0 * used / avail:5.1f}%{flag}")
        bad |= used > avail
    if util.get("TRELLIS_IO", {}).get("used", 0) == 0:
        print("check_pack: no I/O placed")
        bad = True
    return 1 if bad else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_pack.py REPORT.json")
    sys.exit(main(sys.argv[1]))
