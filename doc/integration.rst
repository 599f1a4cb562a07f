Integration notes
=================

``rxeq_slice`` is a hard block that the chip places 32 times per wavelength, each copy beside the
coefficient manager that it shares with three other slices. It takes 80-bit input beats on in_clk
from the field-reconstruction block on its west edge, sends one PAM4 decision a dsp_clk cycle to the
reassembly block on its east edge, and is configured over AXI4-Lite on cfg_clk from the notch in
its northeast corner. These notes give what the chip team needs to place, clock, reset, test and
power it.

The block is not signed off yet (see the last section). Every figure names the run that made it.
Sign-off figures come from run eco_signoff, the routed database after the ECO round. The clock,
capture and scan figures were measured on that same database with the project's scripts, named
beside each table. Tables whose title ends in "changes with each pass" hold figures that depend on
the clock tree and the power grid, and the next pass will replace them.

Outline and pins
----------------

The die is a 193.968 x 121.230 um rectangle less its northeast corner, a notch of 67.878 x
48.600 um where the coefficient manager sits, so the block covers 20,215.9 um2 in an L shape. The
inner corner of the notch is at (126.09, 72.63) um from the die's lower-left corner. The LEF
abstract draws the outline as that polygon.

Bit 0 of each bus is at its lower or western end. Positions are pin centres in um along the edge
(run eco_signoff).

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

The power pins are the block's M9 straps, nine for VDD and nine for VSS, each 1.6 um wide on a
21.6 um pitch. VSS straps are centred at x = 6.16 + 21.6 k and VDD straps at x = 9.76 + 21.6 k
(k = 0 to 8). They run from y 2.15 to 119.08 um, and the three pairs east of the notch's inner
corner stop at 71.63 um. The chip's grid must join them at that pitch and offset.

Layers
~~~~~~

Signals are routed on M2 to M7 (in run eco_signoff M2 carries 98 mm, M3 108 mm, M4 44 mm, M5 6.2 mm,
M6 6.9 mm and M7 0.2 mm). M1 holds the cells' pins and rails, and M8 and M9 the power mesh. The LEF
abstract obstructs M1 to M9 over the whole L, which is 86% of the bounding box, and leaves the
notch free. The chip routes no signals over the block.

Clocks
------

dsp_clk (1,062.5 MHz) and cfg_clk (531.25 MHz) come from the chip PLL, cfg_clk as its divide-by-two.
in_clk (625 MHz) comes from the field-reconstruction block with the input stream and is
asynchronous to both. scan_clk (100 MHz) comes from the tester. The PLL and in_clk must run in
every mode and during reset.

The AXI slave and the register file are timed as one synchronous 2:1 system from the cfg_clk and
dsp_clk pins, so the two must arrive at the block edge-aligned, with their rising edges together.
Any skew between the two pins comes straight off the slack of the paths between the domains. The
table gives that slack, and so the skew the chip may leave between the pins, at the corner where it
is smallest. At FF dsp_clk may arrive at most 7.5 ps after cfg_clk, and cfg_clk at most 42.6 ps
after dsp_clk. The coefficient manager must launch and capture the AXI ports on cfg_clk (or its
phase) at the boundary, not on dsp_clk.

.. list-table:: Slack between the cfg_clk and dsp_clk domains in func mode, eco_signoff database,
   scripts/clock_balance.tcl (changes with each pass)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - cfg_clk to dsp_clk
     - 197.5
     - 50.8
     - 512.9
     - 7.5
   * - dsp_clk to cfg_clk
     - 271.5
     - 121.9
     - 341.8
     - 42.6

Insertion
~~~~~~~~~

The table gives the clock insertion of each domain from its pin to the register and SRAM clock
pins, through the OCC for dsp_clk and in_clk. Each sink's figure is the midpoint of its early and
late arrival, so the 5% derate cancels. The chip's tree should treat each clock pin of the block as
a sink whose own insertion is the mean in the table, because the port budgets below count from the
mean arrival at the registers. The OCCs' state machines sit ahead of the OCC gate on the
free-running clock and exchange no data with the domain, so they are listed apart and not balanced.
The specification's limits are 350 ps of insertion at SS and 80 ps of skew per domain, and dsp_clk
misses the first by 9.1 ps.

