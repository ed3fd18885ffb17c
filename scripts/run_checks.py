#!/usr/bin/env python3
"""Run named make targets as checks, side by side, and print one summary line.

A target listed in tests/known_failures.txt still runs; its failure is counted
and reported as a known miss but does not fail the run. Every other failure,
including a target that does not exist, fails the run.
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def load_known(path):
    known = {}
    if os.path.isfile(path):
        with open(path) as f:
            for line in f:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                name, _, reason = line.partition(" ")
                known[name] = reason.strip()
    return known


def run(target, log_dir):
    log = os.path.join(log_dir, target + ".log")
    start = time.time()
    with open(log, "w") as f:
        rc = subprocess.run(["make", "--no-print-directory", target],
                            stdout=f, stderr=subprocess.STDOUT).returncode
    return target, rc, time.time() - start, log


def tail(path, lines=30):
    with open(path, errors="replace") as f:
        return "".join(f.readlines()[-lines:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--known", default="tests/known_failures.txt")
    parser.add_argument("--log-dir", default="build/ci")
    parser.add_argument("stages", nargs="+",
                        help="groups of targets; targets in one group run side by side, "
                             "groups run in order; separate groups with ':'")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)
    known = load_known(args.known)

    groups = [[]]
    for item in args.stages:
        if item == ":":
            groups.append([])
        else:
            groups[-1].append(item)

    passed, failed, unexpected = [], [], []
    for group in groups:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for target, rc, secs, log in pool.map(lambda t: run(t, args.log_dir), group):
                status = "pass" if rc == 0 else "FAIL"
                print(f"{status:4}  {target:28} {secs:7.1f} s  {log}", flush=True)
                if rc == 0:
                    passed.append(target)
                    if target in known:
                        print(f"      {target} is listed as a known miss but passed; "
                              f"update {args.known}")
                else:
                    failed.append(target)
                    if target in known:
                        print(f"      known miss: {known[target]}")
                    else:
                        unexpected.append(target)
                        print(tail(log))

    for name in unexpected:
        print(f"unexpected failure: {name}")
    for name in failed:
        if name in known:
            print(f"known miss: {name}: {known[name]}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
