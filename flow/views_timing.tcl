# Timing views of the routed block: a Liberty model or a written SDC
# usage: VIEWS_ODB=6_final.odb VIEWS_SPEF=rxeq_slice.spef VIEWS_CORNERS="SS" VIEWS_SDC=constraints/handoff.sdc
#        VIEWS_LIBERTY=rxeq_slice_SS.lib (or VIEWS_SDC_OUT=rxeq_slice_func.sdc) openroad -exit flow/views_timing.tcl
# A model is written with its corner alone loaded. With several, OpenSTA gives
# the fast model the slow corner's clock-to-output, which hides hold at the top.

set corners $::env(VIEWS_CORNERS)
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file isfile $file]} {
    error "missing file $file"
  }
}
if {[info exists ::env(VIEWS_LIBERTY)] && [llength $corners] != 1} {
  error "a timing model needs exactly one corner, not $corners"
}

# Liberty for each corner as the platform lists it, the macros' typical views
# serving both
suppress_message STA 1212
define_corners {*}$corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
  foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Design, parasitics and constraints
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

if {[info exists ::env(VIEWS_LIBERTY)]} {
  set library [file rootname [file tail $::env(VIEWS_LIBERTY)]]
  write_timing_model -scene $corners -library_name $library -cell_name rxeq_slice $::env(VIEWS_LIBERTY)
}
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
}
