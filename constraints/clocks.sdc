# Clocks, derates and port electricals of rxeq_slice (ps, fF)

# Grade: mission (1062.5 MHz) or fast (1106.771 MHz), from the Tcl or
# environment variable GRADE. Nothing is assumed when it is missing.
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "clocks.sdc: GRADE is not set (mission or fast)"
}
set grade_clocks {
  mission {dsp_period 941.176 dsp_setup 28.3 cfg_setup 56.5}
  fast {dsp_period 903.529 dsp_setup 27.2 cfg_setup 54.3}
}
if {![dict exists $grade_clocks $grade]} {
  error "clocks.sdc: unknown GRADE $grade"
}
dict with grade_clocks $grade {}

# cfg_clk is the PLL's divide-by-two of dsp_clk with aligned rising edges. Both
# periods come from one figure so that the timer sees exactly 2:1; periods that
# miss it by 0.01 ps leave a 0.01 ps window on every cfg_clk to dsp_clk path.
set cfg_period [expr {2 * $dsp_period}]

create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
create_clock -name in_clk -period 1600 [get_ports in_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup $dsp_setup [get_clocks dsp_clk]
set_clock_uncertainty -setup 48 [get_clocks in_clk]
set_clock_uncertainty -setup $cfg_setup [get_clocks cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_32x46 */fakeram_32x46 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The arrival
# is looked up once per clock and read of the SDC, since each lookup walks
# every register.
array unset ::mean_arrival
proc port_delay {direction clock delay ports args} {
  if {![info exists ::mean_arrival($clock)]} {
    set ::mean_arrival($clock) [at_mean_arrival $clock]
  }
  set outside $::mean_arrival($clock)
  set_${direction}_delay {*}$outside -max $delay {*}$args $ports
  set_${direction}_delay {*}$outside -min 0 {*}$args $ports
}

proc share_of_period {clock share} {
  return [expr {$share * [get_property [get_clocks $clock] period]}]
}
