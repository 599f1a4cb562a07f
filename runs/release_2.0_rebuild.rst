release_2.0_rebuild
===================

Release 2.0 rebuilt and signed off from a clean checkout of commit 16fefc5 by one invocation,
``make signoff FLOW_CORES=10 JOBS=12`` (a fresh clone under /var/cache with an empty build folder,
started 03:53). Beside it ran only the views and own checks of an earlier build (04:00 to 04:25,
during placement and the clock tree) and, from 06:58, the release run below. Run
release_2.0 had built the same layout in one invocation, but its mission sign-off was killed for
memory in faults, its checkout moved during detailed routing, and later commits changed the OCC
bench, the own checks and the documents. This run answers those.

The invocation ended without error::

   SIGNOFF OPEN rxeq_slice-fast (not signed off): 22 passed; open: bench, coverage, mutants, gatesim,
         power, ir, goals; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS rxeq_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   OWN CHECKS PASS
   MAKE SIGNOFF EXIT 0 after 11587 s

Lock is not applicable in a checkout without the locked limits beside it. The main checkout's runs
pass it.

Flow
----

.. list-table:: Wall time at 10 threads
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Ended
   * - Synthesis
     - 03:56:36
   * - Floorplan, macros, taps, grid
     - 03:58:29
   * - Global placement, scan stitching, repair, spare cells, detailed placement
     - 04:13:16
   * - Clock tree and post-tree repair
     - 04:18:24
   * - Global route and repair
     - 04:26:24
   * - Detailed route
     - 05:03:42
   * - Fill, final report, GDS
     - 05:07:24
   * - ECO stage
     - 05:12:45
   * - Hand-off views, each read back
     - 05:19:20
   * - ``signoff run signoff/rxeq_slice_fast.toml --record``
     - 06:06:57
   * - ``signoff run signoff/rxeq_slice.toml --record``
     - 06:55:34
   * - Own checks
     - 07:06:07

The database is run release_2.0's. Detailed route went 19,777, 2,317, 1,446, 49 and 0 violations.
The ECO stage made the same four balance swaps of the cfg delay buffers (gaps 20.7, 12.8, 5.1 and
-2.8 ps). Both sign-off runs wrote runs/signoff.csv equal to the committed file, byte for byte, so
every recorded figure of release 2.0 stands (setup +21.2 ps at the fast grade and +57.7 ps at the
mission's, hold +3.07 ps at FF, power 100.6 mW, IR 1.67%).

Sign-off
--------

rxeq_slice (mission's grade), every check::

   PASS  placement 4, size 2, structure 7, grid 7, frozen 4, design 14, parasitics 3,
         electrical 19, slack 54, corners 14, lvs 7, constrained 26, clocks 27, exceptions 3,
         sdc 35, equiv 6, crossings 9, coverage 3, bench 18, macros 15, routing 6, drc 3,
         gatesim 24, mutants 2, power 6, ir 2, rtl 7, goals 3, faults 27 (1,443 s)

rxeq_slice-fast is open on its pending rows only, each of which stops on the locked bench's three
workload runs (1.4391 samples a cycle at the fast grade): bench 15 of 18, gatesim 18 of 24,
coverage 1 of 2, mutants 0 of 1, power and ir 0 of 1, goals 1 of 3. Its other 22 checks pass,
faults 27 of 27 among them.

Own checks
----------

Every own check passes at the fast grade, with the figures of run release_2.0 and, for the new
scan enable check, those of run scan_enable_timing::

   group                   sinks    min_ps   mean_ps    max_ps   skew_ps
   cfg_clk                   105     276.6     281.4     287.5      10.9
   dsp_clk                  7556     255.8     283.6     304.5      48.7
   in_clk                    134     176.8     181.2     202.8      26.0
   CHECK CLOCKS PASS
   BALANCE SS  cfg_clk to dsp_clk, worst setup slack 213.4 ps, worst hold slack 75.3 ps
   BALANCE FF  cfg_clk to dsp_clk, worst setup slack 527.9 ps, worst hold slack 11.5 ps
   CAPTURE SS dsp_clk | setup: 15411 endpoints, worst 21.2 ps, 0 failing | hold: 15411 endpoints, worst 23.0 ps, 0 failing
   CAPTURE FF dsp_clk | setup: 15411 endpoints, worst 370.3 ps, 0 failing | hold: 15411 endpoints, worst 3.1 ps, 0 failing
   CAPTURE FF in_clk | setup: 443 endpoints, worst 522.8 ps, 0 failing | hold: 443 endpoints, worst 3.3 ps, 0 failing
   SCAN ENABLE dsp_clk   7631 enables, fall arrives  147.3 to  637.4 ps, bound  1807.1 ps less the setup time, 0 failing
   SCAN ENABLE in_clk     128 enables, fall arrives  197.0 to  491.5 ps, bound  3200.0 ps less the setup time, 0 failing
   SCAN ENABLE scan_clk   106 enables, fall arrives  449.9 to  639.3 ps, bound 10000.0 ps less the setup time, 0 failing
   CHECK LAYOUT PASS
   SCAN PASS: 24 chains of 323 to 324 flops, 364 shifts
   OCC dsp: first capture pulse at least 2719.558 ps (3.01 cycles) after scan_en fell
   OCC SIM PASS
   XCHECK PASS (RTL), XCHECK PASS (routed netlist)
   LEF PINS PASS (262 pins, 295 shapes, 35 of them VDD and VSS straps, equal to the nanometre)

The OCC simulation ran at the fast grade's 903.529 ps in this invocation. Its shortest time from
scan_en's fall to the first capture pulse, 3.01 cycles, bears out the three cycles on which the
scan enable check's bound of two rests.

Hand-off views
--------------

Every view of this run was compared with the views of a second build of commit 1faaddb, whose flow
inputs are the same (run scan_enable_timing's database, built earlier the same day in another clean
clone at 10 threads). The netlist, LEF, both Liberty views, the six SDCs, the scan chain
description and every log are equal byte for byte. The GDS is equal once the BGNLIB and BGNSTR
timestamps are set aside, and the SPEF differs only in its ``*DATE`` line. No view names a path of
the machine.

Release
-------

``signoff run signoff/rxeq_slice.toml --release -j 8 --out build/signoff/release`` ran in the same
checkout from 06:58, beside the own checks for their last eight minutes, and ended after 3,858 s::

   PASS  faults       27 of 27 items passed, 1657 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rxeq_slice: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every check of the record run passed again, and the record check compared the 20 figures with
runs/signoff.csv.

Not done
--------

* ``signoff run signoff/rxeq_slice_fast.toml --release`` was not run again. A release takes no
  pending row, so it fails on bench and gatesim as in run release_2.0.
