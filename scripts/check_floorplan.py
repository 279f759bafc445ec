# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan, utilization and scan targets of a database
# -----------------------------------------------------------------------------
# openroad -python scripts/check_floorplan.py DATABASE.odb [--reference A0.odb]

import argparse
import sys

import odb
from openroad import Design, Tech

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
utilization_target    = {"inversion_lane": 53.0, "analog_weights": 48.0}
utilization_tolerance = 3.0
channel_limit         = 12.0
slvt_limit            = 32.0
keep_out              = 20.0
keep_out_layers       = ["M1", "M2", "M3", "M4", "M5"]
b0_share              = 0.05
tap_distance          = 30.0
signal_top_layer      = {"bfw_top": "M7", "inversion_lane": "M6", "analog_weights": "M6"}
chain_ports           = {"bfw_top": [20, 21, 22, 23], "inversion_lane": [0, 1, 2, 3],
                         "analog_weights": [0, 1, 2, 3]}
partition_chains      = {"u_lane0": 0, "u_lane1": 4, "u_lane2": 8, "u_lane3": 12, "u_analog": 16}
orientation           = {"u_lane0": "R0", "u_lane1": "R0", "u_lane2": "MX", "u_lane3": "MX",
                         "u_analog": "R0"}
pin_sides             = [("est_", "west"), ("s_axi_", "west"), ("scan_", "west"), ("test_mode", "west"),
                         ("clk", "west"), ("aclk", "west"), ("rst_n", "west"), ("aresetn", "west"),
                         ("pc_", "east"), ("elem_", "south"), ("beam_", "north")]

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--reference", help="A0 database that a B0 database must keep")
parser.add_argument("--growth", type=float, default=0.0,
                    help="points of utilization that the clock tree and repair still add")
arguments = parser.parse_args()

results = []


