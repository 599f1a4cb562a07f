# Receive equalizer slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_32x46 = 1.5
fakeram_32x46 = 1.5
fakeram7_256x32 = 2.5

[timing]
max_delay_ns = 0.94

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["dsp_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["in_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.0283]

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

# Outline at RTL freeze: the 1.6:1 die less its northeast notch (35% of the
# width by 40% of the height), sized for 54% utilization of the L core by the
# frozen netlist; 193.968 x 121.230 um bounding box
[[goal]]
figure = "die_area_um2"
max = 23515
