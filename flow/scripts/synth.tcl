# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 cells at SS
# -----------------------------------------------------------------------------

yosys -import

set design   $::env(DESIGN)
set results  $::env(RESULTS)
set reports  $::env(REPORTS)
set period   $::env(SYNTH_PERIOD)

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# Cells and macros stand as black boxes with their Liberty pins
set liberty_args {}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
  lappend liberty_args -liberty $lib
}
foreach lib $::env(BLOCK_SS_LIBS) {
  read_liberty -lib -overwrite $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# Hardened blocks inside this level stay black boxes, with their own Liberty
set slang_args {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}

read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$slang_args {*}[glob {*}$::env(RTL)]
hierarchy -check -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Multipliers are Booth coded, carry chains become Kogge-Stone trees, and the
# stock adder cells are left out: full adder cells on the slow corner cost
# more than they save.
set adder_map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -booth -extra-map $adder_map -run :fine
synth -top $design -flatten -noabc -booth -extra-map $adder_map -run fine:
opt -purge

# Register names survive mapping, so equivalence matches them by name
splitnets
yosys rename -wire t:*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# Every flop is the single-drive Q-bar flop, whose scan twin is SDFHx1
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

setundef -zero

set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(VT_FIRST)"
puts $file "set_load 3.9"
close $file
# Two rounds of delay-driven balancing and mapping; the default script left
# the lane's multiply stages 170 ps short before any wire.
abc -script $::env(SCRIPTS_DIR)/abc.script -D $period -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell TIEHIx1_ASAP7_75t_$::env(VT_FIRST) H \
  -locell TIELOx1_ASAP7_75t_$::env(VT_FIRST) L

insbuf -buf BUFx2_ASAP7_75t_$::env(VT_FIRST) A Y

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
file copy -force $results/1_synth.v $results/synth.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

tee -q -o $reports/synth_stat.txt stat {*}$liberty_args

# Cell count, flops and area by threshold voltage
set cells 0
set flops 0
set area  0.0
array set vt_cells {L 0 R 0 SL 0}
array set vt_area  {L 0.0 R 0.0 SL 0.0}
set file [open $reports/synth_stat.txt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\d+)\s+([\d.Ee+]+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count cell_area cell vt]} continue
  incr cells $count
  incr vt_cells($vt) $count
  set vt_area($vt) [expr {$vt_area($vt) + $cell_area}]
  set area [expr {$area + $cell_area}]
  if {[string match DFF* $cell] || [string match SDF* $cell]} {
    incr flops $count
  }
}
close $file

set file [open $reports/synth_summary.txt w]
puts $file "Synthesis summary of $design"
puts $file [format "  %-24s %10d" "cells" $cells]
puts $file [format "  %-24s %10d" "flops" $flops]
puts $file [format "  %-24s %10.1f um2" "standard-cell area" $area]
foreach vt {L R SL} {
  puts $file [format "  %-24s %10d cells %5.1f%%  %9.1f um2" "${vt}VT" $vt_cells($vt) \
    [expr {100.0 * $vt_cells($vt) / max($cells, 1)}] $vt_area($vt)]
}
close $file
log [exec cat $reports/synth_summary.txt]
