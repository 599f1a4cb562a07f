# Release history

Releases 1.0 and 1.1 were built for the mission's grade alone (dsp_clk 1062.5 MHz). Release 2.0
is a new layout of the same function for both grades, and the README gives its status. This page
keeps what the earlier releases' records say, as they stood when 1.1 was signed off. The commands
it names (`make control` and the rest) belong to those commits.

## Releases 1.0 and 1.1


**Release 1.0** is commit 4de7d9e, signed off (runs release_signoff and release_1.0). Two builds of
one commit did not give the same database, because the scan stitch step deleted its spare ties in
address order (run rebuild_determinism). That is fixed: at a fixed thread count (10, the
Makefile's default) a clean checkout now gives the same databases byte for byte from synthesis to
the final one, except the global route's, which differs by a few bytes of size and gives the same
detailed route (run clean_rebuild). Release 1.0's own database can no longer be rebuilt. The database that `make finish eco` builds now passes sign-off and every
one of the project's own checks (run rebuild_signoff), and the table below comes from that run.

**Release 1.1**, block-aligned CONTROL as a functional ECO on that database, is built by make from
the scripts of commit 892da38 and signed off (run control_release, whose records follow that
commit): `signoff run signoff/rxeq_slice_control.toml --record` gave
SIGNOFF PASS, and the `--release` run after it SIGNOFF PASS (31 checks, the record's figures
repeated). A clean checkout rebuilt release 1.0's
database and the ECO's database byte for byte, and its `make signoff` gave SIGNOFF PASS for both
configurations with the same figures and passed the project's own checks (run clean_rebuild;
release 1.0 was built there by `make finish eco` at the commit before, and `make signoff` ran after
the pull of the route rule, so the clean build was two make invocations, not one).

- The RTL change is a patch (eco/control.patch) that `make control-src` applies to a copy in
  build/eco/src. The specification's LMS equations, the interface and the reference model take
  CONTROL per block, and the patched bench checks it with CONTROL writes in back-to-back traffic,
  writes before and at a block's entry, a dsp reset with a change pending and review finding E1.
  `make test-control` passes lock, design, bench (12 runs), coverage (99.78% of lines, 99.31% of
  branches) and mutants (30 of 30, 20 of 20), and sign-off's faults check plants the 27 faults of
  tests/faults/ in the new RTL lines, each of which fails the bench (27 of 27), run control_bench.
- The ECO script (eco/control_edit.tcl) adds 17 flops and 36 gates to the 1.0 routed database by
  query, with the patched RTL's register names, on the leaf clock nets and chains of the flops
  beside them, with every 1.0 cell locked, and removes five inverters of u_regs that the change
  leaves without load.
- The route (eco/control_route.tcl) holds every other net as special wires that the router
  cannot change and routes only the nets that the change needs: the 107 whose pins changed, 76
  1.0 nets whose wires lie on the new cells' own metal, and those that its rounds name, where the
  router's checker in a session of its own (eco/control_route_check.tcl) finds a marker between a
  rerouted and a held net; after a round that leaves no fewer markers, the held nets within
  0.25 um of them go too. 296 nets in 13 rounds, and the last check finds no such marker. The
  repair (eco/control_repair.tcl) swaps 17 flops to their RVT twins, which keep the footprint,
  for at least 3 ps of hold in every mode. No buffer was added and no 1.0 cell moved.
- Sign-off of the ECO database: equiv against the synthesis of the patched RTL, frozen against
  the 1.0 database (cells_added 53, cells_removed 5, cells_resized 17, the Vt swaps, cells_moved 0,
  nets_rerouted 283: 13 of the 296 routed nets came back with their 1.0 wires), routing and every
  other check in func, shift and capture pass. Setup
  +20.4 ps at SS in func and capture (1.0 rebuilt: +21.2), hold +3.5 ps at FF in shift (1.0
  rebuilt: +0.6).
- The hand-off views in build/views/ come from the ECO database (`make views`), and each reads
  back.

The figures of the table below are release 1.0's (run rebuild_signoff) unless a row names
control_bench or control_release.

Known limits:

- The ECO's route routes 296 nets, not only the 107 whose pins changed, which the plan's rule
  (review finding E2) asked for: 76 1.0 nets lie on the new scan flops' own metal, and the others
  are those that the router's checker pairs with a rerouted net once the held wires are back, or
  that lie within 0.25 um of such a marker after a round that left no fewer (run
  control_release). The router keeps minimum spacing from held wires but not M2's and M3's corner
  spacing, so the stage rests on that check and on its rounds; it is not a general fix, and
  another change could need more rounds than the twenty that make allows.
- The repair's own timing reads the clock gates' SE pins as 0, since OpenSTA passes no clock edge
  through a gate whose SE is held at 1 (shift). Sign-off times those registers itself. The
  thinnest hold margin of release 1.1 is +3.5 ps in shift at FF, from the input port cfg_wdata[10]
  to u_axi_slave/request_data[10], which no Vt swap reaches (it rests on the input's minimum
  delay in the port budget).
- CI takes 24 to 30 minutes (the last landed run took 24, a rehearsal on a loaded machine 31),
  above the 20 minutes it aims at, because the benches of the two configurations run one after
  the other. Side by side, their mutant checks stopped once in the sign-off command.
