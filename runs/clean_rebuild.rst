clean_rebuild
=============

A clean checkout (``git clone`` into a folder of its own, with its build folder empty), built in
two steps on this machine, beside other runs:

1. at commit 73fd0e5, ``make finish eco FLOW_CORES=10 JOBS=8``: release 1.0's flow to GDS and its
   ECO stage, 92 minutes;
2. after ``git pull`` to commit 892da38, whose changes touch only the release 1.1 route
   (eco/control.mk, eco/control_route.tcl, eco/control_route_check.tcl), signoff/pending, the ECO
   configuration's goal and a run record, ``make signoff FLOW_CORES=10 JOBS=5``: make found every
   1.0 stage up to date and ran the release 1.1 ECO, the hand-off views, ``signoff run --record``
   of both configurations and the project's own checks on the ECO database.

So the two steps together are the clean-checkout ``make signoff`` that the Makefile describes, but
they were not one invocation.

Release 1.0 repeats
-------------------

Step 1's databases against those of build A of run rebuild_determinism (the build that runs
rebuild_signoff, control_signoff and control_release start from), MD5 of each file, first 12
digits:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - build A
     - clean checkout
   * - base/1_2_yosys.v
     - 0d509b624468
     - 0d509b624468
   * - base/4_cts.odb
     - f2fc55fa9619
     - f2fc55fa9619
   * - base/5_1_grt.odb
     - f743a731c961
     - 26af452f462a
   * - base/5_2_route.odb
     - 6d8efcf75405
     - 6d8efcf75405
   * - base/6_final.odb
     - acb5414288d1
     - acb5414288d1
   * - eco/6_final.odb (release 1.0's database after its ECO stage)
     - acb5414288d1
     - acb5414288d1
   * - eco/6_final.gds
     - 0d17152230a3
     - e23e7359c1f4
   * - eco/6_final.spef
     - fc0ea22327dc
     - 9b51af5d9e26

The detailed route and every later database are byte-identical, so release 1.0 rebuilds to the
same database at 10 threads. The global route's database still differs by 8 bytes of its size,
as run rebuild_determinism found (20 bytes there), without any effect on the detailed route. The
GDS files differ only in their records of creation time (235 BGNSTR and the BGNLIB record; every
other record of the 9,369,605 is equal), and the SPEF files only in their ``*DATE`` line.

Release 1.1 and sign-off
------------------------

Step 2 took 144 minutes (make's real time). Before the ECO, ORFS's own makefile merged release
1.0's GDS again from its unchanged DEF (8 s); no other 1.0 stage ran.

The ECO's results against those of run control_release (MD5, first 12 digits):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - control_release
     - clean checkout
   * - control/6_0_edit.odb
     - e9341daac83d
     - e9341daac83d
   * - control/6_0_route.odb
     - 3afeb0fc8e8e
     - 3afeb0fc8e8e
   * - control/6_final.odb
     - 90c4d10d5e02
     - 90c4d10d5e02
   * - control/6_final.v
     - a74ef6698e8d
     - a74ef6698e8d
   * - control/1_2_yosys.v (synthesis of the patched RTL, the reference for ``equiv``)
     - 28f712174727
     - 6095d0ac5a7f

The route's thirteen rounds named the same nets and markers, and the ECO's databases are
byte-identical. The synthesis netlists of the patched RTL differ only in their ``src``
attributes, which carry the build folder's path. Of the hand-off views, the Liberty models at SS
and FF, the LEF and the netlist are byte-identical; the scan chain description differs in its
header line (the build folder's path), and the func SDC lists the SRAM view's two derate lines in
another order.

Sign-off in the clean checkout (result lines as printed, but for the ``lock`` line: that check
was not applicable there, since the locked limits sit beside the project's own checkout only, and
its line is left out). Release 1.0::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 116 s
   PASS  crossings    9 of 9 items passed, 199 s
   PASS  grid         7 of 7 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 974 s
   PASS  electrical   19 of 19 items passed, 974 s
   PASS  slack        54 of 54 items passed, 975 s
   PASS  corners      14 of 14 items passed, 975 s
   PASS  bench        18 of 18 items passed, 1306 s
   PASS  coverage     3 of 3 items passed, 1339 s
   PASS  routing      6 of 6 items passed, 1410 s
   PASS  power        6 of 6 items passed, 1447 s
   PASS  constrained  26 of 26 items passed, 1514 s
   PASS  clocks       27 of 27 items passed, 1514 s
   PASS  exceptions   3 of 3 items passed, 1514 s
   PASS  sdc          35 of 35 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 1520 s
   PASS  macros       15 of 15 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 1535 s
   PASS  rtl          6 of 6 items passed, 1620 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  mutants      2 of 2 items passed, 1697 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxeq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.1::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  frozen       6 of 6 items passed, 112 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  crossings    9 of 9 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 798 s
   PASS  electrical   19 of 19 items passed, 798 s
   PASS  slack        54 of 54 items passed, 800 s
   PASS  corners      14 of 14 items passed, 804 s
   PASS  coverage     3 of 3 items passed, 1164 s
   PASS  routing      6 of 6 items passed, 1400 s
   PASS  macros       15 of 15 items passed, 1432 s
   PASS  power        6 of 6 items passed, 1432 s
   PASS  exceptions   3 of 3 items passed, 1507 s
   PASS  constrained  26 of 26 items passed, 1507 s
   PASS  clocks       27 of 27 items passed, 1507 s
   PASS  sdc          35 of 35 items passed, 1507 s
   PASS  equiv        6 of 6 items passed, 1603 s
   PASS  bench        18 of 18 items passed, 1703 s
   PASS  ir           2 of 2 items passed, 1796 s
   PASS  gatesim      24 of 24 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 1835 s
   PASS  rtl          6 of 6 items passed, 1840 s
   PASS  mutants      2 of 2 items passed, 1866 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       27 of 27 items passed, 2434 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxeq_slice-control: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The 18 figures that the two ``--record`` runs wrote to runs/signoff.csv equal release 1.0's of
run rebuild_signoff and release 1.1's of run control_release, each to the digit. The project's
own checks on the ECO database passed (OWN CHECKS PASS): clock insertion and skew (dsp_clk 248.2
to 299.8 ps at SS, 51.6 ps of skew), clock balance at SS and FF, capture timing, layout, scan
shift through all 24 chains (319 to 325 flops), the OCC simulation and the four-state runs of the
patched RTL and the ECO netlist. The hand-off views read back (VIEWS CHECK PASS for each SDC, SCAN
VIEW PASS).

Not run: ``make signoff`` as one invocation from a clean checkout of the final commit (about four
hours on this machine); the two steps above stand in for it, with release 1.0's inputs the same in
both commits.
