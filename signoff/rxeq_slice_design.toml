# rxeq_slice's implementation, shared by both grades' configurations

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

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low response bits are always 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable field lies above bit 26 (the coefficient word's imaginary part), and write data outside a register's fields is ignored"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_in_buffer.u_reader.ack", "u_in_buffer.u_reader.free_count_gray",
        "u_in_buffer.u_reader.restart", "u_in_buffer.u_writer.block_count_gray", "u_in_buffer.u_writer.clear_request",
        "u_in_buffer.u_writer.error_count_gray"]
reason = "the input buffer's Gray slot counts, the reader's state and the clear handshake pass between in_clk and dsp_clk through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["in_rst_n", "dsp_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches its domain through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_pulses_dsp", "scan_pulses_in"]
reason = "the tester sets each OCC's pulse count before scan_en falls and holds it through the capture"

# Capture mode
[[crossing]]
scheme = "other"
from = ["in_rst_n", "dsp_rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "in scan_mode the reset synchronizers are bypassed so that the tester drives each domain reset from its pin, and it holds the pins still through a capture"

[[crossing]]
scheme = "other"
from = ["u_axi_slave.read_address", "u_axi_slave.write_address", "u_axi_slave.request_data", "u_axi_slave.request_strobe",
        "u_axi_slave.request_toggle", "u_axi_slave.request_write", "u_regs.response_data", "u_regs.response_error", "u_regs.response_toggle"]
modes = ["capture"]
reason = "in capture the cfg domain runs on scan_clk, and the tester pulses either the OCC clocks or scan_clk in a capture cycle, never both"

# Rate and latency with a source that is always valid, at both grades. The
# locked bench's source sends 17 beats in 20 in_clk cycles, under the fast
# grade's rate. At -60 ppm the mission run needs about 500 blocks before a
# writer that is never re-aligned passes 208 cycles, hence 600.
[[extra_bench]]
top = "rxeq_rate_tb"
files = ["tb/models/*.v", "tests/bench/rxeq_rate_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+period_ns=0.903529 +seed=1",
            "+period_ns=0.941176 +seed=2",
            "+period_ns=0.941176 +drift_ppm=-60 +blocks=600 +seed=3",
            "+period_ns=0.903529 +drift_ppm=-60 +seed=4"]

# Each new or changed line of release 1.1's block-aligned CONTROL, broken. A reset value of a
# per-block copy has no fault here: every copy is loaded as its block enters, before any update
# reads it.

# Faults in the FFE's per-block CONTROL copies
[[fault]]
patch = "tests/faults/control_ffe_adapt_every_pair.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_adapt_previous_from_register.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_adapt_wrong_field.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_dfe_adapt_every_pair.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_dfe_adapt_wrong_field.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_dfe_flag_every_cycle.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_dfe_flag_from_register.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_dfe_step_every_pair.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_dfe_step_wrong_field.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_drop_landing_adapt.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_drop_source_adapt.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_ffe_source_adapt_swapped.patch"
fails = "bench"

# Faults in the feedback equalizer's adapt bits
[[fault]]
patch = "tests/faults/control_dfe_adapt_even_stuck.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_adapt_odd_stuck.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_adapt_parity_inverted.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_adapt_stage_early.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_source_adapt_swapped.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_tap1_drop_landing_adapt.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_tap1_drop_source_adapt.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_tap2_drop_landing_adapt.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_dfe_tap2_drop_source_adapt.patch"
fails = "bench"

# Faults in the top-level wiring of the block's feedback settings
[[fault]]
patch = "tests/faults/control_slice_dfe_adapt_from_register.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_slice_dfe_flag_open.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_slice_dfe_step_from_register.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_slice_dfe_step_open.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_slice_ffe_dfe_adapt_wrong.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/control_slice_ffe_dfe_step_wrong.patch"
fails = "bench"

# Release 2.0 is a drop-in for release 1.1: the outline, the ports and their
# pin shapes and order are release 1.1's (flow/reference_def.tcl wrote the file)
[frozen]
start = "signoff/rxeq_slice_release_1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's floorplan, its grid at the M9 straps' pitch and offset, and the LEF abstract's pins are release 1.1's, so release 2.0 keeps them"
