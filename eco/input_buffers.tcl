# -----------------------------------------------------------------------------
# input_buffers.tcl : input buffers at the top's ports, a late change on the
# released database
# -----------------------------------------------------------------------------
# Run by eco/eco.mk (make eco-A0, make eco-B0). ECO_START is the frozen final
# database and ECO_START_SPEF its extraction; RESULTS is the ECO's own
# folder, where 6_eco.odb is written. The rest comes from the flow's
# settings of the top (flow/flow.mk, flow/top/top.mk).
#
# 1. The database is timed at SS as the hand-off views are written: the
#    functional SDC without its driving cells and INPUT_SLEW ps at every
#    data input. Every input port with a load pin over its slew limit gets a
#    buffer; a pin over its limit that no port drives stops the run, since
#    this change has no edit for it.
# 2. Each buffer goes on the row site nearest the port's pin (detailed
#    placement, with every other cell locked), and takes all the port's
#    loads. It is sized for the wire that follows: of ECO_INPUT_BUFFERS
#    whose loads see at most ECO_INPUT_SLEW_TARGET ps at SS on the
#    placement estimate, the one that leaves the most setup slack through
#    it. A wire that no size can drive so gets repeaters, evenly spaced on the line from the pin to the
#    farthest load (up to ECO_INPUT_REPEATERS), moved out of any partition
#    that the line crosses, each sized the same way: on
#    release 1.0's A0, a BUFx12 at the test_mode pin still left 300.0 ps at
#    its INVx1 load 210 um away.
# 3. The port's net and the new net lose their wires and are routed again,
#    incrementally. Filler is taken out only within ECO_FILLER_WINDOW um of
#    each new buffer, and the gaps are filled again.
# Ports, pins, wires of other nets, clock tree cells and partitions are not
# touched. eco.mk then extracts the result and judges it as the closure ECO
# judges its rounds (eco.tcl with no round left to edit).

set start    $::env(ECO_START)
set spef     $::env(ECO_START_SPEF)
set slew     $::env(INPUT_SLEW)
set target   $::env(ECO_INPUT_SLEW_TARGET)
set sizes    $::env(ECO_INPUT_BUFFERS)
set reports  $::env(REPORTS)
set results  $::env(RESULTS)
file mkdir $reports

# -----------------------------------------------------------------------------
# Database, parasitics and the hand-off constraints
# -----------------------------------------------------------------------------
# load.tcl reads the stage database from RESULTS and the SDC from SDC: both
# point at the frozen database and at the SDC less its driving cells while
# it runs.
source scripts/handoff_slew.tcl
set handoff_sdc $reports/eco_input_handoff.sdc
handoff_sdc $::env(SDC) $handoff_sdc

set sdc $::env(SDC)
set ::env(RESULTS)      [file dirname $start]
set ::env(STAGE_IN)     [file tail $start]
set ::env(SDC)          $handoff_sdc
set ::env(LOAD_CORNERS) "ss ff"
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS) $results
set ::env(SDC)     $sdc

foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::PARTITION_VIEWS 1
read_sdc $handoff_sdc
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_transition $slew $data_inputs

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# 1. Ports whose loads are over their limit
# -----------------------------------------------------------------------------
set violators [slew_violators $reports/eco_input_violators_before.txt]
set ports {}
set served {}
foreach port $data_inputs {
  set bterm [$block findBTerm [get_full_name $port]]
  set net   [$bterm getNet]
  set over  {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $violators $pin]} {
      lappend over [list $pin {*}[dict get $violators $pin]]
      lappend served $pin
    }
  }
  if {[llength $over]} {
    lappend ports [list $bterm $over]
  }
}
foreach pin [dict keys $violators] {
  if {$pin ni $served} {
    error "ECO: $pin is over its slew limit with $slew ps at the inputs, and no port drives it"
  }
}
if {![llength $ports]} {
  error "ECO: no input port has a load over its limit with $slew ps at the inputs"
}
foreach entry $ports {
  lassign $entry bterm over
  foreach item $over {
    lassign $item pin limit value
    puts [format "ECO input: port %-16s load %-22s %6.1f ps against %6.1f ps" [$bterm getName] $pin $value $limit]
  }
}

