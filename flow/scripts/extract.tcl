# -----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database for the ECO
# -----------------------------------------------------------------------------

# A session of its own: extraction drops the router's patches, so this
# session writes the SPEF alone and never the database. EXTRACT_IN names the
# database (6_route.odb unless set), and the SPEF takes its name.
set ::env(STAGE_IN) [expr {[info exists ::env(EXTRACT_IN)] ? $::env(EXTRACT_IN) : "6_route.odb"}]
source $::env(SCRIPTS_DIR)/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/[file rootname $::env(STAGE_IN)].spef
