control_bench
=============

Release 1.1's bench on the patched copy of the RTL that ``make control-src`` writes, run as
``signoff run signoff/rxeq_slice_control.toml --only lock,design,bench,coverage,mutants -j 6``
(make test-control). The model, the cases and the bench take CONTROL per block as the
specification's LMS section and the interface specification state it.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        18 of 18 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 1035 s

and, in a run of its own (``--only faults -j 6``)::

   PASS  faults       27 of 27 items passed, 2702 s

Each of the 27 patches in tests/faults/ breaks one new or changed statement of the RTL patch, and
sign-off planted each in a copy of the project and saw the bench fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (rebuild_signoff)
     - Release 1.1
   * - bench_samples_per_cycle
     - 1.5
     - 1.5
   * - bench_block_latency_cycles
     - 187
     - 187
   * - Lines covered
     - 99.77%
     - 99.78% (898 of 900)
   * - Branches covered
     - 99.29%
     - 99.31% (432 of 435)
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Two earlier runs of this bench failed and changed it:

* The ``axi`` run failed at the CONTROL write that takes effect at the very edge of a block's
  entry: the block used the new value, where the interface's table of requests that meet gives it
  to the next block. The interface specification had put the entry 38 cycles before dec_last. The
  FFE takes its copies at the edge that ends the cycle in which the IFFT presents the first kept
  pair, 37 cycles before dec_last, so the interface specification and the bench were corrected,
  not the RTL. With 37 every run passes.
* Branch coverage came to 99.08%, under release 1.0's 99.29%. The reset_dsp run's random read at
  its first reset no longer fell on the edge at which the dsp domain enters reset, after the new
  CONTROL checks moved the run's timing, so the AXI slave's refused-read data path went unvisited.
  A third reset in that run now takes a read at exactly that edge and checks that it ends with
  SLVERR and data 0, and coverage is 99.31%.

Gate simulation of the 12 runs on the synthesis of the patched RTL passed as well (12 of its 13
items, in a run whose 13th item, the ECO's final netlist, had no database to read). The
synthesis was of the patch before its handshake assertion and the bench changes below, which
change no logic.

The four-state run of the patched RTL (``scripts/xcheck_sim.sh eco/design.json``) passes. It
first failed on the handshake assertion, whose ``$past`` gave Yosys a flop without a public name,
and on Icarus, which has no concurrent assertions. The assertion keeps its previous state in a
named register now, and the four-state run compiles without assertions, which the bench runs.
