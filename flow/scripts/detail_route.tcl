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

# Filler in every gap, of each threshold voltage so that every implant finds
# its own, then the supplies again. Decap cells carry M1 inside and are left
# out, since they can break spacing to the routed wires.
set fillers {}
foreach vt $::env(VT_LIST) {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(RESULTS)/6_route.odb
