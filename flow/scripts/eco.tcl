# -----------------------------------------------------------------------------
# eco.tcl : one ECO round on the routed database
# -----------------------------------------------------------------------------
# eco.sh runs the rounds: each one times its input on its own extraction,
# writes REPORTS/6_eco_ROUND.status (clean, edited or failed) and, when it
# edits, the routed 6_eco_ROUND.odb. A round that finds nothing to fix writes
# no database; the last round allowed may not edit, so a level whose misses
# survive every round fails the stage rather than passing them on.

set round $::env(ECO_ROUND)
set ::env(STAGE_IN)     $::env(ECO_IN)
set ::env(LOAD_CORNERS) "ss ff"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/report.tcl

# The extraction comes before the constraints: the port budgets count from
# the register nearest the mean clock arrival, which the SDC picks from the
# arrivals as they stand when it is read. Read after it, the lane's FF
# reference came 12.5 ps later than sign-off's, which extracts first.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set margin  $::env(ECO_HOLD_MARGIN)
set slew    $::env(ECO_CLOCK_SLEW)

# Paths from a partition's output pins, whose hold this session reads
# better than flat timing does, must meet ECO_BOUNDARY_HOLD_MARGIN at the top:
# the partition's timing view has one arc a pin, and flat timing of the A0
# databases read the lane's status outputs into the register copies 20.4 ps
# earlier at SS than the top's own sign-off did.
set boundary_margin $::env(ECO_BOUNDARY_HOLD_MARGIN)
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [expr {[info exists ::env(ECO_PARTITIONS)] ? $::env(ECO_PARTITIONS) : ""}]} {
    lappend partitions [get_cells [$inst getName]]
  }
}
if {$boundary_margin > 0 && ![llength $partitions]} {
  error "ECO: ECO_BOUNDARY_HOLD_MARGIN set, but no instance of ECO_PARTITIONS"
}
if {$boundary_margin > 0} {
  set boundary [list -through [get_pins -of_objects $partitions -filter "direction == output"]]
}

# Endpoints of the paths under the margin, each with the delay it lacks
proc hold_short {margin args} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $margin {*}$args]
  # The paths are read before anything else: a setup query or an edit
  # leaves the path objects stale, and reading one then crashed the tool
  lmap path $ends {
    list [get_property $path endpoint] [expr {$margin - [get_property $path slack]}] \
      [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  }
}

proc eco_status {status} {
  set file [open $::env(REPORTS)/6_eco_$::env(ECO_ROUND).status w]
  puts $file $status
  close $file
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_eco_${round}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_eco_${round}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco_${round}_electrical.txt

# -----------------------------------------------------------------------------
# Judgement of the input
# -----------------------------------------------------------------------------

# What this stage is written to fix: setup and hold at SS and FF, data slew
# and capacitance against the Liberty limits, and clock slew over
# ECO_CLOCK_SLEW at TT, where sign-off judges it
set misses {}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < 0} {
  lappend misses [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend misses [format "hold WNS %.1f ps" $hold_wns]
}
if {$boundary_margin > 0} {
  set short [hold_short $boundary_margin {*}$boundary]
  if {[llength $short]} {
    lappend misses "[llength $short] boundary hold endpoints under $boundary_margin ps"
  }
}
set electrical [sta::max_slew_violation_count]
if {$electrical} {
  lappend misses "$electrical slew violations"
}
set electrical [sta::max_capacitance_violation_count]
if {$electrical} {
  lappend misses "$electrical capacitance violations"
}
# Clock slew at TT comes from clock_slew.tcl, a session of its own
set clock_file $reports/6_eco_${round}_clock_slew.txt
if {![file readable $clock_file]} {
  error "ECO: $clock_file missing"
}
set source [open $clock_file]
set clock_line [gets $source]
close $source
if {![regexp {^clock pins over \S+ ps at TT: (\d+), worst (\S+) ps$} $clock_line -> clock_pins clock_worst]} {
  error "ECO: $clock_file not parsed: $clock_line"
}
if {$clock_pins} {
  lappend misses "$clock_pins clock pins over $slew ps at TT, worst $clock_worst ps"
}

# Markers that the detailed route of the input left: its own report, the
# routed stage's for round 1 and the round before's after it
proc router_markers {file} {
  if {![file readable $file]} {
    error "ECO: router report $file missing"
  }
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set markers {}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set srcs [split [string trim $text]]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $srcs [list $x0 $y0 $x1 $y1] $layer]
    } elseif {[string trim $line] ne ""} {
      error "ECO: router report line not parsed: $line"
    }
  }
  return $markers
}
set marker_file [expr {$::env(ECO_IN) eq "6_route.odb" ? "$reports/6_route_drc.rpt" : "$reports/6_eco_drc.rpt"}]
set markers [router_markers $marker_file]
if {[llength $markers]} {
  lappend misses "[llength $markers] router markers"
}
puts "ECO round $round on $::env(ECO_IN): [expr {[llength $misses] ? [join $misses {; }] : {clean}}]"

