# ECO stage on the routed database: threshold-voltage swaps only, which keep
# every footprint, pin and wire, so the routing stays as it is
# usage: GRADE=fast ECO_STEP=balance|setup|hold|setup_of|swap ECO_DB=db ECO_SPEF=spef
#        ECO_MODE=func|shift|capture ECO_CORNER=SS|FF ECO_LIST=file [ECO_OUTPUT=db]
#        openroad -exit -no_splash -threads 4 flow/eco_repair.tcl
#
# balance   SS, func: the cfg root's delay chain, swapped to faster twins until
#           the cfg registers' mean arrival meets the dsp registers' (list out)
# setup     SS: cells on the worst paths one Vt step faster, then the database (ECO_OUTPUT)
# hold      FF: registers that launch hold paths under the aim (list out)
# setup_of  SS: worst setup slack from each register of the list (list.MODE out)
# swap      the swaps of the list, then the database (ECO_OUTPUT)

proc fail {message} {
  puts "FAIL eco_repair: $message"
  exit 1
}

foreach name {FLOW_HOME ECO_STEP ECO_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(ECO_STEP)
if {$step ni {balance setup hold setup_of swap}} {
  fail "unknown ECO_STEP $step"
}

# The aims: 3 ps of hold in every mode at FF, with a picosecond to spare
# because a swap lightens the clock branch of its neighbours, and 2 ps of
# setup at SS.
set hold_aim 4.0
set setup_aim 2.0
set setup_guard 40.0

# Twins of the same footprint
proc twin {master flavor} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base]} {
    return ""
  }
  return ${base}_ASAP7_75t_$flavor
}

proc read_list {file} {
  if {![file isfile $file]} {
    fail "no list $file"
  }
  set channel [open $file]
  # split, not list reading, keeps the names' escapes
  set lines [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] ""]
  close $channel
  return $lines
}

if {$step eq "swap"} {
  read_db $::env(ECO_DB)
  set block [ord::get_db_block]
  set count 0
  foreach line [read_list $::env(ECO_LIST)] {
    lassign [split $line] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      fail "swap $name to $master_name: no such instance or master"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      fail "swap $name to $master_name changes the footprint"
    }
    $inst swapMaster $master
    incr count
  }
  write_db $::env(ECO_OUTPUT)
  puts "ECO swap: $count swaps written to $::env(ECO_OUTPUT)"
  exit
}

# One corner a session: with both loaded the fast corner takes the slow
# corner's latency up to the divided cfg_clk.
set tag $::env(ECO_CORNER)
set corner [dict get {SS slow FF fast} $tag]
define_corners $corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    read_liberty -corner $corner $file
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# An ICG whose SE is held at 1 (scan_en in shift) passes no clock edge in
# OpenSTA, so the gates' SE pins read 0 here and the clocks reach their
# registers, as sign-off times them.
if {$mode eq "shift"} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/SE]
    }
  }
}
utl::teeStringBegin
read_spef -corner $corner $::env(ECO_SPEF)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-} $messages]} {
  fail "the SPEF does not match the database: [lindex [split [string trim $messages] \n] 0]"
}

# Swappable cells: not a spare, a clock tree cell or a kept cell
proc swappable {inst} {
  set name [$inst getName]
  if {[string match spare_* $name] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[twin [[$inst getMaster] getName] R] ne ""}]
}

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

if {$step eq "balance"} {
  # The chain's buffers from the cfg clock mux on, RVT as the tree stage
  # placed them, each swapped at most twice (R to L to SL). The step is taken
  # while it brings the two means closer.
  set chain [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match cfg_clock_delay_buffer_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set gap [expr {[mean_arrival cfg_clk] - [mean_arrival dsp_clk]}]
  puts [format "ECO balance: %d delay buffers, cfg registers %.1f ps from the dsp mean" [llength $chain] $gap]
  set swaps {}
  foreach flavor {L SL} {
    foreach name $chain {
      set inst [$block findInst $name]
      set before [[$inst getMaster] getName]
      set faster [[ord::get_db] findMaster [twin $before $flavor]]
      if {$faster eq "NULL" || $before eq [$faster getName]} {
        continue
      }
      $inst swapMaster $faster
      set new_gap [expr {[mean_arrival cfg_clk] - [mean_arrival dsp_clk]}]
      if {abs($new_gap) < abs($gap)} {
        set gap $new_gap
        dict set swaps $name [$faster getName]
        puts [format "ECO balance: %s %s -> %s, gap %.1f ps" $name $before [$faster getName] $gap]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $before]
      }
    }
  }
  set channel [open $::env(ECO_LIST) w]
  dict for {name master} $swaps {
    puts $channel "$name $master"
  }
  close $channel
  puts [format "ECO balance: %d swaps, cfg registers %.1f ps from the dsp mean" [dict size $swaps] $gap]
  exit
}

if {$step eq "setup"} {
  # repair_timing stops with a crash in a session without global routing
  # (its Vt move marks nets dirty for the router), so the swaps are made
  # here: every cell on the worst path of each endpoint under the aim moves
  # one step faster (RVT to LVT, LVT to SLVT), in rounds, and the SLVT share
  # stays under the specification's 32%.
  proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
        incr slvt [string match *_SL [[$inst getMaster] getName]]
      }
    }
    return [expr {100.0 * $slvt / $cells}]
  }
  set swaps [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $setup_aim]
    if {![llength $paths] || [slvt_share] > 30.0} {
      break
    }
    set round_swaps 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_clock] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![swappable $inst] || [string match *_SL $master]} {
          continue
        }
        set faster [[ord::get_db] findMaster [twin $master [expr {[string match *_R $master] ? "L" : "SL"}]]]
        if {$faster eq "NULL"} {
          continue
        }
        $inst swapMaster $faster
        dict set swaps [$inst getName] [$faster getName]
        incr round_swaps
      }
    }
    puts [format "ECO setup: round %d, %d endpoints under %.1f ps, %d swaps, worst now %.1f ps, SLVT %.1f%%" \
      $round [llength $paths] $setup_aim $round_swaps [expr {[sta::worst_slack_cmd max] * 1e12}] [slvt_share]]
    if {!$round_swaps} {
      break
    }
  }
  set channel [open $::env(ECO_LIST) w]
  dict for {name master} $swaps {
    puts $channel "$name $master"
  }
  close $channel
  write_db $::env(ECO_OUTPUT)
  puts [format "ECO setup: %d Vt swaps in %s at %s, worst setup now %.1f ps" [dict size $swaps] $mode $tag \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
  exit
}

if {$step eq "hold"} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_aim] {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$start eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $start]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || ![swappable $inst] || [string match *_R $master]} {
      puts "ECO hold: path from $name has no slower twin"
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  set channel [open $::env(ECO_LIST) w]
  dict for {name slack} $found {
    puts $channel [format "%s %s %.1f" $name [twin [[[$block findInst $name] getMaster] getName] R] $slack]
  }
  close $channel
  puts "ECO hold: [dict size $found] registers launch hold paths under $hold_aim ps in $mode at $tag"
  exit
}

if {$step eq "setup_of"} {
  set output [open $::env(ECO_LIST).$mode w]
  foreach line [read_list $::env(ECO_LIST)] {
    set name [lindex [split $line] 0]
    set paths [find_timing_paths -path_delay max -from [get_cells [string map {[ \\[ ] \\]} $name]] \
                 -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    puts $output [format "%s %.1f" [lindex [split $line] 0] $slack]
  }
  close $output
  exit
}
