Integration notes
=================

``rxeq_slice`` is a hard block that the chip places 32 times per wavelength, each copy beside the
coefficient manager that it shares with three other slices. It takes 80-bit input beats on in_clk
from the field-reconstruction block on its west edge, sends one PAM4 decision a dsp_clk cycle to the
reassembly block on its east edge, and is configured over AXI4-Lite on cfg_clk from the notch in
its northeast corner. These notes give what the chip team needs to place, clock, reset, test and
power it.

Release 2.0 is a new layout of release 1.1's function that serves two grades from one database:
the mission's (dsp_clk 1062.5 MHz) and the fast grade (1106.771 MHz). It is a drop-in for release
1.1: the outline, the ports, the pin shapes and order and the M8 and M9 straps, which are the
supply pins, stay as they are, and sign-off and scripts/lef_pins.py compare them with release
1.1's. The database is run release_2.0's: one ``make signoff`` in a clean checkout built it, its
ECO stage and its hand-off views, signed it off in both configurations and ran the project's own
checks on it. rxeq_slice (the mission's grade) gives SIGNOFF PASS; rxeq_slice-fast gives SIGNOFF
OPEN, every open item being a check that stops on the locked bench's workload runs, whose source
cannot reach 1.5 samples a cycle at the fast grade (see Known limits). The figures in these notes
are run release_2.0's unless they name another run; the flow and its ECO stage are described in
that run's record, and the placement in record fast_placement.

Release 2.0 carries spare cells for metal-only changes (section Spare cells below). Releases 1.0
and 1.1 are described in doc/releases.md; take the views of one release from one database and its
own SPEF, never mixed across builds.

Outline and pins
----------------

The die is a 193.968 x 121.230 um rectangle less its northeast corner, a notch of 67.878 x
48.600 um where the coefficient manager sits, so the block covers 20,215.9 um2 in an L shape. The
inner corner of the notch is at (126.09, 72.63) um from the die's lower-left corner. The LEF
abstract draws the outline as that polygon.

Bit 0 of each bus is at its lower or western end. Positions are pin centres in um along the edge
(LEF abstract of run closure_signoff; release 2.0's LEF has the same pin shapes to the nanometre,
scripts/lef_pins.py in run release_2.0).

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Edge
     - Layer
     - Ports and positions
   * - West (x = 0)
     - M4
     - in_data[39:0] at y 40.2 to 59.0, in_valid 59.4, in_clk 59.9, in_rst_n 60.4, in_ready 60.9,
       in_last 61.4, in_data[79:40] at y 61.8 to 80.6
   * - East (x = 193.968)
     - M4
     - dec_valid at y 31.5, dec_symbol 32.5 to 33.4, dec_reliability 34.4 to 39.2, dec_last 40.1
   * - Notch, west inner edge (x = 126.09), facing east
     - M4
     - cfg_clk at y 75.8, cfg_rst_n 76.1, cfg_awvalid 76.4, cfg_awready 76.7, cfg_awaddr 77.0 to
       80.1
   * - Notch, south inner edge (y = 72.63), facing north
     - M5
     - cfg_wvalid at x 129.2, cfg_wready 129.6, cfg_wstrb 130.0 to 131.2, cfg_wdata 131.5 to 143.4,
       cfg_bvalid 143.8, cfg_bready 144.2, cfg_bresp 144.6 to 145.0, cfg_arvalid 145.4, cfg_arready
       145.7, cfg_araddr 146.1 to 150.4, cfg_rvalid 150.7, cfg_rready 151.1, cfg_rresp 151.5 to
       151.9, cfg_rdata 152.3 to 164.2
   * - South (y = 0)
     - M5
     - scan_clk at x 8.0, scan_mode 9.0, scan_en 10.1, scan_pulses_dsp 11.1 to 12.2,
       scan_pulses_in 13.3 to 14.3, scan_in[i] at 15.37 + 2.112 i and scan_out[i] 1.056 um east of
       it (up to 65.0), dsp_clk 87.3, dsp_rst_n 88.2

The power pins are the block's M9 straps, 17 for VDD and 18 for VSS, each 1.6 um wide and repeated
every 10.8 um on each net. VSS straps are centred at x = 6.16 + 10.8 k (k = 0 to 17) and VDD
straps at x = 9.76 + 10.8 k (k = 0 to 16), so each VDD strap lies 3.6 um east of a VSS strap. They
run from y 2.15 to 119.08 um, except the 13 straps from x = 124 um eastward, which stop below the
notch at 71.63 um (the VSS strap at x = 124.96 um at 71.76 um). The chip's grid must join them at
that pitch and offset.

Layers
~~~~~~

Signals are routed on M2 to M7 (in run release_2.0 M2 carries 98.7 mm, M3 108.3 mm, M4 48.0 mm,
M5 6.6 mm, M6 6.2 mm and M7 0.1 mm, 267.8 mm in all). M1 holds the cells' pins and rails, and M8
and M9 the power mesh. The LEF abstract obstructs M1 to M9 over the whole L, which is 86% of the
bounding box, and leaves the notch free. The chip routes no signals over the block.

Clocks
------

dsp_clk and cfg_clk come from the chip PLL, cfg_clk as its divide-by-two: 1,062.5 and 531.25 MHz
at the mission's grade (941.176 and 1,882.353 ps), 1,106.771 and 553.385 MHz at the fast grade
(903.529 and 1,807.059 ps). in_clk (625 MHz at both grades) comes from the field-reconstruction
block with the input stream and is asynchronous to both. scan_clk (100 MHz) comes from the tester.
The PLL and in_clk must run in every mode and during reset. One database serves both grades; the
chip bins each copy by the grade it meets.

The AXI slave and the register file are timed as one synchronous 2:1 system from the cfg_clk and
dsp_clk pins, so the two must arrive at the block edge-aligned, with their rising edges together.
Any skew between the two pins comes straight off the slack of the paths between the domains. The
table gives that slack, and so the skew the chip may leave between the pins, at the corner where it
is smallest. At FF dsp_clk may arrive at most 11.5 ps after cfg_clk (the hold slack of the paths
that dsp_clk captures), and cfg_clk at most 25.0 ps after dsp_clk. These slacks already include the block's own offset between the two trees: the ECO
stage balanced the cfg registers on the routed database to 2.8 ps before the dsp_clk mean at SS
(281.4 against 283.6 ps below; release 1.1 had them 28.6 ps late). The coefficient manager must
launch and capture the AXI ports on cfg_clk (or its phase) at the boundary, not on dsp_clk. The
table is at the fast grade; hold does not depend on the period, and setup has more at the
mission's grade, whose periods are longer.

.. list-table:: Slack between the cfg_clk and dsp_clk domains in func mode at the fast grade, run
   release_2.0, scripts/clock_balance.tcl
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - cfg_clk to dsp_clk
     - 213.4
     - 75.3
     - 527.9
     - 11.5
   * - dsp_clk to cfg_clk
     - 227.1
     - 45.8
     - 302.8
     - 25.0

Insertion
~~~~~~~~~

The table gives the clock insertion of each domain from its pin to the register and SRAM clock
pins, through the OCC for dsp_clk and in_clk. Each sink's figure is the midpoint of its early and
late arrival, so the 5% derate cancels. The chip's tree should treat each clock pin of the block as
a sink whose own insertion is the mean in the table, because the port budgets below count from the
mean arrival at the registers. The OCCs' state machines sit ahead of the OCC gate on the
free-running clock, on one buffer of their own next to the port, and exchange no data with the
domain, so they are listed apart and not balanced. The specification's limits are 350 ps of
insertion at SS and 80 ps of skew per domain. Every domain meets both, with at most 304.5 ps of
insertion (dsp_clk) and 48.7 ps of skew (dsp_clk). Insertion does not depend on the grade.

.. list-table:: Clock insertion in func mode, run release_2.0 (final database with its SPEF),
   scripts/clock_balance.tcl
   :header-rows: 1
   :widths: 24 8 10 12 12 12 12

   * - Domain
     - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - dsp_clk
     - SS
     - 7,556
     - 255.8
     - 283.6
     - 304.5
     - 48.7
   * - dsp_clk
     - FF
     - 7,556
     - 163.7
     - 176.6
     - 190.4
     - 26.7
   * - cfg_clk
     - SS
     - 105
     - 276.6
     - 281.4
     - 287.5
     - 10.9
   * - cfg_clk
     - FF
     - 105
     - 161.9
     - 165.6
     - 169.5
     - 7.7
   * - in_clk
     - SS
     - 134
     - 176.8
     - 181.2
     - 202.8
     - 26.0
   * - in_clk
     - FF
     - 134
     - 106.1
     - 109.4
     - 124.1
     - 18.0
   * - dsp_clk, OCC state machine
     - SS / FF
     - 8
     - 47.6 / 25.5
     - 47.7 / 25.6
     - 47.8 / 25.7
     - 0.2 / 0.2
   * - in_clk, OCC state machine
     - SS / FF
     - 8
     - 50.5 / 27.0
     - 50.6 / 27.1
     - 50.6 / 27.1
     - 0.1 / 0.1

At SS the figures agree with the project's insertion check (``scripts/clock_insertion.tcl``, the same
run), and sign-off's clock arrival at the registers that face the ports is 283.3 ps for dsp_clk,
173.1 ps for in_clk and 281.7 ps for cfg_clk at SS (rxeq_slice-fast, run release_2.0).

