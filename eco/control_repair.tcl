# Hold margin of the ECO database by threshold-voltage swaps alone. A register
# that launches a hold path under the margin in any mode becomes its RVT twin,
# which keeps footprint, pins and wires, provided its setup paths keep enough
# slack in func and capture.
# usage: CONTROL_STEP=hold|setup CONTROL_MODE=mode CONTROL_DB=db CONTROL_SPEF=spef CONTROL_LIST=file
#        openroad -exit eco/control_repair.tcl
#        CONTROL_STEP=swap CONTROL_DB=db CONTROL_LIST=file CONTROL_OUTPUT=dir openroad -exit eco/control_repair.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(CONTROL_STEP)
set hold_margin 3.0
set setup_margin 40.0

proc twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavor]} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

if {$step eq "swap"} {
  read_db $::env(CONTROL_DB)
  set block [ord::get_db_block]
  set swaps 0
  set channel [open $::env(CONTROL_LIST)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name worst_setup
    if {$name eq "" || $worst_setup < $setup_margin} {
      puts "control: $name kept, setup slack $worst_setup ps"
      continue
    }
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster [twin [[$inst getMaster] getName]]]
    puts "control: $name [[$inst getMaster] getName] -> [$master getName], setup slack $worst_setup ps"
    $inst swapMaster $master
    incr swaps
  }
  close $channel
  puts "control: $swaps threshold-voltage swaps"
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_db $::env(CONTROL_OUTPUT)/6_1_fill.odb
  write_sdc -no_timestamp $::env(CONTROL_OUTPUT)/6_1_fill.sdc
  exit
}

define_corners slow fast
suppress_message STA 1212
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      read_liberty -corner $corner $file
    }
  }
  foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(CONTROL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$::env(CONTROL_MODE).sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CONTROL_SPEF)
}

# Registers that launch hold paths under the margin
if {$step eq "hold"} {
  set found [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -scenes $corner -path_delay min -sort_by_slack -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set start [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$start eq ""} {
        continue
      }
      set name [get_full_name $start]
      set inst [$block findInst $name]
      if {[twin [[$inst getMaster] getName]] eq "" || ![[$inst getMaster] isSequential]} {
        puts "control: hold path from $name has no slower twin"
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [dict get $found $name]} {
        dict set found $name $slack
      }
    }
  }
  set channel [open $::env(CONTROL_LIST) w]
  dict for {name slack} $found {
    puts $channel [format "%s %.1f" $name $slack]
  }
  close $channel
  puts "control: [dict size $found] registers launch hold paths under $hold_margin ps in $::env(CONTROL_MODE)"
  exit
}

# Setup slack from each candidate at SS
set channel [open $::env(CONTROL_LIST)]
set names [lsort -unique [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]]
close $channel
set output [open $::env(CONTROL_LIST).$::env(CONTROL_MODE) w]
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set paths [find_timing_paths -scenes slow -path_delay max -from [get_cells $name] -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  puts $output [format "%s %.1f" $name $slack]
}
close $output
