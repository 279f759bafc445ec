# -----------------------------------------------------------------------------
# floorplan.tcl : outline sized from the synthesized area
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# Views and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SS_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

# Standard-cell and macro area of the netlist, and the macro inputs that will
# each need hold buffers
set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set macro_ins  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_ins
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Growth from scan, tree and repair, plus the hold buffers on macro inputs
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
set hold_area   [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $micron / $micron}]
set grown_area  [expr {$cell_area * $::env(GROWTH) + $macro_ins * $::env(HOLD_BUFFERS) * $hold_area}]
set free_area   [expr {$grown_area / $::env(UTILIZATION)}]

# One edge keeps its planned length (CORE_WIDTH or CORE_HEIGHT), the other
# takes the area, on whole sites and whole pairs of rows. A level that gives
# both, such as the top, keeps its outline.
set row_pair  0.54
set site      0.054
set core_area [expr {$free_area + $macro_area}]
set fixed_width  [expr {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""}]
set fixed_height [expr {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""}]
if {$fixed_width && $fixed_height} {
  set core_width  [expr {round($::env(CORE_WIDTH) / $site) * $site}]
  set core_height [expr {round($::env(CORE_HEIGHT) / $row_pair) * $row_pair}]
} elseif {$fixed_width} {
  set core_width  [expr {round($::env(CORE_WIDTH) / $site) * $site}]
  set core_height [expr {ceil($core_area / $core_width / $row_pair) * $row_pair}]
} else {
  set core_height [expr {round($::env(CORE_HEIGHT) / $row_pair) * $row_pair}]
  set core_width  [expr {ceil($core_area / $core_height / $site) * $site}]
}
set margin      $::env(CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts "Floorplan: cells [format %.1f $cell_area] um2, grown [format %.1f $grown_area] um2,\
      macros [format %.1f $macro_area] um2 with $macro_ins inputs"
puts "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um,\
      die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(RESULTS)/2_1_floorplan.odb
