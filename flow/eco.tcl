# ECO round on the routed database: repair against extracted parasitics, then reroute
# usage: ECO_STEP=before|repair|after ECO_INPUT=dir ECO_OUTPUT=dir ECO_REPORTS=dir
#        ECO_DONT_USE=patterns openroad -exit -threads 4 flow/eco.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules
set step $::env(ECO_STEP)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set reports $::env(ECO_REPORTS)
if {$step ni {before repair after}} {
  error "unknown ECO_STEP $step"
}
set database [expr {$step eq "after" ? $output : $input}]
foreach file [list $database/6_1_fill.odb $database/6_1_fill.sdc $rules] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}
file mkdir $output $reports

proc timed {args} {
  set start [clock milliseconds]
  set result [uplevel 1 $args]
  puts [format "ECO step %s: %.1f s" [lindex $args 0] [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $result
}

# Liberty, slow and fast
# The macros have typical views only, which serve both corners.
define_corners slow fast
suppress_message STA 1212
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
  foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

timed read_db $database/6_1_fill.odb
# Sign-off's functional constraints, in which the last misses were found. The
# flow's own SDC leaves scan_en free and times shift paths at the functional
# clocks, where they fail by design.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Output ports whose net reaches anything besides one buffer, such as the
# scan_out ports on a chain's last flop. Tied outputs never switch.
proc unbuffered_outputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -regexp $masters {^TIE}] >= 0} {
      continue
    }
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1
        || ![regexp {^(BUF|HB)} [lindex $masters 0]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Violations before and after
# Each report is a session of its own, because extract_parasitics rewrites the
# wires in memory and drops the router's patches. The repair reads the SPEF
# that the report before it wrote.
if {$step ne "repair"} {
  # The kit's technology LEF gives the cuts no resistance. These are the
  # figures that sign-off extracts with.
  foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  timed extract_parasitics -ext_model_file $rules
  write_spef $reports/eco_$step.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco_$step.spef
  }

  set file [open $reports/eco_$step.rpt w]
  foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
      set count 0
      set total 0.0
      foreach path [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          incr count
          set total [expr {$total + $slack}]
        }
      }
      set worst {}
      foreach path [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $file [format "%-6s %s %-5s worst %8.1f ps, %d endpoints failing, TNS %.1f ps" \
        $step $corner $name $worst $count $total]
    }
  }
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
      incr slvt [string match *_SL [[$inst getMaster] getName]]
    }
  }
  set ports [lmap bterm [unbuffered_outputs] {$bterm getName}]
  puts $file [format "%-6s pins over the slew limit %d, over the capacitance limit %d (either corner)" \
    $step [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $file [format "%-6s unbuffered outputs %d %s" $step [llength $ports] [lrange $ports 0 5]]
  puts $file [format "%-6s core cells %d, SLVT %.1f%%" $step $cells [expr {100.0 * $slvt / $cells}]]
  close $file
  puts [string trim [read [set file [open $reports/eco_$step.rpt]]]]
  close $file

  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_slew -max_capacitance -violators >> $reports/eco_$step.rpt
    foreach side {max min} {
      report_checks -scenes $corner -path_delay $side -sort_by_slack -slack_max 0 -group_path_count 10 \
        >> $reports/eco_$step.rpt
    }
  }
  exit
}

# Extracted parasitics and the flow's repair and routing settings
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_before.spef
}
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M5-M7
set_routing_layers -signal M2-M7

# Supplies and the written database
# global_connect skips kept instances, such as the scan_out port buffers.
proc write_result {} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins on no net after global_connect"
  }

  write_db $::output/6_1_fill.odb
  write_sdc -no_timestamp $::output/6_1_fill.sdc
}

