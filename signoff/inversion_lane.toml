# -----------------------------------------------------------------------------
# inversion_lane.toml : sign-off configuration of the inversion lane
# -----------------------------------------------------------------------------
include = "signoff/inversion_lane.limits.toml"
design  = "designs/inversion_lane.json"

[files]
synth = "build/inversion_lane/1_synth.v"
odb   = "build/inversion_lane/6_final.odb"
gds   = "build/inversion_lane/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# the analog partition's macro, met only by the bench around the lane
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/inversion_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/inversion_lane.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# -----------------------------------------------------------------------------
# Partition port budgets, derived in the specification
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0
