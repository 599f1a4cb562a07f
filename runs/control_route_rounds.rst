control_route_rounds
====================

Ways to remove the two corner-spacing markers that run control_signoff's route left between a
rerouted and a held net, tried on copies of that run's round 10 database (6_0_route.odb of the
release 1.1 ECO), one session a try, outside the build folder and at 4 to 8 threads (not make's
10, so their routes are not those that make would give). The rule that came of them is in
eco/control_route_check.tcl; make's route with it is in run control_release.

The two markers
---------------

Both are via pads. On M2 at (151.624, 41.976) um, the M2 pad of u_ffe/net5663's VIA12
(151.591 to 151.619, 41.992 to 42.014) faces the M2 pad of u_ffe/_04294_'s VIA23 (151.627 to
151.655, 41.953 to 41.981) across 8 nm by 11 nm, under M2's corner spacing of 20 nm. The M3
marker at (156.726, 47.278) um is of the same kind, between net6220 and u_ffe/_04167_. The
router, which held every other net as special wires, did not see them; its checker in a session
of its own, with every net regular, does, and so does sign-off's routing check.

In run control_signoff, u_ffe/net5663 was in the markers of eight of the ten rounds' checks, and
u_ffe/_04294_ was routed in round 9 and held in round 10: two nets took turns, each routed
against the other held.

Tries
-----

.. list-table:: Each try starts from round 10's database (two markers); markers as the check of
   eco/control_route_check.tcl counts them, between a rerouted and a held net
   :header-rows: 1
   :widths: 30 14 56

   * - Try
     - Nets routed
     - Result
   * - Route the held nets with a wire or via on the marker's layer within 0.5 um of either
       marker (clock nets aside), with the markers' own nets
     - 54
     - router clean; 13 markers (and 4 on rerouted nets alone): more nets routed against held
       wires give more markers
   * - The same within 0.25 um
     - 27
     - router clean; 6 markers. Six more rounds that route only the nets of each check's
       markers gave 4, 6, 2, 1, 1 and 0 markers: clean, 310 nets rerouted since the edit
       (40 more than run control_signoff)
   * - Every net regular with its wire, nothing held, global and detailed route
     - (all)
     - stopped after 12 minutes in the router's iteration 0, which counted 209 markers at 30% of
       the die and 324 at 60%: it reads 1.0's own wires as the checker of a fresh session does
       (the check finds such single-net markers in every area it reads) and would route 1.0
       nets across the die again
   * - The 127 nets within 1 um of either marker kept regular with their wires (not removed),
       every other net held
     - 127
     - stopped in iteration 4 with 16 violations left since iteration 0: global routing gives
       no guide to a net that has a wire (4 of 68,784 nets had guides after it), so the router
       could not move those nets
   * - The 124 nets that any check of run control_signoff named, routed at once
     - 124
     - stopped during its route, to free the cores for make's run

What the rule takes from them
-----------------------------

Only a local release ended clean, once, after the plain rounds had stalled, and it did so once
the two nets that took turns were routed together. eco/control_route_check.tcl keeps each check's
count of markers between a rerouted and a held net (control_check_history.txt). Where a check
finds no fewer than the check before, and the round between was a plain one, the next round also
routes every held net with a wire or via pad on a marker's layer within 0.25 um of a marker,
clock nets aside; the round after that is a plain one again. make's route runs at most twenty
rounds.

A first form of the rule released the nets near every marker whose held net an earlier check had
named. Under make (10 threads) it fired on 2, 3, 5, 7 and 5 markers of the checks of rounds 4 to 8,
and the markers went 10, 21, 14, 12, 12 with 343 nets rerouted by round 8; that run was stopped
and the rule replaced by the one above. A form before it, which counted the rerouted side too,
fired on all 24 markers of round 3 and was stopped in round 4. Rounds 1 to 4 of both runs gave
the same nets and markers as run control_signoff's (183 and 184 nets, then 53, 24 and 10
markers): the route repeats at a fixed thread count.