Port budgets
------------

Port delays count from the mean arrival of the clock at the block's port registers, not from the
clock pin. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF in sign-off. Every
output comes straight from a register, and the readies and AXI response valids are also gated by
their domain's reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Ports
     - Clock
     - Outside, in
     - Outside, out
     - Left inside after setup uncertainty
   * - in_valid, in_data, in_last
     - in_clk
     - 720 ps
     -
     - 832 ps
   * - in_ready
     - in_clk
     -
     - 800 ps
     - 752 ps for the register, the reset gate and the output buffer
   * - dec_*
     - dsp_clk
     -
     - 380 ps
     - 533 ps (mission), 496 ps (fast)
   * - cfg_* (func)
     - cfg_clk
     - 940 ps
     - 940 ps
     - 886 ps (mission), 813 ps (fast) each way
   * - Other ports, every mode
     - Their clock
     - 30% of period
     - 30% of period
     - 70% of the period less uncertainty

The budgets keep their absolute values at both grades. 940 ps in and 940 ps out add to 1,880 ps,
more than the 1,826 ps (mission) or 1,753 ps (fast) that a cfg_clk period leaves after
uncertainty, so no AXI output depends combinationally on an AXI input. In func and capture, scan_in
and scan_out are timed against the clock of their chain's head or tail. The resets and the
scan_pulses ports are asynchronous or static and are bounded by 900 ps without a hold check, at both grades.

