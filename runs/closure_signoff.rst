closure_signoff
===============

``make signoff FLOW_CORES=10 JOBS=8`` in a fresh clone of commit 98098da, with build/ a link to an
empty folder: synthesis to GDS, the ECO stage, the hand-off views, ``signoff run --record`` and
the project's own checks. During detailed routing the clone was moved on to commit 8d9dc12, which
changed only the bench, the specification and a run record, none of them read by the flow, so the
bench, mutants and the later steps ran on the new bench. It is the first pass with the new grid
over the SRAMs (grid_probe), the unbuffered clock ports (clock_port_trial), the reset of the
reader's acknowledge (reader_reset) and the lock-up latch exception of the flow
(flow_lockup_exception).

.. image:: pictures/routed.png

.. image:: pictures/routed_layout.png

The first picture colours the cells by unit (input buffer blue, FFT green, filter orange, IFFT
purple, FFE cyan, DFE red, AXI and registers pink and grey). The second shows M4 to M9 of the GDS
(flow/grid_picture.py): M9 straps in red and M8 in orange every 10.8 um, and the denser M5 to M7
over the SRAMs.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Stage
     - Time (s)
     - Peak (MB)
     - Result
   * - synthesis
     - 198
     - 866
     - 64,750 cells
   * - floorplan, grid, placement
     - 472
     - 1,740
     - global placement 266 s
   * - clock tree and repair
     - 341
     - 2,130
     - setup +0.7 ps, 2,982 hold buffers, hold +10.0 ps (flow SDC, estimates)
   * - global route and repair
     - 579
     - 2,762
     - overflow 0 on every layer, setup -0.0 ps, 91 hold buffers
   * - detailed route
     - 2,964
     - 22,792
     - 0 violations, 0 antenna violations
   * - fill, final report, GDS
     - 239
     - 2,879
     -
   * - ECO stage's final report and GDS
     - 233
     - 2,530
     - no change by the ECO

The ECO stage found nothing to mend and touched no wire::

   before slow setup worst     12.8 ps, 0 endpoints failing, TNS 0.0 ps
   before fast hold  worst      2.4 ps, 0 endpoints failing, TNS 0.0 ps
   before pins over the slew limit 0, over the capacitance limit 0 (either corner)
   ECO: 0 swaps, setup 12.8 ps, hold 2.4 ps, no routing change

Sign-off
--------

::

   FAIL  ir           2 of 3 items passed, 1730 s
           fail pending/*: nothing fails under the pending row rxeq_slice:ir: remove the row
           note: static, with ideal supplies: VSS over its 18 pin shapes on M9; VDD over its 17 pin shapes on M9
   SIGNOFF FAIL rxeq_slice (not signed off): 27 passed; failed: ir; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every check passed. The one failure is the pending row of the IR drop, which the run found stale:
the drop is now 1.67% (11.7 mV) against 3%. The row was removed (commit 2ef7fc1), and the next run,
release_signoff, repeats sign-off on this database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - eco_signoff
     - closure_signoff
   * - static IR drop, worst of VDD and VSS
     - 3.11%
     - 1.67% (11.7 mV)
   * - setup, SS, func and capture
     - +6.3 ps
     - +12.8 ps
   * - hold, worst mode and corner
     - +4.0 ps (shift, FF)
     - +0.8 ps (shift, FF); func and capture +2.4 ps at FF
   * - dsp_clk insertion min / mean / max, skew (SS)
     - 288.9 / 322.8 / 359.1, 70.3 ps
     - 248.7 / 269.2 / 299.9, 51.2 ps
   * - in_clk and cfg_clk max (SS)
     - 239.5, 345.0 ps
     - 201.9, 304.3 ps
   * - cells, synthesized / placed
     - 64,842 / 69,186
     - 64,750 / 68,823
   * - utilization of the L core, routed
     - 56.8%
     - 56.6%
   * - SLVT share of cells
     - 21.4%
     - 21.4%
   * - power at TT on the workload (macros, clock, leakage)
     - 100.0 mW (53.9, 11.0, 1.4)
     - 99.7 mW (53.9, 10.7, 1.4)
   * - detailed routing, DRC
     - 0, 0
     - 0, 0

The hold margin in shift mode at FF fell from 4.0 to 0.8 ps. The ECO stage reads func mode only, so
it did not see it. It is positive, and no change was made for it.

Own checks
----------

::

   CHECK CLOCKS PASS
   BALANCE PASS (SS and FF)
   CAPTURE TIMING PASS
   CHECK LAYOUT PASS
   SCAN PASS: 24 chains of 319 to 320 flops, 360 shifts
   OCC SIM PASS
   XCHECK PASS (RTL)
   XCHECK PASS (routed netlist)
   OWN CHECKS PASS

The four-state run of the routed netlist now passes. It still shows 168 samples with an unknown
data output (decisions and AXI responses while idle), which the check does not judge. The routed
cfg registers' mean insertion lies 28.6 ps after dsp_clk's at SS (15 ps in eco_signoff), and the
clock balance reads cfg to dsp hold at FF +23.9 ps and dsp to cfg +14.3 ps.
