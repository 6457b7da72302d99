#!/usr/bin/env python3
# Earliest clock-to-output arcs

import re
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[4] not in ("min", "max"):
                sys.exit(f"earliest_arcs: FAIL {path} line {number} not parsed: {line.strip()}")
            port, clock, edge, transition, side, time = fields
            arrivals[(port, clock, edge, transition, side)] = float(time)
    if not arrivals:
        sys.exit(f"earliest_arcs: FAIL {path} holds no arrivals")
    return arrivals


def shift_view(view, arrivals):
    # Move each table by the earliest minus the latest arrival of its output, clock edge and transition
    lines = open(view).read().split("\n")
    pin = clock = edge = None
    shifts = []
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
            edge = {"rising_edge": "^", "falling_edge": "v"}.get(found.group(1))
            continue
        found = re.match(r'\s*cell_(rise|fall)\(', line)
        if not found or edge is None:
            continue

        # Move the table that follows by the output's spread of arrivals
        transition = found.group(1)
        key = (pin, clock, edge, transition)
        if key + ("min",) not in arrivals or key + ("max",) not in arrivals:
            sys.exit(f"earliest_arcs: FAIL no arrivals for {pin} from {clock} {edge} {transition}")
        shift = arrivals[key + ("min",)] - arrivals[key + ("max",)]
        table = next((index for index in range(number + 1, min(number + 4, len(lines)))
                      if "values(" in lines[index]), None)
        if table is None:
            sys.exit(f"earliest_arcs: FAIL {view} line {number + 1}: no values after cell_{transition}")
        values = re.search(r'values\("([^"]+)"\)', lines[table])
        if values is None:
            sys.exit(f"earliest_arcs: FAIL {view} line {table + 1} not parsed")
        moved = ",".join("%.5f" % (float(value) + shift) for value in values.group(1).split(","))
        lines[table] = lines[table].replace(values.group(1), moved)
        shifts.append((shift, pin, transition))

    if not shifts:
        sys.exit(f"earliest_arcs: FAIL {view} has no clock-to-output tables")
    with open(view, "w") as output:
        output.write("\n".join(lines))
    largest = min(shifts)
    print(f"earliest_arcs: {len(shifts)} tables moved in {view}, "
          f"largest {largest[0]:.1f} ps on {largest[1]} {largest[2]}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: earliest_arcs.py VIEW ARRIVALS")
    shift_view(sys.argv[1], read_arrivals(sys.argv[2]))
