release_signoff
===============

``make signoff FLOW_CORES=10 JOBS=8`` again in the clone of closure_signoff, after moving it to
commit 2ef7fc1, which removed the stale pending row and changed nothing that the flow reads. make
found the flow, the ECO stage and the views up to date, so this run is sign-off with ``--record``
and the project's own checks on closure_signoff's routed database (44 minutes). Its figures went
to runs/signoff.csv and equal closure_signoff's.

::

   PASS  slack        54 of 54 items passed, 720 s
   PASS  ir           2 of 2 items passed, 1929 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxeq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK CLOCKS PASS
   BALANCE PASS (SS and FF)
   CAPTURE TIMING PASS
   CHECK LAYOUT PASS
   SCAN PASS: 24 chains of 319 to 320 flops, 360 shifts
   OCC SIM PASS
   XCHECK PASS (RTL and routed netlist)
   OWN CHECKS PASS

Frozen, rebuilt, levels and faults have nothing listed for them, and antenna has no rules in the
kit. Record was written rather than compared, and the release run compares it.

Slack by mode and corner, worst of every clock (ps), with the extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +12.8 / +15.9
     - +255.3 / +10.6
     - +350.3 / +2.4
   * - shift
     - +376.2 / +15.9
     - +526.7 / +10.6
     - +601.2 / +0.8
   * - capture
     - +12.8 / +15.9
     - +255.3 / +10.6
     - +375.8 / +2.4

Clock insertion from each port through its OCC (scripts/clock_balance.tcl, ps):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Domain
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - dsp_clk
     - 248.7 / 269.2 / 299.9
     - 51.2
     - 157.9 / 167.6 / 187.6
     - 29.7
   * - in_clk
     - 177.7 / 181.1 / 201.9
     - 24.2
     - 106.9 / 109.3 / 123.4
     - 16.5
   * - cfg_clk
     - 293.1 / 297.8 / 304.3
     - 11.2
     - 182.5 / 185.8 / 190.1
     - 7.7

Power on the workload at TT is 99.7 mW, of which 53.9 mW is the SRAMs' (an estimate from the kit's
typical-only SRAM views and the specification's per-macro figures), 10.7 mW the clock and 1.4 mW
leakage. The static IR drop is 1.67% (11.7 mV on VSS) against 3%, over 17 VDD and 18 VSS pin shapes
on M9.
