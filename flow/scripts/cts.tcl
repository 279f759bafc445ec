# -----------------------------------------------------------------------------
# cts.tcl : clock tree, port budgets on the tree, timing repair
# -----------------------------------------------------------------------------

# Hold is repaired at SS and FF from here on
set ::env(STAGE_IN)     4_place.odb
set ::env(LOAD_CORNERS) "ss ff"
source $::env(SCRIPTS_DIR)/load.tcl

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# SRAM clock pins leave the net while the tree is built, so that the builder
# puts them on the register tree rather than on a macro tree of their own,
# which clocked SRAMs well before their registers.
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm clk] getNet]
  set peers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend peers [$iterm getInst]
    }
  }
  if {![llength $peers]} {
    error "no register shares the clock of [$inst getName]"
  }
  [$inst findITerm clk] disconnect
  lappend macros [list $inst $peers]
}

# A level with CLOCK_TRUNK (the clock ports) gets a trunk along its channels
# first, and one tree from each of its taps (trunk.tcl)
set vt    $::env(VT_FIRST)
set trunk [expr {[info exists ::env(CLOCK_TRUNK)] ? $::env(CLOCK_TRUNK) : ""}]
set roots {}
if {$trunk ne ""} {
  source $::env(SCRIPTS_DIR)/trunk.tcl
  set roots [list -clk_nets [trunk::build $trunk]]
}
clock_tree_synthesis {*}$roots \
  -root_buf              BUFx12_ASAP7_75t_$vt \
  -buf_list              [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -sink_clustering_enable

# Each SRAM joins the leaf net of the nearest register that shared its clock
foreach entry $macros {
  lassign $entry macro peers
  set pin  [[$macro findITerm clk] getBBox]
  set near 1e30
  set leaf ""
  foreach inst $peers {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $near} {
      set near $distance
      set leaf [[$inst findITerm CLK] getNet]
    }
  }
  [$macro findITerm clk] connect $leaf
}

# The trunk's taps and hard blocks meet at the slow corner
set_propagated_clock [all_clocks]
if {$trunk ne ""} {
  trunk::balance
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS)/5_tree_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/5_tree_hold.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_clock_nets
detailed_placement
estimate_parasitics -placement

repair_timing -setup

# Setup repair removes buffers and hangs their loads on the driver ahead;
# slew and capacitance are repaired again after it
repair_design

# The SRAM inputs need about 50 ps of hold at every corner and the chains
# shift flop to flop, so hold takes many cells: the delay cells that the
# platform bars are let in for it.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
detailed_placement
check_placement -verbose

# Mirroring, the stage database and its reports follow in a session of
# their own (mirror.tcl): in this one, the mirroring did not repeat
write_db $::env(RESULTS)/5_1_legal.odb
