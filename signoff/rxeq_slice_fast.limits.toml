# Receive equalizer slice, 26.5625 GBd grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power scaled with the clock (1062.5 to 1106.771 MHz)
[power.macro_mw]
fakeregfile_32x46 = 1.57
fakeram_32x46 = 1.57
fakeram7_256x32 = 2.61

[timing]
max_delay_ns = 0.90

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["dsp_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.90353
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = ["in_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.80706
uncertainty_ns = [0.008, 0.0543]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.0272]

# West edge: input stream from the field-reconstruction block
[[timing.port]]
name = ["in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.8]

# East edge below the notch: decisions to the reassembly block
[[timing.port]]
name = ["dec_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.38]

# Notch inner edges: AXI4-Lite from the coefficient manager
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

# Every port in every mode: its driver and load, and a budget of 30% where none is given above
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 2(N-16)/N samples per dsp_clk cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.5

# Latency: first input beat of a block to its last decision, in dsp_clk cycles
[[goal]]
figure = "bench_block_latency_cycles"
max = 208

# Outline: the same die as the 1062.5 MHz grade, 193.968 x 121.230 um bounding box
[[goal]]
figure = "die_area_um2"
max = 23515
