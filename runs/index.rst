Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty, in func mode unless a record says otherwise. Area is
the cell area with macros. Overflow and DRC counts stay empty until a run reaches global and
detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 10 10 8 16

   * - Run (record)
     - Stage reached
     - dsp_clk WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `first_synthesis <first_synthesis.rst>`_
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,302
   * - `first_placement <first_placement.rst>`_
     - placement
     - -121.4
     - -12,275
     - +26.3
     - 
     - 
     - 10,302 (synthesis)
   * - `placement_ifft_pipelined <placement_ifft_pipelined.rst>`_
     - placement
     - +2.7
     - 0
     - +26.2
     - 
     - 
     - 10,099 (9,000 cells + 1,100 macros)
   * - `trial_clock_tree <trial_clock_tree.rst>`_
     - clock tree
     - -3.3
     - -3.3
     - +28.1
     - 
     - 
     - +1.8% hold buffers
   * - `stitched_placement <stitched_placement.rst>`_
     - placement with chains
     - -5.5
     - -5.6
     - +2.0
     - 0 (trial global route)
     - 
     - 10,154
   * - `trial_route <trial_route.rst>`_
     - detailed route (final report stopped)
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
   * - `first_signoff <first_signoff.rst>`_
     - GDS and sign-off (FAIL: grid, ir, slack, record)
     - +6.3
     - 0
     - -2.2 (func, FF)
     - 0
     - 0 (router and DRC)
     - 10,637 (9,537 cells + 1,100 macros)
   * - `eco_signoff <eco_signoff.rst>`_
     - ECO on first_signoff and sign-off (FAIL: ir)
     - +6.3
     - 0
     - +4.0 (shift, FF)
     - 
     - 0 (router and DRC)
     - 10,713 (9,613 cells + 1,100 macros)
   * - `grid_probe <grid_probe.rst>`_
     - static IR analysis of candidate grids on eco_signoff's route, global route of the chosen grid
     - 
     - 
     - 
     - 0 (trial global route)
     - 
     - 
   * - `clock_port_trial <clock_port_trial.rst>`_
     - clock tree (dsp_clk 341.7 ps estimated, 299.9 ps routed in closure_signoff)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `flow_lockup_exception <flow_lockup_exception.rst>`_
     - clock tree, flow SDC with and without the lock-up latch exception
     - +0.4 (was -95.8)
     - 0
     - +10.0 (was -15.2)
     - 
     - 
     - 
   * - `reader_reset <reader_reset.rst>`_
     - synthesis, four-state runs, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `eco_buffer_trial <eco_buffer_trial.rst>`_
     - ECO buffer path on a copy (stopped in detailed route)
     - 
     - 
     - 
     - 
     - 1,239 (router, iteration 3)
     - 
   * - `closure_signoff <closure_signoff.rst>`_
     - GDS, ECO, views and sign-off (FAIL: stale pending row of ir only)
     - +12.8
     - 0
     - +0.8 (shift, FF)
     - 0
     - 0 (router and DRC)
     - 10,603 (9,503 cells + 1,100 macros)
   * - `release_signoff <release_signoff.rst>`_
     - sign-off and own checks on closure_signoff's database (SIGNOFF PASS)
     - +12.8
     - 0
     - +0.8 (shift, FF)
     - 0
     - 0 (router and DRC)
     - 10,603 (9,503 cells + 1,100 macros)
   * - `release_1.0 <release_1.0.rst>`_
     - ``signoff run --release`` at 4de7d9e (SIGNOFF PASS, record 20 of 20)
     - +12.8
     - 0
     - +0.8 (shift, FF)
     - 0
     - 0 (router and DRC)
     - 10,603
   * - `bench <bench.rst>`_
     - RTL bench, mutants, coverage (all pass)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `rebuild_determinism <rebuild_determinism.rst>`_
     - two builds of one commit to global route, compared stage by stage (first difference at
       3_3, fixed)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - `rebuild_signoff <rebuild_signoff.rst>`_
     - sign-off and own checks on the 1.0 database that make builds now (SIGNOFF PASS)
     - +21.2
     - 0
     - +0.6 (shift, FF)
     - 0
     - 0 (router and DRC)
     - 10,679 (9,579 cells + 1,100 macros)
   * - `liberty_clock_arcs <liberty_clock_arcs.rst>`_
     - clock arrivals against the Liberty model's clock tree arcs, rebuilt 1.0 database
     - 
     - 
     - 
     - 
     - 
     - 
   * - `control_bench <control_bench.rst>`_
     - release 1.1 bench, coverage and mutants on the patched RTL (all pass)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `control_trial <control_trial.rst>`_
     - release 1.1 ECO edit and route on a copy of the 1.0 database (three incremental
       attempts stopped; a full reroute routed clean in a scratch folder)
     - 
     - 
     - 
     - 
     - 563 (router, iteration 1)
     - 
   * - `control_signoff <control_signoff.rst>`_
     - release 1.1 ECO as make builds it: held-net route, Vt repair, sign-off and own checks
       (SIGNOFF OPEN: 29 checks pass, routing open on two markers)
     - +20.4
     - 0
     - +3.5 (shift, FF)
     - 0
     - 2 (sign-off's routing check), DRC 0
     - 10,689 (9,589 cells + 1,100 macros)
   * - `control_route_rounds <control_route_rounds.rst>`_
     - tries on round 10's database of control_signoff to remove its two corner-spacing markers
       (a 0.25 um release then plain rounds routed clean; the others stopped)
     - 
     - 
     - 
     - 
     - 0 markers (one try)
     - 
   * - `control_release <control_release.rst>`_
     - release 1.1 ECO as make builds it, route clean in 13 rounds (296 nets), Vt repair, sign-off
       and own checks (SIGNOFF PASS)
     - +20.4
     - 0
     - +3.5 (shift, FF)
     - 0
     - 0 (sign-off's routing check), DRC 0
     - 10,689 (9,589 cells + 1,100 macros)
   * - `clean_rebuild <clean_rebuild.rst>`_
     - clean checkout: release 1.0 and the release 1.1 ECO rebuilt byte for byte, make signoff
     - 
     - 
     - 
     - 
     - 
     - 
   * - `whatif_fast <whatif_fast.rst>`_
     - release 1.1's routed database timed at the fast grade, unchanged (32 endpoints fail at SS,
       none in hold), with an SLVT trial
     - -16.2
     - -259.8
     - +2.6 (shift, FF)
     - 
     - 
     - 10,689 (release 1.1)
   * - `adm_bench <adm_bench.rst>`_
     - admission re-aligned with the free count (F1): locked bench at both grades, input buffer unit
       bench over r = 1.6999 to 1.84
     - 
     - 
     - 
     - 
     - 
     - 
   * - `rate_bench <rate_bench.rst>`_
     - the rate bench's four runs: at 1 ps it ran the mission's grade at 942 ps (199.2 cycles); at
       1 fs 196.0 cycles at r = 1.7, 1.5000 samples a cycle at both grades
     - 
     - 
     - 
     - 
     - 
     - 
   * - `fast_placement <fast_placement.rst>`_
     - placement of release 2.0 at the fast grade (release 1.1's floorplan, spare cells, scan_en
       leaves of at most 80 pins), ideal clocks
     - -32.0
     - -320.6
     - +2.4
     - 
     - 
     - 10,117 (9,017 cells + 1,100 macros)
   * - `release_2.0 <release_2.0.rst>`_
     - release 2.0's layout from a clean checkout: route, ECO (balance swaps only), views, sign-off
       of both grades (fast OPEN on the locked bench's workload runs), own checks
     - +21.2 (fast), +57.7 (mission)
     - 0
     - +3.07 (FF)
     - 0
     - 0
     - 10,547 (9,447 cells + 1,100 macros)
   * - `scan_enable_timing <scan_enable_timing.rst>`_
     - scan_en's fall at every scan enable of release 2.0's routed database (rebuilt) at SS: latest
       637.4 ps on dsp_clk against 1.807 ns less setup, 1,109.8 ps to spare; no layout change
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release_2.0_rebuild <release_2.0_rebuild.rst>`_
     - one make signoff of commit 16fefc5 from a clean checkout: the same database and recorded
       figures as release_2.0, rxeq_slice SIGNOFF PASS, rxeq_slice-fast OPEN on the locked bench's
       workload runs, own checks pass, views equal to a second build
     - +21.2 (fast), +57.7 (mission)
     - 0
     - +3.07 (FF)
     - 0
     - 0
     - 10,547 (9,447 cells + 1,100 macros)
