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
#
# Each round routes only the nets of its check's markers, which mostly leaves
# fewer. Where a check finds no fewer markers than the one before, after a
# round of that kind, the same corners come back: two nets take turns, one
# routed against the other held and then the other way round (run
# control_signoff: u_ffe/net5663 was in eight of ten checks, and the last
# three rounds moved two markers without removing them). The next round then
# also routes every held net with a wire or via on a marker's layer within
# 0.25 um of a marker, clock nets aside, so that the router sees those corners
# with both sides as its own, and the round after it is a plain one again
# (run control_route_rounds: released so once, two markers went in seven
# rounds; released at every returning marker, the markers did not fall).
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
# Earlier checks of this route: markers found, and whether the round after
# took the nets near them
set history_file $output/control_check_history.txt
set last_count -1
set last_near 0
if {[file isfile $history_file]} {
  set channel [open $history_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines]} {
    if {![regexp {^(\d+) ([01])$} [lindex $lines end] all last_count last_near]} {
      error "control: unparsed line in $history_file: [lindex $lines end]"
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach {all sources box_text} [regexp -all -inline -line {^\s*srcs:(.*)\n\s*bbox = (.*)$} $text] {
  incr markers
  if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} [string trim $box_text] \
      all bx0 by0 bx1 by1 box_layer]} {
    error "control: unparsed marker box in $report: $box_text"
  }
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
    lappend boxes [list $box_layer [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]]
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
# Held nets near a marker: a wire or a via pad on the marker's layer
# within 0.25 um of the marker's box
proc near_nets {boxes} {
  global block routed dbu
  set reach [expr {round(0.25 * $dbu)}]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $routed [$net getName]]
        || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          if {[lsearch -exact $layers $layer] >= 0 && [$shape xMin] < $x1 + $reach && [$shape xMax] > $x0 - $reach
              && [$shape yMin] < $y1 + $reach && [$shape yMax] > $y0 - $reach} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $found
}
set near {}
set stalled [expr {$last_count >= 0 && $ours >= $last_count && !$last_near}]
if {$stalled} {
  set near [near_nets $boxes]
  puts "control: no fewer markers than the check before ($last_count) after a plain round; [llength $near] held nets\
    near them go with them: [join $near {, }]"
}
set channel [open $history_file a]
puts $channel "$ours $stalled"
close $channel
# The next round starts from this database and routes both sides of each
# such marker, and after a stall the held nets near them
set named [lsort -unique [concat $named $near]]
set channel [open $output/control_repair_nets.txt w]
puts $channel [join $named \n]
close $channel
puts "control: the next round routes the [llength $named] nets of those markers: [join $named {, }]"
