scan_enable_timing
==================

At-speed capture is launch-off-capture, so scan_en's fall must have reached every scan enable
before the OCC gives its first pulse. No report held that arrival. The shift SDC sets scan_en to 1
and the func and capture SDCs set it to 0, so no sign-off mode times the scan_en network, and the
flow's own bound on it (set_max_delay of two dsp_clk periods in the flow SDC) serves repair only,
up to global route.

scripts/scan_enable_timing.tcl now times it on the routed database with its SPEF at SS. It reads
the capture SDC, finds every SE pin and its capture clock while capture mode holds scan_en low,
then frees scan_en, holds the OCCs' clock mux selects low as capture has them, and bounds the fall
from the pin to each enable without clock latency: two cycles of dsp_clk or in_clk, or a scan_clk
period for the cfg domain, less the enable's setup time (a negative setup time counts as zero).
The OCC's first pulse comes at least three cycles after the fall, so the third cycle is left to the
synchronizer's first edge. The check fails on a miss, on an enable without a path from scan_en, on
an enable with other than one capture clock, on a SPEF or SDC warning, and on a missing input.
make signoff runs it among the own checks.

Database
--------

Release 2.0's layout rebuilt from a clean checkout of commit 1faaddb (``make finish eco views
FLOW_CORES=10``, build under /var/cache), whose flow inputs are those of run release_2.0. The
rebuild repeated that run: detailed route went 19,777, 2,317, 1,446, 49 and 0 violations, and the
ECO stage made the same four swaps of the cfg delay buffers.

Result
------

.. code-block:: text

   SCAN ENABLE scan_clk   106 enables, fall arrives  449.9 to  639.3 ps, bound 10000.0 ps less the setup time, 0 failing
   SCAN ENABLE dsp_clk   7631 enables, fall arrives  147.3 to  637.4 ps, bound  1807.1 ps less the setup time, 0 failing
   SCAN ENABLE in_clk     128 enables, fall arrives  197.0 to  491.5 ps, bound  3200.0 ps less the setup time, 0 failing
   SCAN ENABLE tied low, so not timed: 2 enables (u_occ_dsp/u_gate.u_cell/SE, u_occ_in/u_gate.u_cell/SE)
   SCAN ENABLE worst scan enables (slack, arrival and setup time in ps, clock, pin):
       1109.8    630.9   66.3  dsp_clk  u_fft/u_twiddle2_lower.g_forward.weight_common[11]$_DFF_P_/SE
       1121.9    633.8   51.3  dsp_clk  u_fft/u_twiddle2_lower.g_forward.product_real[8]$_DFF_P_/SE
   SCAN ENABLE TIMING PASS

The 7,865 timed enables are those of the scan flops and the clock gates. The two tied enables are
the OCC gates' own, which have no test enable. The worst path is eight buffers deep, with slews of
at most 83 ps:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    6.3   29.0   12.7   12.7 v scan_en (in)
        8   35.6   49.6   52.2   64.8 v input620/Y (BUFx12_ASAP7_75t_R)
       12   23.5   83.2  149.2  214.0 v fanout9630/Y (BUFx4_ASAP7_75t_R)
       15   22.9   30.6   76.6  290.6 v wire9631/Y (BUFx16f_ASAP7_75t_R)
       15   19.5   56.6   79.7  370.4 v fanout9627/Y (BUFx4_ASAP7_75t_L)
       23   28.5   34.5   57.5  427.8 v load_slew9629/Y (BUFx16f_ASAP7_75t_R)
       18   23.3   52.4   72.5  500.4 v fanout9624/Y (BUFx5_ASAP7_75t_L)
       32   38.4   43.4   54.5  554.9 v load_slew9626/Y (BUFx16f_ASAP7_75t_R)
       32   37.8   42.3   69.4  624.4 v load_slew9625/Y (BUFx16f_ASAP7_75t_R)
                  45.6    6.6  630.9 v u_fft/u_twiddle2_lower.g_forward.weight_common[11]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)
                        1807.1 1807.1   max_delay
                         -66.3 1740.8   library setup time
                               1109.8   slack (MET)

The scan_en tree meets the bound with 1.1 ns to spare at the fast grade, so the layout needed no
change. The same check gave 665.2 ps on the database after the clock tree, and the routed figure
was 637.4 ps both before and after the ECO stage.

Seen to fail
------------

* ``SCAN_ENABLE_CYCLES=0.5`` (a bound of 451.8 ps on dsp_clk) on the same database: 3,806 dsp_clk
  enables miss it, and the check fails.
* A SPEF that does not exist: the check stops with "missing file".
* On the placed database before the clock tree, with estimated parasitics, 90 clock gates failed:
  the unbuilt clock nets' slews put the gates' SE setup times at about 2.4 ns. The check reads the
  setup time from the timer, so it must be run on a database with its tree, as make signoff does.

Not checked
-----------

* The rise of scan_en, which ends the capture, is not timed. The tester rules keep scan_clk low for
  a scan_clk period around it and the OCC gates are then closed.
* Only SS is read. The arrival is a maximum, which SS gives.
* The arrival at the OCCs' own synchronizers, which would add to the margin, is not counted.
