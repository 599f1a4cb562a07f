control_release
===============

Release 1.1's ECO as make builds it at commit 892da38, on the release 1.0 database of run
rebuild_signoff (build A, ``make finish eco FLOW_CORES=10``), which a clean checkout rebuilt byte
for byte (run clean_rebuild): ``make control FLOW_CORES=10`` (route, repair, final report and GDS),
``make control-timing FLOW_CORES=4``, ``make views FLOW_CORES=4``, ``make own-checks
FLOW_CORES=4``, ``make control-picture``, then ``signoff run signoff/rxeq_slice_control.toml -j 5
--record`` and ``signoff run signoff/rxeq_slice_control.toml -j 5 --release``. The edit, the
patched RTL and the bench are those of runs control_trial, control_bench and control_signoff; only
the route's rule for markers that stall is new (run control_route_rounds).

.. image:: pictures/control_routed.png

The picture (``make control-picture``, eco/control_picture.py from the final DEF) shows release
1.0's cells in dark grey, the 53 added cells in red (each drawn with a 2 um frame, since they are
smaller than a pixel) and the wires of the 296 nets that the route rerouted in yellow, in u_ffe
and u_dfe east of the die's middle, with the u_regs nets that carry CONTROL to them.

Route
-----

eco/control_route.tcl holds every net that the round does not route as special wires and routes
the rest; eco/control_route_check.tcl reads each clean round's database in a session of its own
with the router's checker over the rerouted nets' area (run control_signoff has both in full).
New here: where a check finds no fewer markers between a rerouted and a held net than the check
before, after a plain round, the next round also routes the held nets with a wire or via pad on a
marker's layer within 0.25 um of a marker (clock nets aside).

.. list-table:: Rounds of ``make control FLOW_CORES=10``: nets routed, detailed route in seconds,
   and the check's markers between a rerouted and a held net (and on rerouted nets alone)
   :header-rows: 1
   :widths: 8 16 10 12 22 32

   * - Round
     - Starts from
     - Nets
     - Route, s
     - Router
     - Check
   * - 1
     - edited database
     - 183
     - 372.5
     - 2 violations, against u_dfe/_1403_
     - (not checked)
   * - 2
     - edited database
     - 184
     - 244.3
     - clean
     - 53 (8)
   * - 3
     - round 2
     - 82
     - 156.9
     - clean
     - 24 (9)
   * - 4
     - round 3
     - 39
     - 118.3
     - clean
     - 10 (0)
   * - 5
     - round 4
     - 17
     - 66.9
     - clean
     - 8 (4)
   * - 6
     - round 5
     - 13
     - 72.6
     - clean
     - 5 (0)
   * - 7
     - round 6
     - 8
     - 58.6
     - clean
     - 3 (0)
   * - 8
     - round 7
     - 6
     - 48.0
     - clean
     - 2 (0)
   * - 9
     - round 8
     - 4
     - 38.0
     - clean
     - 2 (0): no fewer than round 8's, so 19 held nets near them go too
   * - 10
     - round 9
     - 21
     - 98.9
     - clean
     - 11 (0)
   * - 11
     - round 10
     - 17
     - 101.8
     - clean
     - 4 (0)
   * - 12
     - round 11
     - 8
     - 55.9
     - clean
     - 3 (0)
   * - 13
     - round 12
     - 6
     - 35.5
     - clean
     - 0 (0): route taken

