eco_signoff
===========

The ECO stage on the routed database of first_signoff, then the whole sign-off with ``--record``
and the project's own checks, in the same clone at commit e702d16 (``make eco FLOW_CORES=8``,
``signoff run signoff/rxeq_slice.toml --record -j 8``, ``make own-checks FLOW_CORES=4``).

ECO
---

The stage reads the routed database with the functional constraints of sign-off, extracts
parasitics as sign-off does, and reports before and after in sessions of their own. Its figures
before the repair matched sign-off's to the tenth of a picosecond::

   before slow setup worst      6.3 ps, 0 endpoints failing, TNS 0.0 ps
   before fast hold  worst     -2.2 ps, 1 endpoints failing, TNS -2.2 ps
   before pins over the slew limit 0, over the capacitance limit 0 (either corner)
   ECO: scan_lockup_23_3 DLLx3_ASAP7_75t_SL -> DLLx3_ASAP7_75t_R
   ECO: 1 swaps, setup 6.3 ps, hold 5.6 ps, no routing change
   after  fast hold  worst      5.6 ps, 0 endpoints failing, TNS 0.0 ps

The one hold miss was the lock-up latch on cfg_clk that feeds a dsp_clk scan input. As its RVT
twin it launches at least 7.8 ps later at FF, and nothing else moved, so no wire was touched. The stage then
joined the supply pins of the 24 kept scan_out buffers, which global_connect had skipped, and the
flow's final report and GDS ran on the result (3 min).

A first attempt of the stage, which repaired by hold buffers, put in 67 buffers for that one
endpoint and then stopped in detailed routing on a pin with no access point::

   [ERROR DRT-1231] Pin u_cd_filter/u_product_lower.pair_re_sum\[15\]$_DFFE_PP_/SI does not have access point

That is why the swap comes first. When buffers are needed, the stage now routes again the nets of
the cells beside each new one as well, which has not yet been seen to clear DRT-1231.

Sign-off
--------

::

   SIGNOFF FAIL rxeq_slice (not signed off): 27 passed; failed: ir; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   FAIL  ir           0 of 2 items passed, 1893 s
           fail drop/VSS: 3.1139 % (at most 3), 21.8 mV at u_cd_filter/u_coef_ram1.u_macro (120.89, 101.088)
           fail drop/VDD: 3.0233 % (at most 3), 21.2 mV at u_fft/u_delay_ram.u_macro (41.834, 110.784)

Grid and slack now pass, and the record was written to runs/signoff.csv by this run. The IR drop is
the one sign-off item left, and it stands in signoff/pending, under which the same run reads as
open rather than failed. The eight worst nodes of the drop analysis are the macros' supply pins
(17 to 21 mV), while the logic around them stays under 10 mV, so the fix is in the grid over the
SRAMs, which needs a new floorplan stage. The workload's power is 100.0 mW at TT, of which 53.9 mW
is the macros', 11.0 mW the clock and 1.4 mW leakage.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +6.3 / +27.0
     - +240.4 / +15.3
     - +341.8 / +5.6
   * - shift
     - +399.2 / +27.0
     - +543.5 / +15.3
     - +622.0 / +4.0
   * - capture
     - +6.3 / +27.0
     - +240.4 / +15.3
     - +359.7 / +5.6

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - first_signoff
     - eco_signoff
   * - verdict
     - FAIL: grid, ir, slack, record
     - FAIL: ir
   * - worst hold (ps)
     - -2.2 (func, FF)
     - +4.0 (shift, FF)
   * - supply pins off the grid
     - 48
     - 0
   * - IR drop, VSS / VDD
     - not run
     - 3.11% / 3.02%
   * - router markers, DRC markers
     - 0, 0
     - 0, 0

The hand-off views were written from this database by ``make views`` (7 min on 4 threads), and
their read-back check passed (LEF pins against the netlist's ports, Liberty arcs to every clock,
SPEF annotation, each mode's SDC read against the netlist).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - clock insertion and skew
     - FAIL: dsp_clk 288.9 to 359.1 ps, skew 70.3; cfg_clk 332.7 to 344.9, skew 12.2; in_clk
       216.5 to 239.5, skew 23.0
   * - capture timing
     - PASS: worst dsp_clk setup +6.3 ps (SS), hold +5.6 ps (FF); in_clk +483.1 and +10.5 ps
   * - layout
     - PASS: 56.8% of the L core (9,613 um2 of cells and 1,100 um2 of macros over 18,873 um2),
       SLVT 21.3% of cell area and 21.4% of cells, 24 chains of 319 to 320, 22 non-scan flops,
       all in the OCCs and reset synchronizers
   * - scan shift
     - PASS: 24 chains of 319 to 320 flops, 360 shifts
   * - OCC simulation
     - PASS
   * - four-state, RTL
     - PASS
   * - four-state, routed netlist
     - FAIL: ``in_ready is ...x`` in one sample at 42,753 ps. u_in_buffer/u_reader.ack has no
       reset, and its unknown start value reaches in_ready through the clear handshake in a
       four-state simulation. Data outputs (decisions, cfg_rdata with cfg_rvalid, the response
       bits) are unknown in 168 samples and are not judged

Not run here: the chain of commits from 9cb0e5c has not been run from a clean checkout in one go,
and the database was not compared with its start by a ``[frozen]`` entry.
