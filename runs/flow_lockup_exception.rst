flow_lockup_exception
=====================

The flow timed the paths from the four lock-up latches to their scan inputs at the functional
clocks, and its repair logs showed them failing by about 100 ps. Sign-off times them in shift mode
at scan_clk, where they pass by microseconds. Two clock-tree stages from the same placed database
(first_signoff's placement, commit 7010577, ``cts_trial`` at 4 threads) compared the flow SDC
without and with an exception on them.

Cause
-----

The latches sit where chains 0 and 23 change domain (dsp to in, in to dsp, dsp to cfg, cfg to dsp),
and each drives one scan input directly. With scan_mode free, the timer lets a latch borrow nearly
its whole transparent phase at the functional clocks::

   scan_lockup_23_2 -> u_axi_slave/request_data[12]/SI   slack -93.3 ps (SS)
   time given to startpoint                                403.5 ps

With scan_mode held at 0 on the same database, the same path reads +251.3 ps. So the miss was an
artefact of the flow SDC, and as the flow's worst setup path it also hid the real worst slack
(-136.1 ps reported against -29.6 ps real at the start of the tree stage's repair). Repair chased
it by turning scan_lockup_23_2 and 23_3 into SLVT DLLx3 latches, and the faster 23_3 then missed
hold at FF by 14.0 ps in the flow and by 2.2 ps at sign-off in first_signoff, which the ECO stage
mended by swapping it back to RVT.

Fix
---

constraints/flow.sdc now sets a false path for setup only, from the functional clocks through the
latches' outputs to the functional clocks. A latch exists only at a change of domain, so its launch
and capture clocks always differ, and its load is a scan input that takes data only in shift, at
scan_clk. Setup at scan_clk and hold at every clock stay timed, scan_en and scan_mode stay free,
and sign-off still times the paths in every mode. The latches appear at scan stitching, so the
exception is written only once they exist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage's repair
     - Flow SDC as before
     - With the exception
   * - setup endpoints found
     - 30
     - 28
   * - worst setup, start and end
     - -136.1 and -95.8 ps, 2 left
     - -29.6 and +0.4 ps, 0 left
   * - buffers inserted / removed
     - 15 / 2
     - 15 / 2
   * - cells resized
     - 30 (8 up, 22 threshold voltage)
     - 24 (4 up, 20 threshold voltage)
   * - hold buffers
     - 3,326
     - 3,328
   * - worst hold after repair
     - -15.2 ps, RSZ-0064
     - +10.0 ps
   * - lock-up latches
     - 23_2 and 23_3 as DLLx3 SLVT
     - all DLLx1 LVT

Instance by instance, the two results differ only in those two latches and in two hold buffers
that now pad the 23_3 path (hold at FF +14.9 ps). The old-SDC run repeated first_signoff's tree
stage figures exactly. In closure_signoff, with the new grid and tree as well, the tree stage's
repair ended with no setup miss (+0.7 ps) and hold at +10.0 ps.
