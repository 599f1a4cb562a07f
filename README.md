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

![routed layout, cells coloured by unit](runs/pictures/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/).

## Status

**Release 1.0** is commit 4de7d9e. The block is **signed off**. `make signoff` in a
fresh clone built it to GDS with the ECO stage and the hand-off views (run closure_signoff), whose
only failure was a pending row of the IR drop that the run found stale. With the row removed,
`make signoff` ran again in that clone at commit 2ef7fc1, found the flow, the ECO stage and the
views up to date, and gave SIGNOFF PASS in func, shift and capture at SS, TT and FF, with every one
of the project's own checks passing (run release_signoff). `signoff run signoff/rxeq_slice.toml
--release` then passed on the same build at the release commit, which adds only the figures that
release_signoff recorded in runs/signoff.csv (run release_1.0). Nothing is pending. The
table below comes from release_signoff.

closure_signoff closed the three items that had stayed open after
eco_signoff. The static IR drop fell from 3.11% to 1.67% with a denser grid over the SRAMs and M8
and M9 straps every 10.8 um (run grid_probe). dsp_clk's latest register moved from 359.1 to 299.9
ps from the port, since the clock ports' own nets no longer carry the tree builder's buffers ahead
of the OCCs (clock_port_trial). The four-state run of the routed netlist passes since the reader's
acknowledge has a reset (reader_reset). The flow also stopped chasing a false setup miss on the
lock-up latches (flow_lockup_exception).

Known limits, none of which sign-off judges:

- The ECO stage's hold-buffer path, which needs a new route, has not been shown to route clean. A
  forced trial passed one DRT-1231 by rerouting the named net but was stopped unfinished after 2
  hours 20 minutes (eco_buffer_trial). The release needed no ECO change.
- Hold in shift mode at FF is +0.8 ps, the thinnest margin of the block. The ECO stage reads func
  mode only.
- The SRAMs' power (53.9 of 99.7 mW) and so the IR drop are estimates, resting on the kit's
  typical-only SRAM views and the specification's per-macro figures.
- The routed cfg registers arrive 28.6 ps after dsp_clk's mean at SS (15 ps before), since the cfg
  root's delay buffers are chosen on the tree stage's estimate.

### RTL freeze

The RTL is frozen as of commit 3d76268. The one change since, the reset of the reader's
acknowledge (commit e8fc71a), was asked for by the failing four-state run of the routed netlist in
eco_signoff. A later RTL change needs a reason from a report, a review or a failing test, named in
its commit.

At 54% utilization of the L core, the frozen netlist (10,200.9 um2 of cells, scan flops, taps and
macros at the floorplan) gives a die bounding box of **193.968 x 121.230 um, 23,514.7 um2**, which
the specification now holds as a goal (at most 23,515 um2). The L die within it is 20,215.9 um2
(notch 67.878 x 48.600 um) and the L core 18,880 um2. The flow uses this outline
(`DIE_HEIGHT = 121.23` in flow/config.mk).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput (bench_samples_per_cycle) | at least 1.5 | 1.5000 | release_signoff |
| latency, first beat to last decision (bench_block_latency_cycles) | at most 208 | 187 | release_signoff |
| bench runs, on the RTL and on both netlists (gatesim) | all pass | all pass | release_signoff |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | release_signoff |
| coverage | 90% of lines and branches | 99.77% of lines, 99.29% of branches | release_signoff |
| cells (planned 50,000, ceiling 150,000 by the locked 100,000) | | 64,750 synthesized, 68,823 placed | release_signoff |
| setup slack, func and capture, SS | not negative | +12.8 ps | release_signoff |
| hold slack, all modes and corners | not negative | +0.8 ps (shift, FF) | release_signoff |
| die | at most 23,515 um2 | 193.968 x 121.230 um, 23,514.7 um2 | release_signoff |
| utilization over the L core | 54% at freeze | 56.6% routed | release_signoff |
| clock insertion, dsp_clk / in_clk / cfg_clk (SS) | at most 350 ps | 299.9 / 201.9 / 304.3 ps | release_signoff |
| clock skew per domain (SS) | at most 80 ps | 51.2 / 24.2 / 11.2 ps | release_signoff |
| scan chains | 24, within 10% | 24 of 319 to 320, 4 lock-up latches | release_signoff |
| SLVT share | at most 32% | 21.4% of cells, 21.2% of cell area | release_signoff |
| detailed routing, DRC, LVS | no violation | 0, 0, pass | release_signoff |
| power, workload at TT | | 99.7 mW (53.9 mW macros, estimate) | release_signoff |
| static IR drop | at most 3% | 1.67% (11.7 mV, VSS) | release_signoff |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, and the release bars pass | release_signoff, release_1.0 |

## Building and testing

The project needs the machine's tools on PATH: `signoff` (the sign-off command, version 1.6d),
OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform. Only the ASAP7 kit is
used, and no kit file is copied into the repository. `build/` holds every result and is not
committed.

| command | what it does |
|---|---|
| `make check` | the test command, run by CI: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | from a clean checkout, the flow to GDS, the ECO stage and the hand-off views, then `signoff run signoff/rxeq_slice.toml --record` and the project's own checks on the routed design |
| `make` | the cases, the flow to GDS and the hand-off views in build/views/ |
| `make views` | the hand-off views of the routed block, each read back: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC per mode and the scan chain description |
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
| scripts/clock_balance.tcl | insertion min, mean and max per domain at SS and at FF, and the cfg to dsp slacks, for balancing the chip's tree |
| scripts/capture_timing.tcl | capture-mode timing of every dsp_clk and in_clk path against the functional period, at SS and FF with the SPEF |
| scripts/scan_shift_sim.sh | a shift through every chain of the routed netlist |
| scripts/occ_sim.sh | the OCC zero-delay simulation on the routed netlist's OCCs (exact pulse counts, none while scan_en is high, no partial pulse, entering and leaving test mode) |
| scripts/xcheck_sim.sh | a four-state Icarus run with no unknown control output after each reset, on the RTL and on the routed netlist |

All of them pass on the routed design of release_signoff. The scan and OCC simulations are
zero-delay, so the lock-up latches' timing and shift hold rest on sign-off's shift mode. The
four-state run judges control outputs only, and the netlist's decisions and AXI responses are
unknown in 168 samples while idle.

Nothing is open, so there is no signoff/pending file.
