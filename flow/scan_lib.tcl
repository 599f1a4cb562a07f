# Scan chain procedures shared by the stitch hook and the chain check

namespace eval scan {
  variable chain_count 24
  variable balance_limit 0.10

  # Names
  # Clock roots are the OCC outputs and the cfg test mux; both OCCs are kept
  # as units, the mux is flattened into the top, so either divider may follow.
  variable domain_roots {dsp u_occ_dsp in u_occ_in cfg u_cfg_clock_mux}
  variable first_stage_pattern {sync\w*[./]stage1([^\w]|$)}

  # Flops and clock gates left out of scan, the same globs as the flop swap's
  # SCAN_EXCLUDE, which replaces them when it is set
  variable exclude_reasons {
    u_occ_*       "OCC state machine, makes the test clocks"
    *reset_sync*  "reset synchronizer, bypassed in scan_mode"
  }
  # Spare cells join after stitching and stay out of scan whatever
  # SCAN_EXCLUDE holds
  variable spare_reasons {
    spare_*       "spare cell for metal-only changes, clock tied low"
  }
  variable lockup_prefix scan_lockup

  variable root_cache [dict create]
}

# Cell kinds
proc scan::is_scan_flop {master_name} {
  return [regexp {^SDFHx} $master_name]
}

proc scan::is_plain_flop {master_name} {
  return [regexp {^(DFF|SDFL)} $master_name]
}

proc scan::is_clock_gate {master_name} {
  return [regexp {^ICGx} $master_name]
}

proc scan::is_lockup_latch {master_name} {
  return [regexp {^DLLx} $master_name]
}

proc scan::is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc scan::is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

proc scan::is_tie {master_name} {
  return [regexp {^TIE(LO|HI)} $master_name]
}

proc scan::master_of {inst} {
  return [[$inst getMaster] getName]
}

# Exclusions from the chains, by instance name
proc scan::exclusion_reason {name} {
  variable exclude_reasons
  variable spare_reasons
  dict for {pattern reason} $spare_reasons {
    if {[string match $pattern $name]} {
      return $reason
    }
  }
  set patterns [dict keys $exclude_reasons]
  if {[info exists ::env(SCAN_EXCLUDE)]} {
    set patterns $::env(SCAN_EXCLUDE)
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      if {[dict exists $exclude_reasons $pattern]} {
        return [dict get $exclude_reasons $pattern]
      }
      return "excluded by SCAN_EXCLUDE $pattern"
    }
  }
  return ""
}

proc scan::is_first_stage {name} {
  variable first_stage_pattern
  return [regexp $first_stage_pattern $name]
}

# Net helpers
proc scan::driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc scan::is_bterm {term} {
  return [string match *dbBTerm* $term]
}

