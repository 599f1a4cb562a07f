# Capture-mode timing of the fast domains at SS and FF
# usage: [CAPTURE_DB=6_final.odb] [CAPTURE_SPEF=6_final.spef] [CAPTURE_SDC=capture.sdc] [CAPTURE_OUT=DIR] openroad -exit -threads 4 scripts/capture_timing.tcl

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

# Writes a line to the console and to the report
proc say {line} {
  puts $line
  puts $::report $line
}

if {[catch {

# Inputs: the routed database and its SPEF. A placed database with its tree
# gets parasitics estimated from placement instead.
set database [setting CAPTURE_DB build/flow/results/asap7/rxeq_slice/eco/6_final.odb]
set spef [spef_for $database CAPTURE_SPEF]
set corners [setting CAPTURE_CORNERS "SS FF"]
set out [setting CAPTURE_OUT build/checks/capture]
set worst_count [setting CAPTURE_WORST 5]
set sdc [setting CAPTURE_SDC constraints/capture.sdc]
set fast_clocks {dsp_clk in_clk}
set occs {dsp_clk u_occ_dsp in_clk u_occ_in}
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
file mkdir $out
file delete {*}[glob -nocomplain $out/*.rpt]
set report [open $out/capture_timing.rpt w]
say "CAPTURE design: $database"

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
say "CAPTURE parasitics: $parasitics, clocks propagated, constraints $sdc, corners $corners"

# Every register must see a clock, and scan_clk should reach none of the fast domains
set unclocked {}
set shared 0
set pin_clocks [dict create]
array set registers {dsp_clk 0 in_clk 0 scan_clk 0}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  dict set pin_clocks [get_full_name $pin] $clocks
  # Spare flops have their clock tied low
  if {![llength $clocks] && ![string match spare_* [get_full_name $pin]]} {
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
say "CAPTURE register clock pins on dsp_clk $registers(dsp_clk), in_clk $registers(in_clk),\
     scan_clk $registers(scan_clk), on a fast clock and scan_clk together $shared"

# Worst path to every endpoint of each section (corner, clock, check)
set worst_rows {}
foreach corner $corners {
  foreach clock $fast_clocks {
    foreach {check delay} {setup max hold min} {
      set section "$corner $clock $check"
      set slacks($corner,$clock,$check) [dict create]
      set rows {}
      set failing 0
      foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -corner $corner \
                          -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [$path_end pin]]
        set startpoint [get_full_name [get_property $path_end startpoint]]
        if {![string is double -strict $slack]} {
          lappend problems "$section: endpoint $endpoint has no slack"
          continue
        }
        dict set slacks($corner,$clock,$check) $endpoint [list $slack $startpoint]
        if {$check eq "setup" && ![info exists end_pins($clock,$endpoint)]} {
          set end_pins($clock,$endpoint) [$path_end pin]
        }
        lappend rows [list $slack $startpoint $endpoint]
        if {$slack < 0} {
          incr failing
        }
      }
      set rows [lsort -real -index 0 $rows]
      set count [llength $rows]
      set worst($section) [expr {$count ? [format %.1f [lindex $rows 0 0]] : "-"}]
      set failing_count($section) $failing
      set endpoint_count($section) $count
      foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
        lappend worst_rows [format "%-3s %-8s %-5s %8.1f  %s -> %s" $corner $clock $check {*}$row]
      }
      if {!$count} {
        lappend problems "$section: no paths"
      } elseif {$failing} {
        lappend problems "$section: $failing violations"
      }

      # The section's report must name its worst path and slack
      set file $out/worst_${corner}_${clock}_${check}.rpt
      report_checks -from [get_clocks $clock] -to [get_clocks $clock] -corner $corner -path_delay $delay \
        -group_path_count $worst_count -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        lappend problems "$section: $file holds no path"
      }
    }
  }
}

# Every section must time the same endpoints
set first_corner [lindex $corners 0]
foreach clock $fast_clocks {
  set reference [dict keys $slacks($first_corner,$clock,setup)]
  foreach corner $corners {
    foreach check {setup hold} {
      set missing 0
      foreach name $reference {
        if {![dict exists $slacks($corner,$clock,$check) $name]} {
          incr missing
        }
      }
      if {$missing || [dict size $slacks($corner,$clock,$check)] != [llength $reference]} {
        lappend problems "$corner $clock $check: [dict size $slacks($corner,$clock,$check)] endpoints, $missing of\
                          the $first_corner setup endpoints missing"
      }
    }
  }
}

# Endpoints and start and end pairs within each clock. A startpoint counts
# when it is a register on the same clock, or an input port whose delay is
# given against that clock. The pairs are the same at every corner.
foreach clock $fast_clocks {
  set pairs 0
  set starts [dict create]
  set port_starts [dict create]
  foreach name [dict keys $slacks($first_corner,$clock,setup)] {
    foreach start [get_fanin -to $end_pins($clock,$name) -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $pin_clocks $start_name]} {
        set within [expr {$clock in [dict get $pin_clocks $start_name]}]
      } elseif {[dict exists $port_starts $start_name]} {
        set within [dict get $port_starts $start_name]
      } else {
        set within 0
        set port [get_ports -quiet $start_name]
        if {![llength $port]} {
          lappend problems "$clock: startpoint $start_name is neither a register nor a port"
        } else {
          foreach path_end [find_timing_paths -from $port -to [get_clocks $clock] \
                              -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            set start_clock [get_property $path_end startpoint_clock]
            if {$start_clock ne "NULL" && [get_name $start_clock] eq $clock} {
              set within 1
              break
            }
          }
        }
        dict set port_starts $start_name $within
      }
      if {$within} {
        incr pairs
        dict set starts $start_name 1
      }
    }
  }
  set pair_count($clock) $pairs
  set start_count($clock) [dict size $starts]
}

# Register data inputs of each clock that no path within it reaches: held by
# case analysis or a tie, checked against another clock, or not timed at all
foreach clock $fast_clocks {
  array set coverage {timed 0 constant 0 other 0 untimed 0}
  set untimed {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    if {[dict exists $slacks($first_corner,$clock,setup) $name]} {
      incr coverage(timed)
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr coverage(constant)
    } elseif {[llength [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]]} {
      incr coverage(other)
    } else {
      incr coverage(untimed)
      lappend untimed $name
    }
  }
  set covered($clock) [array get coverage]
  if {[llength $untimed]} {
    lappend problems "$clock: [llength $untimed] register data inputs with no timed path, first [lindex $untimed 0]"
  }
}

# Summary, one line for each section
say "CAPTURE sections (corner clock check: endpoints, worst slack in ps, failing endpoints)"
foreach corner $corners {
  foreach clock $fast_clocks {
    set line "CAPTURE $corner $clock"
    foreach check {setup hold} {
      set section "$corner $clock $check"
      append line [format " | %s: %d endpoints, worst %s ps, %d failing" $check $endpoint_count($section) \
                     $worst($section) $failing_count($section)]
    }
    say $line
  }
}
foreach clock $fast_clocks {
  array set coverage $covered($clock)
  say "CAPTURE $clock: $endpoint_count($first_corner $clock setup) endpoints, each timed by its worst path at\
       [join $corners { and }] for setup and hold, which covers the $pair_count($clock) start and end pairs that\
       reach them from $start_count($clock) startpoints"
  say "CAPTURE $clock register data inputs: $coverage(timed) timed within $clock, $coverage(constant) held constant,\
       $coverage(other) timed against other clocks only, $coverage(untimed) not timed"
}

# OCC registers: every flop and the clock gate's enable, with its slacks or its constant
say "CAPTURE OCC registers (slack in ps at [join [lmap corner $corners {format "%s setup, %s hold" $corner $corner}] {, }])"
foreach {clock occ} $occs {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $occ/*] -filter "direction==input"]
  set data_pins {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    set pin_name [get_name $pin]
    if {([string match DFF* $reference] && $pin_name eq "D") || ([string match ICG* $reference] && $pin_name eq "ENA")} {
      lappend data_pins $pin
    }
  }
  if {[llength $data_pins] < 9} {
    lappend problems "$occ: [llength $data_pins] flop and gate inputs found, the OCC has 8 flops and a gate"
  }
  set timed 0
  foreach pin $data_pins {
    set name [get_full_name $pin]
    set figures {}
    set found 0
    foreach corner $corners {
      foreach check {setup hold} {
        if {[dict exists $slacks($corner,$clock,$check) $name]} {
          lappend figures [format %.1f [lindex [dict get $slacks($corner,$clock,$check) $name] 0]]
          incr found
        } else {
          lappend figures -
        }
      }
    }
    if {$found == 2 * [llength $corners]} {
      incr timed
      set status "timed"
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set status "constant [sta::pin_sim_logic_value $pin] by case analysis"
    } else {
      set status "not timed"
      lappend problems "$occ: $name is neither timed within $clock at every corner nor constant"
    }
    say [format "  %-8s %-44s %s  %s" $clock $name [join [lmap figure $figures {format %7s $figure}] ""] $status]
  }
  if {$timed < 7} {
    lappend problems "$occ: only $timed flop and gate inputs timed within $clock"
  }
}

say "CAPTURE worst endpoints (corner, clock, check, slack in ps, startpoint -> endpoint):"
foreach row $worst_rows {
  say "  $row"
}

# Every endpoint with its slacks and its worst setup startpoint at the first corner
foreach clock $fast_clocks {
  set file $out/endpoints_${clock}.rpt
  set channel [open $file w]
  puts $channel "# endpoint, slack in ps ([join [lmap corner $corners {format "%s setup, %s hold" $corner $corner}] {, }]), worst setup startpoint at $first_corner"
  foreach name [lsort [dict keys $slacks($first_corner,$clock,setup)]] {
    set figures {}
    foreach corner $corners {
      foreach check {setup hold} {
        if {[dict exists $slacks($corner,$clock,$check) $name]} {
          lappend figures [format %.1f [lindex [dict get $slacks($corner,$clock,$check) $name] 0]]
        } else {
          lappend figures -
        }
      }
    }
    puts $channel "$name [join $figures] [lindex [dict get $slacks($first_corner,$clock,setup) $name] 1]"
  }
  close $channel
  say "CAPTURE $clock: every endpoint in $file"
}

if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}
if {$shared} {
  lappend problems "$shared fast-domain register clock pins see scan_clk too"
}
foreach problem [lrange $problems 0 19] {
  say "CAPTURE problem: $problem"
}
if {[llength $problems] > 20} {
  say "CAPTURE problem: [expr {[llength $problems] - 20}] more"
}
close $report
if {[llength $problems]} {
  fail "[llength $problems] problems"
}
puts "CAPTURE TIMING PASS"

} message]} {
  fail "error: $message"
}
exit 0
