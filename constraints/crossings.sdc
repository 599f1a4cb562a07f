# Asynchronous crossings and inputs
# Each is bounded to 900 ps, measured without clock latency, and has no hold
# check. Clock groups or full false paths would drop the bound. 900 ps is below
# the fast grade's dsp_clk period, so two bits that leave the dsp domain on
# consecutive edges still arrive in order, and both grades read this file.

# in_clk and dsp_clk are asynchronous. The input buffer passes its slot counts
# as Gray codes through two-flop synchronizers, and the SRAM words they qualify
# are read only after the count has crossed.
set_max_delay -ignore_clock_latency 900 -from [get_clocks in_clk] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency 900 -from [get_clocks dsp_clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks in_clk]

# The resets are asserted asynchronously and released through each domain's
# two-flop synchronizer. In scan_mode they drive their domain directly and the
# tester holds them still around every capture.
set reset_ports [get_ports {dsp_rst_n in_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 900 -from $reset_ports
set_false_path -hold -from $reset_ports

# In scan_mode the port reset gates each handshake output (the readies and the
# AXI response valids) directly, but the tester holds it still through every
# shift and capture, so that path is static.
set handshake_outputs [get_ports {in_ready cfg_awready cfg_wready cfg_arready cfg_bvalid cfg_rvalid}]
set_false_path -from [get_ports {in_rst_n cfg_rst_n}] -to $handshake_outputs

# The pulse counts are set before scan_en falls and held through capture, so
# the OCC counters see static inputs.
set pulse_ports [get_ports {scan_pulses_dsp[*] scan_pulses_in[*]}]
set_max_delay -ignore_clock_latency 900 -from $pulse_ports
set_false_path -hold -from $pulse_ports
