# -----------------------------------------------------------------------------
# taps.py : well taps in every row, short rows included
# -----------------------------------------------------------------------------

import os

import odb
from openroad import Design, Tech

results = os.environ["RESULTS"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_2_macros.odb")
block = design.getBlock()

# The stock tap command skips rows under 14 um, which leaves cells in the
# short rows beside macros and in channels without a tap. Every row here gets
# a tap at each end and at most TAP_DISTANCE apart between them.
master = design.getDb().findMaster(f"TAPCELL_ASAP7_75t_{os.environ['VT_FIRST']}")
distance = int(float(os.environ["TAP_DISTANCE"]) * block.getDbUnitsPerMicron())

taps = 0
for row in block.getRows():
    box = row.getBBox()
    site = row.getSite().getWidth()
    width = master.getWidth()
    if box.dx() < width:
        continue
    last = box.xMax() - width
    spans = max(1, -(-(last - box.xMin()) // distance))
    places = sorted({box.xMin() + (last - box.xMin()) * k // spans // site * site for k in range(spans + 1)})
    for x in places:
        inst = odb.dbInst_create(block, master, f"TAP_{row.getName()}_{x}")
        inst.setOrient(row.getOrient())
        inst.setLocation(x, box.yMin())
        inst.setPlacementStatus("LOCKED")
        inst.setSourceType("DIST")
        taps += 1

print(f"taps: {taps} in {len(block.getRows())} rows")
design.writeDb(f"{results}/2_3_taps.odb")
