#!/usr/bin/env python3
# ------------------------------------------------------------
# tied_clock_fault.py : placed DEF with an idle clock pin untied
# ------------------------------------------------------------

# Moves u_row0's port-1 clock pin from its tie net onto the net of the
# same memory's csb0, so that the pin is unclocked and not tied.
import sys

source, target = sys.argv[1], sys.argv[2]
clock_pin = "( u_row0.u_macro clk1 )"
select_pin = "( u_row0.u_macro csb0 )"
lines = open(source).read().split("\n")
moved = 0
for number, line in enumerate(lines):
    if clock_pin in line and line.lstrip().startswith("- "):
        lines[number] = line.replace(" " + clock_pin, "")
        moved += 1
for number, line in enumerate(lines):
    if select_pin in line and line.lstrip().startswith("- "):
        lines[number] = line.replace(select_pin, select_pin + " " + clock_pin)
        moved += 1
if moved != 2:
    sys.exit(f"tied_clock_fault: expected the clock and select nets on one line each, changed {moved}")
open(target, "w").write("\n".join(lines))
