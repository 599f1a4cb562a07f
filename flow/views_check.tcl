# Hand-off views read back against their own netlist
# usage: VIEWS_NETLIST=rxeq_slice.v VIEWS_SDC=rxeq_slice_func.sdc [VIEWS_LEF=rxeq_slice.lef]
#        [VIEWS_LIBERTY="rxeq_slice_SS.lib rxeq_slice_FF.lib"] [VIEWS_SPEF=rxeq_slice.spef] openroad -exit flow/views_check.tcl
# OpenSTA cannot drop constraints once read, so each SDC needs a session of its own.

# The models are of the functional mode, where scan_clk is deselected and
# scan_en and scan_mode are held low, so these have no arcs. The resets and
# pulse counts are bounded by set_max_delay without a hold check.
set clocks {dsp_clk in_clk cfg_clk}
set without_arcs {scan_clk scan_en scan_mode}
set without_hold {dsp_rst_n in_rst_n cfg_rst_n scan_pulses_dsp[0] scan_pulses_dsp[1] scan_pulses_in[0] scan_pulses_in[1]}

set failures 0
proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

set inputs [list $::env(VIEWS_NETLIST) $::env(VIEWS_SDC)]
foreach name {VIEWS_LEF VIEWS_SPEF VIEWS_LIBERTY} {
  if {[info exists ::env($name)]} {
    lappend inputs {*}$::env($name)
  }
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "FAIL missing file $file"
    exit 1
  }
}

# Platform views and the netlist
set corner SS
source flow/views_liberty.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design rxeq_slice
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# Ports that reach no register: unused inputs and outputs tied to a constant
set unclocked {}
dict for {name direction} $ports {
  if {$direction eq "input"} {
    set reached [get_fanout -from [get_ports $name] -flat -endpoints_only]
  } else {
    set reached [get_pins -quiet [get_fanin -to [get_ports $name] -flat -startpoints_only] -filter "is_register_clock==1"]
  }
  if {![llength $reached]} {
    lappend unclocked $name
  }
}
puts "netlist: [dict size $ports] ports, of which reach no register: [llength $unclocked] $unclocked"

