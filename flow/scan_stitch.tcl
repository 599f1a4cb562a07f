# Scan chain stitching by placement, sourced after global placement
source [file join [file dirname [info script]] scan_lib.tcl]

namespace eval scan {
  variable window 40
}

proc scan::distance {a b} {
  variable px
  variable py
  return [expr {abs($px($a) - $px($b)) + abs($py($a) - $py($b))}]
}

proc scan::sort_by {name ids {direction -increasing}} {
  variable $name
  set pairs [lmap id $ids {list $id [set ${name}($id)]}]
  return [lmap pair [lsort -real $direction -index 1 $pairs] {lindex $pair 0}]
}

# Windowed 2-opt between the fixed nodes at first-1 and last+1
proc scan::untangle {nodes first last} {
  variable window
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i [expr {$first - 1}]} {$i < $last - 1} {incr i} {
      set a [lindex $nodes $i]
      set b [lindex $nodes [expr {$i + 1}]]
      set ab [scan::distance $a $b]
      set end [expr {min($last, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $end} {incr j} {
        set c [lindex $nodes $j]
        set d [lindex $nodes [expr {$j + 1}]]
        set gain [expr {$ab + [scan::distance $c $d] - [scan::distance $a $c] - [scan::distance $b $d]}]
        if {$gain > 0} {
          set nodes [lreplace $nodes [expr {$i + 1}] $j {*}[lreverse [lrange $nodes [expr {$i + 1}] $j]]]
          set b [lindex $nodes [expr {$i + 1}]]
          set ab [scan::distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $nodes
}

# Orders one chain from its scan_in pin to its scan_out pin. The chain's
# flops lie in a sector around the test pins; they go out along the half of
# the sector on the scan_in side and come back along the other half, so that
# head and tail both sit by the pins.
proc scan::order_chain {flops head tail} {
  variable px
  variable flop_domain
  variable flop_name

  set by_angle [scan::sort_by angle $flops -decreasing]
  set half [expr {[llength $by_angle] / 2}]
  set west [lrange $by_angle 0 [expr {$half - 1}]]
  set east [lrange $by_angle $half end]
  if {$px($head) <= $px($tail)} {
    set order [concat [scan::sort_by radius $west] [scan::sort_by radius $east -decreasing]]
  } else {
    set order [concat [scan::sort_by radius $east] [scan::sort_by radius $west -decreasing]]
  }

  # Other domains go where the path passes them, between the two legs of
  # the chain's main domain, so that head and tail stay by the pins. Each
  # costs two lock-up latches.
  set count [dict create]
  foreach flop $order {
    dict incr count $flop_domain($flop)
  }
  set main [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
  set runs [dict create]
  set position 0
  set sum 0
  foreach flop $order {
    if {$flop_domain($flop) ne $main} {
      dict lappend runs $flop_domain($flop) $flop
      incr sum $position
    }
    incr position
  }
  set segments {}
  if {[dict size $runs] == 0} {
    lappend segments $order
  } else {
    set pivot [expr {double($sum) / ([llength $order] - [dict get $count $main])}]
    set outward {}
    set inward {}
    set position 0
    foreach flop $order {
      if {$flop_domain($flop) eq $main} {
        if {$position < $pivot} {
          lappend outward $flop
        } else {
          lappend inward $flop
        }
      }
      incr position
    }
    lappend segments $outward
    dict for {domain flops} $runs {
      lappend segments $flops
    }
    lappend segments $inward
  }
  set nodes [list $head]
  foreach segment $segments {
    if {[llength $segment] == 0} {
      continue
    }
    set first [llength $nodes]
    lappend nodes {*}$segment
    lappend bounds [list $first [expr {[llength $nodes] - 1}]]
  }
  lappend nodes $tail
  foreach bound $bounds {
    set nodes [scan::untangle $nodes {*}$bound]
  }
  set nodes [lrange $nodes 1 end-1]

  # A synchronizer's first stage never ends a chain: move the nearest other
  # flop of the same domain behind it
  set last [lindex $nodes end]
  if {[scan::is_first_stage $flop_name($last)]} {
    for {set k [expr {[llength $nodes] - 2}]} {$k >= 0} {incr k -1} {
      set flop [lindex $nodes $k]
      if {$flop_domain($flop) ne $flop_domain($last)} {
        break
      }
      if {![scan::is_first_stage $flop_name($flop)]} {
        set nodes [concat [lreplace $nodes $k $k] [list $flop]]
        break
      }
    }
    if {[scan::is_first_stage $flop_name([lindex $nodes end])]} {
      error "scan: chain with tail $flop_name($last) has no flop to end on but synchronizer first stages"
    }
  }
  return $nodes
}

# Moves a pin from its net to another net
proc scan::reconnect {term net} {
  variable replaced
  set old [$term getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $term disconnect
    lappend replaced $old
  }
  $term connect $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan::replaced {}
set scan::root_cache [dict create]

# Flops, gates and exclusions
set scan_flops {}
set excluded {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [scan::master_of $inst]
  if {[string match ${scan::lockup_prefix}* $name]} {
    error "scan: $name exists, so the database is stitched already"
  }
  if {[scan::is_scan_flop $master]} {
    set reason [scan::exclusion_reason $name]
    if {$reason ne ""} {
      error "scan: $name is a scan flop but must stay plain ($reason)"
    }
    lappend scan_flops $inst
  } elseif {[scan::is_plain_flop $master]} {
    set reason [scan::exclusion_reason $name]
    if {$reason eq ""} {
      error "scan: $name ($master) is neither a scan flop nor excluded"
    }
    lappend excluded [list $name $master $reason]
  } elseif {[scan::is_clock_gate $master]} {
    lappend gates $inst
  }
}
set total [llength $scan_flops]
if {$total < $scan::chain_count} {
  error "scan: $total scan flops for $scan::chain_count chains"
}

# Positions and domains
set id 0
foreach inst $scan_flops {
  lassign [scan::center $inst] scan::px($id) scan::py($id)
  set scan::flop_inst($id) $inst
  set scan::flop_name($id) [$inst getName]
  set scan::flop_domain($id) [scan::domain_of $inst]
  dict lappend domain_flops $scan::flop_domain($id) $id
  incr id
}

# Test pins, or evenly along the south core edge while they are unplaced
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
for {set index 0} {$index < $scan::chain_count} {incr index} {
  foreach side {in out} {
    set pin_id "${side}_$index"
    set bterm [$block findBTerm "scan_${side}\[$index\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_${side}\[$index\]"
    }
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set box [$bterm getBBox]
      set scan::px($pin_id) [expr {([$box xMin] + [$box xMax]) / 2}]
      set scan::py($pin_id) [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set offset [expr {$side eq "in" ? 0.3 : 0.7}]
      set scan::px($pin_id) [expr {[$core xMin] + int(($index + $offset) * $core_width / $scan::chain_count)}]
      set scan::py($pin_id) [$core yMin]
    }
  }
  lappend pin_order [list $index [expr {($scan::px(in_$index) + $scan::px(out_$index)) / 2}]]
  lappend pin_x $scan::px(in_$index) $scan::px(out_$index)
}
set pin_order [lsort -integer -index 1 $pin_order]

# Sectors around the middle of the test pins, from west to east
set origin_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0}]
set origin_y [$core yMin]
foreach flop [array names scan::flop_inst] {
  set dx [expr {$scan::px($flop) - $origin_x}]
  set dy [expr {max($scan::py($flop) - $origin_y, 0)}]
  set scan::angle($flop) [expr {atan2($dy, $dx)}]
  set scan::radius($flop) [expr {hypot($dx, $dy)}]
}

# Chains as equal slices of all flops, domain by domain, so that the small
# domains share as few chains as possible
set domain_order {}
dict for {domain ids} $domain_flops {
  set sum 0.0
  foreach flop $ids {
    set sum [expr {$sum + $scan::angle($flop)}]
  }
  lappend domain_order [list $domain [expr {$sum / [llength $ids]}]]
}
set domain_order [lsort -real -decreasing -index 1 $domain_order]
set sequence {}
foreach entry $domain_order {
  lappend sequence {*}[scan::sort_by angle [dict get $domain_flops [lindex $entry 0]] -decreasing]
}
set start 0
for {set slice 0} {$slice < $scan::chain_count} {incr slice} {
  set length [expr {$total / $scan::chain_count + ($slice < $total % $scan::chain_count)}]
  set index [lindex $pin_order $slice 0]
  set chain($index) [scan::order_chain [lrange $sequence $start [expr {$start + $length - 1}]] in_$index out_$index]
  incr start $length
}

# Scan enable on every scan flop and on every functional clock gate
set scan_enable [scan::port_load_net $block scan_en]
foreach inst $scan_flops {
  scan::reconnect [$inst findITerm SE] $scan_enable
}
set gates_reconnected 0
foreach inst $gates {
  set name [$inst getName]
  if {[scan::exclusion_reason $name] ne ""} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set tied 1
  if {$net ne "NULL"} {
    set driver [scan::driver $net]
    if {$driver ne "" && ([scan::is_bterm $driver] || ![regexp {^TIELO} [scan::master_of [$driver getInst]]])} {
      set tied 0
    }
  }
  if {$tied} {
    scan::reconnect $enable $scan_enable
    incr gates_reconnected
  } elseif {[scan::source_port $net] ne "scan_en"} {
    puts "scan: warning: clock gate $name has SE on [$net getName], left as it is"
  }
}

# Stitch, with a lock-up latch where the clock domain changes
set lockup_count 0
set port_buffers 0
set chain_lines {}
for {set index 0} {$index < $scan::chain_count} {incr index} {
  set net [scan::port_load_net $block "scan_in\[$index\]"]
  set previous ""
  set line [list $index [llength $chain($index)]]
  foreach flop $chain($index) {
    set inst $scan::flop_inst($flop)
    if {$previous ne "" && $scan::flop_domain($previous) ne $scan::flop_domain($flop)} {
      set launch $scan::flop_inst($previous)
      regexp {_ASAP7_75t_(\w+)$} [scan::master_of $launch] -> flavor
      set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavor]
      if {$latch_master eq "NULL"} {
        error "scan: no lock-up latch DLLx1_ASAP7_75t_$flavor in the libraries"
      }
      set name "${scan::lockup_prefix}_${index}_$lockup_count"
      set latch [odb::dbInst_create $block $latch_master $name]
      set output [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      $latch setLocation [expr {($scan::px($previous) + $scan::px($flop)) / 2}] \
        [expr {($scan::py($previous) + $scan::py($flop)) / 2}]
      $latch setPlacementStatus PLACED
      set net $output
      incr lockup_count
    }
    scan::reconnect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[string map {/ _ . _ \\ {} [ _ ] _} $scan::flop_name($flop)]_qn"]
      [$inst findITerm QN] connect $net
    }
    lappend line "$scan::flop_domain($flop):$scan::flop_name($flop)"
    set previous $flop
  }

  # scan_out keeps the buffers between the port and the RTL's tie cell
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set target $bterm
  set port_net [$bterm getNet]
  while {$port_net ne "NULL"} {
    set driver [scan::driver $port_net]
    if {$driver eq "" || [scan::is_bterm $driver]} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [scan::master_of $driver_inst]
    if {[scan::is_tie $driver_master]} {
      break
    }
    if {![scan::is_buffer $driver_master]} {
      error "scan: scan_out\[$index\] is driven by [$driver_inst getName] ($driver_master), not by a tie"
    }
    if {[llength [scan::loads $port_net]] != 1} {
      break
    }
    set target [$driver_inst findITerm A]
    set port_net [$target getNet]
  }

  # A port that the RTL ties low gets no port buffer, so the chain's end gets
  # one beside the pin. Sign-off wants a buffer between every port and logic,
  # so the port's buffer is kept from the repair steps' buffer removal. Its
  # supplies are joined here, since global_connect skips a kept instance.
  if {$target eq $bterm} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_port_$index]
    scan::reconnect $bterm $port_net
    [$buffer findITerm Y] connect $port_net
    set target [$buffer findITerm A]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core_box [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
      set supply_net [$block findNet $supply]
      if {$supply_net eq "NULL"} {
        error "scan: no supply net $supply for scan_out_buffer_$index"
      }
      [$buffer findITerm $supply] connect $supply_net
    }
    incr port_buffers
  }
  scan::reconnect $target $net
  [$target getInst] setDoNotTouch 1
  lappend chain_lines [join $line " "]
}

# Ties and nets left without loads, taken by name. Sorting the handles would
# order them by address, and the freed database IDs, which the next stage's
# buffers reuse, would then differ from run to run.
foreach name [lsort -unique [lmap net $scan::replaced {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [scan::loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [scan::driver $net]
  if {$driver ne "" && ![scan::is_bterm $driver]} {
    set driver_inst [$driver getInst]
    if {![scan::is_tie [scan::master_of $driver_inst]]} {
      continue
    }
    odb::dbInst_destroy $driver_inst
  }
  odb::dbNet_destroy $net
}
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

# Chain order for the shift simulation and the checks
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chains_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chains_file scan_chains.txt
}
set channel [open $chains_file w]
puts $channel "# Written by flow/scan_stitch.tcl: chain, length, then domain:flop from scan_in to scan_out"
puts $channel [join $chain_lines \n]
close $channel
set channel [open [file join [file dirname $chains_file] scan_excluded.txt] w]
foreach entry $excluded {
  puts $channel [join $entry "  "]
}
close $channel

# Summary
set lengths {}
set wire 0
for {set index 0} {$index < $scan::chain_count} {incr index} {
  lappend lengths [llength $chain($index)]
  set previous in_$index
  foreach node [concat $chain($index) out_$index] {
    incr wire [scan::distance $previous $node]
    set previous $node
  }
}
puts "scan: $total scan flops in $scan::chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan: domains [join [lmap entry $domain_order {format "%s %d" [lindex $entry 0] [llength [dict get $domain_flops [lindex $entry 0]]]}] {, }]"
puts "scan: [expr {$wire / [$block getDefUnits]}] um of chain wiring, pin to pin"
set gated 0
foreach inst $scan_flops {
  if {[scan::gates_on_clock [[$inst findITerm CLK] getNet]] > 0} {
    incr gated
  }
}
puts "scan: $port_buffers scan_out port buffers"
puts "scan: $lockup_count lock-up latches, $gated scan flops behind clock gates, $gates_reconnected gates moved to scan_en"
puts "scan: [llength $excluded] flops left out of the chains"
foreach entry $excluded {
  puts "scan:   [lindex $entry 0] ([lindex $entry 2])"
}
puts "scan: chain order in $chains_file"
