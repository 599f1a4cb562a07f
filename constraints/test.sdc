# Test ports on the south edge (scan_clk, and the chain ends' own clocks)

set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]

# Clock of the register at a scan port's far end: the chain head for scan_in,
# the tail for scan_out. With several, scan_clk yields to the functional clock.
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set clocks {}
  foreach pin $pins {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_property $clock full_name]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    set clocks [lsearch -all -inline -not -exact $clocks scan_clk]
  }
  if {![llength $clocks]} {
    return scan_clk
  }
  return [lindex $clocks 0]
}

switch $::timing_mode {
  shift {
    port_delay input scan_clk [share_of_period scan_clk 0.3] $scan_inputs
    port_delay output scan_clk [share_of_period scan_clk 0.3] $scan_outputs
  }
  default {
    foreach port [concat [get_ports scan_in[*]] [get_ports scan_out[*]]] {
      set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
      set clock [chain_clock $port]
      port_delay $direction $clock [share_of_period $clock 0.3] $port
    }
  }
}

if {$::timing_mode eq "flow"} {
  port_delay input scan_clk [share_of_period scan_clk 0.3] $scan_inputs -add_delay
  port_delay output scan_clk [share_of_period scan_clk 0.3] $scan_outputs -add_delay
}
