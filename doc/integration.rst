Integration notes
=================

``rxeq_slice`` is a hard block that the chip places 32 times per wavelength, each copy beside the
coefficient manager that it shares with three other slices. These notes give what the chip team
needs to place, clock, reset, test and power it. The block is not signed off yet (its open items
are in the README). Each figure below names the run that made it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - The routed block
   * - LEF abstract
     - The L-shaped outline with the notch free, signal pins on their edges, M9 power straps as pins
   * - Liberty
     - Timing models at SS and FF in functional mode, each written in a session with that corner
       alone, so that the fast view keeps its own clock-to-output. They carry no OCV derate, and the
       scan ports have no arcs, so shift and capture at the top need the netlist, SPEF and SDC
   * - Netlist
     - The scan-inserted final netlist
   * - SPEF
     - Parasitics of the final layout
   * - SDC
     - One file each for func, shift and capture, as read at SS
   * - OCC results
     - The zero-delay netlist simulation of both OCCs and the capture-mode timing report

Clocks
------

dsp_clk (1,062.5 MHz) and cfg_clk (531.25 MHz) come from the chip PLL, cfg_clk as its divide-by-two.
Their rising edges must be aligned at the block's pins, because the AXI slave and the register file
are timed as one synchronous 2:1 system from those pins. Skew between the two pins eats directly
into the slack of those paths. in_clk
(625 MHz) comes from the field-reconstruction block with the input stream and is asynchronous to
both. scan_clk (100 MHz) comes from the tester. The PLL and in_clk must run in every mode and during
reset.

Each domain's insertion delay from its clock port, through the OCC where there is one, is at most
350 ps at SS to match the neighbour slices, and its skew is at most 80 ps. The cfg_clk tree is
balanced to the dsp_clk tree. On the routed block (run first_signoff) the insertion is 289 to
359 ps on dsp_clk, 333 to 345 ps on cfg_clk and 217 to 240 ps on in_clk, with skews of 70, 12 and
23 ps. dsp_clk misses the insertion limit by 9 ps, which is an open item.

The AXI ports are timed against cfg_clk, so the coefficient manager must launch and capture them on
cfg_clk (or its phase) at the boundary, not on dsp_clk.

Port budgets
------------

Port delays count from the mean arrival of the clock at the block's port registers, not from the
clock pin. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Ports
     - Clock
     - Outside, in
     - Outside, out
     - Left inside after setup uncertainty
   * - in_valid, in_data, in_last
     - in_clk
     - 720 ps
     -
     - 832 ps
   * - in_ready
     - in_clk
     -
     - 800 ps
     - 752 ps for the register, the reset gate and the output buffer
   * - dec_*
     - dsp_clk
     -
     - 380 ps
     - 533 ps
   * - cfg_* (func)
     - cfg_clk
     - 940 ps
     - 940 ps
     - 886 ps each way
   * - Other ports, every mode
     - Their clock
     - 30% of period
     - 30% of period
     - 70% of the period less uncertainty

940 ps in and 940 ps out add to 1,880 ps, more than the 1,826 ps that a cfg_clk period leaves after
uncertainty, so no AXI output depends combinationally on an AXI input. In func and capture, scan_in
and scan_out are timed against the clock of their chain's head or tail. scan_mode and the
scan_pulses ports are static in a test session and are constrained with a bound.

Resets
------

dsp_rst_n, in_rst_n and cfg_rst_n are independent and may be asserted asynchronously. Each is
synchronized on both edges inside the block and takes effect two clock edges after it changes. The
pins must meet the minimum low time in the interface specification. A reset of one domain alone is
safe at any time. Its effect at the ports and registers, and what the other domains see, is given
in the interface specification. The coefficient manager's AXI master must be reset together with
cfg_rst_n, because a transfer in flight is lost on the block's side. The input source is not reset
with the slice, and the in_last rule realigns it. In scan_mode each reset pin drives its domain
directly, so the tester controls the resets.

Test
----

The scan ports (scan_clk, scan_en, scan_mode, scan_in[23:0], scan_out[23:0], scan_pulses_dsp[1:0],
scan_pulses_in[1:0]) are on the south edge. The block has 24 scan chains for the tester's channels,
305 or 306 flops each on the stitched placed netlist. Both OCCs depend on the tester rules in the
specification's test section. Any chip logic between the tester pins and the block must keep those
rules at the block's pins, in particular the order of scan_mode, scan_en and scan_clk edges and the
quiet scan_clk period around each scan_mode and scan_en edge. scan_mode and scan_en must be low in
func. While scan_mode is high the block's functional outputs carry no meaning.

The cfg domain's clock mux switches on the raw scan_mode while cfg_clk runs, so entering or leaving
test mode can cut a cfg_clk pulse. The chip must therefore assert cfg_rst_n after leaving test mode,
before the coefficient manager's first AXI transfer.

Outline and pins
----------------

The outline is a 1.6:1 rectangle less its northeast corner (35% of the width by 40% of the height),
where the coefficient manager sits. Sized from the first synthesis for 54% utilization, the die is
201.744 x 126.090 um with a 70.6 x 50.4 um notch, and the placed design fills 49.3% of its L-shaped
core (runs first_synthesis and placement_ifft_pipelined). The outline is derived again at RTL freeze
and locked then, so these figures may still change.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Ports
   * - West, mid-height
     - in_clk, in_rst_n, in_valid, in_ready, in_data, in_last
   * - East, below the notch
     - dec_valid, dec_symbol, dec_reliability, dec_last
   * - Notch inner edges, near the inner corner
     - cfg_clk, cfg_rst_n and the AXI ports
   * - South
     - dsp_clk, dsp_rst_n, scan ports

Signals use M1 to M7 inside the block. M8 and M9 carry its power mesh, and its M9 straps are the
power pins. The chip routes no signals over the block.

IR drop
-------

The block's limit is a static drop of 3% per rail, counted from its M9 power pins to the cells, at
the power of the workload run with 1.5 mW for each 32x46 macro and 2.5 mW for the snapshot SRAM
(14.5 mW for the macros). The drop of the chip's grid down to those pins adds to it, so the chip's
budget for that grid is its total budget less the block's 3%. The chip grid must join the block's
M9 straps at their pitch and offset in the LEF.

The workload's power is 100.0 mW at TT (run first_signoff), of which 53.9 mW is the macros' as their
Liberty views and the figures above give it. At that power the static drop inside the block is
3.02% on VDD and 3.11% on VSS, at the FFT delay SRAM and at a coefficient SRAM, over the 3% limit
(run eco_signoff). This is an open item.