# LEF abstract, read after the link so that its macro cannot stand in for the netlist's top
if {[info exists ::env(VIEWS_LEF)]} {
  read_lef $::env(VIEWS_LEF)
  set master [[ord::get_db] findMaster rxeq_slice]
  result [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "lef: macro rxeq_slice of class BLOCK"
  if {$master ne "NULL"} {
    set missing {}
    set supplies {}
    set signals [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getSigType]
      } elseif {[llength [$mterm getMPins]]} {
        dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    dict for {name direction} $ports {
      if {![dict exists $signals $name] || [dict get $signals $name] ne $direction} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name [dict keys $signals] {
      if {![dict exists $ports $name]} {
        lappend extra $name
      }
    }
    result [expr {![llength $missing] && ![llength $extra]}] \
      "lef: [dict size $signals] signal pins with shapes, as the netlist's ports; missing or of the wrong direction: [llength $missing] [lrange $missing 0 9], extra: [llength $extra] [lrange $extra 0 9]"
    result [expr {"POWER" in $supplies && "GROUND" in $supplies}] "lef: supply pins [lsort -unique $supplies]"

    # Every routing layer obstructed, but not the whole bounding box
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set covered [dict create]
    foreach box [$master getObstructions] {
      dict incr covered [[$box getTechLayer] getName] [expr {wide([$box getDX]) * [$box getDY]}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0.0}]
      result [expr {$share > 0.5 && $share < 0.999}] [format "lef: %s obstructed over %.1f%% of the bounding box" $layer [expr {100 * $share}]]
    }
  }
}

# Liberty models: every port, each with its arcs to or from the clocks
if {[info exists ::env(VIEWS_LIBERTY)]} {
  foreach file $::env(VIEWS_LIBERTY) {
    set library [file rootname [file tail $file]]
    read_liberty $file
    set cell [get_lib_cells -quiet $library/rxeq_slice]
    result [llength $cell] "liberty $library: cell rxeq_slice"
    if {![llength $cell]} {
      continue
    }
    set pins [dict create]
    foreach pin [get_lib_pins $library/rxeq_slice/*] {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set missing {}
    dict for {name direction} $ports {
      if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
        lappend missing $name
      }
    }
    result [expr {![llength $missing]}] "liberty $library: every netlist port with its direction; missing: [llength $missing] [lrange $missing 0 9]"

    set arcs [dict create]
    set combinational 0
    foreach set [$cell timing_arc_sets] {
      # A clock tree path has no from pin
      set from [expr {[$set from] eq "NULL" ? "" : [[$set from] name]}]
      set to [[$set to] name]
      set role [$set role]
      switch $role {
        setup - hold {
          if {$from in $clocks} {
            dict lappend arcs $to $role
          }
        }
        "Reg Clk to Q" {
          if {$from in $clocks} {
            dict lappend arcs $to output
          }
        }
        "min clock tree path" - "max clock tree path" {
          dict lappend arcs $to clock
        }
        default {
          incr combinational
        }
      }
    }
    set wrong {}
    dict for {name direction} $ports {
      set found [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
      if {$name in $without_arcs || $name in $unclocked} {
        set expected {}
      } elseif {$name in $clocks} {
        set expected clock
      } elseif {$direction eq "output"} {
        set expected output
      } elseif {$name in $without_hold} {
        set expected setup
      } else {
        set expected {hold setup}
      }
      if {$found ne $expected} {
        lappend wrong "$name ($found)"
      }
    }
    result [expr {![llength $wrong]}] "liberty $library: arcs of every port to or from $clocks; wrong: [llength $wrong] [lrange $wrong 0 9]"
    puts "liberty $library: [llength [dict keys $arcs]] ports with clock arcs, $combinational other arcs, none on $without_arcs"
  }
}

# Parasitics: only drivers without a load may go unannotated
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [split [sta::redirect_string_end] \n]
  set section ""
  set counts [dict create]
  set loaded {}
  set unread {}
  foreach line $report {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL"} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[dict exists $ports $name]} {
        set net [get_nets -quiet $name]
      } else {
        lappend unread $line
        continue
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        lappend loaded $name
      }
    } elseif {$section ne "partially unannotated" && $line ne "" && ![string match {\[WARNING*} $line]} {
      lappend unread $line
    }
  }
  result [expr {[dict size $counts] == 2 && ![llength $unread]}] "spef: annotation report read; unread lines: [llength $unread] [lrange $unread 0 4]"
  if {[dict exists $counts unannotated]} {
    result [expr {![llength $loaded]}] "spef: [dict get $counts unannotated] unannotated drivers, of which with loads: [llength $loaded] [lrange $loaded 0 9]"
  }
  if {[dict exists $counts "partially unannotated"]} {
    result [expr {[dict get $counts "partially unannotated"] == 0}] "spef: [dict get $counts "partially unannotated"] partially unannotated drivers"
  }
}

# SDC: read against the netlist and written again unchanged
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
  result 0 "sdc [file tail $::env(VIEWS_SDC)]: read against the netlist: $message"
}
set again [file rootname $::env(VIEWS_SDC)].again.sdc
write_sdc -no_timestamp $again
set file [open $::env(VIEWS_SDC)]
set original [split [read $file] \n]
close $file
set file [open $again]
set written [split [read $file] \n]
close $file
file delete $again
# write_sdc orders some objects by the order in which they were read
set original [lsort $original]
set written [lsort $written]
set first ""
foreach a $original b $written {
  if {$a ne $b} {
    set first "first difference, view: \"$a\", read back: \"$b\""
    break
  }
}
result [expr {$first eq ""}] "sdc [file tail $::env(VIEWS_SDC)]: [llength $original] lines read against the netlist and written again with the same lines $first"

# get_property rounds the period, so the clocks' own are compared
set dsp [sta::find_clock dsp_clk]
set cfg [sta::find_clock cfg_clk]
if {$dsp ne "NULL" && $cfg ne "NULL"} {
  result [expr {[$cfg period] == 2 * [$dsp period]}] \
    "sdc [file tail $::env(VIEWS_SDC)]: cfg_clk period [$cfg period] s exactly twice dsp_clk's [$dsp period] s"
} else {
  result 0 "sdc [file tail $::env(VIEWS_SDC)]: clocks dsp_clk and cfg_clk"
}

puts "VIEWS CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
