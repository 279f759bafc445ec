# -----------------------------------------------------------------------------
# views.tcl : partition abstract and timing view for one corner
# -----------------------------------------------------------------------------
# PARTITION, CORNER (ss, tt or ff), PARTITION_ODB, PARTITION_SPEF and VIEWS
# from top.mk; the views go to VIEWS/new first.

set partition $::env(PARTITION)
set corner    $::env(CORNER)
set views     $::env(VIEWS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------
# Each view is written in a session of its own corner. With several corners
# loaded, every view would get the slow clock-to-output and hide hold misses.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
foreach lib $::env(SS_LIBS) {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}

read_db $::env(PARTITION_ODB)

# Hardened blocks inside have a view of each corner
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  foreach lib $::env(VIEW_BLOCK_LIBS) {
    read_liberty [string map [list _ss.lib _$corner.lib] $lib]
    set read([file rootname [file tail [string map {_ss.lib .lib} $lib]]]) 1
  }
}

# The SRAMs have one typical view
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![info exists read($master)]} {
    read_liberty $::env(LIB_DIR)/$master.lib
    set read($master) 1
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The partition's own SDC less its port drivers: a driving cell on the
# clock port would be counted into every arc of the view.
set source [open [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/$partition.sdc"}]]
set text   [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  lappend kept $line
}
file mkdir $views
set sdc $views/${partition}_${corner}_views.sdc
set target [open $sdc w]
puts $target [join $kept "\n"]
close $target
# Parasitics before the constraints, whose port budgets count from the
# register nearest the mean clock arrival as it stands when they are read
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PARTITION_SPEF)]} {
  read_spef $::env(PARTITION_SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
# The SDC's flow-only exceptions (scan_en untimed, SRAM hold allowance) stay
# out of the views
set ::PARTITION_VIEWS 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Merge of the models
# -----------------------------------------------------------------------------
# CHECKS hold one model written at each input slew of SLEWS, and DELAYS the
# same model written without derates. All must match line for line but for
# the numbers of value tables. A scalar check value (setup, hold, recovery,
# removal) becomes a table over the constrained pin's transition at SLEWS,
# from CHECKS; every other value comes from DELAYS, and must be the same in
# each of CHECKS. SHIFTS(PIN,setup) and SHIFTS(PIN,hold) give, for each
# slew, what the partition's derates add to the pin's setup and recovery or
# hold and removal values. Each input pin but the supply pins gets the last
# slew as its max_transition.
proc merge_views {checks delays slews shifts_name out} {
  upvar $shifts_name shifts
  set files [concat $checks [list $delays]]
  set n 0
  foreach file_name $files {
    set file [open $file_name]
    set lines($n) [split [read $file] "\n"]
    close $file
    if {[llength $lines($n)] != [llength $lines(0)]} {
      error "merge_views: $file_name and [lindex $files 0] differ in length"
    }
    incr n
  }
  set limit [lindex $slews end]
  set kept {}
  set type ""
  set pin ""
  set limited 0
  set tables 0
  set template 0
  set count [llength $lines(0)]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines(0) $i]
    if {!$template && [regexp {^(\s*)lu_table_template\s*\(} $line -> indent]} {
      lappend kept "${indent}lu_table_template(input_slew) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  index_1(\"[join $slews {, }]\");" "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} { set type "" }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    if {[regexp {^\s*bus\s*\(} $line]} { set pin "" }
    set values {}
    for {set k 0} {$k < $n - 1} {incr k} {
      lappend values [lindex $lines($k) $i]
    }
    set delay [lindex $lines([expr {$n - 1}]) $i]
    if {[llength [lsort -unique $values]] > 1
        || ($delay ne $line && !([regexp {^\s*values\s*\(} $delay] && [regexp {^\s*values\s*\(} $line]))} {
      error "merge_views: the models differ outside a check table at line [expr {$i + 1}]:\n[join $values \n]\n$delay"
    }
    set line $delay
    # A scalar check value and the values line after it
    if {[regexp {^(\s*)(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*$} $line -> indent edge]
        && [regexp {^(setup|hold|recovery|removal)_} $type]} {
      set side [expr {[regexp {^(setup|recovery)_} $type] ? "setup" : "hold"}]
      if {![info exists shifts($pin,$side)]} {
        error "merge_views: no derate shift for $side values of $pin"
      }
      set numbers {}
      for {set k 0} {$k < $n - 1} {incr k} {
        set next [lindex $lines($k) [expr {$i + 1}]]
        if {![regexp {^\s*values\s*\(\s*"([^",]+)"\s*\)\s*;\s*$} $next -> number]} {
          error "merge_views: no scalar value after line [expr {$i + 1}] of [lindex $files $k]"
        }
        lappend numbers [format %.5f [expr {$number + [lindex $shifts($pin,$side) $k]}]]
      }
      lappend kept "${indent}${edge}_constraint(input_slew) \{" \
        "${indent}  values(\"[join $numbers {, }]\");"
      incr tables
      incr i
      continue
    }
    lappend kept $line
    if {$pin ni {"" VDD VSS} && ![info exists seen($pin)]
        && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend kept "${indent}max_transition : $limit;"
      incr limited
      set seen($pin) 1
    }
  }
  if {!$template || $limited == 0 || $tables == 0} {
    error "merge_views: template $template, $limited input pins, $tables tables in [lindex $files 0]"
  }
  set file [open $out w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  file delete {*}$files
  puts "merge_views: $out, $tables check tables over [join $slews {, }] ps, $limited input pins limited to $limit ps"
}

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------
set new $views/new
file mkdir $new
# A timing model gives each input pin one scalar setup and hold value, taken
# at the slew that its data inputs see in the session. Flat timing of A0
# found the lanes' inputs driven at up to 356 ps at SS, which the views
# neither limited nor charged to the lanes' input cells (setup -6.8 ps flat
# where the top read +32.5 ps). So the model is written once at each of
# several slews, and each check value becomes a table over the data pin's
# transition; each input pin takes the last slew as its limit, which the
# top's repair and its sign-off then hold. The cells behind the pins allow
# 320 ps, but the partitions' input wires add to the slew (up to 331.8 ps at
# a hold buffer of the analog partition with 320 ps at its pin), so the
# limit is 300 ps and the session stops if any pin inside is then over its
# own limit. Clock ports keep an ideal edge.
#
# The top derates the view's delay arcs as cells, but not its check values,
# which hold the partition's own clock and data paths: those models are
# written under the partition's derates (5%, 10% on SRAMs), as in its own
# sign-off, and the delay arcs from a model without them.
set slews [expr {[info exists ::env(VIEW_SLEWS)] ? $::env(VIEW_SLEWS) : {5 40 80 160 300}}]
#
# write_timing_model leaves derates out of every value (a trial with 0.5
# early and 2.0 late on the lane changed none), while the top derates the
# view's delay arcs as cells but not its check values, which hold the
# partition's own capture clock and data paths. So each input pin's check
# values are shifted by what the sign-off rules' 5% derates take from its
# worst slack here: the capture clock early and the data late for setup,
# the capture clock late and the data early for hold. The launch side (the
# port budget's reference register) is left underated, since at the top the
# launching register is the top's own. On the lane's cfg_lambda[12] at 5 ps
# this was 45.1 ps of setup and 42.1 ps of hold with all paths derated.
proc port_slacks {ports side} {
  set slacks {}
  foreach port $ports {
    set slack [get_property $port [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
  }
  return $slacks
}
set data_inputs [all_inputs -no_clocks]
set checks {}
unset_timing_derate
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set file $new/${partition}_$corner.lib.$slew
  write_timing_model -library_name ${partition}_$corner -cell_name $partition $file
  lappend checks $file
  set plain(setup) [port_slacks $data_inputs setup]
  set plain(hold)  [port_slacks $data_inputs hold]
  set_timing_derate -clock -early 0.95
  set_timing_derate -data -late 1.05
  set derated(setup) [port_slacks $data_inputs setup]
  unset_timing_derate
  set_timing_derate -clock -late 1.05
  set_timing_derate -data -early 0.95
  set derated(hold) [port_slacks $data_inputs hold]
  unset_timing_derate
  foreach side {setup hold} {
    foreach port $data_inputs a $plain($side) b $derated($side) {
      set shift [expr {$a eq "" || $b eq "" ? 0.0 : $a - $b}]
      if {$shift < 0} {
        error "views: derates raise the $side slack of [get_full_name $port] ($a to $b)"
      }
      lappend shifts([get_full_name $port],$side) $shift
    }
  }
}
foreach side {setup hold} {
  set worst 0.0
  foreach key [array names shifts *,$side] {
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$shifts($key)])}]
  }
  puts "views: derates add up to [format %.1f $worst] ps to $side values"
}
# Slew inside the partition with its inputs at the limit
report_check_types -max_slew -violators
set over [sta::max_slew_violation_count]
if {$over != 0} {
  error "views: $over pins inside $partition over their slew limit with the inputs at [lindex $slews end] ps"
}
set_input_transition [lindex $slews 0] $data_inputs
set delays $new/${partition}_$corner.lib.delays
write_timing_model -library_name ${partition}_$corner -cell_name $partition $delays
merge_views $checks $delays $slews shifts $new/${partition}_$corner.lib
if {$corner ne "ss"} {
  exit
}

# abstract.py turns the raw abstract into the one the top reads
write_abstract_lef -bloat_occupied_layers $new/$partition.lef.raw
