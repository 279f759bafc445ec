# -----------------------------------------------------------------------------
# check_b0_gds.py : B0 stream reuses the partition layouts unchanged
# -----------------------------------------------------------------------------
# $PYTHON_EXE scripts/check_b0_gds.py [--a0 GDS] [--b0 GDS] [--partition NAME=GDS ...]

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--a0", default="build/bfw_top/6_final.gds")
parser.add_argument("--b0", default="build/bfw_top/B0/6_final.gds")
parser.add_argument("--top", default="bfw_top")
parser.add_argument("--partition", action="append", metavar="NAME=GDS",
                    help="partition cell and its own stream (default: both partitions)")
parser.add_argument("--outline-layer", default="235/0", help="layer of the die area")
parser.add_argument("--strip", type=float, default=0.05, help="share of the A0 height that B0 gives up")
parser.add_argument("--tolerance", type=float, default=0.01, help="um")
arguments = parser.parse_args()

partitions = arguments.partition or ["inversion_lane=build/inversion_lane/6_final.gds",
                                     "analog_weights=build/analog_weights/6_final.gds"]
partitions = dict(entry.split("=", 1) for entry in partitions)

# The instance names that the DEF reader stores as property 1
name_property = 1

results = []


def report(item, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:34s} {text}")


def load(label, path):
    if not os.path.isfile(path):
        report(f"read {label}", False, f"{path} missing")
        return None
    layout = db.Layout()
    layout.read(path)
    return layout


def find_cell(layout, name):
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    return layout.cell(index) if index is not None else None


# -----------------------------------------------------------------------------
# Flat contents of one cell
# -----------------------------------------------------------------------------

def flat_contents(layout, cell):
    """Per (layer, datatype): the flat polygons, their count, and the texts."""
    contents = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        # A region made from the iterator counts each polygon twice; one filled
        # by insert counts them once.
        region = db.Region()
        region.insert(cell.begin_shapes_rec(layer_index))
        region.merged_semantics = False
        texts = sorted((text.string, text.trans.disp.x, text.trans.disp.y)
                       for text in db.Texts(cell.begin_shapes_rec(layer_index)).each())
        if region.is_empty() and not texts:
            continue
        contents[(info.layer, info.datatype)] = (region, region.count(), texts)
    return contents


def empty_placements(layout, cell):
    """Placements of cells without layout (the SRAMs), which a shape compare can't see."""
    placements = []
    iterator = db.RecursiveInstanceIterator(layout, cell)
    for _ in iterator.each():
        child = layout.cell(iterator.inst_cell().cell_index())
        if child.child_cells() == 0 and child.bbox().empty():
            placements.append((child.name, str(iterator.trans() * iterator.inst_trans())))
    return sorted(placements)


def hierarchy_size(layout, cell):
    cells = [cell] + [layout.cell(index) for index in cell.called_cells()]
    shapes = sum(child.shapes(layer).size() for child in cells for layer in layout.layer_indexes())
    return len(cells), shapes


