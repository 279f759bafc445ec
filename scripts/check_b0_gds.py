# -----------------------------------------------------------------------------
# check_b0_gds.py : B0 hand-off views against A0
# -----------------------------------------------------------------------------
# $PYTHON_EXE scripts/check_b0_gds.py [--a0-lef LEF] [--b0-lef LEF] [--a0 GDS] [--b0 GDS] [--each-pin]

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--a0-lef", default="build/handoff/A0/bfw_top.lef")
parser.add_argument("--b0-lef", default="build/handoff/B0/bfw_top.lef")
parser.add_argument("--a0", default="build/handoff/A0/bfw_top.gds")
parser.add_argument("--b0", default="build/handoff/B0/bfw_top.gds")
parser.add_argument("--top", default="bfw_top")
parser.add_argument("--partition", action="append", metavar="NAME=GDS",
                    help="partition cell and its own stream (default: both partitions)")
parser.add_argument("--outline-layer", default="235/0", help="layer of the die area")
parser.add_argument("--blockage-layer", default="31/0", help="layer of the placement blockages in the stream")
parser.add_argument("--strip", type=float, default=0.05, help="share of the A0 height that B0 gives up")
parser.add_argument("--keep-out", type=float, default=20.0, help="side of the keep-out square at (0, 0), um")
parser.add_argument("--tolerance", type=float, default=0.01, help="um")
parser.add_argument("--each-pin", action="store_true", help="list every pin, not only the north pins and misses")
arguments = parser.parse_args()

partitions = arguments.partition or ["inversion_lane=build/inversion_lane/6_final.gds",
                                     "analog_weights=build/analog_weights/6_final.gds"]
partitions = dict(entry.split("=", 1) for entry in partitions)

keep_out_layers = ["M1", "M2", "M3", "M4", "M5"]

# Stream layers that may cross the keep-out, besides the die area and the
# placement blockage
allowed_numbers = {60, 65, 70, 75, 80, 85, 90}

# The instance names that the DEF reader stores as property 1
name_property = 1

results = []


def report(item, passed, text):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:36s} {text}")


def detail(text):
    print(f"      {text}")


def layer_pair(text):
    layer, datatype = (int(part) for part in text.split("/"))
    return layer, datatype


# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------

class Abstract:
    def __init__(self):
        self.units = None
        self.macros = []
        self.size = None
        self.pins = {}
        self.obstructions = {}

    def to_dbu(self, value):
        return round(float(value) * self.units)


number = r"(-?\d+(?:\.\d+)?)"
statements = {
    "top":   {"VERSION": r"VERSION \S+ ;", "BUSBITCHARS": r'BUSBITCHARS "\S+" ;',
              "DIVIDERCHAR": r'DIVIDERCHAR "\S+" ;', "UNITS": r"UNITS", "MACRO": r"MACRO (\S+)",
              "END": r"END LIBRARY"},
    "units": {"DATABASE": rf"DATABASE MICRONS {number} ;", "END": r"END UNITS"},
    "macro": {"FOREIGN": rf"FOREIGN \S+ {number} {number} ;", "CLASS": r"CLASS \S+( \S+)? ;",
              "SIZE": rf"SIZE {number} BY {number} ;", "SYMMETRY": r"SYMMETRY( (X|Y|R90))+ ;",
              "PIN": r"PIN (\S+)", "OBS": r"OBS", "END": r"END (\S+)"},
    "pin":   {"DIRECTION": r"DIRECTION (\S+) ;", "USE": r"USE (\S+) ;", "SHAPE": r"SHAPE \S+ ;",
              "PORT": r"PORT", "END": r"END (\S+)"},
    "port":  {"LAYER": r"LAYER (\S+) ;", "RECT": rf"RECT {number} {number} {number} {number} ;",
              "END": r"END"},
    "obs":   {"LAYER": r"LAYER (\S+) ;", "RECT": rf"RECT {number} {number} {number} {number} ;",
              "END": r"END"},
}


