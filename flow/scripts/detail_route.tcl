# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and filler
# -----------------------------------------------------------------------------

set ::env(STAGE_IN) 6_0_global_route.odb
source $::env(SCRIPTS_DIR)/load.tcl

set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $::env(REPORTS)/6_route_drc.rpt \
  -verbose    1

write_db $::env(RESULTS)/6_1_detail_route.odb

source $::env(SCRIPTS_DIR)/fill.tcl

write_db $::env(RESULTS)/6_route.odb
