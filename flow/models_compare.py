#!/usr/bin/env python3
# ------------------------------------------------------------
# models_compare.py : clock-to-output values of three models and the timer
# ------------------------------------------------------------
"""Print, for each probed output and transition, the clock-to-output
delay at no external load and a clock slew of 0 from:

- the flow's model (early and late tables),
- the same writer's model with the derates removed (early and late),
- the open timer's model (one table, interpolated at the pin's own
  capacitance),
- the probe log of the timer (late and early arrival).

Usage: models_compare.py FLOW_LIB PROBE_LIB OPEN_LIB PROBE_LOG PORT...
Exits 1 when a value cannot be found.
"""

import re
import sys


def blocks(text, keyword):
    """Yield (name, body) of each 'keyword("name") { ... }' at any depth."""
    for match in re.finditer(keyword + r'\("([^"]+)"\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def groups(body):
    """Yield the body of each timing() group."""
    for match in re.finditer(r"timing\(\)\s*\{", body):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        yield body[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE]+", text)]


def first_value(group, table):
    match = re.search(table + r"\(\w+\)\s*\{[^}]*?values\(\s*\"([^\"]+)\"", group, re.S)
    if not match:
        raise ValueError(f"no {table} table")
    return numbers(match.group(1))[0]


def interpolated(group, table, load):
    match = re.search(table + r"\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"", group, re.S)
    if not match:
        raise ValueError(f"no {table} table with its own index")
    points, values = numbers(match.group(1)), numbers(match.group(2))
    low = max(i for i in range(len(points) - 1) if points[i] <= load or i == 0)
    weight = (load - points[low]) / (points[low + 1] - points[low])
    return values[low] + weight * (values[low + 1] - values[low])


def clocked(text, port):
    """Early and late clock-to-output groups of a port, by sdf_cond."""
    for name, body in blocks(text, "pin"):
        if name != port:
            continue
        capacitance = float(re.search(r"\bcapacitance : ([-0-9.eE]+);", body).group(1))
        found = {}
        for group in groups(body):
            if "rising_edge" not in group:
                continue
            found["early" if "sdf_cond" in group else "late"] = group
        return capacitance, found
    raise ValueError(f"no pin {port}")


def main():
    flow_lib, probe_lib, open_lib, probe_log, *ports = sys.argv[1:]
    texts = {path: open(path).read() for path in (flow_lib, probe_lib, open_lib, probe_log)}
    timer = {}
    for line in texts[probe_log].splitlines():
        match = re.match(r"probe (\S+)\s+(cell_\w+)\s+clock slew 0\s+late ([-0-9.]+) early ([-0-9.]+)", line)
        if match:
            timer[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    print(f"{'port':14s} {'table':9s} {'flow late':>10s} {'flow early':>10s} {'no derate late':>14s}"
          f" {'no derate early':>15s} {'open model':>10s} {'timer late':>10s} {'timer early':>11s} {'late-timer ps':>13s}")
    try:
        for port in ports:
            capacitance, flow = clocked(texts[flow_lib], port)
            _, probe = clocked(texts[probe_lib], port)
            _, opened = clocked(texts[open_lib], port)
            if set(flow) != {"early", "late"} or set(probe) != {"early", "late"} or "late" not in opened:
                raise ValueError(f"{port}: clock-to-output groups missing")
            for table in ("cell_rise", "cell_fall"):
                if (port, table) not in timer:
                    raise ValueError(f"{port} {table}: not in the probe log")
                late, early = timer[(port, table)]
                flow_late = first_value(flow["late"], table)
                print(f"{port:14s} {table:9s} {flow_late:10.5f} {first_value(flow['early'], table):10.5f}"
                      f" {first_value(probe['late'], table):14.5f} {first_value(probe['early'], table):15.5f}"
                      f" {interpolated(opened['late'], table, capacitance):10.5f} {late:10.5f} {early:11.5f}"
                      f" {1000 * (flow_late - late):+13.1f}")
    except (ValueError, AttributeError) as error:
        print(f"models-compare: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
