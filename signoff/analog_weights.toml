# -----------------------------------------------------------------------------
# analog_weights.toml : sign-off configuration of the analog weight partition
# -----------------------------------------------------------------------------
include = "signoff/analog_weights.limits.toml"
design  = "designs/analog_weights.json"

[files]
synth = "build/analog_weights/1_synth.v"
odb   = "build/analog_weights/6_final.odb"
gds   = "build/analog_weights/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/analog_weights.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/analog_weights.sdc"]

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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["beam_data[22]", "beam_data[23]", "beam_data[24]", "beam_data[25]", "beam_data[26]",
          "beam_data[27]", "beam_data[28]", "beam_data[29]", "beam_data[30]", "beam_data[31]"]
reason = "reserved bits of the beam request, ignored by the specification"
