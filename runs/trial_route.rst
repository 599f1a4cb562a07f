trial_route
===========

A trial of the later stages on the landed RTL and flow, eight threads: placement with chains,
the clock tree, global and detailed routing and fill, to see what the first full pass will meet.
The scan_en bound of the flow SDC was 940 ps when this run passed its clock tree and was changed
to 1,880 ps in its copy of the SDC before global routing (see stitched_placement).

.. image:: pictures/trial_routed.png

Global routing on M2 to M7 had no overflow (M2 38%, M3 24%, M4 9%, M5 3%, M6 4%, M7 0.1%), and its
repair ended at -66 ps on shift paths into the AXI slave's scan inputs, timed by the flow at the
functional clocks. Detailed routing took 58 minutes and cleared every marker::

   [INFO DRT-0199]   Number of violations = 1141.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 265682 um.
   Total number of vias = 653698.

The final report stage then stopped before writing the DEF, the netlist and the GDS::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

The stock report deletes every routing obstruction for the final DEF, and one that the tools
created and reserved cannot be deleted. The flow's own final stage must step round that before
the first full pass. The routed database (6_final.odb, written just before the error) has not been
through sign-off: slack with extracted parasitics, the router's own check, IR drop, DRC and LVS
are not run, and the trial tree's insertion miss (trial_clock_tree) still stands.
