# -----------------------------------------------------------------------------
# route.tcl : global routing and repair
# -----------------------------------------------------------------------------

set ::env(STAGE_IN)     5_cts.odb
set ::env(LOAD_CORNERS) "ss ff"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5

# Layers: signals up to the level's top layer, clocks from M4
set bottom M2
set top    $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment $bottom-$top 0.25
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Design repair with the level's margins (percent of each limit)
proc repair_design_margins {} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
}

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------

global_route \
  -congestion_report_file $::env(REPORTS)/6_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
repair_design_margins
repair_timing -setup
# Setup repair removes buffers and hangs their loads on the driver ahead;
# slew and capacitance are repaired again after it
repair_design_margins

# Hold repair needs the delay cells here too: with buffers alone, the port
# paths that share a driver with a setup-critical load stayed 57 ps short.
# The margin lies above the ECO's own (ROUTE_HOLD_MARGIN in flow.mk): with 5 ps
# here, detailed routing left about 800 lane scan shift paths under the
# ECO's 10 ps, and their 852 hold buffers cost a reroute of the whole lane.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_figures 6_global_route
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS)/6_global_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS)/6_global_hold.txt
write_db $::env(RESULTS)/6_0_global_route.odb
