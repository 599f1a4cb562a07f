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

The block has been built from a clean checkout to GDS and through the whole sign-off in func,
shift and capture at SS, TT and FF. It is **not signed off**: the static IR drop is 3.11% on VSS
and 3.02% on VDD against the specification's 3%, and the dsp_clk tree's insertion is 359 ps against
the 350 ps of the clock plan. Both stand in signoff/pending. Every other check passes, among them
the bench on the RTL and on both netlists, equivalence, crossings, DRC, LVS, routing, electrical
rules and slack in all three modes at every corner, as do the project's own checks on the routed
design but the four-state run on the netlist (see below).

`make signoff` ran in a fresh clone of commit 9cb0e5c (run first_signoff). It built the GDS and
gave SIGNOFF FAIL on grid, ir, slack and record: the 24 scan_out buffers had their supply pins off
the grid, one func hold path missed by 2.2 ps at FF, and the record file did not exist yet. The
stitch step was fixed at the source (commit b0685e5), and the ECO stage (`make eco`, flow/eco.tcl)
mended the routed database of that run by joining the supplies and by one threshold-voltage swap,
with no routing change (run eco_signoff). `make signoff` now runs that ECO stage too; the chain of
commits after 9cb0e5c has not yet been run from a clean checkout in one go.

### RTL freeze

The RTL is frozen as of commit 3d76268, the last commit that changed rtl/. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit. No report of the full pass
asked for one: the thinnest path is the FFE's LMS sum at +6.3 ps (SS, func and capture).

At 54% utilization of the L core, the frozen netlist (10,200.9 um2 of cells, scan flops, taps and
macros at the floorplan) gives a die bounding box of **193.968 x 121.230 um, 23,514.7 um2**. The L
die within it is 20,215.9 um2 (notch 67.878 x 48.600 um) and the L core 18,880 um2. The flow uses
this outline (`DIE_HEIGHT = 121.23` in flow/config.mk).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput (bench_samples_per_cycle) | at least 1.5 | 1.5000 | eco_signoff |
| latency, first beat to last decision (bench_block_latency_cycles) | at most 208 | 187 | eco_signoff |
| bench runs, on the RTL and on both netlists (gatesim) | all pass | all pass | eco_signoff |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | eco_signoff |
| coverage | 90% of lines and branches | 99.77% of lines, 99.29% of branches | eco_signoff |
| cells (planned 50,000, ceiling 150,000 by the locked 100,000) | | 64,842 synthesized, 69,186 placed | eco_signoff |
| setup slack, func and capture, SS | not negative | +6.3 ps | eco_signoff |
| hold slack, all modes and corners | not negative | +4.0 ps (shift, FF) | eco_signoff |
| die | | 193.968 x 121.230 um, 23,514.7 um2 | first_signoff |
| utilization over the L core | 54% at freeze | 53.8% placed before repair, 56.8% routed | first_signoff, eco_signoff |
| clock insertion, dsp_clk / in_clk / cfg_clk | at most 350 ps | 359 / 240 / 345 ps (miss on dsp_clk) | first_signoff |
| clock skew per domain | at most 80 ps | 70 / 23 / 12 ps | first_signoff |
| scan chains | 24, within 10% | 24 of 319 to 320, 4 lock-up latches | first_signoff |
| SLVT share | at most 32% | 21.4% of cells, 21.3% of cell area | eco_signoff |
| detailed routing, DRC, LVS | no violation | 0, 0, pass | first_signoff, eco_signoff |
| power, workload at TT | | 100.0 mW (53.9 mW macros) | eco_signoff |
| static IR drop | at most 3% | 3.02% VDD, 3.11% VSS (miss) | eco_signoff |
| sign-off verdict | SIGNOFF PASS | FAIL on ir alone, listed as open | eco_signoff |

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

The four-state run on the routed netlist fails: in_ready is unknown in one sample after reset. Its
cause is u_in_buffer/u_reader.ack, which has no reset, so the gates behind it stay unknown in a
four-state simulation, while the RTL run, whose `if` takes an unknown condition as false, passes.
Sign-off's gate-level bench, which starts from random and all-ones states, passes. The miss stays
in `make own-checks` and in signoff/pending. The scan and OCC simulations are zero-delay, so the
lock-up latches' timing and shift hold rest on sign-off's shift mode. Insertion is measured at SS
only.

Items that are open stand in signoff/pending, a row each: the IR drop (a sign-off item), and the
clock insertion and the netlist four-state run (the project's own).
