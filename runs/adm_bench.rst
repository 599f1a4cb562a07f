adm_bench
=========

The admission change of review finding F1 (commit 42b227d), judged by the locked bench at both
grades and by the input buffer's unit bench over the clock ratio range::

   signoff run signoff/rxeq_slice.toml --only bench -j 4
   signoff run signoff/rxeq_slice_fast.toml --only bench -j 3
   bash tests/unit/io/run.sh

The writer's backlog model of release 1.1 drains a fixed 1.7 cycles an in_clk cycle. It is now set
to a bound from the reader's free count at every step: cut to the upper bound (32 cycles a
committed block plus the 4-cycle start delay) when it stands above it, and raised to it when it
stands more than 7.2 cycles below the lower bound (32 cycles a block), which only an optimistic
model can. At r = 1.7 neither test binds, so admission at the mission's grade is release 1.1's. Two
other forms were tried first and dropped. A dsp_clk cycle count brought across as a Gray code,
stepping every second cycle, and a model set to the upper bound at every step both changed the
admission phases at the mission's grade, and the locked bench's ``axi`` run with seed 9 then found
no burst for the cycle-before-entry case in its ten tries (``control_at_entry``), a run that
release 1.1 passes only by its phases. The first form also failed seed 11 in a sweep of seeds 1 to
33.

Locked bench
------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Samples per cycle
     - Worst latency (cycles)
   * - rxeq_slice (941.176 ps)
     - 18 of 18 pass
     - 1.5000
     - 187 (186.3 in ``workload``)
   * - rxeq_slice-fast (903.529 ps)
     - 15 of 18 pass, the three throughput runs open
     - 1.4391
     - 186.9

At the fast grade the three ``workload`` runs read 1.4391 samples a cycle::

   5254.273 ns: samples per cycle 1.4391 over blocks 16 to 47
   5254.273 ns: in_valid high in 85.0% of the in_clk cycles from the first beat to the last

That is the bench source's own rate: it sends 17 beats every 20 in_clk cycles at both grades
(``produces()``), 0.85 x 625 MHz / 16 x 48 = 1.594 GS/s, which is 1.5 samples a cycle at 1062.5 MHz
and 1.4391 at 1106.771 MHz. in_valid is high exactly 85.0% of the time, so the slice never holds
the source back, and release 1.1's RTL gives the same figure. No design can show 1.5 at the fast
grade on this bench. The three runs and the fast configuration's bench figures are on the pending
list with this reason. The ``control`` run, which failed at the fast grade with release 1.1's model
(a read-back mismatch after the fixed drain left the reader idle inside bursts), passes.

Unit bench
----------

tests/unit/io/run.sh runs every mode at both grades with two synchronizer models (plain, and one
that resolves a changing bit a cycle late), three seeds each, and a source that is always valid at
the ratios below: 169 runs, all pass.

.. list-table:: Always-valid source, six runs a ratio (two synchronizer models, three seeds)
   :header-rows: 1

   * - r
     - Blocks
     - Worst first read (cycles)
     - Lowest samples per cycle
   * - 1.6999 (mission, in_clk 60 ppm fast)
     - 3,000
     - 47.21 (limit 49 below 1.7)
     - 1.5000
   * - 1.7 (mission)
     - 300
     - 44.60
     - 1.5000
   * - 1.77073 (fast, in_clk 60 ppm fast)
     - 300
     - 41.38
     - 1.5000
   * - 1.77083 (fast)
     - 300
     - 41.20
     - 1.5000
   * - 1.80
     - 300
     - 40.55
     - 1.5000
   * - 1.84
     - 300
     - 39.10
     - 1.5000

With release 1.1's writer the unit bench found a first read growing without limit at r = 1.6999
under endless traffic (46 cycles after about 34 us, 55 after 0.2 ms, 90.9 when the slot test
finally binds at 0.73 ms), and at r = 1.7708 blocks read 34 cycles apart (1.4399 samples a cycle).
Above the stated range, at 1.85, the late-resolving synchronizer makes the reader wait a cycle now
and then (1.4993), so the run set ends at 1.84.

Each check of the unit bench was seen to fail on a broken copy of the RTL outside the repository:
a limit of 55 (first read 47.61 cycles at the fast grade), a limit of 48 at the mission's grade
(45.87), release 1.1's writer (blocks 34 cycles apart at the fast grade), an extra register on the
FFT outputs, two SRAMs read at once, a skipped read, no reads at all, and in_ready dropped inside a
block.

Not checked
-----------

The unit bench's synchronizer models are simple: a changing bit resolves at the first or the second
edge. Icarus does not check the RTL's assertions, so the crossing's one-bit rule is checked in the
Verilator runs only. At the fast grade a raised admission limit is caught only from 52 cycles,
since the model is pessimistic there. Coverage and mutants of the new RTL are in the next record
that runs them.
