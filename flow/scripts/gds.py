# -----------------------------------------------------------------------------
# gds.py : stream of the routed DEF with the cells' layout
# -----------------------------------------------------------------------------

import os
import re
import sys

import pya

results = os.environ["RESULTS"]
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]

# A relative LEF path counts from the DEF's folder, so every LEF is named
# here by its full path. A LEF that is not found is skipped without a word:
# the signal vias then go missing, and a flipped block without its size is
# placed one block height too low.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [os.path.abspath(lef) for lef in os.environ["PICTURE_LEFS"].split()]
missing = [lef for lef in lefs if not os.path.isfile(lef)]
if missing:
    sys.exit(f"LEF not found: {' '.join(missing)}")
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(f"{results}/6_final.def", options)
top = layout.cell(design)

# Cell abstracts from the LEF give way to the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in os.environ["VT_LIST"].split():
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Hardened blocks bring their own stream. Their standard cells are the
# top's, while their vias and other cells of their own take the block's name
# as a prefix, so that none meets a top cell of the same name. The block's
# emptied abstract is marked a ghost cell, which the read then fills.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for block_gds in os.environ.get("BLOCK_GDS", "").split():
    block = pya.Layout()
    block.read(block_gds)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name != name and not re.search(r"_ASAP7_75t_|^fakeram", cell.name):
            cell.name = f"{name}_{cell.name}"
    renamed = f"{results}/{name}_merge.gds"
    block.write(renamed)
    if layout.cell(name) is None:
        sys.exit(f"block {name} is not placed in {design}")
    layout.cell(name).ghost_cell = True
    layout.read(renamed, merge)
    os.remove(renamed)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# The kit's SRAMs have no layout; any other empty cell is an error
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and cell.name != design and not re.match(r"fakeram", cell.name)]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

stream.write(f"{results}/6_final.gds")
print(f"wrote {results}/6_final.gds")
