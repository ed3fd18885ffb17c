#!/usr/bin/env python3
"""Plant each active fault of the table in a copy of the tree and run its check.

The run fails unless every active fault is caught (its check exits non-zero),
and also when a fault's line can no longer be found, since the row must then
be made to follow its line.
"""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(__file__))
from operators import OPERATORS, mutate  # noqa: E402

TABLE = os.path.join(os.path.dirname(__file__), "faults.tsv")


def load():
    if not os.path.isfile(TABLE):
        sys.exit(f"mutate: {TABLE} is missing")
    with open(TABLE) as f:
        lines = f.read().splitlines()
    if not lines or not lines[0].startswith("id\t"):
        sys.exit("mutate: table has no header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"mutate: line {number} of the table does not have 7 fields")
        rows.append(dict(zip(["id", "file", "occurrence", "line", "operator",
                              "check", "status"], fields)))
    return rows


def plant(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return f"file {row['file']} is gone"
    with open(path) as f:
        lines = f.read().split("\n")
    hits = [i for i, text in enumerate(lines) if text.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        return f"line not found: {row['line']!r}"
    index = hits[occurrence]
    if row["operator"] not in OPERATORS:
        return f"unknown operator {row['operator']}"
    changed = mutate(row["operator"], lines[index])
    if changed == lines[index]:
        return "operator does not apply to the line"
    lines[index] = changed
    with open(path, "w") as f:
        f.write("\n".join(lines))
    return None


def copy_tree(dest):
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others",
                              "--exclude-standard"], capture_output=True)
    if listing.returncode == 0:
        files = listing.stdout.decode().split("\0")
    else:
        files = []
        for top, dirs, names in os.walk("."):
            dirs[:] = [d for d in dirs if d not in ("build", ".git", "obj_dir")]
            files += [os.path.relpath(os.path.join(top, n)) for n in names]
    for name in filter(None, files):
        if not os.path.isfile(name):
            continue
        target = os.path.join(dest, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run_row(row, log_dir, timeout):
    root = tempfile.mkdtemp(prefix=f"fault{row['id']}_", dir="/tmp")
    try:
        copy_tree(root)
        problem = plant(root, row)
        if problem:
            return row, "error", problem
        log = os.path.join(log_dir, f"fault{row['id']}.log")
        with open(log, "w") as f:
            try:
                rc = subprocess.run(["make", "--no-print-directory", "-C", root,
                                     *row["check"].split(), "BUILD=build"],
                                    stdout=f, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                return row, "error", f"check timed out after {timeout} s"
        return row, ("caught" if rc != 0 else "survived"), log
    finally:
        shutil.rmtree(root, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--log-dir", default="build/mutate")
    parser.add_argument("--only", help="comma-separated ids")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)
    log_dir = os.path.abspath(args.log_dir)

    rows = load()
    active = [r for r in rows if r["status"] == "active"]
    for r in rows:
        if r["status"] != "active":
            print(f"fault {r['id']}: {r['status']}, not run")
    if len(active) < 3:
        sys.exit(f"mutate: only {len(active)} active faults; at least three are required")
    if not any(r["file"].endswith(".lpf") for r in active):
        sys.exit("mutate: no active fault in constraints or flow settings")
    if args.only:
        wanted = set(args.only.split(","))
        active = [r for r in active if r["id"] in wanted]

    bad = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, outcome, detail in pool.map(lambda r: run_row(r, log_dir, args.timeout), active):
            print(f"fault {row['id']:>3} {row['operator']:16} {row['file']}: {outcome} ({detail})")
            bad += outcome != "caught"
    print(f"{len(active) - bad} of {len(active)} planted faults caught")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
