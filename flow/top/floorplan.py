# -----------------------------------------------------------------------------
# floorplan.py : bfw_top outline, partitions, rows, pins and keep-out
# -----------------------------------------------------------------------------

import math
import os

import odb
from openroad import Design, Tech

revision = os.environ.get("REVISION", "A0")
if revision not in ("A0", "B0"):
    raise SystemExit(f"floorplan: REVISION {revision} is neither A0 nor B0")

results = os.environ["RESULTS"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_1_floorplan.odb")
block = design.getBlock()
database = block.getDataBase()
technology = database.getTech()
micron = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * micron))


def snap(value, grid, offset=0.0):
    return offset + math.floor((value - offset) / grid + 1e-9) * grid


# -----------------------------------------------------------------------------
# Strips and channels (um)
# -----------------------------------------------------------------------------
west_strip      = 17.0
east_strip      = 17.0
south_strip     = 20.0
spine           = 20.0
channel         = 12.0
# The channel between the analog partition and the lower lanes is narrower
# than the others: with lanes 230.58 um tall, a 12 um channel there puts the
# A0 outline at 205.848 x 642.330 um, over the die area of the locked goals
# (131,778 um2); 9.84 um keeps it at 205.848 x 640.170 um.
analog_channel  = 9.84
keep_out        = 20.0
b0_share        = 0.05
north_margin    = 2.16
halo_x          = 1.08
halo_y          = 0.54
core_margin     = float(os.environ["CORE_MARGIN"])

site_width      = 0.054
row_height      = 0.27
macro_grid_x    = 0.192
macro_grid_y    = 0.54

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
lanes = [block.findInst(f"u_lane{index}") for index in range(4)]
analog = block.findInst("u_analog")
for instance in lanes + [analog]:
    if instance is None or not instance.getMaster().isBlock():
        raise SystemExit("floorplan: partitions u_lane0..3 and u_analog must be hard blocks")

lane_width = lanes[0].getMaster().getWidth() / micron
lane_height = lanes[0].getMaster().getHeight() / micron
analog_width = analog.getMaster().getWidth() / micron
analog_height = analog.getMaster().getHeight() / micron

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The die is the partitions plus the strips, so a new abstract resizes it.
# The north strip is the B0 share of the A0 height and a few rows more, so
# that B0 still has rows above the upper lanes.
die_width = west_strip + 2 * lane_width + channel + east_strip
die_width = math.ceil(die_width / site_width) * site_width
below_north = south_strip + analog_height + analog_channel + 2 * lane_height + spine
north_strip = b0_share / (1 - b0_share) * below_north + north_margin
north_strip = math.ceil(north_strip / macro_grid_y) * macro_grid_y
a0_height = math.ceil((below_north + north_strip) / row_height) * row_height
b0_height = a0_height - round(b0_share * a0_height, 3)

if west_strip + analog_width > die_width - east_strip:
    raise SystemExit("floorplan: the analog partition is wider than the lane columns")

die_height = a0_height if revision == "A0" else b0_height
block.setDieArea(odb.Rect(0, 0, dbu(die_width), dbu(die_height)))
core_left = snap(core_margin, site_width)
core_bottom = snap(core_margin, row_height)
core_right = snap(die_width - core_margin, site_width)
core_top = snap(die_height - core_margin, row_height)
block.setCoreArea(odb.Rect(dbu(core_left), dbu(core_bottom), dbu(core_right), dbu(core_top)))

# -----------------------------------------------------------------------------
# Tracks and routing layers
# -----------------------------------------------------------------------------
for grid in list(block.getTrackGrids()):
    odb.dbTrackGrid_destroy(grid)
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# M8 and M9 carry only the power mesh.
bottom_layer = technology.findLayer(os.environ.get("MIN_ROUTING_LAYER", "M2"))
top_layer = technology.findLayer(os.environ.get("MAX_ROUTING_LAYER", "M7"))
block.setMinRoutingLayer(bottom_layer.getRoutingLevel())
block.setMaxRoutingLayer(top_layer.getRoutingLevel())

# A partition's pins lie on its own tracks; the top reaches them only if they
# also lie on the top's. Each partition is moved up or right by less than a
# track pitch until every signal pin's centre is on a track of its layer:
# M4 pins fix the partition's y, M5 pins its x.
def track_grid(layer_name, axis):
    grid = block.findTrackGrid(technology.findLayer(layer_name))
    if grid is None:
        raise SystemExit(f"floorplan: no track grid on {layer_name}")
    patterns = grid.getNumGridPatternsY() if axis == "y" else grid.getNumGridPatternsX()
    if patterns != 1:
        raise SystemExit(f"floorplan: {layer_name} has {patterns} track patterns in {axis}")
    origin, _, step = grid.getGridPatternY(0) if axis == "y" else grid.getGridPatternX(0)
    return origin, step


