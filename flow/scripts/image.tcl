# -----------------------------------------------------------------------------
# image.tcl : boxes of a stage database for the layout picture
# -----------------------------------------------------------------------------

read_db $::env(RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]
set file  [open $::env(RESULTS)/$::env(STAGE).boxes w]

# Die, then one box a cell by class, then the port pins
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeram*  { set kind macro }
    SDF*      { set kind flop }
    DFF*      { set kind flop }
    ICG*      { set kind flop }
    TAPCELL*  { set kind tap }
    default   { set kind logic }
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
