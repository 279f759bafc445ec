# -----------------------------------------------------------------------------
# scan_stitch.py : scan chains stitched by placed location
# -----------------------------------------------------------------------------

import math
import os
import re

import odb
from openroad import Design, Tech

results = os.environ["RESULTS"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/4_1_global.odb")
block = design.getBlock()
db = design.getDb()
buffer_master = db.findMaster(f"BUFx2_ASAP7_75t_{os.environ['VT_FIRST']}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(flop):
    """The clock port behind a flop, through clock gates and buffers."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def port_buffer(bterm, name, location):
    """A buffer between the port and the chain; returns the chain-side iterm."""
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.setLocation(int(location[0]), int(location[1]))
    inst.setPlacementStatus("PLACED")
    if bterm.getIoType() == "INPUT":
        inst.findITerm("A").connect(net)
        return inst.findITerm("Y")
    inst.findITerm("Y").connect(net)
    return inst.findITerm("A")


def serpentine(flops, band):
    """Up the west half of a stripe and down the east half, crossing each
    band of rows in alternate directions."""
    xs = sorted(centre(flop)[0] for flop in flops)
    middle = xs[len(xs) // 2]
    order = []
    for half, upward in ((0, True), (1, False)):
        members = [flop for flop in flops if (centre(flop)[0] >= middle) == bool(half)]
        bands = {}
        for flop in members:
            bands.setdefault(int(centre(flop)[1] // band), []).append(flop)
        for rank, key in enumerate(sorted(bands, reverse=not upward)):
            order += sorted(bands[key], key=lambda flop: centre(flop)[0], reverse=rank % 2 == 1)
    return order


# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        root = clock_root(inst)
        if root is None:
            raise SystemExit(f"{inst.getName()}: no clock port found behind CLK")
        domains.setdefault(root, []).append(inst)

# SCAN_CHAINS maps each clock to its chains, as clk:0,1,2,3 aclk:4
chains = {}
for entry in os.environ["SCAN_CHAINS"].split():
    clock, numbers = entry.split(":")
    chains[clock] = [int(number) for number in numbers.split(",")]
unassigned = set(domains) - set(chains)
if unassigned:
    raise SystemExit(f"clocks without a chain: {' '.join(sorted(unassigned))}")

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

micron = block.getDbUnitsPerMicron()
report = open(f"{results}/scan_chains.txt", "w")
for clock, numbers in chains.items():
    flops = sorted(domains.get(clock, []), key=lambda flop: (centre(flop)[0], flop.getName()))
    if not flops:
        raise SystemExit(f"clock {clock} has chains but no flops")
    xs = [centre(flop)[0] for flop in flops]
    ys = [centre(flop)[1] for flop in flops]
    area = (max(xs) - min(xs) + micron) * (max(ys) - min(ys) + micron)
    band = max(0.54 * micron, math.sqrt(2 * area / len(flops) * len(numbers)))

    # Stripes of equal length from west to east
    size = -(-len(flops) // len(numbers))
    for rank, number in enumerate(numbers):
        stripe = flops[rank * size:(rank + 1) * size]
        order = serpentine(stripe, band)

        scan_in = block.findBTerm(f"scan_in[{number}]")
        scan_out = block.findBTerm(f"scan_out[{number}]")
        if scan_in is None or scan_out is None:
            raise SystemExit(f"no scan_in[{number}] or scan_out[{number}] port")

        previous = port_buffer(scan_in, f"scan_in_buffer_{number}", centre(order[0]))
        previous_net = previous.getNet()
        if previous_net is None:
            previous_net = odb.dbNet_create(block, f"scan_in_{number}_chain")
            previous.connect(previous_net)
        for flop in order:
            select = flop.findITerm("SI")
            select.disconnect()
            select.connect(previous_net)
            previous_net = flop.findITerm("QN").getNet()
        last = port_buffer(scan_out, f"scan_out_buffer_{number}", centre(order[-1]))
        last.connect(previous_net)

        report.write(f"chain {number} clock {clock} scan_in[{number}] -> scan_out[{number}] "
                     f"length {len(order)}\n")
        for flop in order:
            report.write(f"  {flop.getName()}\n")
        print(f"chain {number}: clock {clock}, {len(order)} flops")
report.close()

# Port buffers and nets that the rewiring left without a load
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("BUF"):
        continue
    output = inst.findITerm("Y").getNet()
    if output is None or (len(output.getITerms()) == 1 and not output.getBTerms()):
        odb.dbInst_destroy(inst)
for net in list(block.getNets()):
    if net.getSigType() == "SIGNAL" and not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)

# Port buffers join the supplies
block.globalConnect(False, False)

design.writeDb(f"{results}/4_2_scan.odb")
