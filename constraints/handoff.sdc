# Functional mode for the block's timing models, without port drivers
# write_timing_model adds an input's driving cell to every arc from that port,
# the clock ports' too, which the chip would then count twice. The drivers of
# the functional SDC are therefore skipped while it is read.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
source constraints/func.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
