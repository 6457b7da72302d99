#!/usr/bin/env python3
"""Static drop of each partition instance"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

INSTANCES = [f"u_partition_{index}" for index in range(8)]
RAILS = ("VDD", "VSS")
SCALE = 1.25
LIMIT_PCT = 3.0


def fail(text):
    print(f"ir_per_instance: FAIL {text}")
    sys.exit(1)


def top_drops(folder, supply):
    """Drop in % of the supply at each instance's pins, from the top's voltage files."""
    drops = {}
    for rail in RAILS:
        path = folder / f"{rail}.voltage.csv"
        if not path.is_file():
            fail(f"missing {path}")
        level = supply if rail == "VDD" else 0.0
        with open(path) as stream:
            for row in csv.DictReader(stream):
                name = row.get("Instance", "").replace("\\", "")
                if name in INSTANCES:
                    try:
                        volts = float(row["Voltage"])
                    except (KeyError, ValueError):
                        fail(f"{path}: no voltage for {name}")
                    drops[rail, name] = 100.0 * abs(volts - level) / supply
        for name in INSTANCES:
            if (rail, name) not in drops:
                fail(f"{path} has no row for {name}")
    return drops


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
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if match and value:
            drops[match[1]] = float(value[1])
    for rail in RAILS:
        if rail not in drops:
            fail(f"{report} gives no drop for {rail}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", type=Path, help="folder with the top's VDD.voltage.csv and VSS.voltage.csv (sign-off's OUT/ir)")
    parser.add_argument("partition", type=Path, help="the partition's sign-off report.json, or its folder")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, in V")
    parser.add_argument("--json", type=Path, help="also write the table as JSON")
    args = parser.parse_args()

    print(f"ir_per_instance: top drops from {args.top}, partition drops from {args.partition}")
    top = top_drops(args.top, args.supply)
    own = partition_drops(args.partition)
    print(f"ir_per_instance: partition's own drop VDD {own['VDD']:.3f}%, VSS {own['VSS']:.3f}% at peak power")

    rows = []
    print(f"{'Instance':<15} {'Rail':<4} {'Top %':>7} {'Own %':>7} {'Sum %':>7} {'x1.25 %':>8}")
    for name in INSTANCES:
        for rail in RAILS:
            total = top[rail, name] + own[rail]
            scaled = SCALE * total
            rows.append({"instance": name, "rail": rail, "top_pct": top[rail, name], "partition_pct": own[rail],
                         "sum_pct": total, "scaled_pct": scaled})
            mark = "" if scaled <= LIMIT_PCT else "  over"
            print(f"{name:<15} {rail:<4} {top[rail, name]:7.3f} {own[rail]:7.3f} {total:7.3f} {scaled:8.3f}{mark}")

    worst = max(rows, key=lambda row: row["scaled_pct"])
    print(f"ir_per_instance: worst {worst['instance']} {worst['rail']}, {worst['scaled_pct']:.3f}% at {SCALE} x peak "
          f"power against {LIMIT_PCT}%")
    if args.json:
        args.json.write_text(json.dumps({"rows": rows, "worst": worst, "limit_pct": LIMIT_PCT, "scale": SCALE}, indent=1))
    if worst["scaled_pct"] > LIMIT_PCT:
        fail(f"{sum(row['scaled_pct'] > LIMIT_PCT for row in rows)} instance rails over {LIMIT_PCT}%")
    print("ir_per_instance: pass")


if __name__ == "__main__":
    main()
