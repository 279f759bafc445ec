# -----------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks on a database
# -----------------------------------------------------------------------------

# CHECK_STAGE names the database. The SDC is read in this session, so that
# a constraint matching nothing warns in this log, where make looks for it.
set ::env(STAGE_IN) $::env(CHECK_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl

set failures {}
set block    [ord::get_db_block]
set grid     [[[ord::get_db] getTech] getManufacturingGrid]

# Timing checks: unconstrained endpoints, unclocked registers, ports
# without a delay, loops
if {![check_setup -verbose]} {
  lappend failures "check_setup"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core   [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $placed {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open
      if {$open <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  lappend failures "$open supply pins unconnected"
}

# The grid's own connectivity is checked where it is built (pdn.tcl), with
# only taps and macros placed: cells off their rows after global placement
# touch no rail yet.

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI PASS: constraints, macros and supplies of $::env(DESIGN) at $::env(CHECK_STAGE)"
