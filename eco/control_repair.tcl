# Hold margin of the ECO database by threshold-voltage swaps alone. A register
# that launches a hold path under the margin in any mode becomes its RVT twin,
# which keeps footprint, pins and wires, provided its setup paths keep enough
# slack in func and capture.
# usage: CONTROL_STEP=hold|setup CONTROL_MODE=mode CONTROL_CORNER=SS|FF CONTROL_DB=db CONTROL_SPEF=spef CONTROL_LIST=file
#        openroad -exit eco/control_repair.tcl
#        CONTROL_STEP=swap CONTROL_DB=db CONTROL_LIST=file CONTROL_OUTPUT=dir openroad -exit eco/control_repair.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(CONTROL_STEP)
# The aim is 3 ps of hold in every mode. The swaps lighten the clock branch of
# the flops that they change, which moved a neighbour on the same branch from
# 3.0 to 2.9 ps when the margin was 3 ps (run control_signoff), so the step
# swaps every register under 4 ps.
set hold_margin 4.0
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
    lassign [split $line] name worst_setup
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
  # The stock final report reads 6_1_fill.sdc beside it, which make copies
  # from release 1.0's ECO stage (func mode, as that stage writes it)
  write_db $::env(CONTROL_OUTPUT)/6_1_fill.odb
  exit
}

# One corner a session, as in eco/control_timing.tcl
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
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$::env(CONTROL_MODE).sdc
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
read_spef -corner $corner $::env(CONTROL_SPEF)

# Registers that launch hold paths under the margin
if {$step eq "hold"} {
  set found [dict create]
  foreach corner [list $corner] {
    foreach path [find_timing_paths -scenes $corner -path_delay min -sort_by_slack -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set start [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$start eq ""} {
        continue
      }
      # The database's name, with its escapes, for the later steps
      set inst [sta::sta_to_db_inst $start]
      set name [$inst getName]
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
  puts "control: [dict size $found] registers launch hold paths under $hold_margin ps in $::env(CONTROL_MODE) at $tag"
  exit
}

# Setup slack from each candidate at SS
set channel [open $::env(CONTROL_LIST)]
# split, not list reading, keeps the names' escapes
set names [lsort -unique [lmap line [split [string trim [read $channel]] \n] {lindex [split $line] 0}]]
close $channel
set output [open $::env(CONTROL_LIST).$::env(CONTROL_MODE) w]
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set paths [find_timing_paths -scenes $corner -path_delay max -from [get_cells $name] -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  puts $output [format "%s %.1f" $name $slack]
}
close $output
