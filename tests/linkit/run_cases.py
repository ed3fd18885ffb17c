#!/usr/bin/env python3
"""Run cases of the one-link testbench side by side and summarise them."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def run_one(build, case, lanes, seed, extra, timeout, log_dir):
    simulator = build / f"lanes{lanes}" / "Vlinkit_tb"
    log = log_dir / f"{case}_lanes{lanes}.log"
    command = [str(simulator), f"+case={case}", f"+seed={seed}"] + extra
    if not simulator.exists():
        return case, lanes, None, f"no simulator at {simulator}", log
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return case, lanes, None, f"killed after {timeout} s", log
    text = log.read_text(errors="replace")
    return case, lanes, status, text, log


def verdict(case, lanes, status, text, expect_fail):
    """Return (good, line) for one run; a crash or a missing summary is never good."""
    label = f"{case} lanes {lanes}"
    if status is None:
        return False, f"FAIL {label}: {text}"
    summaries = SUMMARY.findall(text)
    if not summaries:
        return False, f"FAIL {label}: no summary line (exit {status})"
    passed, failed = (int(value) for value in summaries[-1])
    result_line = f"PASS {label}" if failed == 0 else f"FAIL {label}"
    if result_line not in text.splitlines():
        return False, f"FAIL {label}: no verdict line for the case (exit {status})"
    failures = [line[5:] for line in text.splitlines() if line.startswith("FAIL ") and
                not line.startswith(f"FAIL {case} lanes")]
    if expect_fail:
        if status != 0 and failed > 0:
            return True, f"PASS {label}: bad input caught ({failures[0] if failures else 'failed'})"
        return False, f"FAIL {label}: bad input NOT caught ({passed} passed, {failed} failed, exit {status})"
    if status == 0 and failed == 0:
        return True, f"PASS {label} ({passed} checks)"
    shown = "; ".join(failures[:4]) if failures else f"exit {status}"
    return False, f"FAIL {label}: {shown}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--lanes", nargs="+", type=int, required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log-dir", type=pathlib.Path)
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--show", action="store_true", help="print each log")
    parser.add_argument("--known", type=pathlib.Path,
                        help="cases known to fail, one 'case lanes reason' per line")
    args = parser.parse_args()

    log_dir = args.log_dir or args.build / ("bad" if args.expect_fail else "logs")
    log_dir.mkdir(parents=True, exist_ok=True)
    runs = [(case, lanes) for lanes in args.lanes for case in args.cases]

    known = {}
    if args.known and args.known.is_file():
        for line in args.known.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                case, lanes, reason = line.split(maxsplit=2)
                known[(case, int(lanes))] = reason

    good = bad = 0
    unexpected = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.build, case, lanes, args.seed, args.extra,
                               args.timeout, log_dir) for case, lanes in runs]
        for future in concurrent.futures.as_completed(futures):
            case, lanes, status, text, log = future.result()
            if args.show and status is not None:
                print(text)
            ok, line = verdict(case, lanes, status, text, args.expect_fail)
            print(line if ok else f"{line} (see {log})", flush=True)
            if ok:
                good += 1
                if (case, lanes) in known:
                    print(f"     {case} lanes {lanes} is listed as a known miss but passed")
            else:
                bad += 1
                if (case, lanes) in known:
                    print(f"     known miss: {known[(case, lanes)]}")
                else:
                    unexpected += 1

    print(f"{good} passed, {bad} failed")
    return 0 if unexpected == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
