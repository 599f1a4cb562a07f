# Incremental route of the block-aligned CONTROL ECO: only the nets whose pins
# changed lose their wires, and a pin that the router finds without access
# (DRT-1231) has its own net routed again as well.
# usage: CONTROL_OUTPUT=dir CONTROL_LOG=file openroad -exit eco/control_route.tcl > file
# The log is read back after a DRT-1231 for the pins that it names.

set output $::env(CONTROL_OUTPUT)
set log $::env(CONTROL_LOG)
foreach file [list $output/6_0_edit.odb $output/control_nets.txt] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}

proc timed {args} {
  set start [clock milliseconds]
  set result [uplevel 1 $args]
  puts [format "control step %s: %.1f s" [lindex $args 0] [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $result
}

read_db $output/6_0_edit.odb
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M5-M7
set_routing_layers -signal M2-M7

proc reroute {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "control: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "control: [llength $names] nets to route, $destroyed wires removed"
  global_route -end_incremental
}

set channel [open $output/control_nets.txt]
set nets [split [string trim [read $channel]] \n]
close $channel
timed reroute $nets

# Detailed route, again after each pin without access
set rerouted $nets
set attempts 0
while {1} {
  set log_start [file size $log]
  if {![catch {timed detailed_route -output_drc $output/control_route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || [incr attempts] > 3} {
    error "control: detailed routing stopped: $message"
  }
  set channel [open $log]
  seek $channel $log_start
  set text [read $channel]
  close $channel
  set named {}
  foreach {all inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      error "control: DRT-1231 names $inst_name/$pin_name, which has no net"
    }
    lappend named [[[$inst findITerm $pin_name] getNet] getName]
  }
  if {![llength $named]} {
    error "control: DRT-1231 without a pin in the log"
  }
  puts "control: DRT-1231 on [join $named {, }], routed again"
  lappend rerouted {*}$named
  timed reroute $named
}

set markers [llength [regexp -all -inline -line {^\s*violation type} \
  [read [set channel [open $output/control_route_drc.rpt]]]]]
close $channel
if {$markers} {
  error "control: detailed routing left $markers violations ($output/control_route_drc.rpt)"
}
if {![design_is_routed]} {
  error "control: design has unrouted nets"
}
puts "control: [llength [lsort -unique $rerouted]] nets routed again, $attempts DRT-1231 retries"

# Fill and supplies
set channel [open $output/control_fillers.txt]
set fillers [string trim [read $channel]]
close $channel
timed filler_placement $fillers
check_placement
global_connect
write_db $output/6_0_route.odb