def report(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {text}")


sessions = []


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    sessions.append((tech, design))
    return design.getBlock()


try:
    block = load(arguments.database)
except Exception as error:
    print(f"FAIL  database               {arguments.database} could not be read: {error}")
    print("0 passed, 1 failed")
    sys.exit(1)


class Rectangle:
    # A plain copy, since odb rectangles kept to the end of the run each
    # print a SWIG warning when the interpreter frees them.
    def __init__(self, rect):
        self.x0, self.y0, self.x1, self.y1 = rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()

    def xMin(self):
        return self.x0

    def yMin(self):
        return self.y0

    def xMax(self):
        return self.x1

    def yMax(self):
        return self.y1

    def dx(self):
        return self.x1 - self.x0

    def dy(self):
        return self.y1 - self.y0


level = block.getName()
micron = block.getDbUnitsPerMicron()
technology = sessions[0][0].getDB().getTech()
die = Rectangle(block.getDieArea())
if level not in signal_top_layer:
    print(f"FAIL  database               block {level} is not a level of this design")
    print("0 passed, 1 failed")
    sys.exit(1)


def um(value):
    return value / micron


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def contains(box, x0, y0, x1, y1):
    return box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1


def bare(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------
instances = list(block.getInsts())
partitions = [instance for instance in instances if instance.getMaster().isBlock()]
physical = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
cells = [instance for instance in instances
         if not instance.getMaster().isBlock() and instance.getMaster().getType() not in physical]
taps = [instance for instance in instances if instance.getMaster().getType() == "CORE_WELLTAP"]
flops = [instance for instance in cells if instance.getMaster().getName().startswith(("DFF", "SDF"))]
scan_flops = [instance for instance in flops if instance.getMaster().getName().startswith("SDF")]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
unplaced = [instance.getName() for instance in instances if not instance.isPlaced()]
report("placed", not unplaced and len(cells) > 0,
       f"{len(cells)} cells, {len(partitions)} blocks, {len(unplaced)} unplaced {unplaced[:3]}")

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
slvt = sum(1 for instance in cells if instance.getMaster().getName().endswith("_SL"))
share = 100.0 * slvt / max(1, len(cells))
report("slvt", share <= slvt_limit and len(cells) > 0,
       f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {slvt_limit:.0f}%)")

# -----------------------------------------------------------------------------
# Utilization (partitions)
# -----------------------------------------------------------------------------
# Standard-cell area over the core less the macros, taps and hold buffers
# included, fillers left out.
if level in utilization_target:
    core = Rectangle(block.getCoreArea())
    macros = [instance for instance in instances if instance.getMaster().isBlock()]
    macro_area = sum(um(instance.getBBox().getDX()) * um(instance.getBBox().getDY()) for instance in macros)
    cell_area = sum(um(instance.getMaster().getWidth()) * um(instance.getMaster().getHeight())
                    for instance in cells + taps)
    free_area = um(core.dx()) * um(core.dy()) - macro_area
    utilization = 100.0 * cell_area / free_area if free_area > 0 else 0.0
    # A database from before the tree is held to the target less the growth
    # that the tree and hold repair still bring.
    target = utilization_target[level] - arguments.growth
    report("utilization", abs(utilization - target) <= utilization_tolerance and cell_area > 0,
           f"{utilization:.1f}% ({cell_area:.0f} um2 over {free_area:.0f} um2), "
           f"target {target:.1f} +/- {utilization_tolerance:.0f}")

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
limit = technology.findLayer(signal_top_layer[level]).getRoutingLevel()
high_wires = set()
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            layer = shape.layer
            if layer is not None and layer.getRoutingLevel() > limit:
                high_wires.add(net.getName())
high_pins = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
             for pin in term.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > limit]
setting = block.getMaxRoutingLayer()
setting_name = technology.findRoutingLayer(setting).getName() if setting > 0 else "unset"
report("layers", not high_wires and not high_pins and 0 < setting <= limit,
       f"{routed} routed nets, {len(high_wires)} with wires above {signal_top_layer[level]}, "
       f"{len(high_pins)} pins above it, flow setting {setting_name}")

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------


def clock_source(term):
    for _ in range(64):
        net = term.getNet()
        if net is None:
            return None
        ports = [port.getName() for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        instance = drivers[0].getInst()
        if instance.getMaster().getName().startswith("ICG"):
            term = instance.findITerm("CLK")
            continue
        inputs = [other for other in instance.getITerms() if other.isInputSignal()]
        if len(inputs) != 1:
            return None
        term = inputs[0]
    return None


def scan_targets(net):
    # Buffers and inverters on a scan path are followed, so hold repair
    # does not break a chain.
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found += [("port", bare(port.getName())) for port in current.getBTerms() if port.getIoType() == "OUTPUT"]
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            instance = term.getInst()
            master = instance.getMaster()
            if master.isBlock():
                found.append(("block", f"{instance.getName()}/{bare(term.getMTerm().getName())}"))
            elif master.getName().startswith("SDF"):
                if term.getMTerm().getName() == "SI":
                    found.append(("flop", instance))
            else:
                inputs = [other for other in instance.getITerms() if other.isInputSignal()]
                outputs = [other for other in instance.getITerms() if other.isOutputSignal()]
                if len(inputs) == 1 and len(outputs) == 1:
                    frontier.append(outputs[0].getNet())
    return found


def walk(net):
    # A flop output may also feed functional logic and output ports, so the
    # chain goes on at the one scan input that it reaches and ends at a scan
    # output port.
    chain = []
    visited = set()
    while True:
        targets = scan_targets(net)
        flops = [target for kind, target in targets if kind == "flop"]
        ends = [target for kind, target in targets if kind != "flop" and "scan_" in target]
        if len(flops) > 1 or (not flops and len(ends) != 1):
            return chain, f"{len(flops)} scan inputs and {len(ends)} scan ports after {len(chain)} flops"
        if not flops:
            return chain, ends[0]
        target = flops[0]
        if target.getId() in visited:
            return chain, "a loop"
        visited.add(target.getId())
        chain.append(target)
        output = target.findITerm("QN") or target.findITerm("Q")
        net = output.getNet()


on_chain = set()
chain_problems = []
chain_clocks = []
for bit in chain_ports[level]:
    start = block.findBTerm(f"scan_in[{bit}]")
    if start is None or start.getNet() is None:
        chain_problems.append(f"scan_in[{bit}] missing")
        continue
    chain, end = walk(start.getNet())
    clocks = {clock_source(flop.findITerm("CLK")) for flop in chain}
    chain_clocks.append(f"{bit}:{len(chain)}:{'/'.join(sorted(str(clock) for clock in clocks))}")
    on_chain.update(flop.getId() for flop in chain)
    if not chain:
        chain_problems.append(f"chain {bit} holds no flop")
    if end != f"scan_out[{bit}]":
        chain_problems.append(f"chain {bit} ends at {end}")
    if len(clocks) != 1 or None in clocks:
        chain_problems.append(f"chain {bit} clocks {sorted(str(clock) for clock in clocks)}")

off_chain = [flop.getName() for flop in scan_flops if flop.getId() not in on_chain]
report("scan_chains", not chain_problems and not off_chain and scan_flops,
       f"{len(chain_ports[level])} chains (bit:flops:clock {' '.join(chain_clocks)}), "
       f"{len(scan_flops)} scan flops, {len(off_chain)} off a chain {off_chain[:2]} {chain_problems[:3]}")

# Only the reset synchronizer stages may stay plain flops.
plain = [flop.getName() for flop in flops if flop not in scan_flops]
stray = [name for name in plain if "sync" not in name]
report("plain_flops", not stray, f"{len(plain)} plain flops, {len(stray)} outside reset synchronizers {stray[:3]}")

if level == "bfw_top":
    wiring = []
    for name, first in partition_chains.items():
        instance = block.findInst(name)
        if instance is None:
            wiring.append(f"{name} missing")
            continue
        for bit in range(4):
            start = block.findBTerm(f"scan_in[{first + bit}]")
            targets = scan_targets(start.getNet()) if start is not None else []
            if ("block", f"{name}/scan_in[{bit}]") not in targets:
                wiring.append(f"scan_in[{first + bit}] does not reach {name}")
            term = instance.findITerm(f"scan_out[{bit}]")
            targets = scan_targets(term.getNet()) if term is not None else []
            if ("port", f"scan_out[{first + bit}]") not in targets:
                wiring.append(f"{name}/scan_out[{bit}] does not reach scan_out[{first + bit}]")
    report("partition_chains", not wiring, f"{len(partition_chains) * 4} partition chains, "
           f"{len(wiring)} misconnected {wiring[:3]}")

# -----------------------------------------------------------------------------
# Macro orientation (partitions)
# -----------------------------------------------------------------------------
# A macro's pins must face rows of logic, not the core edge or another macro.
rows = [Rectangle(row.getBBox()) for row in block.getRows()]


def pin_side(instance):
    box = instance.getBBox()
    sides = {}
    for term in instance.getITerms():
        if term.getSigType() in ("POWER", "GROUND") or not term.getMTerm().getMPins():
            continue
        found, x, y = term.getAvgXY()
        distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
        side = min(distances, key=distances.get)
        sides[side] = sides.get(side, 0) + 1
    return max(sides, key=sides.get) if sides else None


def facing(box, side, depth):
    reach = int(depth * micron)
    if side == "west":
        return box.xMin() - reach, box.yMin(), box.xMin(), box.yMax()
    if side == "east":
        return box.xMax(), box.yMin(), box.xMax() + reach, box.yMax()
    if side == "south":
        return box.xMin(), box.yMin() - reach, box.xMax(), box.yMin()
    return box.xMin(), box.yMax(), box.xMax(), box.yMax() + reach


if level in utilization_target:
    astray = []
    for instance in partitions:
        side = pin_side(instance)
        area = facing(instance.getBBox(), side, 3.0) if side else None
        if area is None or not any(overlaps(row, *area) for row in rows):
            astray.append(f"{instance.getName()} ({instance.getOrient()}, pins {side})")
    report("macro_orientation", partitions and not astray,
           f"{len(partitions)} macros, {len(astray)} with pins away from the logic {astray[:3]}")

# -----------------------------------------------------------------------------
# Top: partitions and their pin edges
# -----------------------------------------------------------------------------
if level == "bfw_top":
    regions = [box for region in block.getRegions() for box in region.getBoundaries()]
    wrong = []
    for name, expected in orientation.items():
        instance = block.findInst(name)
        if instance is None:
            wrong.append(f"{name} missing")
            continue
        if instance.getOrient() != expected:
            wrong.append(f"{name} {instance.getOrient()}")
        side = pin_side(instance)
        area = facing(instance.getBBox(), side, 3.0) if side else None
        target = regions if name.startswith("u_lane") else rows
        if area is None or not any(overlaps(box, *area) for box in target):
            wrong.append(f"{name} pins {side} face no {'spine' if name.startswith('u_lane') else 'logic'}")
    report("macro_orientation", not wrong,
           f"lanes 0,1 R0, lanes 2,3 MX, analog R0, lane pins on the spine; {len(wrong)} wrong {wrong[:3]}")

# -----------------------------------------------------------------------------
# Top: plain channels
# -----------------------------------------------------------------------------
if level == "bfw_top":
    gaps = []
    boxes = [(instance.getName(), instance.getBBox()) for instance in partitions]
    for first, a in boxes:
        for second, b in boxes:
            if a.xMax() <= b.xMin() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                area = (a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax()))
                width = b.xMin() - a.xMax()
            elif a.yMax() <= b.yMin() and a.xMin() < b.xMax() and b.xMin() < a.xMax():
                area = (max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin())
                width = b.yMin() - a.yMax()
            else:
                continue
            between = any(overlaps(c, *area) for _, c in boxes if c is not a and c is not b)
            logic = any(contains(region, *area) for region in regions)
            if not between and not logic:
                gaps.append((um(width), f"{first}-{second}"))
    widest = max(gaps) if gaps else (0.0, "none")
    report("channels", gaps and widest[0] <= channel_limit,
           f"{len(gaps)} plain channels, widest {widest[0]:.2f} um ({widest[1]}), at most {channel_limit:.0f}")

# -----------------------------------------------------------------------------
# Top: keep-out
# -----------------------------------------------------------------------------
if level == "bfw_top":
    x0, y0 = die.xMin(), die.yMin()
    x1, y1 = x0 + int(keep_out * micron), y0 + int(keep_out * micron)
    blocked = any(contains(blockage.getBBox(), x0, y0, x1, y1) for blockage in block.getBlockages())
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if contains(obstruction.getBBox(), x0, y0, x1, y1)}
    missing = [name for name in keep_out_layers if name not in obstructed]
    inside = [instance.getName() for instance in instances if overlaps(instance.getBBox(), x0, y0, x1, y1)]
    shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
                layers = [via.getBottomLayer(), via.getTopLayer()] if via else [box.getTechLayer()]
                if any(layer.getName() in keep_out_layers for layer in layers) and overlaps(box, x0, y0, x1, y1):
                    shapes += 1
        if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND"):
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    if (shape.layer is not None and shape.layer.getName() in keep_out_layers
                            and overlaps(shape.shape, x0, y0, x1, y1)):
                        shapes += 1
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in keep_out_layers and overlaps(box, x0, y0, x1, y1):
                    shapes += 1
    report("keep_out", blocked and not missing and not inside and shapes == 0,
           f"{keep_out:.0f} x {keep_out:.0f} um: placement blockage {'present' if blocked else 'missing'}, "
           f"routing blockages missing on {missing or 'none'}, {len(inside)} cells {inside[:3]}, "
           f"{shapes} shapes on M1-M5")

