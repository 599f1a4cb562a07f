# Fall of scan_en at every scan enable against the first capture pulse, at SS
# usage: [SCAN_ENABLE_DB=6_final.odb] [SCAN_ENABLE_SPEF=6_final.spef] [SCAN_ENABLE_CYCLES=2] [SCAN_ENABLE_OUT=DIR] openroad -exit -threads 4 scripts/scan_enable_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/check_layout_parasitics.tcl

proc fail {message} {
  puts "SCAN ENABLE TIMING FAIL ($message)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {line} {
  puts $line
  puts $::report $line
}

if {[catch {

# The OCC's first pulse comes at least three cycles of its clock after scan_en
# falls, and the enables are held to two, which leaves the synchronizer's
# first edge. The tester gives the cfg domain's scan_clk pulse a scan_clk
# period after the fall. The environment may only shorten the OCCs' figure.
set cycles [setting SCAN_ENABLE_CYCLES 2]
if {![string is double -strict $cycles] || $cycles <= 0 || $cycles > 2} {
  fail "SCAN_ENABLE_CYCLES=$cycles is no number above 0 and at most 2"
}
set database [setting SCAN_ENABLE_DB build/flow/results/asap7/rxeq_slice/eco/6_final.odb]
set spef [spef_for $database SCAN_ENABLE_SPEF]
set sdc constraints/capture.sdc
set out [setting SCAN_ENABLE_OUT build/checks/scan_enable]
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
file mkdir $out
set report [open $out/scan_enable_timing.rpt w]
say "SCAN ENABLE design: $database"

# Slow corner only, the macros' typical views serving it
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    if {![file exists $library_dir/$file]} {
      fail "missing file $library_dir/$file"
    }
    read_liberty $library_dir/$file
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

read_db $database
set problems {}
if {[file isfile $spef]} {
  lappend problems {*}[logged_problems {read_spef $spef}]
  set parasitics "SPEF $spef"
} elseif {[info exists ::env(SCAN_ENABLE_SPEF)] || [routed_database]} {
  fail "missing file $spef, the routed database's SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
lappend problems {*}[logged_problems {read_sdc $sdc}]
if {[file isfile $spef]} {
  lappend problems {*}[unannotated_drivers]
}

# Scan enables and the capture clock of each, read while capture mode still
# holds scan_en low
set pins_of [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  set lib_pin [get_property $pin lib_pin_name]
  if {$lib_pin in {SE CLK}} {
    dict set pins_of [get_full_name [get_cells -of_objects $pin]] $lib_pin $pin
  }
}
set clock_of [dict create]
dict for {name pins} $pins_of {
  if {[dict exists $pins SE]} {
    set clocks {}
    if {[dict exists $pins CLK]} {
      set clocks [lmap clock [get_property [dict get $pins CLK] clocks] {get_name $clock}]
    }
    dict set clock_of [dict get $pins SE] $clocks
  }
}
if {![dict size $clock_of]} {
  fail "no scan enables found"
}

# scan_en free, with the OCCs' clock muxes held on the OCC gate as capture
# has them. An enable that then stays constant is tied (the OCC gates' own).
foreach occ {u_occ_dsp u_occ_in} {
  foreach pin_name {u_mux.u_select_inverter/A u_mux.u_mux/B2} {
    set pin [get_pins -quiet $occ/$pin_name]
    if {![llength $pin]} {
      fail "missing pin $occ/$pin_name, the clock mux select"
    }
    set_case_analysis 0 $pin
  }
}
unset_case_analysis [get_ports scan_en]
set enables {}
set tied {}
dict for {pin clocks} $clock_of {
  set name [get_full_name $pin]
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0"} {
    lappend tied $name
  } elseif {$value eq "1"} {
    lappend problems "$name is tied high"
  } elseif {[llength $clocks] != 1} {
    lappend problems "$name: capture clocks {$clocks}, one expected"
  } else {
    dict lappend enables [lindex $clocks 0] $pin
  }
}

# Bounds by capture clock, without clock latency, so the tree's insertion
# after the OCC is margin
set bounds [dict create]
foreach clock [dict keys $enables] {
  set period [get_property [get_clocks $clock] period]
  switch $clock {
    dsp_clk - in_clk {
      dict set bounds $clock [expr {$cycles * $period}]
    }
    scan_clk {
      dict set bounds $clock $period
    }
    default {
      lappend problems "[llength [dict get $enables $clock]] scan enables captured by $clock, which has no bound"
    }
  }
}
dict for {clock bound} $bounds {
  set_max_delay -ignore_clock_latency $bound -from [get_ports scan_en] -to [dict get $enables $clock]
}
say "SCAN ENABLE parasitics: $parasitics, constraints $sdc with scan_en free, corner SS"

# Latest fall at each scan enable. A negative setup time counts as zero.
set rows {}
set timed [dict create]
dict for {clock bound} $bounds {
  set pins [dict get $enables $clock]
  set arrivals {}
  set failing 0
  foreach path_end [find_timing_paths -fall_from [get_ports scan_en] -to $pins -path_delay max \
                      -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    set setup [sta::time_sta_ui [$path_end margin]]
    if {![string is double -strict $arrival] || ![string is double -strict $setup]} {
      lappend problems "$clock: $endpoint has no arrival or setup time"
      continue
    }
    if {[dict exists $timed $endpoint]} {
      continue
    }
    dict set timed $endpoint 1
    set slack [expr {$bound - $arrival - max($setup, 0.0)}]
    lappend arrivals $arrival
    lappend rows [list $slack $arrival $setup $clock $endpoint [$path_end pin]]
    if {$slack < 0} {
      incr failing
    }
  }
  set count [llength $arrivals]
  if {$count != [llength $pins]} {
    set missing [lsearch -all -inline -not [lmap pin $pins {expr {[dict exists $timed [get_full_name $pin]] ? "" : [get_full_name $pin]}}] {}]
    lappend problems "$clock: [llength $pins] scan enables, $count with a path from scan_en (none to [join [lrange $missing 0 2] {, }])"
  }
  if {$failing} {
    lappend problems "$clock: $failing scan enables miss the bound"
  }
  if {$count} {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    say [format "SCAN ENABLE %-8s %5d enables, fall arrives %6.1f to %6.1f ps, bound %7.1f ps less the setup time, %d failing" \
           $clock $count $earliest $latest $bound $failing]
  }
}
say "SCAN ENABLE tied low, so not timed: [llength $tied] enables ([join $tied {, }])"

# Worst paths in full
set rows [lsort -real -index 0 $rows]
say "SCAN ENABLE worst scan enables (slack, arrival and setup time in ps, clock, pin):"
foreach row [lrange $rows 0 9] {
  say [format "  %8.1f %8.1f %6.1f  %-8s %s" {*}[lrange $row 0 4]]
}
if {[llength $rows]} {
  set file $out/worst_path.rpt
  report_checks -fall_from [get_ports scan_en] -to [lindex $rows 0 5] -path_delay max \
    -format full -fields {slew cap fanout} -digits 1 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    lappend problems "$file holds no path"
  }
}

foreach problem [lrange $problems 0 19] {
  say "SCAN ENABLE problem: $problem"
}
if {[llength $problems] > 20} {
  say "SCAN ENABLE problem: [expr {[llength $problems] - 20}] more"
}
close $report
if {[llength $problems]} {
  fail "[llength $problems] problems"
}
puts "SCAN ENABLE TIMING PASS"

} message]} {
  fail "error: $message"
}
exit 0
