# At-speed capture mode of rxeq_slice: OCC pulses of dsp_clk and in_clk, scan_clk on the cfg domain
set ::timing_mode capture
source constraints/clocks.sdc

# Capture mode: OCC gates pass their programmed pulses, cfg domain on scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Capture mode: scan flops take D
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/input_stream.sdc
source constraints/decisions.sdc
source constraints/axi.sdc
source constraints/test.sdc
source constraints/crossings.sdc

# The tester pulses either scan_clk or the OCC clocks in one capture cycle,
# never both. Paths between them (AXI slave to register file, lock-up latches)
# are bounded to 900 ps, as the crossings, without clock latency and have no hold check.
set_max_delay -ignore_clock_latency 900 -from [get_clocks scan_clk] -to [get_clocks {dsp_clk in_clk}]
set_max_delay -ignore_clock_latency 900 -from [get_clocks {dsp_clk in_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {dsp_clk in_clk}]
set_false_path -hold -from [get_clocks {dsp_clk in_clk}] -to [get_clocks scan_clk]
