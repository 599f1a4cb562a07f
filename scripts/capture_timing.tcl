# Capture-mode timing of the fast domains at SS and FF
# usage: [CAPTURE_DB=6_final.odb] [CAPTURE_SPEF=6_final.spef] openroad -exit -threads 4 scripts/capture_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/check_layout_parasitics.tcl

proc fail {message} {
  puts "CAPTURE TIMING FAIL ($message)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[catch {

# Inputs: the routed database and its SPEF. A placed database with its tree
# gets parasitics estimated from placement instead.
set database [setting CAPTURE_DB build/flow/results/asap7/rxeq_slice/base/6_final.odb]
set spef [spef_for $database CAPTURE_SPEF]
set corners [setting CAPTURE_CORNERS "SS FF"]
set out [setting CAPTURE_OUT build/checks/capture]
set worst_count [setting CAPTURE_WORST 5]
set sdc constraints/capture.sdc
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
file mkdir $out
file delete {*}[glob -nocomplain $out/*.rpt]
set report [open $out/capture_timing.rpt w]
puts "CAPTURE design: $database"

# Liberty for each corner, the macros' typical views serving both
suppress_message STA 1212
define_corners {*}$corners
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      if {![file exists $library_dir/$file]} {
        fail "missing file $library_dir/$file"
      }
      read_liberty -corner $corner $library_dir/$file
    }
  }
  foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

# Design and parasitics, one read of the SPEF for each corner
read_db $database
set problems {}
if {[file isfile $spef]} {
  foreach corner $corners {
    lappend problems {*}[logged_problems {read_spef -corner $corner $spef}]
  }
  set parasitics "SPEF $spef"
} elseif {[info exists ::env(CAPTURE_SPEF)] || [routed_database]} {
  fail "missing file $spef, the routed database's SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
lappend problems {*}[logged_problems {read_sdc $sdc}]
if {[file isfile $spef]} {
  foreach driver [unannotated_drivers] {
    lappend problems $driver
  }
}
puts "CAPTURE parasitics: $parasitics, clocks propagated"

# Every register must see a clock, and scan_clk should reach none of the fast domains
set unclocked {}
set shared 0
array set registers {dsp_clk 0 in_clk 0 scan_clk 0}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
  }
  foreach clock $clocks {
    if {[info exists registers($clock)]} {
      incr registers($clock)
    }
  }
  if {"scan_clk" in $clocks && ("dsp_clk" in $clocks || "in_clk" in $clocks)} {
    incr shared
  }
}
puts "CAPTURE register clock pins on dsp_clk $registers(dsp_clk), in_clk $registers(in_clk),\
      scan_clk $registers(scan_clk), on a fast clock and scan_clk together $shared"

# Paths within each fast clock, the worst one to every endpoint
set occ_rows {}
set worst_rows {}
foreach corner $corners {
  foreach clock {dsp_clk in_clk} {
    set line "CAPTURE $corner $clock"
    foreach {check delay} {setup max hold min} {
      set rows {}
      set failing 0
      set occ_count 0
      foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -corner $corner \
                          -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [$path_end pin]]
        set startpoint [get_full_name [get_property $path_end startpoint]]
        lappend rows [list $slack $startpoint $endpoint]
        if {$slack < 0} {
          incr failing
        }
        if {[string match u_occ_* $endpoint] || [string match u_occ_* $startpoint]} {
          incr occ_count
          lappend occ_rows [format "%-3s %-8s %-5s %8.1f  %s -> %s" $corner $clock $check $slack $startpoint $endpoint]
        }
      }
      set rows [lsort -real -index 0 $rows]
      set count [llength $rows]
      append line [format " | %s: %d endpoints, worst %s ps, %d failing, %d of the OCC" $check $count \
                     [expr {$count ? [format %.1f [lindex $rows 0 0]] : "-"}] $failing $occ_count]
      foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
        lappend worst_rows [format "%-3s %-8s %-5s %8.1f  %s -> %s" $corner $clock $check {*}$row]
      }
      if {!$count} {
        lappend problems "no $check paths within $clock at $corner"
      } elseif {$failing} {
        lappend problems "$failing $check violations within $clock at $corner"
      }
      if {!$occ_count} {
        lappend problems "no $check paths of the $clock OCC at $corner"
      }
      report_checks -from [get_clocks $clock] -to [get_clocks $clock] -corner $corner -path_delay $delay \
        -group_path_count $worst_count -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out/worst_${corner}_${clock}_${check}.rpt
    }
    puts $line
    puts $report $line
  }
}

puts "CAPTURE worst endpoints (corner, clock, check, slack in ps, startpoint -> endpoint):"
puts $report "Worst endpoints"
foreach row $worst_rows {
  puts "  $row"
  puts $report $row
}
puts "CAPTURE OCC paths: [llength $occ_rows], in $out/capture_timing.rpt"
puts $report "OCC paths"
foreach row $occ_rows {
  puts $report $row
}
close $report

if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}
if {$shared} {
  lappend problems "$shared fast-domain register clock pins see scan_clk too"
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "CAPTURE problem: $problem"
  }
  if {[llength $problems] > 20} {
    puts "CAPTURE problem: [expr {[llength $problems] - 20}] more"
  }
  fail "[llength $problems] problems"
}
puts "CAPTURE TIMING PASS"

} message]} {
  fail "error: $message"
}
exit 0
