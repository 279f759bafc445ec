# -----------------------------------------------------------------------------
# place.tcl : repair and legal placement
# -----------------------------------------------------------------------------

set ::env(STAGE_IN) 4_2_scan.odb
source $::env(SCRIPTS_DIR)/load.tcl

estimate_parasitics -placement
repair_design

# Legal placement; mirroring, the stage database and its reports follow in a
# session of their own (mirror.tcl)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS)/4_3_legal.odb
