# Scan shift mode of rxeq_slice: every register on scan_clk
set ::timing_mode shift
source constraints/clocks.sdc

# Shift mode: the OCC and cfg clock muxes select scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops take SI
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/input_stream.sdc
source constraints/decisions.sdc
source constraints/axi.sdc
source constraints/test.sdc
source constraints/crossings.sdc