Resets
------

dsp_rst_n, in_rst_n and cfg_rst_n are active low and independent. Each may be asserted at any
time, must stay low for at least 16 ns while the clocks run, and is synchronized on both edges
inside the block. A domain is in reset from the second rising edge of its clock after its pin falls
to the second rising edge after the pin rises. What each reset alone does at the ports is given in
the interface specification, section Resets.

The block needs no particular release order. At power-up we release them in this order:

#. dsp_rst_n and in_rst_n, in either order. in_ready rises once both sides of the input buffer
   have cleared their slot counts, within the time that the interface specification gives.
#. cfg_rst_n together with the coefficient manager's AXI master, which must be reset with it
   because a transfer in flight is lost on the block's side. The AXI readies stay low while the
   dsp domain is in reset, and a transfer open when it enters reset can end with SLVERR, so
   coefficients are loaded only once both domains are out of reset.

The input source is not reset with the slice, and the in_last rule realigns it. While scan_mode is
high each reset pin drives its domain directly, so the tester controls the resets.

Test mode
---------

Each fast domain has an on-chip clock controller (OCC), ``u_occ_dsp`` on dsp_clk and ``u_occ_in``
on in_clk. In shift both domains take scan_clk through the OCC's clock mux. In capture each OCC
gives the number of at-speed pulses on its scan_pulses port after scan_en falls. The cfg domain
switches to scan_clk through a plain clock mux. The block has 24 scan chains, described in the
generated view ``scan_chains.rst`` (see Scan chain description below).

