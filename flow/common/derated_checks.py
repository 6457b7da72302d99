#!/usr/bin/env python3
# Derated input checks of a timing view

import re
import statistics
import sys


def read_checks(path):
    checks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("min", "max") or fields[3] not in ("rise", "fall"):
                sys.exit(f"derated_checks: FAIL {path} line {number} not parsed: {line.strip()}")
            port, clock, side, transition, value = fields
            checks[(port, clock, side, transition)] = float(value)
    if not checks:
        sys.exit(f"derated_checks: FAIL {path} holds no checks")
    return checks


def apply_checks(view, checks):
    lines = open(view).read().split("\n")
    pin = clock = side = None
    moved = {"min": [], "max": []}
    kept = []
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*related_pin : "([^"]+)"', line)
        if found:
            clock = found.group(1)
            continue
        found = re.match(r'\s*timing_type : (\w+)', line)
        if found:
            side = {"hold_rising": "min", "setup_rising": "max"}.get(found.group(1))
            continue
        found = re.match(r'\s*(rise|fall)_constraint\((\w+)\)', line)
        if not found or side is None:
            continue

        # Replace the scalar on the next line
        if found.group(2) != "scalar":
            sys.exit(f"derated_checks: FAIL {view} line {number + 1}: {found.group(2)} table, scalar expected")
        values = re.search(r'values\("([^"]+)"\)', lines[number + 1])
        if not values:
            sys.exit(f"derated_checks: FAIL {view} line {number + 2} not parsed")
        key = (pin, clock, side, found.group(1))
        if key not in checks:
            kept.append(" ".join(key))
            continue
        old = float(values.group(1))
        lines[number + 1] = lines[number + 1].replace(values.group(1), "%.5f" % checks[key])
        moved[side].append(checks[key] - old)
    if not moved["min"] and not moved["max"]:
        sys.exit(f"derated_checks: FAIL {view} has no setup or hold checks")
    with open(view, "w") as output:
        output.write("\n".join(lines))
    for side, name in (("min", "hold"), ("max", "setup")):
        shifts = sorted(moved[side])
        if shifts:
            print(f"derated_checks: {len(shifts)} {name} checks in {view}, moved by {shifts[0]:.2f} to "
                  f"{shifts[-1]:.2f} ps, median {statistics.median(shifts):.2f}")
    print(f"derated_checks: {len(kept)} checks with no measured path kept as written" +
          (f": {', '.join(kept[:5])}" if kept else ""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: derated_checks.py VIEW CHECKS")
    apply_checks(sys.argv[1], read_checks(sys.argv[2]))
