# -----------------------------------------------------------------------------
# mirror.tcl : cell mirroring in a session of its own, stage database, reports
# -----------------------------------------------------------------------------
# MIRROR_STAGE is 4_place (from 4_3_legal.odb, which place.tcl writes) or
# 5_cts (from 5_1_legal.odb, which cts.tcl writes).
#
# optimize_mirroring does not repeat when it runs in the session that has
# just built the tree. Four runs of the top's cts.tcl from one 4_place.odb at
# six threads, with the database written after each step, matched in every
# cell's master, place and orientation up to and including the last legal
# placement; after optimize_mirroring two trunk buffers of the aclk trunk
# (trunk_aclk_cw_1 and trunk_aclk_cw_2, one above the other at x = 7.992 um)
# had swapped their orientations in one run of the four, and two clean runs
# of release 1.0's flow differ from there on. Run in a fresh session on the
# database of the last legal placement, the step gave the same orientations
# in all of twelve runs, at one and at six threads. The order in which the
# step visits cells of equal gain is taken to follow from where the session
# put its objects in memory, which the tree's and the repair's threads make
# differ between runs; that reading is not confirmed in the tool's source.
# (Repeatable Flow Stages, in runs/.)

set stage $::env(MIRROR_STAGE)
switch $stage {
  4_place { set ::env(STAGE_IN) 4_3_legal.odb }
  5_cts   { set ::env(STAGE_IN) 5_1_legal.odb; set ::env(LOAD_CORNERS) "ss ff" }
  default { error "mirror.tcl: MIRROR_STAGE is 4_place or 5_cts, not $stage" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/report.tcl

optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(RESULTS)/$stage.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The tree's clocks are propagated, on clock wires estimated on M5 (as in
# cts.tcl), and the port budgets count from the tree's mean arrival.
set reports $::env(REPORTS)
if {$stage eq "5_cts"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
if {$stage eq "5_cts"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_cts_hold.txt
  report_clock_skew -digits 1 > $reports/5_cts_skew.txt
} else {
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/4_place_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
}
report_figures $stage
