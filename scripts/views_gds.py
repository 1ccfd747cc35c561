# GDS for chip integration: the final GDS with the block's pins drawn as metal too.
#
# Run as: klayout -zz -r scripts/views_gds.py -rd design=GDS -rd out=GDS

import pya

# sky130 metal layers, each with its pin (16) and drawing (20) datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20

layout = pya.Layout()
layout.read(design)
top = layout.top_cell()

# The DEF's pins come out on the pin datatype only, and the router's wire ends short of the pin's
# outer end, so a top-level wire that lands on the outer end would meet no metal.
copied = 0
for name, number in METALS.items():
    pins = top.shapes(layout.layer(number, PIN))
    metal = top.shapes(layout.layer(number, DRAWING))
    for shape in pins.each():
        if shape.is_text():
            continue
        metal.insert(shape)
        copied += 1

layout.write(out)
print("wrote %s, top cell %s, %d pin shapes drawn as metal" % (out, top.name, copied))
