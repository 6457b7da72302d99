#!/usr/bin/env python3
"""Static drop of each partition instance"""

import argparse
import csv
import heapq
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_sources import BUMP_PITCH, array  # noqa: E402

INSTANCES = [f"u_partition_{index}" for index in range(8)]
RAILS = ("VDD", "VSS")
SCALE = 1.25
LIMIT_PCT = 3.0
PIN_LAYER = "M6"
STRAP_LAYER = "M7"
VIA_LAYER = "V6"
TOLERANCE = 0.001


def fail(text):
    print(f"ir_per_instance: FAIL {text}")
    sys.exit(1)


def say(text):
    print(f"ir_per_instance: {text}")


def read_def(path):
    """Die area, the origin and orientation of each partition instance, each rail's PIN_LAYER and STRAP_LAYER
    wires as rectangles, and the cut count of each of its VIA_LAYER vias by place, all in um."""
    if not path.is_file():
        fail(f"missing {path}")
    scale = None
    die = None
    places = {}
    wires = {rail: [] for rail in RAILS}
    net = None
    placement = re.compile(r"^\s*-\s+(u_partition_\d+)\s+cfe_partition\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    stripe = re.compile(rf"(?:ROUTED|NEW)\s+({PIN_LAYER}|{STRAP_LAYER})\s+(\d+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    via_cuts = {}
    vias = {rail: {} for rail in RAILS}
    placed_via = re.compile(r"(?:ROUTED|NEW)\s+\w+\s+0\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*$")
    section = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "VIAS")):
                section = line.split()[0]
            elif section == "VIAS" and line.startswith("- "):
                layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                rowcol = re.search(r"\+ ROWCOL\s+(\d+)\s+(\d+)", line)
                if layers and layers[2] == VIA_LAYER:
                    via_cuts[line.split()[1]] = int(rowcol[1]) * int(rowcol[2]) if rowcol else 1
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and "u_partition_" in line:
                match = placement.match(line)
                if match:
                    places[match[1]] = (int(match[2]), int(match[3]), match[4])
            elif section == "SPECIALNETS":
                if line.startswith("- "):
                    net = line.split()[1]
                via = placed_via.search(line)
                if via and net in vias and via[3] in via_cuts:
                    vias[net][round(int(via[1]) / scale, 3), round(int(via[2]) / scale, 3)] = via_cuts[via[3]]
                match = stripe.search(line)
                if match and net in wires and int(match[2]) > 0:
                    width = int(match[2]) / 2
                    x0, y0 = int(match[3]), int(match[4])
                    x1 = x0 if match[5] == "*" else int(match[5])
                    y1 = y0 if match[6] == "*" else int(match[6])
                    left, right = sorted((x0, x1))
                    low, high = sorted((y0, y1))
                    if left == right:
                        left, right = left - width, right + width
                    else:
                        low, high = low - width, high + width
                    wires[net].append((match[1], left, low, right, high))
    if scale is None or die is None:
        fail(f"{path} gives no units or die area")
    for name in INSTANCES:
        if name not in places:
            fail(f"{path} places no {name}")
    for rail in RAILS:
        if not wires[rail]:
            fail(f"{path} has no {PIN_LAYER} or {STRAP_LAYER} wire on {rail}")
    places = {name: (x / scale, y / scale, orient) for name, (x, y, orient) in places.items()}
    wires = {rail: [(layer, *(value / scale for value in box)) for layer, *box in found] for rail, found in wires.items()}
    return tuple(value / scale for value in die), places, wires, vias


