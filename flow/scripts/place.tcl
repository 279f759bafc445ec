# -----------------------------------------------------------------------------
# place.tcl : repair, legal placement and placed timing
# -----------------------------------------------------------------------------

set ::env(STAGE_IN) 4_2_scan.odb
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/report.tcl

estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(RESULTS)/4_place.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_figures 4_place
