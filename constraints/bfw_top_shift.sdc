# -----------------------------------------------------------------------------
# bfw_top_shift.sdc : bfw_top scan shift mode constraints
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives both clock ports at 100 MHz from one source, so aclk is
# declared as an undivided generated clock of clk.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Shift selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# test_mode bypasses the reset synchronizers, and the tester holds both
# resets high while it shifts (Specification, section 2), so their clear
# pins see no edge in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n aresetn}]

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
# aclk: AXI4-Lite slave and its scan chain
# -----------------------------------------------------------------------------
set aclk_in  [get_ports {aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                         s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[23]}]
set aclk_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                         s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[23]}]

set_input_delay  {*}$aclk_outside -max 2000 $aclk_in
set_input_delay  {*}$aclk_outside -min 0    $aclk_in
set_output_delay {*}$aclk_outside -max 2000 $aclk_out
set_output_delay {*}$aclk_outside -min 0    $aclk_out

# -----------------------------------------------------------------------------
# clk: scan chains and every other port
# -----------------------------------------------------------------------------
set clk_in  {}
set clk_out {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk aclk} && $port ni $aclk_in} { lappend clk_in $port }
}
foreach port [all_outputs] {
    if {$port ni $aclk_out} { lappend clk_out $port }
}

set_input_delay  {*}$clk_outside -max 2000 $clk_in
set_input_delay  {*}$clk_outside -min 0    $clk_in
set_output_delay {*}$clk_outside -max 2000 $clk_out
set_output_delay {*}$clk_outside -min 0    $clk_out
