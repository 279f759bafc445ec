# -----------------------------------------------------------------------------
# trunk.tcl : clock trunk along the top's channels
# -----------------------------------------------------------------------------

# The tree builder clusters sinks by distance and draws its wires straight
# across the hard blocks, which the top may cross only on M7, so global
# routing detoured single leaf wires by up to 320 ps. Each clock port gets a
# trunk of repeaters along the channels' centre lines instead, with a tap for
# every channel or strip that holds registers. The tree builder then starts
# from the taps, over sinks that lie in one rectangle free of hard blocks.

namespace eval trunk {
  variable block [ord::get_db_block]
  variable micron [$block getDbUnitsPerMicron]
  variable vt $::env(VT_FIRST)
  # Longest wire between two repeaters of the trunk (um)
  variable step 60.0
  # Taps {name clock region net sinks}; hard-block pins {pin clock}
  variable taps {}
  variable blocks {}
  variable count 0
}

proc trunk::um {value} {
  variable micron
  return [expr {int(round($value * $micron))}]
}

proc trunk::box {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trunk: no instance $name"
  }
  set b [$inst getBBox]
  return [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}

# -----------------------------------------------------------------------------
# Geometry: rectangles free of hard blocks, and the channels' centre lines
# -----------------------------------------------------------------------------
proc trunk::geometry {} {
  variable block
  variable regions
  variable lines
  variable hard
  lassign [box u_lane0] l0x0 l0y0 l0x1 l0y1
  lassign [box u_lane1] l1x0 l1y0 l1x1 l1y1
  lassign [box u_lane2] l2x0 l2y0 l2x1 l2y1
  lassign [box u_lane3] l3x0 l3y0 l3x1 l3y1
  lassign [box u_analog] ax0 ay0 ax1 ay1
  set die [$block getDieArea]
  set dx [$die xMax]
  set dy [$die yMax]
  set hard [list [box u_lane0] [box u_lane1] [box u_lane2] [box u_lane3] [box u_analog]]

  # Regions in order; a sink belongs to the first that holds it
  set regions [list \
    west    [list 0 0 $l2x0 $dy] \
    east    [list $l3x1 0 $dx $dy] \
    spine   [list $l2x0 $l2y1 $l3x1 $l0y0] \
    north   [list $l0x0 $l0y1 $l1x1 $dy] \
    middle  [list $l2x1 $l2y0 $l3x0 $l2y1] \
    upper   [list $l0x1 $l0y0 $l1x0 $l0y1] \
    channel [list $l2x0 $ay1 $l3x1 $l2y0] \
    beside  [list $ax1 0 $l3x1 $ay1] \
    south   [list $l2x0 0 $ax1 $ay0]]

  # Centre lines: west and east strips, middle channel, spine, south channel
  dict set lines xw [expr {$l2x0 / 2}]
  dict set lines xe [expr {($l3x1 + $dx) / 2}]
  dict set lines xm [expr {($l2x1 + $l3x0) / 2}]
  dict set lines ys [expr {($l2y1 + $l0y0) / 2}]
  dict set lines yc [expr {($ay1 + $l2y0) / 2}]
}

proc trunk::region_of {x y} {
  variable regions
  foreach {name r} $regions {
    lassign $r x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# True if the straight segment crosses the inside of a hard block; a block's
# pins lie just inside its edge, so the edge's first micron does not count
proc trunk::crosses {x0 y0 x1 y1} {
  variable hard
  set xa [expr {min($x0, $x1)}]
  set xb [expr {max($x0, $x1)}]
  set ya [expr {min($y0, $y1)}]
  set yb [expr {max($y0, $y1)}]
  set edge [um 1]
  foreach b $hard {
    lassign $b bx0 by0 bx1 by1
    set bx0 [expr {$bx0 + $edge}]
    set by0 [expr {$by0 + $edge}]
    set bx1 [expr {$bx1 - $edge}]
    set by1 [expr {$by1 - $edge}]
    if {$xb > $bx0 && $xa < $bx1 && $yb > $by0 && $ya < $by1} {
      return 1
    }
  }
  return 0
}

# True if one of the two L-shaped paths between the points avoids the blocks
proc trunk::reachable {x0 y0 x1 y1} {
  if {![crosses $x0 $y0 $x1 $y0] && ![crosses $x1 $y0 $x1 $y1]} {
    return 1
  }
  if {![crosses $x0 $y0 $x0 $y1] && ![crosses $x0 $y1 $x1 $y1]} {
    return 1
  }
  return 0
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
proc trunk::place {name master x y} {
  variable block
  variable count
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "trunk: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setLocation [expr {$x - [$lib_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  incr count
  return $inst
}

# A buffer at (x, y) driven by net from; returns its output net
proc trunk::buffer {name master x y from} {
  variable block
  set inst [place $name $master $x $y]
  [$inst findITerm A] connect $from
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A chain of repeaters from (x0, y0) to (x1, y1) along one axis; returns the
# net at its far end
proc trunk::chain {prefix from x0 y0 x1 y1} {
  variable step
  variable vt
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([um 1])}]
  set pieces [expr {max(1, int(ceil($length / $step)))}]
  set net $from
  for {set index 1} {$index <= $pieces} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $pieces}]
    set net [buffer ${prefix}_$index BUFx12_ASAP7_75t_$vt $x $y $net]
  }
  return $net
}