def on_track(instance, x, y, orientation):
    master = instance.getMaster()
    size = {"x": master.getWidth(), "y": master.getHeight()}
    flipped = {"x": orientation in ("MY", "R180"), "y": orientation in ("MX", "R180")}
    placed = {"x": dbu(x), "y": dbu(y)}
    for layer_name, axis in (("M4", "y"), ("M5", "x")):
        origin, step = track_grid(layer_name, axis)
        residues = set()
        for term in master.getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in term.getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer().getName() != layer_name:
                        continue
                    centre = (box.yMin() + box.yMax()) // 2 if axis == "y" else (box.xMin() + box.xMax()) // 2
                    if flipped[axis]:
                        centre = size[axis] - centre
                    residues.add((origin - centre) % step)
        if len(residues) > 1:
            raise SystemExit(f"floorplan: {master.getName()} has {layer_name} pins on more than one track phase")
        if residues:
            residue = residues.pop()
            placed[axis] += (residue - placed[axis]) % step
    return placed["x"] / micron, placed["y"] / micron


# -----------------------------------------------------------------------------
# Partition placement
# -----------------------------------------------------------------------------
# Lanes 2 and 3 are mirrored about the x axis, so all four pin edges face the
# spine. Positions are taken from the south, so B0 keeps every one of them.
analog_x = snap(west_strip, macro_grid_x)
analog_y = math.ceil(max(south_strip, keep_out) / macro_grid_y) * macro_grid_y
analog_x, analog_y = on_track(analog, analog_x, analog_y, "R0")
left_x = snap(west_strip, macro_grid_x)
right_x = snap(left_x + lane_width + channel, macro_grid_x)
lower_y = snap(analog_y + analog_height + analog_channel, macro_grid_y)
upper_y = snap(lower_y + lane_height + spine, macro_grid_y)
left_x, upper_y = on_track(lanes[0], left_x, upper_y, "R0")
right_x, _ = on_track(lanes[1], right_x, upper_y, "R0")
_, lower_y = on_track(lanes[2], left_x, lower_y, "MX")

placement = [
    (lanes[0], left_x,   upper_y, "R0"),
    (lanes[1], right_x,  upper_y, "R0"),
    (lanes[2], left_x,   lower_y, "MX"),
    (lanes[3], right_x,  lower_y, "MX"),
    (analog,   analog_x, analog_y, "R0"),
]
for instance, x, y, orientation in placement:
    instance.setOrient(orientation)
    instance.setLocation(dbu(x), dbu(y))
    instance.setPlacementStatus("FIRM")

spine_bottom = lower_y + lane_height
spine_top = upper_y
spine_middle = (spine_bottom + spine_top) / 2
channel_middle = (left_x + lane_width + right_x) / 2

# -----------------------------------------------------------------------------
# Regions of top logic
# -----------------------------------------------------------------------------
# The spine is wider than a plain channel and is declared as top logic.
for region in list(block.getRegions()):
    if region.getName() == "spine":
        odb.dbRegion_destroy(region)
region = odb.dbRegion_create(block, "spine")
odb.dbBox_create(region, dbu(left_x), dbu(spine_bottom), dbu(right_x + lane_width), dbu(spine_top))

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
# The chip's PVT monitor sits under the south-west corner.
odb.dbBlockage_create(block, 0, 0, dbu(keep_out), dbu(keep_out))
for name in ("M1", "M2", "M3", "M4", "M5"):
    layer = technology.findLayer(name)
    odb.dbObstruction_create(block, layer, 0, 0, dbu(keep_out), dbu(keep_out))

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
# Rows stop at the partitions' halos and at the keep-out. The flow's tap
# stage then taps every row, the short channel rows included.
site = None
for library in database.getLibs():
    site = site or library.findSite("asap7sc7p5t")
for row in list(block.getRows()):
    odb.dbRow_destroy(row)

obstacles = [(0.0, 0.0, keep_out, keep_out)]
for instance, x, y, orientation in placement:
    width = instance.getMaster().getWidth() / micron
    height = instance.getMaster().getHeight() / micron
    obstacles.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))


def free_spans(bottom, top):
    spans = [(core_left, core_right)]
    for x0, y0, x1, y1 in obstacles:
        if y0 >= top or y1 <= bottom:
            continue
        spans = [piece for start, end in spans
                 for piece in ((start, min(end, x0)), (max(start, x1), end)) if piece[1] > piece[0]]
    return spans


