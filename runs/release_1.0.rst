release_1.0
===========

``signoff run signoff/rxeq_slice.toml -D results=build/flow/results/asap7/rxeq_slice/eco -j 8
--release`` in the clone of release_signoff, at the release commit 4de7d9e (31 minutes). The
commit is 2ef7fc1 with the figures that release_signoff recorded in runs/signoff.csv, so the build
it judged is the one that make signoff made and checked there. The release bars allow nothing
open, and the project has no pending list.

::

   PASS  slack        54 of 54 items passed, 374 s
   PASS  ir           2 of 2 items passed, 1660 s
   PASS  mutants      2 of 2 items passed, 1799 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_samples_per_cycle=1.5 ... setup_slack_ns=0.012807 hold_slack_ns=0.000774 ...
   SIGNOFF PASS rxeq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within 2% of release_signoff's record (20 of 20). Frozen, rebuilt, levels and
faults have nothing listed for them, and the kit has no antenna rules.

Hand-off
--------

The views that make signoff wrote in build/views/ of that clone are the release's hand-off, each
read back by ``make views``: the GDS, the LEF abstract (260 signal pins, supplies on M9), Liberty at
SS and FF (each written in a session of its own, from an SDC without port drivers), the
scan-inserted netlist, its SPEF, the SDC of func, shift and capture read against the netlist, and
the scan chain description (24 chains, 7,677 flops, 4 lock-up latches). The OCC simulation and the
capture-mode timing on that netlist pass (release_signoff), and doc/integration.rst gives them and
the rest of what the top level needs.

A rehearsal of CI (.ci/run with an empty HOME, in a fresh clone of commit a6db01b, which differs
from the release only in documents and run records) passed in 30 minutes.
