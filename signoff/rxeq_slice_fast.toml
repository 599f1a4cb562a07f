# Fast grade, 1106.771 MHz, on the same database
include = ["signoff/rxeq_slice_fast.limits.toml", "signoff/rxeq_slice_design.toml"]
name = "rxeq_slice-fast"
design = "design_fast.json"

# cfg_clk is the PLL's divide-by-two of dsp_clk, rising edges aligned
related_clocks = [["dsp_clk", "cfg_clk"]]

[vars]
results = "build/flow/results/asap7/rxeq_slice/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "fast" }

# Power over the workload run's steady traffic, at the fast grade's period. The run fails on the
# locked bench's source rate (signoff/pending), and power takes activity only from a passing run.
[power]
workload = "test=workload,period_ns=0.903529"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
