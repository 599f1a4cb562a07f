# Netlist edits for the block-aligned CONTROL ECO, used by eco/control_edit.tcl

namespace eval control {
  variable registers [dict create]
  variable added {}
  variable anchors [dict create]
  variable touched [dict create]
  variable inverters [dict create]
  variable replaced_signals {}
  variable removed {}
  variable unit ""
  variable unit_anchor ""
  variable count 0
}

proc control::block {} {
  return [ord::get_db_block]
}

proc control::normal {name} {
  return [string map {\\ {}} $name]
}

proc control::touch {net} {
  variable touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# Registers by name without the synthesis suffix
proc control::index_registers {} {
  variable registers
  foreach inst [[control::block] getInsts] {
    if {![scan::is_scan_flop [scan::master_of $inst]]} {
      continue
    }
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
      dict set registers [control::normal $base] $inst
    }
  }
}

proc control::register {name} {
  variable registers
  set key [control::normal $name]
  if {![dict exists $registers $key]} {
    error "control: no register $name"
  }
  return [dict get $registers $key]
}

# A signal is {root net, its polarity, driver prefixes whose nets are not used}
proc control::state {name} {
  set net [[[control::register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "control: $name has no QN net"
  }
  set avoid {}
  if {[string match u_regs/* $name]} {
    set avoid {u_ffe/ u_dfe/}
  }
  return [list $net 0 $avoid]
}

proc control::port_signal {name} {
  set net [[control::block] findNet $name]
  if {$net eq "NULL"} {
    error "control: no net $name"
  }
  return [list $net 1 {}]
}

# Nets of a signal through buffers and inverters, each with its polarity
proc control::tree {signal} {
  lassign $signal root polarity
  set result {}
  set queue [list [list $root $polarity]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lappend result $entry
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [scan::master_of $inst]
      if {[scan::is_buffer $master] || [scan::is_inverter $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$polarity ^ [scan::is_inverter $master]}]]
        }
      }
    }
  }
  return $result
}

proc control::location {inst} {
  return [scan::center $inst]
}

proc control::driver_location {net} {
  set driver [scan::driver $net]
  if {$driver eq "" || [scan::is_bterm $driver]} {
    return ""
  }
  return [control::location [$driver getInst]]
}

# The net of the signal with this polarity nearest to an instance. Without
# one, an inverter beside the instance makes it.
proc control::near {signal polarity anchor_name} {
  variable inverters
  lassign $signal root root_polarity avoid
  lassign [control::location [control::instance $anchor_name]] x y
  set best ""
  set best_other ""
  foreach entry [control::tree $signal] {
    lassign $entry net net_polarity
    set driver [scan::driver $net]
    if {$driver ne "" && ![scan::is_bterm $driver]} {
      set skip 0
      foreach prefix $avoid {
        if {[string match $prefix* [[$driver getInst] getName]]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
    }
    set place [control::driver_location $net]
    if {$place eq ""} {
      set distance 1e12
    } else {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    }
    set slot [expr {$net_polarity == $polarity ? "best" : "best_other"}]
    if {[set $slot] eq "" || $distance < [lindex [set $slot] 1]} {
      set $slot [list $net $distance]
    }
  }
  if {$best ne ""} {
    control::touch [lindex $best 0]
    return [lindex $best 0]
  }
  if {$best_other eq ""} {
    error "control: signal [[lindex $signal 0] getName] has no net"
  }
  set source [lindex $best_other 0]
  set key [$source getName]
  if {![dict exists $inverters $key]} {
    control::touch $source
    dict set inverters $key [control::gate INVx1 inverted_[dict size $inverters] [list A $source] $anchor_name]
  }
  return [dict get $inverters $key]
}

proc control::instance {name} {
  set inst [[control::block] findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  return [control::register $name]
}

proc control::net_name {name} {
  return control_[string map {/ _ . _ \\ {} [ _ ] _ $ {}} $name]
}

proc control::create {name master_name anchor} {
  variable added
  variable anchors
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "control: no master $master_name"
  }
  if {[[control::block] findInst $name] ne "NULL"} {
    error "control: instance $name exists already"
  }
  set inst [odb::dbInst_create [control::block] $master $name]
  lappend added $inst
  dict set anchors [$inst getName] $anchor
  return $inst
}

proc control::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "control: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    control::touch $old
    $iterm disconnect
  }
  $iterm connect $net
  control::touch $net
}

# A new flop beside a 1.0 flop: its clock net (ungated, so that the new
# register's own enable logic decides), its scan enable, and the chain just
# ahead of it
proc control::add_register {name partner_name} {
  set partner [control::register $partner_name]
  set clock [[$partner findITerm CLK] getNet]
  if {[control::gated $clock]} {
    error "control: [$partner getName] is behind a clock gate"
  }
  # Bit selects escaped, as the database holds the names of the synthesis
  # netlist; plain brackets read as a bus in the netlist and the SPEF
  set flop [control::create [string map {[ \\[ ] \\]} [control::normal $name]] [scan::master_of $partner] [$partner getName]]
  set output [odb::dbNet_create [control::block] [control::net_name $name]_n]
  control::connect $flop QN $output
  control::connect $flop CLK $clock
  control::connect $flop SE [[$partner findITerm SE] getNet]
  control::connect $flop SI [[$partner findITerm SI] getNet]
  control::connect $partner SI $output
  return $output
}

# A clock gate other than the OCC's between a clock net and its port
proc control::gated {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [scan::driver $net]
    if {$driver eq "" || [scan::is_bterm $driver]} {
      return 0
    }
    set inst [$driver getInst]
    set master [scan::master_of $inst]
    if {[scan::is_clock_gate $master]} {
      if {![string match u_occ_* [$inst getName]]} {
        return 1
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan::is_buffer $master] || [scan::is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

proc control::set_unit {name anchor} {
  variable unit
  variable unit_anchor
  set unit $name
  set unit_anchor $anchor
}

# A gate of the unit, RVT, with its output on a new net
proc control::gate {cell name pins {anchor ""}} {
  variable unit
  variable unit_anchor
  if {$anchor eq ""} {
    set anchor $unit_anchor
  }
  set full $unit/control_$name
  set inst [control::create $full ${cell}_ASAP7_75t_R [[control::instance $anchor] getName]]
  set output [odb::dbNet_create [control::block] [control::net_name $full]]
  foreach {pin net} $pins {
    control::connect $inst $pin $net
  }
  control::connect $inst Y $output
  return $output
}

# The D input of a new register, from a gate beside it
proc control::drive {register_name cell pins} {
  variable added
  set flop ""
  foreach inst $added {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base] && [control::normal $base] eq [control::normal $register_name]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "control: no new register $register_name"
  }
  set name [string map {[ _ ] {}} [lindex [split [control::normal $register_name] /] end]]
  set net [control::gate $cell d_$name $pins [$flop getName]]
  control::connect $flop D $net
}

# Registers reached from a pin through combinational cells
proc control::reached {iterm} {
  set found {}
  set seen [dict create]
  set queue [list $iterm]
  while {[llength $queue] && [dict size $seen] < 4000} {
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [scan::master_of $inst]
    if {[scan::is_scan_flop $master] || [scan::is_plain_flop $master]} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
    }
  }
  return $found
}

# Moves the loads of a signal inside a unit to a new signal: each largest
# branch of the signal's buffer tree that lies wholly in the unit, and whose
# registers match the filter, is cut from the tree and joined to the new net
# of the same polarity.
proc control::replace_loads {signal prefix replacement filter} {
  variable replaced_signals
  variable added
  lappend replaced_signals [list $signal $prefix]
  lassign $signal root root_polarity
  set moved 0
  set queue [list [list $root $root_polarity]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $added $inst] >= 0} {
        continue
      }
      set master [scan::master_of $inst]
      set branch [expr {[scan::is_buffer $master] || [scan::is_inverter $master]}]
      set inside [string match $prefix* [$inst getName]]
      if {$branch && [string first / [$inst getName]] < 0} {
        set inside 1
      }
      if {$inside && [control::branch_inside $iterm $prefix] && [control::matches $iterm $filter]} {
        control::connect $inst [[$iterm getMTerm] getName] [control::polarity $replacement $polarity]
        puts "control: [$inst getName]/[[$iterm getMTerm] getName] now on [control::polarity $replacement $polarity]"
        incr moved
      } elseif {$branch} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$polarity ^ [scan::is_inverter $master]}]]
        }
      }
    }
  }
  if {!$moved} {
    error "control: no load of [$root getName] in $prefix matches $filter"
  }
}

proc control::branch_inside {iterm prefix} {
  set inst [$iterm getInst]
  set master [scan::master_of $inst]
  if {!([scan::is_buffer $master] || [scan::is_inverter $master])} {
    return 1
  }
  foreach entry [lrange [control::tree [list [[$inst findITerm Y] getNet] 1]] 0 end] {
    foreach load [[lindex $entry 0] getITerms] {
      if {[$load isInputSignal] && ![string match $prefix* [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc control::matches {iterm filter} {
  if {$filter eq "all"} {
    return 1
  }
  set accumulators [lsearch -all -inline [control::reached $iterm] *accumulator*]
  if {![llength $accumulators]} {
    return 0
  }
  foreach name $accumulators {
    if {![string match *$filter* $name]} {
      return 0
    }
  }
  return 1
}

# The net of a new signal with the asked polarity, by an inverter if need be
proc control::polarity {replacement polarity} {
  variable inverters
  lassign $replacement net net_polarity
  if {$net_polarity == $polarity} {
    return $net
  }
  set key [$net getName]
  if {![dict exists $inverters $key]} {
    set driver [[scan::driver $net] getInst]
    dict set inverters $key [control::gate INVx1 inverted_[dict size $inverters] [list A $net] [$driver getName]]
  }
  return [dict get $inverters $key]
}

# No load inside a unit is left on a replaced signal
proc control::check_replaced {} {
  variable replaced_signals
  variable added
  foreach entry $replaced_signals {
    lassign $entry signal prefix
    foreach node [control::tree $signal] {
      foreach load [[lindex $node 0] getITerms] {
        set inst [$load getInst]
        set master [scan::master_of $inst]
        if {[$load isInputSignal] && [string match $prefix* [$inst getName]] && [lsearch -exact $added $inst] < 0
            && !([scan::is_buffer $master] || [scan::is_inverter $master])} {
          error "control: [$inst getName] still reads [[lindex $signal 0] getName]"
        }
      }
    }
  }
}

# Buffers and inverters of a replaced signal that drive nothing any more go,
# with their nets. Their input nets are routed again.
proc control::sweep {} {
  variable replaced_signals
  variable touched
  variable removed
  set block [control::block]
  set changed 1
  while {$changed} {
    set changed 0
    foreach entry $replaced_signals {
      foreach node [control::tree [lindex $entry 0]] {
        set driver [scan::driver [lindex $node 0]]
        if {$driver eq "" || [scan::is_bterm $driver]} {
          continue
        }
        set inst [$driver getInst]
        set master [scan::master_of $inst]
        set net [lindex $node 0]
        if {!([scan::is_buffer $master] || [scan::is_inverter $master])
            || [llength [scan::loads $net]] > 0} {
          continue
        }
        set input [[$inst findITerm A] getNet]
        lappend removed [$inst getName]
        puts "control: [$inst getName] ($master) drives nothing and is removed"
        dict unset touched [$net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        control::touch $input
        set changed 1
        break
      }
      if {$changed} {
        break
      }
    }
  }
}

# Legal places for the new cells beside their anchors, with every 1.0 cell
# locked. The fillers go and come back after routing.
proc control::place_added {} {
  variable added
  variable anchors
  set block [control::block]
  foreach inst $added {
    lassign [control::location [control::instance [dict get $anchors [$inst getName]]]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set ::control::filler_masters [lsort -unique $fillers]
  remove_fillers
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  # Two empty sites on either side of each new cell keep the pin access of
  # its 1.0 neighbours, which the router keeps from the first route.
  set_placement_padding -left 2 -right 2 -instances [get_cells [lmap inst $added {$inst getName}]]
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  check_placement
  set worst 0
  foreach inst $added {
    lassign [control::location [control::instance [dict get $anchors [$inst getName]]]] x y
    lassign [control::location $inst] cx cy
    set worst [expr {max($worst, abs($cx - $x) + abs($cy - $y))}]
  }
  puts [format "control: %d cells added, placed within %.2f um of their anchors" [llength $added] \
    [expr {double($worst) / [$block getDbUnitsPerMicron]}]]
  global_connect
}

proc control::write_edit {output} {
  variable added
  variable touched
  set block [control::block]
  write_db $output/6_0_edit.odb
  set channel [open $output/control_nets.txt w]
  puts $channel [join [lsort [dict keys $touched]] \n]
  close $channel
  set channel [open $output/control_fillers.txt w]
  puts $channel $::control::filler_masters
  close $channel
  set channel [open $output/control_removed.txt w]
  puts $channel [join $::control::removed \n]
  close $channel
  set channel [open $output/control_cells.txt w]
  foreach inst $added {
    puts $channel "[$inst getName] [scan::master_of $inst]"
  }
  close $channel
  puts "control: [dict size $touched] nets touched, list in $output/control_nets.txt"

  # Chains
  set failures [scan::check_chains $block $output/control_chains.rpt]
  set trace [scan::trace_chains $block]
  set lines {}
  set index 0
  foreach chain [dict get $trace chains] {
    set flops [lsearch -all -inline -index 1 $chain flop]
    set line [list $index [llength $flops]]
    foreach flop $flops {
      lappend line "[lindex $flop 2]:[lindex $flop 0]"
    }
    lappend lines [join $line " "]
    incr index
  }
  set channel [open $output/scan_chains.txt w]
  puts $channel "# Written by eco/control_edit.tcl from the database: chain, length, then domain:flop from scan_in to scan_out"
  puts $channel [join $lines \n]
  close $channel
  if {[llength $failures]} {
    error "control: scan chains fail: [join $failures {; }]"
  }
}