# Hold misses by threshold-voltage swaps
# An LVT or SLVT register that launches a failing hold path becomes its RVT
# twin. The twin has the same footprint and pins, so every wire stays, and
# the database needs no routing at all if nothing else fails.
set swaps {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$start eq ""} {
    continue
  }
  set inst [$block findInst [get_full_name $start]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavor]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [lsearch -exact $swaps [$inst getName]] >= 0} {
    continue
  }
  $inst swapMaster $twin
  lappend swaps [$inst getName]
  puts "ECO: [$inst getName] $master -> [$twin getName]"
}
set routing_needed [expr {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
  || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [llength [unbuffered_outputs]]}]
puts [format "ECO: %d swaps, setup %.1f ps, hold %.1f ps, %s" [llength $swaps] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {$routing_needed ? "repair and routing follow" : "no routing change"}]]
if {!$routing_needed} {
  write_result
  exit
}

# Open the routing
# The fillers' masters are kept for the refill.
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend filler_masters [[$inst getMaster] getName]
  }
}
set filler_masters [lsort -unique $filler_masters]
if {![llength $filler_masters]} {
  error "no filler cells in $input/6_1_fill.odb"
}
remove_fillers
timed global_route -start_incremental

# Placement and connections before the edits
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before($name) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set inst_nets($name) {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set pin_net($name/[[$iterm getMTerm] getName]) [[$iterm getNet] getName]
      lappend inst_nets($name) [[$iterm getNet] getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    set port_net([$bterm getName]) [[$bterm getNet] getName]
  }
}

# Port buffers
# Each one is placed at its port and drives only the port, so the other loads
# of a chain's last flop keep their net.
set count 0
foreach bterm [unbuffered_outputs] {
  set net [$bterm getNet]
  set port_name [$bterm getName]
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_port_buffer_$count]
  set port_side [odb::dbNet_create $block eco_port_net_$count]
  $bterm disconnect
  $bterm connect $port_side
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_side
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "ECO: $port_name buffered by eco_port_buffer_$count"
}

# Repair
# Nets that the repair changes get placement estimates, and every other net
# keeps its extracted parasitics. Without a source the changed nets would be
# timed with no wire at all.
est::set_parasitics_src placement
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  timed repair_design -slew_margin 20 -verbose
}
if {[sta::worst_slack_cmd max] < 0} {
  timed repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
if {[sta::worst_slack_cmd min] < 0} {
  timed repair_timing -hold -hold_margin 10 -verbose
}

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]
      && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
timed detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![info exists before($name)]
    || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  if {$moved} {
    lappend changed $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set key $name/[[$iterm getMTerm] getName]
    if {$moved || ![info exists pin_net($key)] || $pin_net($key) ne [$net getName]} {
      dict set touched [$net getName] 1
      if {[info exists pin_net($key)]} {
        dict set touched $pin_net($key) 1
      }
    }
  }
  unset -nocomplain before($name)
}
# Removed cells
foreach name [array names before] {
  foreach net_name $inst_nets($name) {
    dict set touched $net_name 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [info exists port_net([$bterm getName])]
      && $port_net([$bterm getName]) ne [[$bterm getNet] getName]} {
    dict set touched $port_net([$bterm getName]) 1
    dict set touched [[$bterm getNet] getName] 1
  }
}

# Cells beside new and moved ones
# A new neighbour can block the access points of an old pin, and the router
# then stops with DRT-1231 on a net that kept its wire. The nets of every cell
# within a micron in the same row are routed again as well.
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [$block getDbUnitsPerMicron]
set beside 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max neighbour
    if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr beside
      }
    }
  }
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched ($beside beside new or moved cells), $destroyed wires removed"

# Reroute
timed global_route -end_incremental
timed detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [llength [regexp -all -inline -line {^\s*violation type} \
  [read [set file [open $reports/eco_route_drc.rpt]]]]]
close $file
if {$markers} {
  error "detailed routing left $markers violations ($reports/eco_route_drc.rpt)"
}
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO"
}

# Fill and supplies
timed filler_placement $filler_masters
check_placement

write_result

