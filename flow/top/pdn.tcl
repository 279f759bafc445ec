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
# The halo above and below a partition is the placement halo: pdngen trims
# a strap back to its last rail, so with a wider halo the first rows beside
# a partition kept only the far ends of their rails (8.6% VDD and 10.3% VSS
# static drop in A0). In B0 the upper lanes end 17 nm below the core's top
# edge less a 1 um halo, a channel that no strap fits, so their halo there
# reaches the edge.
set north [expr {$::env(REVISION) eq "B0" ? 1.1 : 0.54}]
define_pdn_grid -name upper -macro -instances {u_lane0 u_lane1} \
  -voltage_domains CORE -halo [list 1.0 0.54 1.0 $north]
add_pdn_connect -grid upper -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name partitions -macro -instances {u_lane2 u_lane3 u_analog} \
  -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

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