.. list-table:: Clock insertion in func mode, eco_signoff database with its SPEF,
   scripts/clock_balance.tcl (changes with each pass)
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
     - 7,466
     - 288.9
     - 322.8
     - 359.1
     - 70.3
   * - dsp_clk
     - FF
     - 7,466
     - 178.5
     - 201.8
     - 223.1
     - 44.7
   * - cfg_clk
     - SS
     - 105
     - 332.7
     - 338.0
     - 344.9
     - 12.2
   * - cfg_clk
     - FF
     - 105
     - 208.8
     - 212.1
     - 216.6
     - 7.8
   * - in_clk
     - SS
     - 131
     - 216.5
     - 219.7
     - 239.5
     - 23.0
   * - in_clk
     - FF
     - 131
     - 131.4
     - 134.3
     - 147.5
     - 16.1
   * - dsp_clk, OCC state machine
     - SS / FF
     - 8
     - 379.2 / 242.4
     - 379.4 / 242.6
     - 379.6 / 242.8
     - 0.4 / 0.3
   * - in_clk, OCC state machine
     - SS / FF
     - 8
     - 221.1 / 138.9
     - 221.2 / 139.1
     - 221.4 / 139.2
     - 0.3 / 0.3

At SS the figures agree with the project's insertion check (``scripts/clock_insertion.tcl``) and
the means with sign-off's clock arrival figures of run eco_signoff (322.9 ps on dsp_clk, 201.8 ps
at FF).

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
     - 533 ps
   * - cfg_* (func)
     - cfg_clk
     - 940 ps
     - 940 ps
     - 886 ps each way
   * - Other ports, every mode
     - Their clock
     - 30% of period
     - 30% of period
     - 70% of the period less uncertainty

940 ps in and 940 ps out add to 1,880 ps, more than the 1,826 ps that a cfg_clk period leaves after
uncertainty, so no AXI output depends combinationally on an AXI input. In func and capture, scan_in
and scan_out are timed against the clock of their chain's head or tail. The resets and the
scan_pulses ports are asynchronous or static and are bounded by 940 ps without a hold check.

Resets
------

dsp_rst_n, in_rst_n and cfg_rst_n are active low and independent. Each may be asserted at any
time, must stay low for at least 16 ns while the clocks run, and is synchronized on both edges
inside the block. A domain is in reset from the second rising edge of its clock after its pin falls
to the second rising edge after the pin rises. What each reset alone does at the ports is given in
the interface specification, section Resets.

The block needs no particular release order. At power-up we release them in this order:

#. dsp_rst_n and in_rst_n, in either order. in_ready rises about 20 ns after the later of the two,
   once both sides of the input buffer have cleared their slot counts.
#. cfg_rst_n together with the coefficient manager's AXI master, which must be reset with it
   because a transfer in flight is lost on the block's side. The AXI readies stay low while the
   dsp domain is in reset, and a transfer open when it enters reset ends with SLVERR, so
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
#. To leave test mode, lower scan_en and then scan_mode, and reset the cfg domain.

The OCCs are safe only if the tester, and any chip logic between the tester pins and the block,
keeps these rules at the block's pins:

* scan_mode changes only while scan_en is low, and stays still through a test session.
* scan_en rises no sooner than five in_clk cycles (8 ns) after scan_mode rises.
* scan_clk is held low for a scan_clk period around every scan_mode and scan_en edge.
* scan_en stays low for at least 20 ns in each capture.
* scan_pulses_dsp and scan_pulses_in are set before scan_en falls and held through the capture.
* A capture cycle pulses either the OCC clocks or scan_clk, never both.
* dsp_clk and in_clk run through every test mode.
* cfg_rst_n is asserted after leaving test mode, before the first AXI transfer, because the cfg
  clock mux switches on the raw scan_mode and can cut a cfg_clk pulse.

scan_mode and scan_en must be low in func. While scan_mode is high the block's functional outputs
carry no meaning, except that the readies follow their reset pins.

Power and IR drop
-----------------

The power below is sign-off's figure for the workload run (``test=workload``, full-rate traffic
with register polling and a snapshot), in func mode at TT (0.70 V, 25 C), over 933.6 ns of steady
traffic (run eco_signoff). The activity comes from a zero-delay simulation, so glitch power is left
out. The SRAM figures are estimates, because the kit's SRAM Liberty views are typical only and the
specification adds its own figure for each macro (1.5 mW for each 32x46 macro and 2.5 mW for the
snapshot SRAM).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Power (mW)
   * - Standard cells, of which 11.0 mW in the clock network
     - 46.1
   * - SRAM macros as their typical Liberty views give them (estimate)
     - 39.4
   * - SRAM macros by the specification's figures, 8 x 1.5 + 2.5 (estimate)
     - 14.5
   * - Total
     - 100.0

