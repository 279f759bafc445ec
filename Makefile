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
