# Clock insertion delay and skew of rxeq_slice at SS, in functional mode
# usage: CLOCK_ODB=4_cts.odb [CLOCK_SPEF=6_final.spef] openroad -exit scripts/clock_insertion.tcl

set insertion_max 350.0
set skew_max 80.0

# The OCC state machines run on the free-running port clock, ahead of the
# OCC's gate and mux, and exchange data with no register of the domain. They
# are reported apart and held to neither limit.
set free_running {u_occ_*}

proc abort {text} {
  puts "FAIL $text"
  puts "CHECK CLOCKS FAIL"
  exit 1
}

if {![info exists ::env(CLOCK_ODB)] || ![file isfile $::env(CLOCK_ODB)]} {
  abort "input: CLOCK_ODB does not name a file"
}
if {[info exists ::env(CLOCK_SPEF)] && ![file isfile $::env(CLOCK_SPEF)]} {
  abort "input: CLOCK_SPEF does not name a file"
}

# Slow corner only
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # The tree is routed from M5 up, as the flow estimates it
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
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
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $srams -filter "is_clock==1"]] {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} {
    continue
  }
  set clocks [get_property $pin clocks]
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

if {$failures} {
  puts "CHECK CLOCKS FAIL ($failures failed)"
  exit 1
}
puts "CHECK CLOCKS PASS"
exit 0
