# -----------------------------------------------------------------------------
# pin_order.py : signal pins of an abstract by edge
# -----------------------------------------------------------------------------
# python3 flow/top/pin_order.py BLOCK.lef PINS.txt

import re
import sys

lef, out = sys.argv[1:3]
text = open(lef).read()

size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    sys.exit(f"pin_order: no SIZE in {lef}")
width, height = (float(value) for value in size.groups())

# Each signal pin's first shape gives its edge and place
pins = []
for block in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
    name, body = block.groups()
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER\s+(\S+)\s*;", body)
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    if not layer or not rect:
        sys.exit(f"pin_order: pin {name} has no layer or shape")
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if x0 <= 0.0:
        edge, place = "west", y
    elif x1 >= width:
        edge, place = "east", y
    elif y0 <= 0.0:
        edge, place = "south", x
    elif y1 >= height:
        edge, place = "north", x
    else:
        sys.exit(f"pin_order: pin {name} lies on no edge")
    pins.append((edge, place, name, layer.group(1), x, y))
if not pins:
    sys.exit(f"pin_order: no signal pin in {lef}")

# West and east from south to north, south and north from west to east
with open(out, "w") as target:
    target.write(f"# Signal pins of {lef}, written by flow/top/pin_order.py\n")
    target.write(f"# outline {width:.3f} x {height:.3f} um\n")
    target.write("# edge    order  pin                    layer  x (um)     y (um)\n")
    for edge in ("west", "north", "east", "south"):
        ranked = sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: pin[1])
        for order, (_, _, name, layer, x, y) in enumerate(ranked):
            target.write(f"{edge:<9} {order:<6} {name:<22} {layer:<6} {x:<10.3f} {y:.3f}\n")
print(f"pin_order: {len(pins)} signal pins to {out}")