def read_lef(label, path):
    """Outline, pins and obstructions of the top macro, in database units."""
    if not os.path.isfile(path):
        report(f"read {label} abstract", False, f"{path} missing")
        return None
    abstract = Abstract()
    state = "top"
    macro = pin = layer = None
    dbu = abstract.to_dbu
    for line_number, line in enumerate(open(path), 1):
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue
        keyword = text.split()[0]
        pattern = statements[state].get(keyword)
        match = re.fullmatch(pattern, text) if pattern else None
        if match is None or (keyword in ("RECT", "SIZE", "FOREIGN") and abstract.units is None):
            report(f"read {label} abstract", False, f"{path} line {line_number} not understood: {text}")
            return None

        if state == "top":
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                macro = match.group(1)
                abstract.macros.append(macro)
                state = "macro"
        elif state == "units":
            if keyword == "DATABASE":
                abstract.units = round(float(match.group(1)))
            else:
                state = "top"
        elif state == "macro":
            if keyword == "FOREIGN" and (dbu(match.group(1)) or dbu(match.group(2))):
                report(f"read {label} abstract", False, f"{path} line {line_number}: foreign origin not at 0 0")
                return None
            if macro != arguments.top and keyword not in ("END", "PIN", "OBS"):
                continue
            if keyword == "SIZE":
                abstract.size = (dbu(match.group(1)), dbu(match.group(2)))
            elif keyword == "PIN":
                pin = match.group(1)
                if macro == arguments.top and pin in abstract.pins:
                    report(f"read {label} abstract", False, f"{path} line {line_number}: pin {pin} again")
                    return None
                if macro == arguments.top:
                    abstract.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                state = "pin"
            elif keyword == "OBS":
                layer = None
                state = "obs"
            elif keyword == "END":
                if match.group(1) != macro:
                    report(f"read {label} abstract", False, f"{path} line {line_number}: END of {macro} expected")
                    return None
                state = "top"
        elif state == "pin":
            if keyword == "END":
                if match.group(1) != pin:
                    report(f"read {label} abstract", False,
                           f"{path} line {line_number}: END of pin {pin} expected")
                    return None
                state = "macro"
            elif keyword == "PORT":
                layer = None
                state = "port"
            elif macro == arguments.top and keyword in ("DIRECTION", "USE"):
                abstract.pins[pin][keyword.lower()] = match.group(1)
        else:
            if keyword == "END":
                state = "pin" if state == "port" else "macro"
            elif keyword == "LAYER":
                layer = match.group(1)
            elif layer is None:
                report(f"read {label} abstract", False, f"{path} line {line_number}: RECT before any LAYER")
                return None
            elif macro == arguments.top:
                box = tuple(dbu(value) for value in match.groups())
                if state == "port":
                    abstract.pins[pin]["shapes"].append((layer,) + box)
                else:
                    abstract.obstructions.setdefault(layer, []).append(box)

    if state != "top" or arguments.top not in abstract.macros or abstract.size is None:
        report(f"read {label} abstract", False, f"{path}: no complete macro {arguments.top} with a SIZE")
        return None
    shapeless = [name for name, pin in abstract.pins.items() if not pin["shapes"]]
    if shapeless:
        report(f"read {label} abstract", False, f"{path}: pins without shapes {shapeless[:5]}")
        return None
    return abstract


def is_supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def edge(abstract, pin):
    """The one outline edge that every shape of the pin touches, or None."""
    width, height = abstract.size
    sides = set()
    for _, x0, y0, x1, y1 in pin["shapes"]:
        touched = {side for side, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                              ("south", y0 <= 0), ("north", y1 >= height)) if touches}
        sides.add(touched.pop() if len(touched) == 1 else None)
    return sides.pop() if len(sides) == 1 else None


def inside(abstract, pin):
    width, height = abstract.size
    return all(0 <= x0 and 0 <= y0 and x1 <= width and y1 <= height for _, x0, y0, x1, y1 in pin["shapes"])


def where(abstract, pin):
    scale = abstract.units
    return ", ".join(f"{layer} ({x0 / scale:.3f}, {y0 / scale:.3f})-({x1 / scale:.3f}, {y1 / scale:.3f})"
                     for layer, x0, y0, x1, y1 in sorted(pin["shapes"]))


lefs = {"A0": read_lef("A0", arguments.a0_lef), "B0": read_lef("B0", arguments.b0_lef)}

# -----------------------------------------------------------------------------
# Abstracts: outlines and the north edge
# -----------------------------------------------------------------------------

a0_lef, b0_lef = lefs["A0"], lefs["B0"]
if a0_lef and b0_lef and a0_lef.units != b0_lef.units:
    report("abstract units", False, f"{a0_lef.units} against {b0_lef.units} per um")
    a0_lef = b0_lef = None

