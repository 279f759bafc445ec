# -----------------------------------------------------------------------------
# handoff_check_timing.tcl : hand-off timing view of one corner read back
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set handoff $::env(HANDOFF)
set corner  $::env(HANDOFF_CORNER)
set logs    $handoff/logs
set sdc     $handoff/${design}_func.sdc
set failed  0

proc fail {text} {
  puts "HANDOFF FAIL: $text"
  set ::failed 1
}

suppress_msg 1212

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
# Standard cells first: the first library read sets the units of the SDC.
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach lib $::env(SS_LIBS) {
  read_liberty [string map [list _SS_ _${tag}_] $lib]
}

# The SRAMs have a typical view alone
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Partitions and the block itself
foreach lib $::env(BLOCK_SS_LIBS) {
  read_liberty [string map [list _ss.lib _$corner.lib] $lib]
}
set library ${design}_$corner
read_liberty $handoff/$library.lib
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
  fail "$handoff/$library.lib has no cell $design"
  exit 1
}

# -----------------------------------------------------------------------------
# Liberty ports against netlist ports
# -----------------------------------------------------------------------------
set list [open $logs/${design}_ports.txt]
set supplies {}
foreach line [split [string trim [read $list]] "\n"] {
  lassign $line kind name
  if {$kind eq "supply"} {
    lappend supplies $name
  } else {
    set netlist($name) $kind
  }
}
close $list

foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus]} continue
  set liberty([get_name $pin]) [get_property $pin direction]
}

foreach name [lsort -dictionary [array names netlist]] {
  if {![info exists liberty($name)]} {
    fail "port $name of the netlist has no pin in $library"
  } elseif {$liberty($name) ne $netlist($name)} {
    fail "port $name is $netlist($name) in the netlist and $liberty($name) in $library"
  }
}
foreach name [lsort -dictionary [array names liberty]] {
  if {![info exists netlist($name)] && $name ni $supplies} {
    fail "pin $name of $library is no port of the netlist"
  }
}

# -----------------------------------------------------------------------------
# Block instance with the functional SDC
# -----------------------------------------------------------------------------
read_verilog $logs/${design}_instance.v
link_design ${design}_instance
read_sdc $sdc

# A bus bit without a pin group still exists in the view but has no arc,
# so every signal port needs an arc unless the netlist shows why not.
foreach arcs [$cell timing_arc_sets] {
  foreach end [list [$arcs from] [$arcs to]] {
    if {$end ne "NULL"} {
      set timed([$end name]) 1
    }
  }
}
set untimed {}
foreach name [lsort -dictionary [array names netlist]] {
  if {![info exists timed($name)] && [info exists liberty($name)]} {
    lappend untimed $name
  }
}
puts "HANDOFF: $library has [array size liberty] pins, [array size timed] of them with arcs"

# -----------------------------------------------------------------------------
# Netlist without physical cells with the functional SDC
# -----------------------------------------------------------------------------
read_verilog $handoff/$design.v
link_design $design
read_sdc $sdc
puts "HANDOFF: $design.v linked with [llength [get_cells *]] instances at the top level"

# A port may go without an arc when it is constant in this mode (case
# analysis or a tie cell) or when it is an input that drives nothing.
proc loads {name} {
  set count 0
  set pins [[sta::get_port_pin [get_ports $name]] connected_pin_iterator]
  while {[$pins has_next]} {
    if {![[$pins next] is_top_level_port]} {
      incr count
    }
  }
  $pins finish
  return $count
}

foreach name $untimed {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
  if {$value in {0 1}} {
    puts "HANDOFF: $name has no arc, constant $value"
  } elseif {$netlist($name) eq "input" && [loads $name] == 0} {
    puts "HANDOFF: $name has no arc, drives nothing"
  } else {
    fail "port $name has no timing arc in $library"
  }
}

if {$failed} {
  exit 1
}
puts "HANDOFF CHECK DONE"
