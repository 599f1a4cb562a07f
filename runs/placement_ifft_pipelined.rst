placement_ifft_pipelined
========================

The same flow as first_placement on the RTL with the re-pipelined IFFT twiddles and the filter's
Booth products, flow variant ``base``. This is the trial netlist's placed run of record.

.. image:: pictures/placed.png

Synthesis gave 64,851 cells and 9,410 um2 with the nine macros (1,100 um2), 7,704 flops, 96 clock
gates and 25.9% SLVT cells. Placed at the slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - dsp_clk setup
     - in_clk setup
     - cfg_clk setup
     - scan_clk setup
     - Worst hold
   * - func
     - +2.7 ps
     - +508.5 ps
     - +386.4 ps
     - 
     - +25.1 ps
   * - shift
     - +762.3 ps
     - +780.1 ps
     - 
     - +402.8 ps
     - +26.2 ps
   * - capture
     - +2.7 ps
     - +508.5 ps
     - 
     - +435.5 ps
     - +25.1 ps

Worst func paths by class: inside the FFT (twiddle multiply) +2.7 ps, DFE history to the FFE's LMS
sum +14 ps, filter +188 ps, IFFT +192 ps, cfg_clk to dsp_clk +289 ps, dec_* outputs +350 ps, SRAM
outputs +505 ps, in_* inputs +508 ps, in_clk and dsp_clk crossings under their 940 ps bound +795
ps, resets +841 ps. Every period is met, which is inside the 5% (47 ps on dsp_clk) that this stage
asks for, with no margin to spare on two classes.

From ``scripts/check_floorplan.tcl`` on the placed database::

   PASS outline: die 201.744 x 126.090 um (1.600:1), notch 35.0% x 40.0%
   PASS utilization: 49.3% of the L core (8999 um2 of cells, 1100 um2 of macros, core 20474 um2), band 45% to 65%
   PASS keepout_notch: 0 instances reach into the notch
   PASS macro_count: 9 macros (the plan has nine)
   PASS pins_counted: signal pins by side: notch 108 east_below_notch 10 south 57 west 85
   PASS scan_flops: 7677 scan flops with SE on scan_en, 22 plain flops in SCAN_EXCLUDE, 0 otherwise
   CHECK FLOORPLAN PASS

The density map (``pictures/placed_density.png``) shows mostly 55 to 70% bins with three above
70%. Placed cell area over each region's core is 40% in the west third, 48% in the middle third and
40% in the east part, so no region starts above the plan's 54% (design review R15). Global routing
on M2 to M7 had no overflow (usage M2 34%, M3 21%, M4 8%).

``signoff run --early`` on this database::

   PASS  placement    2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   SIGNOFF PARTIAL rxeq_slice (not signed off)

Not checked here: hold at the fast corner in the sign-off modes, IR drop, routing and the abstract.
Chains were not yet stitched in this run. The utilization falls short of 54% because the cell
count fell after the outline was derived; the outline is derived again at RTL freeze.
