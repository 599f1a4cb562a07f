# Layout views of the routed block: parasitics, netlist and LEF abstract
# usage: VIEWS_ODB=6_final.odb VIEWS_DIR=build/views openroad -exit flow/views.tcl

set out $::env(VIEWS_DIR)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach file [list $::env(VIEWS_ODB) $rules] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}
file mkdir $out

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/rxeq_slice.spef

# Netlist without fill, decap and tap cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || !$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/rxeq_slice.v

# LEF abstract
# write_abstract_lef obstructs the whole bounding box on every layer, notch
# included, where the coefficient manager is placed. Each of those rectangles
# is replaced by the die's own outline, an L-shaped polygon.
write_abstract_lef -bloat_occupied_layers $out/rxeq_slice.abstract.lef
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set bounding_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$value / $units}
}]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [format "%g %g" [expr {[$point getX] / $units}] [expr {[$point getY] / $units}]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}

set file [open $out/rxeq_slice.abstract.lef]
set lines [split [read $file] \n]
close $file
set count 0
set lines [lmap line $lines {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
      && [tcl::mathop::+ {*}[lmap a [list $x0 $y0 $x1 $y1] b $bounding_box {expr {abs($a - $b) < 0.0005}}]] == 4} {
    incr count
    set line "${indent}POLYGON [join $outline] ;"
  }
  set line
}]
if {!$count} {
  error "no obstruction of the whole die in the abstract"
}
set file [open $out/rxeq_slice.lef w]
puts -nonewline $file [join $lines \n]
close $file
file delete $out/rxeq_slice.abstract.lef
puts "Abstract: $count obstructions drawn as the outline [join $outline]"
