release_2.0
===========

Release 2.0's layout, built and signed off by one ``make signoff FLOW_CORES=10 JOBS=14`` in a
clean checkout (a fresh clone under /var/cache, started empty): synthesis, placement, clock tree,
global and detailed route, the ECO stage, the hand-off views, ``signoff run --record`` of
rxeq_slice-fast and then of rxeq_slice, and the project's own checks. The checkout was commit
2c6e9d4 when the run started. While the flow was in detailed routing it was moved twice, to
5974a54 and to f732d0a, which change only signoff/pending, the three sign-off configurations in
signoff/, one fault patch (tests/faults/) and a run record; no flow stage reads those files, and
sign-off read the final ones. The figures below are this run's unless they name another.

.. image:: pictures/fast_routed.png

The routed picture (flow/picture.py from the final DEF) colours each unit's cells as in record
fast_placement; fill, tap and the flow's buffers are grey.

A first build of the same flow at commit bc0a179 (in another clean checkout, started 13:22 the same
day) gave a routed picture byte for byte equal to that of an earlier build from the same inputs, and failed
sign-off's electrical check on one scan_en leaf (150 SE pins, 348 ps of slew at SS, 351 ps at FF,
against 320 ps) and its crossings check on a stale name in the configuration; its fast-grade
sign-off also stopped on checks that need a passing workload run (coverage, mutants, power, ir).
Commits 2c6e9d4 (a bound of 80 pins a net in placement's repair, flow/resize.tcl, record
fast_placement), 5974a54 and f732d0a answer those; the first build's other checks passed.

Flow
----

.. list-table:: Stages of the flow at 10 threads (wall time)
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Result
   * - Synthesis (Yosys, ABC at 903 ps)
     - 2 min 25 s
     - 64,036 cells
   * - Floorplan, macros, taps, grid
     - 1 min
     - release 1.1's outline, pins, SRAM places and M8/M9 straps
   * - Global placement, scan stitching, repair, spare cells, detailed placement
     - 13 min
     - 53.6% of the L core; 24 chains of 323 and 324 flops; 78 spare groups (record
       fast_placement)
   * - Clock tree and post-tree repair
     - 4 min 24 s
     - dsp_clk +0.18 ps on the flow's constraints, 2,768 hold buffers
   * - Global route and repair
     - 7 min 39 s
     - no overflow; usage M2 42.9%, M3 26.5%, M4 10.2%, M5 2.6%, M6 4.0%, M7 0.06%; 372,647 um;
       repair left -6.4 ps on one FFT product (flow constraints, global-route wires)
   * - Detailed route
     - 38 min 30 s
     - 19,777, 2,317, 1,446, 49, then 0 violations
   * - Fill, final report, GDS
     - 4 min
     -
   * - ECO stage (make eco)
     - 3 min
     - see below
   * - Hand-off views (make views)
     - 7 min
     - see below

The flow started at 15:07 and the ECO stage ended at 16:25 (78 minutes to the ECO database).

ECO stage
~~~~~~~~~

flow/eco.mk extracts the routed wires once, with the via resistances that sign-off extracts with,
and then makes threshold-voltage swaps only, so no wire changes:

* Balance: the cfg registers arrived 28.9 ps after the dsp_clk registers' mean at SS; four of the
  five RVT delay buffers at the cfg root were swapped to LVT (gaps 20.7, 12.8, 5.1, then -2.8 ps),
  leaving the cfg registers 2.8 ps before the dsp mean (review finding of release 1.1: 28.6 ps
  late).
