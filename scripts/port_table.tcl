# -----------------------------------------------------------------------------
# port_table.tcl : port budget table of the integration notes
# -----------------------------------------------------------------------------
# HANDOFF=build/handoff/A0 sta -no_init -no_splash -exit scripts/port_table.tcl

set design  bfw_top
set handoff $::env(HANDOFF)
set logs    $handoff/logs

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The block's timing view, and the library of the SDC's driving cell
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $handoff/${design}_ss.lib

# -----------------------------------------------------------------------------
# External delays of each mode
# -----------------------------------------------------------------------------
# OpenSTA writes the constraints back one port at a time. The written file is
# then read in an interpreter of its own that records the few commands that
# set a budget and ignores the rest.
proc external_delays {mode} {
  set written $::logs/${::design}_${mode}_written.sdc

  # The instance of the block that the hand-off check wrote
  read_verilog $::logs/${::design}_instance.v
  link_design ${::design}_instance
  read_sdc $::handoff/${::design}_$mode.sdc
  write_sdc -no_timestamp $written

  set parser [interp create]
  $parser eval {
    set found {}
    proc unknown {args} {}
    proc get_ports {names} { return $names }
    proc get_clocks {names} { return $names }
    proc record {port key value} { dict set ::found $port $key $value }
    proc port_delay {args} {
      set value [lindex $args 0]
      set side max
      set clock ""
      for {set i 1} {$i < [llength $args] - 1} {incr i} {
        switch -- [lindex $args $i] {
          -clock { set clock [lindex $args [incr i]] }
          -min   { set side min }
          -max   { set side max }
        }
      }
      foreach port [concat {*}[lindex $args end]] {
        record $port clock $clock
        record $port $side $value
      }
    }
    proc set_input_delay {args} { port_delay {*}$args }
    proc set_output_delay {args} { port_delay {*}$args }
    proc set_case_analysis {value ports} {
      foreach port [concat {*}$ports] { record $port constant $value }
    }
    proc set_max_delay {args} {
      set from [lsearch -exact $args -from]
      if {$from >= 0} {
        foreach port [concat {*}[lindex $args [expr {$from + 1}]]] { record $port path [lindex $args end] }
      }
    }
    proc set_false_path {args} {
      if {[lsearch -exact $args -hold] >= 0} return
      set key [expr {[lsearch -exact $args -setup] >= 0 ? "hold_only" : "untimed"}]
      foreach option {-from -to} {
        set index [lsearch -exact $args $option]
        if {$index >= 0} {
          foreach port [concat {*}[lindex $args [expr {$index + 1}]]] { record $port $key 1 }
        }
      }
    }
  }
  $parser eval [list source $written]
  set found [$parser eval {set found}]
  interp delete $parser
  return $found
}

set func  [external_delays func]
set shift [external_delays shift]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set list [open $logs/${design}_ports.txt]
foreach line [split [string trim [read $list]] "\n"] {
  lassign $line kind name
  if {$kind ne "supply"} {
    set direction($name) [dict get {input in output out inout inout} $kind]
  }
}
close $list

set pins [open $handoff/${design}_pins.txt]
foreach line [split [read $pins] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 4} continue
  lassign $line edge order name layer
  set place($name) [list $edge $layer]
}
close $pins

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
proc grouped {value} {
  set text [expr {$value == round($value) ? [format %.0f $value] : [format %.2f $value]}]
  regsub -all {(\d)(?=(\d{3})+(?!\d))} $text {\1,} text
  return $text
}

proc budget {delays name} {
  if {![dict exists $delays $name]} {
    return ""
  }
  set entry [dict get $delays $name]
  if {[dict exists $entry min] && [dict get $entry min] != 0} {
    error "$name has a minimum external delay of [dict get $entry min], not 0"
  }
  if {[dict exists $entry constant]} {
    return "constant [dict get $entry constant]"
  }
  if {[dict exists $entry path]} {
    return "max delay [grouped [dict get $entry path]]"
  }
  if {[dict exists $entry untimed]} {
    return "untimed"
  }
  if {[dict exists $entry hold_only]} {
    return "hold only"
  }
  if {[dict exists $entry max]} {
    return [grouped [dict get $entry max]]
  }
  return ""
}

proc clock_of {delays name} {
  if {[dict exists $delays $name clock]} {
    return [dict get $delays $name clock]
  }
  return ""
}

set interfaces {
  Clocks         {clk aclk}
  Resets         {rst_n aresetn}
  Estimates      {est_*}
  "Beam requests" {beam_*}
  "Element words" {elem_*}
  Precoders      {pc_*}
  AXI4-Lite      {s_axi_*}
  Test           {scan_en test_mode scan_in* scan_out*}
}

set rows {}
set placed {}
foreach {interface patterns} $interfaces {
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [array names direction]] {
      if {[string match $pattern $name] && $name ni $names && $name ni $placed} {
        lappend names $name
      }
    }
  }
  lappend placed {*}$names

  # Bits of one bus with equal columns share a row
  set previous ""
  foreach name $names {
    set bus $name
    set bit ""
    regexp {^(.+)\[(\d+)\]$} $name -> bus bit
    set columns [list $direction($name) {*}$place($name) \
                   [clock_of $func $name] [budget $func $name] [budget $shift $name]]
    if {$previous ne "" && $bit ne "" && [lindex $previous 0] eq $bus \
          && [lindex $previous 2] == $bit - 1 && [lrange $previous 3 end] eq $columns} {
      lset previous 2 $bit
    } else {
      if {$previous ne ""} { lappend rows [list $interface {*}$previous] }
      set previous [list $bus $bit $bit {*}$columns]
    }
  }
  if {$previous ne ""} { lappend rows [list $interface {*}$previous] }
}
set unplaced [lmap name [array names direction] { if {$name in $placed} continue; set name }]
if {[llength $unplaced]} {
  error "ports of no interface: $unplaced"
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
# A list table, since a simple table reads a blank first cell as a
# continuation of the row above
proc item {cells} {
  set prefix "   * - "
  foreach cell $cells {
    puts [string trimright "$prefix$cell"]
    set prefix "     - "
  }
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
item {Interface Port Dir Edge Layer Clock {Func (ps)} {Shift (ps)}}
set shown ""
foreach row $rows {
  lassign $row interface bus first last dir edge layer clock func_budget shift_budget
  set port $bus
  if {$first ne "" && $first == $last} {
    set port "$bus\[$first\]"
  } elseif {$first ne ""} {
    set port "$bus\[$last:$first\]"
  }
  item [list [expr {$interface eq $shown ? "" : $interface}] "``$port``" $dir $edge $layer \
          [expr {$clock eq "" ? "" : "``$clock``"}] $func_budget $shift_budget]
  set shown $interface
}
