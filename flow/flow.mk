# -----------------------------------------------------------------------------
# flow.mk : stage rules for one hardened level
# -----------------------------------------------------------------------------

# Run as: make -f flow/flow.mk LEVEL=inversion_lane place
LEVEL              ?= inversion_lane
LEVEL_MK           ?= flow/levels/$(LEVEL).mk

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

PLATFORM_DIR       := $(FLOW_HOME)/platforms/asap7
LIB_DIR            := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR            := $(PLATFORM_DIR)/lef

# The first threshold voltage gives the flops, ties and clock buffers.
VT_LIST            ?= L R SL
VT_FIRST           := $(word 1,$(VT_LIST))

# Standard cells at the slow corner (SS, 0.63 V, 100 C) and the fast one (FF)
SS_LIBS            := $(foreach vt,$(VT_LIST), \
                        $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                        $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
FF_LIBS            := $(foreach vt,$(VT_LIST), \
                        $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
                        $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)
DFF_LIB            := $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_FIRST)VT_SS_nldm_220123.lib

# The clock gate wrapper names the RVT cell, so RVT is always read.
ifeq ($(filter R,$(VT_LIST)),)
SS_LIBS            += $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FF_LIBS            += $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
endif

TECH_LEF           := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS          := $(foreach vt,$(sort $(VT_LIST) R),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells that the flow never picks: the platform's congested small cells, the
# flop without a scan twin, and flops other than the rising-edge Q-bar family.
DONT_USE           ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFL* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFASRHQNx1*

export PLATFORM_DIR LIB_DIR TECH_LEF CELL_LEFS SS_LIBS FF_LIBS DFF_LIB DONT_USE VT_FIRST VT_LIST

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

include $(LEVEL_MK)

# Macros: name them in MACROS, and their views are found in the platform.
# A level that holds hardened blocks adds their views in BLOCK_LEFS, and their
# timing views by corner in BLOCK_SS_LIBS and BLOCK_FF_LIBS.
BLOCK_LEFS         ?=
BLOCK_SS_LIBS      ?=
BLOCK_FF_LIBS      ?=
MACRO_LEFS         := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) $(BLOCK_LEFS)
MACRO_LIBS         := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

RESULTS            := build/$(LEVEL)
LOGS               := $(RESULTS)/logs
REPORTS            := $(RESULTS)/reports
SCRIPTS            := flow/scripts

export LEVEL DESIGN RTL SDC RESULTS REPORTS MACRO_LEFS MACRO_LIBS BLOCK_SS_LIBS BLOCK_FF_LIBS
export SCRIPTS_DIR  := $(SCRIPTS)
export PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Pinned thread count; two runs of four fit the shared machine.
THREADS            ?= 4
OPENROAD           := openroad -no_init -no_splash -exit -threads $(THREADS)
PYROAD             := openroad -python -no_splash -exit -threads $(THREADS)
export THREADS

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------

# A stage reruns when one of its own settings changes: each stage's values are
# kept in a file that is rewritten only when they differ.
SYNTH_SETTINGS     = $(DESIGN) $(RTL) $(SYNTH_PERIOD) $(VT_LIST) $(DONT_USE) $(MACROS) $(SYNTH_BLACKBOXES)
FLOORPLAN_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(UTILIZATION) $(GROWTH) \
                      $(HOLD_BUFFER) $(HOLD_BUFFERS) $(MACRO_HALO) $(BANK_CHANNEL) $(PORT_STRIP) $(BEAM_PIN_X) \
                      $(TAP_DISTANCE) $(SCAN_EXCLUDE) $(FLOORPLAN_PY)
PDN_SETTINGS       = $(PDN_TCL) $(PDN_SOURCES)
GLOBAL_SETTINGS    = $(PLACE_DENSITY) $(PLACE_PADDING)
SCAN_SETTINGS      = $(SCAN_CHAINS)
# Hold margin of the repair at global route: the ECO's (ECO_HOLD_MARGIN) and
# 5 ps for the change from global-route estimates to the routed extraction
ROUTE_HOLD_MARGIN ?= 15
# Further global-route adjustments by layer ("M2 0.5 M3 0.4"), over the 0.25
# of every signal layer, and the slew and capacitance margins (percent) of
# the design repair at global route
ROUTE_LAYER_ADJUSTMENTS ?=
ROUTE_SLEW_MARGIN  ?= 0
ROUTE_CAP_MARGIN   ?= 0
ROUTE_SETTINGS     = $(TOP_ROUTING_LAYER) $(ROUTE_HOLD_MARGIN) $(ROUTE_LAYER_ADJUSTMENTS) \
                      $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN)