strip = None
if a0_lef and b0_lef:
    scale = a0_lef.units
    (a0_width, a0_height), (b0_width, b0_height) = a0_lef.size, b0_lef.size
    strip = a0_height - b0_height
    expected = arguments.strip * a0_height
    report("B0 north edge", a0_width == b0_width and abs(strip - expected) <= arguments.tolerance * scale,
           f"y = {b0_height / scale:.3f} um in B0, {a0_height / scale:.3f} in A0: {strip / scale:.3f} um lower, "
           f"{arguments.strip:.0%} of the A0 height is {expected / scale:.4f}; width "
           f"{b0_width / scale:.3f} against {a0_width / scale:.3f} (LEF SIZE)")

# -----------------------------------------------------------------------------
# Abstracts: pins
# -----------------------------------------------------------------------------

if a0_lef and b0_lef:
    scale = a0_lef.units
    signals = {revision: {name: pin for name, pin in lef.pins.items() if not is_supply(pin)}
               for revision, lef in (("A0", a0_lef), ("B0", b0_lef))}

    # West and east from south to north, south and north from west to east
    def place(name):
        pin = signals["A0"].get(name) or signals["B0"][name]
        lef = a0_lef if name in signals["A0"] else b0_lef
        side = edge(lef, pin)
        _, x0, y0, _, _ = min(pin["shapes"])
        rank = ["west", "north", "east", "south"].index(side) if side else 4
        return rank, y0 if side in ("west", "east") else x0, name

    names = sorted(set(signals["A0"]) | set(signals["B0"]), key=place)
    tally = {"west": [0, 0], "east": [0, 0], "south": [0, 0], "north": [0, 0]}
    misses = {"sides": 0, "north": 0}

    for name in names:
        old, new = signals["A0"].get(name), signals["B0"].get(name)
        if old is None or new is None:
            misses["north" if edge(a0_lef if old else b0_lef, old or new) == "north" else "sides"] += 1
            detail(f"FAIL {name:22s} pin only in {'B0' if old is None else 'A0'}")
            continue
        side = edge(a0_lef, old)
        if side is None:
            misses["sides"] += 1
            detail(f"FAIL {name:22s} on no single edge of A0: {where(a0_lef, old)}")
            continue

        problems = []
        if old["direction"] != new["direction"] or old["use"] != new["use"]:
            problems.append(f"{old['direction']} {old['use']} in A0, {new['direction']} {new['use']} in B0")
        if side == "north":
            moved = sorted((layer, x0, y0 - strip, x1, y1 - strip) for layer, x0, y0, x1, y1 in old["shapes"])
            if sorted(new["shapes"]) != moved:
                problems.append(f"A0 {where(a0_lef, old)} lowered by the strip is not B0 {where(b0_lef, new)}")
            if edge(b0_lef, new) != "north":
                problems.append("not on the B0 north edge")
        else:
            if sorted(new["shapes"]) != sorted(old["shapes"]):
                problems.append(f"A0 {where(a0_lef, old)}, B0 {where(b0_lef, new)}")
            if not inside(b0_lef, new):
                problems.append("outside the B0 outline")

        tally[side][0 if problems else 1] += 1
        if problems:
            misses["north" if side == "north" else "sides"] += 1
            detail(f"FAIL {name:22s} {side:5s} {'; '.join(problems)}")
        elif side == "north" or arguments.each_pin:
            detail(f"kept {name:22s} {side:5s} {where(b0_lef, new)}")

    kept = sum(tally[side][1] for side in ("west", "east", "south"))
    total = sum(sum(tally[side]) for side in ("west", "east", "south"))
    report("west, east and south pins", misses["sides"] == 0 and total > 0,
           f"{kept} of {total} keep their A0 rectangles, layers and directions (west {tally['west'][1]}, "
           f"east {tally['east'][1]}, south {tally['south'][1]}); {misses['sides']} missed, "
           "by LEF PIN/PORT/LAYER/RECT")
    report("north pins on the B0 edge", misses["north"] == 0 and sum(tally["north"]) > 0,
           f"{tally['north'][1]} of {sum(tally['north'])} keep x, layer and direction and lie "
           f"{strip / scale:.3f} um lower, on y = {b0_lef.size[1] / scale:.3f}")

    def north_order(lef, pins):
        north = [(min(shape[1] for shape in pin["shapes"]), name) for name, pin in pins.items()
                 if edge(lef, pin) == "north"]
        return [name for _, name in sorted(north)]

    a0_order, b0_order = north_order(a0_lef, signals["A0"]), north_order(b0_lef, signals["B0"])
    first = next((index for index, (old, new) in enumerate(zip(a0_order, b0_order)) if old != new), None)
    report("north pin order", a0_order == b0_order and len(a0_order) > 0,
           f"{len(b0_order)} pins west to east in B0, {len(a0_order)} in A0, "
           + (f"{a0_order[0]} to {a0_order[-1]} in both" if a0_order == b0_order and a0_order
              else f"first difference at position {first} "
                   f"({a0_order[first] if first is not None else 'none'} in A0, "
                   f"{b0_order[first] if first is not None else 'none'} in B0)"))

    # Supply pins are the bump feeds on M9, which both revisions share
    supplies = {revision: {name: sorted(pin["shapes"]) for name, pin in lef.pins.items() if is_supply(pin)}
                for revision, lef in (("A0", a0_lef), ("B0", b0_lef))}
    changed = [name for name in set(supplies["A0"]) | set(supplies["B0"])
               if supplies["A0"].get(name) != supplies["B0"].get(name)]
    outside = [name for name, pin in b0_lef.pins.items() if is_supply(pin) and not inside(b0_lef, pin)]
    report("supply pins", supplies["A0"] and not changed and not outside,
           f"{', '.join(f'{name} {len(shapes)} shapes' for name, shapes in sorted(supplies['B0'].items()))} "
           f"in B0; changed {sorted(changed) or 'none'}, outside B0 {outside or 'none'}")

