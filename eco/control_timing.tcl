# Slack of the ECO database in one mode at one corner, from extracted wires
# usage: CONTROL_DB=db CONTROL_SPEF=spef CONTROL_MODE=func|shift|capture|extract CONTROL_CORNER=SS|FF
#        CONTROL_REPORT=file openroad -exit eco/control_timing.tcl
# CONTROL_MODE=extract writes CONTROL_SPEF from the database.
# One corner a session: with both loaded, the fast corner took the slow
# corner's latency up to the divided cfg_clk, and read 4.2 ps of hold in shift
# where sign-off, a corner at a time, reads 0.6 on release 1.0 (run control_signoff).

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CONTROL_MODE)
set spef $::env(CONTROL_SPEF)

if {$mode eq "extract"} {
  read_db $::env(CONTROL_DB)
  # The kit's technology LEF gives the cuts no resistance; these are the
  # figures that sign-off extracts with.
  foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

# Liberty of one corner; the macros' typical views serve both
set tag $::env(CONTROL_CORNER)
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
read_db $::env(CONTROL_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# An ICG whose SE is held at 1 (scan_en in shift) passes no clock edge in
# OpenSTA, which would leave every register behind a clock gate untimed in
# shift; sign-off times them. The gates' SE pins read 0 here, so that the
# clocks reach those registers (run control_signoff: the worst shift hold
# path, u_regs to u_axi_slave, then reads 0.60 ps as in sign-off).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_case_analysis 0 [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/SE]
  }
}
read_spef -corner $corner $spef

# New cells, from the edit step's list
set added {}
set list [file join [file dirname $::env(CONTROL_DB)] control_cells.txt]
if {[file isfile $list]} {
  set channel [open $list]
  foreach line [split [string trim [read $channel]] \n] {
    lappend added [lindex $line 0]
  }
  close $channel
}

set report [open $::env(CONTROL_REPORT) w]
foreach corner [list $corner] {
  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 1e9}]
    puts $report [format "%-8s %-5s %-5s worst %7.1f ps, %d endpoints failing" $mode $corner $name $wns [llength $paths]]
  }
}

# Paths through the new cells
foreach corner [list $corner] {
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach inst $added {
      set pins [get_pins -quiet -of_objects [get_cells -quiet $inst]]
      if {![llength $pins]} {
        continue
      }
      foreach path [find_timing_paths -scenes $corner -path_delay $side -through $pins -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst ne ""} {
      puts $report [format "%-8s %-5s %-5s through new cells worst %7.1f ps, %s to %s" $mode $corner $name {*}$worst]
    }
  }
}
close $report
puts [string trim [read [set channel [open $::env(CONTROL_REPORT)]]]]
close $channel

set channel [open $::env(CONTROL_REPORT) a]
close $channel
foreach corner [list $corner] {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $::env(CONTROL_REPORT)
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $::env(CONTROL_REPORT)
}
