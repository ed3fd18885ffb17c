#!/usr/bin/env python3
"""Out-of-context table of the core units: fmax per seed and the worst path with its cell count."""
import json
import sys


def load(prefix):
    with open(prefix + ".json") as f:
        report = json.load(f)
    fmax = report.get("fmax", {})
    if not fmax:
        raise ValueError("no fmax section")
    achieved = min(clock["achieved"] for clock in fmax.values())
    paths = report.get("critical_paths", [])
    if not paths or not paths[0].get("path"):
        raise ValueError("no critical path")
    return achieved, paths[0]["path"]


def describe(path):
    cells = sum(1 for step in path if step["type"] == "logic")
    logic = sum(step["delay"] for step in path if step["type"] in ("clk-to-q", "logic", "setup"))
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    start = path[0].get("from", {}).get("cell", "?")
    end = path[-1].get("to", {}).get("cell", "?")
    return cells, logic, routing, start, end


def short(name, width=60):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    target = float(sys.argv[1])
    failed = False
    print(f"{'unit':14s} {'seed':>4s} {'MHz':>7s} {'cells':>5s} {'logic':>6s} {'route':>6s}  worst path")
    for prefix in sys.argv[2:]:
        unit, seed = prefix.rsplit("/", 1)[1].rsplit("-", 1)
        try:
            achieved, path = load(prefix)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"{unit:14s} {seed:>4s}  no usable report ({error})")
            failed = True
            continue
        cells, logic, routing, start, end = describe(path)
        ok = achieved >= target
        failed |= not ok
        print(f"{unit:14s} {seed:>4s} {achieved:7.2f} {cells:5d} {logic:6.2f} {routing:6.2f}  "
              f"{'met' if ok else 'MISSED'}")
        print(f"{'':14s} from {short(start)}")
        print(f"{'':14s} to   {short(end)}")
    print(f"core out-of-context timing at {target:.0f} MHz: {'FAILED' if failed else 'met on every seed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