if {![llength $misses] || !$::env(ECO_REPAIR)} {
  # A level with ECO_REPAIR = 0 is only timed here and passes through
  eco_status clean
  report_figures 6_eco_$round
  exit
}
if {$round > $::env(ECO_ROUNDS)} {
  eco_status failed
  report_figures 6_eco_$round
  puts "ECO: misses remain after $::env(ECO_ROUNDS) rounds: [join $misses {; }]"
  exit
}

# The global router follows every edit from here on, so that the changed
# nets get new guides
set bottom M2
set top    $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -start_incremental

# Masters before the edits, so that new and resized cells can be found
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set drivers {}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# A clock net whose sinks see more than ECO_CLOCK_SLEW at the slow corner
# gets its driver one size up, a clock gate within its own family.
set upsize {
  BUFx4_ASAP7_75t   BUFx8_ASAP7_75t
  BUFx8_ASAP7_75t   BUFx12_ASAP7_75t
  BUFx12_ASAP7_75t  BUFx16f_ASAP7_75t
  ICGx1_ASAP7_75t   ICGx2_ASAP7_75t
  ICGx2_ASAP7_75t   ICGx3_ASAP7_75t
  ICGx3_ASAP7_75t   ICGx4_ASAP7_75t
}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $slew} continue
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst   [get_cells -of_objects $driver]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(.*_ASAP7_75t)_(\S+)$} $master -> family vt]} continue
  if {![dict exists $upsize $family]} continue
  dict set drivers [get_full_name $inst] [dict get $upsize $family]_$vt
}
dict for {name master} $drivers {
  puts "clock slew: $name to $master"
  replace_cell [get_cells $name] $master
}

# A pin over the limit at TT whose driver has no larger size hangs at the
# end of a long wire, where a larger driver no longer helps (a register
# 87 um from its leaf buffer can read over 100 ps at TT behind a BUFx16f).
# The pins of such a net that are over the limit get a clock buffer of
# their own, halfway between the driver and their centre, which splits the
# wire in two.
set far {}
set source [open $clock_file]
gets $source
while {[gets $source line] >= 0} {
  if {![regexp {^\s+(\S+)\s+[0-9.]+$} $line -> name]} {
    error "ECO: $clock_file line not parsed: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ECO: clock pin $name of $clock_file matches [llength $pin] pins"
  }
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst   [get_cells -of_objects $driver]
  if {[dict exists $drivers [get_full_name $inst]]} continue
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {[regexp {^(.*_ASAP7_75t)_(\S+)$} $master -> family vt] && [dict exists $upsize $family]} continue
  dict lappend far [get_full_name $net] [list $pin [get_full_name $inst]]
}
close $source
set micron [$block getDbUnitsPerMicron]
set split 0
dict for {net_name entries} $far {
  set pins [lmap entry $entries { lindex $entry 0 }]
  lassign [[$block findInst [lindex $entries 0 1]] getLocation] dx dy
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {($dx + $x / [llength $pins]) / 2.0 / $micron}]
  set y [expr {($dy + $y / [llength $pins]) / 2.0 / $micron}]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name eco${round}_clock_$split -net_name eco${round}_clock_net_$split
  puts "clock slew: [llength $pins] pins of $net_name behind a $::env(ECO_CLOCK_BUFFER) at\
        ([format %.3f $x], [format %.3f $y])"
  incr split
}

# -----------------------------------------------------------------------------
# Useful skew
# -----------------------------------------------------------------------------