define settings
$(RESULTS)/.$(1).settings: FORCE
	@mkdir -p $(RESULTS)
	@echo '$(strip $(2))' | cmp -s - $$@ || echo '$(strip $(2))' > $$@
endef
$(eval $(call settings,synth,$(SYNTH_SETTINGS)))
$(eval $(call settings,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call settings,pdn,$(PDN_SETTINGS)))
$(eval $(call settings,global,$(GLOBAL_SETTINGS)))
$(eval $(call settings,scan,$(SCAN_SETTINGS)))
$(eval $(call settings,route,$(ROUTE_SETTINGS)))

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan pdn global place cts route eco finish image ci clean script
.DELETE_ON_ERROR:

synth:     $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn:       $(RESULTS)/3_pdn.odb
global:    $(RESULTS)/4_2_scan.odb
place:     $(RESULTS)/4_place.odb $(RESULTS)/4_place.png
cts:       $(RESULTS)/5_cts.odb
route:     $(RESULTS)/6_route.odb
eco:       $(RESULTS)/6_eco.odb
finish:    $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.v: $(RTL) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script $(RESULTS)/.synth.settings
	@mkdir -p $(LOGS) $(REPORTS)
	yosys -c $(SCRIPTS)/synth.tcl -l $(LOGS)/1_synth.log > /dev/null
	@cat $(REPORTS)/synth_summary.txt

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v $(SCRIPTS)/floorplan.tcl $(FLOORPLAN_PY) \
                            $(SCRIPTS)/taps.py $(SCRIPTS)/scan_swap.py $(SCRIPTS)/pins.py \
                            $(RESULTS)/.floorplan.settings
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log $(SCRIPTS)/floorplan.tcl
	$(PYROAD) -log $(LOGS)/2_2_macros_pins.log $(FLOORPLAN_PY)
	$(PYROAD) -log $(LOGS)/2_3_taps.log $(SCRIPTS)/taps.py
	$(PYROAD) -log $(LOGS)/2_4_scan_swap.log $(SCRIPTS)/scan_swap.py

$(RESULTS)/3_pdn.odb: $(RESULTS)/2_floorplan.odb $(PDN_TCL) $(PDN_SOURCES) $(RESULTS)/.pdn.settings
	$(OPENROAD) -log $(LOGS)/3_pdn.log $(PDN_TCL)

$(RESULTS)/4_1_global.odb: $(RESULTS)/3_pdn.odb $(SDC) $(SCRIPTS)/load.tcl $(SCRIPTS)/global_place.tcl \
                          $(RESULTS)/.global.settings
	$(OPENROAD) -log $(LOGS)/4_1_global_place.log $(SCRIPTS)/global_place.tcl

$(RESULTS)/4_2_scan.odb: $(RESULTS)/4_1_global.odb $(SCRIPTS)/scan_stitch.py $(RESULTS)/.scan.settings
	$(PYROAD) -log $(LOGS)/4_2_scan_stitch.log $(SCRIPTS)/scan_stitch.py

$(RESULTS)/4_place.odb: $(RESULTS)/4_2_scan.odb $(SDC) $(SCRIPTS)/load.tcl $(SCRIPTS)/place.tcl \
                        $(SCRIPTS)/mirror.tcl $(SCRIPTS)/report.tcl
	$(OPENROAD) -log $(LOGS)/4_3_place.log $(SCRIPTS)/place.tcl
	MIRROR_STAGE=4_place $(OPENROAD) -log $(LOGS)/4_4_mirror.log $(SCRIPTS)/mirror.tcl

$(RESULTS)/%.png: $(RESULTS)/%.odb $(SCRIPTS)/image.tcl $(SCRIPTS)/image.py
	STAGE=$* $(OPENROAD) -log $(LOGS)/$*_image.log $(SCRIPTS)/image.tcl
	STAGE=$* klayout -zz -r $(SCRIPTS)/image.py
	rm -f $(RESULTS)/$*.boxes

