include = "signoff/rxeq_slice.limits.toml"
design = "design.json"

# cfg_clk is the PLL's divide-by-two of dsp_clk, rising edges aligned
related_clocks = [["dsp_clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/rxeq_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rxeq_slice/base/6_final.odb"
gds = "build/flow/results/asap7/rxeq_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
