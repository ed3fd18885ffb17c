#!/usr/bin/env python3
"""Run named make targets as checks, side by side, and print one summary line.

A target listed in tests/known_failures.txt still runs. Its failure is reported
as a known miss and does not fail the run only when the end of its log holds
the listed failure text. Every other failure, a listed target that passes and a
target that does not exist fail the run.
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

import known_list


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
    known = known_list.load(args.known, "run_checks")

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
                        unexpected.append(target)
                        print(f"      {target} is listed as a known miss but passed; "
                              f"update {args.known}")
                else:
                    failed.append(target)
                    if target in known and known[target][0] in tail(log, 200):
                        print(f"      known miss: {known[target][1]}")
                    else:
                        unexpected.append(target)
                        print(tail(log))

    for name in unexpected:
        print(f"unexpected failure: {name}")
    for name in failed:
        if name in known and name not in unexpected:
            print(f"known miss: {name}: {known[name][1]}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
