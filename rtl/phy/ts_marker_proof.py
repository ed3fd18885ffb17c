#!/usr/bin/env python3
"""Check that T0 T0 T0 T1 appears only at its true place in a repeated TS."""
import argparse
import re
import sys


def package_byte(text, name):
    match = re.search(r"localparam\s+logic\s*\[7:0\]\s*" + name + r"\s*=\s*8'h([0-9A-Fa-f]{2})\s*;", text)
    if not match:
        sys.exit(f"ts_marker_proof: {name} not found in the package")
    return int(match.group(1), 16)


def lane_bits(ts_bytes):
    # Each byte leaves its lane least significant bit first
    return [(byte >> bit) & 1 for byte in ts_bytes for bit in range(8)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default="rtl/pkg/bridge_pkg.sv")
    parser.add_argument("--t0", type=lambda value: int(value, 0), help="override T0")
    parser.add_argument("--t1", type=lambda value: int(value, 0), help="override T1")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--controls", type=int, default=8)
    args = parser.parse_args()

    with open(args.package) as package:
        text = package.read()
    t0 = package_byte(text, "TS_T0") if args.t0 is None else args.t0
    t1 = package_byte(text, "TS_T1") if args.t1 is None else args.t1

    marker = lane_bits([t0, t0, t0, t1])
    period = 64
    checked = 0
    failures = 0
    for lane in range(args.lanes):
        for control in range(args.controls):
            ts = [t0, t0, t0, t1, lane, control, lane ^ 0xFF, control ^ 0xFF]
            stream = lane_bits(ts) * 2
            for shift in range(period):
                window = stream[shift:shift + len(marker)]
                checked += 1
                if window == marker and shift != 0:
                    failures += 1
                    print(f"false marker: LN {lane} CT {control} at bit shift {shift}")
                if shift == 0 and window != marker:
                    failures += 1
                    print(f"marker missing at its true place: LN {lane} CT {control}")

    print(f"T0 0x{t0:02X} T1 0x{t1:02X}: {args.lanes * args.controls} sequences, "
          f"{checked} bit shifts, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
