# rxeq_slice

`rxeq_slice` is the SSB direct-detection receive equalizer slice of a metro PAM4 DSP. Each of 32
slices takes every 32nd overlap-save block of 64 reconstructed field samples, removes chromatic
dispersion with a 64-point FFT, a per-bin complex filter and an IFFT, and equalizes the in-phase
part with a 7-tap T/2 FFE and a 2-tap feedback equalizer with modulo wrap, both LMS-adapted. It
sends one PAM4 decision per dsp_clk cycle, 24 of every 32 cycles. AXI4-Lite reaches the
coefficient banks, taps, counters and a 1,024-sample snapshot, and two on-chip clock controllers
serve at-speed capture. The block is built on ASAP7 with nine SRAMs, and one layout serves two
grades: the mission's (dsp_clk 1062.5 MHz, 25.5 GBd over 32 slices) and the fast grade
(1106.771 MHz, 26.5625 GBd), each signed off in func, shift and capture modes.

![layout](runs/pictures/fast_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review in [doc/design_review.rst](doc/design_review.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst) and the records of
releases 1.0 and 1.1 in [doc/releases.md](doc/releases.md). Runs and their records are in
[runs/](runs/).

## Targets

Both configurations judge the same database: `signoff/rxeq_slice.toml` (the mission's grade) and
`signoff/rxeq_slice_fast.toml` (`rxeq_slice-fast`). Every figure is release 2.0's, from run
release_2.0 unless another run is named. Run release_2.0_rebuild, one `make signoff` of commit
16fefc5 from a clean checkout, built the same database and recorded the same figures
(runs/signoff.csv, which holds sign-off's recorded figures of both configurations).

| target | mission's grade | fast grade | measured, mission / fast | run |
|---|---|---|---|---|
| dsp_clk, cfg_clk | 941.176, 1882.353 ps | 903.529, 1807.059 ps | | |
| throughput (bench_samples_per_cycle) | at least 1.5 | at least 1.5 | 1.5 / 1.4391 on the locked bench, the source's own rate (open); 1.5000 on the rate bench | release_2.0, rate_bench |
| latency, first beat to last decision | at most 208 cycles | at most 208 cycles | 187 / not recorded (open); rate bench 196.2 / 192.2 | release_2.0, rate_bench |
| setup slack, func and capture, SS | not negative | not negative | +57.7 / +21.2 ps | release_2.0 |
| hold slack, every mode, FF | not negative, aim +3 ps | the same | +3.07 ps (the same database and hold at both) | release_2.0 |
| clock insertion and skew per domain, SS | 350 ps, 80 ps | 350 ps, 80 ps | at most 304.5 ps (dsp_clk), skew at most 48.7 ps (dsp_clk) | release_2.0 |
| static IR drop per rail | 3% | 3% (macros 1.57 and 2.61 mW) | 1.67% (VSS), 1.53% (VDD) at 100.6 mW / not measured (open) | release_2.0 |
| SLVT share | at most 32% | at most 32% | 20.8% of cells, 20.6% of cell area | release_2.0 |
| scan chains | 24 within 10% | 24 within 10% | 24 chains of 323 and 324 flops | release_2.0 |
| scan_en fall at every scan enable, SS | before the OCC's first pulse (held to two cycles less setup) | the same, 1.807 ns on dsp_clk | 637.4 ps (dsp_clk), 491.5 ps (in_clk) | scan_enable_timing |
| die, pins, supply straps | release 1.1's (193.968 x 121.230 um) | the same | equal: frozen 4 of 4, LEF pin shapes equal to the nanometre | release_2.0 |

## Status

Release 2.0 (one layout for both grades) is signed off at the mission's grade and open at the fast
grade only where the locked bench cannot serve it. Run release_2.0_rebuild is one `make signoff`
of commit 16fefc5 in a clean checkout, which ended without error in 3 h 13 min:

- `signoff run signoff/rxeq_slice.toml --record`: SIGNOFF PASS, 29 checks (faults 27 of 27).
  `signoff run signoff/rxeq_slice.toml --release` on that database: SIGNOFF PASS, 30 checks, the
  record's 20 figures within their bounds.
- `signoff run signoff/rxeq_slice_fast.toml --record`: SIGNOFF OPEN, 22 checks pass, and what is
  open (bench, gatesim, coverage, mutants, power, ir, goals) all stops on the locked bench's three
  workload runs, whose source gives 1.4391 samples a cycle at the fast grade. signoff/pending gives
  each row's reason. `--release` of rxeq_slice-fast fails on those items (bench, gatesim), as a
  release takes no pending row.
- The project's own checks pass on that database at the fast grade (insertion and skew, clock
  balance, capture timing, scan enable timing, layout, scan shift, OCC simulation, four-state runs,
  LEF pin shapes).
- The hand-off views were built and read back, and equal those of a second build byte for byte,
  apart from the GDS and SPEF timestamps.
- The RTL is frozen as of commit 42b227d (the specification's section RTL freeze).

Open:

- The locked bench's source rate at the fast grade, above. The fast grade's power and IR drop are
  therefore not measured.

## Building and testing

The project needs the machine's tools on PATH: `signoff` (the sign-off command, version 1.6d),
OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform. Only the ASAP7 kit is
used, and no kit file is copied into the repository. `build/` holds every result and is not
committed. The flow runs at 10 threads unless `FLOW_CORES` says otherwise, since runs repeat
exactly only at a fixed thread count, and at the fast grade (`GRADE=fast`).

| command | what it does |
|---|---|
| `make check` | the test command, run by CI: sign-off's lock, design, bench, coverage and mutants checks of the mission's configuration, the bench of the fast configuration, and beside them the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make signoff` | from a clean checkout, the flow to GDS with its ECO stage, the hand-off views, `signoff run --record` of both configurations and the project's own checks |
| `make` | the cases, the flow to GDS, the ECO stage and the hand-off views in build/views/ |
| `make place`, `make cts`, `make grt`, `make finish` | the flow to placement, clock tree, global route, and to the routed database and GDS |
| `make eco` | the ECO stage on the routed database (flow/eco.mk with flow/eco_repair.tcl): threshold-voltage swaps only, for the cfg registers' balance, setup at SS and hold at FF |
| `make spare-places` | regenerates doc/spare_cells.inc, the spare cells' places, from the final DEF |
| `make views` | the hand-off views, each read back: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC per mode for each grade and the scan chain description |
| `make own-checks` | the project's own checks on the final database (table below) |
| `make test`, `make test-fast` | the function checks of the mission's configuration, and the bench at the fast grade |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make unit` | the units' own benches under tests/unit/ |

The test command is `make check`.

### Earlier releases

Release 1.0 is commit 4de7d9e and release 1.1 commit a22a46a. Each is rebuilt from a clean checkout
of its commit with that commit's own README: `make signoff` at a22a46a builds release 1.0's
database, its ECO stage and release 1.1's ECO on it, and signs off both. `make finish eco` at
4de7d9e builds release 1.0 alone. Both need the locked limits of their time, which those commits
hold.

## What the project checks itself

`signoff` makes every check that it has, and the project writes no copy of them. The scripts
below cover what it does not measure. Each fails on a missing input, a crash or an unparsed line,
and each was seen to fail once on a bad input.

| script | checks |
|---|---|
| scripts/check_floorplan.tcl | utilization over the L core, keep-outs, pin sides, macro places and orientation, routing layers, scan flops and clock gates on scan_en, chains once stitched, supplies, spare cells |
| scripts/check_layout.tcl | on the routed database: utilization over the L core, SLVT share (at most 32%), 24 chains within 10%, and no non-scan flop outside the OCCs, reset synchronizers and spare cells |
| scripts/check_chains.tcl | 24 chains within 10%, lock-up latches at domain changes, no chain ending on a synchronizer's first stage |
| scripts/clock_insertion.tcl | insertion from each clock port through its OCC and skew per domain (350 ps and 80 ps), on the routed database with its SPEF |
| scripts/clock_balance.tcl | insertion min, mean and max per domain at SS and at FF, and the cfg to dsp slacks, for balancing the chip's tree |
| scripts/capture_timing.tcl | capture-mode timing of every dsp_clk and in_clk path against the fast grade's period, at SS and FF with the SPEF |
| scripts/scan_enable_timing.tcl | scan_en's fall from the pin to every scan enable of the routed database, with its SPEF at SS, in capture mode with scan_en free, against two cycles of the enable's capture clock (the OCC's first pulse comes later) or, in the cfg domain, a scan_clk period |
| scripts/scan_shift_sim.sh | a shift through every chain of the routed netlist |
| scripts/occ_sim.sh | the OCC zero-delay simulation on the routed netlist's OCCs |
| scripts/xcheck_sim.sh | a four-state Icarus run with no unknown control output after each reset, on the RTL and on the routed netlist |
| scripts/spare_places.py | the spare cell groups of the final DEF, each with all its kinds and placed, as a table for the integration notes |
| scripts/lef_pins.py | every pin shape of the LEF abstract, the M9 supply straps included, against release 1.1's (signoff/rxeq_slice_release_1.1.def), since sign-off's frozen check compares the signal pins only |

The input buffer's unit bench (tests/unit/io) runs the clock-ratio range of the admission model at
both grades. Icarus does not check the RTL's assertions, so the crossing's one-bit-at-a-time
assertion is checked in the Verilator runs only.