# -----------------------------------------------------------------------------
# Abstracts: keep-out
# -----------------------------------------------------------------------------
# The keep-out shows in an abstract as M1 to M5 left free over the square.

for revision, lef in lefs.items():
    if lef is None:
        continue
    scale = lef.units
    side = round(arguments.keep_out * scale)
    square = db.Region(db.Box(0, 0, side, side))
    covered = []
    for layer in keep_out_layers:
        blocked = db.Region()
        for box in lef.obstructions.get(layer, []):
            blocked.insert(db.Box(*box))
        for pin in lef.pins.values():
            for name, *box in pin["shapes"]:
                if name == layer:
                    blocked.insert(db.Box(*box))
        area = (blocked & square).area() / scale ** 2
        if area > 0:
            covered.append(f"{layer} {area:.1f} um2")
    report(f"{revision} keep-out in the abstract", not covered,
           f"LEF OBS and pins on {keep_out_layers[0]}-{keep_out_layers[-1]} over the {arguments.keep_out:.0f} x "
           f"{arguments.keep_out:.0f} um square at (0, 0): "
           + (f"blocked on {', '.join(covered)}" if covered else "none, every layer free"))

# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------


def load(label, path):
    if not os.path.isfile(path):
        report(f"read {label}", False, f"{path} missing")
        return None
    layout = db.Layout()
    layout.read(path)
    return layout


def find_cell(layout, name):
    return layout.cell(name) if layout.has_cell(name) else None


revisions = {"A0": load("A0 stream", arguments.a0), "B0": load("B0 stream", arguments.b0)}
references = {name: load(f"{name} stream", path) for name, path in partitions.items()}

tops = {}
for revision, layout in revisions.items():
    if layout is None:
        continue
    top = find_cell(layout, arguments.top)
    if top is None:
        report(f"{revision} top", False, f"no cell {arguments.top}")
    else:
        tops[revision] = top

# -----------------------------------------------------------------------------
# Streams: partition structures against their own streams
# -----------------------------------------------------------------------------
# The merge renames a partition's vias and other cells of its own with the
# partition's name as a prefix, so each child is matched under either name.


def shape_keys(layout, cell):
    keys = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            keys[(f"{info.layer}/{info.datatype}", str(shape).split(" props=")[0])] += 1
    return keys


def instance_keys(layout, cell, prefix, reference):
    keys = Counter()
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith(prefix) and reference.has_cell(name[len(prefix):]):
            name = name[len(prefix):]
        children.setdefault(name, set()).add(instance.cell_index)
        text = str(instance.cplx_trans if instance.is_complex() else instance.trans)
        if instance.is_regular_array():
            text += f" array {instance.na} x {instance.nb} by {instance.a} and {instance.b}"
        keys[(name, text)] += 1
    return keys, children