Rounds 1 to 9 gave the same nets and markers as run control_signoff's rounds 1 to 9. The route
took 40 minutes with the repair, the final report and the GDS (make's real time), beside another
build on the machine. In all 296 nets were routed again since the edit: the 107 whose pins
changed, the 76 1.0 nets on the new cells' metal, u_dfe/_1403_, which blocked a new pin in round
1, and 112 that the check rounds took up. That is the goal nets_rerouted (296), the figure that
this route needed; run control_signoff's route needed 270 and left two markers.

Timing before the repair
------------------------

``make control-timing`` on the routed ECO database (round 13's), from its own extraction, one
mode and corner a session (ps, worst over all clocks):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +20.4
     - +351.2
     - +14.6
     - +3.3
   * - capture
     - +20.4
     - +379.4
     - +14.6
     - +3.3
   * - shift
     - +317.5
     - +593.6
     - +14.6
     - +0.6

Paths through the new cells have at least +200.8 ps of setup at SS (u_ffe/adapt_current to
u_ffe/gen_tap[0].accumulator[8]) and +13.2 ps of hold at FF.

Repair
------

eco/control_repair.tcl (margin 4 ps, run control_signoff) found the same 17 registers as in run
control_signoff, 16 u_regs/response_data bits in shift at FF and
u_ifft/u_commutator8.upper_delay[1][119] in func and capture at FF, with 539 to 685 ps of setup at
SS, and swapped all 17 from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R. No buffer was added and no
cell moved. The two hold paths under 4 ps from the input ports cfg_wdata[10] and cfg_wdata[9]
have no register to swap and were left.

Sign-off
--------

``signoff run signoff/rxeq_slice_control.toml -j 5 --record`` on the final database (after the
repair), signoff/pending empty, 79 minutes beside another build (output as printed)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 48 s
           note: latches that are listed: 4
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 5
   PASS  design       14 of 14 items passed, 74 s
   PASS  frozen       6 of 6 items passed, 91 s
           note: placement: frozen.except allows 5 changes
   PASS  grid         7 of 7 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 165 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_32x46, fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    9 of 9 items passed, 477 s
           note: declared related, and left to timing where the SDC times them together: dsp_clk, cfg_clk
           note: crossings inside fakeregfile_32x46, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/scan_pulses_dsp, other/in_rst_n, other/u_axi_slave.read_address
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 931 s
   PASS  electrical   19 of 19 items passed, 931 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 932 s
           note: paths that touch fakeram7_256x32, fakeram_32x46, fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 932 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        18 of 18 items passed, 1411 s
   PASS  routing      6 of 6 items passed, 1509 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 1568 s
   PASS  clocks       27 of 27 items passed, 1568 s
   PASS  constrained  26 of 26 items passed, 1568 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, dsp_rst_n, in_rst_n, scan_pulses_dsp[0], scan_pulses_dsp[1] and 2 more
   PASS  sdc          35 of 35 items passed, 1569 s
   PASS  power        6 of 6 items passed, 1604 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1697.94 to 2631.59 ns of the run's 5414.79
           note: the power of fakeram_32x46, fakeregfile_32x46, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 1879 s
           note: 30 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 1882 s
   PASS  ir           2 of 2 items passed, 1912 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on M9; VDD over its 17 pin shapes on M9
   PASS  equiv        6 of 6 items passed, 1912 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  gatesim      24 of 24 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 2037 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_32x46, fakeregfile_32x46
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 31509 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          6 of 6 items passed, 2061 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  mutants      2 of 2 items passed, 2076 s
           note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       27 of 27 items passed, 2638 s
           note: the project is over 3 GB, so its copies lack 56 built files of over 1 MB; a fault's needs = [paths] adds some
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxeq_slice-control: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Figures that the record run wrote to runs/signoff.csv, against run control_signoff's
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - control_release
     - control_signoff
   * - Setup slack (SS, func and capture)
     - +20.38 ps
     - +20.43 ps
   * - Hold slack (worst, every mode and corner)
     - +3.51 ps
     - +3.54 ps
   * - Power (workload, TT)
     - 99.76 mW
     - 99.76 mW
   * - Wire length
     - 265,705 um
     - 265,710 um
   * - Cell area
     - 9,512.94 um2
     - 9,512.94 um2

``frozen`` against release 1.0's database: cells_moved 0, cells_added 53, cells_removed 5 (the
five listed inverters), cells_resized 17 (the Vt swaps) and nets_rerouted 283. The route routed
296 nets; 13 of them came back with the same wires as in release 1.0, which ``frozen`` does not
count. ``goals`` passes each against signoff/rxeq_slice_control.toml (nets_rerouted 283, at most
296). The worst hold path is the input cfg_wdata[10] to u_axi_slave/request_data[10] in shift at
FF (+3.51 ps), the worst setup path u_dfe/u_history.gen_port[0].data[5] to
u_ffe/u_update.gen_lane[6].sum[15] in func and capture at SS (+20.38 ps), neither through a new
cell. Static IR drop 1.67% (11.7 mV, VSS).

Then ``signoff run signoff/rxeq_slice_control.toml -j 8 --release`` on the same database, 50
minutes, whose ``record`` check compared every figure with runs/signoff.csv (result lines as
printed; notes left out, as above)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  frozen       6 of 6 items passed, 85 s
   PASS  crossings    9 of 9 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        54 of 54 items passed, 133 s
   PASS  corners      14 of 14 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 151 s
   PASS  grid         7 of 7 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 563 s
   PASS  constrained  26 of 26 items passed, 563 s
   PASS  clocks       27 of 27 items passed, 563 s
   PASS  sdc          35 of 35 items passed, 563 s
   PASS  routing      6 of 6 items passed, 791 s
   PASS  coverage     3 of 3 items passed, 815 s
   PASS  bench        18 of 18 items passed, 1104 s
   PASS  equiv        6 of 6 items passed, 1149 s
   PASS  macros       15 of 15 items passed, 1165 s
   PASS  gatesim      24 of 24 items passed, 1165 s
   PASS  power        6 of 6 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1181 s
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  rtl          6 of 6 items passed, 1234 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       27 of 27 items passed, 1777 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rxeq_slice-control: 31 passed; not applicable: antenna, rebuilt, levels


Own checks and views
--------------------

``make own-checks FLOW_CORES=4`` on the final database: OWN CHECKS PASS. dsp_clk insertion 248.2
to 299.8 ps at SS with 51.6 ps of skew, in_clk 177.1 to 201.1 ps (24.0), cfg_clk 293.4 to 304.4
ps (11.0); clock balance, capture timing and layout pass; scan shift through all 24 chains (319 to
325 flops, 365 shifts); the OCC simulation (300 sessions, exact pulse counts); four-state runs of
the patched RTL and of the ECO netlist (no unknown control output after any reset).

``make views FLOW_CORES=4`` from the final database: VIEWS CHECK PASS for each SDC and SCAN VIEW
PASS, in 3.4 minutes.
