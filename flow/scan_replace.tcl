# Scan flop replacement on the floorplanned netlist (sourced by floorplan.tcl)
#
# Every plain DFFHQN becomes the SDFH of the same drive and Vt, with SE on
# scan_en and SI left open until the chains are stitched after placement.
# SDFH has only QN, like DFFHQN, so D and QN keep their nets. The OCC flops
# make the test clocks and the reset synchronizers hold their domain in reset,
# so both stay plain flops.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc non_scan {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each pattern must name some flop, so that a renamed unit is not scanned by mistake
foreach pattern $::env(SCAN_EXCLUDE) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "SCAN_EXCLUDE pattern $pattern matches no flop"
  }
}

# Flop swap
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[non_scan $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan replace: $replaced flops now SDFH, $kept kept plain"

# Clock gate test enables
# Yosys ties each inferred ICG's SE low. In shift mode the gates must pass
# every edge, so SE moves to scan_en; tie cells left without loads go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [non_scan [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}
puts "Scan replace: $gates clock gates have SE on scan_en"
