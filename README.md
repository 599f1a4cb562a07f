# rxeq_slice

`rxeq_slice` is the SSB direct-detection receive equalizer slice of a metro PAM4 DSP. Each of
32 slices takes every 32nd overlap-save block of 64 reconstructed field samples (16 of them
overlap), removes chromatic dispersion with a 64-point FFT, a per-bin complex filter and an IFFT,
and equalizes the in-phase part with a 7-tap T/2 FFE and a 2-tap feedback equalizer with modulo
wrap for Tomlinson-Harashima precoding, both LMS-adapted. It sends one PAM4 decision with a 6-bit
reliability per dsp_clk cycle, 24 of every 32 cycles, for 25.5 GBd across the 32 slices. AXI4-Lite
reaches the coefficient banks, taps, counters and a 1,024-sample snapshot. The block is built on
ASAP7 for 1062.5 MHz at SS with nine SRAMs and two on-chip clock controllers, in functional, scan
shift and at-speed capture modes.

![placed layout](runs/pictures/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/).

## Status

The specification, reference model, RTL, testbench, constraints and flow are in place at full
size, and the design has been placed on its L-shaped floorplan at 941 ps: every clock meets in all
three modes without chains, and with them dsp_clk is 5.5 ps short on two endpoints, inside the 5%
that placement allows. It is **not signed off**: a trial run routed the design with no router violation, but its final
report stopped before the GDS, and the whole `signoff` run has not been made. Chains are stitched after global placement (24 chains of 319 or
320 flops) and shifted cleanly in simulation on an earlier placed netlist. The trial clock tree misses the
350 ps insertion limit on dsp_clk (417 ps), which is the main open item of the clock plan. RTL is
not frozen.

The RTL has not changed since commit 3d76268. The bench figures come from commit 28befe2, the
stitched placement from commit 6f0d7f2 as CI runs it, and the other placement and clock-tree figures
from a flow run on the RTL of commit 3d76268 before the chains were stitched. The run records in
runs/ hold the report lines.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput (bench_samples_per_cycle) | at least 1.5 | 1.5000 | bench, `test=workload` |
| latency, first beat to last decision (bench_block_latency_cycles) | at most 208 | 187 | bench, `test=workload` |
| bench runs | all pass | 12 of 12 | bench |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | bench |
| coverage | 90% of lines and branches | 99.77% of lines, 99.29% of branches | bench |
| cells (planned 50,000, ceiling 150,000 by the locked 100,000) | | 73,773 first, 64,851 now | first_synthesis, placement_ifft_pipelined |
| placed setup WNS, dsp_clk (5% of 941 ps) | no worse than -47 ps | +2.7 ps without chains, -5.5 ps with chains | placement_ifft_pipelined, stitched_placement |
| placed setup WNS, in_clk / cfg_clk | within 5% of the period | +507.6 ps / +297.6 ps | stitched_placement |
| placed hold WNS | not negative | +2.0 ps | stitched_placement |
| utilization over the L core | 54% at the start | 49.6% (die 201.7 x 126.1 um) | stitched_placement |
| clock insertion, dsp_clk / in_clk / cfg_clk | at most 350 ps | 417 / 250 / 385 ps (miss on dsp_clk, cfg_clk) | trial_clock_tree |
| clock skew per domain | at most 80 ps | 69 / 26 / 10 ps | trial_clock_tree |
| scan chains | 24, within 10% | 24 of 319 to 320, 4 lock-up latches | stitched_placement |
| SLVT share | at most 32% | 25.9% at synthesis | placement_ifft_pipelined |
| `signoff run --early` on the placed database | PARTIAL with no failure | PARTIAL, all passed | placement_ifft_pipelined |
| detailed routing | no violation | 0 markers after five passes, no overflow | trial_route |
| GDS, DRC, LVS, IR drop, power, sign-off slack in three modes | SIGNOFF PASS | not run yet | |

## Building and testing

The project needs the machine's tools on PATH: `signoff` (the sign-off command, version 1.6d),
OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform. Only the ASAP7 kit is
used, and no kit file is copied into the repository. `build/` holds every result and is not
committed.

| command | what it does |
|---|---|
| `make check` | the test command, run by CI: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | from a clean checkout, the flow to GDS, then `signoff run signoff/rxeq_slice.toml` and the project's own checks on the routed design |
| `make` | the cases, the flow to GDS and the hand-off views in build/views/ |
| `make views` | the hand-off views of the routed block: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the routed design (table below) |
| `make test` | `signoff run signoff/rxeq_slice.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make place`, `make finish` | the flow through placement, or to the routed database and GDS (ORFS with the hooks in flow/) |
| `make cts_trial` | a trial clock tree on the placed design and the insertion and skew report |
| `make unit` | the units' own benches under tests/unit/ |
| `make checks` | the OCC netlist simulation and the four-state simulation on their default inputs |

The test command is `make check`.

## What the project checks itself

`signoff` makes every check that it has, and the project writes no copy of them. The scripts
below cover what it does not measure. Each fails on a missing input, a crash or an unparsed line,
and each was seen to fail once on a bad input.

| script | checks |
|---|---|
| scripts/check_floorplan.tcl | utilization over the L core, keep-outs, pin sides, macro places and orientation, routing layers, scan flops and clock gates on scan_en, chains once stitched, supplies |
| scripts/check_layout.tcl | on the routed database: utilization over the L core, SLVT share (at most 32%), 24 chains within 10%, and no non-scan flop outside the OCCs and reset synchronizers |
| scripts/check_chains.tcl | 24 chains within 10%, lock-up latches at domain changes, no chain ending on a synchronizer's first stage |
| scripts/clock_insertion.tcl | insertion from each clock port through its OCC and skew per domain (350 ps and 80 ps), on the routed database with its SPEF |
| scripts/capture_timing.tcl | capture-mode timing of every dsp_clk and in_clk path against the functional period, at SS and FF with the SPEF |
| scripts/scan_shift_sim.sh | a shift through every chain of the routed netlist |
| scripts/occ_sim.sh | the OCC zero-delay simulation on the routed netlist's OCCs (exact pulse counts, none while scan_en is high, no partial pulse, entering and leaving test mode) |
| scripts/xcheck_sim.sh | a four-state Icarus run with no unknown control output after each reset, on the RTL and on the routed netlist |
