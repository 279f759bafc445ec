# -----------------------------------------------------------------------------
# fill.tcl : filler after routing
# -----------------------------------------------------------------------------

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
