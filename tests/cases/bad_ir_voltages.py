#!/usr/bin/env python3
"""Damaged copies of the top's drop files, for the per-instance IR check"""

import argparse
import csv
import sys
from pathlib import Path


def copy(source, target, change):
    """Copy a voltage file row by row, letting change() edit or drop each row"""
    with open(source) as stream:
        reader = csv.DictReader(stream)
        rows = [row for row in (change(row) for row in reader) if row is not None]
        fields = reader.fieldnames
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", type=Path, help="folder with the top's VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("output", type=Path, help="folder for the damaged copies, one case a subfolder")
    arguments = parser.parse_args()
    for rail in ("VDD", "VSS"):
        if not (arguments.top / f"{rail}.voltage.csv").is_file():
            sys.exit(f"bad_ir_voltages: missing {arguments.top / rail}.voltage.csv")

    # Case low: u_partition_5's VDD pin 40 mV down, which is 5.7% of 0.70 V
    def low(row):
        if row["Instance"].replace("\\", "") == "u_partition_5" and row["Terminal"] == "VDD":
            row["Voltage"] = f"{float(row['Voltage']) - 0.040:.6f}"
        return row

    # Case missing: no row for u_partition_2
    def missing(row):
        return None if row["Instance"].replace("\\", "") == "u_partition_2" else row

    for case, change in (("low", low), ("missing", missing)):
        for rail in ("VDD", "VSS"):
            source = arguments.top / f"{rail}.voltage.csv"
            copy(source, arguments.output / case / f"{rail}.voltage.csv", change)
    print(f"bad_ir_voltages: cases low and missing written to {arguments.output}")


if __name__ == "__main__":
    main()
