#!/usr/bin/env python3
# Timing and crossings of every seed, and the release rule over them
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Summarize place and route over seeds")
    parser.add_argument("--dir", required=True, help="folder holding seed-N subfolders")
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--crossing-source", choices=("netlist", "report"), default="netlist",
                        help="time crossings on the routed netlist, or read direct nets from the report")
    arguments = parser.parse_args()
    if arguments.committed not in arguments.seeds:
        print(f"pnr: FAIL, committed seed {arguments.committed} is not among {arguments.seeds}")
        return 1

    results = {}
    for seed in arguments.seeds:
        folder = os.path.join(arguments.dir, f"seed-{seed}")
        status_path = os.path.join(folder, "status")
        status = open(status_path).read().strip() if os.path.isfile(status_path) else "missing"
        timing_code, timing_output = run([os.path.join(HERE, "check_timing.py"),
                                          "--report", os.path.join(folder, "report.json"),
                                          "--log", os.path.join(folder, "nextpnr.log"),
                                          "--targets", arguments.targets])
        if arguments.crossing_source == "netlist":
            source = ["--routed", os.path.join(folder, "routed.json"),
                      "--delays", os.path.join(folder, "route_delays.tsv")]
        else:
            source = ["--report", os.path.join(folder, "report.json")]
        crossing_code, crossing_output = run([os.path.join(HERE, "check_crossings.py")] + source +
                                             ["--crossings", arguments.crossings])
        with open(os.path.join(folder, "checks.txt"), "w") as handle:
            handle.write(timing_output + crossing_output)
        passed = status == "0" and timing_code == 0 and crossing_code == 0
        results[seed] = passed
        print(f"== seed {seed}{' (committed)' if seed == arguments.committed else ''}: "
              f"nextpnr exit {status}, timing {'PASS' if timing_code == 0 else 'FAIL'}, "
              f"crossings {'PASS' if crossing_code == 0 else 'FAIL'}")
        for line in (timing_output + crossing_output).splitlines():
            if line.startswith("$") or line.startswith("reg_clk") or "FAIL" in line or "PASS," in line:
                print(f"   {line}")

    others = [seed for seed in arguments.seeds if seed != arguments.committed and results[seed]]
    if results[arguments.committed] and others:
        print(f"pnr: PASS, committed seed {arguments.committed} and seed(s) {others} meet every check")
        return 0
    print(f"pnr: FAIL, committed seed {'passes' if results[arguments.committed] else 'fails'}, "
          f"{len(others)} other seed(s) pass, the release needs the committed seed and at least one other")
    return 1


if __name__ == "__main__":
    sys.exit(main())
