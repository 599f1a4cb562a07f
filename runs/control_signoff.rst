control_signoff
===============

Release 1.1's ECO as make builds it, on the release 1.0 database of run rebuild_signoff (build A,
``make finish eco FLOW_CORES=10``), at commit 50f3ecc's scripts: ``make control-edit
control-route FLOW_CORES=10`` (the route at 10 threads), ``make control FLOW_CORES=12`` (repair,
final report and GDS, no routing), ``make control-timing``, then ``signoff run
signoff/rxeq_slice_control.toml -j 10 --record``, the hand-off views (``make views``) and the
project's own checks (``make own-checks``) on the ECO database. The patched RTL, the bench and the
edit are those of runs control_bench and control_trial; the edit gives the same database byte for
byte as control_trial's.

The route ran its ten rounds under the Makefile before it took the last round's database at the
limit: that make stopped there, and round 10's database (6_0_route_previous.odb) was moved to
6_0_route.odb by hand, which is what the committed rule now does. ``signoff run --release`` was
not run (see Sign-off).

.. image:: pictures/control_routed.png

The picture (``make control-picture``, eco/control_picture.py from the final DEF) shows release
1.0's cells in dark grey, the 53 added cells in red (each drawn with a 2 um frame, since they are
smaller than a pixel) and the wires of the 270 nets that the route rerouted in yellow. They stay
in u_ffe and u_dfe, east of the die's middle, with the u_regs nets that carry CONTROL to them.

Route
-----

eco/control_route.tcl routes only the nets that the change needs and holds every other net as it
is. In one OpenROAD session it removes the wires of the nets to route, sets the wire of every other
signal net aside unchanged and puts its shapes in its place as special wires, which the router
keeps clear of and never changes, routes globally and in detail, and then gives each held net its
own wire back. Each round is a session; make runs at most ten.

* The first round starts from the edited database and routes the 107 nets whose pins the edit
  changed (12 of them leaf clock nets that new flops joined) and the 76 1.0 nets with a wire or
  via on a new cell's footprint, on a layer that the cell's own metal uses (M1, and M2 in the scan
  flops, whose LEF has M2 pins and obstructions). The router takes held wires and placed cells as
  fixed and does not check them against each other, so those wires would short to the new cells
  (see the findings below).
* A round that ends with violations against held nets, or stops on DRT-1231, adds the held nets
  named and runs again.
* A round that routes clean writes its database, and eco/control_route_check.tcl reads it in a
  session of its own, every wire regular again, with the router's checker (drt::check_drc) over
  the area of the nets that the round routed. The router keeps minimum spacing from a held wire
  but not M2's and M3's corner spacing (0.020 um against 0.018), so markers between a rerouted and
  a held net can remain. If there are none, make takes the database; otherwise the next round
  starts from it and routes the nets of those markers, both sides.

.. list-table:: Rounds of ``make control-route`` (10 threads), detailed route in seconds, and the
   check's markers in the area of the round's nets: between a rerouted and a held net, and on
   rerouted nets alone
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
     - 365.4
     - 2 violations, against u_dfe/_1403_
     - (not checked)
   * - 2
     - edited database
     - 184
     - 266.5
     - clean
     - 53 between rerouted and held, 8 on rerouted nets alone
   * - 3
     - round 2
     - 82
     - 141.2
     - clean
     - 24, 9
   * - 4
     - round 3
     - 39
     - 112.2
     - clean
     - 10, 0
   * - 5
     - round 4
     - 17
     - 59.7
     - clean
     - 8, 4
   * - 6
     - round 5
     - 13
     - 59.3
     - clean
     - 5, 0
   * - 7
     - round 6
     - 8
     - 58.1
     - clean
     - 3, 0
   * - 8
     - round 7
     - 6
     - 46.3
     - clean
     - 2, 0
   * - 9
     - round 8
     - 4
     - 35.7
     - clean
     - 2, 0
   * - 10
     - round 9
     - 4
     - 33.1
     - clean
     - 2, 0

The stage took 30 minutes. The markers between rerouted and held nets fell from 53 to 2, and the
last three rounds moved those two without removing them (u_ffe/net5663 took part in each). At the
limit make takes round 10's database with its two corner-spacing markers, M2 at (151.624,
41.976) um between u_ffe/_04294_ and u_ffe/net5663 and M3 at (156.726, 47.278) um between
net6220 and u_ffe/_04167_, and sign-off's routing check judges them (below). Markers on rerouted
nets alone are of the kinds that the router accepted as it routed them, which the 1.0 database
carries outside the ECO too; the check lets them pass, and sign-off judges them as well.

In all, 270 nets were routed again since the edit: the 107 changed, the 76 on the new cells'
metal, u_dfe/_1403_, and 86 that the check rounds took up. That is the goal nets_rerouted, the
figure that the change needed on this route. The first route of the block took 56 minutes of
detailed routing.

Every round also clears the pin-access records of the first route first (186 masters, 1,348
access points), since the router crashed otherwise (below).

Findings on the way
-------------------

