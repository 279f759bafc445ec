# -----------------------------------------------------------------------------
# flat_reference.tcl : port budgets of the flat run from the top's registers
# -----------------------------------------------------------------------------
# Sourced by flat_timing.tcl into its copy of the top's SDC, right after the
# SDC's own helper file. The top's sign-off times its ports against the mean
# clock arrival of the top's own registers: its partitions are hard blocks
# there, whose registers it cannot see. Flat, every partition register would
# count as well (680 ps of mean clk arrival at SS in A0 against the top's
# 800 ps), and port paths would start 120 ps early. So here the registers
# inside the partition instances in ::flat_partitions are left out of the
# mean, as the hard blocks are at the top's sign-off; the reference register
# is then chosen among the top's own, as there.

proc ::clock_arrival::latencies {{skip {}}} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $skip} continue
    if {[lindex [split [sta::get_full_name $pin] /] 0] in $::flat_partitions} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict set found $clock $pin $corners
    }
  }
  return $found
}