def difference(ours, theirs, kind):
    extra, lost = ours - theirs, theirs - ours
    if not extra and not lost:
        return None
    sample = " ".join(next(iter(extra or lost)))
    return f"{sum(extra.values())} {kind} not in the partition stream, {sum(lost.values())} missing, " \
           f"e.g. {'extra' if extra else 'missing'} {sample} (database units)"


def compare(label, layout, cell, reference, reference_cell):
    if layout.dbu != reference.dbu:
        report(label, False, f"database unit {layout.dbu} against {reference.dbu}")
        return
    prefix = f"{reference_cell.name}_"
    pending = [(cell.cell_index(), reference_cell.cell_index())]
    seen = set()
    differences = []
    shapes = references_total = renamed = 0
    while pending:
        pair = pending.pop()
        if pair in seen:
            continue
        seen.add(pair)
        ours, theirs = layout.cell(pair[0]), reference.cell(pair[1])
        if ours.name not in (theirs.name, prefix + theirs.name):
            differences.append(f"{theirs.name} stands as {ours.name}")
        renamed += ours.name != theirs.name

        our_shapes, their_shapes = shape_keys(layout, ours), shape_keys(reference, theirs)
        shapes += sum(their_shapes.values())
        found = difference(our_shapes, their_shapes, "shapes")
        if found:
            differences.append(f"cell {theirs.name}: {found}")

        our_instances, our_children = instance_keys(layout, ours, prefix, reference)
        their_instances, their_children = instance_keys(reference, theirs, "", reference)
        references_total += sum(their_instances.values())
        found = difference(our_instances, their_instances, "references")
        if found:
            differences.append(f"cell {theirs.name}: {found}")
        for name, indexes in their_children.items():
            pending += [(ours_index, index) for ours_index in our_children.get(name, ()) for index in indexes]

    if differences:
        report(label, False, f"{len(differences)} differences: {'; '.join(differences[:4])}")
    else:
        report(label, True, f"same shapes and references in {len(seen)} cells ({shapes} shapes, "
                            f"{references_total} references, {renamed} cells under the prefix {prefix})")


for name, reference in references.items():
    if reference is None:
        continue
    reference_cell = find_cell(reference, name)
    if reference_cell is None:
        report(f"{name} stream", False, f"no cell {name} in {partitions[name]}")
        continue
    for revision, top in tops.items():
        layout = revisions[revision]
        cell = find_cell(layout, name)
        if cell is None or not top.called_cells().count(cell.cell_index()):
            report(f"{revision} {name} structure", False, f"no cell {name} below {arguments.top}")
            continue
        compare(f"{revision} {name} structure", layout, cell, reference, reference_cell)

# -----------------------------------------------------------------------------
# Streams: partition placements, A0 against B0
# -----------------------------------------------------------------------------

# Rotation codes of the klayout transformation, by DEF orientation
orientations = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]


def placements(layout, top, name):
    """Instance name (or serial number) to its transformation in database units."""
    found = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [layout.cell_by_name(name)]
    iterator.all_targets_enabled = False
    for _ in iterator.each():
        label = iterator.current_inst_element().inst().property(name_property)
        found.append((label, iterator.trans() * iterator.inst_trans()))
    if all(label is not None for label, _ in found):
        return dict(found)
    found = sorted(found, key=lambda item: str(item[1]))
    return {f"{name} #{serial}": trans for serial, (_, trans) in enumerate(found)}


def placement_text(layout, trans):
    if trans.is_mag() or not trans.is_ortho():
        return str(trans)
    simple = trans.s_trans()
    return f"({simple.disp.x * layout.dbu:.3f}, {simple.disp.y * layout.dbu:.3f}) {orientations[simple.rot]}"


