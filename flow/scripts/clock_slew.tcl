# -----------------------------------------------------------------------------
# clock_slew.tcl : clock pin slew at TT for the ECO's judgement
# -----------------------------------------------------------------------------

# Sign-off judges clock slew at TT, so this session reads the typical
# Liberty alone; the ECO session itself has SS and FF loaded.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SS_LIBS) {
  read_liberty [string map {_SS_ _TT_} $lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(BLOCK_TT_LIBS)] ? $::env(BLOCK_TT_LIBS) : ""}] {
  read_liberty $lib
}

read_db $::env(RESULTS)/$::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Register and clock gate pins over the limit. Macros and partitions are
# judged against their own views' limits, as at sign-off.
set limit $::env(ECO_CLOCK_SLEW)
set over {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]

set file [open $::env(REPORTS)/6_eco_$::env(ECO_ROUND)_clock_slew.txt w]
puts $file [format "clock pins over %s ps at TT: %d, worst %.1f ps" $limit [llength $over] \
  [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]]
foreach entry $over {
  puts $file [format "  %-60s %6.1f" {*}$entry]
}
close $file
