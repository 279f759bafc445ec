# -----------------------------------------------------------------------------
# clock_sinks.tcl : distance from each register clock pin to its leaf buffer
# -----------------------------------------------------------------------------
# A report, not a check. Reads the clock-tree stage of a level and lists,
# for every register clock pin on a leaf net of a trunk tap, the distance
# (x plus y) from the pin to the net's driver, in 20 um bins, and each pin
# over FAR_UM (default 60) with the nearest leaf buffer of the same tap.
# With CLOCK_SINKS_TRIAL=1 the far pins are then moved to that nearest
# leaf in the session (nothing is written) and the worst slacks at SS on
# placement parasitics are reported before and after.
#
#   make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 \
#     THREADS=1 SCRIPT=scripts/clock_sinks.tcl script

set ::env(STAGE_IN)     [expr {[info exists ::env(CLOCK_SINKS_STAGE)] ? $::env(CLOCK_SINKS_STAGE) : "5_cts.odb"}]
set ::env(LOAD_CORNERS) ss
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set far_um [expr {[info exists ::env(FAR_UM)] ? $::env(FAR_UM) : 60.0}]
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock_sinks: leaf net [$net getName] has no driver"
}

proc distance {a b} {
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / $::micron}]
}

# Leaf nets by tap (the tree builder names them clknet_..._leaf_..._TAP)
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_.*leaf_\d*_?(trunk_\w+_tap_\w+_net)$} [$net getName] -> tap]} {
    dict lappend leaves $tap $net
  }
}
if {![dict size $leaves]} {
  error "clock_sinks: no leaf net of a trunk tap in $::env(STAGE_IN)"
}

set bins {}
set sinks 0
set far {}
dict for {tap nets} $leaves {
  foreach net $nets {
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![string match *DFF* [[[$iterm getInst] getMaster] getName]] &&
          ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      set d [distance $iterm $driver]
      incr sinks
      dict incr bins [expr {int($d / 20) * 20}]
      if {$d > $far_um} {
        lappend far [list $iterm $net $tap $d]
      }
    }
  }
}

puts "clock_sinks: $sinks register clock pins on [llength [concat {*}[dict values $leaves]]] leaf nets"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "clock_sinks: %3d-%3d um %5d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}

# Nearest leaf buffer of the same tap for each far pin
set moves {}
foreach entry $far {
  lassign $entry iterm net tap d
  set best ""
  set near 1e30
  foreach candidate [dict get $leaves $tap] {
    set dd [distance $iterm [driver_of $candidate]]
    if {$dd < $near} {
      set near $dd
      set best $candidate
    }
  }
  puts [format "clock_sinks: far %.1f um %s on %s; nearest leaf %s at %.1f um" \
    $d [[$iterm getInst] getName] [$net getName] [$best getName] $near]
  lappend moves [list $iterm $best]
}

if {[info exists ::env(CLOCK_SINKS_TRIAL)] && $::env(CLOCK_SINKS_TRIAL)} {
  puts "clock_sinks: before the trial"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  puts "clock_sinks: after the trial"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
