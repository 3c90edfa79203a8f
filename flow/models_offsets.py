#!/usr/bin/env python3
# ------------------------------------------------------------
# models_offsets.py : late less early clock-to-output, by model
# ------------------------------------------------------------
"""For each model given as LABEL=FILE, pair every output's late and
early clock-to-output groups (the early one has an sdf_cond) by related
clock and edge, and print the late table less the early one at the
first point (clock slew 0, the pin's own load), in ps: the number of
arcs, the largest and smallest offset, and the arc with the largest.

Usage: models_offsets.py LABEL=FILE...
Exits 1 when a model cannot be read or has no such pair.
"""

import re
import sys

from models_compare import blocks, first_value, groups


def offsets(text):
    """(offset ps, pin, clock, table) of each late and early pair."""
    found = []
    for pin, body in blocks(text, "pin"):
        if not re.search(r"direction : output;", body):
            continue
        pairs = {}
        for group in groups(body):
            kind = re.search(r"timing_type : (rising_edge|falling_edge);", group)
            if not kind:
                continue
            clock = re.search(r'related_pin : "([^"]+)";', group).group(1)
            side = "early" if "sdf_cond" in group else "late"
            pairs.setdefault((clock, kind.group(1)), {})[side] = group
        for (clock, _), sides in sorted(pairs.items()):
            if set(sides) != {"early", "late"}:
                raise ValueError(f"{pin} {clock}: late or early group missing")
            for table in ("cell_rise", "cell_fall"):
                offset = 1000 * (first_value(sides["late"], table) - first_value(sides["early"], table))
                found.append((offset, pin, clock, table))
    if not found:
        raise ValueError("no clock-to-output pair")
    return found


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 1
    print(f"{'model':18s} {'arcs':>5s} {'largest ps':>10s} {'smallest ps':>11s}  arc with the largest")
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        try:
            found = offsets(open(path).read())
        except (OSError, ValueError, AttributeError) as error:
            print(f"models-offsets {label}: {error}")
            return 1
        worst = max(found)
        print(f"{label:18s} {len(found):5d} {worst[0]:10.2f} {min(found)[0]:11.2f}  {worst[1]} {worst[3]} from {worst[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
