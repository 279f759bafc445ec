# -----------------------------------------------------------------------------
# global_place.tcl : port buffers and timing-driven global placement
# -----------------------------------------------------------------------------

set ::env(STAGE_IN) 3_pdn.odb
source $::env(SCRIPTS_DIR)/load.tcl

# The layer range is kept in the database, where later stages and the
# floorplan check read it
if {[info exists ::env(TOP_ROUTING_LAYER)]} {
  set top $::env(TOP_ROUTING_LAYER)
} else {
  set top $::env(MAX_ROUTING_LAYER)
}
set_routing_layers -signal M2-$top

# Synthesis buffers go, ports get their own
remove_buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_$::env(VT_FIRST)

global_placement -timing_driven \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  $::env(PLACE_PADDING) \
  -pad_right $::env(PLACE_PADDING)

# Port and repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(RESULTS)/4_1_global.odb
