# -----------------------------------------------------------------------------
# flat_timing.tcl : one corner and mode of the flat hierarchy
# -----------------------------------------------------------------------------
# Run by scripts/flat_timing.sh, one sta session for each corner and mode.

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set top        $::env(FLAT_TOP)
set reports    $::env(FLAT_REPORTS)
set path_count $::env(FLAT_PATHS)

set problems {}
set summary  $reports/summary.txt
file mkdir $reports
file delete -force $summary

proc problem {text} {
  lappend ::problems $text
  puts "FLAT FAIL: $text"
}

proc give_up {text} {
  problem $text
  puts "FLAT FAIL: $::corner $::mode stopped"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc      $::env(FLAT_SDC)

# Block parasitics as pairs of instance path and file
set block_spefs $::env(FLAT_BLOCK_SPEFS)

set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SRAM_LIBS) $::env(FLAT_CELL_LEFS) \
                     $netlists $top_spef $sdc] {
  if {![file readable $file]} { lappend missing $file }
}
foreach {instance file} $block_spefs {
  if {![file readable $file]} { lappend missing $file }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  give_up "missing [join $missing {, }]"
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The kit's timing groups on output pins, as the flow silences them
suppress_msg 1212

# Standard cells first: the SRAM views are in ns and pF, and the first
# library read sets the units in which the SDC is taken.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

proc library_names {} {
  set names {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend names [[$iterator next] name]
  }
  $iterator finish
  return $names
}

# The SRAMs have a typical view alone, read at both corners
set cell_libraries [library_names]
foreach lib $::env(FLAT_SRAM_LIBS) {
  read_liberty $lib
}
set sram_libraries {}
foreach name [library_names] {
  if {$name ni $cell_libraries} { lappend sram_libraries $name }
}

sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp -line {^\s*time 1ps$} $units] || ![regexp -line {^\s*capacitance 1fF$} $units]} {
  give_up "units are not ps and fF: [string map {"\n" " "} $units]"
}

# -----------------------------------------------------------------------------
# Netlists and link
# -----------------------------------------------------------------------------

# Cells without a view are listed below, so the linker's own warning on
# each of them is left out.
suppress_msg 198
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  give_up "link of $top failed"
}

# Taps and filler have no timing view and no connection. Any other cell
# without a Liberty view is a missing netlist or library.
set physical {}
foreach lef $::env(FLAT_CELL_LEFS) {
  set source [open $lef]
  set text [read $source]
  close $source
  foreach {match name} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+CORE\s+(?:SPACER|WELLTAP)\s*;} $text] {
    dict set physical $name 1
  }
}

