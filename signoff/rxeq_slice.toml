# Mission grade, 1062.5 MHz
include = ["signoff/rxeq_slice.limits.toml", "signoff/rxeq_slice_design.toml"]
design = "design.json"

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
vars = { GRADE = "mission" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "mission" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "mission" }

# Power over the workload run's steady traffic
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
