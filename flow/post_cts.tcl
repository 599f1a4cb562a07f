# Clock tree hook, after the tree: SRAM clocks back on, then the SDC again and repair

set block [ord::get_db_block]

# Clock ports
# The tree builder buffers each clock port's own net as a tree of its own and
# balances the OCC's free-running flops against the whole domain. That put two
# buffers ahead of the OCC's gate, about 45 ps of every register's insertion,
# and fifteen delay buffers ahead of the OCC's flops. The gate, the flops and
# the cfg mux sit beside their pins, so they go back on the port net itself.
foreach port {dsp_clk in_clk cfg_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set sinks {}
  set buffers {}
  set pending [list $port_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  puts "Clock tree: $port drives [llength $sinks] sinks directly, [llength $buffers] tree buffers removed"

  # The OCC's own flops share one buffer, so that the port drives little
  # besides the OCC's gate.
  set flops {}
  foreach iterm $sinks {
    if {[regexp {^DFF} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] < 2} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] occ_clock_buffer_$port]
  set net [odb::dbNet_create $block occ_clock_$port]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [llength $flops] OCC flops on [$buffer getName]"
}

# Leaf nets of the buffered tree below a root net that clock flops directly.
# The search passes buffers only, so a gated or inverted branch is never taken.
proc tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # The tree's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set feeds_sinks 1
      }
    }
    if {$feeds_sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc driver_location {net} {
  set driver [driver_instance $net]
  if {$driver eq ""} {
    return {}
  }
  return [$driver getLocation]
}

# Each SRAM clock pin gets a buffer of its own beside it, a sibling of the
# nearest leaf buffer of its clock's register tree, so that it is clocked with
# the flops around it. Hung on the leaf net itself, the pin's load and wire
# made it the latest sink of its domain.
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name mterm root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst getITerm $mterm]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name of $inst_name is gone after the tree"
  }
  set best {}
  set best_distance {}
  foreach leaf [tree_leaf_nets $root] {
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree leaf found for $inst_name [$mterm getName] under $root_name"
  }

  set leaf_buffer [driver_instance $best]
  set parent [[$leaf_buffer findITerm A] getNet]
  incr count
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $inst_name/[$mterm getName] on sram_clock_$count, beside [$leaf_buffer getName] on [$parent getName]"
}
global_connect

# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RXEQ_FLOW_SDC)
estimate_parasitics -placement

# Related clocks
# cfg_clk and dsp_clk have aligned edges at their ports, but the cfg tree
# (about a hundred registers) comes out far shorter than the dsp tree. Left so,
# hold repair pads every cfg to dsp path by the difference, and in capture mode
# those paths then overrun their 900 ps bound. A chain of buffers at the root of
# the cfg tree brings its registers to the dsp registers' mean arrival. The
# arrivals are taken with scan_mode held at 0, so that scan_clk is not counted.
# The placement estimate left release 1.1's routed cfg registers 28.6 ps late,
# so the buffers are RVT, and the ECO stage swaps them to faster twins on the
# routed database until the two means meet (flow/eco.tcl).
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set cfg_root [get_nets -of_objects [get_pins u_cfg_clock_mux.u_mux/Y]]
set mux_location [[$block findInst u_cfg_clock_mux.u_mux] getLocation]
set_case_analysis 0 [get_ports scan_mode]
for {set stage 1} {$stage <= 20} {incr stage} {
  set gap [expr {[mean_arrival dsp_clk] - [mean_arrival cfg_clk]}]
  if {$gap < 15} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $cfg_root -buffer_name cfg_clock_delay_buffer_$stage \
    -net_name cfg_clock_delay_$stage -location [lmap value $mux_location {expr {$value / double([$block getDbUnitsPerMicron])}}]
  estimate_parasitics -placement
}
puts [format "Clock tree: %d delay buffers at the cfg root, cfg registers %.1f ps from the dsp mean" \
  [expr {$stage - 1}] [expr {[mean_arrival dsp_clk] - [mean_arrival cfg_clk]}]]
unset_case_analysis [get_ports scan_mode]

repair_timing_helper
detailed_placement
check_placement -verbose
