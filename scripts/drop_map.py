#!/usr/bin/env python3
# IR drop map of one supply rail

import argparse
import re
import struct
import sys
import zlib
from array import array
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_sources import BEGIN, BUMP_PITCH, BUMP_SIZE, END  # noqa: E402

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
MASTER = "cfe_partition"
EMPTY = (220, 220, 220)
BAR = 300

# 5 x 8 glyphs, one hex byte per column, least significant bit on top, with the descenders in the eighth row
GLYPHS = dict(item.split(":") for item in """
0:3E5149453E 1:00427F4000 2:4261514946 3:2141454B31 4:1814127F10 5:2745454539 6:3C4A494930 7:0171090503 8:3649494936
9:064949291E A:7E1111117E B:7F49494936 C:3E41414122 D:7F4141221C E:7F49494941 F:7F09090901 G:3E4149497A H:7F0808087F
I:00417F4100 J:2040413F01 K:7F08142241 L:7F40404040 M:7F020C027F N:7F0408107F O:3E4141413E P:7F09090906 Q:3E4151215E
R:7F09192946 S:4649494931 T:01017F0101 U:3F4040403F V:1F2040201F W:3F4038403F X:6314081463 Y:0708700807 Z:6151494543
a:2054545478 b:7F48444438 c:3844444420 d:384444487F e:3854545418 f:087E090102 g:18A4A4A47C h:7F08040478 i:00447D4000
j:4080847D00 k:7F10284400 l:00417F4000 m:7C04180478 n:7C08040478 o:3844444438 p:FC18242418 q:18242418FC r:7C08040408
s:4854545420 t:043F444020 u:3C4040207C v:1C2040201C w:3C4030403C x:4428102844 y:1CA0A0A07C z:4464544C44 %:2313086462
.:0060600000 -:0808080808 _:4040404040 (:001C224100 ):0041221C00 ,:0050300000
""".split())
GLYPHS[" "] = "0000000000"


def fail(text):
    print(f"drop_map: FAIL {text}")
    sys.exit(1)


def say(text):
    print(f"drop_map: {text}", flush=True)


def opened(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return open(path)


def read_voltages(path, rail, supply):
    """Coordinates and drop in volts of every point, read a line at a time."""
    values = array("d")
    with opened(path) as stream:
        header = stream.readline().rstrip("\r\n")
        if header != HEADER:
            fail(f"{path} header is '{header}', expected '{HEADER}'")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\r\n").split(",")
            # A line cut short can still split into six fields, so its missing newline is the only sign.
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path} line {number} does not parse: '{line.strip()}'")
            if fields[1] != rail:
                fail(f"{path} line {number} is on terminal {fields[1]}, not {rail}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path} line {number} does not parse: '{line.strip()}'")
            values.extend((x, y, supply - volts if rail == "VDD" else volts))
            if number % 500000 == 0:
                say(f"{number} lines read")
    if not values:
        fail(f"{path} holds no points")
    points = np.frombuffer(values, dtype=float).reshape(-1, 3)
    if not np.isfinite(points).all():
        fail(f"{path} holds a coordinate or voltage that is not a number")
    return points.T


def read_def(path):
    """Die area and the lower-left corner and orientation of every partition instance, in um."""
    scale, die, places, section, statement = None, None, {}, None, None
    with opened(path) as stream:
        for line in stream:
            line = line.strip()
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                corners = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif line.startswith(("COMPONENTS", "END COMPONENTS")):
                section = line.startswith("COMPONENTS")
            elif section and line.startswith("- "):
                statement = [line] if line.split()[2:3] == [MASTER] else None
            elif statement is not None:
                statement.append(line)
            if statement and statement[-1].endswith(";"):
                joined = " ".join(statement)
                match = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", joined)
                if not match:
                    fail(f"{path} does not place {joined.split()[1]}")
                places[joined.split()[1]] = (int(match[1]), int(match[2]), match[3])
                statement = None
    if scale is None or die is None:
        fail(f"{path} gives no UNITS or DIEAREA")
    if not places:
        fail(f"{path} holds no {MASTER} instance")
    places = {name: (x / scale, y / scale, orient) for name, (x, y, orient) in places.items()}
    return tuple(value / scale for value in die), places


def read_lef(path):
    with opened(path) as stream:
        macro = re.search(rf"^MACRO {MASTER}\b(.*?)^END {MASTER}", stream.read(), re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro[1], re.M)
    if not size:
        fail(f"{path} gives no SIZE for {MASTER}")
    return float(size[1]), float(size[2])


