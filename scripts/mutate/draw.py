#!/usr/bin/env python3
"""Draw new planted-fault rows and append them to the committed table.

Rows already in the table are never changed here; a draw only adds rows.
"""
import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))
from operators import OPERATORS, applies  # noqa: E402

TABLE = os.path.join(os.path.dirname(__file__), "faults.tsv")
HEADER = "id\tfile\toccurrence\tline\toperator\tcheck\tstatus\n"


def eligible_files():
    files = sorted(glob.glob("rtl/**/*.sv", recursive=True))
    files = [f for f in files if not f.startswith("rtl/pkg/")]
    return files + ["constraints/bridge.lpf"]


def load():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE) as f:
        lines = f.read().splitlines()[1:]
    return [line.split("\t") for line in lines if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--file", help="restrict the draw to one file")
    parser.add_argument("--kind", choices=["sv", "lpf"], help="restrict to one file kind")
    parser.add_argument("--check", required=True, help="make target that must catch the fault")
    args = parser.parse_args()

    rows = load()
    rng = random.Random(args.seed)
    files = [args.file] if args.file else eligible_files()
    candidates = []
    for path in files:
        kind = "lpf" if path.endswith(".lpf") else "sv"
        if args.kind and kind != args.kind:
            continue
        with open(path) as f:
            lines = f.read().splitlines()
        seen = {}
        for text in lines:
            key = text.strip()
            seen[key] = seen.get(key, 0) + 1
            for op, (_, _, op_kind) in OPERATORS.items():
                if op_kind == kind and key and applies(op, text):
                    candidates.append((path, seen[key] - 1, key, op))
    if not candidates:
        sys.exit("draw: no line to draw from")

    next_id = max([int(r[0]) for r in rows] + [0]) + 1
    new_rows = []
    for _ in range(args.count):
        path, occurrence, text, op = rng.choice(candidates)
        new_rows.append([str(next_id), path, str(occurrence), text, op, args.check, "active"])
        next_id += 1

    exists = os.path.isfile(TABLE)
    with open(TABLE, "a") as f:
        if not exists:
            f.write(HEADER)
        for row in new_rows:
            f.write("\t".join(row) + "\n")
            print("\t".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
