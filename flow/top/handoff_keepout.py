# -----------------------------------------------------------------------------
# handoff_keepout.py : top abstract opened at the keep-out
# -----------------------------------------------------------------------------
# $PYTHON_EXE flow/top/handoff_keepout.py IN.lef KEEPOUT.txt OUT.lef

import os
import re
import sys

import pya

source, keepout, out = sys.argv[1:4]
text = open(source).read()
dbu = 1000

# Implant and well layers carry no routing; no cell lies under a hard
# placement blockage, so these layers open there too.
technology = open(os.environ["TECH_LEF"]).read()
device_layers = set(re.findall(r"\nLAYER\s+(\S+)\s*\n\s*TYPE\s+(?:IMPLANT|MASTERSLICE)\s*;", technology))


def box(values):
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in values)
    return pya.Box(x0, y0, x1, y1)


# -----------------------------------------------------------------------------
# Windows by layer
# -----------------------------------------------------------------------------
windows = {}
cells = pya.Region()
for line in open(keepout):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "cells":
        cells.insert(box(fields[1:5]))
    else:
        windows.setdefault(fields[0], pya.Region()).insert(box(fields[1:5]))
if not windows:
    sys.exit(f"handoff_keepout: no routing obstruction in {keepout}")

# -----------------------------------------------------------------------------
# Obstructions less the windows
# -----------------------------------------------------------------------------
obs = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
if not obs:
    sys.exit(f"handoff_keepout: no OBS section in {source}")

order = []
shapes = {}
layer = None
for line in obs.group(2).splitlines():
    named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if named:
        layer = named.group(1)
        if layer not in shapes:
            order.append(layer)
            shapes[layer] = pya.Region()
        continue
    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
    if rect and layer is not None:
        shapes[layer].insert(box(rect.groups()))
    elif line.strip():
        sys.exit(f"handoff_keepout: OBS line not understood: {line.strip()}")

opened = []
body = []
for layer in order:
    window = windows.get(layer, pya.Region())
    if layer in device_layers:
        window = window + cells
    left = shapes[layer]
    if not window.is_empty():
        left = (left - window).decompose_trapezoids_to_region()
        opened.append(layer)
    body.append(f"    LAYER {layer} ;")
    for polygon in left.each():
        if not polygon.is_box():
            sys.exit(f"handoff_keepout: a blockage piece on {layer} is not a rectangle")
        piece = polygon.bbox()
        body.append(f"      RECT {piece.left / dbu:.3f} {piece.bottom / dbu:.3f} "
                    f"{piece.right / dbu:.3f} {piece.top / dbu:.3f} ;")

text = text[:obs.start(2)] + "\n".join(body) + text[obs.end(2):]
open(out, "w").write(text)
print(f"handoff_keepout: {out}, opened on {' '.join(opened)}")
