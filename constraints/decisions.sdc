# Decisions on the east edge below the notch (dsp_clk)

set decisions [get_ports {dec_valid dec_symbol[*] dec_reliability[*] dec_last}]

switch $::timing_mode {
  shift {
    port_delay output scan_clk [share_of_period scan_clk 0.3] $decisions
  }
  default {
    port_delay output dsp_clk 380 $decisions
  }
}

if {$::timing_mode eq "flow"} {
  port_delay output scan_clk [share_of_period scan_clk 0.3] $decisions -add_delay
}
