# klayout -zz -rd in_gds=IN -rd out_gds=OUT -r flow/gds_pins.py
# The flow streams block pins on the pin datatype (16) alone. The same shapes are added on the drawing datatype (20)
# of each metal in the top cell, so that decks which read drawing metal see the pins connected.
import sys

import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

copied = 0
for name, number in metals.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = pya.Region(top.shapes(pin))
    shapes.merge()
    top.shapes(drawing).insert(shapes)
    copied += shapes.count()
    print(f"{name}: {shapes.count()} pin shapes copied to {number}/20")

if copied == 0:
    print("no pin shapes found in the top cell", file=sys.stderr)
    sys.exit(1)

layout.write(out_gds)