Each was met in this run's preparation and is fixed in the committed scripts.

* Held in memory on the routed database, the router finished and then crashed in
  dbITerm::setAccessPoint (signal 11) as it wrote its pin-access records back: the database held
  the first route's records beside new cells that had none. eco/control_route.tcl now clears
  every instance's records before routing, and the router finds pin access anew.
* The held nets kept the first route's guides, and the router stopped on DRT-0218 for each of
  them; their guides are cleared.
* The edit named the new flops with plain brackets (u_ffe/update_adapt[0]$_SDFF_PP0_), while the
  database holds the synthesis netlist's names with escaped ones (u_regs/response_data\[2\]...).
  The SPEF's lines for eleven new flops then matched no instance (293 warnings STA-1648 and
  STA-1650 in each timing session, so their nets had no parasitics). The edit now escapes them,
  and every timing and repair step fails on such a warning (the check was run on the logs of the
  plain names and failed on each of them).
* Without the footprint rule, the first sign-off of the routed ECO failed ``lvs`` with 19 shorts,
  for example ``net7634 to the inside of u_dfe/update_adapt[0]$_SDFF_PP0_ to u_dfe/_0214_``: held
  1.0 wires on M1 and M2 crossed the new flops' metal, and the router reported no violation. The
  footprint rule routes those nets again (76 of them).
* With the footprint rule, the next sign-off passed ``lvs`` and ``frozen`` but failed ``routing``
  (the technology LEF's rules, by the router's own checker on the whole block): 53 markers between
  rerouted and held nets, 16 corner spacing on M2, 33 corner spacing on M3, three end-of-line
  keep-outs and one end-of-line spacing on M3, for example ``net7629 and u_ffe/_00143_``. The
  router checks a routed wire against a special one with fewer rules than against a regular one.
  After each round that routes clean, eco/control_route_check.tcl reads the round's database, with
  every wire regular again, in a session of its own and runs the router's checker
  (drt::check_drc) over the rerouted nets' area; a marker that pairs a rerouted net with a held one
  sends the held one to the next round. On that database the checker found 61 such markers on 49
  held nets. Run in the routing session itself, it found only 8, since the router there still
  held its own view of the held nets.
* Routing each round again from the edited database, with the held nets of the markers added,
  converged slowly: the check found 61, 42, 36 and 30 markers on rerouted nets in rounds 2 to 5,
  29, 21 and 15 of them between a rerouted and a held net in rounds 3 to 5, since every round
  rerouted all the nets so far and met new neighbours. Drawing
  the held stand-ins 0.002 um wider on M2 and M3, so that minimum spacing from them would be
  corner spacing from the wire, gave the router 1,835 violations in its first iteration and 380
  after 16, and was dropped. A later round now starts from the round before and routes only the
  markers' nets.
* The repair's timing read 4.1 ps of hold in shift at FF where sign-off reads 0.60 ps on the same
  database. Two causes: both corners were loaded in one session, and OpenSTA passes no clock edge
  through an ICG whose SE is held at 1 (scan_en in shift), so every register behind a clock gate
  was untimed in shift. The timing and repair steps now load one corner a session and read the
  gates' SE pins as 0 (a setting of the repair's own timing only; sign-off reads its own
  constraints). The worst shift hold path, u_regs/response_data[2] to u_axi_slave/rdata[2], then
  reads 0.60 ps on release 1.0's database, as in sign-off.

Timing before the repair
------------------------

