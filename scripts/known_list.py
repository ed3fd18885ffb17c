"""Reader of tests/known_failures.txt, shared by the check and case runners."""
import os
import sys


def load(path, who):
    """Map each listed name to (waived failure text, reason).

    A line is 'name | failure text | reason'. A listed failure is waived only
    when its message contains the failure text, so any other failure of the
    same check still fails the run.
    """
    known = {}
    if not os.path.isfile(path):
        sys.exit(f"{who}: known-miss list {path} is missing")
    with open(path) as f:
        for number, line in enumerate(f, start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [x.strip() for x in line.split("|")]
            if len(fields) != 3 or not all(fields):
                sys.exit(f"{who}: {path}:{number}: expected 'name | failure text | reason'")
            name, text, reason = fields
            if name in known:
                sys.exit(f"{who}: {path}:{number}: {name} listed twice")
            known[name] = (text, reason)
    return known
