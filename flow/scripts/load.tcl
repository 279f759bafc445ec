# -----------------------------------------------------------------------------
# load.tcl : read views, a stage database and the constraints
# -----------------------------------------------------------------------------

# Stages read the slow corner alone until the tree is built; from then on
# LOAD_CORNERS = "ss ff" gives hold repair both.
set corners [expr {[info exists ::env(LOAD_CORNERS)] ? $::env(LOAD_CORNERS) : "ss"}]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# SRAMs have one typical view for every corner; hardened blocks one a corner
if {[llength $corners] == 1} {
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SS_LIBS)] {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    if {$corner eq "ss"} {
      set libs [concat $::env(SS_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SS_LIBS)]
    } else {
      set libs [concat $::env(FF_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FF_LIBS)]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $::env(RESULTS)/$::env(STAGE_IN)
read_sdc $::env(SDC)

# Placement parasitics from the platform's layer figures
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
