#!/usr/bin/env python3
# The timing and crossing checks must pass the good inputs and reject every broken case
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def build_case(path, folder, work):
    with open(os.path.join(folder, "report_good.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(folder, "post_route_good.txt")) as handle:
        log = handle.read().splitlines()
    with open(os.path.join(folder, "crossings_good.tsv")) as handle:
        crossings = handle.read().splitlines()
    check, expect = None, []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            verb, _, argument = line.partition(" ")
            if verb == "check":
                check = argument
            elif verb == "expect":
                expect.append(argument)
            elif verb == "set-fmax":
                clock, achieved, constraint = argument.split()
                report["fmax"][clock] = {"achieved": float(achieved), "constraint": float(constraint)}
            elif verb == "drop-fmax":
                if argument not in report["fmax"]:
                    raise ValueError(f"{path}:{number}: no clock {argument} in the good report")
                del report["fmax"][argument]
            elif verb == "drop-section":
                del report[argument]
            elif verb == "log-add":
                log.insert(log.index("Info: Routing complete.") + 1, argument)
            elif verb == "log-drop":
                kept = [entry for entry in log if not entry.startswith(argument)]
                if len(kept) == len(log):
                    raise ValueError(f"{path}:{number}: no log line starts with '{argument}'")
                log = kept
            elif verb == "crossings-add":
                crossings.append(argument)
            elif verb in ("crossings-edit", "crossings-drop"):
                key = argument.split("\t")[0]
                rows = [index for index, row in enumerate(crossings) if row.split("\t")[0] == key]
                if len(rows) != 1:
                    raise ValueError(f"{path}:{number}: no single crossing row for '{key}'")
                if verb == "crossings-edit":
                    crossings[rows[0]] = argument
                else:
                    del crossings[rows[0]]
            else:
                raise ValueError(f"{path}:{number}: unknown directive '{verb}'")
    if check not in ("timing", "crossings") or not expect:
        raise ValueError(f"{path}: needs a check (timing or crossings) and an expect line")
    stem = os.path.join(work, os.path.basename(path).replace(".case", ""))
    with open(stem + ".json", "w") as handle:
        json.dump(report, handle)
    with open(stem + ".log", "w") as handle:
        handle.write("\n".join(log) + "\n")
    with open(stem + ".tsv", "w") as handle:
        handle.write("\n".join(crossings) + "\n")
    return check, expect, stem


def command_for(check, stem, targets):
    if check == "timing":
        return [os.path.join(HERE, "check_timing.py"), "--report", stem + ".json", "--log", stem + ".log",
                "--targets", targets]
    return [os.path.join(HERE, "check_crossings.py"), "--report", stem + ".json", "--crossings", stem + ".tsv"]


def main():
    parser = argparse.ArgumentParser(description="Run the rejected timing and crossing cases")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # The good inputs must pass both checks, or a rejection below proves nothing
    good = os.path.join(arguments.work, "good")
    for check in ("timing", "crossings"):
        os.makedirs(good, exist_ok=True)
        stem = os.path.join(good, "good")
        for source, suffix in (("report_good.json", ".json"), ("post_route_good.txt", ".log"),
                               ("crossings_good.tsv", ".tsv")):
            with open(os.path.join(arguments.cases, source)) as handle, open(stem + suffix, "w") as out:
                out.write(handle.read())
        code, output = run(command_for(check, stem, arguments.targets))
        if code != 0:
            print(output, end="")
            print(f"pnr-bad: FAIL, the good inputs do not pass the {check} check")
            return 1

    cases = sorted(name for name in os.listdir(arguments.cases) if name.endswith(".case"))
    if not cases:
        print(f"pnr-bad: FAIL, no cases in {arguments.cases}")
        return 1
    failures = 0
    for name in cases:
        try:
            check, expect, stem = build_case(os.path.join(arguments.cases, name), arguments.cases, arguments.work)
        except (ValueError, KeyError) as problem:
            print(f"pnr-bad: {name}: {problem}")
            failures += 1
            continue
        code, output = run(command_for(check, stem, arguments.targets))
        missing = [text for text in expect if text not in output]
        if code == 0 or missing:
            print(output, end="")
            print(f"pnr-bad: {name}: NOT REJECTED as expected (exit {code}, missing {missing})")
            failures += 1
        else:
            print(f"pnr-bad: {name}: rejected by the {check} check ({expect[0]})")
    if failures:
        print(f"pnr-bad: FAIL, {failures} of {len(cases)} cases")
        return 1
    print(f"pnr-bad: PASS, all {len(cases)} broken inputs rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
