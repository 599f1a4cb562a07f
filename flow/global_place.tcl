# Global placement hook: the clock controllers move next to their clock pins
# Each OCC and the cfg clock mux sit by their pin, so that the port, the gate
# and the mux make a short path ahead of the tree. Detailed placement then
# legalizes them where they land. (Placement regions would hold them there for
# good, but the global placer diverges on a region inside the L-shaped core.)

source $::env(FLOW_DIR)/outline.tcl
set block [ord::get_db_block]

proc pin_center {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_to {pattern x y} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      incr moved
    }
  }
  if {!$moved} {
    error "no instance matches $pattern"
  }
  puts [format "Global placement: %d instances of %s moved to (%.2f, %.2f)" $moved $pattern [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set ::dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::outline(margin) * $::dbu)}]
set step [expr {round(1.08 * $::dbu)}]

# dsp OCC just above its pin on the south edge
lassign [pin_center dsp_clk] x y
move_to u_occ_dsp/* $x [expr {$margin + $step}]

# in OCC east of the input SRAMs' pin zone, level with in_clk
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_in_buffer/* [$inst getName]]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
lassign [pin_center in_clk] x y
move_to u_occ_in/* [expr {$sram_east + round($::env(MACRO_PIN_ZONE) * $::dbu) + $step}] $y

# cfg clock mux inside the notch's inner corner, by cfg_clk
lassign [pin_center cfg_clk] x y
move_to u_cfg_clock_mux.* [expr {$x - $margin - 2 * $step}] $y

# Scan chains, stitched by the placed locations
source $::env(FLOW_DIR)/scan_stitch.tcl
