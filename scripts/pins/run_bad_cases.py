#!/usr/bin/env python3
# Every broken pin plan in the case folder must be rejected with its own message
import argparse
import os
import subprocess
import sys


def run_check(checker, lpf, top, pinout, database):
    environment = dict(os.environ, TRELLIS_DB=database)
    result = subprocess.run([sys.executable, checker, "--lpf", lpf, "--top", top, "--pinout", pinout],
                            capture_output=True, text=True, env=environment, timeout=120)
    return result.returncode, result.stdout + result.stderr


def apply_case(path, lpf_lines):
    expect, database, lines = [], None, list(lpf_lines)
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            verb, _, argument = line.partition(" ")
            if verb == "expect":
                expect.append(argument)
            elif verb == "delete":
                if argument not in lines:
                    raise ValueError(f"{path}:{number}: line to delete not in the LPF: {argument}")
                lines.remove(argument)
            elif verb == "add":
                lines.append(argument)
            elif verb == "database":
                database = argument
            else:
                raise ValueError(f"{path}:{number}: unknown directive '{verb}'")
    if not expect:
        raise ValueError(f"{path}: no expect line")
    return expect, database, lines


def main():
    parser = argparse.ArgumentParser(description="Run the rejected pin plan cases")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pinout", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_pins.py")
    database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.lpf) as handle:
        lpf_lines = handle.read().splitlines()

    # The unchanged plan must pass, or a rejection below proves nothing
    code, output = run_check(checker, arguments.lpf, arguments.top, arguments.pinout, database)
    if code != 0:
        print(output, end="")
        print("pins-bad: FAIL, the committed plan itself does not pass")
        return 1

    cases = sorted(name for name in os.listdir(arguments.cases) if name.endswith(".case"))
    if not cases:
        print(f"pins-bad: FAIL, no cases in {arguments.cases}")
        return 1

    failures = 0
    for name in cases:
        try:
            expect, case_database, lines = apply_case(os.path.join(arguments.cases, name), lpf_lines)
        except ValueError as problem:
            print(f"pins-bad: {name}: {problem}")
            failures += 1
            continue
        lpf = os.path.join(arguments.work, name.replace(".case", ".lpf"))
        with open(lpf, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        code, output = run_check(checker, lpf, arguments.top, arguments.pinout, case_database or database)
        missing = [text for text in expect if text not in output]
        if code == 0 or missing:
            print(output, end="")
            print(f"pins-bad: {name}: NOT REJECTED as expected (exit {code}, missing {missing})")
            failures += 1
        else:
            print(f"pins-bad: {name}: rejected ({expect[0]})")

    if failures:
        print(f"pins-bad: FAIL, {failures} of {len(cases)} cases")
        return 1
    print(f"pins-bad: PASS, all {len(cases)} broken plans rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