# -----------------------------------------------------------------------------
# 2. Buffers at the pins
# -----------------------------------------------------------------------------
# The router follows every edit from here on, as in eco.tcl
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.25
global_route -start_incremental

set core [$block getCoreArea]
proc master_of {size} {
  set master [[ord::get_db] findMaster $size]
  if {$master eq "NULL"} {
    error "ECO: no master $size"
  }
  return $master
}
set first_master [master_of [lindex $sizes 0]]

# Worst slew at the loads of a cell's output net
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Worst setup slack through a cell's input; a constant or unconstrained
# input (test_mode) gives none, as 1e9
proc stage_slack {inst} {
  set slack [get_property [get_pins [$inst getName]/A] slack_max]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    return 1e9
  }
  return $slack
}

# A point on the line from a pin to its load may fall inside a partition,
# which has no rows: on the A0 with the 9.84 um analog channel, the line
# from the pc_ready pin to its port buffer in the spine crossed u_lane3. Such
# a point moves to the nearest side of the partition, ECO_INPUT_BLOCK_MARGIN
# um outside it, where detailed placement finds rows.
proc outside_partitions {x y} {
  set block [ord::get_db_block]
  set margin [expr {int($::env(ECO_INPUT_BLOCK_MARGIN) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [lsort -real -index 0 [list [list [expr {$x - $x0}] x $x0] [list [expr {$x1 - $x}] x $x1] \
                                          [list [expr {$y - $y0}] y $y0] [list [expr {$y1 - $y}] y $y1]]]
    lassign [lindex $sides 0] distance axis value
    set $axis $value
    puts "ECO input: a repeater's place inside [$inst getName] moves [format %.2f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um to its side"
  }
  return [list $x $y]
}

# A chain of COUNT + 1 buffers from the port's pin towards its farthest
# load: the first at (X, Y), the others evenly spaced on the straight line
# to (LX, LY). The port keeps its net, which then holds the first buffer's
# input alone, and the last buffer's net takes every load. (insert_buffer
# -net left a net that a port drives unchanged.)
proc build_chain {bterm loads count x y lx ly name} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set chain {}
  set from $port_net
  for {set j 0} {$j <= $count} {incr j} {
    set cell [expr {$j == 0 ? $name : "${name}_$j"}]
    if {[$block findInst $cell] ne "NULL" || [$block findNet ${cell}_net] ne "NULL"} {
      error "ECO: $cell is taken"
    }
    set inst [odb::dbInst_create $block $::first_master $cell]
    set out  [odb::dbNet_create $block ${cell}_net]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $out
    set fraction [expr {double($j) / ($count + 1)}]
    $inst setLocation {*}[outside_partitions [expr {int($x + ($lx - $x) * $fraction)}] \
                            [expr {int($y + ($ly - $y) * $fraction)}]]
    $inst setPlacementStatus PLACED
    lappend chain $inst
    set from $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  if {[llength [$port_net getITerms]] != 1 || [llength [$from getITerms]] != [llength $loads] + 1} {
    error "ECO: the buffers at port [$bterm getName] do not take all its [llength $loads] loads"
  }
  return $chain
}
proc remove_chain {bterm loads chain} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [$bterm getNet]
  }
  foreach inst $chain {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

# Each stage, from the pin on, takes the size whose loads see at most the
# target on the placement estimate and that leaves the most setup slack
# through it; a larger size must gain more than 1 ps over a smaller one. On
# release 1.0's A0, the smallest size alone (BUFx2 at pc_ready, before a
# 72 um wire) took the block's worst setup path from +19.7 to +5.7 ps in
# the flow's timing. If no size of one stage meets the target, the chain is
# built again with one buffer more.
set added {}
set index 0
foreach entry $ports {
  lassign $entry bterm over
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  # The point of the core nearest the pin; placement then finds the site
  set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$first_master getWidth])}]
  set y [expr {min(max($py - [$first_master getHeight] / 2, [$core yMin]), [$core yMax] - [$first_master getHeight])}]
  set loads [[$bterm getNet] getITerms]
  set far -1
  foreach iterm $loads {
    set location [[$iterm getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance > $far} {
      set far $distance
      lassign $location lx ly
    }
  }
  set done 0
  for {set count 0} {$count <= $::env(ECO_INPUT_REPEATERS)} {incr count} {
    set chain [build_chain $bterm $loads $count $x $y $lx $ly eco_input_$index]
    estimate_parasitics -placement
    set sized 1
    foreach inst $chain {
      set chosen ""
      set best ""
      foreach size $sizes {
        $inst swapMaster [master_of $size]
        set worst [load_slew $inst]
        set slack [stage_slack $inst]
        puts [format "ECO input: %s for %s as %s, its loads at %.1f ps, setup slack %s" \
          [$inst getName] [$bterm getName] $size $worst [expr {$slack >= 1e6 ? "none" : [format %.1f $slack]}]]
        if {$worst <= $target && ($best eq "" || $slack > $best + 1.0)} {
          set chosen $size
          set best $slack
        }
      }
      if {$chosen eq ""} {
        set sized 0
        break
      }
      $inst swapMaster [master_of $chosen]
      puts "ECO input: [$inst getName] for [$bterm getName] is $chosen"
    }
    if {$sized} {
      set done 1
      break
    }
    remove_chain $bterm $loads $chain
  }
  if {!$done} {
    error "ECO: no chain of up to [expr {$::env(ECO_INPUT_REPEATERS) + 1}] buffers of $sizes brings the loads of [$bterm getName] to $target ps"
  }
  lappend added [list $chain $bterm [llength $loads]]
  incr index
}

