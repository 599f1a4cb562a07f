# Yosys synthesis of both OCCs to ASAP7 cells (run by scripts/occ_sim.sh)
yosys -import

set root $::env(OCC_ROOT)
set out $::env(OCC_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells, SLVT as the RTL instantiates them and RVT for mapping
foreach vt {SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty -lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

read_slang --top rxeq_occ_pair \
  $root/rtl/rxeq_sync.sv \
  $root/rtl/rxeq_clock_gate.sv \
  $root/rtl/rxeq_clock_mux.sv \
  $root/rtl/rxeq_occ.sv \
  $root/tests/occ/rxeq_occ_pair.sv
hierarchy -check -top rxeq_occ_pair
synth -top rxeq_occ_pair -flatten

# Flops and logic, RVT as a stand-in for every Vt: the function is the same
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
set dont_use [list -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*]
dfflibmap -liberty $seq_lib {*}$dont_use
set logic_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend logic_libs -liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
abc {*}$logic_libs {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

tee -o $out/synth_stat.txt stat
check -assert -mapped
write_verilog -noattr -nohex -nodec $out/rxeq_occ_pair.v
