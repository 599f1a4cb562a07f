rebuild_determinism
===================

A clean checkout of release 1.0's last commit, built with ``make signoff FLOW_CORES=10 JOBS=8``,
gave SIGNOFF PASS but not release_signoff's figures, although every flow input was the same:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release_signoff
     - Rebuild of the same commit
   * - Worst setup slack, SS
     - +12.8 ps
     - +13.7 ps
   * - Worst hold slack, shift at FF
     - +0.77 ps
     - +0.67 ps
   * - Wire length
     - 264,554 um
     - 264,460 um
   * - Power
     - 99.73 mW
     - 99.73 mW

To find the first stage that differs, we built the flow twice from the same commit on this machine
(builds A and B, both at 10 threads) and compared every stage's database, first by
its SHA-1 and then by a dump of every instance (name, master, place, orientation, status), every
pin's net and every net, in database order.

Cause
-----

Synthesis and the floorplan stages were byte-identical. Stage 3_3 (global placement and the scan
stitch hook) was not, although its DEF, its log and the dump were identical in content and in
order. Forty-eight bytes of the database differed, small integers that swap places between the
two files, as object IDs in a table do. Stage 3_4 then held the
same buffers with the same names, masters and places, but in another order in the instance
table, and from there each stage processed the design in a different order.

The stitch step (flow/scan_stitch.tcl) deletes the tie cells and nets that its new scan inputs
leave without loads. It took them in the order of ``lsort -unique`` on their Tcl handles, which
are strings of memory addresses, so the deletion order followed the allocator and changed from run
to run. The database reuses freed IDs for the next objects that it creates, so repair_design's
buffers at stage 3_4 took different IDs. Nothing in the layout changed at that point, but the
instance order feeds every later step that walks the design.

Fix
---

The step now deletes the spare ties and nets in the order of their names (commit ab060d7). With
the fix, builds A and B gave byte-identical databases at every stage up to the clock tree::

   3_3_place_gp       A=91f32bbc4d5e  B=91f32bbc4d5e
   3_4_place_resized  A=40fe2be8f7f2  B=40fe2be8f7f2
   3_5_place_dp       A=7eb480eca5cf  B=7eb480eca5cf
   4_1_cts            A=6db386f2bd26  B=6db386f2bd26
   5_1_grt            A=e5a064fa66cf  B=ed25a53baa27

The two global routes agree in every instance, pin and net in database order, in the route guides
(route.guide is byte-identical) and in every line of the stage log but the run times. Their
databases still differ in size by 20 bytes, which the dump and the guides don't show. Detailed
routing and the later stages were run only once, in build A, so they are not shown to repeat.

A rebuild cannot give release 1.0's own database back, since that database was made before the
fix. Release 1.1 starts from the database that ``make`` builds now (build A), which is therefore
not release_signoff's, and its records give its own figures.
