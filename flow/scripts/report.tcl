# -----------------------------------------------------------------------------
# report.tcl : stage figures for the run records
# -----------------------------------------------------------------------------

# Cell count, area, utilization over the core less macros, threshold
# voltage mix (taps left out) and slack, into reports/STAGE_figures.txt.
# Filler carries no logic and is left out of every figure.
proc report_figures {stage} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells  0
  set flops  0
  set taps   0
  set area   0.0
  set macros 0.0
  array set vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set name   [$master getName]
    if {[string match FILLER* $name]} continue
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
      continue
    }
    set area [expr {$area + $size}]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr cells
    if {[regexp {^(SDF|DFF)} $name]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      incr vt($flavour)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

  set file [open $::env(REPORTS)/${stage}_figures.txt w]
  puts $file "Figures of $::env(DESIGN) at $stage"
  puts $file [format "  %-28s %10d" "cells (taps left out)" $cells]
  puts $file [format "  %-28s %10d" "flops" $flops]
  puts $file [format "  %-28s %10d" "taps" $taps]
  puts $file [format "  %-28s %10.1f um2" "standard-cell area" $area]
  puts $file [format "  %-28s %10.1f um2" "core area" $core_area]
  puts $file [format "  %-28s %10.1f um2" "macro area" $macros]
  puts $file [format "  %-28s %10.1f %%" "utilization (less macros)" \
    [expr {100.0 * $area / ($core_area - $macros)}]]
  foreach flavour {L R SL} {
    puts $file [format "  %-28s %10d %5.1f %%" "${flavour}VT cells" $vt($flavour) \
      [expr {100.0 * $vt($flavour) / max($cells, 1)}]]
  }
  puts $file [format "  %-28s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "  %-28s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "  %-28s %10.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $file
  puts [exec cat $::env(REPORTS)/${stage}_figures.txt]
}
