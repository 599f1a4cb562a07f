# Flow constraints of rxeq_slice: scan_mode and scan_en left free
# Both the functional and the scan clocks then reach every register, so repair
# sees functional and shift paths together. The sign-off modes hold them instead.
set ::timing_mode flow
# The flow builds one layout for both grades at the faster one
if {![info exists ::env(GRADE)]} {
  set ::GRADE fast
}
source constraints/clocks.sdc
source /opt/signoff/sdc.tcl
source constraints/input_stream.sdc
source constraints/decisions.sdc
source constraints/axi.sdc
source constraints/test.sdc
source constraints/crossings.sdc

# Behind the OCC and cfg clock muxes scan_clk and the functional clocks never
# run together, and capture-mode crossings are left to the sign-off SDC.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {dsp_clk in_clk cfg_clk}]

# Lock-up latches
# A lock-up latch sits only where a scan chain changes clock domain, and its
# one load is a scan input, which takes data only in shift, on scan_clk. So
# setup through it is checked at scan_clk alone, and hold at every clock. With
# scan_mode free the timer lets the latch borrow nearly its whole transparent
# phase at the functional clocks, and repair chased that false miss with SLVT
# latches that then failed hold at FF. Sign-off still times these paths in
# every mode. The latches exist from scan stitching on.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set functional_clocks [get_clocks {dsp_clk in_clk cfg_clk}]
  set_false_path -setup -from $functional_clocks -through $lockup_outputs -to $functional_clocks
}

# scan_mode and scan_en change only with scan_clk held low for a period, and
# are static while the fast clocks capture.
set test_controls [get_ports {scan_mode scan_en}]
set_max_delay -ignore_clock_latency 900 -from [get_ports scan_mode]
set_false_path -hold -from $test_controls

# scan_en reaches about 7,800 scan enables. After it falls, the OCCs give their
# first capture pulse two dsp_clk periods later (their synchronizer), so it has
# two periods to settle; bounding it by one made repair chase a tree of buffers.
set_max_delay -ignore_clock_latency [expr {2 * $dsp_period}] -from [get_ports scan_en]

# Through the reset bypass scan_mode reaches the ready outputs, which no
# tester observes while it moves, so that path is not timed.
set_false_path -from $test_controls -to [all_outputs]
