# -----------------------------------------------------------------------------
# pdn.tcl : bfw_top power grid and bump feeds
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own rows. They stop at the keep-out
# obstructions, so no grid shape lies there below M6.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8  -offset 2.000 -spacing 4.856
add_pdn_stripe -grid top -layer M8 -width 1.6   -pitch 5.0   -offset 0.500 -spacing 0.900
add_pdn_stripe -grid top -layer M9 -width 1.6   -pitch 5.0   -offset 0.500 -spacing 0.900

# Via arrays at the default pitch break the cut spacing of V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Each partition's supply pins are M6 straps, reached from the top's M7.
# pdngen cuts the top's straps at a partition's halo and trims them back to
# their last rail; a rail that lies inside the halo meets no strap. So the
# halo below and above each partition is taken from the row grid: it ends
# half a row beyond the last row boundary beside the partition, wherever the
# rows fall. pdngen reads -halo in the partition's own frame, so a mirrored
# partition (MX, R180: the lower lanes) gets its two values swapped. Where the
# rows on a side span less than a strap channel (STRAP_CHANNEL; in B0 two
# rows, 0.54 um, lie above the upper lanes), pdngen cannot repair the
# channel: the halo then reaches past the core's edge, and those rows are fed
# along their rails from the straps beside the partition.
set block     [ord::get_db_block]
set micron    [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set halo_x    1.0
set half_row  0.135
set strap_channel 2.0
source [file join [file dirname [info script]] first_rails.tcl]
proc rail_halo {partition} {
  upvar block block micron micron core core half_row half_row strap_channel strap_channel
  set box [$partition getBBox]
  lassign [row_bounds $partition] below above
  if {$below eq "" || ($below - [$core yMin]) / double($micron) < $strap_channel} {
    set bottom [expr {([$box yMin] - [$core yMin]) / double($micron) + 0.1}]
  } else {
    set bottom [expr {([$box yMin] - $below) / double($micron) - $half_row}]
  }
  if {$above eq "" || ([$core yMax] - $above) / double($micron) < $strap_channel} {
    set top [expr {([$core yMax] - [$box yMax]) / double($micron) + 0.1}]
  } else {
    set top [expr {($above - [$box yMax]) / double($micron) - $half_row}]
  }
  return [list $bottom $top]
}

foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_analog} {
  set partition [$block findInst $name]
  if {$partition eq "NULL"} {
    error "no partition $name"
  }
  lassign [rail_halo $partition] bottom top
  if {$bottom <= 0 || $top <= 0} {
    error "partition $name: no room for a halo (bottom $bottom, top $top um)"
  }
  puts [format "grid halo of %s: %.3f um below, %.3f um above" $name $bottom $top]
  if {[$partition getOrient] in {MX R180}} {
    set halo [list $halo_x $top $halo_x $bottom]
  } else {
    set halo [list $halo_x $bottom $halo_x $top]
  }
  define_pdn_grid -name grid_$name -macro -instances $name \
    -voltage_domains CORE -halo $halo
  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# -----------------------------------------------------------------------------
# First rails beside the partitions
# -----------------------------------------------------------------------------
draw_first_rails
check_first_rails

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# Each bump feeds the M9 straps of its net under a 16 um pad. The pins are
# those strap pieces, so that sign-off feeds the grid over the pad area and
# not at a single point.
set pad 16.0

proc bump_pin {net_name x y pad} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
  }
  set half [expr {$pad / 2.0}]
  set x0 [expr {round(($x - $half) * $micron)}]
  set y0 [expr {round(($y - $half) * $micron)}]
  set x1 [expr {round(($x + $half) * $micron)}]
  set y1 [expr {round(($y + $half) * $micron)}]
  set pieces 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set left   [expr {max($x0, [$box xMin])}]
      set right  [expr {min($x1, [$box xMax])}]
      set bottom [expr {max($y0, [$box yMin])}]
      set top    [expr {min($y1, [$box yMax])}]
      if {$left >= $right || $bottom >= $top} continue
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$box getTechLayer] $left $bottom $right $top
      $pin setPlacementStatus FIRM
      incr pieces
    }
  }
  if {$pieces == 0} {
    error "bump $net_name at $x $y lands on no M9 strap of its net"
  }
}

# Columns 25 um apart alternate the nets, and alternate again from one row
# to the next, 50 um up, so each net has a bump about every 50 um. Rows stop
# below the B0 north edge (5% of the A0 height lower), so both revisions
# share the bump map.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($micron)}]
set height [expr {[[$block getDieArea] dy] / double($micron)}]
set b0_top [expr {$::env(REVISION) eq "B0" ? $height : 0.95 * $height}]

set row_index 0
for {set y 40.0} {$y + $pad <= $b0_top} {set y [expr {$y + 50.0}]} {
  set column_index 0
  for {set x 28.0} {$x + $pad <= $width} {set x [expr {$x + 25.0}]} {
    set net [expr {($row_index + $column_index) % 2 == 0 ? "VDD" : "VSS"}]
    bump_pin $net $x $y $pad
    incr column_index
  }
  incr row_index
}
puts "bumps: $row_index rows up to [format %.1f [expr {$y - 50.0}]] um, $column_index columns"

# Every supply pin on a net, every net reaching its grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/3_pdn.odb
