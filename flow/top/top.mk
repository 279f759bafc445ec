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
override RESULTS  = build/bfw_top$(if $(filter B0,$(REVISION)),/B0)

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# The partitions are hard blocks here, read as an abstract and a timing view
# per corner that are written from each partition's own database.
PARTITIONS        = inversion_lane analog_weights
PARTITION_STAGE  ?= 4_place
VIEWS             = build/views
BLOCK_LEFS        = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition).lef)
BLOCK_SS_LIBS     = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_ss.lib)
BLOCK_FF_LIBS     = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_ff.lib)
BLOCK_TT_LIBS     = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_tt.lib)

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
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Power grid
PDN_TCL           = flow/top/pdn.tcl

# Placement
PLACE_DENSITY     = 0.55
PLACE_PADDING     = 1

# Scan: three clk chains and one aclk chain of the top's own flops; the
# reset synchronizer stages stay plain flops
SCAN_CHAINS       = clk:20,21,22 aclk:23
SCAN_EXCLUDE      = _sync\.stage[1-4]

export SYNTH_PERIOD CORE_WIDTH CORE_MARGIN UTILIZATION GROWTH HOLD_BUFFER HOLD_BUFFERS TAP_DISTANCE \
       MIN_ROUTING_LAYER MAX_ROUTING_LAYER REVISION PLACE_DENSITY PLACE_PADDING SCAN_CHAINS SCAN_EXCLUDE \
       BLOCK_TT_LIBS

# -----------------------------------------------------------------------------
# View rules
# -----------------------------------------------------------------------------
# The stages keep their default goal; synthesis waits for every view.
.DEFAULT_GOAL := synth
$(RESULTS)/1_synth.v: $(BLOCK_LEFS) $(BLOCK_SS_LIBS) $(BLOCK_FF_LIBS) $(BLOCK_TT_LIBS)

$(VIEWS)/%.lef $(VIEWS)/%_ss.lib: build/%/$(PARTITION_STAGE).odb constraints/%.sdc flow/top/views.tcl
	@mkdir -p $(VIEWS)
	PARTITION=$* CORNER=ss VIEWS=$(VIEWS) PARTITION_ODB=$< PARTITION_SPEF=build/$*/$(PARTITION_STAGE).spef \
	  $(OPENROAD) -log $(VIEWS)/$*_ss.log flow/top/views.tcl

$(VIEWS)/%_ff.lib: build/%/$(PARTITION_STAGE).odb constraints/%.sdc flow/top/views.tcl
	PARTITION=$* CORNER=ff VIEWS=$(VIEWS) PARTITION_ODB=$< PARTITION_SPEF=build/$*/$(PARTITION_STAGE).spef \
	  $(OPENROAD) -log $(VIEWS)/$*_ff.log flow/top/views.tcl

$(VIEWS)/%_tt.lib: build/%/$(PARTITION_STAGE).odb constraints/%.sdc flow/top/views.tcl
	PARTITION=$* CORNER=tt VIEWS=$(VIEWS) PARTITION_ODB=$< PARTITION_SPEF=build/$*/$(PARTITION_STAGE).spef \
	  $(OPENROAD) -log $(VIEWS)/$*_tt.log flow/top/views.tcl
