# Input stream on the west edge (in_clk)

set stream_inputs [get_ports {in_valid in_data[*] in_last}]
set stream_ready [get_ports in_ready]

switch $::timing_mode {
  shift {
    port_delay input scan_clk [share_of_period scan_clk 0.3] $stream_inputs
    port_delay output scan_clk [share_of_period scan_clk 0.3] $stream_ready
  }
  default {
    port_delay input in_clk 720 $stream_inputs
    port_delay output in_clk 800 $stream_ready
  }
}

# The flow also sees the shift-mode budgets, so that port hold in shift is repaired.
if {$::timing_mode eq "flow"} {
  port_delay input scan_clk [share_of_period scan_clk 0.3] $stream_inputs -add_delay
  port_delay output scan_clk [share_of_period scan_clk 0.3] $stream_ready -add_delay
}