def compare(label, layout, cell, reference, reference_cell):
    if layout.dbu != reference.dbu:
        report(label, False, f"database unit {layout.dbu} against {reference.dbu}")
        return

    # Same cells by name, each with the same shapes and instances, is the
    # quick proof. Anything else is flattened to find what differs.
    flags = db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.Silent
    if db.LayoutDiff().compare(cell, reference_cell, flags):
        cells, shapes = hierarchy_size(layout, cell)
        report(label, True, f"hierarchy equal cell for cell ({cells} cells, {shapes} shapes)")
        return

    ours = flat_contents(layout, cell)
    theirs = flat_contents(reference, reference_cell)
    differences = []
    shapes = 0
    for key in sorted(set(ours) | set(theirs)):
        empty = (db.Region(), 0, [])
        region, count, texts = ours.get(key, empty)
        reference_region, reference_count, reference_texts = theirs.get(key, empty)
        shapes += reference_count
        # Exact polygons in both directions, so that a shape hidden under
        # another or drawn twice is a difference too
        extra = region.not_in(reference_region)
        lost = reference_region.not_in(region)
        if count != reference_count or not extra.is_empty() or not lost.is_empty():
            text = f"{key[0]}/{key[1]} {count} shapes against {reference_count}"
            if not (extra + lost).is_empty():
                text += f", {extra.count()} not in the partition and {lost.count()} missing " \
                        f"in {(extra + lost).bbox().to_dtype(layout.dbu)}"
            differences.append(text)
        if texts != reference_texts:
            differences.append(f"{key[0]}/{key[1]} texts differ ({len(texts)} against {len(reference_texts)})")
    placements = empty_placements(layout, cell)
    if placements != empty_placements(reference, reference_cell):
        differences.append(f"placements of empty cells differ ({len(placements)} here)")
    if differences:
        report(label, False, f"{len(differences)} differences: {'; '.join(differences[:5])}")
    else:
        report(label, True, f"hierarchy differs, flat contents equal ({len(theirs)} layers, {shapes} shapes, "
                            f"{len(placements)} empty-cell placements)")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

revisions = {"A0": load("A0", arguments.a0), "B0": load("B0", arguments.b0)}
references = {name: load(name, path) for name, path in partitions.items()}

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
# Partition layouts against their own streams
# -----------------------------------------------------------------------------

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
        if cell is None or not (cell.cell_index() == top.cell_index() or top.called_cells().count(cell.cell_index())):
            report(f"{revision} {name} layout", False, f"no cell {name} below {arguments.top}")
            continue
        compare(f"{revision} {name} layout", layout, cell, reference, reference_cell)

# -----------------------------------------------------------------------------
# Partition placements, A0 against B0
# -----------------------------------------------------------------------------

# Rotation codes of the klayout transformation, by DEF orientation
orientations = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]


def placements(layout, top, name):
    """Instance name (or serial number) to (x, y, orientation) in um."""
    found = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [layout.cell_by_name(name)]
    iterator.all_targets_enabled = False
    for _ in iterator.each():
        label = iterator.current_inst_element().inst().property(name_property)
        trans = iterator.trans() * iterator.inst_trans()
        if trans.is_mag() or not trans.is_ortho():
            found.append((label, str(trans)))
            continue
        simple = trans.s_trans()
        found.append((label, (round(simple.disp.x * layout.dbu, 4), round(simple.disp.y * layout.dbu, 4),
                              orientations[simple.rot])))
    if all(label is not None for label, _ in found):
        return dict(found)
    return {f"{name} #{serial}": where for serial, (_, where) in enumerate(sorted(found, key=str))}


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
            elif old != new or isinstance(old, str):
                report(f"{instance} placement", False, f"{name} at {old} in A0, {new} in B0")
            else:
                report(f"{instance} placement", True, f"{name} at ({old[0]}, {old[1]}) {old[2]} in both")

# -----------------------------------------------------------------------------
# Die outlines
# -----------------------------------------------------------------------------

layer, datatype = (int(part) for part in arguments.outline_layer.split("/"))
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
    report(f"{revision} outline", True, f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
           f"{box.width():.3f} x {box.height():.3f} um")

if len(outlines) == 2:
    a0, b0 = outlines["A0"], outlines["B0"]
    strip = a0.top - b0.top
    expected = arguments.strip * a0.height()
    same_sides = all(abs(value) <= arguments.tolerance
                     for value in (a0.left - b0.left, a0.right - b0.right, a0.bottom - b0.bottom))
    report("B0 outline is A0 less a north strip", same_sides and abs(strip - expected) <= arguments.tolerance,
           f"strip {strip:.3f} um, {arguments.strip:.0%} of A0 is {expected:.3f}; "
           f"west, east and south edges {'kept' if same_sides else 'moved'}")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

failed = results.count(False)
print(f"GDS {'FAIL' if failed or not results else 'PASS'}: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
