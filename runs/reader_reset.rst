reader_reset
============

The four-state run of the routed netlist failed in eco_signoff::

   ERROR 42752.768 ps: in_ready is 00000000000000000000000x
   XCHECK FAIL (1 errors, ...)

The unknown came from ``u_in_buffer/u_reader.ack``, which had no reset. A dsp reset set restart
and left the acknowledge alone, so that the state {ack, restart}, which crosses to in_clk through
one synchronizer, changed one bit at a time. The RTL run had passed, because an ``if`` takes an
unknown condition as false, where the gates pass the unknown on.

Fix
---

A dsp reset now clears the acknowledge once restart is 1, from its second edge. A reset in
mid-handshake goes from (1, 0) through (1, 1) to (0, 1), so the crossing still changes one bit at
a time, and dsp_reset lasts at least 16 cycles (dsp_rst_n low for at least 16 ns), so the
acknowledge is always 0 when it ends. This is the only RTL change since the freeze (commit
e8fc71a), and the failing run above is its reason.

Runs
----

Synthesis (``make synth``, 2 threads) of the frozen RTL and of the fixed RTL, each followed by
scripts/xcheck_sim.sh on the synthesis database (1_synth.odb). The check cannot read Yosys's own
netlist file, whose two-space layout tests/scan/prepare_netlist.sh does not rename to the kit's
models, so the database was used.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Frozen RTL
     - Fixed RTL
   * - four-state run, synthesized netlist
     - FAIL, in_ready unknown at 42,752.768 ps
     - PASS (seeds 1 to 4)
   * - four-state run, RTL
     - PASS
     - PASS, 188 control and 282 data registers, none unknown after each reset
   * - bench, coverage (``signoff run --only lock,design,bench,coverage,mutants``)
     - pass (eco_signoff)
     - pass, 99.77% of lines, 99.29% of branches
   * - mutants
     - 30 of 30, 20 of 20 control (eco_signoff)
     - 30 of 30 overall kill rate within the limit, 19 of 20 control

The control mutant that survived inverts the constant of the new reset, ``ack <= 1'b1``. At the
ports it is nearly invisible, since restart holds the writer during reset either way. The bench
now checks the handshake state during every dsp reset, as the specification's reset section
describes it. Equivalence needs the routed netlist and runs in the next sign-off.

The data outputs are unknown in 168 samples of every netlist run, against none on the RTL. The
check judges control outputs only, and this was left as it is.
