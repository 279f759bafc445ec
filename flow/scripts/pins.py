# -----------------------------------------------------------------------------
# pins.py : port pins in rows along the die edge
# -----------------------------------------------------------------------------

import fnmatch
import re

import odb

PIN_DEPTH = 0.096


def microns(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def ports(block, *patterns):
    """Ports in the order of the patterns, bits of a bus in ascending order."""
    found = []
    for pattern in patterns:
        group = [bterm for bterm in block.getBTerms()
                 if fnmatch.fnmatchcase(bterm.getName(), pattern)]

        def bit(bterm):
            match = re.match(r"(.*?)\[(\d+)\]$", bterm.getName())
            return (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)

        found += [bterm for bterm in sorted(group, key=bit) if bterm not in found]
    return found


def place_row(block, bterms, edge, start, pitch, layer_name):
    """Places the ports in order along one edge, from start (um along the
    edge, measured from the die's lower or left corner), one every pitch,
    each centred on the nearest track of the layer. Returns the position
    after the last pin."""
    tech_layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(tech_layer)
    die = block.getDieArea()
    half = tech_layer.getWidth() // 2
    depth = microns(block, PIN_DEPTH)

    if edge in ("south", "north"):
        origin, count, step = grid.getGridPatternX(0)
    else:
        origin, count, step = grid.getGridPatternY(0)

    position = start
    for bterm in bterms:
        along = microns(block, position)
        track = origin + step * max(0, round((along - origin) / step))
        for bpin in list(bterm.getBPins()):
            odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        if edge == "south":
            box = (track - half, die.yMin(), track + half, die.yMin() + depth)
        elif edge == "north":
            box = (track - half, die.yMax() - depth, track + half, die.yMax())
        elif edge == "west":
            box = (die.xMin(), track - half, die.xMin() + depth, track + half)
        else:
            box = (die.xMax() - depth, track - half, die.xMax(), track + half)
        odb.dbBox_create(bpin, tech_layer, *box)
        bpin.setPlacementStatus("FIRM")
        position += pitch
    return position


def check_all_placed(block):
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if missing:
        raise SystemExit(f"ports without a pin: {' '.join(missing[:20])}")
