# -----------------------------------------------------------------------------
# bfw_top.toml : sign-off configuration of the top, A0 and B0
# -----------------------------------------------------------------------------
# B0: signoff run signoff/bfw_top.toml -D revision=B0 -D results=build/bfw_top/B0
include  = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml"]
name     = "bfw_top_$revision"

[vars]
revision = "A0"
results  = "build/bfw_top"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"
