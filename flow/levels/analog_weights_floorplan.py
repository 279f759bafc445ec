# -----------------------------------------------------------------------------
# analog_weights_floorplan.py : analog partition macros and pins
# -----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, "flow/scripts")

from openroad import Design, Tech

from pins import check_all_placed, microns, ports, place_row

results = os.environ["RESULTS"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_1_floorplan.odb")
block = design.getBlock()
core = block.getCoreArea()
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()


def um(value):
    return microns(block, value)


def by_master(name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == name),
                  key=lambda inst: inst.getName())


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Codebook macros in two facing pairs of columns, calibration at the east edge:
#
#   | cb0 MY > | logic | < cb1 R0 | cb2 MY > | logic | < cal R0 |
#
# All pins are on the left edge in R0, so each macro faces a logic column.
# The second column serves the calibration row's 521 pins as well as one
# codebook macro, so it takes the larger share of the free width.
codebook = by_master("fakeram_256x128")
calibration = by_master("fakeram7_64x256")
if len(codebook) != 3 or len(calibration) != 1:
    raise SystemExit(f"expected 3 codebook and 1 calibration macro, found {len(codebook)} and {len(calibration)}")

site = um(0.054)
track = um(0.048)
codebook_width = codebook[0].getMaster().getWidth()
calibration_width = calibration[0].getMaster().getWidth()
free_width = core.dx() - 3 * codebook_width - calibration_width
first_column = int(free_width * 0.4) // site * site


def place(inst, x, orient):
    # Flush with the core's north edge, with the M4 pins on their tracks
    height = inst.getMaster().getHeight()
    y = (core.yMax() - height) // track * track
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


place(codebook[0], core.xMin(), "MY")
place(codebook[1], core.xMin() + codebook_width + first_column, "R0")
place(codebook[2], core.xMin() + 2 * codebook_width + first_column, "MY")
place(calibration[0], (core.xMax() - calibration_width) // site * site, "R0")

for inst in codebook + calibration:
    box = inst.getBBox()
    print(f"macro {inst.getName():40s} {inst.getMaster().getName():18s} {inst.getOrient():3s} "
          f"at {box.xMin() / micron:8.3f} {box.yMin() / micron:8.3f}")

halo = os.environ["MACRO_HALO"]
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

pitch = 0.192

# Memory port and beam requests on the north edge, beam requests where the
# top's channel between the lanes comes down
beam = ports(block, "beam_valid", "beam_ready", "beam_data*")
memory = ports(block, "mem_req", "mem_we", "mem_addr*", "mem_wdata*", "mem_rdata*", "mem_rvalid")
beam_start = float(os.environ["BEAM_PIN_X"]) - len(beam) * pitch / 2
place_row(block, beam, "north", beam_start, pitch, "M5")
place_row(block, memory, "north", beam_start - 4.0 - len(memory) * pitch, pitch, "M5")

# Element words along the whole south edge
elements = ports(block, "elem_valid", "elem_ready", "elem_data*")
spread = (die.dx() / micron - 4.0) / len(elements)
place_row(block, elements, "south", 2.0, spread, "M5")

# Clock, reset and scan on the west edge, below the macros
control = ports(block, "clk", "rst_n", "scan_en", "scan_in*", "scan_out*")
below = min(inst.getBBox().yMin() for inst in codebook) / micron
place_row(block, control, "west", below / 2 - len(control) * pitch / 2, pitch, "M4")

check_all_placed(block)
design.writeDb(f"{results}/2_2_macros.odb")
