# -----------------------------------------------------------------------------
# finish.tcl : final database, DEF, netlist and parasitics for the stream
# -----------------------------------------------------------------------------

set ::env(STAGE_IN)     6_eco.odb
set ::env(LOAD_CORNERS) "ss ff"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/report.tcl

# Database and DEF first: extraction drops the router's patches
write_db      $::env(RESULTS)/6_final.odb
write_def     $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# Timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
# Each corner gets the parasitics, and the constraints follow them: the port
# budgets count from the register nearest the mean clock arrival, picked
# from the arrivals as they stand when the SDC is read (as in eco.tcl)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_final_hold.txt
report_figures 6_final
