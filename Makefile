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
