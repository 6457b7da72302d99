#!/usr/bin/env python3
"""Scan flush on damaged chains"""

import argparse
import re
import sys
from pathlib import Path


def scan_input(text, flop):
    pattern = r"(SDFH\w*\s+\\?" + re.escape(flop) + r"\s*\([^;]*?\.SI\()\s*([^()]*?)\s*(\))"
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"bad_scan_chains: no scan flop {flop} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description="Swap two scan inputs and cut a third in a copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, type=int, default=[2, 5], metavar="CHAIN")
    parser.add_argument("--cut", type=int, default=9, metavar="CHAIN")
    parser.add_argument("--position", type=int, default=300)
    arguments = parser.parse_args()

    # Pick the flops from the chain list
    chains = {}
    for line in Path(arguments.chains).read_text().splitlines():
        if line.strip():
            chain, flop = line.split(None, 1)
            chains.setdefault(int(chain), []).append(flop.strip().replace("\\", ""))
    first, second = (chains[chain][arguments.position] for chain in arguments.swap)
    cut = chains[arguments.cut][arguments.position + 150]
    text = Path(arguments.netlist).read_text()

    # Swap the scan inputs of two flops on different chains
    one = scan_input(text, first)
    two = scan_input(text, second)
    edits = [(one.start(2), one.end(2), two.group(2)), (two.start(2), two.end(2), one.group(2))]
    print(f"bad_scan_chains: SI of {first} (chain {arguments.swap[0]}) and {second} "
          f"(chain {arguments.swap[1]}) swapped")

    # Leave one scan input open
    three = scan_input(text, cut)
    edits.append((three.start(2), three.end(2), ""))
    print(f"bad_scan_chains: SI of {cut} (chain {arguments.cut}) left open")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    Path(arguments.output).write_text(text)
    print(f"bad_scan_chains: wrote {arguments.output}")


if __name__ == "__main__":
    main()