def read_lef(path):
    """Size of the partition and the rectangles of each supply pin on PIN_LAYER, in the macro's frame."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    macro = re.search(r"^MACRO cfe_partition\b(.*?)^END cfe_partition", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no MACRO cfe_partition")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[1])
    pins = {}
    for rail in RAILS:
        body = re.search(rf"^\s*PIN {rail}\b(.*?)^\s*END {rail}\b", macro[1], re.M | re.S)
        if not body:
            fail(f"{path} has no pin {rail}")
        rects = []
        layer = None
        for line in body[1].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == PIN_LAYER:
                rects.append(tuple(float(value) for value in words[1:5]))
        if not rects:
            fail(f"{path}: pin {rail} has no {PIN_LAYER} shape")
        pins[rail] = rects
    return (float(size[1]), float(size[2])), pins


def footprint(rects, size, place):
    """The pin's rectangles placed on the top, for orientations N and FS."""
    x, y, orient = place
    height = size[1]
    if orient == "N":
        return [(x + left, y + low, x + right, y + high) for left, low, right, high in rects]
    if orient == "FS":
        return [(x + left, y + height - high, x + right, y + height - low) for left, low, right, high in rects]
    fail(f"orientation {orient} is not handled")


def read_run_settings(folder, rail):
    """Layer resistances and source boxes (um) that sign-off's IR run used, from its own script."""
    path = folder / f"{rail}.tcl"
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    sources = re.search(r"set ::so::sources (.*)", text)
    if not ohms or not sources:
        fail(f"{path} gives no layer resistances or sources")
    values = re.findall(r'"([^"]+)"', ohms[1])
    ohms = dict(zip(values[0::2], (float(value) for value in values[1::2])))
    boxes = [(layer, *(int(value) / 1000 for value in corners)) for layer, *corners in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources[1])]
    for layer in (PIN_LAYER, STRAP_LAYER, VIA_LAYER):
        if layer not in ohms:
            fail(f"{path} gives no resistance for {layer}")
    if not boxes or any(layer != STRAP_LAYER for layer, *_ in boxes):
        fail(f"{path} has no sources, or sources off {STRAP_LAYER}")
    return ohms, boxes


def width_finder(rects):
    """A lookup of the width across a segment, from the rectangles that hold both of its ends."""
    bins = defaultdict(list)
    for layer, left, low, right, high in rects:
        for key in range(int(low) - 1, int(high) + 2):
            bins[layer, "y", key].append((left, low, right, high))
        for key in range(int(left) - 1, int(right) + 2):
            bins[layer, "x", key].append((left, low, right, high))

    def width(layer, first, second):
        along_x = abs(first[1] - second[1]) >= abs(first[2] - second[2])
        key = (layer, "y", int(first[2])) if along_x else (layer, "x", int(first[1]))
        for left, low, right, high in bins.get(key, []):
            if all(left - TOLERANCE <= x <= right + TOLERANCE and low - TOLERANCE <= y <= high + TOLERANCE
                   for x, y in (first[1:], second[1:])):
                return high - low if along_x else right - left
        return None
    return width


def read_grid(folder, rail, ohms, rects, cuts):
    """The rail's PIN_LAYER and STRAP_LAYER segments and their vias, each with its voltage step I x R in V.

    A segment's width is that of the wire or pin shape under it. A segment under none takes the narrowest width
    on its layer, and a via not found in the layout takes one cut, so that a step is never smaller than the
    run's own."""
    path = folder / f"{rail}.current.csv"
    if not path.is_file():
        fail(f"missing {path}")
    width = width_finder(rects)
    narrowest = {}
    for layer, left, low, right, high in rects:
        narrowest[layer] = min(narrowest.get(layer, float("inf")), right - left, high - low)
    graph = defaultdict(list)
    unplaced = 0
    uncounted = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if len(header) != 7 or header[-1] != "Current":
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                first_layer, x0, y0, second_layer, x1, y1, current = row
                first = (first_layer, round(float(x0), 4), round(float(y0), 4))
                second = (second_layer, round(float(x1), 4), round(float(y1), 4))
                current = float(current)
            except ValueError:
                fail(f"{path} line {number} is not a segment: {row}")
            if {first_layer, second_layer} - {PIN_LAYER, STRAP_LAYER}:
                continue
            if first_layer == second_layer:
                length = abs(first[1] - second[1]) + abs(first[2] - second[2])
                across = width(first_layer, first, second)
                if across is None:
                    unplaced += 1
                    across = narrowest[first_layer]
                resistance = ohms[first_layer] * length / across
            else:
                count = cuts.get((round(first[1], 3), round(first[2], 3)), cuts.get((round(second[1], 3), round(second[2], 3))))
                if count is None:
                    uncounted += 1
                    count = 1
                resistance = ohms[VIA_LAYER] / count
            step = abs(current) * resistance
            graph[first].append((second, step))
            graph[second].append((first, step))
    if not graph:
        fail(f"{path} has no {PIN_LAYER} or {STRAP_LAYER} segment")
    return graph, unplaced, uncounted


