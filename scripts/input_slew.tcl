# -----------------------------------------------------------------------------
# input_slew.tcl : the top's inputs at the hand-off input slew
# -----------------------------------------------------------------------------
# INPUT_SLEW_ODB=build/bfw_top/6_final.odb INPUT_SLEW_SPEF=build/bfw_top/6_final.spef \
#   make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk \
#   SCRIPT=scripts/input_slew.tcl script
#
# The database is timed at SS as the hand-off views are written (views.tcl):
# the functional SDC without its driving cells, and INPUT_SLEW ps (300 unless
# set) at every data input. Each input port gets a line with its first pins
# inside (the loads of the port's net), the worst slew there against the
# pin's limit (printed where it is exceeded), the Manhattan distance from
# the port's pin to that pin, and what the port drives now: a buffer, a delay
# cell, logic or a partition pin. The result is INPUT SLEW PASS only if no pin of the
# whole design is over its limit; a port whose first pin is over its limit
# is listed as OVER. The table goes to INPUT_SLEW_OUT (input_slew.txt in the
# database's folder unless set).

set odb_file  $::env(INPUT_SLEW_ODB)
set spef_file $::env(INPUT_SLEW_SPEF)
set slew      [expr {[info exists ::env(INPUT_SLEW)] ? $::env(INPUT_SLEW) : 300}]
set out_file  [expr {[info exists ::env(INPUT_SLEW_OUT)] ? $::env(INPUT_SLEW_OUT) \
                       : "[file dirname $odb_file]/input_slew.txt"}]

proc fail {message} {
  puts "INPUT SLEW FAIL: $message"
  exit 1
}
foreach file [list $odb_file $spef_file $::env(SDC)] {
  if {![file exists $file]} { fail "no file $file" }
}

# -----------------------------------------------------------------------------
# Views, database, parasitics and constraints, as views.tcl reads them
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(BLOCK_SS_LIBS)] {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set read {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [string match fakeram* $master] && $master ni $read} {
    read_liberty $::env(LIB_DIR)/$master.lib
    lappend read $master
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef_file

source [file join [file dirname [info script]] handoff_slew.tcl]
set sdc [file join [file dirname $out_file] input_slew.sdc]
handoff_sdc $::env(SDC) $sdc
set ::clock_tree_built 1
set ::PARTITION_VIEWS 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set data_inputs [all_inputs -no_clocks]
if {![llength $data_inputs]} { fail "no data inputs" }
set_input_transition $slew $data_inputs

# -----------------------------------------------------------------------------
# Each input port and its first pins inside
# -----------------------------------------------------------------------------
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value]} { fail "no slew at [get_full_name $pin]" }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
# Limits of the pins over their limit, from the checker's own table
if {[catch {slew_violators [file join [file dirname $out_file] input_slew_violators.txt]} violators]} {
  fail $violators
}
proc pin_limit {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::violators $name]} {
    return [lindex [dict get $::violators $name] 0]
  }
  return ""
}

set lines {}
set over_ports {}
foreach port $data_inputs {
  set name  [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no pin of port $name in the database" }
  set net [$bterm getNet]
  lassign [centre [$bterm getBBox]] px py
  set worst ""
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} { fail "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
    set value  [pin_slew $pin]
    set limit  [pin_limit $pin]
    lassign [centre [$iterm getBBox]] ix iy
    set distance [expr {(abs($ix - $px) + abs($iy - $py)) / $micron}]
    set over   [expr {$limit ne "" && $value > $limit}]
    if {$worst eq "" || $over > [lindex $worst 6] || ($over == [lindex $worst 6] && $value > [lindex $worst 1])} {
      set kind [expr {[$master isBlock] ? "partition" : [string match BUF* [$master getName]] ? "buffer"
                      : [string match HB* [$master getName]] ? "delay" : "logic"}]
      set worst [list [get_full_name $pin] $value [expr {$limit eq "" ? "-" : $limit}] $distance [$master getName] $kind $over]
    }
  }
  if {$worst eq ""} {
    lappend lines [format "%-28s %-48s" $name "no load"]
    continue
  }
  lassign $worst pin value limit distance master kind over
  set loads [llength [$net getITerms]]
  set verdict [expr {$over ? "OVER" : "ok"}]
  if {$verdict eq "OVER"} { lappend over_ports $name }
  lappend lines [format "%-28s %-48s %-24s %-9s %5d %8.1f %8s %8.1f  %s" \
    $name $pin $master $kind $loads $value $limit $distance $verdict]
}

# Every pin of the design, with the inputs at the slew
set over_pins [dict size $violators]

set file [open $out_file w]
puts $file "# input_slew.tcl on $odb_file with $spef_file, SS, $slew ps at every data input"
puts $file "# port, worst first pin, its cell, kind, loads, slew ps, limit ps, distance um (port to pin, Manhattan), verdict"
puts $file [join $lines "\n"]
puts $file "# ports over: [llength $over_ports] ([join $over_ports { }]); pins over their limit anywhere: $over_pins"
close $file
puts "input_slew: [llength $data_inputs] data inputs at $slew ps; table in $out_file"
foreach line $lines {
  if {[string match *OVER $line]} { puts $line }
}
if {[llength $over_ports] || $over_pins} {
  puts "pins over their limit: [join [dict keys $violators] { }]"
  fail "[llength $over_ports] ports with a first pin over its limit, $over_pins pins over their limit"
}
puts "INPUT SLEW PASS: [llength $data_inputs] data inputs at $slew ps, no pin over its limit"
