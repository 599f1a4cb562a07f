first_signoff
=============

The first whole pass: ``make signoff FLOW_CORES=6 JOBS=6`` in a fresh clone of commit 9cb0e5c,
from synthesis to GDS, then ``signoff run signoff/rxeq_slice.toml`` on the routed database and the
project's own checks. The die is the outline derived at freeze (193.968 x 121.230 um), and the
chains, the clock tree and the ECO-free routing are as the flow makes them.

.. image:: pictures/routed.png

.. image:: pictures/routed_layout.png

The first picture colours the placed cells by unit (input buffer blue, FFT green, filter orange,
IFFT purple, FFE cyan, DFE red, AXI and registers pink and grey), the second is the flow's own
picture of the routed block with its power grid.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (6 threads)
     - Result
   * - synthesis
     - 2 min 43 s
     - 64,842 cells
   * - global placement
     - 5 min 41 s
     - 24 chains of 319 to 320 flops, 53.8% of the L core before repair
   * - clock tree and repair
     - 6 min 34 s
     - 3,326 hold buffers, 15 setup buffers
   * - global route and repair
     - 12 min 32 s
     - no overflow (M2 42%, M3 26%, M4 9%), 169 buffers, 50 hold buffers
   * - detailed route
     - 68 min 58 s
     - 0 markers after five passes, 263,377 um, 647,804 vias
   * - final report and GDS
     - about 8 min
     - DEF, netlist, SPEF and GDS written

Detailed routing converged as in the trial::

   [INFO DRT-0199]   Number of violations = 17899.
   [INFO DRT-0199]   Number of violations = 2075.
   [INFO DRT-0199]   Number of violations = 1097.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

::

   SIGNOFF FAIL rxeq_slice (not signed off): 25 passed; failed: grid, ir, slack, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every function, logic and deck check passed: bench (18 items), coverage (99.77% of lines, 99.29%
of branches), mutants (100% and 100%), gatesim on the synthesized and the final netlist (24 items),
equiv (with scan_en at 0), rtl, structure, crossings, DRC (0 markers) and LVS (metal and vias traced
to the cells' pins, since the kit has no LVS deck). Routing, placement, macros, parasitics,
electrical, clocks, sdc, constrained, exceptions and corners passed. The workload's power is
100.0 mW, of which 53.9 mW is the SRAMs' Liberty and specification figures, 11.0 mW the clock and
1.4 mW leakage.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +6.3 / +27.0
     - +240.4 / +10.4
     - +341.8 / **-2.2**
   * - shift
     - +399.2 / +27.0
     - +543.5 / +15.3
     - +622.0 / +4.0
   * - capture
     - +6.3 / +27.0
     - +240.4 / +15.3
     - +359.7 / +5.6

The worst path of each class:

* setup, dsp_clk (func and capture, SS): ``u_dfe/u_history`` to ``u_ffe/u_update.gen_lane[0].sum[16]``,
  +6.3 ps, the FFE's LMS sum that placement had already named.
* hold, func at FF: ``scan_lockup_23_3/Q`` to ``u_ifft/u_reorder.upper_even[3][7]/SI``, -2.2 ps,
  the one miss of 15,876 endpoints. A lock-up latch on cfg_clk feeds a dsp_clk scan input, and the
  flow, which times that hop at the functional clocks, left it 2 ps short at FF.
* setup, in_clk to dsp_clk (path delay): the Gray slot count into its synchronizer, +600.8 ps
  against the 940 ps bound.

The other three misses come from one cause and one omission:

* grid: ``48 supply pins are on no net of their kind``, the VDD and VSS pins of the 24 new scan_out
  buffers. The stitch step marks each buffer as kept, and global_connect skips a kept instance.
* ir: could not run for the same reason (``the current of scan_out_buffer_6 ... cannot be counted``).
* record: runs/signoff.csv had no row yet, since it is written only by a run with ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - clock insertion and skew
     - FAIL: dsp_clk 288.9 to 359.1 ps (skew 70.3), over 350 ps by 9 ps; cfg_clk 332.7 to 345.0
       (12.2); in_clk 216.5 to 239.5 (23.0)
   * - capture timing
     - PASS: dsp_clk worst setup +6.3 ps at SS, hold +5.6 ps at FF; in_clk +483.1 and +10.5 ps
   * - scan shift
     - PASS: 24 chains of 319 to 320 flops, 360 shifts
   * - OCC simulation
     - PASS
   * - four-state
     - PASS on the RTL (the netlist run was added after this commit)

The clean clone ran the scripts of commit 9cb0e5c, so the layout check and the netlist four-state
run, which came later, are not in this record. The trial tree's insertion of 423 ps fell to 359 ps
once routed with extracted parasitics and the OCC gates as ICGx4. The flow's own drop analysis in
the final report reads 47 mV on VDD (7.5%) with its default sources and activity, in one bin beside
the FFT delay SRAM on the north edge. That figure is not sign-off's, which could not run.

The fixes went into later commits: the stitch step now joins each new buffer to VDD and VSS
itself, and an ECO stage (flow/eco.tcl) works on the routed database (run eco_signoff).
