#!/usr/bin/env python3
"""Damaged copies of the top's drop files, for the per-instance IR check"""

import argparse
import csv
import os
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from ir_per_instance import PIN_LAYER, TOLERANCE, footprint, read_def, read_lef  # noqa: E402

RAILS = ("VDD", "VSS")


def copy(source, target, change):
    """Copy a CSV file row by row, letting change() edit or drop each row"""
    with open(source) as stream:
        reader = csv.DictReader(stream)
        rows = [row for row in (change(row) for row in reader) if row is not None]
        fields = reader.fieldnames
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)


def link(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if target.is_symlink() or target.exists():
        target.unlink()
    os.symlink(source.resolve(), target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", type=Path, help="the top's sign-off IR folder")
    parser.add_argument("output", type=Path, help="folder for the damaged copies, one case a subfolder")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the top's layout as IR read it")
    parser.add_argument("--lef", type=Path, required=True, help="the partition's abstract")
    arguments = parser.parse_args()
    for rail in RAILS:
        for kind in ("voltage.csv", "current.csv", "tcl"):
            if not (arguments.top / f"{rail}.{kind}").is_file():
                sys.exit(f"bad_ir_voltages: missing {arguments.top / rail}.{kind}")

    # Case low: u_partition_5's VDD pin 40 mV down, which is 5.7% of 0.70 V
    def low(row):
        if row["Instance"].replace("\\", "") == "u_partition_5" and row["Terminal"] == "VDD":
            row["Voltage"] = f"{float(row['Voltage']) - 0.040:.6f}"
        return row

    # Case missing: no row for u_partition_2
    def missing(row):
        return None if row["Instance"].replace("\\", "") == "u_partition_2" else row

    # Case hot: a thousand times the current in every segment on u_partition_6's VDD pin, whose one pin point
    # stays as it was, so only the reading over the footprint can see it. Twenty times was enough on T11d but
    # not on the clean checkout's top, whose pin read 0.202% with it, since a path along the straps can
    # bypass the pin.
    _, places, _, _ = read_def(arguments.layout)
    size, pins = read_lef(arguments.lef)
    shapes = footprint(pins["VDD"], size, places["u_partition_6"])

    def on_pin(layer, x, y):
        return layer == PIN_LAYER and any(left - TOLERANCE <= float(x) <= right + TOLERANCE and
                                          low_y - TOLERANCE <= float(y) <= high + TOLERANCE
                                          for left, low_y, right, high in shapes)

    def hot(row):
        if on_pin(row["Node0 Layer"], row["Node0 X location"], row["Node0 Y location"]) and \
                on_pin(row["Node1 Layer"], row["Node1 X location"], row["Node1 Y location"]):
            row["Current"] = f"{1000 * float(row['Current']):.4g}"
        return row

    for case, change, kind, rails in (("low", low, "voltage.csv", RAILS), ("missing", missing, "voltage.csv", RAILS),
                                      ("hot", hot, "current.csv", ("VDD",))):
        print(f"bad_ir_voltages: writing case {case}")
        for rail in RAILS:
            for other in ("voltage.csv", "current.csv", "tcl"):
                if not (other == kind and rail in rails):
                    link(arguments.top / f"{rail}.{other}", arguments.output / case / f"{rail}.{other}")
        for rail in rails:
            target = arguments.output / case / f"{rail}.{kind}"
            if target.is_symlink():
                target.unlink()
            copy(arguments.top / f"{rail}.{kind}", target, change)
    print(f"bad_ir_voltages: cases low, missing and hot written to {arguments.output}")


if __name__ == "__main__":
    main()
