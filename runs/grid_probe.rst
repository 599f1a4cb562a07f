grid_probe
==========

Candidate power grids, each judged by OpenROAD's static analysis (``analyze_power_grid``) on the
routed database of eco_signoff, before any new route. In a scratch session per grid and net, the
old grid's special wires and pins were removed, pdngen built the candidate from its own
flow/pdn.tcl, and the solver ran with the per-instance power of that run's workload (100.0 mW at
TT, 53.9 mW of it in the nine SRAMs) and the new grid's M9 pin shapes as ideal sources, the way
sign-off reads the block. With the old grid the probe gave 3.02% on VDD and 3.11% on VSS, the
figures of eco_signoff to the hundredth. Each analysis took under a minute on two threads.

Cause
-----

Every SRAM draws 4.5 to 7.4 mW, and the eight worst nodes were all SRAM supply pins (17 to 21 mV,
against under 12 mV for the logic). Each SRAM's M4 rails met 0.12 um M5 straps every 1.08 um, but
above M5 the current had only the core grid: M6 every 5.4 um, M7 every 10.8 um, and M8 and M9 every
21.6 um. A macro 6 to 8 um wide thus sat under one M7 strap of each net, and the two coefficient
SRAMs beside the notch under no M8 strap at all, so their current ran several microns along M7.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 12 16

   * - Grid
     - Change from the old grid
     - VDD (%)
     - VSS (%)
     - Signal tracks taken
   * - old
     - none
     - 3.02
     - 3.11
     -
   * - e1
     - M6 every 2.16 um and M7 every 2.16 um over the SRAMs
     - 2.80
     - open grid
     - M6, M7 over SRAMs
   * - e2
     - core M7 every 5.4 um
     - 2.23
     - 2.43
     - M7 everywhere
   * - e3
     - M8 and M9 every 10.8 um
     - 2.42
     - 2.33
     - none
   * - e4
     - e2 and e3
     - 1.62
     - 1.71
     - M7 everywhere
   * - e5
     - e3, with M6 and M7 every 2.16 um over the SRAMs
     - 1.42
     - 1.57
     - M6, M7 over SRAMs
   * - e6
     - e3, with M6 every 2.16 um and M7 every 4.32 um over the SRAMs
     - 1.53
     - 1.67
     - M6, M7 over SRAMs
   * - e7
     - e3, with M6 every 2.16 um over the SRAMs and no M7 of their own
     - open grid
     - open grid
     - M6 over SRAMs

e1 and e7 left islands (``PSM-0069 Check connectivity failed``): a macro grid's M6 or M7 replaces
the core's over the SRAM, and where no M8 strap crossed the coefficient SRAMs beside the notch, the
new straps had nothing above them. e3 costs no signal track, since M8 and M9 carry supply only,
but leaves 0.3 points to the 2.7% aimed at. e6 keeps the SRAMs' own M7 at half the density of e5
(about a third of the M7 tracks over a macro, none elsewhere) for 0.1 points more drop, and is
the grid that went into flow/pdn.tcl. Its worst nodes are still SRAM pins, now u_in_buffer's b0
SRAM on VDD (10.7 mV) and the coefficient SRAMs on VSS (11.7 mV).

The figures here are estimates on the old placement. The grid's figure that counts is sign-off's
on the new route, and the tracks it takes are judged by that route's global-routing overflow.

Global route with the new grid
------------------------------

The trial tree of clock_port_trial, with the old grid swapped for e6 by pdngen, was routed
globally (``do-5_1_grt``, 4 threads) and compared with first_signoff's global route::

   Layer   Resource (e6)  Usage    Resource (old)  Usage    Overflow (both)
   M5          493,092    2.44%        493,080     2.43%    0
   M6          328,187    4.13%        330,234     4.41%    0
   M7          328,281    0.06%        331,432     0.11%    0
   Total wirelength 366,079 um (e6), 366,447 um (old)

The denser grid takes 0.6% of M6 and 1% of M7, and the route has no overflow. The stage's repairs
after the route were stopped unread, since the full run repeats them.
