# -----------------------------------------------------------------------------
# inversion_lane_floorplan.py : lane banks and spine-edge pins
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


# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# Both banks sit at the west end, back to back, above a strip along the
# south edge that holds the estimate port registers under them:
#
#   | channel | < bank0 R0 | bank1 MY > | lane logic |
#   |          port strip                            |
#
# Pins are on the left edge in R0: bank0 faces the channel, bank1 the logic.
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
               key=lambda inst: inst.getName())
if len(banks) != 2:
    raise SystemExit(f"expected 2 bank macros, found {len(banks)}")

site = um(0.054)
track = um(0.048)
width = banks[0].getMaster().getWidth()
height = banks[0].getMaster().getHeight()
x = core.xMin() + um(float(os.environ["BANK_CHANNEL"])) // site * site
y = -(-(core.yMin() + um(float(os.environ["PORT_STRIP"]))) // track) * track
for inst, left, orient in ((banks[0], x, "R0"), (banks[1], x + width, "MY")):
    inst.setOrient(orient)
    inst.setLocation(left, y)
    inst.setPlacementStatus("FIRM")
    print(f"macro {inst.getName():40s} {orient:3s} at {left / micron:8.3f} {y / micron:8.3f}")

halo = os.environ["MACRO_HALO"]
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every port is on the south edge, which faces the top's spine: estimates at
# the banks' end, precoders at the east end, clock, reset, scan, lambda and
# status between them.
pitch = 0.192
estimates = ports(block, "est_valid", "est_ready", "est_abort", "est_tag*", "est_data*")
control = ports(block, "clk", "rst_n", "scan_en", "scan_in*", "scan_out*",
                "cfg_lambda*", "sts_busy", "sts_drops*")
precoders = ports(block, "pc_valid", "pc_ready", "pc_data*")

edge = die.dx() / micron
start = 2.0
end = edge - 2.0 - len(precoders) * pitch
place_row(block, estimates, "south", start, pitch, "M5")
middle = (start + len(estimates) * pitch + end) / 2
place_row(block, control, "south", middle - len(control) * pitch / 2, pitch, "M5")
place_row(block, precoders, "south", end, pitch, "M5")

check_all_placed(block)
design.writeDb(f"{results}/2_2_macros.odb")
