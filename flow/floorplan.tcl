# Floorplan hook: scan flops, then the pins by edge

source $::env(FLOW_DIR)/scan_replace.tcl

# The OCC gates drive their clock mux and, through it, the whole domain's
# tree. The trial tree (run trial_clock_tree) spent about 105 ps in the dsp
# OCC's ICGx1 and its wire to the mux, so each OCC gate is an ICGx4.
foreach name {u_occ_dsp/u_gate.u_cell u_occ_in/u_gate.u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "OCC clock gate $name not found"
  }
  set master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "OCC clock gate $name could not take ICGx4_ASAP7_75t_SL"
  }
  puts "Floorplan: $name is an ICGx4_ASAP7_75t_SL"
}
source $::env(FLOW_DIR)/outline.tcl

set width $::outline(width)
set height $::outline(height)
set notch_x $::outline(notch_x)
set notch_y $::outline(notch_y)

# Pins are 0.192 um stubs on M4 (on vertical edges) or M5 (on horizontal
# edges), centred on the layer's tracks. An edge is named by the side of the
# die it bounds, so the notch's west inner edge is an east edge.
set ::stub 0.192
set ::track 0.048
set ::track_offset 0.012

proc on_track {value} {
  return [expr {$::track_offset + round(($value - $::track_offset) / $::track) * $::track}]
}

# Bus bits in index order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# One row of pins along an edge, the stub pointing into the die
proc place_pin_row {names edge position start pitch} {
  set offset [expr {$::stub / 2}]
  foreach name $names {
    set along [on_track $start]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list [expr {$position + $offset}] $along] -pin_size [list $::stub 0.024] }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$position - $offset}] $along] -pin_size [list $::stub 0.024] }
      south { place_pin -pin_name $name -layer M5 -location [list $along [expr {$position + $offset}]] -pin_size [list 0.024 $::stub] }
      north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$position - $offset}]] -pin_size [list 0.024 $::stub] }
    }
    set start [expr {$start + $pitch}]
  }
}

# Input stream, west edge, centred on the input SRAMs, in_clk in the middle
set stream [ports_in_order {in_data[*]}]
set stream [concat [lrange $stream 0 39] [ports_in_order {in_valid in_clk in_rst_n in_ready in_last}] [lrange $stream 40 end]]
set pitch 0.48
place_pin_row $stream west 0 [expr {$height / 2 - $pitch * [llength $stream] / 2}] $pitch

# Decisions, east edge below the notch
set decisions [ports_in_order {dec_valid dec_symbol[*] dec_reliability[*] dec_last}]
set pitch 0.96
place_pin_row $decisions east $width [expr {$notch_y / 2 - $pitch * [llength $decisions] / 2}] $pitch

# AXI4-Lite, on the notch's inner edges from its inner corner: clock, reset
# and the write address up the west edge, the rest along the south edge
set first_pin [expr {$::outline(margin) + 1.0}]
set axi_west [ports_in_order {cfg_clk cfg_rst_n cfg_awvalid cfg_awready cfg_awaddr[*]}]
place_pin_row $axi_west east $notch_x [expr {$notch_y + $first_pin}] 0.288
set axi_south [ports_in_order {cfg_wvalid cfg_wready cfg_wstrb[*] cfg_wdata[*] cfg_bvalid cfg_bready
  cfg_bresp[*] cfg_arvalid cfg_arready cfg_araddr[*] cfg_rvalid cfg_rready cfg_rresp[*] cfg_rdata[*]}]
place_pin_row $axi_south north $notch_y [expr {$notch_x + $first_pin}] 0.384

# Chip clock and reset, south edge near the x of the dsp registers' centroid
# (about 0.45 of the width for the L core)
place_pin_row [ports_in_order {dsp_clk dsp_rst_n}] south 0 [expr {0.45 * $width}] 0.96

# Test pins, south edge west of dsp_clk, each chain's in and out side by side
set chain_ends {}
foreach scan_in [ports_in_order {scan_in[*]}] scan_out [ports_in_order {scan_out[*]}] {
  lappend chain_ends $scan_in $scan_out
}
set test [concat [ports_in_order {scan_clk scan_mode scan_en scan_pulses_dsp[*] scan_pulses_in[*]}] $chain_ends]
place_pin_row $test south 0 8.0 1.056

# Every pin must be placed by now
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pin [$bterm getName] is not placed"
  }
}
