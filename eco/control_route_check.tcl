# Check of a route round of the block-aligned CONTROL ECO, in a session of its
# own, with every wire regular again.
#
# The router checks a routed wire against held (special) ones with fewer rules
# than between two regular wires: it keeps minimum spacing from them but not
# M2's and M3's corner spacing (run control_signoff: sign-off's routing check
# found 53 corner-spacing and end-of-line markers between rerouted and held
# nets). Read in the routing session, the router's checker still saw the held
# nets as it routed them, and found 8 markers where a session of its own finds
# 61. Here it reads the area of the nets that the round routed. With no marker
# between one of them and a held net, the round's database is taken (it writes
# control_route_checked); otherwise the nets of those markers, both sides, go
# to control_repair_nets.txt, and the next round routes them from this
# database.
# usage: CONTROL_OUTPUT=dir openroad -exit eco/control_route_check.tcl
set output $::env(CONTROL_OUTPUT)
foreach file [list $output/6_0_route_candidate.odb $output/control_round_nets.txt] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}
file delete $output/control_route_checked
read_db $output/6_0_route_candidate.odb
set block [ord::get_db_block]

# The nets that this round routed; every other net was held
set routed [dict create]
set channel [open $output/control_round_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "control: no net $name"
  }
  dict set routed $name 1
}
close $channel

# The area: the cells and ports that the rerouted nets join, 5 um wider
set x0 1000000000
set y0 1000000000
set x1 -1000000000
set y1 -1000000000
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set report $output/control_route_check.rpt
file delete $report
drt::check_drc -box $area -output_file $report -marker_name control
if {![file isfile $report]} {
  error "control: no report from check_drc"
}
set channel [open $report]
set text [read $channel]
close $channel
set markers 0
set ours 0
set alone 0
set named {}
foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  incr markers
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
    lappend nets $name
  }
  set mine 0
  foreach name $nets {
    if {[dict exists $routed $name]} {
      set mine 1
    }
  }
  if {!$mine} {
    continue
  }
  set others {}
  foreach name $nets {
    if {![dict exists $routed $name] && ![[$block findNet $name] isSpecial]} {
      lappend others $name
    }
  }
  if {[llength $others]} {
    incr ours
    foreach name $nets {
      if {![[$block findNet $name] isSpecial]} {
        lappend named $name
      }
    }
  } else {
    incr alone
  }
}
if {$markers != [llength [regexp -all -inline -line {^\s*violation type} $text]]} {
  error "control: unparsed lines in $report"
}
# A marker on rerouted nets alone (or with a supply net) is one that the
# router accepted as it routed, of the kinds that the 1.0 database carries
# outside the ECO too; only one between a rerouted and a held net is the
# holding's, and sends both its nets to the next round.
puts "control: check_drc reads $markers markers in the rerouted nets' area, $ours between a rerouted and a held net,\
  $alone on rerouted nets alone"
if {!$ours} {
  close [open $output/control_route_checked w]
  puts "control: route taken"
  exit
}
# The next round starts from this database and routes both sides of each
# such marker
set named [lsort -unique $named]
set channel [open $output/control_repair_nets.txt w]
puts $channel [join $named \n]
close $channel
puts "control: the next round routes the [llength $named] nets of those markers: [join $named {, }]"
