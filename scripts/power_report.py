#!/usr/bin/env python3
"""Peak-workload power by unit"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM = "fakeram_256x64"
PARTITION = re.compile(r"u_partition_\d+")
TOLERANCE = 0.01
SHOWN_UNITS = 12

FIGURES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
]

# Cells that the flow added, by name
FLOW_GROUPS = [
    (re.compile(r"(clkbuf|clkload|delaybuf|clkgate|cts)"), "clock tree"),
    (re.compile(r"hold\d"), "hold buffers"),
    (re.compile(r"(place|wire|load_slew|rebuffer|split|max_cap|max_length|repair)\d"), "repair buffers"),
    (re.compile(r"(input\d|output\d|port_buffer)"), "port buffers"),
    (re.compile(r"scan_lockup"), "scan lockup latches"),
    (re.compile(r"(TAP_|PHY_EDGE|FILLER|FILL|DECAP|ANTENNA|WELLTAP)", re.I), "taps and fill"),
    (re.compile(r"_\d+_$"), "unnamed logic"),
]


def say(text):
    print(f"power_report: {text}", file=sys.stderr)


def fail(text):
    print(f"power_report: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power", {})
    figures = dict(report.get("figures", {}))
    for key, entry in power.get("figures", {}).items():
        figures[key] = entry.get("value") if isinstance(entry, dict) else entry
    for key, _ in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} gives no figure {key}")
    return report, power, figures


def column(header, words, path, required=True):
    for word in words:
        for index, name in enumerate(header):
            if word in name.lower():
                return index
    if required:
        fail(f"{path} has no {words[0]} column in its header {header}")
    return None


def read_instances(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header:
            fail(f"{path} is empty")
        name = column(header, ("instance", "name"), path)
        cell = column(header, ("cell", "master", "ref"), path, required=False)
        powers = {kind: column(header, (kind,), path) for kind in ("internal", "switching", "leakage")}
        total = column(header, ("total",), path, required=False)

        # Convert the columns to mW, since signoff writes watts (internal_w and so on)
        units = {name.lower().rsplit("_", 1)[-1] for index, name in enumerate(header) if index in powers.values()}
        if units == {"w"}:
            scale = 1000.0
        elif units == {"mw"}:
            scale = 1.0
        else:
            fail(f"{path} gives no single unit (_w or _mw) for its power columns: {header}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields, the header has {len(header)}")
                values = {kind: float(row[index]) * scale for kind, index in powers.items()}
                values["total"] = float(row[total]) * scale if total is not None else sum(values.values())
            except ValueError as error:
                fail(f"{path} line {number} not parsed ({error}): {chr(9).join(row)[:120]}")
            rows.append((row[name].replace("\\", ""), row[cell] if cell is not None else "", values))
    if not rows:
        fail(f"{path} lists no instance")
    return header, rows


def unit_of(name, cell, top):
    """Unit of one instance: its group if the flow added it, else the first module instance of its path.

    Generate scopes (g_lane[0]) are kept with the instance below them, because the same module sits in each."""
    if cell == SRAM:
        return f"SRAM macros ({SRAM})"
    if top and PARTITION.fullmatch(name.split(".")[0]):
        return name.split(".")[0]
    for pattern, group in FLOW_GROUPS:
        if pattern.match(name):
            return group
    path = re.split(r"\.(?![^\[]*\])", name)
    if len(path) == 1:
        return "own registers"
    unit = []
    for part in path[:-1]:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit)


def find_annotation(power, folder):
    """The share of annotated pins as sign-off states it, with where it was found, or None."""
    share = re.compile(r"(\d+(?:\.\d+)?)\s*%[^.;]*annotat|annotat[^.;]*?(\d+(?:\.\d+)?)\s*%", re.I)
    texts = [(f"report.json power item {item.get('name')}", item.get("text", "")) for item in power.get("items", [])]
    texts += [("report.json power note", note) for note in power.get("notes", [])]
    for key, value in power.get("figures", {}).items():
        if "annot" in key.lower():
            return float(value), f"report.json figure {key}"
    for log in sorted((folder / "power").glob("*.log")):
        texts += [(log.name, line) for line in log.read_text(errors="replace").splitlines()]
    for item in power.get("items", []):
        match = re.match(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if item.get("name") == "annotated" and match:
            return float(match[1]), f"report.json power item annotated: {item['text']}"
    for source, text in texts:
        match = share.search(text)
        if match:
            return float(match[1] or match[2]), f"{source}: {text.strip()[:100]}"
    return None


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines + [""]


def unit_rows(groups, total, estimated):
    rows = []
    for unit, values in groups:
        mark = " (estimate)" if unit in estimated else ""
        rows.append([unit + mark, int(values["count"]), f"{values['internal']:.3f}", f"{values['switching']:.3f}",
                     f"{values['leakage']:.3f}", f"{values['total']:.3f}", f"{100 * values['total'] / total:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="one level's sign-off folder, such as build/signoff/cfe_partition")
    parser.add_argument("--rst", type=Path, help="write the report here instead of to stdout")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that the configuration's power.macro_mw adds to each instance of CELL")
    arguments = parser.parse_args()
    folder = arguments.folder

    # Read the run
    if not folder.is_dir():
        fail(f"missing folder {folder}")
    report, power, figures = read_report(folder)
    design = report.get("top") or report.get("name") or folder.name
    top = design == "cfe_top"
    say(f"{design}: verdict {report.get('verdict')}, power check {power.get('status', 'not run')}, "
        f"total {figures['power_mw']:.3f} mW")
    header, instances = read_instances(folder / "power" / "instances.tsv")
    say(f"{len(instances)} instances read, columns {', '.join(header)}")

    # Add the configured macro power, which signoff counts in its total but not in instances.tsv
    added = {}
    for entry in arguments.macro_mw:
        cell_name, _, value = entry.partition("=")
        try:
            added[cell_name] = float(value)
        except ValueError:
            fail(f"--macro-mw {entry} is not CELL=MW")
    added_total = 0.0
    added_count = defaultdict(int)
    for name, cell, values in instances:
        if cell in added:
            values["internal"] += added[cell]
            values["total"] += added[cell]
            added_total += added[cell]
            added_count[cell] += 1
    if added:
        say("added per instance: " + ", ".join(f"{cell} {value:g} mW" for cell, value in added.items()))

    # Group by unit
    groups = defaultdict(lambda: defaultdict(float))
    estimated = set()
    for name, cell, values in instances:
        unit = unit_of(name, cell, top)
        if cell == SRAM or (top and PARTITION.fullmatch(unit)):
            estimated.add(unit)
        groups[unit]["count"] += 1
        for kind, value in values.items():
            groups[unit][kind] += value
    summed = sum(values["total"] for values in groups.values())
    total = figures["power_mw"]
    say(f"{len(groups)} groups, instances sum to {summed:.3f} mW against {total:.3f} mW reported")
    if abs(summed - total) > TOLERANCE * total:
        fail(f"instances sum to {summed:.3f} mW, {100 * (summed - total) / total:+.2f}% off the reported "
             f"{total:.3f} mW (at most {100 * TOLERANCE:g}%)")

    # Check that the analysis's own power and the configured estimate make up the total
    analysis = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    say(f"internal, switching and leakage {analysis:.3f} mW and configured estimate {added_total:.3f} mW "
        f"against {total:.3f} mW reported")
    if abs(analysis + added_total - total) > TOLERANCE * total:
        fail(f"internal, switching and leakage ({analysis:.3f} mW) and the configured estimate ({added_total:.3f} mW) "
             f"give {analysis + added_total:.3f} mW, not the reported total of {total:.3f} mW")

    # Find the annotated share
    annotation = find_annotation(power, folder)
    if annotation:
        say(f"annotated pins {annotation[0]:g}% ({annotation[1]})")
    else:
        say("the share of annotated pins was not found in report.json or power/*.log")

    # Write the report
    title = f"Power of {design} over the drain-busy window"
    lines = [title, "=" * len(title), ""]
    window = figures.get("workload_ns")
    energy = figures.get("workload_energy_nj")
    if window is not None and energy is not None:
        lines += [f"The window lasts {window:g} ns and takes {energy:g} nJ.", ""]
    if annotation:
        lines += [f"Of the pins, {annotation[0]:g}% are annotated from the workload's simulation.", ""]
    else:
        lines += ["The share of pins annotated from the workload's simulation was not found in the sign-off "
                  "outputs.", ""]
    lines += [f"Figures marked as estimates hold the {SRAM} macros, whose power is the configured estimate "
              "rather than a simulated one.", ""]
    rows = []
    for key, label in FIGURES + [("pad_power_mw", "Pad")]:
        if key in figures:
            mark = " (estimate)" if key == "macro_power_mw" else " (holds SRAM estimate)" if key == "power_mw" and estimated else ""
            rows.append([label + mark, f"{figures[key]:.3f}", f"{100 * figures[key] / total:.1f}"])
    if added_total:
        cells = ", ".join(f"{added_count[cell]} x {cell} at {value:g} mW" for cell, value in added.items()
                          if added_count[cell])
        rows.append(["Configured estimate, in Total and Macro only", f"{added_total:.3f}",
                     f"{100 * added_total / total:.1f}"])
        lines += [f"The total is the internal, switching and leakage power of the analysis and the configured "
                  f"estimate ({cells}). The macro figure holds that estimate and any power of the macros' own "
                  "Liberty views, which also counts in the first three.", ""]
    lines += table("Totals", ["Figure", "mW", "%"], rows)

    columns = ["Unit", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "%"]
    ranked = sorted(groups.items(), key=lambda item: -item[1]["total"])
    if top:
        partitions = sorted((item for item in ranked if PARTITION.fullmatch(item[0])), key=lambda item: item[0])
        own = [item for item in ranked if not PARTITION.fullmatch(item[0])]
        lines += table("Partition instances", ["Instance"] + columns[1:], unit_rows(partitions, total, estimated))
        lines += table("The top's own logic", columns, unit_rows(own, total, estimated))
    else:
        shown = ranked[:SHOWN_UNITS]
        rows = unit_rows(shown, total, estimated)
        rest = ranked[SHOWN_UNITS:]
        if rest:
            other = {kind: sum(values[kind] for _, values in rest) for kind in ("count", "internal", "switching",
                                                                                 "leakage", "total")}
            rows += unit_rows([(f"{len(rest)} other groups", other)], total, estimated)
        lines += table("Largest contributors", columns, rows)

    text = "\n".join(lines)
    if arguments.rst:
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        arguments.rst.write_text(text + "\n")
        say(f"written to {arguments.rst}")
    else:
        print(text)
    say("done")


if __name__ == "__main__":
    main()