# -----------------------------------------------------------------------------
# Legal places; every other cell is locked meanwhile
# -----------------------------------------------------------------------------
# Filler gives way only within ECO_FILLER_WINDOW um of each new buffer
set new [concat {*}[lmap entry $added {lindex $entry 0}]]
set window [expr {int($::env(ECO_FILLER_WINDOW) * $micron)}]
set boxes [lmap inst $new {
  set ib [$inst getBBox]
  list [expr {[$ib xMin] - $window}] [expr {[$ib yMin] - $window}] [expr {[$ib xMax] + $window}] [expr {[$ib yMax] + $window}]
}]
set removed 0
set kept {}
foreach inst [$block getInsts] {
  if {$inst in $new} continue
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set fb [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$fb xMin] < $x1 && [$fb xMax] > $x0 && [$fb yMin] < $y1 && [$fb yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
puts "ECO input: $removed filler cells removed near the new buffers"
# Fillers outside the windows are locked too
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# No buffer in a placement blockage (the keep-out)
foreach entry $added {
  lassign $entry chain bterm loads
  set box [$bterm getBBox]
  foreach inst $chain {
    set ib [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set bb [$blockage getBBox]
      if {[$ib xMin] < [$bb xMax] && [$ib xMax] > [$bb xMin] && [$ib yMin] < [$bb yMax] && [$ib yMax] > [$bb yMin]} {
        error "ECO: [$inst getName] lies in the placement blockage at [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]"
      }
    }
    set distance [expr {(abs(([$ib xMin] + [$ib xMax] - [$box xMin] - [$box xMax]) / 2.0)
                        + abs(([$ib yMin] + [$ib yMax] - [$box yMin] - [$box yMax]) / 2.0)) / $micron}]
    puts [format "ECO input: %s (%s) for port %s at (%.3f, %.3f), %.1f um from the pin, %d loads on the chain" \
      [$inst getName] [[$inst getMaster] getName] [$bterm getName] \
      [expr {double([$ib xMin]) / $micron}] [expr {double([$ib yMin]) / $micron}] $distance $loads]
  }
}

# -----------------------------------------------------------------------------
# 3. Routes of the changed nets
# -----------------------------------------------------------------------------
set touched 0
foreach entry $added {
  lassign $entry chain bterm loads
  set nets [list [$bterm getNet]]
  foreach inst $chain {
    lappend nets [[$inst findITerm Y] getNet]
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO input: [llength $new] buffers at [llength $added] ports, $touched nets routed again"
global_route -end_incremental

set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

source $::env(SCRIPTS_DIR)/fill.tcl

write_db $results/6_eco.odb
