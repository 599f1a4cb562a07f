# Liberty of one corner ($corner) as the platform lists it, the macros' typical
# views serving every corner

suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
