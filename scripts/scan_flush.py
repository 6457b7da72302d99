#!/usr/bin/env python3
"""Scan flush bench and checker"""

import argparse
import glob
import gzip
import json
import random
import re
import sys
from pathlib import Path

PERIOD_NS = 10.0
RECEIVE_OFFSET_NS = 2.5
RUN_ZEROS = 40
RUN_ONES = 40
MARKER = 0xE5A3
MARKER_BITS = 16
MIN_WINDOW = 64

# Chain numbering, the receive chain last in each partition and the top's own chains after the partitions'
PARTITION_CHAINS = 13
RECEIVE_CHAIN = 12
PARTITIONS = 8
FIRST_TOP_CHAIN = PARTITIONS * PARTITION_CHAINS
TOP_CHAINS = 10

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class SetupError(Exception):
    pass


def log(message):
    print(f"scan_flush: {message}", flush=True)


# Read netlists and chain lists

def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(3)
        ports = {}
        instances = []
        for statement in body.split(";"):
            port = PORT.match(statement)
            if port:
                direction, high, low, names = port.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                for port_name in names.split(","):
                    ports[port_name.strip()] = (direction, width)
                continue
            cell = STATEMENT.match(statement)
            if cell and cell.group(1) not in KEYWORDS:
                instances.append((cell.group(1), cell.group(2).lstrip("\\"), cell.group(3)))
        modules[name] = {"ports": ports, "instances": instances}
    if not modules:
        raise SetupError(f"no module in {path}")
    return modules


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise SetupError(f"{path}:{number}: expected a chain number and a flop name")
        chains.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    return chains


def check_chains(module_name, module, chains, indices):
    if sorted(chains) != list(indices):
        raise SetupError(f"{module_name}: chains {sorted(chains)} listed, expected {indices[0]} to {indices[-1]}")
    masters = {name: master for master, name, _ in module["instances"]}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    # Take out the lock-up latches, each listed right ahead of the flop that it feeds. A latch passes
    # its flop's data while the clock is low, so it adds no shift cycle.
    latches = {name for name, master in masters.items() if master.startswith("DLL")}
    listed_latches = 0
    for chain, names in chains.items():
        for position, name in enumerate(names):
            if name not in latches:
                continue
            following = names[position + 1] if position + 1 < len(names) else None
            if position == 0 or following is None or following in latches:
                raise SetupError(f"{module_name}: latch {name} in chain {chain} stands between no two flops")
            listed_latches += 1
        chains[chain] = [name for name in names if name not in latches]
    if listed_latches != len(latches):
        raise SetupError(f"{module_name}: {len(latches)} DLL latches in the netlist, {listed_latches} in the chains")
    listed = [name for flops in chains.values() for name in flops]
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        raise SetupError(f"{module_name}: {len(missing)} listed flops are no scan flops of the netlist, first {missing[0]}")
    if len(set(listed)) != len(listed):
        raise SetupError(f"{module_name}: a flop is listed twice in the chains")
    if len(scan_flops) != len(listed):
        raise SetupError(f"{module_name}: {len(scan_flops)} scan flops in the netlist, {len(listed)} in the chains")
    log(f"{module_name}: {len(scan_flops)} scan flops in the netlist, all in {len(chains)} chains, "
        f"with {listed_latches} lock-up latches")


# Build cell models from Liberty

def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']|\S", text)
    out = []
    previous_operand = False
    for token in tokens:
        if token == "'":
            raise SetupError(f"postfix negation in Liberty function '{text}'")
        operand_start = token in ("!", "(") or re.match(r"\w", token)
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(token)
        previous_operand = token == ")" or bool(re.match(r"\w", token))
    return " ".join(out)


def liberty_attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def parse_cell(name, chunk):
    pins = {}
    storage = []
    headers = list(re.finditer(r"(?<![\w])(pin|ff|latch|statetable|bus|pg_pin)\s*\(([^)]*)\)\s*\{", chunk))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(chunk)
        section = chunk[header.end():end]
        kind = header.group(1)
        if kind == "pin":
            pins[header.group(2).strip().strip('"')] = (liberty_attribute(section, "direction"),
                                                      liberty_attribute(section, "function"))
        elif kind in ("ff", "latch"):
            variables = [part.strip() for part in header.group(2).split(",")]
            attributes = {key: liberty_attribute(section, key) for key in
                          ("clocked_on", "next_state", "enable", "data_in", "clear", "preset",
                           "clear_preset_var1", "clear_preset_var2")}
            storage.append((kind, variables, attributes))
        elif kind in ("statetable", "bus"):
            return None
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    if not outputs or any(pins[pin][1] is None for pin in outputs):
        return None
    return verilog_cell(name, pins, storage)