def read_bumps(path, rail):
    """Footprints of the rail's bumps, each the box around the centre its feed points snap to."""
    origin, points, net, inside = None, {}, None, False
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line == BEGIN:
                inside = True
            elif not inside:
                continue
            elif line == END:
                break
            elif line.startswith("#"):
                found = re.search(r"bump \(0, 0\) at \((-?[\d.]+), (-?[\d.]+)\) um", line)
                origin = (float(found[1]), float(found[2])) if found else origin
            elif net is None and re.fullmatch(r"sources\.(VDD|VSS) = \[", line):
                net = line[8:11]
                points[net] = []
            elif net and line == "]":
                net = None
            elif net and (found := re.fullmatch(r'  \["\w+", (-?[\d.]+), (-?[\d.]+)\],', line)):
                points[net].append((float(found[1]), float(found[2])))
            else:
                fail(f"{path} line {number} in the bump sources does not parse: '{line}'")
    if not inside or line != END or net:
        fail(f"{path} has no complete '{BEGIN}' to '{END}' block")
    if origin is None or not points.get(rail):
        fail(f"{path} gives no bump (0, 0) centre or no {rail} sources")

    # Snap feed points to bump centres
    centres = set()
    for x, y in points[rail]:
        column = round((x - origin[0]) / BUMP_PITCH)
        row = round((y - origin[1]) / BUMP_PITCH)
        centre = (origin[0] + column * BUMP_PITCH, origin[1] + row * BUMP_PITCH)
        if abs(x - centre[0]) > BUMP_SIZE / 2 or abs(y - centre[1]) > BUMP_SIZE / 2:
            fail(f"{path} feed point ({x:g}, {y:g}) lies under no bump footprint")
        centres.add(centre)
    return [(x - BUMP_SIZE / 2, y - BUMP_SIZE / 2, x + BUMP_SIZE / 2, y + BUMP_SIZE / 2) for x, y in sorted(centres)]


