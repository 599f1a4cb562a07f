# Clock insertion delay and skew of rxeq_slice at SS, in functional mode
# usage: [CLOCK_ODB=6_final.odb] [CLOCK_SPEF=6_final.spef] openroad -exit -threads 4 scripts/clock_insertion.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/check_layout_parasitics.tcl

proc abort {text} {
  puts "FAIL $text"
  puts "CHECK CLOCKS FAIL"
  exit 1
}

# Limits, which the environment may only tighten
proc limit {variable specified} {
  if {![info exists ::env($variable)]} {
    return $specified
  }
  set value $::env($variable)
  if {![string is double -strict $value] || $value > $specified} {
    abort "limit: $variable=$value is no number at most the specification's $specified"
  }
  return $value
}
set insertion_max [limit CLOCK_INSERTION_MAX_PS 350.0]
set skew_max [limit CLOCK_SKEW_MAX_PS 80.0]

# The OCC state machines run on the free-running port clock, ahead of the
# OCC's gate and mux, and exchange data with no register of the domain. They
# are reported apart and held to neither limit.
set free_running {u_occ_*}

if {[catch {

# Inputs: the routed database and its SPEF. A placed database (a trial tree)
# gets parasitics estimated from placement instead.
set database build/flow/results/asap7/rxeq_slice/base/6_final.odb
if {[info exists ::env(CLOCK_ODB)]} {
  set database $::env(CLOCK_ODB)
}
if {![file isfile $database]} {
  abort "input: no database $database"
}
set spef [spef_for $database CLOCK_SPEF]

# Slow corner only
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set library [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $library] != 1} {
      abort "input: [llength $library] SS libraries for $group $vt"
    }
    read_liberty $library
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}
read_db $database
puts "CLOCKS design: $database"

set problems {}
if {[file isfile $spef]} {
  lappend problems {*}[logged_problems {read_spef $spef}]
  puts "CLOCKS parasitics: $spef"
} elseif {[info exists ::env(CLOCK_SPEF)] || [routed_database]} {
  abort "input: no SPEF $spef for the routed database"
} else {
  # The tree is routed from M5 up, as the flow estimates it
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "CLOCKS parasitics: estimated from placement"
}

set ::clock_tree_built 1
lappend problems {*}[logged_problems {read_sdc constraints/func.sdc}]
set_propagated_clock [all_clocks]
if {[file isfile $spef]} {
  foreach driver [unannotated_drivers] {
    lappend problems $driver
  }
}

# Insertion at each clock pin: the midpoint of the early and late arrivals of
# the rising edge, so that the derates cancel
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set sinks {}
set srams [get_cells -quiet -filter "ref_name =~ fake*" *]
set sram_pins [get_pins -quiet -of_objects $srams -filter "is_clock==1"]
if {[llength $srams] != 9 || [llength $sram_pins] != 15} {
  abort "[llength $srams] SRAMs with [llength $sram_pins] clock pins, where the design has 9 with 15"
}
foreach pin [concat [all_registers -clock_pins] $sram_pins] {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  # Spare flops have their clock tied low
  if {![llength $clocks] && [string match spare_* $name]} {
    continue
  }
  if {[llength $clocks] != 1} {
    abort "clock pin $name is reached by [llength $clocks] clocks"
  }
  set delay [insertion $pin]
  if {$delay eq ""} {
    abort "clock pin $name has no clock arrival"
  }
  set group [get_full_name [lindex $clocks 0]]
  foreach pattern $free_running {
    if {[string match $pattern $name]} {
      set group "$group free-running"
    }
  }
  dict set sinks $name [list $group $delay]
}

set failures 0
set groups {}
dict for {name entry} $sinks {
  lassign $entry group delay
  dict lappend groups $group [list $delay $name]
}
puts [format "%-22s %6s %9s %9s %9s %9s  %s" group sinks min_ps mean_ps max_ps skew_ps "earliest, latest"]
foreach group [lsort [dict keys $groups]] {
  set entries [lsort -real -index 0 [dict get $groups $group]]
  set delays {}
  foreach entry $entries {
    lappend delays [lindex $entry 0]
  }
  set earliest [lindex $delays 0]
  set latest [lindex $delays end]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set skew [expr {$latest - $earliest}]
  puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f  %s, %s" $group [llength $delays] $earliest $mean $latest $skew \
    [lindex $entries 0 1] [lindex $entries end 1]]
  if {[string match "*free-running" $group]} {
    continue
  }
  if {$latest > $insertion_max} {
    puts "FAIL insertion $group: [format %.1f $latest] ps over $insertion_max ps"
    incr failures
  }
  if {$skew > $skew_max} {
    puts "FAIL skew $group: [format %.1f $skew] ps over $skew_max ps"
    incr failures
  }
}

# Unread input fails the check after the figures, which it may have skewed
foreach problem [lrange $problems 0 9] {
  puts "FAIL input: $problem"
}
if {[llength $problems] > 10} {
  puts "FAIL input: [expr {[llength $problems] - 10}] more"
}
incr failures [llength $problems]

} message]} {
  abort "error: $message"
}

if {$failures} {
  puts "CHECK CLOCKS FAIL ($failures failed)"
  exit 1
}
puts "CHECK CLOCKS PASS"
exit 0
