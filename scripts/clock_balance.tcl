# Clock insertion of each domain at one corner, for balancing the chip's tree against the block
# usage: [BALANCE_ODB=6_final.odb] [BALANCE_SPEF=6_final.spef] [BALANCE_CORNER=SS|FF] [BALANCE_REPORT=FILE]
#        openroad -exit -threads 4 scripts/clock_balance.tcl
# One corner a session: a pin's arrival properties are the worst over every corner loaded.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/check_layout_parasitics.tcl

proc abort {text} {
  puts "BALANCE FAIL ($text)"
  exit 1
}

if {[catch {

set database build/flow/results/asap7/rxeq_slice/eco/6_final.odb
if {[info exists ::env(BALANCE_ODB)]} {
  set database $::env(BALANCE_ODB)
}
set corner SS
if {[info exists ::env(BALANCE_CORNER)]} {
  set corner $::env(BALANCE_CORNER)
}
set spef [spef_for $database BALANCE_SPEF]
foreach file [list $database $spef constraints/func.sdc] {
  if {![file isfile $file]} {
    abort "missing file $file"
  }
}

# Liberty of the corner, the macros' typical views serving it
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set library [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $library] < 1} {
      abort "no $corner library for $group $vt"
    }
    read_liberty [lindex [lsort $library] 0]
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

read_db $database
set problems [logged_problems {read_spef $spef}]
set ::clock_tree_built 1
lappend problems {*}[logged_problems {read_sdc constraints/func.sdc}]
lappend problems {*}[unannotated_drivers]
puts "BALANCE design: $database, $spef, corner $corner, functional mode"

# Sinks: register clock pins and the SRAMs' clock pins. The OCC state machines
# run on the free-running port clock ahead of the OCC gate and are listed apart.
set sinks [dict create]
set seen [dict create]
set srams [get_cells -quiet -filter "ref_name =~ fake*" *]
set sram_pins [get_pins -quiet -of_objects $srams -filter "is_clock==1"]
foreach pin [concat [all_registers -clock_pins] $sram_pins] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set clocks [get_property $pin clocks]
  # Spare flops have their clock tied low
  if {![llength $clocks] && [string match spare_* $name]} {
    continue
  }
  if {[llength $clocks] != 1} {
    lappend problems "clock pin $name is reached by [llength $clocks] clocks"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend problems "clock pin $name has no clock arrival"
    continue
  }
  set group [get_full_name [lindex $clocks 0]]
  if {[string match u_occ_* $name]} {
    set group "$group free-running"
  }
  dict lappend sinks $group [list [expr {($early + $late) / 2}] $early $late]
}

# The insertion of a sink is the midpoint of its early and late arrivals, so
# that the 5% derate cancels. The early and late extremes keep it.
set report {}
lappend report [format "%-3s %-22s %6s %8s %8s %8s %8s  %12s %12s" corner group sinks min_ps mean_ps max_ps skew_ps \
                  early_min_ps late_max_ps]
foreach group [lsort [dict keys $sinks]] {
  set entries [dict get $sinks $group]
  set middle [lmap entry $entries {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$middle]
  set high [tcl::mathfunc::max {*}$middle]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
  lappend report [format "%-3s %-22s %6d %8.1f %8.1f %8.1f %8.1f  %12.1f %12.1f" $corner $group [llength $middle] \
                    $low $mean $high [expr {$high - $low}] $early $late]
}
# Skew between the cfg_clk and dsp_clk pins comes straight off the slack of
# the paths between the two domains
foreach {from to} {cfg_clk dsp_clk dsp_clk cfg_clk} {
  set line [format "%-3s %s to %s" $corner $from $to]
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {![llength $path_ends]} {
      lappend problems "no $check path from $from to $to"
      continue
    }
    append line [format ", worst %s slack %.1f ps" $check [expr {[get_property [lindex $path_ends 0] slack]}]]
  }
  lappend report $line
}

foreach clock {dsp_clk in_clk cfg_clk} {
  if {![dict exists $sinks $clock]} {
    lappend problems "no sinks on $clock"
  }
}
foreach line $report {
  puts "BALANCE $line"
}
if {[info exists ::env(BALANCE_REPORT)]} {
  set channel [open $::env(BALANCE_REPORT) w]
  puts $channel [join $report \n]
  close $channel
}

foreach problem [lrange $problems 0 9] {
  puts "BALANCE problem: $problem"
}
if {[llength $problems]} {
  abort "[llength $problems] problems"
}

} message]} {
  abort "error: $message"
}
puts "BALANCE PASS"
exit 0