def drops(graph, boxes):
    """Drop of every node from the supply, as the least sum of I x R over any path from a source.

    Each source holds the strap node nearest its box's centre at the supply. From every node a path leads
    upstream to a source with the voltage rising all the way, and its steps add up to the node's drop, while no
    path can sum to less. Only PIN_LAYER and STRAP_LAYER are read, so a path through the lower layers or through
    an instance's own terminals is missed, and the drop can come out high but not low, apart from the source's
    offset of under 0.3 um along its strap.
    """
    columns = defaultdict(list)
    for node in graph:
        if node[0] == STRAP_LAYER:
            columns[round(node[1], 3)].append(node)
    start = set()
    farthest = 0.0
    for _, left, low, right, high in boxes:
        centre = ((left + right) / 2, (low + high) / 2)
        nodes = columns.get(round(centre[0], 3))
        if not nodes:
            fail(f"no {STRAP_LAYER} node on the strap of the source at ({centre[0]:g}, {centre[1]:g}) um")
        node = min(nodes, key=lambda node: abs(node[2] - centre[1]))
        farthest = max(farthest, abs(node[2] - centre[1]))
        start.add(node)
    found = dict.fromkeys(start, 0.0)
    queue = [(0.0, node) for node in start]
    heapq.heapify(queue)
    while queue:
        drop, node = heapq.heappop(queue)
        if drop > found[node]:
            continue
        for other, step in graph[node]:
            if drop + step < found.get(other, float("inf")):
                found[other] = drop + step
                heapq.heappush(queue, (drop + step, other))
    return found, len(start), farthest


def pin_readings(folder, rail, supply):
    """Drop in V at the one point of each instance's pin in the voltage file."""
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"missing {path}")
    level = supply if rail == "VDD" else 0.0
    found = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row.get("Instance", "").replace("\\", "")
            if name in INSTANCES:
                try:
                    found[name] = (abs(float(row["Voltage"]) - level), float(row["X location"]), float(row["Y location"]))
                except (KeyError, ValueError):
                    fail(f"{path}: no voltage for {name}")
    for name in INSTANCES:
        if name not in found:
            fail(f"{path} has no row for {name}")
    return found


def partition_drops(report):
    """The partition's own drop in % per rail, from its sign-off report."""
    if report.is_dir():
        report = report / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    try:
        items = json.loads(report.read_text())["checks"]["ir"]["items"]
    except (ValueError, KeyError):
        fail(f"{report} holds no ir check")
    found = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if match and value:
            found[match[1]] = float(value[1])
    for rail in RAILS:
        if rail not in found:
            fail(f"{report} gives no drop for {rail}")
    return found


def groups(values, gap):
    """Split sorted values where neighbours lie more than gap apart."""
    runs = [[values[0]]]
    for value in values[1:]:
        if value - runs[-1][-1] > gap:
            runs.append([])
        runs[-1].append(value)
    return runs


