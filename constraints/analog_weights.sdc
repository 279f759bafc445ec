# -----------------------------------------------------------------------------
# analog_weights.sdc : analog weight partition, func and shift modes
# -----------------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the functional clock with scan_en free, so that shift paths get hold
# repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period      10000.0
  set budget      2000.0
  set scan_budget 2000.0
} elseif {$mode eq "func"} {
  set period      1017.25
  set budget      610.0
  set scan_budget 610.0
} else {
  set period      1017.25
  set budget      610.0
  set scan_budget 203.0
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# Shift holds scan_en high, so every flop shifts and every clock gate is open
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Functional mode holds scan_en low, so flops capture and gates follow their enables
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view alone, so they take twice the derate
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# -----------------------------------------------------------------------------
# Ports against the mean clock arrival
# -----------------------------------------------------------------------------

# Every port is registered at the boundary, so the top keeps 60% of the period
# in the functional mode and the tester 2 ns of 10 in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Memory port and beam requests (north)
set north_in  [get_ports {beam_valid beam_data[*] mem_req mem_we mem_addr[*] mem_wdata[*]}]
set north_out [get_ports {beam_ready mem_rdata[*] mem_rvalid}]
set_input_delay  {*}$outside -max $budget $north_in
set_input_delay  {*}$outside -min 0       $north_in
set_output_delay {*}$outside -max $budget $north_out
set_output_delay {*}$outside -min 0       $north_out

# Element words (south)
set south_in  [get_ports elem_ready]
set south_out [get_ports {elem_valid elem_data[*]}]
set_input_delay  {*}$outside -max $budget $south_in
set_input_delay  {*}$outside -min 0       $south_in
set_output_delay {*}$outside -max $budget $south_out
set_output_delay {*}$outside -min 0       $south_out

# Reset (west)
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# Scan (west). scan_en only switches in shift, at 10 ns with 2 ns outside.
# The flow leaves it free at the functional period, so there it gets the same
# share, 20% of the period, to keep its buffer tree from holding setup repair.
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_in
set_input_delay  {*}$outside -min 0            $scan_in
set_output_delay {*}$outside -max $budget      $scan_out
set_output_delay {*}$outside -min 0            $scan_out

# -----------------------------------------------------------------------------
# Flow only
# -----------------------------------------------------------------------------

# The timing views of the partition are written in the flow's mode, with
# PARTITION_VIEWS set, and keep neither of these.
if {$mode eq "flow" && ![info exists ::PARTITION_VIEWS]} {
  # Sign-off holds scan_en constant in both modes, so its paths are timed
  # nowhere there. Timed at the functional period in the flow, setup repair
  # removed buffers of its tree (the lane's routed scan enable ended on one
  # BUFx5 with 98 loads) and hold repair padded it. The flow gives it the
  # shift period and no hold check, so that it keeps the tree that
  # repair_design builds for slew and its endpoints stay constrained.
  set_max_delay 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  # Detailed routing took up to 21.5 ps of hold from the lane's SRAM write
  # data against global routing, through the SRAM clock and data wires. The
  # stages before detailed routing repair the SRAM inputs with 25 ps more
  # hold uncertainty than the clock's 8 ps; the routed stages (databases
  # 6_*), which time extracted wires, and sign-off keep the 8 ps.
  if {![string match 6_* [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : ""}]]} {
    foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
      set_clock_uncertainty -hold 33 [get_pins [get_full_name $sram]/clk]
    }
  }
}
