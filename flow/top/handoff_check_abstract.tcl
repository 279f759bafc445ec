# -----------------------------------------------------------------------------
# handoff_check_abstract.tcl : hand-off abstract and netlist read back
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set handoff $::env(HANDOFF)
set logs    $handoff/logs
set failed  0

proc fail {text} {
  puts "HANDOFF FAIL: $text"
  set ::failed 1
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_lef $handoff/$design.lef

# Timing views too, so that link reports any master without one
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
foreach lib [concat $::env(MACRO_LIBS) $::env(BLOCK_SS_LIBS)] {
  read_liberty $lib
}

read_verilog $handoff/${design}_physical.v
link_design $design

# -----------------------------------------------------------------------------
# Abstract pins
# -----------------------------------------------------------------------------
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$handoff/$design.lef has no macro $design"
  exit 1
}

set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set abstract($name) [$mterm getIoType]
  if {![llength [$mterm getMPins]]} {
    fail "pin $name has no shape in the abstract"
  }
}
if {![llength $supplies]} {
  fail "the abstract has no supply pin"
}

# -----------------------------------------------------------------------------
# Pin access and keep-out
# -----------------------------------------------------------------------------
# No obstruction may cover a signal pin on its own layer, and none may lie in
# a keep-out window of the final database on the window's layer.
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

foreach box [$master getObstructions] {
  lappend obstructions([[$box getTechLayer] getName]) $box
}

set covered 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {![info exists obstructions($layer)]} continue
      foreach box $obstructions($layer) {
        if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          incr covered
          break
        }
      }
    }
  }
}
if {$covered} {
  fail "$covered signal pin shapes lie under an obstruction of their layer"
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [open $logs/keepout.txt]
foreach line [split [string trim [read $keepout]] "\n"] {
  set layer [lindex $line 0]
  if {$layer eq "cells" || ![info exists obstructions($layer)]} continue
  set window [lmap value [lrange $line 1 4] {expr {round($value * $micron)}}]
  foreach box $obstructions($layer) {
    if {[overlaps $box {*}$window]} {
      fail "an obstruction on $layer lies in the keep-out [lrange $line 1 4]"
      break
    }
  }
}
close $keepout

# -----------------------------------------------------------------------------
# Abstract pins against netlist ports
# -----------------------------------------------------------------------------
foreach bterm [[ord::get_db_block] getBTerms] {
  set netlist([$bterm getName]) [$bterm getIoType]
}

foreach name [lsort -dictionary [array names abstract]] {
  if {![info exists netlist($name)]} {
    fail "pin $name of the abstract is no port of the netlist"
  } elseif {$netlist($name) ne $abstract($name)} {
    fail "pin $name is $abstract($name) in the abstract and $netlist($name) in the netlist"
  }
}
foreach name [lsort -dictionary [array names netlist]] {
  if {![info exists abstract($name)]} {
    fail "port $name of the netlist has no pin in the abstract"
  }
}

# -----------------------------------------------------------------------------
# Port list and an instance of the block
# -----------------------------------------------------------------------------
# The timing sessions compare the Liberty view with this port list and read
# the SDC against the instance, whose ports carry the names of the block's.
set list [open $logs/${design}_ports.txt w]
foreach name [lsort -dictionary [array names netlist]] {
  puts $list "[string tolower $netlist($name)] $name"
}
foreach name $supplies {
  puts $list "supply $name"
}
close $list

foreach name [array names netlist] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    lappend bits($bus) $bit
    set direction($bus) $netlist($name)
  } else {
    set direction($name) $netlist($name)
  }
}

set ports [lsort -dictionary [array names direction]]
set instance [open $logs/${design}_instance.v w]
puts $instance "module ${design}_instance ([join $ports {, }]);"
foreach port $ports {
  set range ""
  if {[info exists bits($port)]} {
    set sorted [lsort -integer $bits($port)]
    set range "\[[lindex $sorted end]:[lindex $sorted 0]\] "
  }
  puts $instance "  [string tolower $direction($port)] $range$port;"
}
set connections {}
foreach port $ports {
  lappend connections ".$port\($port\)"
}
puts $instance "  $design u_$design ([join $connections {, }]);"
puts $instance "endmodule"
close $instance

puts "HANDOFF: [array size abstract] signal pins and [llength $supplies] supply pins in the abstract,\
      [llength [[ord::get_db_block] getInsts]] instances linked"
if {$failed} {
  exit 1
}
puts "HANDOFF CHECK DONE"