def run_bumps(boxes_by_rail):
    """Bumps of the IR run, one for each cluster of its source boxes, as (x, y, net) at the cluster's centre.

    A bump's feed points lie within its 20 um footprint and neighbouring footprints are 30 um apart, so a gap
    of more than 20 um separates two bumps.
    """
    found = []
    for rail, boxes in boxes_by_rail.items():
        centres = sorted(((left + right) / 2, (low + high) / 2) for _, left, low, right, high in boxes)
        for column in groups(sorted({x for x, _ in centres}), 20.0):
            inside = sorted(y for x, y in centres if column[0] <= x <= column[-1])
            for run in groups(inside, 20.0):
                found.append((round((column[0] + column[-1]) / 2, 3), round((run[0] + run[-1]) / 2, 3), rail))
    return sorted(found)


def nearest(bumps, x, y, rail):
    return min((((bx - x) ** 2 + (by - y) ** 2) ** 0.5, bx, by) for bx, by, net in bumps if net == rail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", type=Path, help="the top's sign-off IR folder (OUT/ir), with each rail's .current.csv, "
                        ".voltage.csv and .tcl")
    parser.add_argument("partition", type=Path, help="the partition's sign-off report.json, or its folder")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, in V")
    parser.add_argument("--def", dest="layout", type=Path, help="the top's layout as IR read it (default: "
                        "OUT/layout/final.def beside the IR folder)")
    parser.add_argument("--lef", type=Path, default=Path("build/cfe_partition/results/cfe_partition.lef"),
                        help="the partition's abstract")
    parser.add_argument("--json", type=Path, help="also write the table as JSON")
    args = parser.parse_args()
    layout = args.layout or args.top.parent / "layout" / "final.def"

    say(f"top drops from {args.top}, placements from {layout}, pins from {args.lef}, partition drops from "
        f"{args.partition}")
    die, places, wires, vias = read_def(layout)
    size, pins = read_lef(args.lef)
    own = partition_drops(args.partition)
    columns, rows, first_x, first_y = array(die)
    say(f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um; bump array {columns} x {rows} at {BUMP_PITCH:g} um "
        f"from ({first_x:g}, {first_y:g}) um, as scripts/bump_sources.py places it")
    say(f"partition's own drop VDD {own['VDD']:.3f}%, VSS {own['VSS']:.3f}% at peak power")

    # Read each rail's grid and walk it from the sources
    worst = {}
    boxes_by_rail = {}
    for rail in RAILS:
        ohms, boxes = read_run_settings(args.top, rail)
        boxes_by_rail[rail] = boxes
        shapes_by_instance = {name: footprint(pins[rail], size, places[name]) for name in INSTANCES}
        rects = wires[rail] + [(PIN_LAYER, *shape) for shapes in shapes_by_instance.values() for shape in shapes]
        graph, unplaced, uncounted = read_grid(args.top, rail, ohms, rects, vias[rail])
        found, sources, farthest = drops(graph, boxes)
        readings = pin_readings(args.top, rail, args.supply)
        say(f"{rail}: {len(graph)} {PIN_LAYER}/{STRAP_LAYER} nodes, {sources} held by sources (at most "
            f"{farthest:.3f} um from a box's centre), {len(found)} reached, "
            f"{unplaced} segments under no wire or pin given the narrowest width, {uncounted} vias not in the layout "
            f"given one cut")
        for name in INSTANCES:
            shapes = shapes_by_instance[name]
            nodes = [(drop, node) for node, drop in found.items() if node[0] == PIN_LAYER and
                     any(left - TOLERANCE <= node[1] <= right + TOLERANCE and low - TOLERANCE <= node[2] <= high + TOLERANCE
                         for left, low, right, high in shapes)]
            if not nodes:
                fail(f"{rail}: no grid node reached on the {PIN_LAYER} footprint of {name}")
            drop, node = max(nodes)
            pin_drop, pin_x, pin_y = readings[name]
            worst[rail, name] = {"nodes": len(nodes), "drop": drop, "x": node[1], "y": node[2],
                                 "pin_drop": pin_drop, "pin_x": pin_x, "pin_y": pin_y}

    # Place the run's bumps against the array centred on this die
    bumps = run_bumps(boxes_by_rail)
    columns_run = len(groups(sorted(x for x, _, _ in bumps), 20.0))
    rows_run = len(groups(sorted(y for _, y, _ in bumps), 20.0))
    say(f"the IR run fed {len(bumps)} bumps, {columns_run} x {rows_run} with the first at ({bumps[0][0]:g}, "
        f"{bumps[0][1]:g}) um and the last at ({bumps[-1][0]:g}, {bumps[-1][1]:g}) um (centres of their feed points)")
    if (columns_run, rows_run) != (columns, rows) or abs(bumps[0][0] - first_x) > 1 or abs(bumps[0][1] - first_y) > 1:
        say(f"note: that is not the array centred on this die ({columns} x {rows} from ({first_x:g}, {first_y:g}) um), "
            f"so these figures hold for the run's offset only")

    # Tabulate against the limit
    say("figures are estimates: the partitions' power is their views' estimate, and the SRAM model is typical only")
    say("Shape % is the worst node over the instance's pin shapes, Point % the run's one voltage for the pin, and "
        "Top % the larger")
    print(f"{'Instance':<15} {'Rail':<4} {'Nodes':>5} {'Worst x, y (um)':>19} {'Shape %':>7} {'Point %':>7} {'Top %':>7} "
          f"{'Own %':>7} {'Sum %':>7} {'x1.25 %':>8}  Nearest bump of the rail")
    table = []
    for name in INSTANCES:
        for rail in RAILS:
            spot = worst[rail, name]
            top = 100.0 * max(spot["drop"], spot["pin_drop"]) / args.supply
            total = top + own[rail]
            scaled = SCALE * total
            distance, bump_x, bump_y = nearest(bumps, spot["x"], spot["y"], rail)
            table.append({"instance": name, "rail": rail, "footprint_nodes": spot["nodes"], "x_um": spot["x"],
                          "y_um": spot["y"], "footprint_pct": 100.0 * spot["drop"] / args.supply,
                          "pin_pct": 100.0 * spot["pin_drop"] / args.supply, "pin_x_um": spot["pin_x"],
                          "pin_y_um": spot["pin_y"], "top_pct": top, "partition_pct": own[rail], "sum_pct": total,
                          "scaled_pct": scaled, "bump_um": [bump_x, bump_y], "bump_distance_um": distance,
                          "estimate": True})
            mark = "" if scaled <= LIMIT_PCT else "  over"
            print(f"{name:<15} {rail:<4} {spot['nodes']:5d} {spot['x']:9.3f} {spot['y']:9.3f} "
                  f"{100.0 * spot['drop'] / args.supply:7.3f} {100.0 * spot['pin_drop'] / args.supply:7.3f} {top:7.3f} "
                  f"{own[rail]:7.3f} {total:7.3f} {scaled:8.3f}  "
                  f"({bump_x:g}, {bump_y:g}), {distance:.1f} um{mark}")

    highest = max(table, key=lambda row: row["scaled_pct"])
    say(f"worst {highest['instance']} {highest['rail']} at ({highest['x_um']:.3f}, {highest['y_um']:.3f}) um, "
        f"{highest['scaled_pct']:.3f}% at {SCALE} x peak power against {LIMIT_PCT}% (estimate)")
    if args.json:
        args.json.write_text(json.dumps({"rows": table, "worst": highest, "limit_pct": LIMIT_PCT, "scale": SCALE,
                                         "run_bumps": bumps, "centred_array": {"columns": columns, "rows": rows,
                                         "first_um": [first_x, first_y], "pitch_um": BUMP_PITCH}, "estimate": True},
                                        indent=1))
    if highest["scaled_pct"] > LIMIT_PCT:
        fail(f"{sum(row['scaled_pct'] > LIMIT_PCT for row in table)} instance rails over {LIMIT_PCT}%")
    say("pass (estimate)")


if __name__ == "__main__":
    main()
