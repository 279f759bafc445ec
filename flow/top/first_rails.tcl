# -----------------------------------------------------------------------------
# first_rails.tcl : M5 straps on the first rail beside each partition
# -----------------------------------------------------------------------------
# Sourced by pdn.tcl, which calls draw_first_rails and check_first_rails
# after pdngen. Next to a mirrored lane's M5 signal pins
# pdngen stops the top's M5 straps one rail short of the first row above the
# lane: in A0 and B0, 3 of 15 VSS straps over each of u_lane2 and u_lane3
# reached it, and B0 read 2.24% static VSS drop on that row. Beside an
# unmirrored lane, with the same pins, all 15 reach it. draw_first_rails
# draws each M5 strap piece in front of a partition that ends short of the
# first rail of its net on to that rail, with a copy of the via stack at its
# end: the same shapes, 0.52 um from the pins, as in front of the unmirrored
# lanes. check_first_rails stops the flow if a first rail beside a partition
# still misses a strap of its net; it also reads a database on its own:
#   read_db 3_pdn.odb; source first_rails.tcl; check_first_rails

# Rows beside a partition that span less than this (um) get no strap of
# their own from pdngen; pdn.tcl's halo then covers them (STRAP_CHANNEL)
if {![info exists ::strap_channel]} { set ::strap_channel 2.0 }
set ::first_rail_partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_analog}

proc rail_net_at {y} {
  # The net of the M2 rail across y, in database units
  foreach net_name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
        if {[$box yMin] < $y && [$box yMax] > $y} { return $net_name }
      }
    }
  }
  error "no M2 rail at y [expr {$y / 1000.0}] um"
}

proc row_bounds {partition} {
  # {below above}: the top of the highest row below the partition and the
  # bottom of the lowest row above it, over its width, in database units
  # ("" where there is none)
  set box [$partition getBBox]
  set below {}
  set above {}
  foreach row [[ord::get_db_block] getRows] {
    set area [$row getBBox]
    if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]} continue
    if {[$area yMax] <= [$box yMin]} {
      if {$below eq "" || [$area yMax] > $below} { set below [$area yMax] }
    } elseif {[$area yMin] >= [$box yMax]} {
      if {$above eq "" || [$area yMin] < $above} { set above [$area yMin] }
    }
  }
  return [list $below $above]
}

proc partition_rails {} {
  # {name side y net} of the first row boundary below and above each
  # partition, on each side whose rows span a strap channel
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rails {}
  foreach name $::first_rail_partitions {
    set partition [$block findInst $name]
    if {$partition eq "NULL"} { error "no partition $name" }
    lassign [row_bounds $partition] below above
    if {$below ne "" && ($below - [$core yMin]) / double($micron) >= $::strap_channel} {
      lappend rails [list $name below $below [rail_net_at $below]]
    }
    if {$above ne "" && ([$core yMax] - $above) / double($micron) >= $::strap_channel} {
      lappend rails [list $name above $above [rail_net_at $above]]
    }
  }
  return $rails
}

proc channel_straps {partition side y net_name} {
  # The net's M5 pieces over the partition's width that reach the rail or
  # end within a strap channel of it, on the side away from the partition
  set block [ord::get_db_block]
  set reach [expr {round($::strap_channel * [$block getDbUnitsPerMicron])}]
  set box [$partition getBBox]
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach piece [$wire getWires] {
      if {[$piece isVia] || [[$piece getTechLayer] getName] ne "M5"} continue
      if {[$piece xMax] <= [$box xMin] || [$piece xMin] >= [$box xMax]} continue
      if {$side eq "above"} {
        if {[$piece yMin] > $y + $reach || [$piece yMax] <= $y} continue
      } else {
        if {[$piece yMax] < $y - $reach || [$piece yMin] >= $y} continue
      }
      lappend straps $piece
    }
  }
  return $straps
}

proc strap_end_vias {strap net_name side} {
  # The centre and the vias of the net's rail nearest the strap's end
  set vias {}
  set end {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach via [$wire getWires] {
      if {![$via isVia]} continue
      if {[$via xMin] < [$strap xMin] || [$via xMax] > [$strap xMax]} continue
      if {[$via yMin] < [$strap yMin] || [$via yMax] > [$strap yMax]} continue
      set centre [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$end eq "" || ($side eq "above" && $centre < $end) ||
          ($side eq "below" && $centre > $end)} {
        set end $centre
        set vias {}
      }
      if {$centre == $end} { lappend vias $via }
    }
  }
  return [list $end $vias]
}

proc draw_first_rails {} {
  set block [ord::get_db_block]
  set drawn 0
  foreach rail [partition_rails] {
    lassign $rail name side y net_name
    set partition [$block findInst $name]
    foreach strap [channel_straps $partition $side $y $net_name] {
      if {[$strap yMin] < $y && [$strap yMax] > $y} continue
      lassign [strap_end_vias $strap $net_name $side] end vias
      if {[llength $vias] == 0} {
        error "$name: M5 strap of $net_name at x [expr {[$strap xMin] / 1000.0}] um ends in no via"
      }
      set shift [expr {$y - $end}]
      set wire [$strap getSWire]
      foreach via $vias {
        lassign [$via getViaXY] x_via y_via
        set master [$via getBlockVia]
        if {$master eq "NULL"} { set master [$via getTechVia] }
        odb::dbSBox_create $wire $master $x_via [expr {$y_via + $shift}] STRIPE
      }
      if {$side eq "above"} {
        odb::dbSBox_create $wire [$strap getTechLayer] [$strap xMin] \
          [expr {[$strap yMin] + $shift}] [$strap xMax] [$strap yMin] STRIPE
      } else {
        odb::dbSBox_create $wire [$strap getTechLayer] [$strap xMin] \
          [$strap yMax] [$strap xMax] [expr {[$strap yMax] + $shift}] STRIPE
      }
      incr drawn
    }
  }
  puts "first rails: $drawn M5 strap pieces drawn on to the first rail beside a partition"
}

proc check_first_rails {} {
  # Every strap of the rail's net in front of the partition crosses the rail
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set failed 0
  foreach rail [partition_rails] {
    lassign $rail name side y net_name
    set columns {}
    set crossing {}
    foreach strap [channel_straps [$block findInst $name] $side $y $net_name] {
      dict set columns [$strap xMin] 1
      if {[$strap yMin] < $y && [$strap yMax] > $y} { dict set crossing [$strap xMin] 1 }
    }
    puts [format "first rail of %s %s at %.3f um (%s): %d of %d M5 straps" \
      $name $side [expr {$y / double($micron)}] $net_name \
      [dict size $crossing] [dict size $columns]]
    if {[dict size $columns] == 0 || [dict size $crossing] < [dict size $columns]} {
      incr failed
    }
  }
  if {$failed > 0} {
    error "first rails: $failed rails beside a partition miss a strap of their net"
  }
}
