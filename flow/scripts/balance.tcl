# -----------------------------------------------------------------------------
# balance.tcl : top tree against the partitions and aclk
# -----------------------------------------------------------------------------

# The tree builder delays the register tree at its root to meet the
# partitions' own trees, which their timing views give, but it overshot by
# about 230 ps here. aclk, a clock of its own port, gets no such delay at
# all. Both are set right at the slow corner: the root's delay buffers are
# taken out until the registers meet the partitions' flops, and aclk's root
# gets buffers until its registers meet those of clk.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set vt      $::env(VT_FIRST)
set step    22.0
set block   [ord::get_db_block]

proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [sta::time_sta_ui [dict get $means [lindex $::env(LOAD_CORNERS) 0]]]
}

# Each partition's tree, from the max_clock_tree_path of its slow view
set internal {}
foreach lib $::env(BLOCK_SS_LIBS) {
  set source [open $lib]
  set text   [read $source]
  close $source
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell] ||
      ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> tree]} {
    error "balance: no clock tree path in $lib"
  }
  dict set internal $cell $tree
}

# Flops of the partitions against the top's registers; the registers' mean
# comes first, since it brings the timing up to date
set registers [mean_arrival clk]
set corner    [lindex $::env(LOAD_CORNERS) 0]
set ends {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $internal $master]} continue
  set pin [get_pins [$inst getName]/clk]
  set at  [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
  lappend ends [expr {[sta::time_sta_ui $at] + [dict get $internal $master]}]
}
set partitions [expr {[tcl::mathop::+ {*}$ends] / [llength $ends]}]
puts [format "balance: clk registers %.1f ps, partition flops %.1f ps" $registers $partitions]

set delays [lsort -dictionary [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match delaybuf_*_clk $name]} continue
  set name
}]]
set count [expr {min([llength $delays], int(round(($registers - $partitions) / $step)))}]
if {$count > 0} {
  remove_buffers {*}[lrange $delays end-[expr {$count - 1}] end]
  estimate_parasitics -placement
  set registers [mean_arrival clk]
  puts [format "balance: %d root delay buffers taken out, clk registers %.1f ps" $count $registers]
}

# aclk's root follows
set aclk  [mean_arrival aclk]
set count [expr {int(round(($registers - $aclk) / $step))}]
set net   [get_nets [[[$block findBTerm aclk] getNet] getName]]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -net $net -buffer_name aclk_delay_$index
}
if {$count > 0} {
  estimate_parasitics -placement
  puts [format "balance: %d buffers at the aclk root, aclk registers %.1f ps (clk %.1f ps)" \
    $count [mean_arrival aclk] $registers]
}
