# Functional mode of rxeq_slice
set ::timing_mode func
source constraints/clocks.sdc

# Functional mode: test clocks deselected, scan enable off
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: shift off
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/input_stream.sdc
source constraints/decisions.sdc
source constraints/axi.sdc
source constraints/test.sdc
source constraints/crossings.sdc
