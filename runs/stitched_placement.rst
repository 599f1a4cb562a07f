stitched_placement
==================

The flow through global placement as CI runs it (``make check`` from a clean clone, eight
threads), on the RTL of the second bench round, with the scan chains stitched after global
placement. It took 34 minutes with the bench, the early sign-off run and the floorplan check.

The first attempt at this stage, in a trial run, showed why the placed database needs its
supplies checked. ``scripts/check_floorplan.tcl`` failed on it::

   FAIL supplies: 196 supply pins off their supply net: load_slew7665/VDD load_slew7665/VSS wire7664/VDD wire7664/VSS load_slew7660/VDD
   CHECK FLOORPLAN FAIL (1 failed)

These were buffers that placement's repair had added after the grid was built. The detailed
placement hook now runs ``global_connect`` first, and the same database then passes.

From the CI run::

   scan: 4 lock-up latches, 1943 scan flops behind clock gates, 0 gates moved to scan_en
   chain  0  length  320  latches 2  domains dsp,in,dsp
   chain 23  length  319  latches 2  domains dsp,cfg,dsp
   PASS scan_chains: 7677 of 7677 scan flops on 24 balanced chains with lock-up latches at domain changes
   PASS utilization: 49.6% of the L core (9054 um2 of cells, 1100 um2 of macros, core 20474 um2), band 45% to 65%
   PASS supplies: 0 supply pins off their supply net
   PASS macro_legal: 9 macros, 0 illegal
   CHECK FLOORPLAN PASS

   PASS  placement    2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   figures: timed_endpoints=47904 exceptions=19 excepted_endpoints=3060 max_delays_ns=0.94
   SIGNOFF PARTIAL rxeq_slice (not signed off)

The chains hold 319 or 320 flops each, and only chains 0 and 23 change domain, through two
lock-up latches each. With the chains stitched, the early run times the scan ports against their
chain heads' and tails' clocks (design review R10) and still finds nothing unconstrained.

A trial of the later stages on this flow reached global routing with no overflow (M2 38%, M3 24%,
M4 9%), but its repair stalled at -72 ps on 3,675 scan-enable pins, because the flow SDC bounded
scan_en by one dsp_clk period. The OCCs give their first capture pulse two periods after scan_en
falls, so the flow SDC now bounds it by 1,880 ps; the sign-off SDCs are unchanged. With that
bound, global-route repair ended at -66 ps on shift paths into the AXI slave's scan inputs, which
the flow times at the functional clocks and the shift-mode SDC times at scan_clk. Not checked
here: placed timing of this exact database (the CI run does not report it), hold at the fast
corner, and routing.
