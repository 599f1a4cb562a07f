# Yosys synthesis of rxeq_slice with inferred clock gates, run by ORFS as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Units stay modules, so that the netlist counts cells unit by unit. The
# wrappers and building blocks below them dissolve into their unit. Slang
# names a module after its instance (rxeq_fft$rxeq_slice.u_fft).
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
foreach unit $::env(SYNTH_UNITS) {
  set found [concat [lsearch -all -inline -exact $modules $unit] [lsearch -all -inline -glob $modules "$unit\$*"]]
  if {![llength $found]} {
    error "unit $unit is not in the design"
  }
  foreach module $found {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Registers copied on purpose to share out a fan-out (named *_copy), and each
# twiddle multiplier's own weight registers, which opt_merge would otherwise
# join into one driver across the unit (run whatif_fast)
yosys proc
set kept_registers {w:*_copy w:*g_forward.weight_* %u %ci1:+$dff[Q] t:$dff %i}
setattr -set keep 1 {*}$kept_registers
puts "Kept registers: [llength [split [string trim [tee -q -s result.string select -list {*}$kept_registers]] \n]] cells"

# Coarse and fine generic synthesis, adders as Kogge-Stone carry trees
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Clock gates
# One ICG per enable net shared by enough flops. Yosys can only tie the test
# enable, so the scan step reconnects SE to scan_en later.
clockgate -pos {*}$::env(SYNTH_CLOCK_GATE) -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
# Plain flops only; the floorplan swaps them for scan flops.
dfflibmap {*}$lib_args {*}$lib_dont_use_args -dont_use SDF*
opt
setundef -zero

# Logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports, with one table for each unit
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