- The global route's database differs between builds by a few bytes of its size (8 in run
  clean_rebuild, 20 in run rebuild_determinism), without any effect on the detailed route or later
  stages. The views' scan chain description names the build folder in its header, and the written
  SDCs list the SRAM view's two derate lines in another order from build to build.
- The SRAMs' power (53.9 of 99.7 mW) and so the IR drop are estimates, resting on the kit's
  typical-only SRAM views and the specification's per-macro figures.
- The routed cfg registers arrive 28.6 ps after dsp_clk's mean at SS (15 ps before), since the cfg
  root's delay buffers are chosen on the tree stage's estimate.
- The Liberty models' clock arcs start at the pin, and the insertion table of the integration
  notes at a BUFx4 driving it, 16.5 ps apart on dsp_clk at SS (run liberty_clock_arcs). The chip
  team uses the arcs.
- The handshake rule of the input buffer's crossing (one bit at a time) is an assertion in the
  1.1 RTL only, since the 1.0 RTL is locked. The stepped-reset check of the bench covers one dsp
  reset in scan mode only.
- tests/scan/prepare_netlist.sh cannot read Yosys's own netlist (its two-space layout), so the scan
  simulation reads the database's netlist.
- Release 1.0's ECO stage (flow/eco.tcl) reads func mode only, and its hold-buffer path has not
  been shown to route clean (eco_buffer_trial). Release 1.0 needed no change from it.

## RTL freeze of release 1.0

The RTL is frozen as of commit 3d76268. The one change since, the reset of the reader's
acknowledge (commit e8fc71a), was asked for by the failing four-state run of the routed netlist in
eco_signoff. A later RTL change needs a reason from a report, a review or a failing test, named in
its commit.

At 54% utilization of the L core, the frozen netlist (10,200.9 um2 of cells, scan flops, taps and
macros at the floorplan) gives a die bounding box of **193.968 x 121.230 um, 23,514.7 um2**, which
the specification now holds as a goal (at most 23,515 um2). The L die within it is 20,215.9 um2
(notch 67.878 x 48.600 um) and the L core 18,880 um2. The flow uses this outline
(`DIE_HEIGHT = 121.23` in flow/config.mk).

## Targets and results of releases 1.0 and 1.1

Release 1.0's database as `make` builds it now (run rebuild_signoff), and release 1.1's in the
last rows (runs control_bench and control_release).

| target | limit | measured | run |
|---|---|---|---|
| throughput (bench_samples_per_cycle) | at least 1.5 | 1.5000 | rebuild_signoff |
| latency, first beat to last decision (bench_block_latency_cycles) | at most 208 | 187 | rebuild_signoff |
| bench runs, on the RTL and on both netlists (gatesim) | all pass | all pass | rebuild_signoff |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | rebuild_signoff |
| coverage | 90% of lines and branches | 99.77% of lines, 99.29% of branches | rebuild_signoff |
| cells (planned 50,000, ceiling 150,000 by the locked 100,000) | | 64,750 synthesized, 68,468 core cells routed | rebuild_signoff |
| setup slack, func and capture, SS | not negative | +21.2 ps | rebuild_signoff |
| hold slack, all modes and corners | not negative | +0.6 ps (shift, FF) | rebuild_signoff |
| die | at most 23,515 um2 | 193.968 x 121.230 um, 23,514.7 um2 | rebuild_signoff |
| utilization over the L core | 54% at freeze | 56.6% routed | rebuild_signoff |
| clock insertion, dsp_clk / in_clk / cfg_clk (SS) | at most 350 ps | 299.7 / 201.1 / 304.2 ps | rebuild_signoff |
| clock skew per domain (SS) | at most 80 ps | 51.4 / 24.0 / 11.0 ps | rebuild_signoff |
| scan chains | 24, within 10% | 24 of 319 to 320, 4 lock-up latches | rebuild_signoff |
| SLVT share | at most 32% | 21.4% of cells, 21.2% of cell area | rebuild_signoff |
| detailed routing, DRC, LVS | no violation | 0, 0, pass | rebuild_signoff |
| power, workload at TT | | 99.7 mW (macros an estimate) | rebuild_signoff |
| static IR drop | at most 3% | 1.67% (11.7 mV, VSS) | rebuild_signoff |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | rebuild_signoff |
| release 1.1 bench, 12 runs | all pass | all pass | control_bench |
| release 1.1 coverage | at least release 1.0's | 99.78% of lines, 99.31% of branches | control_bench |
| release 1.1 mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | control_bench |
| release 1.1 setup slack, func and capture, SS | not negative | +20.4 ps | control_release |
| release 1.1 hold slack, all modes and corners | not negative, aim 3 ps | +3.5 ps (shift, FF, input cfg_wdata[10]) | control_release |
| release 1.1 ECO goals | cells_moved 0, cells_added 53, cells_removed 5, nets_rerouted 296 | 0, 53, 5, 283 (17 cells resized by the Vt swaps) | control_release |
| release 1.1 routing, LVS, DRC | no violation | pass, pass, pass | control_release |
| release 1.1 power, IR drop | IR at most 3% | 99.8 mW (macros an estimate), IR drop 1.67% (11.7 mV, VSS) | control_release |
| release 1.1 sign-off verdict | SIGNOFF PASS, and the `--release` run | SIGNOFF PASS (30 checks), `--release` SIGNOFF PASS (31) | control_release |