The static IR drop is counted from the block's M9 power pins to the cells, at that power and
0.70 V, with ideal supplies at the nine pins of each rail. The specification's limit is 3% per
rail, 21 mV. The chip's own drop down to the M9 pins adds to these figures, so the chip's budget
for its grid is its total less the block's share.

.. list-table:: Static IR drop at the workload power, run eco_signoff (changes with each pass)
   :header-rows: 1
   :widths: 14 14 14 58

   * - Rail
     - Drop
     - (mV)
     - Worst node
   * - VDD
     - 3.02%
     - 21.2
     - u_fft/u_delay_ram supply pin, (41.8, 110.8) um
   * - VSS
     - 3.11%
     - 21.8
     - u_cd_filter/u_coef_ram1 supply pin, (120.9, 101.1) um

Both rails miss the limit. The worst nodes are the SRAMs' supply pins, while the logic stays under
10 mV, so the fix is denser straps over the SRAMs, in a later pass.

Hand-off views
--------------

``make views`` writes the views from the routed database that the Makefile names (FINAL_RESULTS)
into build/views, and each is read back before it is kept. The figures below are from the views of
the eco_signoff database (``make views`` with VIEWS_ODB, VIEWS_GDS and VIEWS_DIR pointing at it,
6 min on 4 threads).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Contents
     - How it was checked
   * - rxeq_slice.gds
     - The routed block, the copy that sign-off checked
     - Sign-off's DRC (258 rules on 52 of the die's 260 windows, 0 violations, and 26,430 markers
       in 17 rules that stock blocks break too, which are not judged) and LVS (metal and vias traced
       to the cells' pins, 0 opens and 0 shorts, no device extraction because the kit has no LVS
       deck), run eco_signoff. The SRAMs are black boxes with their LEF pins.
   * - rxeq_slice.lef
     - L-shaped outline, 260 signal pins, the M9 straps as supply pins, M1 to M9 obstructed over
       the L
     - Read back: class BLOCK, every netlist port with its direction and a shape, both supplies,
       every layer obstructed over 86% of the bounding box
   * - rxeq_slice.v
     - The scan-inserted routed netlist without fill, tap and decap cells
     - Linked against the kit's cells, and every SDC read against it. Sign-off proved the
       database's netlist equal to the synthesized netlist and to the RTL with scan_en low, and ran
       the bench on it (run eco_signoff). The chains are covered by the scan shift simulation.
   * - rxeq_slice.spef
     - Parasitics extracted from the routed database with the kit's one set of rules
     - Read back: 830 drivers unannotated, none of them with a load, none partly annotated
   * - rxeq_slice_SS.lib, rxeq_slice_FF.lib
     - Timing models in func mode (see below)
     - Read back: every netlist port with its direction, and the arcs of every port to or from
       dsp_clk, in_clk and cfg_clk. Their values have not been compared with the flat timing.
   * - rxeq_slice_func.sdc, _shift.sdc, _capture.sdc
     - The sign-off constraints of each mode as read at SS, port delays resolved
     - Read against the netlist and written again with the same lines, cfg_clk exactly twice the
       dsp_clk period
   * - scan_chains.rst
     - The scan chain description (see below)
     - Read back against the database, the stitch step's record and the constraints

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
arcs (at SS, rising: dsp_clk 258.2 and 357.9 ps, in_clk 186.5 and 199.7 ps, cfg_clk 306.5 and
328.2 ps, eco_signoff database).

The models carry no OCV derate. An SS model written with the sign-off derate removed is identical
to the handed-off one, so the 5% in sign-off's SDC does not reach the arcs. The chip must therefore
add:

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
scripts/occ_sim.sh and scripts/capture_timing.tcl. Their logs are build/checks/occ/occ_sim.log and
build/checks/capture/capture_timing.rpt, with every endpoint's slack in
build/checks/capture/endpoints_dsp_clk.rpt and endpoints_in_clk.rpt. The figures below come from
the two scripts run on the eco_signoff database.

Netlist simulation
~~~~~~~~~~~~~~~~~~

The simulation takes the scan-inserted routed netlist (7,677 scan flops and 4 lock-up latches) and
refuses one without chains. It cuts each OCC out as the input cone of its clock output (58 cells for
dsp, 47 for in, each with 8 flops and an ICGx4) and runs them zero-delay through 300 random test
sessions (seed 1), with every control edge at a random phase of the fast clocks and the tester's
rules kept. It checks every rising and falling edge of each OCC's output against its sources, so a
runt pulse fails wherever it comes from. It passes.

