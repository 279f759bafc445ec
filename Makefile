# -----------------------------------------------------------------------------
# Makefile : block builds from RTL to layout
# -----------------------------------------------------------------------------

FLOW = $(MAKE) -f flow/flow.mk

.PHONY: ci-flow

# -----------------------------------------------------------------------------
# Flow stages by level
# -----------------------------------------------------------------------------

# make lane-synth, lane-floorplan, lane-pdn, lane-global, lane-place, ...
lane-%:
	$(FLOW) LEVEL=inversion_lane $*

# make analog-synth, analog-floorplan, ..., analog-place
analog-%:
	$(FLOW) LEVEL=analog_weights $*

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The lane through global placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply
ci-flow:
	$(FLOW) LEVEL=inversion_lane ci

# Every check of a landing: make ci
.PHONY: ci
ci:
	bash scripts/ci.sh

# Every level from RTL to GDS, sign-off and the project's own checks; hours
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

# make scan-flush-inversion_lane, scan-flush-analog_weights, scan-flush-bfw_top;
# other netlists with SCAN_FLUSH_FLAGS="--netlist FILE"
scan-flush-%:
	bash scripts/scan_flush.sh $(SCAN_FLUSH_FLAGS) $*

# The same run with chain 1 tied to 0, which must end in SCAN FLUSH FAIL
scan-broken-%:
	bash scripts/scan_flush.sh $(SCAN_FLUSH_FLAGS) --break 1 $*

# -----------------------------------------------------------------------------
# Late change on the released top
# -----------------------------------------------------------------------------

# make eco-A0, make eco-B0: input buffers at the ports of the frozen final
# database, in build/bfw_top_eco[/B0] (eco/input_buffers.sh)
eco-%:
	bash eco/input_buffers.sh $*

# make handoff-eco-A0, handoff-eco-B0: the hand-off views of the ECO
# database in build/handoff/A0 and B0, with input slew tables of 5 to 300 ps
# and a 300 ps limit on every input, as the partitions' views have
handoff-eco-%:
	$(FLOW) LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=$* VARIANT=eco THREADS=4 \
	  HANDOFF=build/handoff/$* HANDOFF_INPUT_SLEWS="5 40 80 160 300" \
	  -o build/bfw_top_eco$(if $(filter B0,$*),/B0)/6_final.gds handoff

# make input-slew-A0, input-slew-B0 (frozen) and input-slew-eco-A0,
# input-slew-eco-B0: 300 ps at every data input, no pin over its limit
input-slew-%:
	bash scripts/input_slew.sh $*
