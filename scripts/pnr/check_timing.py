#!/usr/bin/env python3
# Setup and hold of a routed design against the clock targets
#
# nextpnr-ecp5 0.11 runs its hold (min delay) analysis in the timing pass after
# routing and prints "N Hold/min time violations" with one error per path only
# when N > 0. A clean run therefore has no hold line, so we require the complete
# post-route timing pass instead and fail on any hold line in it.
import argparse
import json
import os
import re
import sys

# A clock that misses its target is printed as an error, one that meets it as information
FMAX_LINE = re.compile(r"^(?:Info|ERROR): Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_LINE = re.compile(r"Hold/min time violation")
DEFAULT_TARGETS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "constraints", "clock_targets.tsv")


class TimingError(Exception):
    pass


def base_name(clock):
    return clock.replace("$glbnet$", "").split(".")[-1]


def read_targets(path):
    targets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise TimingError(f"{path}:{number}: expected clock and MHz separated by a tab")
            try:
                targets[fields[0]] = float(fields[1])
            except ValueError:
                raise TimingError(f"{path}:{number}: '{fields[1]}' is not a frequency")
    if not targets:
        raise TimingError(f"{path}: no clock targets")
    return targets


def read_log(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        raise TimingError(f"{path}: no 'Routing complete.', the design was not routed")
    final = lines[routed[-1]:]
    if not any(FMAX_LINE.match(line) for line in final):
        raise TimingError(f"{path}: post-route timing pass missing (no Max frequency lines)")
    if not any(line.startswith("Info: Slack histogram") for line in final):
        raise TimingError(f"{path}: post-route timing pass incomplete (no slack histogram)")
    if not any(line.strip() == "Info: Program finished normally." for line in final):
        raise TimingError(f"{path}: nextpnr did not finish normally")
    holds = [line for line in final if HOLD_LINE.search(line)]
    errors = [line for line in lines if line.startswith("ERROR") and not FMAX_LINE.match(line)]
    log_fmax = {}
    for line in final:
        match = FMAX_LINE.match(line)
        if match:
            log_fmax[match.group(1)] = float(match.group(2))
    return holds, errors, log_fmax


def main():
    parser = argparse.ArgumentParser(description="Check setup and hold of a routed design")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--targets", default=DEFAULT_TARGETS)
    arguments = parser.parse_args()
    problems = []
    try:
        targets = read_targets(arguments.targets)
        with open(arguments.report) as handle:
            report = json.load(handle)
        if "fmax" not in report or not report["fmax"]:
            raise TimingError(f"{arguments.report}: no fmax section")
        holds, errors, log_fmax = read_log(arguments.log)
    except (OSError, json.JSONDecodeError, TimingError) as problem:
        print(f"timing: FAIL, {problem}")
        return 1

    seen = {}
    print(f"{'clock':<28} {'target':>8} {'constraint':>10} {'achieved':>9}  result")
    for clock, entry in sorted(report["fmax"].items()):
        name = base_name(clock)
        if name not in targets:
            problems.append(f"clock {clock} has no target in {arguments.targets}")
            continue
        if name in seen:
            problems.append(f"clock {name} appears twice ({seen[name]} and {clock})")
        seen[name] = clock
        target = targets[name]
        achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
        passed = achieved >= target and constraint >= target * 0.999
        if constraint < target * 0.999:
            problems.append(f"{clock} is constrained to {constraint:.2f} MHz, below its target {target:.2f} MHz")
        if achieved < target:
            problems.append(f"{clock} reaches {achieved:.2f} MHz, target {target:.2f} MHz")
        if clock not in log_fmax:
            problems.append(f"{clock} is in the report but not in the post-route log")
        print(f"{clock:<28} {target:>8.2f} {constraint:>10.2f} {achieved:>9.2f}  {'PASS' if passed else 'FAIL'}")
    for name in sorted(set(targets) - set(seen)):
        problems.append(f"clock {name} is not in the report, so it was not timed")
    for line in holds:
        problems.append(f"hold: {line.strip()}")
    for line in errors:
        problems.append(f"nextpnr: {line.strip()}")
    print(f"hold: {len(holds)} violation lines in the post-route timing pass")

    for problem in problems:
        print(f"timing: {problem}")
    if problems:
        print(f"timing: FAIL, {len(problems)} problems")
        return 1
    print(f"timing: PASS, {len(seen)} clocks meet their targets, no hold violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
