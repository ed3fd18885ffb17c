#!/usr/bin/env python3
# Stands in for the testbench: prints the verdict given by +SAY (underscores for spaces)
import sys

args = dict(a[1:].split("=", 1) for a in sys.argv[1:] if a.startswith("+") and "=" in a)
say = args.get("SAY", "PASS").replace("_", " ")
print(f"TEST {args['TEST']} {'PASS' if say == 'PASS' else 'FAIL: ' + say}")