# A clock pin listed in ECO_SKEW_PINS gets a buffer of its own, so that a
# clock gate whose enable comes late sees its clock later; hold repair below
# then takes care of the registers behind it.
set skewed 0
# Only the first round inserts them.
foreach pin [expr {$round == 1 && [info exists ::env(ECO_SKEW_PINS)] ? $::env(ECO_SKEW_PINS) : ""}] {
  set load [get_pins $pin]
  if {[llength $load] != 1} {
    error "ECO_SKEW_PINS: $pin matches [llength $load] pins"
  }
  insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $load \
    -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
  puts "useful skew: $::env(ECO_SKEW_CELL) ahead of $pin"
  incr skewed
}

# -----------------------------------------------------------------------------
# Slew, setup and hold
# -----------------------------------------------------------------------------

# Routed wires are longer than the placement's estimate; sign-off found
# 422 ps of slew on one top net and 401 ps on the lane's scan enable.
repair_design -slew_margin 10 -cap_margin 10

# Buffers that repair_design adds here are sized with no wire on their
# output, since the new nets have no extraction: in A0's rounds 1 to 3 every
# pin over the slew limit after the reroute (3 in round 2, worst 420.7 ps;
# 1 in round 3) hung on a BUFx2 that the round before had added. New
# buffers therefore get at least the drive of a BUFx4.
set floor 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] || [string match eco_skew_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx(2|3)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    replace_cell [get_cells [$inst getName]] BUFx4_ASAP7_75t_$vt
    incr floor
  }
}
puts "ECO: $floor new buffers of the design repair raised to BUFx4"

# repair_design estimates the wires it sees from the placement and finds no
# estimate on a routed database (EST-0027): B0's third round found 3 pins
# over the slew limit on the extraction, "repaired" them with no cell
# changed, and the pins stayed over (worst 443.1 ps, limit 320). The pins
# over a limit on this round's extraction (the electrical report above) get
# their net's driver a larger drive strength of the same function, two
# steps where the pin is more than 15% over; a driver that has none larger
# gets a buffer halfway along the net.
proc drive_strength {master} {
  if {![regexp {^(\w+?)x(p?\d*p?\d*)(f?)_ASAP7_75t_(\w+)$} $master -> base size suffix vt]} {
    return {}
  }
  set value [expr {double([string map {p .} [regsub {^p} $size {0p}]])}]
  return [list $base $value $vt]
}
proc larger_drives {master steps} {
  lassign [drive_strength $master] base value vt
  if {$base eq ""} {
    return ""
  }
  set found {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    # The level's DONT_USE patterns, which set_dont_use keeps from the
    # resizer alone
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    lassign [drive_strength $name] other size
    if {$other eq $base && $size > $value} {
      dict set found $name $size
    }
  }
  set order [lsort -real -stride 2 -index 1 $found]
  if {![llength $order]} {
    return ""
  }
  set index [expr {min($steps, [llength $order] / 2) - 1}]
  return [lindex $order [expr {2 * $index}]]
}
set report [open $reports/6_eco_${round}_electrical.txt]
set over {}
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    lappend over [list $pin $limit $value]
  } elseif {[string match *VIOLATED* $line]} {
    error "ECO: electrical report line not parsed: $line"
  }
}
close $report
set resized {}
set halfway 0
foreach entry $over {
  lassign $entry pin_name limit value
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    # An output port over its limit: its driver is the pin's driver
    set pin [get_ports -quiet $pin_name]
  }
  if {![llength $pin]} {
    error "ECO: no pin $pin_name of the electrical report"
  }
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "electrical: $pin_name has no single driver pin; left"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  if {[dict exists $resized $name]} continue
  set master [get_property [get_lib_cells -of_objects $inst] name]
  set larger [larger_drives $master [expr {$value > 1.15 * $limit ? 2 : 1}]]
  if {$larger ne ""} {
    puts "electrical: $pin_name at $value ps (limit $limit), driver $name $master to $larger"
    replace_cell $inst $larger
    dict set resized $name $larger
    continue
  }
  # No larger drive: the net's loads over the limit are split by position
  # into groups of at most eight, each behind a BUFx6f at the middle of its
  # group. One buffer for the first such load alone left 22 of B0's 23 pins
  # on one net (a BUFx24 to the skid registers' AO21 selects, up to
  # 343.3 ps) for a later round.
  if {[llength [get_ports -quiet $pin_name]]} {
    puts "electrical: $pin_name at $value ps (limit $limit), driver $name $master; a port, left"
    continue
  }
  set micron [$block getDbUnitsPerMicron]
  set loads {}
  foreach other $over {
    set other_pin [get_pins -quiet [lindex $other 0]]
    if {![llength $other_pin]} continue
    if {[get_full_name [get_nets -of_objects $other_pin]] ne [get_full_name $net]} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $other_pin]] getLocation] x y
    lappend loads [list $other_pin [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr [join [lmap load $group { lindex $load 1 }] +]]
    set y [expr [join [lmap load $group { lindex $load 2 }] +]]
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $group { lindex $load 0 }] \
      -location [list $x $y] \
      -buffer_name eco${round}_slew_$halfway -net_name eco${round}_slew_net_$halfway
    puts "electrical: [llength $group] loads of $name's net ($master, up to $value ps, limit $limit);\
          buffer at ([format %.3f $x], [format %.3f $y])"
    incr halfway
  }
  dict set resized $name buffered
}

