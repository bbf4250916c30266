# ============================================================================
# image_boxes.tcl : instance outlines of a database, for the picture
# ============================================================================

read_db $::env(VIEW_DB)
set block  [ord::get_db_block]
set output [open $::env(VIEW_BOXES) w]

set die [$block getDieArea]
puts $output "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } else {
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  }
  set box [$inst getBBox]
  puts $output "$unit $master [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $output "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $output
