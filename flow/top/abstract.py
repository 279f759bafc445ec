# -----------------------------------------------------------------------------
# abstract.py : partition abstract with routing blocked but at its pins
# -----------------------------------------------------------------------------
# $PYTHON_EXE flow/top/abstract.py RAW.lef OUT.lef

import re
import sys

import pya

raw, out = sys.argv[1:3]
text = open(raw).read()
layers = ["M1", "M2", "M3", "M4", "M5", "M6"]
dbu = 1000
# The router counts a blockage as wide metal, and wide metal on M4 and M5
# wants 0.072 um to any wire (the technology's spacing table). At 0.05 um
# no access point of any pin was legal (DRT-0073, reported once for each
# unique instance); 0.10 um leaves room for the access wire.
clearance = 0.10

# -----------------------------------------------------------------------------
# Outline and signal pins
# -----------------------------------------------------------------------------

size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    sys.exit(f"abstract: no SIZE in {raw}")
width, height = (float(value) for value in size.groups())

pins = {layer: pya.Region() for layer in layers}
for block in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
    if re.search(r"USE\s+(POWER|GROUND)", block.group(2)):
        continue
    layer = None
    for line in block.group(2).splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
            continue
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect and layer in pins:
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in rect.groups())
            pins[layer].insert(pya.Box(x0, y0, x1, y1))

# -----------------------------------------------------------------------------
# Blockage: the whole partition on M1 to M6, less each signal pin and its
# clearance, so that the top reaches every pin along its own layer
# -----------------------------------------------------------------------------

outline = pya.Region(pya.Box(0, 0, round(width * dbu), round(height * dbu)))
blocked = []
for layer in layers:
    cut = pins[layer].sized(round(clearance * dbu))
    left = (outline - cut).decompose_trapezoids_to_region()
    blocked.append(f"    LAYER {layer} ;")
    for polygon in left.each():
        box = polygon.bbox()
        if not polygon.is_box():
            sys.exit(f"abstract: a blockage piece on {layer} is not a rectangle")
        blocked.append(f"      RECT {box.left / dbu:.3f} {box.bottom / dbu:.3f} "
                       f"{box.right / dbu:.3f} {box.top / dbu:.3f} ;")

# The raw abstract's metal blockage gives way. Its other layers (the
# threshold implants) cover the bounding box of the placed cells, which grows
# with the stage (its east edge moved from 78.84 to 79.667 um at the lane's
# detailed route); they cover the whole outline here, so that the abstract
# is the same at every stage from the grid on and the top's layout, which
# waits for the abstract, is not sent back to synthesis by a new stage.
obs = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
if not obs:
    sys.exit(f"abstract: no OBS section in {raw}")
kept = []
layer = None
for line in obs.group(2).splitlines():
    named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if named:
        layer = named.group(1)
        if layer not in layers:
            kept.append(line)
            kept.append(f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;")
        continue
    if layer not in layers and not re.match(r"\s*RECT\s", line):
        sys.exit(f"abstract: unparsed line in the blockage of {layer}: {line.strip()}")
body = "\n".join(blocked + kept)
text = text[:obs.start(2)] + body + text[obs.end(2):]

open(out, "w").write(text)
counts = {layer: pins[layer].count() for layer in layers if pins[layer].count()}
print(f"abstract: {out}, signal pin shapes by layer {counts}")
