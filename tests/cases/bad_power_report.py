#!/usr/bin/env python3
"""Damaged copies of a sign-off power run, for the power report"""

import argparse
import json
import os
import sys
from pathlib import Path


def say(text):
    print(f"bad_power_report: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="one level's finished sign-off folder")
    parser.add_argument("output", type=Path, help="folder for the damaged copies, one case a subfolder")
    arguments = parser.parse_args()
    report = arguments.source / "report.json"
    instances = arguments.source / "power" / "instances.tsv"
    for path in (report, instances):
        if not path.is_file():
            sys.exit(f"bad_power_report: missing {path}")
    lines = instances.read_text().splitlines()
    header = lines[0].split("\t")
    leakage = next((index for index, name in enumerate(header) if "leakage" in name.lower()), None)
    if leakage is None or len(lines) < 3:
        sys.exit(f"bad_power_report: {instances} has no leakage column or too few rows")

    # Case unparsed: the last field of the middle row is no number
    middle = len(lines) // 2
    fields = lines[middle].split("\t")
    fields[-1] = "n/a"
    unparsed = lines[:middle] + ["\t".join(fields)] + lines[middle + 1:]

    # Case no_column: the leakage column left out of every line
    no_column = ["\t".join(field for index, field in enumerate(line.split("\t")) if index != leakage)
                 for line in lines]

    # Case short: every other row left out, so the sum falls short of the total
    short = lines[:1] + lines[1:][::2]

    for case, text in (("unparsed", unparsed), ("no_column", no_column), ("short", short)):
        folder = arguments.output / case
        (folder / "power").mkdir(parents=True, exist_ok=True)
        target = folder / "report.json"
        if target.is_symlink() or target.exists():
            target.unlink()
        os.symlink(report.resolve(), target)
        (folder / "power" / "instances.tsv").write_text("\n".join(text) + "\n")
        say(f"case {case} written to {folder}")

    # Case totals: internal power a fifth higher than the run gave, so the totals no longer add up
    data = json.loads(report.read_text())
    places = [data.get("figures", {}), data.get("checks", {}).get("power", {}).get("figures", {})]
    raised = 0
    for place in places:
        entry = place.get("internal_power_mw")
        if isinstance(entry, dict) and isinstance(entry.get("value"), (int, float)):
            entry["value"] *= 1.2
            raised += 1
        elif isinstance(entry, (int, float)):
            place["internal_power_mw"] = entry * 1.2
            raised += 1
    if not raised:
        sys.exit(f"bad_power_report: {report} gives no internal_power_mw")
    folder = arguments.output / "totals"
    (folder / "power").mkdir(parents=True, exist_ok=True)
    target = folder / "report.json"
    if target.is_symlink() or target.exists():
        target.unlink()
    target.write_text(json.dumps(data))
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    say(f"case totals written to {folder}")


if __name__ == "__main__":
    main()