A test session runs as follows:

#. With scan_en low and scan_clk held low, raise scan_mode. Both OCC gates close within five in_clk
   cycles (8 ns).
#. Raise scan_en and shift 320 scan_clk cycles to load every chain (3.2 us at 100 MHz).
#. Set scan_pulses_dsp and scan_pulses_in (0, 1 or 2, where 3 gives 2), then lower scan_en. Each
   OCC gives its pulses on consecutive cycles of its clock, the first one at least three cycles
   after scan_en falls. To capture the cfg domain instead, set both counts to 0 and give one
   scan_clk pulse while scan_en is low.
#. Raise scan_en and shift the result out while the next pattern shifts in.
#. To leave test mode, lower scan_en and then scan_mode, and reset every domain.

The OCCs are safe only if the tester, and any chip logic between the tester pins and the block,
keeps these rules at the block's pins:

* scan_mode changes only while scan_en is low, and stays still through a test session.
* scan_en rises no sooner than five in_clk cycles (8 ns) after scan_mode rises.
* scan_clk is held low for a scan_clk period around every scan_mode and scan_en edge.
* scan_en stays low for at least 20 ns in each capture.
* scan_pulses_dsp and scan_pulses_in are set before scan_en falls and held through the capture.
* A capture cycle pulses either the OCC clocks or scan_clk, never both.
* dsp_clk and in_clk run through every test mode.
* Every domain is reset after test mode, the cfg domain before the first AXI transfer, because
  the chains leave the slot counts, the reader state and the taps as they loaded them, and the cfg
  clock mux switches on the raw scan_mode and can cut a cfg_clk pulse.

scan_en's fall reaches the last of the block's dsp_clk scan enables 637.4 ps after the pin at SS
(run scan_enable_timing), against the 1.807 ns that the block allows at the fast grade (two dsp_clk
cycles, less the enable's setup time). The OCCs sample scan_en inside the block, so the chip's
scan_en path from the tester delays them and the enables alike and takes none of that margin. It
does count in the cfg domain, which the tester captures with its own scan_clk pulse: there the
chip's scan_en path, less its scan_clk path, adds to the block's 639.3 ps, and the sum must stay
within a scan_clk period.

scan_mode and scan_en must be low in func. While scan_mode is high the block's functional outputs
carry no meaning, except that the readies follow their reset pins.

Power and IR drop
-----------------

The power below is sign-off's figure for the workload run (``test=workload``, full-rate traffic
with register polling and a snapshot), in func mode at TT (0.70 V, 25 C), over 933.6 ns of steady
traffic, at the mission's grade (rxeq_slice, run release_2.0). The activity comes from a zero-delay
simulation, so glitch power is left out. The SRAM figures are estimates, because the kit's SRAM
Liberty views are typical only and the specification adds its own figure for each macro (1.5 mW
for each 32x46 macro and 2.5 mW for the snapshot SRAM). The total and the IR drop below rest on
them, so they are estimates too. The fast grade's power and drop were not measured: sign-off takes
activity only from a passing workload run, and the locked bench's workload runs fail at the fast
grade on their source's rate (signoff/pending). Dynamic power scales with the clock, so at the
fast grade expect about 4% more, with the specification's macro figures of 1.57 and 2.61 mW; that
is an estimate by scaling, not a measurement.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Power (mW)
   * - Standard cells, of which 10.9 mW in the clock network
     - 46.7
   * - SRAM macros, as their typical Liberty views and the specification's figures give them
       (estimate)
     - 53.9
   * - Total (estimate)
     - 100.6

The static IR drop is counted from the block's M9 power pins to the cells, at that power and
0.70 V, with ideal supplies at the 17 VDD and 18 VSS pin shapes on M9. The specification's limit
is 3% per rail, 21 mV. The chip's own drop down to the M9 pins adds to these figures, so the chip's
budget for its grid is its total less the block's share.

