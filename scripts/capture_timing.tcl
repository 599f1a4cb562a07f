# Capture-mode timing of the fast domains: CAPTURE_DB=FILE.odb openroad -exit scripts/capture_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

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

# Inputs: a database (newest under build/flow/results by default) or a netlist, and a SPEF
# A database without a SPEF gets parasitics estimated from its placement.
set database [setting CAPTURE_DB ""]
set netlist [setting CAPTURE_NETLIST ""]
set spef [setting CAPTURE_SPEF ""]
set corners [setting CAPTURE_CORNERS "SS FF"]
set out [setting CAPTURE_OUT build/checks/capture]
set sdc constraints/capture.sdc
set top rxeq_slice

if {$database eq "" && $netlist eq ""} {
  set found {}
  foreach candidate [glob -nocomplain build/flow/results/asap7/$top/*/*.odb] {
    if {![string match *-failed.odb $candidate]} {
      lappend found [list [file mtime $candidate] $candidate]
    }
  }
  if {![llength $found]} {
    fail "no database under build/flow/results"
  }
  set database [lindex [lsort -integer -index 0 $found] end 1]
}
foreach file [list $database $netlist $spef $sdc] {
  if {$file ne "" && ![file exists $file]} {
    fail "missing file $file"
  }
}
if {$database ne "" && [info commands read_db] eq ""} {
  fail "a database needs openroad"
}
file mkdir $out
file delete {*}[glob -nocomplain $out/*.rpt]
set report [open $out/capture_timing.rpt w]
puts "CAPTURE design: [expr {$database ne "" ? $database : $netlist}]"

# Liberty for each corner, the macros' typical views serving both
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
define_corners {*}$corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      if {![file exists $lib_dir/$file]} {
        fail "missing file $lib_dir/$file"
      }
      read_liberty -corner $corner $lib_dir/$file
    }
  }
  foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Design and parasitics
proc placed {} {
  set cells 0
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
  }
  return [expr {$cells > 0 && $unplaced == 0}]
}

if {$database ne ""} {
  read_db $database
} else {
  read_verilog $netlist
  link_design $top
}
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF $spef"
} elseif {$database ne "" && [placed]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics ""
}

# Clocks are ideal until the tree is built, which is told by its buffers unless CAPTURE_PROPAGATED says
set ::clock_tree_built [setting CAPTURE_PROPAGATED [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]]
read_sdc $sdc
puts "CAPTURE parasitics: [expr {$parasitics eq "" ? "none" : $parasitics}], clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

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

# Paths within each fast clock
set problems {}
set occ_rows {}
foreach corner $corners {
  foreach clock {dsp_clk in_clk} {
    set line "CAPTURE $corner $clock"
    foreach {check delay} {setup max hold min} {
      set count 0
      set failing 0
      set worst ""
      set occ_count 0
      foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -corner $corner \
                          -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [$path_end pin]]
        set startpoint [get_full_name [get_property $path_end startpoint]]
        incr count
        if {$slack < 0} {
          incr failing
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {[string match u_occ_* $endpoint] || [string match u_occ_* $startpoint]} {
          incr occ_count
          lappend occ_rows [format "%-3s %-8s %-5s %8.1f  %s -> %s" $corner $clock $check $slack $startpoint $endpoint]
        }
      }
      append line [format " | %s: %d paths, worst %s ps, %d failing, %d of the OCC" $check $count \
                     [expr {$count ? [format %.1f $worst] : "-"}] $failing $occ_count]
      if {!$count} {
        lappend problems "no $check paths within $clock at $corner"
      } elseif {$failing} {
        lappend problems "$failing $check violations within $clock at $corner"
      }
      if {!$occ_count} {
        lappend problems "no $check paths of the $clock OCC at $corner"
      }
      report_checks -from [get_clocks $clock] -to [get_clocks $clock] -corner $corner -path_delay $delay \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/worst_${corner}_${clock}_${check}.rpt
    }
    puts $line
    puts $report $line
  }
}

puts "CAPTURE OCC paths (corner, clock, check, slack in ps, startpoint -> endpoint):"
puts $report "OCC paths"
foreach row $occ_rows {
  puts "  $row"
  puts $report $row
}
close $report

if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}
if {$shared} {
  lappend problems "$shared fast-domain register clock pins see scan_clk too"
}
if {$parasitics eq ""} {
  lappend problems "no parasitics: the database is not placed and no SPEF was given"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "CAPTURE problem: $problem"
  }
  fail "[llength $problems] problems"
}
puts "CAPTURE TIMING PASS"

} message]} {
  fail "error: $message"
}
exit 0
