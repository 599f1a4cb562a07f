rate_bench
==========

The rate bench (tests/bench/rxeq_rate_tb.sv, an extra bench that sign-off runs in its coverage and
mutants checks) sends every block's 16 beats from an always-valid source and checks 1.5 new samples
a cycle and 208 cycles from each block's first beat to its dec_last. Its four runs, from sign-off's
coverage check of the mission's configuration at commit bc0a179 (``signoff run
signoff/rxeq_slice.toml --only coverage``, logs under build/signoff/cov/coverage/line1/):

.. list-table::
   :header-rows: 1

   * - Plusargs
     - dsp_clk as simulated
     - Samples per cycle
     - Latency, best to worst (cycles)
     - Worst block
   * - ``+period_ns=0.903529 +seed=1``
     - 904 ps (r = 1.7699)
     - 1.5000
     - 181.1 to 192.2
     - 3 of 200
   * - ``+period_ns=0.941176 +seed=2``
     - 942 ps (r = 1.6985)
     - 1.5000
     - 179.7 to 199.2
     - 147 of 200
   * - ``+period_ns=0.941176 +drift_ppm=-60 +blocks=600 +seed=3``
     - 942 ps, in_clk 60 ppm fast (r = 1.6984)
     - 1.5000
     - 179.8 to 199.4
     - 503 of 600
   * - ``+period_ns=0.903529 +drift_ppm=-60 +seed=4``
     - 904 ps, in_clk 60 ppm fast
     - 1.5000
     - 181.4 to 192.4
     - 3 of 200

Every run passes. The worst block at the mission's grade, 199.2 cycles, is above the 198 cycles
that the specification derives for r of 1.7 and above, so the run was read further.

The bench runs at a time precision of 1 ps and waits half a period at each clock edge, so dsp_clk
runs at 942 ps where the plusarg says 941.176 ps (half of it rounds from 470.588 to 471 ps), and at
904 ps where it says 903.529 ps. The ratio r of the in_clk period to the dsp_clk period is then
1.6985 in the runs that are meant to be at the mission's grade: in_clk runs about 870 ppm fast
against the writer's backlog model, which drains exactly 1.7 cycles an in_clk cycle. That is the
row of the specification's admission table for r from 1.65 to 1.7, where the model turns
optimistic between re-alignments and a block's first read may come up to 49 cycles after its first
beat, for a latency of at most 202 cycles. The bench divides the measured time by the plusarg's
period, not the simulated one, which makes its cycle counts 0.09% high.

A copy of the bench with probes on the reader's start and the writer's backlog register (outside
the repository, compiled with sign-off's Verilator command line and run with ``+period_ns=0.941176
+seed=2``) gave for block 147: first beat at 4,468.873 ns with the model's backlog at 44.9 cycles
after that edge, first read at 4,513.180 ns, 47.08 cycles later in the bench's units and 47.04 in
simulated cycles. So the model was 2.2 cycles optimistic, as the specification's r < 1.7 row
allows, and the block's 199.2 cycles are 46.2 of admission and 153 of fixed pipeline. The free
count's step then found the model between 24.8 and 26.3 cycles against 32 for the one block left,
within the 7.2-cycle lag, so no re-alignment fired in that stretch.

Since then the bench is compiled at a precision of 1 fs (``timescale = "1ns/1fs"`` of its
[[extra_bench]] entry in signoff/rxeq_slice_design.toml), as the locked bench's files are, so each
run is at its stated period. The same four runs, built with sign-off's Verilator command line at
``--timescale 1ns/1fs`` from the same sources:

.. list-table::
   :header-rows: 1

   * - Plusargs
     - dsp_clk as simulated
     - Samples per cycle
     - Latency, best to worst (cycles)
     - Worst block
   * - ``+period_ns=0.903529 +seed=1``
     - 903.529 ps (r = 1.7708)
     - 1.5000
     - 181.0 to 192.0
     - 3 of 200
   * - ``+period_ns=0.941176 +seed=2``
     - 941.176 ps (r = 1.7000)
     - 1.5000
     - 180.5 to 196.0
     - 5 of 200
   * - ``+period_ns=0.941176 +drift_ppm=-60 +blocks=600 +seed=3``
     - 941.176 ps, in_clk 60 ppm fast
     - 1.5000
     - 179.6 to 196.2
     - 583 of 600
   * - ``+period_ns=0.903529 +drift_ppm=-60 +seed=4``
     - 903.529 ps, in_clk 60 ppm fast
     - 1.5000
     - 181.2 to 192.2
     - 3 of 200

At r = 1.7 the worst block takes 196.0 cycles, within the specification's 198, and with in_clk
60 ppm fast 196.2, within its 202.

Noted and left:

* The bench divides measured times by the plusarg's period, which is now also the simulated one.
* The locked bench is not affected: its files carry ``timescale 1ns/1fs``, so its dsp_clk runs at
  941.176 ps.
