# Outline figures of the L-shaped die, in microns, read back from the database
#
# The die is a rectangle less its northeast corner. outline(notch_x) and
# outline(notch_y) are the notch's inner corner, and the core is the die inset
# by outline(margin) on every edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]

set ::outline(width) [expr {[$die_box xMax] / double($dbu)}]
set ::outline(height) [expr {[$die_box yMax] / double($dbu)}]
set ::outline(margin) [expr {[$core_box xMin] / double($dbu)}]

set points [[$block getDieAreaPolygon] getPoints]
set ::outline(notch_x) {}
for {set i 0} {$i < [$points size]} {incr i} {
  set x [[$points get $i] getX]
  set y [[$points get $i] getY]
  if {$x > 0 && $x < [$die_box xMax] && $y > 0 && $y < [$die_box yMax]} {
    set ::outline(notch_x) [expr {$x / double($dbu)}]
    set ::outline(notch_y) [expr {$y / double($dbu)}]
  }
}
if {$::outline(notch_x) eq ""} {
  error "the die has no notch: expected an L-shaped DIE_AREA"
}