# Setup repair never removes a buffer: removing one hangs its loads on the
# driver ahead, which is how the lane's scan enable came to one BUFx5 with
# 98 loads. It aims ECO_SETUP_MARGIN above zero, since the routed result of
# an edit reads worse than its estimate, which gives the new nets no wire
# (B0's rounds 3 and 4: sized to +0.2 ps, routed -46.3 and -25.5 ps). It
# sizes only: its rebuffering failed on every net it tried there
# (RSZ-0075), and with the margin it stopped on a routed net whose global
# route it could not rebuild (RSZ-0074, u_regs.memory_addr[3]).
set setup_aim [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -skip_buffering -setup_margin $setup_aim

# Hold repair buffers a driver only where setup keeps ECO_HOLD_SETUP_MARGIN.
# Its estimate gives the new nets no wire (EST-0027): in A0's second round a
# hold buffer on the elem_ready fanout, for an endpoint at +4.6 ps of hold,
# took 156.7 ps at SS once routed and cost its paths 47 ps of setup.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
set setup_room [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 60}]
repair_timing -hold -hold_margin $margin -setup_margin $setup_room

# Hold repair buffers at the driver and so leaves an endpoint that shares its
# driver with a setup-critical load; those get a delay cell on their own pin.
set delays {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Boundary endpoints under their own margin get them the same way.
for {set pass 0} {$pass < 3} {incr pass} {
  set short [hold_short $margin]
  set crossing {}
  if {$boundary_margin > 0} {
    set crossing [hold_short $boundary_margin {*}$boundary]
    lappend short {*}$crossing
  }
  if {![llength $short]} break
  # The largest need of each endpoint
  set needs [dict create]
  foreach entry $short {
    lassign $entry pin need
    set name [get_full_name $pin]
    if {![dict exists $needs $name] || [lindex [dict get $needs $name] 1] < $need} {
      dict set needs $name [list $pin $need]
    }
  }
  # A path from a partition output takes its delay cell on the input pin
  # nearest its endpoint that keeps ECO_HOLD_SETUP_MARGIN of setup. On the
  # element skid registers the D pin is shared with the elem_ready select
  # path: cells there cost A0 and B0 up to 36 ps of setup once routed, while
  # the AO21 input from the analog partition had over 500 ps to spare.
  set branch [dict create]
  foreach entry $crossing {
    lassign $entry pin need names
    dict set branch [get_full_name $pin] [lrange $names 1 end-1]
  }
  set ends [dict keys $needs]
  set wanted [lmap {name entry} $needs {
    lassign $entry pin need
    set target $pin
    if {[dict exists $branch $name]} {
      foreach step [lreverse [dict get $branch $name]] {
        set candidate [get_pins -quiet $step]
        if {$candidate eq "" || [get_property $candidate direction] ne "input"} continue
        set slack [get_property $candidate slack_max]
        if {[string is double -strict $slack] && $slack >= $setup_room} {
          set target $candidate
          break
        }
      }
    }
    list $target $need [get_property $target slack_max]
  }]
  set count 0
  set used [dict create]
  foreach entry $wanted {
    lassign $entry pin need room
    set index [expr {min(3, int($need / 15.0))}]
    if {$room < 30.0 + 15.0 * $index || [dict exists $used [get_full_name $pin]]} continue
    dict set used [get_full_name $pin] 1
    insert_buffer -buffer_cell [lindex $delays $index] -load_pins [list $pin] \
      -buffer_name eco${round}_hold_${pass}_$count -net_name eco${round}_hold_net_${pass}_$count
    incr count
  }
  puts "hold pass $pass: [llength $ends] endpoints, $count delay cells"
  if {!$count} break
}
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

# -----------------------------------------------------------------------------
# Router markers
# -----------------------------------------------------------------------------

# A marker's nets are routed again. A marker against a hard block's edge
# also closes the last track there: the analog partition's routes ended
# twice with an M2 via 13 nm from the calibration SRAM's edge, on the track
# next to it, and each reroute put it back. A blockage of the marker's layer,
# 54 nm deep, runs along that edge for 4 um either side of the marker.
set marker_nets {}
set closed 0
set micron [$block getDbUnitsPerMicron]
foreach marker $markers {
  lassign $marker type srcs bbox layer_name
  lassign [lmap value $bbox {expr {int(round($value * $micron))}}] mx0 my0 mx1 my1
  foreach src $srcs {
    if {[regexp {^net:(.*)$} $src -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: no net $name of a router marker"
      }
      dict set marker_nets $name $net
    } elseif {[regexp {^inst:(.*)$} $src -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: no instance $name of a router marker"
      }
      if {![[$inst getMaster] isBlock]} continue
      lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] bx0 by0 bx1 by1
      set depth [expr {int(round(0.054 * $micron))}]
      set reach [expr {4 * $micron}]
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      # The edge nearest the marker
      set gaps [list west [expr {abs($mx1 - $bx0)}] east [expr {abs($mx0 - $bx1)}] \
                     south [expr {abs($my1 - $by0)}] north [expr {abs($my0 - $by1)}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      switch $edge {
        west  { set box [list [expr {$bx0 - $depth}] [expr {$my0 - $reach}] $bx0 [expr {$my1 + $reach}]] }
        east  { set box [list $bx1 [expr {$my0 - $reach}] [expr {$bx1 + $depth}] [expr {$my1 + $reach}]] }
        south { set box [list [expr {$mx0 - $reach}] [expr {$by0 - $depth}] [expr {$mx1 + $reach}] $by0] }
        north { set box [list [expr {$mx0 - $reach}] $by1 [expr {$mx1 + $reach}] [expr {$by1 + $depth}]] }
      }
      odb::dbObstruction_create $block $layer {*}$box
      puts "router marker: $type on $layer_name at $name's $edge edge; track closed at $box"
      incr closed
    }
  }
}
if {[llength $markers]} {
  puts "ECO: [llength $markers] router markers, [dict size $marker_nets] nets routed again, $closed edge tracks closed"
}

# -----------------------------------------------------------------------------
# Legal placement of the new and resized cells
# -----------------------------------------------------------------------------

# Only new and resized cells may move; every other cell is locked meanwhile
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO: [dict size $drivers] clock drivers resized, [llength $changed] cells new or resized"

# A round that changes nothing fails: what it found stays
if {![llength $changed] && ![dict size $marker_nets]} {
  eco_status failed
  puts "ECO: no edit found for: [join $misses {; }]"
  exit
}
remove_fillers

detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Route the changed nets
# -----------------------------------------------------------------------------

# Nets of every moved, resized or new cell lose what is left of their wires
# and are routed again; the rest keep theirs.
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
# Nets of pins that the router found without an access point in an earlier
# attempt of this round (ECO_STRANDED_PINS, from eco.sh) are routed again too
foreach pin_name [split [expr {[info exists ::env(ECO_STRANDED_PINS)] ? $::env(ECO_STRANDED_PINS) : ""}]] {
  if {$pin_name eq ""} continue
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
# Nets of the router's markers
dict for {name net} $marker_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
# The resizer has already removed the wires of the nets that it changed
puts "ECO: wires of $touched more nets removed"
global_route -end_incremental

set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

source $::env(SCRIPTS_DIR)/fill.tcl

write_db $::env(RESULTS)/6_eco_$round.odb
eco_status edited
report_figures 6_eco_$round
