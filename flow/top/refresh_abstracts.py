# -----------------------------------------------------------------------------
# refresh_abstracts.py : partition obstructions in a top database from LEF
# -----------------------------------------------------------------------------
# openroad -python flow/top/refresh_abstracts.py DATABASE.odb LEF...
# A top database keeps the obstructions of the abstracts it was read with.
# When only a partition's obstructions change, this takes the new ones in
# without placing the top again; pins and size must be unchanged.

import re
import sys

import odb
from openroad import Design, Tech

database, lefs = sys.argv[1], sys.argv[2:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
technology = block.getDb().getTech()

for lef in lefs:
    text = open(lef).read()
    name = re.search(r"\n\s*MACRO\s+(\S+)", text).group(1)
    master = block.getDb().findMaster(name)
    if master is None:
        sys.exit(f"refresh: {name} is not in {database}")
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if (round(float(size.group(1)) * micron), round(float(size.group(2)) * micron)) != \
            (master.getWidth(), master.getHeight()):
        sys.exit(f"refresh: the size of {name} changed")
    obs = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S).group(1)

    for box in list(master.getObstructions()):
        odb.dbBox.destroy(box)
    layer = None
    count = 0
    for line in obs.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = technology.findLayer(named.group(1))
            continue
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect and layer is not None:
            x0, y0, x1, y1 = (round(float(value) * micron) for value in rect.groups())
            odb.dbBox.create(master, layer, x0, y0, x1, y1)
            count += 1
    print(f"refresh: {name}, {count} obstructions")

design.writeDb(database)