# -----------------------------------------------------------------------------
# Top: pin sides
# -----------------------------------------------------------------------------
if level == "bfw_top":
    lane_left = block.findInst("u_lane0")
    lane_right = block.findInst("u_lane1")
    channel_x0 = lane_left.getBBox().xMax() if lane_left else die.xMin()
    channel_x1 = lane_right.getBBox().xMin() if lane_right else die.xMax()
    b0_edge = die.yMax() - b0_share * die.dy() if arguments.reference is None else die.yMax()
    misplaced = []
    counted = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = bare(term.getName())
        expected = next((side for prefix, side in pin_sides if name == prefix or name.startswith(prefix)), None)
        pins = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if expected is None or not pins:
            misplaced.append(f"{name} ({'no interface' if expected is None else 'no pin'})")
            continue
        counted += 1
        box = pins[0]
        side = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        if not side[expected]:
            misplaced.append(f"{name} off the {expected} edge")
        elif expected in ("west", "east") and box.yMax() > b0_edge:
            misplaced.append(f"{name} above the B0 edge")
        elif expected == "north" and not (channel_x0 <= box.xMin() and box.xMax() <= channel_x1):
            misplaced.append(f"{name} outside the central channel")
    report("pin_sides", counted > 0 and not misplaced,
           f"{counted} pins, {len(misplaced)} misplaced {misplaced[:3]}")

