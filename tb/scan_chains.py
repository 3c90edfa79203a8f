#!/usr/bin/env python3
# ------------------------------------------------------------
# scan_chains.py : expected scan chain lengths from a netlist
# ------------------------------------------------------------
"""Count the scan flops of a flat netlist by clock port and split them
into chains as doc/spec.rst plans them: the clk flops balanced over
chains 0 to 6, the reg_clk flops on chain 7. Writes one hex length per
chain, in chain order, for the scan shift bench."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Clock port and the chains it feeds
CHAIN_PLAN = {
    "clk":     [0, 1, 2, 3, 4, 5, 6],
    "reg_clk": [7],
}

# Output pins of the kit's cells and memories
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}

# Cells a clock may pass on its way from the port: name pattern, input pin, inverts
CLOCK_PATH_CELLS = [
    (re.compile(r"__(clk)?buf_\d+$"),      "A",   False),
    (re.compile(r"__clkdlybuf4s\d+_\d+$"), "A",   False),
    (re.compile(r"__(clk)?inv_\d+$"),      "A",   True),
    (re.compile(r"__s?dlclkp_\d+$"),       "CLK", False),
]

SCAN_FLOP  = re.compile(r"__s(e)?df[a-z]*_\d+$")
INSTANCE   = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
PORT       = re.compile(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path, top):
    """Instances of the top module: name -> (cell, {pin: net})"""
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if start is None:
        sys.exit("scan_chains: no module %s in %s" % (top, path))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = {name for _, name in PORT.findall(body)}
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    return ports, instances


def clock_root(net, ports, drivers, instances):
    """Port at the root of a clock net and the number of inversions on the way"""
    inversions = 0
    for _ in range(64):
        if net in ports:
            return net, inversions
        if net not in drivers:
            raise ValueError("clock net %s has no driver" % net)
        cell, _ = instances[drivers[net]]
        for pattern, pin, inverts in CLOCK_PATH_CELLS:
            if pattern.search(cell):
                net = instances[drivers[net]][1][pin]
                inversions += inverts
                break
        else:
            raise ValueError("clock net %s is driven by %s, no clock cell" % (net, cell))
    raise ValueError("clock net %s: path too deep" % net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="defect_detector")
    parser.add_argument("-o", "--output", required=True, help="hex lengths, one line per chain")
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    flops = Counter()
    falling = Counter()
    try:
        for name, (cell, pins) in instances.items():
            # Spare flip-flops stand outside the chains until a change uses one
            if SCAN_FLOP.search(cell) and not name.startswith("spare_"):
                root, inversions = clock_root(pins["CLK"], ports, drivers, instances)
                flops[root] += 1
                falling[root] += inversions % 2
    except ValueError as error:
        sys.exit("scan_chains: %s" % error)

    strays = set(flops) - set(CHAIN_PLAN)
    if strays:
        sys.exit("scan_chains: flops on clocks without a chain: %s" % ", ".join(sorted(strays)))

    lengths = {}
    for clock, chains in CHAIN_PLAN.items():
        total = flops[clock]
        for index, chain in enumerate(chains):
            lengths[chain] = total // len(chains) + (index < total % len(chains))

    with open(args.output, "w") as out:
        for chain in sorted(lengths):
            out.write("%x\n" % lengths[chain])

    for clock in CHAIN_PLAN:
        print("scan flops on %-8s %6d  falling edge %d" % (clock, flops[clock], falling[clock]))
    for chain in sorted(lengths):
        clock = next(c for c, chains in CHAIN_PLAN.items() if chain in chains)
        print("chain %d  %-8s expected %5d flops" % (chain, clock, lengths[chain]))


if __name__ == "__main__":
    main()
