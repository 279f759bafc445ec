# -----------------------------------------------------------------------------
# floorplan_image.py : bfw_top floorplan picture as PNG
# -----------------------------------------------------------------------------
# openroad -python flow/top/floorplan_image.py INPUT.odb OUTPUT.png

import struct
import sys
import zlib

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

scale = 3
die = block.getDieArea()
width = die.dx() * scale // micron + 1
height = die.dy() * scale // micron + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
colour = {
    "outline":   (60, 60, 60),
    "row":       (236, 236, 236),
    "cell":      (150, 150, 150),
    "tap":       (40, 40, 40),
    "lane":      (120, 160, 220),
    "analog":    (120, 200, 140),
    "pin_edge":  (30, 60, 130),
    "spine":     (250, 235, 160),
    "keep_out":  (220, 60, 60),
    "bump_VDD":  (230, 140, 40),
    "bump_VSS":  (90, 90, 200),
    "est":       (230, 120, 0),
    "s_axi":     (140, 60, 170),
    "pc":        (0, 160, 170),
    "elem":      (0, 140, 60),
    "beam":      (200, 0, 140),
    "other":     (90, 90, 90),
}


def fill(x0, y0, x1, y1, rgb):
    left = max(0, x0 * scale // micron)
    right = min(width - 1, max(left, x1 * scale // micron))
    low = max(0, y0 * scale // micron)
    high = min(height - 1, max(low, y1 * scale // micron))
    for y in range(low, high + 1):
        line = pixels[height - 1 - y]
        line[3 * left:3 * (right + 1)] = bytes(rgb) * (right - left + 1)


def frame(box, rgb):
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMin(), rgb)
    fill(box.xMin(), box.yMax(), box.xMax(), box.yMax(), rgb)
    fill(box.xMin(), box.yMin(), box.xMin(), box.yMax(), rgb)
    fill(box.xMax(), box.yMin(), box.xMax(), box.yMax(), rgb)


# -----------------------------------------------------------------------------
# Rows, regions and keep-out
# -----------------------------------------------------------------------------
for row in block.getRows():
    box = row.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax() - 1, colour["row"])

for region in block.getRegions():
    for box in region.getBoundaries():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour["spine"])

for blockage in block.getBlockages():
    box = blockage.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour["keep_out"])

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------
# A partition's pin edge is drawn dark, so its orientation shows.
for instance in block.getInsts():
    box = instance.getBBox()
    master = instance.getMaster()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(),
             colour["lane"] if master.getName() == "inversion_lane" else colour["analog"])
        for term in instance.getITerms():
            if term.getSigType() in ("POWER", "GROUND") or not term.getMTerm().getMPins():
                continue
            found, x, y = term.getAvgXY()
            fill(x - micron // 2, y - micron // 2, x + micron // 2, y + micron // 2, colour["pin_edge"])
        frame(box, colour["outline"])
    elif instance.isPlaced():
        rgb = colour["tap"] if master.getType() == "CORE_WELLTAP" else colour["cell"]
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMin(), rgb)

# -----------------------------------------------------------------------------
# Pins and bumps
# -----------------------------------------------------------------------------
for term in block.getBTerms():
    name = term.getName()
    supply = term.getSigType() in ("POWER", "GROUND")
    prefix = next((key for key in ("est", "s_axi", "pc", "elem", "beam") if name.startswith(key + "_")), "other")
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if supply:
                fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour["bump_" + name])
            else:
                grow = 2 * micron
                fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, colour[prefix])

frame(die, colour["outline"])

# -----------------------------------------------------------------------------
# PNG
# -----------------------------------------------------------------------------
raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


with open(sys.argv[2], "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"floorplan_image: {sys.argv[2]} {width} x {height} px at {scale} px/um")