# -----------------------------------------------------------------------------
# Top: north strip
# -----------------------------------------------------------------------------
if level == "bfw_top":
    highest = max((instance.getBBox().yMax() for instance in partitions), default=die.yMax())
    strip = um(die.yMax() - highest)
    fixed = [instance.getName() for instance in instances
             if instance.getBBox().yMin() >= highest and instance.getMaster().getType() != "CORE_WELLTAP"
             and instance.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
    if arguments.reference is None:
        report("north_strip", strip >= b0_share * um(die.dy()) and not fixed,
               f"{strip:.2f} um above the partitions, at least {b0_share * um(die.dy()):.2f}; "
               f"{len(fixed)} fixed cells in it {fixed[:3]}")
    else:
        report("north_strip", not fixed, f"{strip:.2f} um left in B0, {len(fixed)} fixed cells in it")

# -----------------------------------------------------------------------------
# Top: taps in every row
# -----------------------------------------------------------------------------
if level == "bfw_top":
    row_taps = {}
    for tap in taps:
        box = tap.getBBox()
        row_taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2)
    far = []
    for cell in cells:
        box = cell.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        for bottom in range(box.yMin(), box.yMax(), int(0.27 * micron)):
            near = min((abs(centre - x) for x in row_taps.get(bottom, [])), default=None)
            if near is None or um(near) > tap_distance:
                far.append(cell.getName())
                break
    report("taps", taps and not far, f"{len(taps)} taps, {len(far)} cells farther than {tap_distance:.0f} um "
           f"from a tap in their row {far[:3]}")

