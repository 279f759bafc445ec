# -----------------------------------------------------------------------------
# handoff_database.tcl : hand-off netlists and keep-out of the final database
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set handoff $::env(HANDOFF)

read_db $::env(HANDOFF_ODB)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# With taps and fillers, for LVS and placement
write_verilog $handoff/${design}_physical.v

# Without them, for timing and equivalence: they have no Liberty view, so a
# timing tool would report every instance as an unknown cell.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
# The block's own routing obstructions and hard placement blockages, in um,
# which the abstract leaves open
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {$value / $::micron}]
  }
}

set windows [open $handoff/logs/keepout.txt w]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [$box getTechLayer] ne "NULL"} {
    puts $windows "[[$box getTechLayer] getName] [microns $box]"
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    puts $windows "cells [microns [$blockage getBBox]]"
  }
}
close $windows
