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

Placed timing of this database at SS, wires estimated from placement, ideal clocks
(``flow/timing_report.tcl``)::

   mode func
   clock dsp_clk   setup WNS -5.5 ps, TNS -5.6 ps over 2 endpoints; hold WNS 2.0 ps
   clock in_clk    setup WNS 507.6 ps, TNS 0.0 ps over 0 endpoints; hold WNS 28.8 ps
   clock cfg_clk   setup WNS 297.6 ps, TNS 0.0 ps over 0 endpoints; hold WNS 24.9 ps
   mode shift
   clock scan_clk  setup WNS 303.8 ps, TNS 0.0 ps over 0 endpoints; hold WNS 2.0 ps
   mode capture
   clock dsp_clk   setup WNS -5.5 ps, TNS -5.6 ps over 2 endpoints; hold WNS 2.0 ps

   u_fft/u_twiddle2_lower.g_forward.product_common[24]$_DFF_P_/D  879.19  884.64   -5.45 (VIOLATED)
   u_ffe/u_update.gen_lane[5].sum[16]$_DFF_P_/D                   879.81  879.97   -0.16 (VIOLATED)

Against the run without chains (placement_ifft_pipelined) dsp_clk went from +2.7 to -5.5 ps, inside
the 47 ps (5%) that this stage allows, and the worst hold fell from +25 to +2 ps on the new shift
paths. The two failing endpoints are the FFT's forward twiddle multiply and the FFE's LMS sum, the
same two classes that had the least margin before; both are for the RTL at the next timing round.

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
