# Timing views of the routed block at one corner: a Liberty model or a written SDC
# usage: VIEWS_ODB=6_final.odb VIEWS_SPEF=rxeq_slice.spef VIEWS_CORNER=SS VIEWS_SDC=constraints/handoff.sdc
#        VIEWS_LIBERTY=rxeq_slice_SS.lib (or VIEWS_SDC_OUT=rxeq_slice_func.sdc) openroad -exit flow/views_timing.tcl
# Each session loads one corner. With several, OpenSTA gives the fast model the
# slow corner's clock-to-output, which hides hold misses at the top.

set corner $::env(VIEWS_CORNER)
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}

source flow/views_liberty.tcl

# Design, parasitics and constraints
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

if {[info exists ::env(VIEWS_LIBERTY)]} {
  set library [file rootname [file tail $::env(VIEWS_LIBERTY)]]
  write_timing_model -library_name $library -cell_name rxeq_slice $::env(VIEWS_LIBERTY)
}
# write_sdc lists the SRAMs' derates in no fixed order, so those lines are
# sorted in place to keep the view the same from build to build.
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
  set file [open $::env(VIEWS_SDC_OUT)]
  set lines [split [read $file] \n]
  close $file
  set positions [lsearch -all -regexp $lines {^set_timing_derate .*get_lib_cells}]
  set sorted [lsort [lmap position $positions {lindex $lines $position}]]
  foreach position $positions line $sorted {
    lset lines $position $line
  }
  set file [open $::env(VIEWS_SDC_OUT) w]
  puts -nonewline $file [join $lines \n]
  close $file
}
