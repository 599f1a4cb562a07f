# Scan chain check of a placed or routed database, exit code 1 on any failure
# Usage: [SCAN_CHECK_DB=6_final.odb] [SCAN_CHECK_REPORT=FILE] openroad -exit -no_init scripts/check_chains.tcl
source [file join [file dirname [info script]] .. flow scan_lib.tcl]

set database [file join [file dirname [info script]] .. build/flow/results/asap7/rxeq_slice/base/6_final.odb]
if {[info exists ::env(SCAN_CHECK_DB)]} {
  set database $::env(SCAN_CHECK_DB)
}
if {![file isfile $database]} {
  puts "scan chains: FAIL, no database $database"
  exit 1
}
set report ""
if {[info exists ::env(SCAN_CHECK_REPORT)]} {
  set report $::env(SCAN_CHECK_REPORT)
}

if {[catch {
  read_db $database
  set failures [scan::check_chains [ord::get_db_block] $report]
} message]} {
  puts "scan chains: FAIL, $message"
  exit 1
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "scan chains: FAIL ([llength $failures])"
  exit 1
}
puts "scan chains: PASS"
exit 0
