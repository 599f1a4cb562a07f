# Utilization, SLVT share, scan chains and non-scan flops of the final rxeq_slice
# usage: [LAYOUT_ODB=6_final.odb] openroad -exit -threads 4 scripts/check_layout.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc abort {text} {
  puts "FAIL $text"
  puts "CHECK LAYOUT FAIL"
  exit 1
}

# Limits, which the environment may only tighten
proc limit {variable specified {direction max}} {
  if {![info exists ::env($variable)]} {
    return $specified
  }
  set value $::env($variable)
  if {![string is double -strict $value] || ($direction eq "max" ? $value > $specified : $value < $specified)} {
    abort "limit: $variable=$value is no number within the specification's $specified"
  }
  return $value
}
# The specification gives only the starting utilization, so the routed design
# is held to the floorplan check's band. SLVT is capped at 32% of cells, which
# is taken both by area and by count.
set utilization_min [limit LAYOUT_UTILIZATION_MIN_PCT 45.0 min]
set utilization_max [limit LAYOUT_UTILIZATION_MAX_PCT 65.0]
set slvt_max [limit LAYOUT_SLVT_MAX_PCT 32.0]
set chain_spread_max [limit LAYOUT_CHAIN_SPREAD_MAX_PCT 10.0]
set chain_count 24

set rows {}
set failures 0
proc row {figure value limit ok} {
  lappend ::rows [list $figure $value $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr ::failures
  }
}

if {[catch {

set database build/flow/results/asap7/rxeq_slice/base/6_final.odb
if {[info exists ::env(LAYOUT_ODB)]} {
  set database $::env(LAYOUT_ODB)
}
if {![file isfile $database]} {
  abort "input: no database $database"
}

# The margin as the flow sets it, unless the environment gives one
set margin ""
if {[info exists ::env(CORE_MARGIN_UM)]} {
  set margin $::env(CORE_MARGIN_UM)
} else {
  set config [open flow/config.mk]
  set assignments [regexp -all -inline -line {^\s*export\s+CORE_MARGIN_UM\s*\??=\s*(\S+)\s*$} [read $config]]
  close $config
  if {[llength $assignments] != 2} {
    abort "input: flow/config.mk sets CORE_MARGIN_UM [expr {[llength $assignments] / 2}] times"
  }
  set margin [lindex $assignments 1]
}
if {![string is double -strict $margin]} {
  abort "input: CORE_MARGIN_UM is $margin"
}

# Typical libraries, enough to tell flops from other cells
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set library [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $library] != 1} {
      abort "input: [llength $library] TT libraries for $group $vt"
    }
    read_liberty $library
  }
}
read_db $database
set block [ord::get_db_block]
puts "LAYOUT design: $database"

# Outline and the L core
source flow/outline.tcl
if {abs($outline(margin) - $margin) > 0.001} {
  abort "outline: the core box starts $outline(margin) um inside the die, CORE_MARGIN_UM is $margin"
}
set core_area [expr {($outline(width) - 2 * $margin) * ($outline(height) - 2 * $margin)
                     - ($outline(width) - $outline(notch_x)) * ($outline(height) - $outline(notch_y))}]

# Areas: standard cells with taps and ties, fillers and decaps left out
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set slvt_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set macros 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  dict set masters [$master getName] [$master getType]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    set slvt_area [expr {$slvt_area + $area}]
    incr slvt_cells
  }
}

# Every logic cell needs its Liberty view, or a flop could hide among them
set unlinked {}
dict for {name type} $masters {
  if {$type eq "CORE" && ![llength [get_lib_cells -quiet */$name]]} {
    lappend unlinked $name
  }
}
if {[llength $unlinked]} {
  abort "input: no Liberty view for [llength $unlinked] masters, first [lindex $unlinked 0]"
}

set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
row "utilization of the L core" [format "%.1f%% (%.0f + %.0f um2 over %.0f um2)" $utilization $cell_area $macro_area $core_area] \
  [format "%.0f to %.0f%%" $utilization_min $utilization_max] \
  [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
row macros $macros 9 [expr {$macros == 9}]
set slvt_share [expr {100 * $slvt_area / $cell_area}]
row "SLVT share of cell area" [format "%.1f%% (%.0f um2)" $slvt_share $slvt_area] [format "%.0f%% at most" $slvt_max] \
  [expr {$slvt_share <= $slvt_max}]
set slvt_count_share [expr {100.0 * $slvt_cells / $cells}]
row "SLVT share of cells" [format "%.1f%% (%d of %d)" $slvt_count_share $slvt_cells $cells] [format "%.0f%% at most" $slvt_max] \
  [expr {$slvt_count_share <= $slvt_max}]

# Scan chains, traced from scan_in to scan_out by the chain check
source flow/scan_lib.tcl
set scan::balance_limit [expr {$chain_spread_max / 100.0}]
set lengths {}
foreach chain [dict get [scan::trace_chains $block] chains] {
  lappend lengths [llength [lsearch -all -index 1 $chain flop]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
set chain_failures [scan::check_chains $block]
row "scan chains" [llength $lengths] $chain_count [expr {[llength $lengths] == $chain_count}]
row "chain lengths" [format "%d to %d flops (%.1f%%)" $shortest $longest $spread] [format "%.0f%% apart at most" $chain_spread_max] \
  [expr {$shortest > 0 && $spread <= $chain_spread_max}]
row "chain rules" "[llength $chain_failures] failures" "none" [expr {![llength $chain_failures]}]

# Non-scan flops: only the OCCs', the reset synchronizers' and the spares'
set plain {}
set stray {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SE] ne "NULL"} {
    continue
  }
  set reason ""
  dict for {pattern text} [dict merge $scan::exclude_reasons $scan::spare_reasons] {
    if {[string match $pattern $name]} {
      set reason $text
      break
    }
  }
  if {$reason eq ""} {
    lappend stray $name
    set reason "no reason"
  }
  lappend plain [list $name [$master getName] $reason]
}
row "non-scan flops" "[llength $plain], [llength $stray] with no listed reason" \
  none [expr {![llength $stray]}]

} message]} {
  abort "error: $message"
}

puts "\nNon-scan flops"
foreach flop [lsort -index 0 $plain] {
  puts [format "  %-50s %-22s %s" {*}$flop]
}
foreach failure [lrange $chain_failures 0 9] {
  puts "FAIL chain rule: $failure"
}
if {[llength $chain_failures] > 10} {
  puts "FAIL chain rule: [expr {[llength $chain_failures] - 10}] more"
}

puts [format "\n%-28s %-48s %-20s %s" figure value limit result]
foreach entry $rows {
  puts [format "%-28s %-48s %-20s %s" {*}$entry]
}
if {$failures} {
  puts "CHECK LAYOUT FAIL ($failures failed)"
  exit 1
}
puts "CHECK LAYOUT PASS"
exit 0
