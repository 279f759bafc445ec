# -----------------------------------------------------------------------------
# bfw_top.common.toml : what the top's configurations share
# -----------------------------------------------------------------------------
# Included by bfw_top.toml (the frozen top, A0 and B0) and eco/bfw_top.toml
# (its late change, A0 and B0), each with the locked bfw_top.limits.toml.
design   = "designs/bfw_top.json"
patience = 4

# -----------------------------------------------------------------------------
# Hardened partitions and memories
# -----------------------------------------------------------------------------
[[macro]]
name = "inversion_lane"
lef  = "build/views/inversion_lane.lef"
gds  = "build/inversion_lane/6_final.gds"
lib  = { slow = "build/views/inversion_lane_ss.lib", typical = "build/views/inversion_lane_tt.lib", fast = "build/views/inversion_lane_ff.lib" }

[[macro]]
name = "analog_weights"
lef  = "build/views/analog_weights.lef"
gds  = "build/analog_weights/6_final.gds"
lib  = { slow = "build/views/analog_weights_ss.lib", typical = "build/views/analog_weights_tt.lib", fast = "build/views/analog_weights_ff.lib" }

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
sdc  = ["constraints/bfw_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfw_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Resets and scan
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_analog.scan_in", "u_lane*.scan_in"]
reason = "in func scan_en is low, so no scan flop takes its scan input; the setup of scan_in is timed in shift only"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# -----------------------------------------------------------------------------
# Faults of the project's own checks
# -----------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/bvalid_no_reset.patch"
command = "bash scripts/check_four_state.sh"
says    = "FOUR-STATE FAIL"

# The merge's grant left set by rst_n holds every precoder behind lane 0;
# only a run whose first subband after the reset leaves lane 0 empty shows it.
[[fault]]
patch   = "tests/faults/pc_merge_granted_reset.patch"
command = "bash tests/unit/top/bench_case.sh first_lane_empty"
says    = "BENCH FAIL"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits [1:0] of the register port are ignored by the specification"

[[allow]]
what   = "unread_input"
names  = ["beam_data[22]", "beam_data[23]", "beam_data[24]", "beam_data[25]", "beam_data[26]",
          "beam_data[27]", "beam_data[28]", "beam_data[29]", "beam_data[30]", "beam_data[31]"]
reason = "reserved bits of the beam request, ignored by the specification and not registered"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, whose bit 0 is 0"