def colours(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = np.array([[0, 0, 200], [0, 190, 255], [0, 200, 80], [255, 220, 0], [230, 0, 0]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def text(canvas, left, top, words, colour=(0, 0, 0), back=None):
    width = 6 * len(words) - 1
    if back:
        canvas[max(top - 1, 0):top + 9, max(left - 1, 0):left + width + 1] = back
    for index, char in enumerate(words):
        columns = np.frombuffer(bytes.fromhex(GLYPHS.get(char, GLYPHS[" "])), np.uint8)
        ink = (columns[None, :] >> np.arange(8)[:, None] & 1).astype(bool)
        patch = canvas[top:top + 8, left + 6 * index:left + 6 * index + 5]
        patch[ink[:patch.shape[0], :patch.shape[1]]] = colour
    return width


def write_png(path, canvas):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    height, width, _ = canvas.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), canvas.reshape(height, -1)], axis=1)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of one supply rail of cfe_top.")
    parser.add_argument("voltages", type=Path, help="the rail's voltage CSV from the IR run")
    parser.add_argument("--rail", required=True, help="VDD or VSS")
    parser.add_argument("--supply", type=float, default=0.70, help="supply voltage in V")
    parser.add_argument("--def", dest="def_path", type=Path, help="DEF of the top with the placed partitions")
    parser.add_argument("--lef", type=Path, help=f"LEF holding the {MASTER} macro")
    parser.add_argument("--bumps", type=Path, help="configuration holding the bump sources block")
    parser.add_argument("--out", type=Path, required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # Remove the old picture first, so that a failed run leaves none to be taken for its result.
    args.out.unlink(missing_ok=True)
    if args.rail not in ("VDD", "VSS"):
        fail(f"rail {args.rail} is neither VDD nor VSS")
    if args.supply <= 0 or args.width < BAR + 100:
        fail(f"supply {args.supply} V or width {args.width} px is out of range")
    if args.def_path and not args.lef:
        fail("--def needs --lef for the partition size")

    # Read the inputs
    say(f"reading {args.voltages} as {args.rail} at {args.supply:g} V")
    xs, ys, drops = read_voltages(args.voltages, args.rail, args.supply)
    percent = drops / args.supply * 100
    say(f"{len(drops)} points, drop {percent.min():.3f} to {percent.max():.3f} %")
    boxes = {}
    if args.def_path:
        die, places = read_def(args.def_path)
        width, height = read_lef(args.lef)
        for name, (x, y, orient) in sorted(places.items()):
            # A quarter turn swaps the box sides, and mirroring or a half turn keeps them.
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            boxes[name] = (x, y, x + across, y + up)
        say(f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(boxes)} {MASTER} instances "
            f"of {width:g} x {height:g} um")
        outside = (xs < die[0]) | (xs > die[2]) | (ys < die[1]) | (ys > die[3])
        if outside.any():
            fail(f"{int(outside.sum())} points lie outside the die area")
    else:
        die = (xs.min(), ys.min(), xs.max(), ys.max())
        say(f"extent from the data, ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um")
    bumps = read_bumps(args.bumps, args.rail) if args.bumps else []
    if bumps:
        say(f"{len(bumps)} {args.rail} bumps of {BUMP_SIZE:g} um")

    # Find the worst points
    worst = int(np.argmax(percent))
    summary = (f"{args.rail} worst {percent[worst]:.3f} % ({drops[worst] * 1000:.2f} mV) "
               f"at ({xs[worst]:.2f}, {ys[worst]:.2f}) um")
    marks = [worst]
    for name, (left, bottom, right, top) in boxes.items():
        found = np.flatnonzero((xs >= left) & (xs <= right) & (ys >= bottom) & (ys <= top))
        if not len(found):
            fail(f"no point falls inside {name}")
        index = found[np.argmax(percent[found])]
        marks.append(index)
        say(f"{name} worst {percent[index]:.3f} % at ({xs[index]:.2f}, {ys[index]:.2f}) um")

    # Bin the worst drop per pixel
    margin, title_band, legend_band = 10, 22, 34
    span_x, span_y = max(die[2] - die[0], 1e-6), max(die[3] - die[1], 1e-6)
    map_width = args.width - 2 * margin
    map_height = max(int(round(map_width * span_y / span_x)), 1)
    # Widen a bin to the spacing of the cell rows, so that rows finer than a pixel leave no empty stripes.
    pitch = max(np.median(np.diff(np.unique(values))) if len(np.unique(values)) > 1 else 0 for values in (xs, ys))
    size = max(1, int(np.ceil(pitch * map_width / span_x)))
    say(f"bins of {size} px ({size * span_x / map_width:.3f} um) against a point pitch of {pitch:.3f} um")
    columns = np.clip(((xs - die[0]) / span_x * map_width).astype(int), 0, map_width - 1) // size
    rows = np.clip(((die[3] - ys) / span_y * map_height).astype(int), 0, map_height - 1) // size
    grid = np.full((-(-map_height // size), -(-map_width // size)), -np.inf)
    np.maximum.at(grid, (rows, columns), percent)
    empty, bins = int(np.isinf(grid).sum()), grid.size
    grid = grid.repeat(size, axis=0).repeat(size, axis=1)[:map_height, :map_width]
    scale_top = max(percent.max(), 1e-9)
    canvas = np.full((title_band + map_height + legend_band, args.width, 3), 255, np.uint8)
    area = canvas[title_band:title_band + map_height, margin:margin + map_width]
    area[:] = colours(grid / scale_top)
    area[np.isinf(grid)] = EMPTY

    def pixel(x, y):
        return (margin + int((x - die[0]) / span_x * map_width),
                title_band + int((die[3] - y) / span_y * map_height))

    def outline(box, colour):
        (left, upper), (right, lower) = pixel(box[0], box[3]), pixel(box[2], box[1])
        low_x, high_x = max(left, margin), min(right, margin + map_width - 1)
        low_y, high_y = max(upper, title_band), min(lower, title_band + map_height - 1)
        for x in {left, right} & set(range(low_x, high_x + 1)):
            canvas[low_y:high_y + 1, x] = colour
        for y in {upper, lower} & set(range(low_y, high_y + 1)):
            canvas[y, low_x:high_x + 1] = colour
        return left, upper

    # Draw bumps, instances and crosses
    for box in bumps:
        outline(box, (255, 255, 255))
    for name, box in boxes.items():
        left, upper = outline(box, (0, 0, 0))
        text(canvas, left + 3, upper + 3, name, back=(255, 255, 255))
    for index in marks:
        x, y = pixel(xs[index], ys[index])
        for offsets, colour in (((-1, 0, 1, 2), (255, 255, 255)), ((0, 1), (0, 0, 0))):
            for step in range(-6, 7):
                for offset in offsets:
                    for row, column in ((y + step, x + step + offset), (y - step, x + step + offset)):
                        if 0 <= row < canvas.shape[0] and 0 <= column < canvas.shape[1]:
                            canvas[row, column] = colour

    # Label title and legend
    text(canvas, margin, 7, f"{args.rail} drop, max {percent[worst]:.3f} % of {args.supply:.2f} V "
         f"at ({xs[worst]:.2f}, {ys[worst]:.2f}) um, {len(drops)} points")
    top = title_band + map_height + 8
    left = margin + text(canvas, margin, top + 2, f"{0:.3f} %") + 6
    canvas[top:top + 11, left:left + BAR] = colours(np.linspace(0, 1, BAR))[None]
    left += BAR + 6
    left += text(canvas, left, top + 2, f"{scale_top:.3f} %") + 18
    canvas[top + 1:top + 10, left:left + 9] = EMPTY
    text(canvas, left + 14, top + 2, "no point")

    # Write the picture
    write_png(args.out, canvas)
    say(f"wrote {args.out}, {canvas.shape[1]} x {canvas.shape[0]} px, {empty} of {bins} bins empty")
    say(summary)


if __name__ == "__main__":
    main()