set leaf_count 0
set physical_count 0
set unresolved {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr leaf_count
  if {[$instance liberty_cell] ne "NULL"} continue
  set cell [get_property $instance ref_name]
  if {[dict exists $physical $cell] && ![llength [get_pins -quiet -of_objects $instance]]} {
    incr physical_count
    continue
  }
  lappend unresolved "[get_full_name $instance] ($cell)"
}
puts "FLAT: $leaf_count leaf cells, $physical_count taps and filler without timing"
if {[llength $unresolved]} {
  give_up "[llength $unresolved] cells unresolved: [join [lrange $unresolved 0 9] {, }]"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A warning here is a net or pin of the SPEF that the netlist lacks, so the
# files do not belong together.
sta::redirect_string_begin
set failed [catch {
  read_spef $top_spef
  foreach {instance file} $block_spefs {
    read_spef -path $instance $file
  }
} message]
set spef_log [sta::redirect_string_end]
if {$failed} {
  give_up "parasitics not read: $message"
}
puts -nonewline $spef_log
set spef_warnings [regexp -all -line {^Warning} $spef_log]
if {$spef_warnings} {
  problem "$spef_warnings warnings while reading parasitics"
}

set annotation_file $reports/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set source [open $annotation_file]
set text [read $source]
close $source
if {![regexp -lineanchor {^Found (\d+) unannotated drivers\.\n(.*)^Found (\d+) partially unannotated drivers\.$} \
        $text -> unannotated listed partial]} {
  give_up "$annotation_file not parsed"
}

# A driver whose net reaches no other pin or port has nothing to extract:
# the tree's dummy loads, tie cells left unused and unread inputs.
set drivers [regexp -all -inline -line {^ \S+$} $listed]
if {[llength $drivers] != $unannotated} {
  give_up "$annotation_file counts $unannotated drivers and lists [llength $drivers]"
}
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

set unloaded 0
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      give_up "driver $name of $annotation_file not found"
    }
    set pin [sta::get_port_pin $port]
  }
  if {[wire_loads $pin] == 0} { incr unloaded }
}
puts "FLAT: $unannotated drivers without parasitics, $unloaded of them with no load"
if {$unannotated > $unloaded || $partial} {
  problem "[expr {$unannotated - $unloaded}] loaded drivers without parasitics, $partial partly annotated\
           ($annotation_file)"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDCs read the sign-off mode, and time ports against the mean clock
# arrival of the built tree.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The port budgets count from the mean arrival of the top's own registers,
# as at the top's sign-off (flat_reference.tcl): a copy of the SDC sources
# that file right after the SDC's helper.
set ::flat_partitions {}
foreach {instance file} $block_spefs {
  lappend ::flat_partitions $instance
}
set source [open $sdc]
set text [read $source]
close $source
set helper {^(\s*source\s+\S*/sdc\.tcl\s*)$}
if {[regexp -all -line $helper $text] != 1} {
  give_up "$sdc sources the clock arrival helper [regexp -all -line $helper $text] times, not once"
}
set reference [file normalize scripts/flat_reference.tcl]
if {![file readable $reference]} {
  give_up "missing $reference"
}
regsub -line $helper $text "\\1\nsource $reference" text
set flat_sdc $reports/[file tail $sdc]
set target [open $flat_sdc w]
puts -nonewline $target $text
close $target
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock insertion by level
# -----------------------------------------------------------------------------

# The latency of every register's active edge (midway between early and
# late, as the port budgets take it), by clock and by level: the top's own
# registers and those of each partition instance. SRAMs are no registers
# here and are left out.
set insertion_file $reports/insertion.rpt
set latency {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set first [lindex [split [sta::get_full_name $pin] /] 0]
  set level [expr {$first in $::flat_partitions ? $first : "top"}]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {name time} $corners {
      dict lappend latency [list $clock $level] [sta::time_sta_ui $time]
    }
  }
}
if {![dict size $latency]} {
  give_up "no register clock latency measured"
}
set target [open $insertion_file w]
puts $target "Clock insertion at $corner in $mode, ps: latency of each register's active edge"
puts $target [format "%-6s %-10s %8s %9s %9s %9s %9s" clock level registers min mean max skew]
foreach key [lsort [dict keys $latency]] {
  set values [dict get $latency $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $target [format "%-6s %-10s %8d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] $low $mean $high \
    [expr {$high - $low}]]
}
close $target

# OpenSTA takes the kit's clock gate through its rising edge only when its
# enable condition (ENA or SE) can be evaluated as true, and a case value on
# scan_en alone leaves it off. Shift therefore leaves scan_en free, so every
# gate passes the clock and both the scan and the functional capture paths
# are timed at the shift period, a superset of the shift mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  # scan_en itself stays high through the shift, as sign-off's case value
  # holds it, so its own paths get no hold check; the flow no longer pads
  # them. Their setup at the shift period keeps the endpoints constrained.
  set_false_path -hold -from [get_ports scan_en]
}

# The top's SDCs derate every cell by 5%. The SRAMs get the 10% that their
# partitions are signed off with, because their view is typical only.
foreach library $sram_libraries {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $library/*]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells $library/*]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set fields {slew cap fanout}
report_checks -path_delay max -group_path_count $path_count -fields $fields -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count $path_count -fields $fields -digits 1 > $reports/hold.rpt

set figures_file $reports/figures.rpt
report_worst_slack -max -digits 2 >  $figures_file
report_tns         -max -digits 2 >> $figures_file
report_worst_slack -min -digits 2 >> $figures_file
report_tns         -min -digits 2 >> $figures_file

set setup_file $reports/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file

# Paths between clk and aclk must carry the pin offset that the chip's tree
# may add, on top of the clocks' own uncertainty (Integration Notes,
# section 4), so the worst path of each direction and check is read for its
# inter-clock uncertainty.
set crossing_file $reports/crossings.txt
file delete $crossing_file
if {$mode eq "func"} {
  set offset $::env(FLAT_CLOCK_OFFSET)
  set target [open $crossing_file w]
  foreach {launch capture} {clk aclk aclk clk} {
    foreach {check delay least} [list setup max [expr {30 + $offset}] hold min [expr {8 + $offset}]] {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay]
      if {![llength $paths]} {
        give_up "no $check path from $launch to $capture"
      }
      set path [lindex $paths 0]
      set slack [format %.2f [sta::time_sta_ui [$path slack]]]
      set endpoint [get_full_name [$path pin]]
      set report $reports/crossing_${launch}_${capture}_$check.rpt
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -format full_clock \
        -digits 1 > $report
      set source [open $report]
      set text [read $source]
      close $source
      set lines [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+inter-clock uncertainty$} $text]
      if {[llength $lines] != 2} {
        problem "$check path from $launch to $capture has no inter-clock uncertainty ($report)"
      } elseif {abs([lindex $lines 1]) < $least} {
        problem "$check path from $launch to $capture has [lindex $lines 1] ps of uncertainty, less than $least ps\
                 with the $offset ps pin offset ($report)"
      }
      if {$slack < 0} { problem "$check slack $slack ps from $launch to $capture at $endpoint" }
      puts $target [format "%-6s %-6s %-6s %-8s %10s  %s" $corner $launch $capture $check $slack $endpoint]
    }
  }
  close $target
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set source [open $figures_file]
set text [read $source]
close $source
set number {(-?[0-9]+\.[0-9]+)}
foreach {key pattern} [list setup_wns "^worst slack max $number\$" setup_tns "^tns max $number\$" \
                            hold_wns  "^worst slack min $number\$" hold_tns  "^tns min $number\$"] {
  if {![regexp -line $pattern $text -> value]} {
    give_up "$key not found in $figures_file"
  }
  set figure($key) $value
}

# An empty report means that every endpoint is constrained
set source [open $setup_file]
set lines [split [string trimright [read $source]] "\n"]
close $source
set unconstrained 0
set endpoints {}
foreach line $lines {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend endpoints $endpoint
  } elseif {[string trim $line] ne ""} {
    give_up "line not parsed in $setup_file: $line"
  }
}
if {$unconstrained != [llength $endpoints]} {
  give_up "$setup_file counts $unconstrained endpoints and lists [llength $endpoints]"
}

if {$figure(setup_wns) < 0} { problem "setup slack $figure(setup_wns) ps" }
if {$figure(hold_wns)  < 0} { problem "hold slack $figure(hold_wns) ps" }
if {$unconstrained} {
  problem "$unconstrained unconstrained endpoints: [join [lrange $endpoints 0 4] {, }]"
}

# -----------------------------------------------------------------------------
# Summary row
# -----------------------------------------------------------------------------

set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
set target [open $summary w]
puts $target [format "%-6s %-6s %10s %10s %10s %10s %13s  %s" $corner $mode \
  $figure(setup_wns) $figure(setup_tns) $figure(hold_wns) $figure(hold_tns) $unconstrained $result]
close $target

puts "FLAT $result: $corner $mode setup $figure(setup_wns) ps, hold $figure(hold_wns) ps"
exit [expr {$result eq "PASS" ? 0 : 1}]