``make control-timing`` on the routed ECO database (round 10's), from its own extraction, one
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
     - +351.1
     - +14.6
     - +3.3
   * - capture
     - +20.4
     - +379.4
     - +14.6
     - +3.3
   * - shift
     - +317.3
     - +593.5
     - +14.6
     - +0.6

Paths through the new cells have at least +203.7 ps of setup at SS and +13.2 ps of hold at FF.
Sign-off read +21.2 ps of setup and +0.6 ps of hold in shift at FF on the rebuilt 1.0 database
(run rebuild_signoff). The worst setup path here, u_dfe/u_history.gen_port[0].data[5] to
u_ffe/u_update.gen_lane[6].sum[15], does not pass through a new cell.

Repair
------

The repair (eco/control_repair.tcl) lists the registers that launch a hold path under its margin
in any mode at SS or FF, reads their worst setup slack at SS in func and capture, and swaps each
one with at least 40 ps of setup to its RVT twin, which keeps the footprint, the pins and the
wires. No buffer is added and no cell moves.

With a margin of 3 ps it swapped 11 u_regs/response_data flops (the chain link into
u_axi_slave/rdata, in shift at FF, 0.5 to 2.9 ps), and sign-off then read +2.9 ps on
response_data[31], which had been just above 3 ps: the swapped flops load their clock branch less,
so its unswapped neighbours are clocked a little earlier. The margin is now 4 ps. The step then
found 17 registers, 16 response_data bits (2, 3, 4, 6, 8, 10, 14, 16, 17, 18, 20, 21, 23, 25, 29
and 31) in shift at FF and u_ifft/u_commutator8.upper_delay[1][119] in func and capture at FF
(3.4 ps, into u_snapshot/word[9]), with 539 to 685 ps of setup, and swapped all 17 from
SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R. Two hold paths under 4 ps start at the input ports
cfg_wdata[10] and cfg_wdata[9] (the step names them by their hold buffers, hold10152 and
hold10182): they have no launching register to swap and were left. The one from cfg_wdata[10],
+3.5 ps in shift at FF, is the block's thinnest hold margin after the repair.

Sign-off
--------

``signoff run signoff/rxeq_slice_control.toml -j 10 --record`` on the final database (after the
repair), with signoff/pending holding the routing check open on the route's two markers::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   19 of 19 items passed, 105 s
   PASS  slack        54 of 54 items passed, 108 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  corners      14 of 14 items passed, 114 s
   PASS  crossings    9 of 9 items passed, 116 s
   PASS  frozen       6 of 6 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  constrained  26 of 26 items passed, 582 s
   PASS  clocks       27 of 27 items passed, 583 s
   PASS  exceptions   3 of 3 items passed, 583 s
   PASS  sdc          35 of 35 items passed, 583 s
   PASS  bench        18 of 18 items passed, 842 s
   PASS  macros       15 of 15 items passed, 993 s
   PASS  coverage     3 of 3 items passed, 1123 s
   PASS  gatesim      24 of 24 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  equiv        6 of 6 items passed, 1179 s
   PASS  power        6 of 6 items passed, 1193 s
   OPEN  routing      5 of 7 items passed, 1211 s
           fail rules/Corner_Spacing/M2: 1: u_ffe/_04294_ and u_ffe/net5663 at 151.625 41.985 um [open]
           fail rules/Corner_Spacing/M3: 1: net6220 and u_ffe/_04167_ at 156.735 47.279 um [open]
   PASS  mutants      2 of 2 items passed, 1213 s
   PASS  rtl          6 of 6 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       27 of 27 items passed, 1732 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxeq_slice-control (not signed off): 29 passed; open: routing; not applicable:
   antenna, rebuilt, levels, record

Sign-off's routing check finds exactly the two markers that the route's last check left (M2,
u_ffe/_04294_ and u_ffe/net5663 at 151.625 41.985 um; M3, net6220 and u_ffe/_04167_ at 156.735
47.279 um), and nothing else. Its DRC (the kit's deck on the GDS) passes.

.. list-table:: Slack after the repair, sign-off's figures (ps, worst over all clocks)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +20.4
     - +351.1
     - +14.6
     - +4.1
   * - capture
     - +20.4
     - +379.4
     - +14.6
     - +4.1
   * - shift
     - +317.3
     - +593.5
     - +14.6
     - +3.5

The worst hold is the input cfg_wdata[10] to u_axi_slave/request_data[10] in shift at FF
(+3.5 ps); the worst among registers is +4.1 ps (u_cd_filter/next_word[0] to
coef_read_data[18], and u_regs/response_data[7] to u_axi_slave/rdata[7] in shift). Release 1.0
read +12.8 ps of setup and +0.77 ps of hold (release_signoff), its rebuild +21.2 and +0.6
(rebuild_signoff).

.. list-table:: Against the rebuilt 1.0 database (rebuild_signoff), from runs/signoff.csv
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rebuild_signoff
     - control_signoff
   * - Worst setup, SS
     - +21.2 ps
     - +20.4 ps
   * - Worst hold, FF
     - +0.60 ps (shift)
     - +3.54 ps (shift, input cfg_wdata[10])
   * - Cell area
     - 9,503.0 um2
     - 9,512.9 um2
   * - Wire length
     - 264,564 um
     - 265,710 um
   * - Power, workload at TT
     - 99.73 mW
     - 99.76 mW
   * - Synthesized cells
     - 64,750
     - 64,483 (the patched RTL's synthesis, the reference for equiv)
   * - IR drop, VSS
     - 1.67%
     - 1.67% (11.7 mV)

``signoff run --release`` was not run: the release bars refuse any open item, and the routing row
is open.

Own checks and views
--------------------

``make own-checks`` on the ECO database (2 threads) passed every script: CHECK CLOCKS (insertion
at SS: dsp_clk 248.2 / 269.1 / 299.8 ps min / mean / max with 51.6 ps of skew, in_clk 201.1 ps
at most, cfg_clk 304.3 ps), BALANCE at SS and FF, CAPTURE TIMING, CHECK LAYOUT (56.6% of the L
core, SLVT 21.4% of cells and 21.2% of cell area, 24 chains), SCAN (24 chains of 319 to 325
flops, 365 shifts), OCC SIM, and XCHECK on the patched RTL and on the ECO netlist.

``make views`` built the hand-off views from the ECO database (GDS, LEF abstract, Liberty at SS
and FF, netlist, SPEF, SDC for func, shift and capture, scan chain description with 24 chains,
7,694 flops and 4 lock-up latches), and the read-back passed (VIEWS CHECK PASS in each of its
three sessions).