if len(tops) == 2:
    for name in partitions:
        a0 = placements(revisions["A0"], tops["A0"], name) if find_cell(revisions["A0"], name) else {}
        b0 = placements(revisions["B0"], tops["B0"], name) if find_cell(revisions["B0"], name) else {}
        if not a0:
            report(f"{name} placements", False, "no instance in A0")
            continue
        for instance in sorted(set(a0) | set(b0)):
            old, new = a0.get(instance), b0.get(instance)
            if old is None or new is None:
                report(f"{instance} placement", False, f"{name} only in {'B0' if old is None else 'A0'}")
            elif str(old) != str(new) or revisions["A0"].dbu != revisions["B0"].dbu:
                report(f"{instance} placement", False, f"{name} at {placement_text(revisions['A0'], old)} in A0, "
                       f"{placement_text(revisions['B0'], new)} in B0")
            else:
                report(f"{instance} placement", True, f"{name} at {placement_text(revisions['B0'], new)} in both")

# -----------------------------------------------------------------------------
# Streams: die outlines
# -----------------------------------------------------------------------------

layer, datatype = layer_pair(arguments.outline_layer)
outlines = {}
for revision, top in tops.items():
    layout = revisions[revision]
    index = layout.find_layer(layer, datatype)
    shapes = list(top.shapes(index).each()) if index is not None else []
    boxes = [shape.polygon.bbox() for shape in shapes if shape.is_box() or shape.polygon.is_box()]
    if len(shapes) != 1 or len(boxes) != 1:
        report(f"{revision} outline", False, f"{len(shapes)} shapes on {layer}/{datatype} in {arguments.top}, "
               "one rectangle expected")
        continue
    outlines[revision] = boxes[0].to_dtype(layout.dbu)
    box = outlines[revision]
    lef = lefs[revision]
    matches = lef is not None and box.left == 0 and box.bottom == 0 and \
        (round(box.width() * lef.units), round(box.height() * lef.units)) == lef.size
    report(f"{revision} outline", matches,
           f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
           f"{box.width():.3f} x {box.height():.3f} um, "
           + ("no abstract to compare" if lef is None else "the LEF SIZE" if matches else "not the LEF SIZE"))

if len(outlines) == 2:
    a0, b0 = outlines["A0"], outlines["B0"]
    lowered = a0.top - b0.top
    expected = arguments.strip * a0.height()
    same_sides = all(abs(value) <= arguments.tolerance
                     for value in (a0.left - b0.left, a0.right - b0.right, a0.bottom - b0.bottom))
    report("B0 outline is A0 less a north strip", same_sides and abs(lowered - expected) <= arguments.tolerance,
           f"strip {lowered:.3f} um, {arguments.strip:.0%} of A0 is {expected:.4f}; "
           f"west, east and south edges {'kept' if same_sides else 'moved'}")

# -----------------------------------------------------------------------------
# Streams: keep-out
# -----------------------------------------------------------------------------
# The stream shows the keep-out as a placement blockage with no shape below
# M6 over it. The DEF reader numbers the blockage layer itself (31/0 in the
# flow's streams), so the layer is an option.

blockage_layer, blockage_datatype = layer_pair(arguments.blockage_layer)
blockages = {}
for revision, top in tops.items():
    layout = revisions[revision]
    side = round(arguments.keep_out / layout.dbu)
    area = db.Box(0, 0, side, side)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in allowed_numbers or (info.layer, info.datatype) in (
                layer_pair(arguments.outline_layer), (blockage_layer, blockage_datatype)):
            continue
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, area, True)) & db.Region(area)
        if not region.is_empty():
            found[f"{info.layer}/{info.datatype}"] = region.count()
    index = layout.find_layer(blockage_layer, blockage_datatype)
    marks = db.Region(top.shapes(index)) if index is not None else db.Region()
    blockages[revision] = sorted(str(polygon.to_dtype(layout.dbu)) for polygon in (marks & db.Region(area)).each())
    covered = (db.Region(area) - marks).is_empty()
    report(f"{revision} keep-out in the stream", covered and not found,
           f"{arguments.keep_out:.0f} x {arguments.keep_out:.0f} um at (0, 0): placement blockage "
           f"({arguments.blockage_layer}) {'covers it' if covered else 'missing'}, shapes below M6 "
           f"{found or 'none'}")

if len(blockages) == 2:
    report("keep-out where it was", blockages["A0"] == blockages["B0"] and blockages["A0"],
           f"placement blockage over the square {'the same' if blockages['A0'] == blockages['B0'] else 'differs'} "
           f"in A0 and B0 ({', '.join(blockages['B0']) or 'none'})")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

failed = results.count(False)
print(f"B0 views {'FAIL' if failed or not results else 'PASS'}: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