* Setup at SS in func: worst +21.2 ps, no swap needed.
* Hold at FF in func, shift and capture: no register launches a hold path under 4.0 ps that a
  slower twin could mend. One path under 4 ps starts at an RVT register already
  (u_cd_filter/coef_read_data[9] into the coefficient SRAM's write data), so it was left; sign-off
  reads it at +3.07 ps.

Worst paths
~~~~~~~~~~~

Setup at SS, func and capture, fast grade (sign-off's report, times in ns)::

   Startpoint u_ffe/earlier[27]$_DFF_P_ (SDFHx1_ASAP7_75t_L), clock arrival 0.3009
     0.3693 QN; u_ffe/place9150 (BUFx6f, 24 loads) 0.4052; 19 cells of the LMS multiply-add
     (XNOR2, NOR2, AO32, MAJ carry chain) to 1.1234
   Endpoint u_ffe/u_update.gen_lane[3].sum[16]$_DFF_P_/D, clock arrival 1.1685 (one period later)
     uncertainty -0.0272, CRPR +0.0271, setup -0.0238: required 1.1446
   slack +0.0212

This is the class that run whatif_fast found worst in release 1.1 at the fast grade (-16.2 ps),
now +21.2 ps after the LMS error register moved into each lane and Booth multipliers. Hold at FF,
worst in every mode: u_cd_filter/coef_read_data[9] into u_cd_filter/u_coef_ram1's write data
wd_in[9], +3.07 ps (the SRAM's typical-only view with sign-off's 10% derate), then the input
in_data[30] into u_in_buffer/u_writer.write_data[30], +3.34 ps.

Sign-off, fast grade
--------------------

``signoff run signoff/rxeq_slice_fast.toml -j 14 --record``: SIGNOFF OPEN, 22 checks pass and
everything open is on the pending list (lock is N/A in a checkout without the locked limits beside
it; the main checkout's runs pass it)::

   PASS  placement, size, structure, grid, frozen, design, parasitics, electrical (19 of 19),
         slack (54 of 54), corners, crossings (9 of 9), lvs, equiv, routing, macros,
         constrained, clocks, exceptions, sdc, drc, rtl, faults (27 of 27)
   OPEN  bench 15 of 18, gatesim 18 of 24, coverage, mutants, power, ir, goals 1 of 3
   SIGNOFF OPEN rxeq_slice-fast (not signed off): 22 passed; open: bench, coverage, mutants,
         gatesim, power, ir, goals

Every open item stops on the locked bench's three workload runs, whose source sends 17 beats every
20 in_clk cycles, 1.4391 samples a cycle at the fast grade (run adm_bench); signoff/pending gives
each row's reason and the mission configuration's measure of the same thing.

.. list-table:: Timing figures of rxeq_slice-fast (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +21.2
     - +257.8
     - +302.8
     - +23.0
     - +12.4
     - +3.1
   * - shift
     - +335.6
     - +499.8
     - +581.4
     - +23.0
     - +14.6
     - +3.1
   * - capture
     - +21.2
     - +257.8
     - +370.3
     - +23.0
     - +12.4
     - +3.1

Clock arrival at the port-facing registers at SS (sign-off's means): dsp_clk 283.3 ps, in_clk
173.1 ps, cfg_clk 281.7 ps; sign-off also records clock_skew 256.9 ps and port_skew 99.2 ps, and its clocks check passes
27 of 27. The insertion and skew per domain against the specification's 350 and 80 ps are the
project's own check below. Cell area 9,446.6 um2 with 1,100.2 um2 of macros, 68,835 placed
cells, 267,850 um of signal wire (M2 98,675, M3 108,322, M4 47,982, M5 6,559, M6 6,205, M7 107),
DRC 0 violations (and 31,578 markers in 17 rules that stock blocks break too, not judged).

Sign-off, mission's grade
-------------------------

In the clean checkout, ``signoff run signoff/rxeq_slice.toml -j 14 --record`` passed every check it
finished (placement, size, structure, design, frozen, parasitics, electrical, slack, corners, grid,
crossings, lvs, equiv, routing, bench 18 of 18, coverage, macros, power, gatesim 24 of 24, drc,
mutants, ir, exceptions, constrained, clocks, sdc, rtl, goals 3 of 3) and was then killed by the
kernel's out-of-memory killer in its faults check, so it wrote no verdict and no figures and the
``make signoff`` invocation ended with an error after the own checks. A ``--release`` run of
rxeq_slice-fast (``-j 6``) had been started beside it and took its share of the 47 GB; that run was
stopped after its bench and gatesim checks failed on the pending items, which a release does not
take.

The mission's sign-off was then run again on the same database from the main checkout
(``signoff run signoff/rxeq_slice.toml --record -j 12``, with build/ pointing at the clean
checkout's build folder): 29 checks pass (lock included) and its faults check failed to run, since
each fault copies the project and, with build/ a link, the copies took the whole build folder and
filled the disk (3 of 27 faults ran, all caught). Its figures went to runs/signoff.csv. The faults
check was run once more in the clean checkout on its own (``signoff run signoff/rxeq_slice.toml
--only faults -j 8``); its result is in the table below.

.. list-table:: Figures of rxeq_slice on run release_2.0's database
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (SS, func and capture)
     - +57.7 ps
   * - Hold slack, worst (FF, every mode)
     - +3.07 ps
   * - bench_samples_per_cycle, bench_block_latency_cycles
     - 1.5, 187 (3 of 3 goals pass)
   * - Coverage
     - 99.78% of lines, 99.32% of branches
   * - Mutants
     - 100% of 30, 100% of 20 in control logic
   * - Power (test=workload, TT, 933.6 ns of steady traffic)
     - 100.6 mW, 53.9 of it the SRAMs (estimate), 10.9 in the clock network
   * - IR drop
     - VSS 1.67% (11.7 mV at u_cd_filter/u_coef_ram1), VDD 1.53% (10.7 mV at u_in_buffer/u_ram_b0)
   * - Faults, run of its own
     - 27 of 27 caught, each fails the bench (``--only faults``, 1,896 s)

Own checks
----------

At the end of the clean checkout's ``make signoff`` (``GRADE=fast``), all pass (OWN CHECKS PASS):

* scripts/clock_insertion.tcl and clock_balance.tcl: insertion at SS at most 304.5 ps (dsp_clk,
  mean 283.6, skew 48.7 ps), cfg_clk 276.6 to 287.5 ps (skew 10.9), in_clk 176.8 to 202.8 ps (skew
  26.0); cfg to dsp and dsp to cfg hold at FF +11.5 and +25.0 ps.
* scripts/capture_timing.tcl at the fast grade: dsp_clk 15,411 endpoints, setup +21.2 ps (SS),
  hold +3.1 ps (FF); in_clk 443 endpoints, +267.3 and +3.3 ps; the OCCs' flops and gate enables
  at least +715.3 ps setup and +16.3 ps hold. No endpoint fails.
* scripts/check_layout.tcl: 56.3% of the L core, SLVT 20.8% of cells (20.6% of cell area), 24
  chains of 323 to 324 flops, 100 non-scan flops each with a listed reason (OCCs, reset
  synchronizers, spare flops).
* scripts/scan_shift_sim.sh: 24 chains, 364 shifts, pass.
* scripts/occ_sim.sh: pass, 300 sessions a channel. In this invocation the bench ran dsp_clk at
  941.176 ps, its built-in period; scripts/occ_sim.sh now takes the period from ``GRADE``, and a
  run at 903.529 ps on the same netlist afterwards passes too (doc/integration.rst, OCC results),
  and fails with ``+capture_gap=2`` (538 errors).
* scripts/xcheck_sim.sh on the RTL and on the routed netlist: pass.
* scripts/lef_pins.py: 262 pins, 295 shapes, 35 of them VDD and VSS straps, equal to release 1.1's
  to the nanometre.

Hand-off views
--------------

``make views`` in the same invocation wrote and read back the GDS, the LEF abstract, Liberty at SS
and FF, the netlist, the SPEF (1,695 drivers unannotated, none with a load), the SDCs of func,
shift and capture at each grade (1,015, 1,015 and 1,031 lines, cfg_clk exactly twice dsp_clk) and
the scan chain description (24 chains, 7,770 flops, 4 lock-up latches). A second build to show that
they rebuild byte for byte was not run.

Not done in this run
--------------------

* A ``make signoff`` of the final commit that ends without error in one invocation, and
  ``signoff run --release`` of rxeq_slice. The clean checkout's invocation ran every step, but its
  mission sign-off was killed as above.
* ``signoff run --release`` of rxeq_slice-fast passes only once the fast grade's workload runs can
  pass, which the locked bench's source rate does not allow.
