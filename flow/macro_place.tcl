# Macro placement hook: the nine SRAMs, found by query

source $::env(FLOW_DIR)/outline.tcl

set width $::outline(width)
set margin $::outline(margin)
set core_west $margin
set core_south $margin
# place_macro puts the pins on track, moving a macro by up to half a track,
# so macros against the north edge start one track lower.
set core_north [expr {$::outline(height) - $margin - 0.048}]
set notch_west [expr {$::outline(notch_x) - $margin}]

# Every signal pin of the kit's macros is on its west edge (M4), so R0 faces
# the pins west and MY faces them east. A zone in front of the pins is kept
# free of logic until detailed placement (detail_place.tcl), so that hold
# buffers at the pins, about five per input, find room there.
set ::pin_zone_depth $::env(MACRO_PIN_ZONE)

proc macros_of {pattern master count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $master under $pattern, found [llength $names]: $names"
  }
  return [lsort -dictionary $names]
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  if {$orientation eq "MY"} {
    set zone [list $east $south [expr {$east + $::pin_zone_depth}] $north]
  } else {
    set zone [list [expr {$west - $::pin_zone_depth}] $south $west $north]
  }
  create_blockage -region $zone -inst $name
}

# Input SRAMs, stacked on the west edge, pins east into the input buffer
set input_srams [macros_of u_in_buffer/* fakeregfile_32x46 4]
set gap 0.96
set stack [expr {4 * 16.8 + 3 * $gap}]
set y [expr {($core_south + $core_north + $stack) / 2 - 16.8}]
foreach name $input_srams {
  place_sram $name $core_west $y MY
  set y [expr {$y - 16.8 - $gap}]
}

# FFT delay line, north edge of the west third, pins west toward the first stage
set fft_sram [macros_of u_fft/* fakeregfile_32x46 1]
place_sram $fft_sram [expr {0.20 * $width}] [expr {$core_north - 16.8}] R0

# Coefficient banks, flush against the notch's west inner edge, pins west
set coefficient_srams [macros_of u_cd_filter/* fakeram_32x46 2]
set y [expr {$core_north - 11.2}]
foreach name $coefficient_srams {
  place_sram $name [expr {$notch_west - 6.08}] $y R0
  set y [expr {$y - 11.2 - $gap}]
}

# IFFT delay line, south edge of the middle third, pins west toward its earlier stages
set ifft_sram [macros_of u_ifft/* fakeregfile_32x46 1]
place_sram $ifft_sram [expr {0.55 * $width}] $core_south R0

# Snapshot, south edge of the east part, pins east toward the equalizer
set snapshot_sram [macros_of u_snapshot/* fakeram7_256x32 1]
place_sram $snapshot_sram [expr {$notch_west + 4.0}] $core_south MY

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
