# -----------------------------------------------------------------------------
# bfw_top_func.sdc : bfw_top functional mode constraints
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set clk_period   1017.25

create_clock -name clk -period $clk_period [get_ports clk]

# aclk comes from the same source divided by two, so it is declared as a
# generated clock of clk and every crossing between the two is timed.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The chip's tree may bring aclk to its pin up to 50 ps before or after clk
# (Integration Notes, section 4). Paths between the two clocks take that
# offset on top of their uncertainty, in both directions and for both checks.
set aclk_offset 50

foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {30 + $aclk_offset}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  [expr {8 + $aclk_offset}]
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Functional operation holds test_mode low, which keeps the reset pins out of
# the logic behind the synchronizer bypass.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# shift paths between scan flops get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::PARTITION_VIEWS]} {
  # Sign-off holds scan_en constant in both modes, so its paths are timed
  # nowhere there. The flow gives them the shift period and no hold check,
  # so that setup repair never removes a buffer of its tree, as it did in
  # the lane (one BUFx5 with 98 loads after routing); repair_design still
  # buffers it for slew. The hand-off views, written with PARTITION_VIEWS
  # set, keep its arcs.
  set_max_delay 10000 -from [get_ports scan_en]
  # no hold check for the static scan enable
  set_false_path -hold -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# -----------------------------------------------------------------------------
# clk: estimates
# -----------------------------------------------------------------------------
set estimate_in  [get_ports {est_valid est_data[*] est_tag[*]}]
set estimate_out [get_ports {est_ready}]

set_input_delay  {*}$clk_outside -max 410 $estimate_in
set_input_delay  {*}$clk_outside -min 0   $estimate_in
set_output_delay {*}$clk_outside -max 410 $estimate_out
set_output_delay {*}$clk_outside -min 0   $estimate_out

# -----------------------------------------------------------------------------
# clk: beam requests
# -----------------------------------------------------------------------------
set beam_in  [get_ports {beam_valid beam_data[*]}]
set beam_out [get_ports {beam_ready}]

set_input_delay  {*}$clk_outside -max 460 $beam_in
set_input_delay  {*}$clk_outside -min 0   $beam_in
set_output_delay {*}$clk_outside -max 460 $beam_out
set_output_delay {*}$clk_outside -min 0   $beam_out

# -----------------------------------------------------------------------------
# clk: precoders
# -----------------------------------------------------------------------------
set precoder_in  [get_ports {pc_ready}]
set precoder_out [get_ports {pc_valid pc_data[*]}]

set_input_delay  {*}$clk_outside -max 460 $precoder_in
set_input_delay  {*}$clk_outside -min 0   $precoder_in
set_output_delay {*}$clk_outside -max 460 $precoder_out
set_output_delay {*}$clk_outside -min 0   $precoder_out

# -----------------------------------------------------------------------------
# clk: element words
# -----------------------------------------------------------------------------
set element_in  [get_ports {elem_ready}]
set element_out [get_ports {elem_valid elem_data[*]}]

set_input_delay  {*}$clk_outside -max 510 $element_in
set_input_delay  {*}$clk_outside -min 0   $element_in
set_output_delay {*}$clk_outside -max 510 $element_out
set_output_delay {*}$clk_outside -min 0   $element_out

# -----------------------------------------------------------------------------
# clk: test ports
# -----------------------------------------------------------------------------
# Chains 0 to 22 are clocked by clk, chain 23 by aclk.
set test_in  [get_ports {scan_en test_mode}]
set test_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend test_in  [get_ports scan_in\[$chain\]]
    lappend test_out [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$clk_outside -max 410 $test_in
set_input_delay  {*}$clk_outside -min 0   $test_in

# scan_en is low in this mode, so no scan flop takes its scan input and no
# scan input is ever captured. The partitions' timing views keep the arc
# from scan_in to their first scan flop, which case analysis at the top
# cannot reach, so the setup of the scan inputs is not timed here; the shift
# mode times it at 10 ns.
set_false_path -setup -from [get_ports {scan_in[*]}]

set_output_delay {*}$clk_outside -max 410 $test_out
set_output_delay {*}$clk_outside -min 0   $test_out

# -----------------------------------------------------------------------------
# aclk: AXI4-Lite slave
# -----------------------------------------------------------------------------
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$aclk_outside -max 1120 $axi_in
set_input_delay  {*}$aclk_outside -min 0    $axi_in
set_output_delay {*}$aclk_outside -max 1120 $axi_out
set_output_delay {*}$aclk_outside -min 0    $axi_out

# -----------------------------------------------------------------------------
# aclk: scan chain of the AXI registers
# -----------------------------------------------------------------------------
set aclk_test_in  [get_ports {scan_in[23]}]
set aclk_test_out [get_ports {scan_out[23]}]

set_input_delay  {*}$aclk_outside -max 410 $aclk_test_in
set_input_delay  {*}$aclk_outside -min 0   $aclk_test_in
set_output_delay {*}$aclk_outside -max 410 $aclk_test_out
set_output_delay {*}$aclk_outside -min 0   $aclk_test_out

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
set reset_in [get_ports {rst_n aresetn}]

# rst_n and aresetn are asynchronous and reach only the clear pins of their
# two-stage synchronizers. One clk period bounds the wire from the west pins.
set_max_delay $clk_period -ignore_clock_latency -from $reset_in

# The synchronizers resolve the released edge, so it has no hold requirement.
set_false_path -hold -from $reset_in
