# Slack by clock at the slow corner, with wires estimated from placement
# usage: REPORT_ODB=3_place.odb REPORT_MODE=func [REPORT_TREE=1] openroad -exit flow/timing_report.tcl
# REPORT_TREE=1 times a database with its clock tree, clocks propagated.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
suppress_message STA 1212
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/$::env(REPORT_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(REPORT_MODE), slow corner, wires estimated from placement[expr {[info exists ::clock_tree_built] ? ", clocks propagated" : ", ideal clocks"}]"
report_tns
report_wns
report_worst_slack -min

# Worst path to each clock, then by endpoint class
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set paths [find_timing_paths -to $clock -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -to $clock -path_delay max -sort_by_slack]
  set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  set hold [find_timing_paths -to $clock -path_delay min -sort_by_slack]
  set whs [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
  puts [format "clock %-9s setup WNS %s ps, TNS %.1f ps over %d endpoints; hold WNS %s ps" $name $wns $total [llength $paths] $whs]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