.. list-table:: Static IR drop at the workload power, rxeq_slice, run release_2.0 (estimate)
   :header-rows: 1
   :widths: 14 14 14 58

   * - Rail
     - Drop
     - (mV)
     - Worst node
   * - VDD
     - 1.53%
     - 10.7
     - u_in_buffer/u_ram_b0 supply pin, (5.2, 51.9) um
   * - VSS
     - 1.67%
     - 11.7
     - u_cd_filter/u_coef_ram1 supply pin, (120.9, 101.1) um

Both rails meet the limit with more than 9 mV to spare. The worst nodes are still SRAM supply pins,
because each SRAM draws several times the power of the logic around it. The grid is therefore
denser over the SRAMs, with M5 every 1.08 um, M6 every 2.16 um and M7 every 4.32 um per net
(flow/pdn.tcl), and M8 and M9 every 10.8 um across the block.

Hand-off views
--------------

``make views`` writes the views from the routed database that the Makefile names (FINAL_RESULTS)
into build/views, and each is read back before it is kept. The figures below are from the views
that ``make signoff`` wrote in run release_2.0, from its ECO database.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Contents
     - How it was checked
   * - rxeq_slice.gds
     - The routed block, the copy that sign-off checked
     - Sign-off's DRC (52 of the die's 260 windows, 0 violations, and 31,578 markers in rules that
       stock blocks break too, which are not judged) and LVS (metal and vias traced to the cells'
       pins, no device extraction because the kit has no LVS deck), both configurations of run
       release_2.0. The SRAMs are black boxes with their LEF pins.
   * - rxeq_slice.lef
     - L-shaped outline, 260 signal pins, the M9 straps as supply pins, M1 to M9 obstructed over
       the L
     - Read back: class BLOCK, 260 signal pins with shapes, matching the netlist's ports with none
       missing, extra or of the wrong direction, both supplies, M1 to M9 each obstructed over 86.0%
       of the bounding box. scripts/lef_pins.py: every pin shape, the 35 supply straps included,
       equal to release 1.1's to the nanometre
   * - rxeq_slice.v
     - The scan-inserted routed netlist without fill, tap and decap cells
     - Linked against the kit's cells, and every SDC read against it. Sign-off proved the
       database's netlist equal to the synthesized netlist and to the RTL with scan_en low, and ran
       the bench on it at both grades (run release_2.0). The chains are covered by the scan shift
       simulation.
   * - rxeq_slice.spef
     - Parasitics extracted from the routed database with the kit's one set of rules
     - Read back: 1,695 drivers unannotated, none of them with a load, none partly annotated
   * - rxeq_slice_SS.lib, rxeq_slice_FF.lib
     - Timing models in func mode at the fast grade (see below)
     - Read back: every netlist port with its direction, and the arcs of every port to or from
       dsp_clk, in_clk and cfg_clk. Their values have not been compared with the flat timing.
   * - rxeq_slice_fast_func.sdc, _shift.sdc, _capture.sdc; rxeq_slice_mission_func.sdc, _shift.sdc,
       _capture.sdc
     - The sign-off constraints of each mode at each grade as read at SS, port delays resolved
     - Read against the netlist and written again with the same lines (1,015 lines for func and
       shift, 1,031 for capture), cfg_clk exactly twice the dsp_clk period of the grade (903.529
       or 941.176 ps)
   * - scan_chains.rst
     - The scan chain description (see below)
     - Read back: 24 chains with 7,770 flops and 4 lock-up latches, as in the database, and no row
       that differs from the database, the stitch step's record or the constraints

The views were built once in this run. That they rebuild byte for byte at 10 threads (GDS
timestamps aside) was not shown for release 2.0: the two fixes of the review of release 1.1 (the
scan chain description no longer names the build folder, and the written SDCs sort the SRAM derate
lines) are in, but no second build of the same database was compared.

Liberty models
~~~~~~~~~~~~~~

