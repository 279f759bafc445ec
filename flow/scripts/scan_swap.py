# -----------------------------------------------------------------------------
# scan_swap.py : replace every flop by its scan twin
# -----------------------------------------------------------------------------

import os
import re

import odb
from openroad import Design, Tech

results = os.environ["RESULTS"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_3_taps.odb")
block = design.getBlock()
db = design.getDb()

# Reset synchronizer stages stay plain flops
exclude = re.compile(os.environ.get("SCAN_EXCLUDE", "^$"))

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("no scan_en net")

swapped = 0
kept = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)", inst.getMaster().getName())
    if not match:
        continue
    if exclude.search(inst.getName()):
        kept += 1
        continue

    # The twin has more pins, which swapMaster refuses, so the flop is
    # created again under its own name
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        inst.findITerm(pin).connect(net)
    inst.findITerm("SE").connect(scan_enable)

    # SI takes the flop's own output until the chains are stitched after
    # global placement, so the placer sees no net that spans the block.
    output = inst.findITerm("QN")
    net = output.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan")
        output.connect(net)
    inst.findITerm("SI").connect(net)
    swapped += 1

# The RTL ties this level's own scan outputs low; stitching drives them.
# Bits that carry a hardened partition's chain stay as they are.
own_chains = set()
for entry in os.environ["SCAN_CHAINS"].split():
    own_chains.update(f"scan_out[{number}]" for number in entry.split(":")[1].split(","))
ties = set()
for bterm in block.getBTerms():
    if bterm.getName() in own_chains and bterm.getNet() is not None:
        net = bterm.getNet()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                ties.add(iterm.getInst())
        bterm.disconnect()
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
        bterm.connect(odb.dbNet_create(block, f"{bterm.getName()}_unstitched"))
for tie in ties:
    output = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0]
    if output.getNet() is None or not [i for i in output.getNet().getITerms() if i.getInst() != tie] \
            and not output.getNet().getBTerms():
        net = output.getNet()
        odb.dbInst_destroy(tie)
        if net is not None and not net.getITerms():
            odb.dbNet_destroy(net)

print(f"scan: {swapped} flops swapped, {kept} kept plain")
design.writeDb(f"{results}/2_floorplan.odb")
