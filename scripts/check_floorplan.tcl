# Floorplan and scan rules on a placed rxeq_slice
# usage: CHECK_ODB=3_place.odb CHECK_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

# Plan figures
set utilization_min 0.45
set utilization_max 0.65
set west_third_end 0.32
set pin_zone_density_max 0.30
set chain_count 24
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_pin_layer M9

set failures 0
proc result {ok rule text} {
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr ::failures
  }
}

proc abort {text} {
  puts "FAIL $text"
  puts "CHECK FLOORPLAN FAIL"
  exit 1
}

# Inputs
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    abort "input: $name does not name a file"
  }
}

# Flow settings: every line is a comment, blank, or a make assignment
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
set number 0
set pending ""
while {[gets $config line] >= 0} {
  incr number
  set line "$pending$line"
  set pending ""
  if {[string index $line end] eq "\\"} {
    set pending "[string range $line 0 end-1] "
    continue
  }
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?|:|\+)?=\s*(.*?)\s*$} $line -> key kind value]} {
    close $config
    abort "config: line $number of $::env(CHECK_CONFIG) is not an assignment: $line"
  }
  if {$kind eq "+" && [dict exists $settings $key]} {
    set value "[dict get $settings $key] $value"
  }
  dict set settings $key $value
}
close $config
if {$pending ne ""} {
  abort "config: $::env(CHECK_CONFIG) ends inside a continued line"
}
proc setting {key} {
  if {![dict exists $::settings $key]} {
    abort "config: $::env(CHECK_CONFIG) does not set $key"
  }
  return [dict get $::settings $key]
}

result [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] routing_layers \
  "flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (M7 at most)"

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "input: $::env(CHECK_ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Outline
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x {}
for {set i 0} {$i < [$points size]} {incr i} {
  set x [[$points get $i] getX]
  set y [[$points get $i] getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [um $x]
    set notch_y [um $y]
  }
}
if {$notch_x eq ""} {
  abort "outline: the die is not L-shaped"
}
set aspect [expr {$width / $height}]
set notch_width [expr {($width - $notch_x) / $width}]
set notch_height [expr {($height - $notch_y) / $height}]
set planned_height [setting DIE_HEIGHT]
result [expr {abs($aspect - 1.6) < 0.01 && abs($notch_width - 0.35) < 0.01 && abs($notch_height - 0.40) < 0.01
              && abs($height - $planned_height) < 0.27}] outline \
  [format "die %.3f x %.3f um (%.3f:1, DIE_HEIGHT %s), notch %.1f%% x %.1f%%" $width $height $aspect $planned_height \
     [expr {100 * $notch_width}] [expr {100 * $notch_height}]]

set core [$block getCoreArea]
set margin [um [$core xMin]]
set core_west $margin
set core_south $margin
set core_east [expr {$width - $margin}]
set core_north [expr {$height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south) - ($core_east - $core_notch_x) * ($core_north - $core_notch_y)}]

# Utilization over the L core: standard cells, taps and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] utilization \
  [format "%.1f%% of the L core (%.0f um2 of cells, %.0f um2 of macros, core %.0f um2), band %.0f%% to %.0f%%" \
     [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]

# Keep-outs: nothing in the notch, no cell in a macro's halo
set notch_cells 0
set halo_cells 0
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
                      [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x1 > $notch_x && $y1 > $notch_y} {
    incr notch_cells
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach halo $halos {
    lassign $halo h0 g0 h1 g1
    if {$x0 < $h1 && $x1 > $h0 && $y0 < $g1 && $y1 > $g0} {
      incr halo_cells
      break
    }
  }
}
result [expr {$notch_cells == 0}] keepout_notch "$notch_cells instances reach into the notch"
result [expr {$halo_cells == 0}] keepout_halo "$halo_cells cells within the ${halo_x} x ${halo_y} um macro halos"

# Pin zones: the strip in front of each macro's pins, kept for the flow's
# hold buffers, must not be filled with logic
set zone_depth [setting MACRO_PIN_ZONE]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set z0 [um [$box xMax]]
    set z1 [expr {$z0 + $zone_depth}]
  } else {
    set z1 [um [$box xMin]]
    set z0 [expr {$z1 - $zone_depth}]
  }
  set w0 [um [$box yMin]]
  set w1 [um [$box yMax]]
  set filled 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([um [$cell xMax]], $z1) - max([um [$cell xMin]], $z0)}]
    set dy [expr {min([um [$cell yMax]], $w1) - max([um [$cell yMin]], $w0)}]
    if {$dx > 0 && $dy > 0} {
      set filled [expr {$filled + $dx * $dy}]
    }
  }
  set density [expr {$filled / (($z1 - $z0) * ($w1 - $w0))}]
  result [expr {$density <= $pin_zone_density_max}] keepout_pin_zone \
    [format "%s: %.1f um in front of its pins holds %.0f%% cells (%.0f%% at most)" [$macro getName] $zone_depth [expr {100 * $density}] [expr {100 * $pin_zone_density_max}]]
}