def verilog_cell(name, pins, storage):
    ports = [pin for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")
    for kind, variables, attributes in storage:
        state, inverse = variables[0], variables[1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = attributes["clear"]
        preset = attributes["preset"]
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}"}.get(attributes["clear_preset_var1"], "1'b0")
        if clear:
            lines.append(f"  wire {state}_clear = {liberty_expression(clear)};")
        if preset:
            lines.append(f"  wire {state}_preset = {liberty_expression(preset)};")
        priority = []
        if clear and preset:
            priority.append(f"if ({state}_clear && {state}_preset) {state} <= {both};")
        if clear:
            priority.append(f"if ({state}_clear) {state} <= 1'b0;")
        if preset:
            priority.append(f"if ({state}_preset) {state} <= 1'b1;")
        if kind == "ff":
            lines.append(f"  wire {state}_clock = {liberty_expression(attributes['clocked_on'])};")
            events = [f"posedge {state}_clock"]
            events += [f"posedge {state}_{signal}" for signal, expression in (("clear", clear), ("preset", preset))
                       if expression]
            lines.append(f"  always @({' or '.join(events)})")
            update = f"{state} <= {liberty_expression(attributes['next_state'])};"
        else:
            lines.append("  always_latch")
            update = f"if ({liberty_expression(attributes['enable'])}) {state} <= {liberty_expression(attributes['data_in'])};"
        body = priority + [update]
        lines.append("    " + " else ".join(body))
    for pin in ports:
        direction, function = pins[pin]
        if direction == "output":
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def liberty_models(cells, liberty_dir):
    wanted_vt = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            wanted_vt.add(VT_LIBRARY[match.group(1)])
    models = {}
    for vt in sorted(wanted_vt):
        files = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        if not files:
            raise SetupError(f"no {vt} Liberty files in {liberty_dir}")
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in
                      re.finditer(r"(?<![\w])cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
            for index, (start, name) in enumerate(starts):
                if name not in cells or name in models:
                    continue
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                models[name] = parse_cell(name, text[start:end])
    return models


def write_cell_models(netlists, model_dir, liberty_dir, path):
    defined = set()
    used = {}
    for modules in netlists:
        defined.update(modules)
        for module in modules.values():
            for master, _, connections in module["instances"]:
                used.setdefault(master, connections.strip() == "")
    needed = {master: empty for master, empty in used.items() if master not in defined}

    parts = []
    handwritten = [master for master in needed if (Path(model_dir) / f"{master}.sv").is_file()]
    for master in sorted(handwritten):
        parts.append((Path(model_dir) / f"{master}.sv").read_text())
    remaining = {master for master in needed if master not in handwritten}
    models = liberty_models(remaining, liberty_dir)
    missing = []
    physical = []
    for master in sorted(remaining):
        if models.get(master):
            parts.append(models[master])
        elif needed[master]:
            physical.append(master)
            parts.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise SetupError(f"no simulation model for {', '.join(missing)}")
    Path(path).write_text("\n".join(parts))
    from_liberty = len(remaining) - len(physical)
    log(f"cell models: {from_liberty} from Liberty, {len(handwritten)} from {model_dir} "
        f"({', '.join(sorted(handwritten))}), {len(physical)} empty physical cells")


# Derive the expected chains

def expected_chains(level, chains, partition_chains):
    expected = []
    if level == "partition":
        for chain in range(PARTITION_CHAINS):
            clock = "rx_clk" if chain == RECEIVE_CHAIN else "core_clk"
            expected.append({"index": chain, "source": f"chain {chain}", "clock": clock, "flops": len(chains[chain])})
        return expected
    for partition in range(PARTITIONS):
        for chain in range(PARTITION_CHAINS):
            clock = f"rx{partition}_clk" if chain == RECEIVE_CHAIN else "core_clk"
            expected.append({"index": PARTITION_CHAINS * partition + chain,
                             "source": f"u_partition_{partition} chain {chain}",
                             "clock": clock, "flops": len(partition_chains[chain])})
    for chain in range(FIRST_TOP_CHAIN, FIRST_TOP_CHAIN + TOP_CHAINS):
        expected.append({"index": chain, "source": f"top chain {chain}", "clock": "core_clk",
                         "flops": len(chains[chain])})
    return expected


def scan_pattern(index, cycles):
    generator = random.Random(7919 * (index + 1))
    bits = [0] * RUN_ZEROS + [1] * RUN_ONES
    bits += [(MARKER >> (MARKER_BITS - 1 - bit)) & 1 for bit in range(MARKER_BITS)]
    bits += [generator.getrandbits(1) for _ in range(max(0, cycles - len(bits)))]
    return bits[:cycles]


# Write the bench

def write_bench(top_name, ports, cycles, width, path):
    connections = []
    declarations = []
    receive_clocks = []
    for name, (direction, size) in ports.items():
        if direction != "input":
            if name == "scan_out":
                connections.append(f"    .{name}(scan_out)")
            else:
                connections.append(f"    .{name}()")
        elif name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        elif name.endswith("clk"):
            declarations.append(f"  logic {name} = 1'b0;")
            connections.append(f"    .{name}({name})")
            if name != "core_clk":
                receive_clocks.append(name)
        elif name == "scan_en" or name.endswith("rst_n"):
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}({size}'d0)")
    if "core_clk" not in ports or "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
        raise SetupError(f"{top_name} lacks core_clk, scan_en, scan_in or scan_out")
    half = PERIOD_NS / 2
    receive_high = "\n".join(f"      {clock} = 1'b1;" for clock in receive_clocks)
    receive_low = "\n".join(f"      {clock} = 1'b0;" for clock in receive_clocks)
    text = f"""// Scan flush bench for {top_name}

module scan_flush_tb;

  localparam int CYCLES = {cycles};
  localparam int WIDTH = {width};

{chr(10).join(declarations)}
  logic [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [0:CYCLES];
  int capture;

  {top_name} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("patterns.mem", pattern);
    capture = $fopen("capture.txt", "w");
    scan_in = pattern[0];
    #{PERIOD_NS - 1};

    // Sample before each core edge, then shift once in every domain.
    // The receive clocks rise {RECEIVE_OFFSET_NS} ns after core_clk, so a chain that crosses from core_clk into a
    // receive domain comes out one flop short.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fwrite(capture, "%b\\n", scan_out);
      #1;
      core_clk = 1'b1;
      #{RECEIVE_OFFSET_NS};
{receive_high}
      #{half - RECEIVE_OFFSET_NS};
      core_clk = 1'b0;
      #1;
      scan_in = pattern[cycle + 1];
      #{RECEIVE_OFFSET_NS - 1};
{receive_low}
      #{half - RECEIVE_OFFSET_NS - 1};
      if (cycle % 200 == 199)
        $display("scan_flush_tb: %0d of %0d shift cycles", cycle + 1, CYCLES);
    end

    $fclose(capture);
    $display("scan_flush_tb: shift done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read netlists and chain lists
    log(f"reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    top_name = "cfe_partition" if arguments.level == "partition" else "cfe_top"
    if top_name not in netlist:
        raise SetupError(f"no module {top_name} in {arguments.netlist}")
    chains = read_chains(arguments.chains)
    netlists = [netlist]
    partition_chains = None
    if arguments.level == "partition":
        check_chains(top_name, netlist[top_name], chains, list(range(PARTITION_CHAINS)))
    else:
        log(f"reading {arguments.partition_netlist}")
        partition = read_netlist(arguments.partition_netlist)
        if "cfe_partition" not in partition:
            raise SetupError(f"no module cfe_partition in {arguments.partition_netlist}")
        netlists.append(partition)
        partition_chains = read_chains(arguments.partition_chains)
        check_chains("cfe_partition", partition["cfe_partition"], partition_chains, list(range(PARTITION_CHAINS)))
        check_chains(top_name, netlist[top_name], chains, list(range(FIRST_TOP_CHAIN, FIRST_TOP_CHAIN + TOP_CHAINS)))
        placed = sorted(name for master, name, _ in netlist[top_name]["instances"] if master == "cfe_partition")
        if placed != [f"u_partition_{number}" for number in range(PARTITIONS)]:
            raise SetupError(f"cfe_top places {placed}, expected u_partition_0 to u_partition_7")

    # Write cell models
    write_cell_models(netlists, arguments.models, arguments.liberty, work / "cells.v")

    # Write patterns, expected chains and bench
    expected = expected_chains(arguments.level, chains, partition_chains)
    width = netlist[top_name]["ports"].get("scan_in", (None, 0))[1]
    if width != len(expected) or netlist[top_name]["ports"].get("scan_out", (None, 0))[1] != width:
        raise SetupError(f"{top_name} has {width} scan inputs, the scan map needs {len(expected)}")
    cycles = max(entry["flops"] for entry in expected) + arguments.margin
    patterns = [scan_pattern(index, cycles + 1) for index in range(width)]
    with open(work / "patterns.mem", "w") as handle:
        for cycle in range(cycles + 1):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")
    (work / "expected.json").write_text(json.dumps({"cycles": cycles, "width": width, "chains": expected}, indent=1))
    write_bench(top_name, netlist[top_name]["ports"], cycles, width, work / "scan_flush_tb.sv")
    log(f"bench written: {width} chains, {cycles} shift cycles (longest chain {cycles - arguments.margin} flops "
        f"and {arguments.margin} more)")


# Compare the captured outputs

def describe(source, flops, inverted):
    return f"scan_in[{source}] after {flops} cycles, {'inverted' if inverted else 'not inverted'}"


def find_source(observed, patterns, cycles):
    for delay in range(cycles - MIN_WINDOW + 1):
        window = observed[delay:]
        for source, (plain, inverted) in enumerate(patterns):
            if window == plain[:cycles - delay]:
                return source, delay, False
            if window == inverted[:cycles - delay]:
                return source, delay, True
    return None


def check(arguments):
    work = Path(arguments.work)
    expected = json.loads((work / "expected.json").read_text())
    cycles = expected["cycles"]
    width = expected["width"]
    lines = [line.strip() for line in (work / "capture.txt").read_text().splitlines() if line.strip()]
    if len(lines) != cycles or any(len(line) != width or set(line) - set("01xzXZ") for line in lines):
        raise SetupError(f"capture holds {len(lines)} valid samples, expected {cycles} of {width} bits")

    patterns = []
    for index in range(width):
        plain = "".join(map(str, scan_pattern(index, cycles)))
        patterns.append((plain, plain.translate(str.maketrans("01", "10"))))

    failed = []
    for entry in expected["chains"]:
        index = entry["index"]
        flops = entry["flops"]
        inverted = flops % 2 == 1
        observed = "".join(line[width - 1 - index] for line in lines)
        reference = patterns[index][1 if inverted else 0][:cycles - flops]
        label = f"scan_out[{index}] {entry['source']} ({entry['clock']}, {flops} flops)"
        if flops <= cycles - MIN_WINDOW and observed[flops:] == reference:
            print(f"scan_flush: pass {label}: {describe(index, flops, inverted)}", flush=True)
            continue
        found = find_source(observed, patterns, cycles)
        if found:
            source, delay, found_inverted = found
            seen = describe(source, delay, found_inverted)
        else:
            first = next((cycle for cycle in range(flops, cycles) if observed[cycle] != reference[cycle - flops]), None)
            tail = observed[flops:]
            stuck = f", stuck at {tail[0]}" if tail and len(set(tail)) == 1 else ""
            seen = f"no scan input found, first difference at cycle {first}{stuck}"
        print(f"scan_flush: FAIL {label}: {seen} (expected {describe(index, flops, inverted)})", flush=True)
        failed.append(index)

    passed = len(expected["chains"]) - len(failed)
    (work / "failed.txt").write_text(",".join(map(str, failed)) + "\n")
    print(f"scan_flush: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan flush bench and checker")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=("partition", "top"), required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--partition-netlist")
    setup.add_argument("--partition-chains")
    setup.add_argument("--models", required=True)
    setup.add_argument("--liberty", required=True)
    setup.add_argument("--margin", type=int, default=200)
    setup.add_argument("--work", required=True)
    compare = commands.add_parser("check")
    compare.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (SetupError, OSError, KeyError, ValueError) as error:
        log(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