$(RESULTS)/5_cts.odb: $(RESULTS)/4_place.odb $(SDC) $(SCRIPTS)/cts.tcl $(SCRIPTS)/trunk.tcl \
                      $(SCRIPTS)/mirror.tcl $(SCRIPTS)/report.tcl
	$(OPENROAD) -log $(LOGS)/5_cts.log $(SCRIPTS)/cts.tcl
	MIRROR_STAGE=5_cts $(OPENROAD) -log $(LOGS)/5_2_mirror.log $(SCRIPTS)/mirror.tcl

$(RESULTS)/6_0_global_route.odb: $(RESULTS)/5_cts.odb $(SDC) $(SCRIPTS)/route.tcl $(RESULTS)/.route.settings
	$(OPENROAD) -log $(LOGS)/6_route.log $(SCRIPTS)/route.tcl

$(RESULTS)/6_route.odb: $(RESULTS)/6_0_global_route.odb $(SCRIPTS)/detail_route.tcl
	$(OPENROAD) -log $(LOGS)/6_1_detail_route.log $(SCRIPTS)/detail_route.tcl

# The ECO times the routed database on its own extraction, then fixes slew,
# setup by sizing and buffering, hold with delay cells and clock slew by the
# drivers' size, routes the changed nets, and judges the result on a new
# extraction; up to ECO_ROUNDS rounds edit, and misses left after them fail
# the stage (eco.sh).
ECO_REPAIR         ?= 1
ECO_ROUNDS         ?= 2
ECO_HOLD_MARGIN    ?= 10
# Hold margin of paths from the output pins of a top's partitions, whose
# masters ECO_PARTITIONS names (eco.tcl); 0 for none
ECO_BOUNDARY_HOLD_MARGIN ?= 0
# Setup slack that the ECO's hold repair leaves at the paths it buffers, and
# that its setup repair aims at
ECO_HOLD_SETUP_MARGIN ?= 60
ECO_SETUP_MARGIN   ?= 0
ECO_PARTITIONS     ?=
ECO_CLOCK_SLEW     ?= 60
ECO_SKEW_PINS      ?=
ECO_SKEW_CELL      ?= BUFx2_ASAP7_75t_R
# Clock buffer that splits a long clock wire whose driver has no larger size
ECO_CLOCK_BUFFER   ?= BUFx8_ASAP7_75t_L
export ECO_REPAIR ECO_ROUNDS ECO_HOLD_MARGIN ROUTE_HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ECO_CLOCK_SLEW ECO_SKEW_PINS ECO_SKEW_CELL ECO_CLOCK_BUFFER \
       ECO_BOUNDARY_HOLD_MARGIN ECO_PARTITIONS ECO_HOLD_SETUP_MARGIN ECO_SETUP_MARGIN

$(RESULTS)/6_route.spef: $(RESULTS)/6_route.odb $(SCRIPTS)/extract.tcl
	$(OPENROAD) -log $(LOGS)/6_2_extract.log $(SCRIPTS)/extract.tcl

$(RESULTS)/6_eco.odb: $(RESULTS)/6_route.odb $(RESULTS)/6_route.spef $(SDC) $(SCRIPTS)/eco.tcl \
                      $(SCRIPTS)/eco.sh $(SCRIPTS)/extract.tcl $(SCRIPTS)/clock_slew.tcl
	OPENROAD="$(OPENROAD)" LOGS=$(LOGS) $(SCRIPTS)/eco.sh

$(RESULTS)/6_final.odb: $(RESULTS)/6_eco.odb $(SCRIPTS)/finish.tcl
	$(OPENROAD) -log $(LOGS)/7_finish.log $(SCRIPTS)/finish.tcl

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(SCRIPTS)/gds.py
	klayout -zz -r $(SCRIPTS)/gds.py

image: $(RESULTS)/$(or $(STAGE),4_place).png

# Constraints that match nothing, unconstrained endpoints, illegal macros and
# open supplies fail the check; OpenSTA only warns about the first.
ci: $(RESULTS)/4_2_scan.odb $(SCRIPTS)/ci_checks.tcl
	CHECK_STAGE=4_2_scan.odb $(OPENROAD) -log $(LOGS)/ci_checks.log $(SCRIPTS)/ci_checks.tcl
	@if grep -E "WARNING STA-[0-9]+.* not found" $(LOGS)/ci_checks.log; then \
	  echo "CI FAIL: a constraint matches nothing"; exit 1; fi

clean:
	rm -rf $(RESULTS)

# A script of one's own with the level's settings, for a look at a database:
# make -f flow/flow.mk LEVEL=analog_weights SCRIPT=look.tcl script
script:
	$(OPENROAD) $(SCRIPT)
