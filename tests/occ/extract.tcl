# Cuts each OCC out of a netlist as the input cone of its clock output (run by scripts/occ_sim.sh)
yosys -import

set netlist $::env(OCC_NETLIST)
set out $::env(OCC_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit cells and macros as black boxes
foreach lib [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {![string match *_SRAM_* $lib] && ![string match *_FAKE.lib $lib]} {
    read_liberty -lib $lib
  }
}
foreach macro {fakeregfile_32x46 fakeram_32x46 fakeram7_256x32} {
  read_liberty -lib $lib_dir/$macro.lib
}

read_verilog -defer $netlist
hierarchy -auto-top
flatten
design -save netlist
set top [lindex [split [string trim [tee -q -s result.string select -list-mod A:top]] "\n"] 0]

# One cut for each OCC: name, its output net in the slice, the ports it is driven from
set occs {
  dsp {dsp_clock dsp_clk scan_pulses_dsp}
  in  {in_clock  in_clk  scan_pulses_in}
}
foreach {name nets} $occs {
  lassign $nets output clock pulses
  design -load netlist
  yosys cd $top

  if {[string trim [tee -q -s result.string select -list w:$output]] eq ""} {
    error "no net $output in $netlist"
  }
  select -set cone w:$output %ci*
  delete c:* @cone %d
  delete -port i:* o:* %u @cone %d
  if {[string trim [tee -q -s result.string select -list o:$output]] eq ""} {
    expose w:$output
  }
  opt_clean -purge

  # The cone must reach the ports that the OCC has, and no others
  set ports [lsort [lsearch -all -inline [split [tee -q -s result.string select -list x:*] "\n"] */*]]
  set expected [lsort [list $top/$clock $top/$output $top/$pulses $top/scan_clk $top/scan_en $top/scan_mode]]
  if {$ports ne $expected} {
    error "the cone of $output reaches the ports {$ports}, not {$expected}"
  }
  yosys rename $clock clock_in
  yosys rename $pulses pulses
  yosys rename $output clock_out
  yosys cd
  yosys rename $top rxeq_occ_${name}_cut
  check -assert
  tee -o $out/occ_${name}_stat.txt stat
  write_verilog -noattr -nohex -nodec $out/occ_${name}_cut.v
}