# -----------------------------------------------------------------------------
# Trunk of one clock port
# -----------------------------------------------------------------------------
# Root at the port in the west strip; a chain north to the spine and one
# south to the south channel; from their ends chains east along the spine and
# the south channel to the middle channel and on to the east strip. Only the
# junctions that some tap or hard-block pin needs are built.
proc trunk::port_trunk {port} {
  variable block
  variable lines
  variable regions
  variable taps
  variable blocks
  variable vt
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "trunk: no port $port"
  }
  set port_net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set yp [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set xw [dict get $lines xw]
  set xe [dict get $lines xe]
  set xm [dict get $lines xm]
  set ys [dict get $lines ys]
  set yc [dict get $lines yc]

  # Junctions {name x y parent}
  set junctions [list \
    root   $xw $yp {} \
    sw     $xw $ys root \
    sm     $xm $ys sw \
    se     $xe $ys sm \
    cw     $xw $yc root \
    cm     $xm $yc cw \
    ce     $xe $yc cm]

  # Sinks of the port's net: registers by region, hard-block pins alone
  set groups {}
  set pins {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
      continue
    }
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
    set region [region_of $x $y]
    if {$region eq ""} {
      error "trunk: [$inst getName] at ($x, $y) lies in no region"
    }
    dict lappend groups $region $iterm
  }

  # Each group's tap at the mean of its sinks, each pin at its own place;
  # each hangs on the nearest junction that an L-shaped wire reaches
  set loads {}
  dict for {region iterms} $groups {
    set sx 0
    set sy 0
    foreach iterm $iterms {
      set b [[$iterm getInst] getBBox]
      set sx [expr {$sx + ([$b xMin] + [$b xMax]) / 2}]
      set sy [expr {$sy + ([$b yMin] + [$b yMax]) / 2}]
    }
    lappend loads [list tap $region [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}] $iterms]
  }
  foreach iterm $pins {
    set b [$iterm getBBox]
    lappend loads [list pin [[$iterm getInst] getName] \
      [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}] [list $iterm]]
  }
  set used {}
  set plan {}
  foreach load $loads {
    lassign $load kind name x y iterms
    set best ""
    set near 1e30
    foreach {junction jx jy parent} $junctions {
      if {![reachable $jx $jy $x $y]} continue
      set distance [expr {abs($jx - $x) + abs($jy - $y)}]
      if {$distance < $near} {
        set near $distance
        set best $junction
      }
    }
    if {$best eq ""} {
      error "trunk: no junction of $port reaches $kind $name"
    }
    lappend plan [list $kind $name $x $y $iterms $best]
    # The junction and those above it are needed
    set walk $best
    while {$walk ne ""} {
      dict set used $walk 1
      set walk [lindex $junctions [expr {[lsearch -exact $junctions $walk] + 3}]]
    }
  }

  # Build the needed junctions from the root down
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set nets {}
  foreach {junction jx jy parent} $junctions {
    if {![dict exists $used $junction]} continue
    if {$parent eq ""} {
      set net [buffer trunk_${port}_root BUFx12_ASAP7_75t_$vt $jx $yp $port_net]
    } else {
      set index [lsearch -exact $junctions $parent]
      set px [lindex $junctions [expr {$index + 1}]]
      set py [lindex $junctions [expr {$index + 2}]]
      set net [chain trunk_${port}_$junction [dict get $nets $parent] $px $py $jx $jy]
    }
    dict set nets $junction $net
  }

  # Taps and pins
  set tap_nets {}
  foreach entry $plan {
    lassign $entry kind name x y iterms junction
    set from [dict get $nets $junction]
    if {$kind eq "pin"} {
      [lindex $iterms 0] connect $from
      lappend blocks [list [lindex $iterms 0] $port]
      puts "trunk: $port to $name/[[[lindex $iterms 0] getMTerm] getName] from junction $junction"
      continue
    }
    # The tap stays inside its region
    lassign [dict get $regions $name] x0 y0 x1 y1
    set margin [um 2]
    set x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
    set tap trunk_${port}_tap_$name
    set net [buffer $tap BUFx8_ASAP7_75t_$vt $x $y $from]
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend taps [list $tap $port $name $net $iterms]
    lappend tap_nets [$net getName]
    puts [format "trunk: %s tap %s, %d sinks, at (%.1f, %.1f) from junction %s" \
      $port $name [llength $iterms] [expr {$x / double([um 1])}] [expr {$y / double([um 1])}] $junction]
  }
  return $tap_nets
}

