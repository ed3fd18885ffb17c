#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage info file, against a target."""
import argparse
import collections
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov info file written by verilator_coverage --write-info")
    parser.add_argument("--prefix", default="rtl/", help="count only source files under this folder")
    parser.add_argument("--target", type=float, default=90.0, help="required line coverage in percent")
    parser.add_argument("--missed", action="store_true",
                        help="list the lines each file below the target misses")
    args = parser.parse_args()

    if not os.path.isfile(args.info):
        sys.exit(f"coverage_report: {args.info} is missing")
    hits = collections.defaultdict(dict)
    current = None
    with open(args.info) as f:
        for number, line in enumerate(f, start=1):
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.relpath(line[3:])
                current = path if path.startswith(args.prefix) else None
            elif line.startswith("DA:"):
                if current is None:
                    continue
                fields = line[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit():
                    sys.exit(f"coverage_report: {args.info}:{number}: cannot parse {line!r}")
                row = int(fields[0])
                count = int(fields[1])
                hits[current][row] = max(hits[current].get(row, 0), count)
            elif line in ("end_of_record", "") or line.split(":", 1)[0] in ("TN", "FN", "FNDA", "FNF", "FNH",
                                                                             "LF", "LH", "BRDA", "BRF", "BRH"):
                continue
            else:
                sys.exit(f"coverage_report: {args.info}:{number}: unknown line {line!r}")
    if not hits:
        sys.exit(f"coverage_report: no lines of files under {args.prefix} in {args.info}")

    total = covered = 0
    print(f"{'file':48} {'lines':>6} {'hit':>6} {'cover':>7}")
    for path in sorted(hits):
        rows = hits[path]
        hit = sum(1 for c in rows.values() if c > 0)
        total += len(rows)
        covered += hit
        print(f"{path:48} {len(rows):6} {hit:6} {100.0 * hit / len(rows):6.1f}%")
    percent = 100.0 * covered / total
    print(f"{'total':48} {total:6} {covered:6} {percent:6.1f}%")
    if args.missed:
        for path in sorted(hits):
            rows = hits[path]
            hit = sum(1 for c in rows.values() if c > 0)
            if 100.0 * hit >= args.target * len(rows):
                continue
            print(f"\n{path}: {100.0 * hit / len(rows):.1f}%, missed lines")
            try:
                with open(path) as f:
                    source = f.read().splitlines()
            except OSError:
                source = []
            for row in sorted(r for r, c in rows.items() if c == 0):
                text = source[row - 1].strip() if 0 < row <= len(source) else ""
                print(f"  {row:5}  {text[:100]}")
    if percent < args.target:
        print(f"line coverage {percent:.1f}% is below the target of {args.target:.0f}%")
        return 1
    print(f"line coverage {percent:.1f}% meets the target of {args.target:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
