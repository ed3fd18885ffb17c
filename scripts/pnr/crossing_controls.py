#!/usr/bin/env python3
# The crossing check must fail on a routed design once a row is dropped or a bound set below its delay
#
# Every row is dropped in turn and must leave arcs of the design unlisted, so no
# row hides behind another. Then the check itself is run twice on the routed
# design, without the row of most arcs and with that row's bound at half its
# worst routed delay, and must fail both times with the expected message.
import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_crossings  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def run_check(arguments, table):
    command = [sys.executable, os.path.join(HERE, "check_crossings.py"), "--routed", arguments.routed,
               "--delays", arguments.delays, "--crossings", table]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Negative controls of the crossing check on a routed design")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--delays", required=True)
    parser.add_argument("--crossings", required=True)
    arguments = parser.parse_args()
    try:
        crossings = check_crossings.read_crossings(arguments.crossings)
        arcs = check_crossings.netlist_arcs(arguments.routed, arguments.delays)
    except (OSError, ValueError, check_crossings.CrossingError) as problem:
        print(f"crossing-controls: FAIL, {problem}")
        return 1

    problems, _ = check_crossings.evaluate(crossings, arcs)
    if problems:
        print(f"crossing-controls: FAIL, the table does not pass as given ({problems[0]})")
        return 1

    # Every row carries arcs of its own
    matched = {}
    for number, source, destination, _, _ in crossings:
        matched[number] = {index for index, arc in enumerate(arcs)
                           if source.search(arc[0]) and destination.search(arc[1])}
    failures = []
    for number in matched:
        others = set().union(*(arcs_of for other, arcs_of in matched.items() if other != number))
        own = matched[number] - others
        if not own:
            failures.append(f"line {number}: every arc it lists is listed by another row too")
    print(f"crossing-controls: each of {len(matched)} rows dropped alone leaves arcs unlisted"
          if not failures else "\n".join(f"crossing-controls: {failure}" for failure in failures))

    # The check itself, without the largest row and with its bound below the routed delay
    largest = max((row for row in crossings if row[3] is not None), key=lambda row: len(matched[row[0]]))
    worst = max(arcs[index][3] for index in matched[largest[0]])
    with open(arguments.crossings) as handle:
        lines = handle.read().splitlines()
    row_text = lines[largest[0] - 1].split("\t")
    lowered = "\t".join(row_text[:2] + [f"{worst / 2:.3f}"] + row_text[3:])
    controls = [
        ("row dropped", lines[:largest[0] - 1] + lines[largest[0]:], "crossing arcs are not in"),
        ("bound halved", lines[:largest[0] - 1] + [lowered] + lines[largest[0]:], f"bound {worst / 2:.3f} ns"),
    ]
    with tempfile.TemporaryDirectory() as work:
        for name, table, expect in controls:
            path = os.path.join(work, name.replace(" ", "_") + ".tsv")
            with open(path, "w") as handle:
                handle.write("\n".join(table) + "\n")
            code, output = run_check(arguments, path)
            if code != 0 and expect in output:
                print(f"crossing-controls: {name} (line {largest[0]}, {len(matched[largest[0]])} arcs, "
                      f"worst {worst:.3f} ns): the check fails as it must")
            else:
                failures.append(f"{name}: the check did not fail with '{expect}' (exit {code})")
                print(output, end="")
                print(f"crossing-controls: {failures[-1]}")

    if failures:
        print(f"crossing-controls: FAIL, {len(failures)} problems")
        return 1
    print("crossing-controls: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
