# -----------------------------------------------------------------------------
# top.mk : bfw_top settings for the flow stages
# -----------------------------------------------------------------------------

# Run as: make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 place
DESIGN            = bfw_top
RTL               = rtl/common/reset_sync.sv rtl/common/pipe_stage.sv rtl/common/clock_gate.sv rtl/top/*.sv
SDC               = constraints/bfw_top_func.sdc
MACROS            =

# A0 first, then B0 with a lower north edge in a folder of its own
REVISION         ?= A0
# A trial of a changed setting may run beside the main run, in a folder of its own
VARIANT          ?=
override RESULTS  = build/bfw_top$(if $(VARIANT),_$(VARIANT))$(if $(filter B0,$(REVISION)),/B0)

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# The partitions are hard blocks here, read as an abstract and a timing view
# per corner that are written from each partition's own database. The
# abstract blocks M1 to M6 over the whole partition but at its signal pins,
# whatever the database's stage, so the top can be laid out from a partition
# that is still being routed. Its timing views are then estimates, and are written again from
# the final database before sign-off.
PARTITIONS        = inversion_lane analog_weights
VIEW_STAGE_inversion_lane ?= 6_final
VIEW_STAGE_analog_weights ?= 6_final
VIEWS             = build/views
BLOCK_LEFS        = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition).lef)
BLOCK_SS_LIBS     = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_ss.lib)
BLOCK_FF_LIBS     = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_ff.lib)
BLOCK_TT_LIBS     = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_tt.lib)
BLOCK_GDS         = $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)

# Synthesis; the reset synchronizers need the asynchronous-clear flop
SYNTH_PERIOD      = 1017.25
DONT_USE          = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFL* DFFHQx4* DFFHQNx2* DFFHQNx3*

# Floorplan; the outline itself follows from the partitions' sizes
FLOORPLAN_PY      = flow/top/floorplan.py
CORE_WIDTH        = 203.76
CORE_MARGIN       = 1.08
UTILIZATION       = 0.50
GROWTH            = 1.25
HOLD_BUFFER       = BUFx2_ASAP7_75t_L
HOLD_BUFFERS      = 0
TAP_DISTANCE      = 25

# Routing layers: signals on M2 to M7, M8 and M9 for the power mesh only
TOP_ROUTING_LAYER = M7

# Power grid
PDN_TCL           = flow/top/pdn.tcl
PDN_SOURCES       = flow/top/first_rails.tcl

# Placement
PLACE_DENSITY     = 0.55
PLACE_PADDING     = 1

# Clock: a trunk of each clock port along the channels, with a tap in each
# channel or strip that holds registers (flow/scripts/trunk.tcl)
CLOCK_TRUNK       = clk aclk

# Scan: three clk chains and one aclk chain of the top's own flops; the
# reset synchronizer stages stay plain flops
SCAN_CHAINS       = clk:20,21,22 aclk:23
SCAN_EXCLUDE      = _sync\.stage[1-4]

# ECO: paths from a partition's output pins meet 45 ps of hold here. The
# partition's timing view has one arc a pin, from its latest path: on the
# lane's sts_drops[6] at SS that is 457.3 ps against 435.4 ps for the
# earliest. Flat timing of the A0 databases read the lane's status outputs
# into the register copies 20.4 ps, and on later databases 33.5 ps, earlier
# at SS than the top's own sign-off (-1.0 and -1.2 ps flat with 30 ps asked
# here).
ECO_PARTITIONS           = $(PARTITIONS)
ECO_BOUNDARY_HOLD_MARGIN = 45
# B0 keeps 30 ps. At 45 ps its ECO put delay cells on 161 skid-register D
# pins that the elem_ready select path shares, and setup fell to -36.3 ps
# over three rounds; at 30 ps flat timing of B0 passed (hold +10.1 ps at SS
# and FF; Slew-Aware Partition Views, section 3)
ifeq ($(REVISION),B0)
ECO_BOUNDARY_HOLD_MARGIN = 30
endif
# Six rounds may edit, and setup repair aims 30 ps above zero: B0's rounds
# sized its elem_ready paths to +0.2 ps, and each reroute took back 25 to
# 46 ps (Closure Runs, section 17). A0 on the partition views with slew
# tables edited in four rounds after its first four on the earlier views
# (Slew-Aware Partition Views, section 3).
ECO_ROUNDS               = 6
ECO_SETUP_MARGIN         = 30

export SYNTH_PERIOD CORE_WIDTH CORE_MARGIN UTILIZATION GROWTH HOLD_BUFFER HOLD_BUFFERS TAP_DISTANCE \
       TOP_ROUTING_LAYER REVISION PLACE_DENSITY PLACE_PADDING SCAN_CHAINS SCAN_EXCLUDE \
       BLOCK_TT_LIBS BLOCK_GDS CLOCK_TRUNK

# -----------------------------------------------------------------------------
# View rules
# -----------------------------------------------------------------------------
# The layout stages wait for the abstracts alone. A view file is replaced
# only when its content changes, so timing views written again from a later
# database of the same partition leave the top's layout as it is; a stamp
# records the run. Both revisions read the same views, so they are built
# once before the revisions run side by side.
.DEFAULT_GOAL := synth
$(RESULTS)/1_synth.v: $(BLOCK_LEFS)
$(RESULTS)/6_final.gds: $(BLOCK_GDS)

.PHONY: views
views: $(BLOCK_LEFS) $(BLOCK_SS_LIBS) $(BLOCK_FF_LIBS) $(BLOCK_TT_LIBS)

define views
$(VIEWS)/$(1).stamp: build/$(1)/$(VIEW_STAGE_$(1)).odb constraints/$(1).sdc flow/top/views.tcl flow/top/abstract.py
	@mkdir -p $(VIEWS)
	for corner in ss tt ff; do \
	  PARTITION=$(1) CORNER=$$$$corner VIEWS=$(VIEWS) PARTITION_ODB=$$< \
	    PARTITION_SPEF=build/$(1)/$(VIEW_STAGE_$(1)).spef \
	    $$(OPENROAD) -log $(VIEWS)/$(1)_$$$$corner.log flow/top/views.tcl || exit 1; \
	done
	$$(PYTHON_EXE) flow/top/abstract.py $(VIEWS)/new/$(1).lef.raw $(VIEWS)/new/$(1).lef
	for file in $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib; do \
	  cmp -s $(VIEWS)/new/$$$$file $(VIEWS)/$$$$file || cp $(VIEWS)/new/$$$$file $(VIEWS)/$$$$file; \
	done
	touch $$@
$(VIEWS)/$(1).lef $(VIEWS)/$(1)_ss.lib $(VIEWS)/$(1)_tt.lib $(VIEWS)/$(1)_ff.lib: $(VIEWS)/$(1).stamp
endef
$(foreach partition,$(PARTITIONS),$(eval $(call views,$(partition))))

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The top's stream, abstract, timing view of each corner (each in a session
# of its own, as for the partitions), netlists with and without taps and
# fillers, parasitics, constraints by mode and pin order, and the netlists,
# parasitics and constraints of its partitions. The abstract is opened at
# the signal pins as a partition's is, and below M6 at the keep-out. The kit
# has one set of RC rules for every corner, so the one extraction of the
# final database is copied under the name of each corner. The folder is read
# back last.
HANDOFF          ?= build/handoff/$(REVISION)
# The block's own inputs are limited to 100 ps in its timing views (the
# partitions' 300 ps): with 300 ps at every input, the test_mode port's
# 211 um of wire to its one INVx1 read 492.6 ps there, and the input
# buffer input173 321.9 ps (views.tcl stops on any pin over its limit).
HANDOFF_INPUT_SLEWS ?= 5 25 50 75 100

.PHONY: handoff
handoff: $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	for corner in ss tt ff; do \
	  PARTITION=$(DESIGN) CORNER=$$corner VIEWS=$(HANDOFF)/logs PARTITION_ODB=$(RESULTS)/6_final.odb \
	    PARTITION_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=constraints/bfw_top_func.sdc \
	    VIEW_BLOCK_LIBS="$(BLOCK_SS_LIBS)" VIEW_SLEWS="$(HANDOFF_INPUT_SLEWS)" \
	    $(OPENROAD) -log $(HANDOFF)/logs/views_$$corner.log flow/top/views.tcl || exit 1; \
	  mv $(HANDOFF)/logs/new/$(DESIGN)_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	HANDOFF=$(HANDOFF) HANDOFF_ODB=$(RESULTS)/6_final.odb \
	  $(OPENROAD) -log $(HANDOFF)/logs/database.log flow/top/handoff_database.tcl
	$(PYTHON_EXE) flow/top/abstract.py $(HANDOFF)/logs/new/$(DESIGN).lef.raw $(HANDOFF)/logs/$(DESIGN)_pins_open.lef
	$(PYTHON_EXE) flow/top/handoff_keepout.py $(HANDOFF)/logs/$(DESIGN)_pins_open.lef $(HANDOFF)/logs/keepout.txt \
	  $(HANDOFF)/$(DESIGN).lef
	$(PYTHON_EXE) flow/top/pin_order.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_pins.txt
	for corner in ss tt ff; do \
	  cp $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN)_$$corner.spef || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp constraints/bfw_top_func.sdc constraints/bfw_top_shift.sdc $(HANDOFF)/
	for partition in $(PARTITIONS); do \
	  cp build/$$partition/6_final.v $(HANDOFF)/$$partition.v || exit 1; \
	  cp build/$$partition/6_final.spef $(HANDOFF)/$$partition.spef || exit 1; \
	  cp constraints/$$partition.sdc $(HANDOFF)/ || exit 1; \
	done
	HANDOFF=$(HANDOFF) OPENROAD="$(OPENROAD)" bash flow/top/handoff_check.sh