# Macros: orientation and region, from the plan's floorplan table
proc near {a b} {
  return [expr {abs($a - $b) < 0.1}]
}
set west_end [expr {$west_third_end * $width}]
set checked 0
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set where [format "%s %s at (%.2f, %.2f)" $master $orient $x0 $y0]
  if {[string match u_in_buffer/* $name]} {
    set ok [expr {$orient eq "MY" && [near $x0 $core_west] && $x1 <= $west_end}]
    set rule "input SRAM on the west edge, pins east"
  } elseif {[string match u_fft/* $name]} {
    set ok [expr {[near $y1 $core_north] || $y1 > $core_north - 0.1}]
    set ok [expr {$ok && $x1 <= $west_end}]
    set rule "FFT delay SRAM on the north edge of the west third"
  } elseif {[string match u_cd_filter/* $name]} {
    set ok [expr {$orient eq "R0" && [near $x1 $core_notch_x] && $y0 >= $core_notch_y}]
    set rule "coefficient SRAM flush against the notch's west inner edge, pins west"
  } elseif {[string match u_ifft/* $name]} {
    set ok [expr {[near $y0 $core_south] && $x0 >= $west_end && $x1 <= $core_notch_x}]
    set rule "IFFT delay SRAM on the south edge of the middle third"
  } elseif {[string match u_snapshot/* $name]} {
    set ok [expr {$orient eq "MY" && [near $y0 $core_south] && $x0 >= $core_notch_x}]
    set rule "snapshot SRAM on the south edge of the east part, pins east"
  } else {
    set ok 0
    set rule "a macro that the plan does not place"
  }
  set inside [expr {$x0 >= $core_west - 0.01 && $x1 <= $core_east + 0.01 && $y0 >= $core_south - 0.01 && $y1 <= $core_north + 0.01}]
  result [expr {$ok && $inside && [$macro isFixed]}] macro "$name: $rule; $where"
  incr checked
}
result [expr {$checked == 9}] macro_count "$checked macros (the plan has nine)"

# Pins by edge and layer: signals on M4 or M5 at their side, supplies on M9
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    result 0 pins "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      result 0 pins "supply pin $name on $layer, not $supply_pin_layer"
    }
    continue
  }
  if {[near $x0 0]} {
    set side west
  } elseif {[near $x1 $width] && $y1 <= $notch_y} {
    set side east_below_notch
  } elseif {([near $x1 $notch_x] && $y0 >= $notch_y) || ([near $y1 $notch_y] && $x0 >= $notch_x)} {
    set side notch
  } elseif {[near $y0 0]} {
    set side south
  } else {
    set side elsewhere
  }
  if {[string match in_* $name]} {
    set wanted west
  } elseif {[string match dec_* $name]} {
    set wanted east_below_notch
  } elseif {[string match cfg_* $name]} {
    set wanted notch
  } else {
    set wanted south
  }
  if {$side ne $wanted || $layer ni $signal_layers} {
    result 0 pins "$name on $side ($layer), wanted $wanted"
  }
  dict incr sides $wanted
}
result 1 pins_counted "signal pins by side: $sides"

# Scan flops and clock gates
set exclude [setting SCAN_EXCLUDE]
proc excluded {name} {
  foreach pattern $::exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
set scan_flops {}
set plain_flops 0
set spare_flops 0
set wrong_flops {}
set gates 0
set gates_off {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    if {[excluded $name]} {
      lappend wrong_flops $name
    } elseif {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
      lappend wrong_flops $name
    } else {
      lappend scan_flops $inst
    }
  } elseif {[string match DFF* $master]} {
    if {[excluded $name]} {
      incr plain_flops
    } elseif {[string match spare_* $name]} {
      incr spare_flops
    } else {
      lappend wrong_flops $name
    }
  } elseif {[string match ICG* $master] && ![excluded $name]} {
    incr gates
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
      lappend gates_off $name
    }
  }
}
result [expr {![llength $wrong_flops]}] scan_flops \
  "[llength $scan_flops] scan flops with SE on scan_en, $plain_flops plain flops in SCAN_EXCLUDE, $spare_flops spare flops, [llength $wrong_flops] otherwise[expr {[llength $wrong_flops] ? ": [lrange $wrong_flops 0 4]" : ""}]"
result [expr {![llength $gates_off]}] scan_clock_gates "$gates inferred clock gates, [llength $gates_off] with SE off scan_en"

# Scan chains, once stitched
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {!$stitched} {
  puts "NOTE scan_chains: not judged, no SI pin is connected yet (chains are stitched after placement)"
} else {
  source flow/scan_lib.tcl
  set chain_failures [scan::check_chains $block]
  foreach failure $chain_failures {
    result 0 scan_chains $failure
  }
  if {![llength $chain_failures]} {
    result 1 scan_chains "$stitched of [llength $scan_flops] scan flops on $chain_count balanced chains with lock-up latches at domain changes"
  }
}

# Supplies: every power and ground pin on a supply net of its kind
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $unconnected]}] supplies "[llength $unconnected] supply pins off their supply net[expr {[llength $unconnected] ? ": [lrange $unconnected 0 4]" : ""}]"

# Macros: inside the core, on the manufacturing grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {![llength $illegal]}] macro_legal "[llength $macros] macros, [llength $illegal] illegal[expr {[llength $illegal] ? ": [lrange $illegal 0 4]" : ""}]"

if {$failures} {
  puts "CHECK FLOORPLAN FAIL ($failures failed)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
