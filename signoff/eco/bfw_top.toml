# -----------------------------------------------------------------------------
# eco/bfw_top.toml : sign-off configuration of the top's late change, A0 and B0
# -----------------------------------------------------------------------------
# The input-buffer ECO (eco/input_buffers.sh) on the frozen final database of
# each revision, with the top's locked limits and everything else of
# bfw_top.toml. The file bears the top's name in a folder of its own, so
# that the lock check holds it to the locked bfw_top.limits.toml: under
# another file name the check had no limits item to judge. B0:
#   signoff run signoff/eco/bfw_top.toml -D revision=B0 \
#     -D results=build/bfw_top_eco/B0 -D frozen=build/bfw_top/B0
#
# The ECO's own target, which no check here measures, is scripts/input_slew.tcl
# (make input-slew-A0, input-slew-B0 and their -eco forms): with 300 ps at
# every data input of the block, no pin inside is over its slew limit, so the
# hand-off views of the ECO databases are written with input slew tables of
# 5 to 300 ps and a 300 ps max_transition on every input, as the partitions'
# views are (HANDOFF_INPUT_SLEWS of make handoff-eco-A0 and handoff-eco-B0).
include  = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml"]
name     = "bfw_top_eco_$revision"

[vars]
revision = "A0"
results  = "build/bfw_top_eco"
frozen   = "build/bfw_top"

[files]
synth = "$frozen/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# The released database is the start; only the input buffers are new. The
# new buffers (eco_input_*) break none of the kept items, and frozen fails an
# except that matches no change (a run with except = ["eco_input_*"] on the
# first trial database failed on that alone), so none is listed.
[frozen]
start  = "$frozen/6_final.odb"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the late change adds an input buffer, with repeaters where its wire needs them, at each input port whose first pin inside was over its slew limit with 300 ps at the port, and routes those ports' nets again (eco/input_buffers.tcl). Its incremental detailed route also redraws some clock nets of the trunk taps. Every other cell, pin, clock tree cell and partition stays where the release put it."
