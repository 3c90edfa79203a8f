# ------------------------------------------------------------
# gds_pins.py : partition GDS with its pin shapes drawn
# ------------------------------------------------------------

# The router reads a pin from its pin shape (datatype 16), which can
# reach past the drawn wire (datatype 20) that ends at it. A wire of the
# top level that stops at the pin's edge then misses the metal, so each
# pin shape of the top cell is copied onto the drawing of its layer.

import sys

import klayout.db as db

PIN = 16
DRAWING = 20
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = {}
    for layer, name in METALS.items():
        pin = layout.find_layer(layer, PIN)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            top.shapes(drawing).insert(shape)
        if shapes.size():
            copied[name] = shapes.size()
    if not copied:
        sys.exit(f"{source}: no pin shapes in {top.name}")
    layout.write(target)
    summary = ", ".join(f"{count} on {name}" for name, count in copied.items())
    print(f"{top.name}: pin shapes drawn, {summary}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