proc scan::loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result $bterm
    }
  }
  return $result
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port that drives a net through buffers only, or ""
proc scan::source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan::driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[scan::is_bterm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![scan::is_buffer [scan::master_of $inst]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Net that a port's loads sit on, past the input buffer that buffer_ports adds
proc scan::port_load_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return $net
  }
  set loads [scan::loads $net]
  if {[llength $loads] == 1 && ![scan::is_bterm [lindex $loads 0]]} {
    set inst [[lindex $loads 0] getInst]
    if {[scan::is_buffer [scan::master_of $inst]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return $net
}

# Clock root of a net: the first driver that is no buffer, inverter or clock gate
proc scan::clock_root {net} {
  variable root_cache
  set path {}
  set root "undriven"
  while {$net ne "NULL"} {
    if {[dict exists $root_cache $net]} {
      set root [dict get $root_cache $net]
      break
    }
    lappend path $net
    set driver [scan::driver $net]
    if {$driver eq "" || [llength $path] > 256} {
      break
    }
    if {[scan::is_bterm $driver]} {
      set root "port:[$driver getName]"
      break
    }
    set inst [$driver getInst]
    set master [scan::master_of $inst]
    if {[scan::is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan::is_buffer $master] || [scan::is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  foreach visited $path {
    dict set root_cache $visited $root
  }
  return $root
}

# Clock gates between a net and its clock root
proc scan::gates_on_clock {net} {
  set gates 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [scan::driver $net]
    if {$driver eq "" || [scan::is_bterm $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [scan::master_of $inst]
    if {[scan::is_clock_gate $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan::is_buffer $master] || [scan::is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

proc scan::domain_of {inst} {
  variable domain_roots
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set root [scan::clock_root $net]
  foreach {domain prefix} $domain_roots {
    if {[regexp "^${prefix}(\[./\]|\$)" $root]} {
      return $domain
    }
  }
  if {[string match port:* $root]} {
    return [string range $root 5 end]
  }
  error "scan: [$inst getName] is clocked from $root, which is no known clock root"
}

# Follows a chain net forward through buffers and inverters to the next scan
# input (SI of a scan flop, D of a lock-up latch) or a scan_out port
proc scan::chain_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [scan::loads $net] {
      if {[scan::is_bterm $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend sinks [list $load $inversions]
        }
        continue
      }
      set inst [$load getInst]
      set master [scan::master_of $inst]
      set pin [[$load getMTerm] getName]
      if {[scan::is_scan_flop $master] && $pin eq "SI"} {
        lappend sinks [list $load $inversions]
      } elseif {[scan::is_lockup_latch $master] && $pin eq "D"} {
        lappend sinks [list $load $inversions]
      } elseif {[scan::is_buffer $master] || [scan::is_inverter $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [scan::is_inverter $master]}]]
        }
      }
    }
  }
  return $sinks
}

# Traces every chain from scan_in[i] and returns a dict with the chains and
# the failures. Each chain is a list of {instance kind domain}, and inverted
# holds each chain's count of inversions from scan_in to scan_out.
proc scan::trace_chains {block} {
  variable chain_count
  set chains {}
  set failures {}
  set on_chain [dict create]
  set inverted [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend failures "scan_in\[$index\] is missing or unconnected"
      lappend chains {}
      continue
    }
    set net [$bterm getNet]
    set chain {}
    set inversions 0
    set ended 0
    while {!$ended} {
      set sinks [scan::chain_sinks $net]
      if {[llength $sinks] != 1} {
        set where [expr {[llength $chain] ? "after [lindex $chain end 0]" : "at its head"}]
        lappend failures "chain $index $where reaches [llength $sinks] scan inputs"
        break
      }
      lassign [lindex $sinks 0] sink extra
      incr inversions $extra
      if {[scan::is_bterm $sink]} {
        if {[$sink getName] ne "scan_out\[$index\]"} {
          lappend failures "chain $index ends on [$sink getName]"
        }
        set ended 1
        break
      }
      set inst [$sink getInst]
      set name [$inst getName]
      if {[dict exists $on_chain $name]} {
        lappend failures "chain $index loops back to $name"
        break
      }
      dict set on_chain $name $index
      set master [scan::master_of $inst]
      if {[scan::is_scan_flop $master]} {
        lappend chain [list $name flop [scan::domain_of $inst]]
        incr inversions
        set net [[$inst findITerm QN] getNet]
      } else {
        lappend chain [list $name latch [scan::domain_of $inst]]
        set net [[$inst findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        lappend failures "chain $index stops at $name, whose output is open"
        break
      }
    }
    lappend chains $chain
    dict set inverted $index $inversions
  }
  return [dict create chains $chains failures $failures on_chain $on_chain inverted $inverted]
}

# Checks the stitched database: 24 chains from scan_in[i] to scan_out[i],
# balance, synchronizer tails, lock-up latches at domain changes, every scan
# flop on a chain and every scan enable on scan_en. Returns the failures.
proc scan::check_chains {block {report ""}} {
  variable chain_count
  variable balance_limit
  variable root_cache
  set root_cache [dict create]
  set trace [scan::trace_chains $block]
  set failures [dict get $trace failures]
  set on_chain [dict get $trace on_chain]
  set lines {}

  # Lengths, tails and domain changes
  set lengths {}
  set index 0
  foreach chain [dict get $trace chains] {
    set flops {}
    set previous ""
    set latch ""
    foreach element $chain {
      lassign $element name kind domain
      if {$kind eq "latch"} {
        set latch $element
        continue
      }
      if {$previous ne ""} {
        set previous_domain [lindex $previous 2]
        if {$previous_domain ne $domain && $latch eq ""} {
          lappend failures "chain $index changes from $previous_domain to $domain at $name without a lock-up latch"
        }
        if {$latch ne "" && [lindex $latch 2] ne $previous_domain} {
          lappend failures "chain $index: lock-up latch [lindex $latch 0] is clocked by [lindex $latch 2], not by $previous_domain"
        }
      }
      lappend flops $element
      set previous $element
      set latch ""
    }
    set length [llength $flops]
    lappend lengths $length
    if {$length > 0 && [scan::is_first_stage [lindex $flops end 0]]} {
      lappend failures "chain $index ends on the synchronizer first stage [lindex $flops end 0]"
    }
    set domains {}
    foreach flop $flops {
      if {[lindex $domains end] ne [lindex $flop 2]} {
        lappend domains [lindex $flop 2]
      }
    }
    set latches [expr {[llength $chain] - $length}]
    lappend lines [format "chain %2d  length %4d  latches %d  domains %s" $index $length $latches [join $domains ,]]
    incr index
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[llength $lengths] != $chain_count} {
    lappend failures "[llength $lengths] chains, expected $chain_count"
  }
  if {$shortest == 0 || $longest > (1.0 + $balance_limit) * $shortest} {
    lappend failures "chain lengths $shortest to $longest differ by more than [expr {int($balance_limit * 100)}]%"
  }

  # Coverage and enables
  set scan_flops 0
  set gated 0
  foreach inst [$block getInsts] {
    set master [scan::master_of $inst]
    set name [$inst getName]
    if {[scan::is_scan_flop $master]} {
      incr scan_flops
      if {[scan::gates_on_clock [[$inst findITerm CLK] getNet]] > 0} {
        incr gated
      }
      if {![dict exists $on_chain $name]} {
        lappend failures "scan flop $name is on no chain"
      }
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || [scan::source_port $net] ne "scan_en"} {
        lappend failures "scan flop $name: SE is not driven by scan_en"
      }
    } elseif {[scan::is_plain_flop $master]} {
      if {[scan::exclusion_reason $name] eq ""} {
        lappend failures "flop $name ($master) is no scan flop"
      }
    } elseif {[scan::is_clock_gate $master] && [scan::exclusion_reason $name] eq ""} {
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || [scan::source_port $net] ne "scan_en"} {
        lappend failures "clock gate $name: SE is not driven by scan_en"
      }
    }
  }
  lappend lines "scan flops $scan_flops, on chains [expr {[tcl::mathop::+ {*}$lengths]}], behind clock gates $gated, lengths $shortest to $longest"

  if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    foreach failure $failures {
      puts $channel "FAIL $failure"
    }
    close $channel
  }
  puts [join $lines \n]
  return $failures
}
