# Slack of a routed database at one grade, mode and corner, from extracted wires
# usage: GRADE=mission|fast TIMING_DB=db TIMING_SPEF=spef TIMING_MODE=func|shift|capture|extract
#        TIMING_CORNER=SS|FF TIMING_REPORT=file [TIMING_SLVT=list]
#        openroad -exit -no_splash -threads 4 flow/grade_timing.tcl

proc fail {message} {
  puts "FAIL grade_timing: $message"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

require {FLOW_HOME TIMING_DB TIMING_SPEF TIMING_MODE}
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(TIMING_DB)
set spef $::env(TIMING_SPEF)
set mode $::env(TIMING_MODE)
if {![file isfile $database]} {
  fail "no database $database"
}

# Extraction
if {$mode eq "extract"} {
  set rules $platform/rcx_patterns.rules
  if {![file isfile $rules]} {
    fail "no extraction rules $rules"
  }
  if {[catch {read_db $database} message]} {
    fail "read_db: $message"
  }
  # The kit's technology LEF gives the cuts no resistance; these are the
  # figures that sign-off extracts with.
  foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![file isfile $spef] || [file size $spef] == 0} {
    fail "no SPEF written to $spef"
  }
  puts "grade_timing: extracted $spef"
  exit 0
}

require {GRADE TIMING_CORNER TIMING_REPORT}

# Liberty of one corner; the macros' typical views serve both. With both
# corners loaded, the fast corner took the slow corner's latency up to the
# divided cfg_clk, so every session holds exactly one.
set tag $::env(TIMING_CORNER)
if {![dict exists {SS slow FF fast} $tag]} {
  fail "unknown TIMING_CORNER $tag (SS or FF)"
}
set corner [dict get {SS slow FF fast} $tag]
define_corners $corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]
  if {![llength $files]} {
    fail "no $vt Liberty at $tag under $platform/lib/NLDM"
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  set file $platform/lib/NLDM/$macro.lib
  if {![file isfile $file]} {
    fail "no Liberty $file"
  }
  read_liberty -corner $corner $file
}
if {[catch {read_db $database} message]} {
  fail "read_db: $message"
}

# Constraints of the mode
set sdc constraints/$mode.sdc
if {![file isfile $sdc]} {
  fail "no SDC $sdc (run from the project's top folder)"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "SDC $sdc not read: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "SDC $sdc defines no clock"
}
set_propagated_clock [all_clocks]

# An ICG whose SE is held at 1 (scan_en in shift) passes no clock edge in
# OpenSTA, which would leave every register behind a clock gate untimed in
# shift; sign-off times them. The gates' SE pins read 0 here instead.
if {$mode eq "shift"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/SE]
    }
  }
}

# Parasitics of every routed net. A SPEF line that names an instance, pin or
# net that the database lacks leaves that net without its wires (STA-1648,
# STA-1650, STA-1651), so any warning of the reader fails the session.
if {![file isfile $spef]} {
  fail "no SPEF $spef"
}
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired
  }
}
set channel [open $spef]
set described [regexp -all -line {^\*D_NET } [read $channel]]
close $channel
if {$described != $wired} {
  fail "$spef describes $described nets, the database routes $wired"
}
utl::teeStringBegin
set status [catch {read_spef -corner $corner $spef} message]
set messages [utl::teeStringEnd]
if {$status} {
  fail "SPEF $spef not read: $message"
}
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $messages]
if {$warnings} {
  fail "$warnings warnings reading $spef, first: [lindex [split [string trim $messages] \n] 0]"
}

# What-if Vt swaps: every instance in the TIMING_SLVT list is timed as its
# SLVT twin of the same footprint. Nothing is written back to the database.
set swapped 0
if {[info exists ::env(TIMING_SLVT)] && $::env(TIMING_SLVT) ne ""} {
  if {![file isfile $::env(TIMING_SLVT)]} {
    fail "no swap list $::env(TIMING_SLVT)"
  }
  set channel [open $::env(TIMING_SLVT)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set instance [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $instance]} {
      fail "swap list names no instance $name"
    }
    set master [get_property $instance ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
      continue
    }
    if {![llength [get_lib_cells -quiet */$twin]]} {
      fail "no SLVT twin $twin of $name"
    }
    replace_cell $instance $twin
    incr swapped
  }
}

# SLVT share counted as the layout check counts it: standard cells with taps
# and ties, fillers and macros left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    incr cells
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
  }
}

# Summary by check
set report_file $::env(TIMING_REPORT)
set report [open $report_file w]
puts $report "grade $::env(GRADE), mode $mode, corner $tag, database $database, SPEF $spef"
set line [format "cells %d, SLVT %.2f%%, %d swapped to SLVT for this session" \
  $cells [expr {100.0 * $slvt / $cells}] $swapped]
puts $report $line
puts $line
foreach clock [all_clocks] {
  puts $report [format "clock %-9s period %9.3f ps" [get_full_name $clock] [get_property $clock period]]
}

# The near band counts endpoints that meet by less than this much.
set near 20
foreach {side name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $near]
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  set worst [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set line [format "%-8s %-3s %-5s worst %7.1f ps, total %9.1f ps, %d endpoints failing, %d within 0 to +%d ps" \
    $mode $tag $name $wns $total $failing [expr {[llength $paths] - $failing}] $near]
  puts $report $line
  puts $line
}

# Worst slack by unit, over register and macro data pins
set groups [dict create]
foreach pin [all_registers -data_pins] {
  set parts [split [get_full_name $pin] /]
  dict lappend groups [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}] $pin
}
foreach unit [lsort [dict keys $groups]] {
  set slacks {}
  foreach side {max min} {
    set worst 1e9
    foreach path [find_timing_paths -to [dict get $groups $unit] -path_delay $side -sort_by_slack -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend slacks [expr {$worst == 1e9 ? "none" : [format %.1f $worst]}]
  }
  puts $report [format "unit %-14s setup worst %8s ps, hold worst %8s ps" $unit {*}$slacks]
}

# Ends of each failing or near path, with their places (um). The
# classifier (flow/grade_classes.tcl) reads these lines and the full paths.
set units [[ord::get_db_block] getDefUnits]
proc place {pin} {
  set instance [$pin instance]
  if {[get_full_name $instance] eq ""} {
    set object [[ord::get_db_block] findBTerm [get_full_name $pin]]
  } else {
    set object [sta::sta_to_db_inst $instance]
  }
  if {$object eq "NULL"} {
    return {- -}
  }
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  return [list [format %.1f $x] [format %.1f $y]]
}

foreach {side name} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $side -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $near] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $report [format "endpoint %s %.2f %s %s %s %s %s %s" $name [get_property $path slack] \
      [expr {$launch eq "NULL" ? "-" : [get_full_name $launch]}] \
      [expr {$capture eq "NULL" ? "-" : [get_full_name $capture]}] \
      [get_full_name $start] [place $start] [get_full_name $end] [place $end]]
  }
}
close $report

# Full paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $near \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $report_file
}
