control_trial
=============

Release 1.1's ECO (make targets control-edit and control-route) on a copy of the 1.0 routed
database that make builds (build/flow/results/asap7/rxeq_slice/eco/6_final.odb of run
rebuild_determinism's build A), with the results in a scratch folder, 10 threads. The copy and the
database are byte-identical. The trial was to show the placement and the route before the ECO
runs in the sign-off build.

Edit and placement
------------------

eco/control_edit.tcl finds every signal of the change by query: the flops by their register names
(u_ffe/step_current[0], u_dfe/parity, u_regs/ffe_adapt and so on), nets by their buffer and
inverter trees, and the loads to move by the registers that they reach (accumulator1 or
accumulator2 for the two feedback taps). It adds 17 flops named as the patched RTL's synthesis
names them and 36 RVT gates, and moves the loads of the register copies of ffe_adapt, dfe_adapt
and dfe_step inside the equalizers to the new per-block signals::

   control: u_ffe/_22074_/A now on control_u_ffe_control_apply
   control: u_dfe/_5216_/C now on control_u_dfe_control_apply_tap2
   control: u_dfe/_5211_/A now on control_u_dfe_control_apply_tap1
   control: 53 cells added, placed within 4.37 um of their anchors
   control: 107 nets touched

Five inverters in u_regs drove only the moved loads and are removed with their nets
(u_regs/_0872_, _0875_, _0877_, _0878_, _0879_). Each new flop sits on the leaf clock net and scan
enable of the 1.0 flop beside it, and joins the chain just ahead of that flop. Every 1.0 cell is
locked while detailed_placement places the new ones. The chains come out at 319 to 325 flops
(limit 10%), and the chain check of flow/scan_lib.tcl passes.

Sign-off's ``equiv``, ``frozen`` and ``goals`` then read the edited database (placed, before the
route) against the synthesis of the patched RTL and the 1.0 database::

   PASS  equiv        6 of 6 items passed, 235 s
   FAIL  frozen       4 of 5 items passed, 132 s
         fail placement: 5 changes: u_regs._0872_ (removed), u_regs._0875_ (removed),
         u_regs._0877_ (removed), u_regs._0878_ (removed), u_regs._0879_ (removed)
   figures: cells_added 53, cells_removed 5, cells_resized 0, cells_moved 0

So the edit is the patched RTL, register for register, and no 1.0 cell moved. The five dead
inverters are now listed in the configuration's ``[frozen]`` exceptions with their reason, and its
goals are the trial's figures: cells_moved 0, cells_added 53 (17 flops and the 36 gates of their
next-state logic and of the two enables, mapped by hand), cells_removed 5, and nets_rerouted 112
(the 107 nets whose pins change and the five removed ones). The fillers that the edit takes out
and the route puts back are not counted by ``frozen``.

Route
-----

eco/control_route.tcl removes the wires of the 107 touched nets only, routes them globally in
incremental mode, and runs detailed_route. The first three attempts did not finish, and the fourth, a full reroute, did.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Attempt
     - Change
     - Result
   * - 1
     - As above, without removing the dead inverters
     - DRT-0222 on five u_regs inverter outputs that no longer drove anything, after 3 minutes
   * - 2
     - Dead inverters removed
     - Pin access 3:06, iteration 0 12:43 with 1,258 violations, iteration 1 11:39 with 554, then
       DRT-1231 on u_cd_filter/read_upper[16]/D. Its net was routed again and the route started
       over, and the attempt was stopped for attempt 3.
   * - 3
     - Two empty sites beside each new cell, and a DRC report after every iteration
     - Iteration 0 12:07 with 1,265 violations, iteration 1 15:26 with 563, the same DRT-1231 in
       iteration 2. Its net was routed again and the route started over, and it was stopped 8
       minutes into that second start, 45 minutes in all, to leave the machine to the sign-off
       runs.
   * - 4
     - Every signal wire removed, the first route's guides kept
     - Routed clean: 18,193, 1,978, 1,264, 40, 4, 4 and 0 violations in seven iterations, 52:59 of
       detailed routing, 21.8 GB at the peak (below).

The two empty sites changed nothing, so the violations do not come from the new cells' neighbours.
The report after iteration 1 of attempt 3 shows where they are::

   502 Metal Spacing, 45 Short, 9 Lef58EolKeepOut, 6 Recheck, 1 Lef58CutSpacingTable
   356 on M2, 195 on M1, 7 on M3, 4 on M4, 1 on V3
   284 nets, 339 of the net references on clock nets

They lie all over the die, mostly between the rails and the root nets behind clock gates
(clknet_0_u_cd_filter/_07288_, clknet_0_u_ifft/_18456_, cfg_clock and others) far from any new
cell, and the router rips those nets up to mend them. The detailed router, started again on a
routed database, does not accept the wires of the first route around the clock gates, although
that route ended with no violation and sign-off's DRC passed it. DRT-1231 then comes from a pin of
such a net that the router rerouted, 30 um from the nearest new cell.

To tell the ECO's share from the router's own, we ran detailed_route once more on the untouched
1.0 database, with only its fillers taken out, no wire removed and no cell added (a scratch session
with the route step's settings, 6 threads, one iteration). It reported 500 violations after
iteration 0, against 1,265 with the ECO, so two fifths of them come from starting the router again
on a routed database and not from the change. The rest come from the 107 rerouted nets, 12 of
them leaf clock nets with their non-default rule, which the new flops joined.

A fourth attempt took the other known way: every signal wire of
the edited database removed (68,536), the guides of the first route kept, and the 107 touched nets
routed globally again, so that the detailed router starts clean (a scratch session, 8 threads).
It behaves as the first route of the block did, 18,193 violations after iteration 0 (first route:
18,190) and 1,978 after iteration 1 (1,980), and it ended with no violation after seven iterations
and 53 minutes of detailed routing on a shared machine. Its database was written in the scratch
folder only, and has not been timed, repaired, filled or signed off. Its cost is that every net is
routed again, which the goal nets_rerouted (112) does not allow, and the 1.0 slack no longer holds
for it but must be measured anew.

So removing wires only of the touched nets is not enough on this database: the router reworks
hundreds of untouched nets. Two ways are left. One is to hold every untouched net as it is while
the touched ones route, for example in a scratch session read from DEF with the held nets turned
into special nets, and to copy the new wires back. The other is attempt 4's full reroute, which
routes clean, as a stage of make, with the goal nets_rerouted set to what it reroutes and the
timing of the whole block measured again.

The first way became the route stage of make, with rules that the trial had not met: 1.0 nets
whose wires lie on the new cells' own metal are routed too, the router's pin-access records of the
first route are cleared, and a check after each round routes again the nets of any marker between
a rerouted and a held net. Its record is run control_signoff.
