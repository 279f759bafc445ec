# -----------------------------------------------------------------------------
# extract.tcl : parasitics of the routed database for the ECO
# -----------------------------------------------------------------------------

# A session of its own: extraction drops the router's patches, so this
# session writes the SPEF alone and never the database.
set ::env(STAGE_IN) 6_route.odb
source $::env(SCRIPTS_DIR)/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_route.spef