Each model is written by OpenSTA's write_timing_model in a session with one corner alone, so the
fast model keeps its own clock-to-output. rxeq_slice_SS.lib uses the SS cells (0.63 V, 100 C) and
rxeq_slice_FF.lib the FF cells (0.77 V, 0 C), both with the extracted SPEF. The SRAM macros have
typical views only, so their share of every arc is at TT in both models.

The models are of func mode, read through constraints/handoff.sdc, which is the functional SDC
without its port drivers so that the chip's own drivers are not counted twice. scan_clk, scan_en
and scan_mode therefore have no arcs, and the resets and the scan_pulses ports have setup arcs only.
Every setup, hold and clock-to-output arc is measured from the block's clock pin, so it includes
the block's clock insertion. The clock pins also carry min_clock_tree_path and max_clock_tree_path
arcs (at SS, rising: dsp_clk 23.1 and 288.0 ps, in_clk 23.4 and 163.9 ps, cfg_clk 249.5 and
270.8 ps, run release_2.0's views). The minimum on dsp_clk and in_clk is short because each port
net reaches its OCC's clock gate and the buffer of the OCC's own flops directly.

The maximum arcs sit below the insertion table above (dsp_clk 288.0 against 304.5 ps at SS, run
release_2.0), because they start at different points. The arcs start at the clock pin with no driver, since the
models are written from handoff.sdc. The table is measured in func mode, whose SDC drives every
input, clock ports included, with a BUFx4_ASAP7_75t_R, so it holds that driver's delay and the
slower edge it gives the port net. On the rebuilt 1.0 database the latest dsp_clk register is at
283.1 ps from the pin without the driver, which the model gives as 283.2 ps, and 16.5 ps later
with it (run liberty_clock_arcs). The chip team balances its tree on the models' arcs, from its
own driver at each clock pin. The insertion table serves the specification's 350 ps limit, which
counts from a BUFx4 at the port. Sign-off's own clock figures are means over the registers that
face the ports only, so they sit below the table's means wherever later sinks count in the table
(in_clk 172.2 ps at SS on the rebuilt database, against 180.4 ps over all 131 sinks with the SRAM
write clocks, run liberty_clock_arcs).

The models carry no OCV derate. An SS model written with the sign-off derate removed is identical
to the handed-off one (closure_signoff database), so the 5% in sign-off's SDC does not reach the
arcs. The chip must therefore add:

* its own OCV derate on the block's arcs (sign-off uses 5% on cells and wires and 10% on the SRAMs),
* its own clock uncertainty,
* the drivers and loads of the real neighbours,
* its clock tree up to the block's pins, balanced to the mean insertion above, with cfg_clk and
  dsp_clk edge-aligned,
* the netlist, SPEF and the shift and capture SDCs wherever it times the block in a test mode,
  because the models hold func mode only.

OCC results
-----------

``make own-checks`` runs both OCC results on the routed database that the Makefile names, with
scripts/occ_sim.sh and scripts/capture_timing.tcl, at the grade that ``GRADE`` names (the fast grade
unless it says otherwise). Their logs are build/checks/occ/occ_sim.log and
build/checks/capture/capture_timing.rpt, with every endpoint's slack in
build/checks/capture/endpoints_dsp_clk.rpt and endpoints_in_clk.rpt. The figures below are from
run release_2.0's final netlist and database at the fast grade.

Netlist simulation
~~~~~~~~~~~~~~~~~~

The simulation takes the scan-inserted routed netlist (7,770 scan flops and 4 lock-up latches) and
refuses one without chains. It cuts each OCC out as the input cone of its clock output and runs
them zero-delay through 300 random test sessions (seed 1), with dsp_clk at 903.529 ps, every
control edge at a random phase of the fast clocks and the tester's rules kept. It checks every
rising and falling edge of each OCC's output against its sources, so a runt pulse fails wherever
it comes from. It passes on run release_2.0's final netlist, and again within the ``make
signoff`` of run release_2.0_rebuild, which rebuilt the same netlist.

.. list-table:: OCC netlist simulation at the fast grade, run release_2.0's final netlist
   :header-rows: 1
   :widths: 52 24 24

   * - Result
     - dsp
     - in
   * - Test mode entered and left
     - 300 times
     - 300 times
   * - Captures programmed 0 / 1 / 2 / 3 pulses
     - 133 / 126 / 141 / 138
     - 137 / 142 / 121 / 138
   * - Captures with exactly the programmed pulses (3 gives 2)
     - all 538
     - all 538
   * - Capture pulses given, of those programmed
     - 684 of 684
     - 660 of 660
   * - Second pulse after the first
     - one clock period
     - one clock period
   * - First pulse after scan_en fell, at least
     - 3.01 cycles
     - 3.00 cycles
   * - Last pulse over after scan_en fell, at most
     - 4.97 ns
     - 8.80 ns
   * - Clock pulses while scan_en was high
     - 0
     - 0
   * - Shortest output high and low phase, functional clock
     - 451.765 ps, as the source
     - 800.000 ps, as the source
   * - Shortest output high and low phase, scan_clk
     - 5 ns, as the source
     - 5 ns, as the source
   * - Gate closed after scan_mode rose, within
     - 4.1 ns
     - 7.2 ns

Each check that the bench added for the hand-off was seen to fail once on a bad input: ``+settings=3``
never programs setting 3 and fails the coverage of settings, ``+capture_gap=2`` expects the pulses
two periods apart and fails on every double pulse (again at the fast grade on run release_2.0's
netlist: 538 errors), ``+capture_window=5000`` expects every capture over within 5 ns and fails on
the in OCC and on dsp captures that start late in a cycle, and the synthesized netlist without
chains is refused as not scan-inserted. The pulse spacing is compared with the period to 2 fs,
since the simulator rounds each half period to 1 fs (451.7645 ps gives a 903.530 ps period).

Capture-mode timing
~~~~~~~~~~~~~~~~~~~

The report times every path within dsp_clk and within in_clk in capture mode against the fast
grade's period, at SS and FF with the routed SPEF and propagated clocks. It reports the worst path
to every endpoint, counts the start and end pairs within each clock, accounts for every register
data input of the domain, and lists each OCC flop and gate enable with its slacks. It passes, with
no endpoint failing.

.. list-table:: Capture-mode timing at the fast grade, run release_2.0
   :header-rows: 1
   :widths: 12 18 18 18 17 17

   * - Clock
     - Endpoints
     - Start and end pairs
     - Register inputs timed / constant / other clocks
     - Worst setup, SS / FF (ps)
     - Worst hold, SS / FF (ps)
   * - dsp_clk
     - 15,411
     - 118,815
     - 15,286 / 7,894 / 227
     - 21.2 / 370.3
     - 23.0 / 3.1
   * - in_clk
     - 443
     - 919
     - 256 / 129 / 7
     - 267.3 / 522.8
     - 28.2 / 3.3

The constant inputs are mostly the scan enables, which capture mode holds low. In each OCC seven of
its nine flop and gate inputs are timed (worst dsp OCC slack 715.3 ps setup at SS and 17.2 ps hold
at FF, in OCC 1,393.3 and 16.3 ps), the OCCs' counters and synchronizers included. The first stages
of its scan_mode and scan_en synchronizers take the port held by case analysis and have no path. A
copy of the capture constraints with in_clk held low made the report fail, naming each in_clk
section that it could not produce.

Scan chain description
----------------------

``scan_chains.rst`` in the views is generated by flow/views_scan.tcl from the routed database, and
says so in its first line. For each of the 24 chains it gives the scan_in and scan_out port, the
number of flops, the clock domains in the order the chain passes them with their flop counts, the
lock-up latches, and whether a bit leaves the chain inverted. It also gives scan_mode, scan_en and
the pulse counts of each mode, taken from the sign-off constraints and the specification's test
section.

On run release_2.0's database the chains hold 7,770 scan flops, 323 or 324 a chain. Chain 0
passes from dsp_clk into in_clk and back (162 dsp_clk flops, 127 in_clk flops, 35 dsp_clk flops)
and chain 23 from dsp_clk into cfg_clk and back (35, 102 and 186), each with two lock-up latches.
Every other chain stays on dsp_clk. The 18 chains of 324 flops (0 to 17) deliver a bit as shifted
in, and the six of 323 (18 to 23) deliver it inverted. The scan shift simulation of the routed
netlist passed through all 24 chains in 364 shifts (run release_2.0).

``make views`` keeps the file only when it reads back: the first line must name its generator, there
must be 24 chains numbered 0 to 23 within 10% of each other, and every row must agree with the
chains traced in the database, the stitch step's record and the constraints. A copy with chain 23
removed and one with a length off by one both failed the read-back.

Spare cells
-----------

Release 2.0 carries 78 groups of spare cells for metal-only changes, 936 cells and 88.7 um2, 1.01%
of the standard-cell area (flow/spare_cells.tcl, run release_2.0). Each group holds two NAND2x1,
two NOR2x1, two INVx1, two BUFx2, one AO21x1, one AO22x1 (which serves as the 2:1 mux: A1 and B1
the data, A2 and B2 the select and its inverse from the group's inverter), one DFFHQNx1 and one
TIELOx1, all RVT, named ``spare_G_KIND_N``. Every input is tied low by the group's tie cell, every
output is open, and the cells are marked do-not-touch. The groups are spread over 10.8 um bins in
proportion to the logic in each bin, so most units have several within reach. The flop's clock
pin is tied low too: a change that uses it connects it to the nearest clock leaf. The spare cells
are on no scan chain and in no clock tree (scripts/check_floorplan.tcl and check_layout.tcl list
them apart), and no sign-off check needs an entry for them.

The table below gives each group's place in the final database (origins of its cells, lower left
and upper right, in um from the die's lower-left corner). It is generated by ``make
spare-places`` (scripts/spare_places.py) from run release_2.0's final DEF.

.. include:: spare_cells.inc

Known limits
------------

Sign-off passes without judging these points, or leaves them open, and the chip team should know
them:

* The fast grade is signed off in every check but those that need the locked bench's workload
  runs: bench (3 of 18 runs), gate-level simulation of those runs, coverage, mutants, power and IR
  drop, and the bench's throughput and latency goals. Those runs' source sends 17 beats every 20
  in_clk cycles, 1.4391 samples a cycle at 1106.771 MHz, so they cannot show 1.5 there. The rate
  bench, whose source is always valid, shows 1.5000 samples a cycle and at most 192.2 cycles of
  latency at the fast grade (run rate_bench). ``signoff run --release`` of rxeq_slice-fast fails
  on these items, since a release takes no pending row.
* The ECO stage of release 2.0 makes threshold-voltage swaps only. A hold or setup miss that a
  swap cannot mend would need buffers and a new route, which this flow has not shown routing
  clean (release 1.0's trial eco_buffer_trial was stopped unfinished). Release 2.0's database
  needed only the four balance swaps.
* The thinnest hold margin is +3.07 ps at FF in every mode, into the write data of the
  coefficient SRAM u_cd_filter/u_coef_ram1 from an RVT register (the SRAM's view is typical only,
  with sign-off's 10% derate), then +3.34 ps from the input in_data[30]. The chip's own variation
  needs that margin or its own derate.
* The SRAM power, and with it the total power and the IR drop, are estimates resting on the kit's
  typical-only SRAM views and the specification's figure for each macro.
* The Liberty views carry no OCV derate, so the chip must add its own (see Liberty models). They
  are written at the fast grade's constraints; the arcs do not depend on the period.

These were not checked: the Liberty models' values against the flat timing, DRC on the 208 windows
that sign-off did not draw, the devices of the layout (the kit has no LVS deck), antennas (the kit
has no antenna rules), the SRAMs' timing and power beyond their typical views, and a byte-for-byte
rebuild of release 2.0's views. The OCC simulation is zero-delay, so the glitch-free switching of
the OCC muxes in silicon rests on the tester's rules and on static timing. The four-state
simulation of the routed netlist judges the control outputs only, and the decisions and AXI
responses are unknown in 168 of its samples while idle (run release_2.0).
