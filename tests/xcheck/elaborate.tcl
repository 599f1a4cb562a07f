# Elaborates the RTL for the register scan of the four-state check (run by scripts/xcheck_sim.sh)
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty -lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty -lib $lib_dir/$macro.lib
}

read_slang --top $::env(XCHECK_TOP) {*}$::env(XCHECK_SLANG_ARGS) {*}$::env(XCHECK_FILES)
hierarchy -top $::env(XCHECK_TOP)
yosys proc
opt_expr
opt_clean
opt_dff
write_json $::env(XCHECK_OUT)/design.json