# -----------------------------------------------------------------------------
# B0 against A0
# -----------------------------------------------------------------------------
if arguments.reference is not None:
    reference = load(arguments.reference)
    old_die = Rectangle(reference.getDieArea())
    changes = []
    expected_height = old_die.dy() - round(b0_share * old_die.dy())
    if abs(die.dy() - expected_height) > micron // 100 or die.dx() != old_die.dx():
        changes.append(f"die {um(die.dx()):.3f} x {um(die.dy()):.3f}")
    for old in reference.getInsts():
        if not old.getMaster().isBlock():
            continue
        new = block.findInst(old.getName())
        if new is None or new.getMaster().getName() != old.getMaster().getName() \
                or new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
            changes.append(f"{old.getName()} moved or changed")
    for old in reference.getBTerms():
        if old.getSigType() in ("POWER", "GROUND"):
            continue
        new = block.findBTerm(old.getName())
        old_boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for pin in old.getBPins() for box in pin.getBoxes()]
        new_boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for pin in new.getBPins() for box in pin.getBoxes()] if new else []
        if old_boxes and old_boxes[0][4] >= old_die.yMax():
            shift = old_die.yMax() - die.yMax()
            old_boxes = [(layer, x0, y0 - shift, x1, y1 - shift) for layer, x0, y0, x1, y1 in old_boxes]
        if old_boxes != new_boxes:
            changes.append(f"pin {bare(old.getName())}")
    old_keep_out = sorted((box.getBBox().xMin(), box.getBBox().yMin(), box.getBBox().xMax(), box.getBBox().yMax())
                          for box in reference.getBlockages())
    new_keep_out = sorted((box.getBBox().xMin(), box.getBBox().yMin(), box.getBBox().xMax(), box.getBBox().yMax())
                          for box in block.getBlockages())
    if old_keep_out != new_keep_out:
        changes.append("keep-out")
    report("b0_refit", not changes,
           f"die {um(old_die.dy()):.3f} to {um(die.dy()):.3f} um high; {len(changes)} changes beyond the "
           f"north edge {changes[:4]}")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
passed = sum(1 for result in results if result)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
