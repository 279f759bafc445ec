# -----------------------------------------------------------------------------
# handoff_slew.tcl : the top timed as its hand-off views are written
# -----------------------------------------------------------------------------
# Sourced by scripts/input_slew.tcl and eco/input_buffers.tcl.
#
# handoff_sdc IN OUT writes the SDC IN less its set_driving_cell lines to
# OUT, as views.tcl does: the views take the input slew from the user of the
# block, so the SDC's driving cells stay out.
proc handoff_sdc {in out} {
  set source [open $in]
  set kept {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    lappend kept $line
  }
  close $source
  set target [open $out w]
  puts $target [join $kept "\n"]
  close $target
}

# slew_violators FILE writes report_check_types -max_slew -violators to FILE
# and returns a dict of pin name to {limit slew} in ps. A line of the table
# that is not understood, or a count that differs from the checker's own,
# is an error.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set violators [dict create]
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^max slew\s*$} $line] || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack\s*$} $line]} continue
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
      dict set violators $pin [list $limit $value]
      continue
    }
    close $source
    error "slew_violators: line not understood in $file: $line"
  }
  close $source
  set count [sta::max_slew_violation_count]
  if {$count != [dict size $violators]} {
    error "slew_violators: $count pins over their limit, [dict size $violators] in $file"
  }
  return $violators
}
