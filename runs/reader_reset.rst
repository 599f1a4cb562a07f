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
   * - mutants, first run
     - 30 of 30, 20 of 20 control (eco_signoff)
     - 19 of 20 control, one survivor
   * - mutants, bench with the stepped reset
     -
     - 30 of 30, 20 of 20 control

The control mutant that survived inverts the constant of the new reset, ``ack <= 1'b1``. In
normal operation it only lets the handshake end one dsp_clk cycle sooner after a reset, which no
port shows at free-running clocks. The bench may not look inside the design, so its test_mode run
now steps a last dsp reset one clock edge at a time by captures and checks at the ports that
in_ready stays low for one dsp_clk edge after the reset ends, as the specification's reset
section implies. On a copy of the RTL with the mutant applied by hand it fails::

   ERROR 5741.432 ns: in_ready high after one dsp_clk edge past the dsp reset: the acknowledge must be 0 as the reset ends
   BENCH FAIL

and sign-off's mutants then read 30 of 30 and 20 of 20 (1 proved equivalent, 1 set aside by
rule). The check covers one dsp reset in scan mode, not every reset, and the one-bit-at-a-time
rule itself is not checked by the bench, since a zero-delay simulation cannot see a two-bit change
apart from one step. The bench's cfg monitor also no longer judges the read response before reset
has acted, which failed the workload run from a random start with seed 3.

Equivalence needs the routed netlist and runs in the next sign-off.

The data outputs are unknown in 168 samples of every netlist run, against none on the RTL. The
check judges control outputs only, and this was left as it is.