row_count = int(round((core_top - core_bottom) / row_height))
for index in range(row_count):
    y = core_bottom + index * row_height
    orientation = "R0" if index % 2 == 0 else "MX"
    for part, (start, end) in enumerate(free_spans(y, y + row_height)):
        start = math.ceil(start / site_width - 1e-9) * site_width
        sites = int(math.floor((end - start) / site_width + 1e-9))
        if sites < 8:
            continue
        odb.dbRow_create(block, f"row_{index}_{part}", site, dbu(start), dbu(y), orientation,
                         "HORIZONTAL", sites, dbu(site_width))

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Each interface sits on its edge beside the logic that it feeds. West and
# east pins stay below the B0 edge, and B0 moves only the north row.
pin_length = 0.3
pin_width = {"M4": 0.024, "M5": 0.024}
track = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}


def bus_and_bit(term):
    bus, _, bit = term.getName().replace("\\", "").partition("[")
    return bus, int(bit.rstrip("]")) if bit else -1


def ports(*patterns):
    found = []
    for pattern in patterns:
        group = [term for term in block.getBTerms()
                 if bus_and_bit(term)[0] == pattern
                 or (pattern.endswith("*") and bus_and_bit(term)[0].startswith(pattern[:-1]))]
        found += sorted((term for term in group if term not in found), key=bus_and_bit)
    return found


def place_row(terms, edge, layer_name, first, pitch):
    layer = technology.findLayer(layer_name)
    offset, grid = track[layer_name]
    half = pin_width[layer_name] / 2
    for number, term in enumerate(terms):
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        position = snap(first + number * pitch, grid, offset)
        pin = odb.dbBPin_create(term)
        if edge == "west":
            odb.dbBox_create(pin, layer, 0, dbu(position - half), dbu(pin_length), dbu(position + half))
        elif edge == "east":
            odb.dbBox_create(pin, layer, dbu(die_width - pin_length), dbu(position - half),
                             dbu(die_width), dbu(position + half))
        elif edge == "south":
            odb.dbBox_create(pin, layer, dbu(position - half), 0, dbu(position + half), dbu(pin_length))
        else:
            odb.dbBox_create(pin, layer, dbu(position - half), dbu(die_height - pin_length),
                             dbu(position + half), dbu(die_height))
        pin.setPlacementStatus("FIRM")


estimates = ports("est_valid", "est_ready", "est_tag", "est_data")
precoders = ports("pc_valid", "pc_ready", "pc_data")
elements = ports("elem_valid", "elem_ready", "elem_data")
beams = ports("beam_valid", "beam_ready", "beam_data")
axi = ports("s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*")
clocks = ports("clk", "aclk", "rst_n", "aresetn")
scan = ports("scan_en", "test_mode", "scan_in", "scan_out")

# West, south to north: scan, AXI beside the analog row, clocks, estimates
# on the spine. Precoders leave east on the spine, element words south under
# the analog partition (spread as its own pins are), beam requests enter north
# above the central channel.
side_pitch      = 0.48
clock_pitch     = 2.4
north_pitch     = 0.336
south_pitch     = min(0.768, snap((analog_width - 4.0) / len(elements), 0.048))

scan_start      = keep_out + 8.0
axi_start       = analog_y + analog_height - 0.5 * len(axi) * side_pitch
clock_start     = lower_y + 0.5 * lane_height
estimate_start  = spine_middle - 0.5 * len(estimates) * side_pitch
precoder_start  = spine_middle - 0.5 * len(precoders) * side_pitch
element_start   = max(keep_out + 4.0, analog_x + 0.5 * (analog_width - len(elements) * south_pitch))
beam_start      = channel_middle - 0.5 * len(beams) * north_pitch

place_row(scan,      "west",  "M4", scan_start,     side_pitch)
place_row(axi,       "west",  "M4", axi_start,      side_pitch)
place_row(clocks,    "west",  "M4", clock_start,    clock_pitch)
place_row(estimates, "west",  "M4", estimate_start, side_pitch)
place_row(precoders, "east",  "M4", precoder_start, side_pitch)
place_row(elements,  "south", "M5", element_start,  south_pitch)
place_row(beams,     "north", "M5", beam_start,     north_pitch)

placed = sum(1 for term in block.getBTerms() if term.getBPins())
signals = sum(1 for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
if placed != signals:
    raise SystemExit(f"floorplan: {signals - placed} ports have no pin side")
highest = max(box.yMax() for term in block.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()
              if box.xMin() == 0 or box.xMax() == dbu(die_width))
if highest > dbu(b0_height - 1.0):
    raise SystemExit("floorplan: a west or east pin lies above the B0 edge")

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
print(f"floorplan: revision {revision} die {die_width:.3f} x {die_height:.3f} um "
      f"(A0 {a0_height:.3f}, B0 {b0_height:.3f}), lanes {lane_width:.3f} x {lane_height:.3f}, "
      f"analog {analog_width:.3f} x {analog_height:.3f}")
for instance, x, y, orientation in placement:
    print(f"floorplan: {instance.getName():9s} {orientation} at {x:8.3f} {y:8.3f}")
design.writeDb(f"{results}/2_2_macros.odb")
