#!/usr/bin/env python3
# Routed delay of every listed clock crossing against its bound
#
# nextpnr ignores false paths, so each crossing is listed with a bound and read
# back from the detailed net timing of the report. A crossing must be a direct
# net from the launching register to the first register of its synchronizer.
import argparse
import json
import re
import sys


class CrossingError(Exception):
    pass


def read_crossings(path):
    crossings = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise CrossingError(f"{path}:{number}: expected source, destination and bound separated by tabs")
            source, destination, bound = fields
            try:
                crossings.append((number, re.compile(source), re.compile(destination), float(bound)))
            except re.error as problem:
                raise CrossingError(f"{path}:{number}: bad pattern ({problem})")
            except ValueError:
                raise CrossingError(f"{path}:{number}: bound '{bound}' is not a number of ns")
            if crossings[-1][3] <= 0:
                raise CrossingError(f"{path}:{number}: bound must be positive")
    if not crossings:
        raise CrossingError(f"{path}: no crossings listed")
    return crossings


def clock_of(event):
    return None if event in ("<async>", "") else event


def main():
    parser = argparse.ArgumentParser(description="Check routed clock crossings against their bounds")
    parser.add_argument("--report", required=True, help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--allow-unlisted", action="store_true",
                        help="report crossings missing from the list without failing")
    arguments = parser.parse_args()
    try:
        crossings = read_crossings(arguments.crossings)
        with open(arguments.report) as handle:
            report = json.load(handle)
        nets = report.get("detailed_net_timings")
        if not nets:
            raise CrossingError(f"{arguments.report}: no detailed_net_timings section "
                                f"(run nextpnr with --detailed-timing-report)")
    except (OSError, json.JSONDecodeError, CrossingError) as problem:
        print(f"crossings: FAIL, {problem}")
        return 1

    arcs = []
    for net in nets:
        launch = clock_of(net.get("event", ""))
        for end in net.get("endpoints", []):
            capture = clock_of(end.get("event", ""))
            if launch and capture and launch != capture:
                arcs.append((net["driver"], end["cell"], end["port"], max(end["delay"]), launch, capture))

    problems, claimed = [], set()
    print(f"{'line':>4} {'paths':>5} {'worst ns':>8} {'bound ns':>8}  result  source -> destination")
    for number, source, destination, bound in crossings:
        matched = [arc for arc in arcs if source.search(arc[0]) and destination.search(arc[1])]
        if not matched:
            problems.append(f"line {number}: no routed crossing from '{source.pattern}' to '{destination.pattern}'")
            print(f"{number:>4} {0:>5} {'-':>8} {bound:>8.3f}  MISSING {source.pattern} -> {destination.pattern}")
            continue
        worst = max(matched, key=lambda arc: arc[3])
        claimed.update(matched)
        result = "PASS" if worst[3] <= bound else "FAIL"
        if worst[3] > bound:
            problems.append(f"line {number}: {worst[0]} -> {worst[1]}.{worst[2]} routes in {worst[3]:.3f} ns, "
                            f"bound {bound:.3f} ns")
        print(f"{number:>4} {len(matched):>5} {worst[3]:>8.3f} {bound:>8.3f}  {result:<7} "
              f"{source.pattern} -> {destination.pattern}")

    unlisted = [arc for arc in arcs if arc not in claimed]
    for arc in unlisted[:20]:
        print(f"crossings: unlisted {arc[4]} -> {arc[5]}: {arc[0]} -> {arc[1]}.{arc[2]} ({arc[3]:.3f} ns)")
    if unlisted and not arguments.allow_unlisted:
        problems.append(f"{len(unlisted)} crossing arcs are not in {arguments.crossings}")

    for problem in problems:
        print(f"crossings: {problem}")
    if problems:
        print(f"crossings: FAIL, {len(problems)} problems")
        return 1
    print(f"crossings: PASS, {len(crossings)} crossings within their bounds, {len(arcs)} arcs all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
