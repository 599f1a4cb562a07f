# Incremental route of the block-aligned CONTROL ECO.
#
# Only the nets whose pins the edit changed are routed. Every other net is
# held: its wire is set aside, unchanged, and its shapes stand in its place as
# special wires, which the router keeps clear of and never changes. Started on
# the routed database with every wire free, the detailed router reworks
# hundreds of untouched nets (run control_trial); held so, it cannot.
#
# One session is one round. The first starts from the edited database. Where
# a round ends with violations against held nets (a new cell's pin that no
# route reaches past a 1.0 wire) or stops on a pin without an access point
# (DRT-1231), the held nets named are added to the round's list and the round
# runs again. A round that routes clean writes its database, which
# eco/control_route_check.tcl reads in a session of its own; where the
# router's checker finds markers between a rerouted and a held net, the next
# round starts from that database and routes the nets of those markers only.
# make runs at most twenty rounds.
#
# usage: CONTROL_INPUT=1.0 results CONTROL_OUTPUT=dir CONTROL_LOG=file
#        openroad -exit eco/control_route.tcl > file
# The log is read back after a DRT-1231 for the pins that it names.

set input $::env(CONTROL_INPUT)
set output $::env(CONTROL_OUTPUT)
set log $::env(CONTROL_LOG)
foreach file [list $output/6_0_edit.odb $output/control_nets.txt $output/control_fillers.txt $input/6_1_fill.sdc] {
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

# Liberty and the flow's constraints, so that global routing finds the clock
# nets and keeps them on their layers as the first route did
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# A later round starts from the previous round's database, whose check found
# markers between rerouted and held nets, and routes only the nets of those
# markers (control_repair_nets.txt, both sides), every other net held
set repair [file isfile $output/control_repair_nets.txt]
if {$repair} {
  read_db $output/6_0_route_previous.odb
} else {
  read_db $output/6_0_edit.odb
}
read_sdc $input/6_1_fill.sdc
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M5-M7
set_routing_layers -signal M2-M7

set channel [open $output/control_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
# Nets that a round before named, for this one
set release_file [expr {$repair ? "$output/control_repair_nets.txt" : "$output/control_release.txt"}]
set release {}
if {[file isfile $release_file]} {
  set channel [open $release_file]
  set release [split [string trim [read $channel]] \n]
  close $channel
}
if {$repair} {
  set touched {}
}

# Nets to route, and nets held: name -> {wire swire}
set routed [dict create]
set held [dict create]

proc free_net {name} {
  global block routed
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "control: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name 1
}

# Sets a net's wire aside and puts its shapes in its place as special wires.
# A net with a shape within a new cell's footprint on a layer that the cell's
# own metal uses (M1, and M2 in the scan flops) is not held (returns -1): that
# 1.0 wire now lies on the new cell's metal.
# The router takes held wires and cells as fixed and does not check the two
# against each other, so such a net must be routed again (run control_signoff:
# held, they gave 19 shorts in sign-off's lvs).
proc hold_net {net} {
  global held footprints
  set wire [$net getWire]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  set boxes {}
  set blocked 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set box [$via getBBox]
        lappend boxes [list via $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        lappend boxes [list wire [$shape getTechLayer] $x0 $y0 $x1 $y1]
      }
      if {!$blocked && ([lsearch -exact $layers M1] >= 0 || [lsearch -exact $layers M2] >= 0)} {
        foreach footprint $footprints {
          lassign $footprint fx0 fy0 fx1 fy1 used
          if {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0} {
            foreach layer $layers {
              if {[lsearch -exact $used $layer] >= 0} {
                set blocked 1
              }
            }
            if {$blocked} {
              break
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  if {$blocked} {
    return -1
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      lassign $box kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $box kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  $wire detach
  # The first route's guides would ask the router for this net
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $wire $swire]
  return [llength $boxes]
}

# Gives a held net back its own wire
proc restore_net {name} {
  global block held
  lassign [dict get $held $name] wire swire
  set net [$block findNet $name]
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  dict unset held $name
}

foreach name [concat $touched $release] {
  free_net $name
}
# Routing layers that a master's pins and obstructions use
proc master_layers {master} {
  set layers {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  return [lsort -unique $layers]
}

# New cells' footprints, one M1 pitch wider on every side, with their layers
set channel [open $output/control_cells.txt]
set footprints {}
set halo [expr {round(0.036 * [$block getDbUnitsPerMicron])}]
foreach line [split [string trim [read $channel]] \n] {
  set inst [$block findInst [lindex [split $line] 0]]
  if {$inst eq "NULL"} {
    error "control: no added cell [lindex [split $line] 0]"
  }
  set box [$inst getBBox]
  lappend footprints [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [master_layers [$inst getMaster]]]
}
close $channel
if {![llength $footprints]} {
  error "control: no added cell listed"
}
# From a routed round on, the wires on the new cells are the router's own
if {$repair} {
  set footprints {}
}

set shapes 0
set covered {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set count [hold_net $net]
  if {$count < 0} {
    lappend covered [$net getName]
    free_net [$net getName]
  } else {
    incr shapes $count
  }
}
puts "control: [llength $covered] 1.0 nets with wires or vias on a new cell's footprint and metal routed again: [join $covered {, }]"
puts "control: [dict size $routed] nets to route ([llength $release] released by earlier rounds), [dict size $held] held with $shapes shapes"

# The first route's pin-access catalog stays in the database beside the new
# cells, which have none; the router then fails as it writes its own catalog
# back (a crash in dbITerm::setAccessPoint). Every instance gets its pin access
# found anew, as on a fresh placement; no shape changes.
proc reset_pin_access {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
        incr pins
      }
    }
  }
  # Read the block's list after the pins' lists are cleared, which frees theirs
  set points 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  puts "control: pin access of [dict size $masters] masters ($pins pins) cleared, $points block access points removed"
}
reset_pin_access

# Global and detailed route of the free nets
timed global_route
set report $output/control_route_drc.rpt
file delete $report
set named {}
if {[catch {timed detailed_route -output_drc $report -droute_end_iter 16 -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error "control: detailed routing stopped: $message"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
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
  puts "control: DRT-1231 on [join [lsort -unique $named] {, }]"
} else {
  if {![file isfile $report]} {
    error "control: no DRC report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations [llength [regexp -all -inline -line {^\s*violation type} $text]]
  puts "control: detailed route ends with $violations violations"
  if {$violations} {
    foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $held $name]} {
          lappend named $name
        }
      }
    }
    if {![llength $named]} {
      error "control: violations on routed nets only ($report)"
    }
  }
}
if {[llength $named]} {
  set added {}
  foreach name [lsort -unique $named] {
    if {[lsearch -exact $release $name] < 0} {
      lappend added $name
    }
  }
  if {![llength $added]} {
    error "control: the nets named were released already: [join [lsort -unique $named] {, }]"
  }
  set channel [open $release_file w]
  puts $channel [join [concat $release $added] \n]
  close $channel
  puts "control: round releases [llength $added] nets for the next: [join $added {, }]"
  exit
}

# Every held net gets its own wire back
foreach name [dict keys $held] {
  restore_net $name
}

if {![design_is_routed]} {
  error "control: design has unrouted nets"
}
# This round's nets, for the check, and every net rerouted since the edit
set channel [open $output/control_round_nets.txt w]
puts $channel [join [lsort [dict keys $routed]] \n]
close $channel
set all [dict keys $routed]
if {$repair} {
  set channel [open $output/control_rerouted.txt]
  lappend all {*}[split [string trim [read $channel]] \n]
  close $channel
}
set channel [open $output/control_rerouted.txt w]
puts $channel [join [lsort -unique $all] \n]
close $channel
puts "control: [dict size $routed] nets routed: [llength $touched] changed, [llength $covered] on new footprints, [llength $release] named by earlier rounds;\
  [llength [lsort -unique $all]] rerouted since the edit"

# Fill and supplies
set channel [open $output/control_fillers.txt]
set fillers [string trim [read $channel]]
close $channel
timed filler_placement $fillers
check_placement
global_connect
# eco/control_route_check.tcl reads it in a session of its own before make
# takes it as 6_0_route.odb
write_db $output/6_0_route_candidate.odb
