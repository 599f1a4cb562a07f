eco_buffer_trial
================

The ECO stage mends a hold miss first by a threshold-voltage swap and only then by hold buffers,
which need a new route. That buffer path stopped once in eco_signoff's first attempt with
DRT-1231. This trial forced the path on a copy of first_signoff's routed base database (4
threads, started with 42 GB of memory free) to show it routing clean. It did not finish, and the
buffer path stays a known limit of the stage.

A scratch copy of flow/eco.tcl counted any hold slack under a margin of 10 ps as a miss, and on
DRT-1231 destroyed the wires of the nets that the error names and routed again, at most three
times. Neither change is in the repository. The swap came first, then repair::

   ECO: scan_lockup_23_3 DLLx3_ASAP7_75t_SL -> DLLx3_ASAP7_75t_R
   ECO: 1 swaps, setup 6.3 ps, hold 5.6 ps, repair and routing follow
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   ECO: 636 nets touched (500 beside new or moved cells), 499 wires removed

The first route took 7:41 for pin access and 23 to 25 minutes an iteration (2,387 then 669
violations), and 90% into its third iteration it stopped::

   [ERROR DRT-1231] Pin u_cd_filter/active_bank$_SDFF_PP0_/SI does not have access point
   ECO: DRT-1231 on 1 pins, wires of 1 nets removed, routing again

The second route got past that point with no further DRT-1231, but converged slowly (2,980, 1,262
and 1,239 violations after three iterations, 22.8 GB at the peak), and it was stopped in its
fourth iteration after 2 hours 20 minutes in all, so that the machine's memory stayed free for
closure_signoff's own detailed route. No database was written.

So the retry passes one DRT-1231, but each retry repeats the whole detailed route, and with 500
neighbour nets ripped up the route converges far more slowly than a routed block needs. A clean
ECO route with buffers is not shown. In closure_signoff and release_signoff the stage needed no
buffer and no route.
