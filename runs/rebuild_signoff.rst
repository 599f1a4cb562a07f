rebuild_signoff
===============

``signoff run signoff/rxeq_slice.toml -j 4 --record`` on the release 1.0 database that ``make
finish eco FLOW_CORES=10`` builds after the stitch fix of run rebuild_determinism (build A), and
the project's own checks on it (scripts/own_checks.sh on the eco variant, 4 threads). The flow,
the 1.0 ECO stage and the RTL are release 1.0's, the stitch step aside. The ECO stage found
nothing to mend (setup +21.2 ps at SS, hold +3.3 ps at FF in func) and changed no cell.

.. image:: pictures/rebuild_routed.png

The picture (flow/picture.py from the database's DEF) colours the cells by unit as in
closure_signoff.

::

   PASS  slack        54 of 54 items passed, 2788 s
   PASS  ir           2 of 2 items passed, 3401 s
   PASS  gatesim      24 of 24 items passed, 3642 s
   PASS  mutants      2 of 2 items passed, 3935 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxeq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK CLOCKS PASS
   BALANCE PASS (SS and FF)
   CAPTURE TIMING PASS
   OCC SIM PASS
   XCHECK PASS (RTL and routed netlist)
   OWN CHECKS PASS

.. list-table:: Slack by mode and corner, worst of every clock (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +21.2
     - +351.1
     - +14.8
     - +3.3
   * - capture
     - +21.2
     - +379.4
     - +14.8
     - +3.3
   * - shift
     - +375.1
     - +607.7
     - +14.8
     - +0.6

.. list-table:: Against release_signoff
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release_signoff
     - rebuild_signoff
   * - Worst setup, SS
     - +12.8 ps
     - +21.2 ps
   * - Worst hold (shift, FF)
     - +0.77 ps
     - +0.60 ps
   * - Wire length
     - 264,554 um
     - 264,564 um
   * - Power, workload at TT
     - 99.73 mW
     - 99.73 mW
   * - IR drop, VSS
     - 1.67%
     - 1.67% (11.7 mV)
   * - dsp_clk insertion, min / mean / max at SS
     - 248.7 / 269.2 / 299.9 ps
     - 248.2 / 269.0 / 299.7 ps

The hold margin in shift mode at FF is thinner than release 1.0's, +0.60 ps, on
u_regs/response_data[2] to u_axi_slave/rdata[2]. That path runs from the dsp tree to the cfg tree,
and shift mode times it on scan_clk, where the cfg registers' later clock eats the hold margin.
Release 1.1's repair step aims at 3 ps in every mode by Vt swaps, and has not run (run
control_trial).
