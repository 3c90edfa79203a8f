#!/usr/bin/env python3
# ------------------------------------------------------------
# power_breakdown.py : workload power by unit, memory pin and tree
# ------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

MEMORY_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
MEMORY_CLOCKS = ("clk0", "clk1")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
KINDS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed activity line: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


# Energy per transition of each memory clock pin, the largest of its
# conditions, in pJ
def read_clock_energy(path):
    text = open(path).read()
    energy = {}
    for pin in MEMORY_CLOCKS:
        start = text.find(f"pin({pin})")
        if start < 0:
            fail(f"no pin {pin} in {path}")
        end = text.find("pin(", start + 5)
        values = re.findall(r'(rise|fall)_power\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)', text[start:end])
        if not values:
            fail(f"no internal power on {pin} in {path}")
        energy[pin] = {kind: max(float(v) for k, v in values if k == kind) for kind in ("rise", "fall")}
    return energy


# ------------------------------------------------------------
# Clock network from the netlist
# ------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    loads = collections.defaultdict(list)
    drivers = {}
    cells = {}
    PINS.clear()
    for match in re.finditer(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', body.strip(), re.S):
            for single in [item.strip().lstrip("\\") for item in net.strip("{} \n").split(",")]:
                if not single:
                    continue
                PINS[name].append(single)
                if pin in OUTPUT_PINS:
                    drivers[single] = name
                else:
                    loads[single].append((name, pin))
    if not cells:
        fail(f"no cells in {path}")
    return cells, loads, drivers


def is_sequential(cell):
    return re.search(r"__(s?e?df|s?dfr|s?dfx|s?dfb|dlx|dlr|edf|sdf)", cell) is not None or cell == MEMORY_CELL


# Buffers, inverters and gates between a clock port and the register
# and memory clock pins
def clock_network(cells, loads, ports):
    network = set()
    queue = list(ports)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if is_sequential(cell) and "sdlclkp" not in cell:
                continue
            if "sdlclkp" in cell and pin != "CLK":
                continue
            network.add(name)
            for out_net, driver in ((n, d) for n, d in DRIVEN.get(name, [])):
                if out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return network


DRIVEN = collections.defaultdict(list)
PINS = collections.defaultdict(list)


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def named_unit(name):
    if "." in name:
        return name.split(".")[0]
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("TAP_", "PHY_", "FILLER", "ANTENNA")):
        return "taps, fill and diodes"
    return None


# Synthesis and repair give flat names (_123_, rebuffer45) to most
# cells. Such a cell takes the unit that most of its nets carry, by the
# nets' own hierarchical names or by the cells already placed in a unit.
def assign_units(rows, network):
    units = {}
    for name in rows:
        if name in network:
            units[name] = "clock tree"
        else:
            units[name] = named_unit(name)
    for round_number in range(6):
        net_votes = collections.defaultdict(collections.Counter)
        for name, nets in PINS.items():
            if units.get(name) and units[name] not in ("clock tree", "spare cells"):
                for net in nets:
                    net_votes[net][units[name]] += 1
        changed = 0
        for name, unit in list(units.items()):
            if unit:
                continue
            votes = collections.Counter()
            for net in PINS.get(name, []):
                if "." in net:
                    votes[net.split(".")[0]] += 2
                votes.update(net_votes.get(net, {}))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return {name: unit or "ports and constants" for name, unit in units.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--tsv", help="per-unit table to write")
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report.get("figures", {})
    for key in ["power_mw"] + [f"{kind}_power_mw" for kind in KINDS] + [f"{group}_power_mw" for group in GROUPS]:
        if key not in figures:
            fail(f"no figure {key} in report.json")
    rows = read_instances(f"{args.signoff}/power/instances.tsv")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    energy = read_clock_energy(f"{args.signoff}/power/macro0.lib")
    cells, loads, drivers = read_netlist(f"{args.signoff}/layout/final.v")
    for net, name in drivers.items():
        DRIVEN[name].append((net, name))

    # Sign-off's figures
    print("Sign-off figures (mW)")
    for key in ["power_mw"] + [f"{kind}_power_mw" for kind in KINDS] + [f"{group}_power_mw" for group in GROUPS]:
        print(f"  {key:26s} {figures[key]:9.3f}")
    instance_sum = sum(row[4] for row in rows.values()) * 1e3
    memories = [name for name, row in rows.items() if row[0] == MEMORY_CELL]
    allowance = figures["macro_power_mw"] - sum(rows[name][4] for name in memories) * 1e3
    print(f"  {'instances summed':26s} {instance_sum:9.3f}")
    print(f"  {'memory allowance':26s} {allowance:9.3f}  ({len(memories)} memories)")
    if abs(instance_sum + allowance - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"instances ({instance_sum:.3f} mW) and allowance do not add up to power_mw")

    # Units
    network = clock_network(cells, loads, ["clk", "reg_clk"])
    unit_of = assign_units(rows, network)
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        entry = units[unit_of[name] if cell != MEMORY_CELL else "memories (Liberty)"]
        entry[0] += internal * 1e3
        entry[1] += switching * 1e3
        entry[2] += leakage * 1e3
        entry[3] += total * 1e3
        entry[4] += 1
    print("\nBy unit (mW)")
    print(f"  {'unit':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    ordered = sorted(units.items(), key=lambda item: -item[1][3])
    for unit, (internal, switching, leakage, total, count) in ordered:
        print(f"  {unit:28s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}")

    # Memory clock pins
    print("\nMemory clock pins (mW, transitions per second x energy per transition)")
    pin_total = 0.0
    for name in sorted(memories):
        parts = []
        for pin in MEMORY_CLOCKS:
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity on {key}")
            rate, duty = activity[key]
            power = rate * (energy[pin]["rise"] + energy[pin]["fall"]) / 2 * 1e-12 * 1e3
            pin_total += power
            parts.append(f"{pin} {rate / 1e6:7.2f} M/s {power:6.3f}")
        select = activity.get(f"{name}.csb0", (0.0, 0.0))[1]
        print(f"  {name:18s} " + "   ".join(parts) + f"   csb0 high {select:5.3f}")
    print(f"  {'all clock pins':18s} {pin_total:7.3f}")

    # Clock network
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name in network:
        if name not in rows:
            fail(f"clock cell {name} has no power row")
        kind = "clock gates" if "sdlclkp" in rows[name][0] else "buffers and inverters"
        tree[kind][0] += 1
        tree[kind][1] += rows[name][4] * 1e3
    print("\nClock network below clk and reg_clk (mW)")
    for kind, (count, power) in sorted(tree.items()):
        print(f"  {kind:22s} {count:6d} {power:9.3f}")

    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for unit, (internal, switching, leakage, total, count) in ordered:
                table.write(f"{unit}\t{count}\t{internal:.4f}\t{switching:.4f}\t{leakage:.4f}\t{total:.4f}\n")


if __name__ == "__main__":
    main()
