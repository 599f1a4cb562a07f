fast_placement
==============

The placement of release 2.0's layout, from run release_2.0: one ``make signoff FLOW_CORES=10
JOBS=14`` in a clean checkout of commit 2c6e9d4 (record release_2.0). The flow runs at the fast
grade (``GRADE=fast``, flow/config.mk's ``ABC_CLOCK_PERIOD_IN_PS = 903``) from synthesis on.

.. image:: pictures/fast_placed.png

Units by colour: input buffer blue (west, beside its four SRAMs), FFT green (northwest), dispersion
filter orange (north middle, against the notch's coefficient SRAMs), IFFT purple (southwest and
south), FFE cyan (east), feedback equalizer red (southeast), snapshot yellow, AXI slave pink (on the
notch's edge), registers grey, OCCs white (by their clock pins).

Floorplan
---------

The outline, the pins, the macro places and the M8 and M9 grid are release 1.1's, since the block
is a drop-in for it (review finding F3): the die is 193.968 x 121.230 um less its northeast notch,
and ``signoff run --early`` and sign-off's frozen check compare the outline, ports, pins and pin
order with the DEF that flow/reference_def.tcl wrote from release 1.1's database. What-if timing of
release 1.1 at the fast grade (record whatif_fast) put every failing endpoint inside u_ffe and u_fft
and found logic depth the first cause in every class; the one class that crosses units (u_dfe's
history into u_ffe's LMS update) spent 2 to 6 ps on the crossing hop. The fixes were therefore made
in the RTL and synthesis (the LMS error registered per FFE lane, Booth multipliers, scan flops that
repair may size), and the floorplan was kept:

* The FFE's update lanes and the feedback equalizer's history already sit side by side in the east
  part (cyan beside red above), and no placement change was needed once the error register moved
  into each lane.
* No class called for the IFFT's turn at the notch: its path from the filter into the IFFT kept
  +126.4 ps at the fast grade in run whatif_fast. Placement stays as run placement_ifft_pipelined
  chose it.
* The SRAMs keep their places (each checked below). The grid from M1 to M7 and the clock tree's
  settings are unchanged; the clock tree is judged in record release_2.0.

Two things were added to placement in release 2.0. Spare cells (flow/spare_cells.tcl, in the
detailed placement hook): 78 groups, 936 cells, 88.7 um2, 1.01% of the standard-cell area, spread
in 10.8 um bins in proportion to the logic. And a bound of 80 pins a net in the placement stage's
repair (flow/resize.tcl), which builds the scan_en tree: the first build of 2.0 at commit bc0a179
had one scan_en leaf of 150 SE pins whose routed slew sign-off read at 348 ps (SS) and 351 ps (FF)
against 320 ps, where the placement estimate had 166 ps. With the bound, repair inserted 340
buffers in 5 nets (the first build: 119 in 2).

Placement figures
-----------------

``scripts/check_floorplan.tcl`` on the placed database (3_place.odb) of run release_2.0::

   PASS outline: die 193.968 x 121.230 um (1.600:1, DIE_HEIGHT 121.23), notch 35.0% x 40.1%
   PASS utilization: 53.6% of the L core (9017 um2 of cells, 1100 um2 of macros, core 18873 um2), band 45% to 65%
   PASS keepout_notch: 0 instances reach into the notch
   PASS keepout_halo: 0 cells within the 1.08 x 1.08 um macro halos
   PASS macro_count: 9 macros (the plan has nine)
   PASS pins_counted: signal pins by side: notch 108 east_below_notch 10 south 57 west 85
   PASS scan_flops: 7770 scan flops with SE on scan_en, 22 plain flops in SCAN_EXCLUDE, 78 spare flops, 0 otherwise
   PASS scan_clock_gates: 95 inferred clock gates, 0 with SE off scan_en
   PASS scan_chains: 7770 of 7770 scan flops on 24 balanced chains with lock-up latches at domain changes
   CHECK FLOORPLAN PASS

(The nine macro lines and nine pin-zone lines, all PASS, are left out here.)

Timing of the placed database at SS in func mode at the fast grade, ideal clocks, wires estimated
from placement (flow/timing_report.tcl with ``GRADE=fast``)::

   clock dsp_clk   setup WNS -32.0 ps, TNS -320.6 ps over 26 endpoints; hold WNS 2.4 ps
   clock in_clk    setup WNS 284.4 ps, TNS 0.0 ps over 0 endpoints; hold WNS 29.1 ps
   clock cfg_clk   setup WNS 282.9 ps, TNS 0.0 ps over 0 endpoints; hold WNS 24.9 ps

The 26 failing endpoints are the FFE's LMS sums and the FFT's forward twiddle products, the two
classes of run whatif_fast. The worst path, 25 cells of the LMS multiply-add from the symbol 15
back (u_ffe/earlier) into u_ffe/u_update.gen_lane[5].sum[16], arrives at 884.5 ps against 852.5
ps required, 693 ps of it in logic after the flop's 121.8 ps clock-to-Q. This stage's estimate
has no clock tree and no repair; the tree stage's repair brought dsp_clk to +0.18 ps on the flow's
own constraints, and the routed figures are in record release_2.0.

The density map:

.. image:: pictures/fast_placed_density.png

Mostly 55 to 70% bins (yellow) over the FFT, the filter and the IFFT, a few above 70% (red), and
lower density along the edges and the SRAM pin zones. Global routing then had no overflow (record
release_2.0).
