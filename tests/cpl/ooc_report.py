#!/usr/bin/env python3
"""Table of out-of-context runs: fmax per seed, utilisation and the worst path of each top."""
import json
import sys


def load(prefix):
    with open(prefix + ".json") as f:
        report = json.load(f)
    fmax = report.get("fmax", {})
    if not fmax:
        raise ValueError("no fmax section")
    achieved = min(clock["achieved"] for clock in fmax.values())
    used = {name: cell["used"] for name, cell in report.get("utilization", {}).items()}
    paths = report.get("critical_paths", [])
    return achieved, used, paths


def worst_path_lines(paths, count=6):
    if not paths:
        return ["  (no critical path in the report)"]
    path = paths[0]["path"]
    logic = sum(step["delay"] for step in path if step["type"] == "logic")
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    cells = sum(1 for step in path if step["type"] == "logic")
    lines = [f"  {cells} cells, logic {logic:.2f} ns, routing {routing:.2f} ns"]
    for step in sorted(path, key=lambda s: -s["delay"])[:count]:
        source = step.get("from", {})
        lines.append(f"  {step['type']:8s} {step['delay']:5.2f} ns  {source.get('cell', '')}.{source.get('port', '')}")
    lines.append(f"  from {path[0].get('from', {}).get('cell', '?')}")
    lines.append(f"  to   {path[-1].get('to', {}).get('cell', '?')}")
    return lines


def main():
    target = float(sys.argv[1])
    failed = False
    worst = {}
    print(f"{'top':12s} {'seed':>4s} {'fmax MHz':>9s}  {'LUT':>6s} {'FF':>6s} {'EBR':>4s} {'LUTRAM':>6s}  result")
    for prefix in sys.argv[2:]:
        top, seed = prefix.rsplit("/", 1)[1].rsplit("-", 1)
        try:
            achieved, used, paths = load(prefix)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"{top:12s} {seed:>4s}  no usable report ({error})")
            failed = True
            continue
        ok = achieved >= target
        failed |= not ok
        print(f"{top:12s} {seed:>4s} {achieved:9.2f}  {used.get('TRELLIS_COMB', 0):6d} {used.get('TRELLIS_FF', 0):6d} "
              f"{used.get('DP16KD', 0):4d} {used.get('TRELLIS_RAMW', 0):6d}  {'met' if ok else 'MISSED'}")
        if top not in worst or achieved < worst[top][0]:
            worst[top] = (achieved, seed, paths)
    for top, (achieved, seed, paths) in worst.items():
        print(f"worst path of {top} (seed {seed}, {achieved:.2f} MHz)")
        print("\n".join(worst_path_lines(paths)))
    print(f"out-of-context timing at {target:.0f} MHz: {'FAILED' if failed else 'met on every seed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
