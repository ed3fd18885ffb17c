#!/usr/bin/env python3
"""Run the PHY loopback testbench over lane counts and seeds."""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys


def run_one(build, lanes, seed, extra, timeout):
    binary = pathlib.Path(build) / f"lanes{lanes}" / "phy_loopback"
    log = pathlib.Path(build) / f"lanes{lanes}" / f"seed{seed}.log"
    command = [str(binary), f"+seed={seed}"] + extra
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "TIMEOUT\n"
    except OSError as error:
        output = f"cannot run {binary}: {error}\n"
    log.write_text(output)
    passed = re.search(rf"^PASS lanes {lanes} seed {seed}$", output, re.M) is not None
    latency = re.findall(r"^latency: (.*)$", output, re.M)
    return lanes, seed, passed, output, latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--lanes", type=int, nargs="+", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-fail", action="store_true",
                        help="every run must fail, to show the test catches the fault")
    parser.add_argument("--expect-message", default=None,
                        help="with --expect-fail, a run counts as caught only when its output matches this pattern")
    parser.add_argument("--extra", nargs="*", default=[])
    args = parser.parse_args()

    runs = [(lanes, seed) for lanes in args.lanes for seed in args.seeds]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(args.build, run[0], run[1], args.extra,
                                                    args.timeout), runs))

    good = 0
    bad = 0
    for lanes, seed, passed, output, latency in results:
        expected = not passed if args.expect_fail else passed
        if expected and args.expect_fail and args.expect_message:
            expected = re.search(args.expect_message, output, re.M) is not None
        verdict = "ok" if expected else "UNEXPECTED"
        state = "pass" if passed else "fail"
        print(f"lanes {lanes} seed {seed}: {state} ({verdict})")
        if not expected:
            tail = [line for line in output.splitlines() if "ERROR" in line or "Fatal" in line]
            for line in (tail or output.splitlines()[-5:])[:5]:
                print(f"    {line}")
        if expected:
            good += 1
        else:
            bad += 1
    figures = {}
    for lanes, seed, passed, output, latency in results:
        for line in latency:
            for field in line.split():
                key, _, value = field.partition("=")
                if value.isdigit():
                    figures.setdefault((lanes, key), []).append(int(value) / 1000.0)
    for lanes in args.lanes:
        keys = [key for (count, key) in figures if count == lanes]
        if keys:
            print(f"latency on {lanes} lanes, ns, min to max over {len(figures[(lanes, keys[0])])} beats:")
            for key in keys:
                values = figures[(lanes, key)]
                print(f"    {key:24s} {min(values):7.1f} to {max(values):7.1f}")
    print(f"{good} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