.. list-table:: OCC netlist simulation, eco_signoff database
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
   * - Second pulse after the first
     - one clock period
     - one clock period
   * - First pulse after scan_en fell, at least
     - 3.00 cycles
     - 3.00 cycles
   * - Last pulse over after scan_en fell, at most
     - 5.17 ns
     - 8.80 ns
   * - Clock pulses while scan_en was high
     - 0
     - 0
   * - Shortest output high and low phase, functional clock
     - 470.588 ps, as the source
     - 800.000 ps, as the source
   * - Shortest output high and low phase, scan_clk
     - 5 ns, as the source
     - 5 ns, as the source
   * - Gate closed after scan_mode rose, within
     - 4.2 ns
     - 7.2 ns

Each check that the bench added for the hand-off was seen to fail once on a bad input: ``+settings=3``
never programs setting 3 and fails the coverage of settings, ``+capture_gap=2`` expects the pulses
two periods apart and fails on every double pulse, ``+capture_window=5000`` expects every capture
over within 5 ns and fails on the in OCC and on dsp captures that start late in a cycle, and the
synthesized netlist without chains is refused as not scan-inserted.

Capture-mode timing
~~~~~~~~~~~~~~~~~~~

The report times every path within dsp_clk and within in_clk in capture mode against the
functional period, at SS and FF with the routed SPEF and propagated clocks. It reports the worst
path to every endpoint, counts the start and end pairs within each clock, accounts for every
register data input of the domain, and lists each OCC flop and gate enable with its slacks. It
passes, with no endpoint failing.

.. list-table:: Capture-mode timing, eco_signoff database
   :header-rows: 1
   :widths: 12 18 18 18 17 17

   * - Clock
     - Endpoints
     - Start and end pairs
     - Register inputs timed / constant / other clocks
     - Worst setup, SS / FF (ps)
     - Worst hold, SS / FF (ps)
   * - dsp_clk
     - 15,230
     - 117,117
     - 15,106 / 7,804 / 227
     - 6.3 / 359.7
     - 27.0 / 5.6
   * - in_clk
     - 437
     - 810
     - 250 / 126 / 7
     - 483.1 / 638.2
     - 32.7 / 10.5

The constant inputs are mostly the scan enables, which capture mode holds low. In each OCC seven of
its nine flop and gate inputs are timed (worst dsp OCC slack 442.1 ps setup at SS and 18.7 ps hold
at FF, in OCC 1,266.7 and 13.9 ps). The first stages of its scan_mode and scan_en synchronizers take
the port held by case analysis and have no path. A copy of the capture constraints with in_clk held
low made the report fail, naming each in_clk section that it could not produce.

Scan chain description
----------------------

``scan_chains.rst`` in the views is generated by flow/views_scan.tcl from the routed database, and
says so in its first line. For each of the 24 chains it gives the scan_in and scan_out port, the
number of flops, the clock domains in the order the chain passes them with their flop counts, the
lock-up latches, and whether a bit leaves the chain inverted. It also gives scan_mode, scan_en and
the pulse counts of each mode, taken from the sign-off constraints and the specification's test
section.

On the eco_signoff database the chains hold 7,677 scan flops, 319 or 320 a chain. Chains 0 and 23
each pass from dsp_clk into another domain and back, with two lock-up latches each (in_clk in chain
0, cfg_clk in chain 23), and every other chain stays on dsp_clk. The 21 chains of 320 flops deliver
a bit as shifted in, and the three of 319 deliver it inverted.

``make views`` keeps the file only when it reads back: the first line must name its generator, there
must be 24 chains numbered 0 to 23 within 10% of each other, and every row must agree with the
chains traced in the database, the stitch step's record and the constraints. A copy with chain 23
removed and one with a length off by one both failed the read-back.

Not signed off
--------------

These items are open on the eco_signoff database:

* The static IR drop is 3.02% on VDD and 3.11% on VSS against 3%.
* The dsp_clk insertion is 359.1 ps at SS against 350 ps.
* The four-state simulation of the routed netlist shows in_ready unknown in one sample after reset,
  from a register of the input buffer's reader that has no reset. The RTL run and sign-off's
  gate-level bench pass.
* The chain of commits after the first full pass has not yet been rebuilt from a clean checkout in
  one go.

These were not checked: the Liberty models' values against the flat timing, DRC on the 208 windows
that sign-off did not draw, the devices of the layout (the kit has no LVS deck), antennas (the kit
has no antenna rules), and the SRAMs' timing and power beyond their typical views. The OCC
simulation is zero-delay, so the glitch-free switching of the OCC muxes in silicon rests on the
tester's rules and on static timing.
