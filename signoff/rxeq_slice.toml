include = "signoff/rxeq_slice.limits.toml"
design = "design.json"

# cfg_clk is the PLL's divide-by-two of dsp_clk, rising edges aligned
related_clocks = [["dsp_clk", "cfg_clk"]]

[vars]
results = "build/flow/results/asap7/rxeq_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan chains are stitched after global placement (flow/scan_stitch.tcl)
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement, after synthesis, so scan_in and scan_out are joined to the flops only in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches hold a chain's data for half a cycle where it passes from one clock domain to the next"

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