proc trunk::build {ports} {
  variable count
  geometry
  set nets {}
  foreach port $ports {
    lappend nets {*}[port_trunk $port]
  }
  puts "trunk: $count cells"
  return $nets
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Each group's mean arrival at the slow corner: a tap's registers, or a hard
# block's pin plus the block's own tree (max_clock_tree_path of its slow
# view). Every group short of the latest by more than half a delay cell gets
# one more cell ahead of its tap or pin, and the round repeats.
proc trunk::internal {} {
  set internal {}
  foreach lib $::env(BLOCK_SS_LIBS) {
    set source [open $lib]
    set text   [read $source]
    close $source
    if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell] ||
        ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> tree]} {
      error "trunk: no clock tree path in $lib"
    }
    dict set internal $cell $tree
  }
  return $internal
}

proc trunk::arrivals {internal} {
  variable taps
  variable blocks
  set corner [lindex $::env(LOAD_CORNERS) 0]
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  foreach tap $taps {
    lassign $tap name port region net iterms
    # The clock of a port has the port's name
    set clock $port
    set sum 0.0
    set n 0
    foreach iterm $iterms {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![dict exists $all $clock $pin $corner]} continue
      set sum [expr {$sum + [dict get $all $clock $pin $corner]}]
      incr n
    }
    if {!$n} {
      error "trunk: no register of tap $name is timed"
    }
    dict set found $name [expr {[sta::time_sta_ui [expr {$sum / $n}]]}]
  }
  foreach entry $blocks {
    lassign $entry iterm port
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set at [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $port $corner]
    dict set found [$inst getName] \
      [expr {[sta::time_sta_ui $at] + [dict get $internal [[$inst getMaster] getName]]}]
  }
  return $found
}

proc trunk::balance {} {
  variable taps
  variable blocks
  variable vt
  set internal [internal]
  set cell BUFx4_ASAP7_75t_$vt
  # One cell's delay at the slow corner; each round measures it again
  set each 24.0
  set groups {}
  foreach tap $taps {
    set name [lindex $tap 0]
    dict set groups $name $name/A
  }
  foreach entry $blocks {
    lassign $entry iterm port
    set name [[$iterm getInst] getName]
    dict set groups $name $name/[[$iterm getMTerm] getName]
  }
  set added {}
  set before {}
  for {set round 0} {$round < 8} {incr round} {
    set found [arrivals $internal]
    set latest [tcl::mathfunc::max {*}[dict values $found]]
    set line "trunk: round $round, latest [format %.1f $latest] ps"
    dict for {name at} $found {
      append line [format ", %s %.1f" $name $at]
    }
    puts $line

    # The delay of a cell, from the groups that got cells last round
    set gained 0.0
    set cells 0
    dict for {name count} $added {
      set gained [expr {$gained + [dict get $found $name] - [dict get $before $name]}]
      incr cells $count
    }
    if {$cells && $gained / $cells > 5.0} {
      set each [expr {$gained / $cells}]
    }

    set before $found
    set added {}
    dict for {name pin} $groups {
      set short [expr {$latest - [dict get $found $name]}]
      if {$short < 0.6 * $each} continue
      set count [expr {max(1, int(round($short / $each)))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
          -buffer_name trunk_delay_${name}_${round}_$index \
          -net_name trunk_delay_net_${name}_${round}_$index
      }
      dict set added $name $count
    }
    if {![dict size $added]} break
    puts [format "trunk: round %d, %d delay cells of %.1f ps" $round \
      [tcl::mathop::+ {*}[dict values $added]] $each]
  }
}
