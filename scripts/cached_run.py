#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        h.update(b"\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"cached_run: input {path} is missing")
        with open(path, "rb") as f:
            h.update(f.read())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("cached_run: no command given")

    key = digest(args.inputs, command)
    have_outputs = all(os.path.exists(p) for p in args.outputs)
    if have_outputs and os.path.isfile(args.stamp):
        with open(args.stamp) as f:
            if f.read().strip() == key:
                print(f"cached_run: {args.stamp} is up to date, stage skipped")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        sys.exit(f"cached_run: stage finished without {' '.join(missing)}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
