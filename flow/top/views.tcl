# -----------------------------------------------------------------------------
# views.tcl : partition abstract and timing view for one corner
# -----------------------------------------------------------------------------
# PARTITION, CORNER (ss, tt or ff), PARTITION_ODB, PARTITION_SPEF and VIEWS
# from top.mk; the views go to VIEWS/new first.

set partition $::env(PARTITION)
set corner    $::env(CORNER)
set views     $::env(VIEWS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Views of one corner
# -----------------------------------------------------------------------------
# Each view is written in a session of its own corner. With several corners
# loaded, every view would get the slow clock-to-output and hide hold misses.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
foreach lib $::env(SS_LIBS) {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}

read_db $::env(PARTITION_ODB)

# Hardened blocks inside have a view of each corner
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  foreach lib $::env(VIEW_BLOCK_LIBS) {
    read_liberty [string map [list _ss.lib _$corner.lib] $lib]
    set read([file rootname [file tail [string map {_ss.lib .lib} $lib]]]) 1
  }
}

# The SRAMs have one typical view
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![info exists read($master)]} {
    read_liberty $::env(LIB_DIR)/$master.lib
    set read($master) 1
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The partition's own SDC less its port drivers and derates. A driving cell
# on the clock port would be counted into every arc of the view, and the
# top's 5% derate covers the view's arcs once.
set source [open [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/$partition.sdc"}]]
set text   [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} continue
  lappend kept $line
}
file mkdir $views
set sdc $views/${partition}_${corner}_views.sdc
set target [open $sdc w]
puts $target [join $kept "\n"]
close $target
# Parasitics before the constraints, whose port budgets count from the
# register nearest the mean clock arrival as it stands when they are read
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PARTITION_SPEF)]} {
  read_spef $::env(PARTITION_SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
# The SDC's flow-only exceptions (scan_en untimed, SRAM hold allowance) stay
# out of the views
set ::PARTITION_VIEWS 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------
set new $views/new
file mkdir $new
write_timing_model -library_name ${partition}_$corner -cell_name $partition $new/${partition}_$corner.lib
if {$corner ne "ss"} {
  exit
}

# abstract.py turns the raw abstract into the one the top reads
write_abstract_lef -bloat_occupied_layers $new/$partition.lef.raw
