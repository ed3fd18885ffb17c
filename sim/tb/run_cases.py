#!/usr/bin/env python3
"""Run testbench cases from a case list side by side and print one summary line."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import known_list  # noqa: E402


def load_cases(paths):
    cases = []
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"run_cases: case list {path} is missing")
        with open(path) as f:
            for number, line in enumerate(f, start=1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                fields = line.split()
                label = fields[0]
                if not re.fullmatch(r"tb_\w+(/\w+)?", label):
                    sys.exit(f"run_cases: {path}:{number}: bad case name {label!r}")
                params = []
                why = None
                for field in fields[1:]:
                    if not re.fullmatch(r"[A-Z][A-Z0-9_]*=\S+", field):
                        sys.exit(f"run_cases: {path}:{number}: bad parameter {field!r}")
                    if field.startswith("WHY="):
                        why = field[4:].replace("_", " ")
                    else:
                        params.append(field)
                cases.append((label, params, why))
    labels = [c[0] for c in cases]
    duplicates = {x for x in labels if labels.count(x) > 1}
    if duplicates:
        sys.exit(f"run_cases: duplicate case labels {sorted(duplicates)}")
    if not cases:
        sys.exit("run_cases: no cases listed")
    return cases


def run_case(sim, label, params, log_dir, timeout, extra, coverage_dir):
    name = label.split("/", 1)[0]
    stem = label.replace("/", "-")
    log = os.path.join(log_dir, stem + ".log")
    command = [sim, f"+TEST={name}"] + [f"+{p}" for p in params] + extra
    if coverage_dir:
        command.append(f"+verilator+coverage+file+{os.path.join(coverage_dir, stem + '.dat')}")
    start = time.time()
    with open(log, "w") as f:
        f.write(" ".join(command) + "\n")
        f.flush()
        try:
            rc = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=timeout).returncode
            timed_out = False
        except subprocess.TimeoutExpired:
            rc, timed_out = -1, True
    seconds = time.time() - start
    with open(log, errors="replace") as f:
        text = f.read()
    verdict = re.findall(rf"^TEST {re.escape(name)} (PASS|FAIL)(?:: (.*))?$", text, re.M)
    speed = re.search(r"\$finish at (\S+); walltime", text)
    sim_time = speed.group(1) if speed else "?"
    if timed_out:
        return label, False, f"wall-clock time-out after {timeout} s", seconds, sim_time, log
    if not verdict:
        tail = text.strip().splitlines()[-1:] or ["no output"]
        return label, False, f"no verdict (exit {rc}): {tail[0][:160]}", seconds, sim_time, log
    status, reason = verdict[-1]
    if status == "PASS" and rc == 0:
        return label, True, "", seconds, sim_time, log
    if status == "PASS":
        return label, False, f"PASS printed but exit code {rc}", seconds, sim_time, log
    return label, False, reason or "FAIL", seconds, sim_time, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator executable")
    parser.add_argument("--list", action="append", required=True, help="case list file")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--only", help="comma-separated case labels")
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock seconds per case")
    parser.add_argument("--expect-fail", action="store_true",
                        help="every case carries a planted fault and must fail")
    parser.add_argument("--plusarg", action="append", default=[], help="extra +ARG for every case")
    parser.add_argument("--coverage-dir", help="write one coverage file per case here")
    parser.add_argument("--known", help="cases known to fail, one 'label | failure text | reason' per line; they still run")
    args = parser.parse_args()

    if not os.access(args.sim, os.X_OK):
        sys.exit(f"run_cases: simulator {args.sim} is missing")
    cases = load_cases(args.list)
    known = known_list.load(args.known, "run_cases") if args.known else {}
    if args.only:
        wanted = args.only.split(",")
        unknown = [w for w in wanted if w not in {c[0] for c in cases}]
        if unknown:
            sys.exit(f"run_cases: unknown cases {unknown}")
        cases = [c for c in cases if c[0] in wanted]
    os.makedirs(args.log_dir, exist_ok=True)
    extra = [p if p.startswith("+") else "+" + p for p in args.plusarg]
    if args.coverage_dir:
        os.makedirs(args.coverage_dir, exist_ok=True)

    passed, failed, missed, unlisted_pass = [], [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_case, args.sim, label, params, args.log_dir, args.timeout, extra,
                               args.coverage_dir): why
                   for label, params, why in cases}
        caught = 0
        for future in concurrent.futures.as_completed(futures):
            label, ok, reason, seconds, sim_time, log = future.result()
            why = futures[future]
            status = "PASS" if ok else "FAIL"
            detail = f"  {reason}" if reason else ""
            print(f"{status}  {label:34} {seconds:7.1f} s  {sim_time:>10} simulated{detail}", flush=True)
            (passed if ok else failed).append(label)
            if label in known and not args.expect_fail:
                waived, listed_reason = known[label]
                if ok:
                    unlisted_pass.append(label)
                    print(f"      {label} is listed as a known miss but passed; update {args.known}")
                elif waived in reason:
                    missed.append(label)
                    print(f"      known miss: {listed_reason}")
                else:
                    print(f"      {label} is listed only for a failure containing {waived!r}; this one fails the run")
            if args.expect_fail and not ok:
                if why and why not in reason:
                    print(f"      {label} failed, but not with a reason containing {why!r}")
                else:
                    caught += 1

    summary = f"{len(passed)} passed, {len(failed)} failed"
    if missed:
        summary += f", {len(missed)} of them known misses"
    print(summary)
    if args.expect_fail:
        print(f"{caught} of {len(cases)} planted faults caught")
        return 0 if caught == len(cases) else 1
    return 1 if len(failed) > len(missed) or unlisted_pass else 0


if __name__ == "__main__":
    sys.exit(main())
