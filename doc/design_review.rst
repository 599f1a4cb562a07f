Design review
=============

The plan's review worked concrete cases through the plan and recomputed its budgets, and found R1
to R16. A second review of the plan found S1 to S4, release 1.1's review E1 to E4 and release
2.0's F1 to F5. Each row gives the failing case, its severity,
the fix now in the specification or the reason for none, and what covers it with its result. Bench
runs are named as in the specification, sign-off checks by the names the sign-off command uses, and
other runs by their records. Sign-off passed in run release_1.0 (``signoff run --release``,
SIGNOFF PASS) on the routed database of run closure_signoff, whose figures run release_signoff
records. The early checks ran with ``signoff run --early`` on the placed database that CI builds
(run stitched_placement). A finding that no run covers says so.

.. list-table::
   :header-rows: 1
   :widths: 8 32 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, result
   * - R1
     - With one block slot per SRAM pair, refilling a pair takes 32 read cycles, both synchronizers,
       the registered in_ready and 16 beats, about 65 dsp_clk cycles against the 64 that two blocks
       allow. The slice then gives about 1.46 to 1.48 samples a cycle instead of 1.5.
     - Serious
     - Four slots (both halves of each SRAM) with Gray-coded counts, and an admission rule that
       raises in_ready for a first beat only when the block's read will start within 45 cycles.
     - ``workload`` and its runs at phase offsets, with a bursting source and with drift: pass,
       1.5 samples a cycle and 187 cycles worst (run bench and release_signoff's record).
       Sign-off ``goals``: pass (release_1.0)
   * - R2
     - At FFT_POINTS = 128 the latency is about 290 cycles against 208 and the banks need 64 words.
       At 32 the slice gives 1.0 samples a cycle against 1.5.
     - Serious
     - N stays at 64. A cell count far from 50,000 corrects the planned size in the documents.
     - Run first_synthesis: 73,773 cells, so N stays 64 and the planned size is corrected.
       ``workload`` figures as in R1.
   * - R3
     - A swap takes effect 0 to 31 cycles after its request, so writes right after the swap's
       response can land in the bank that becomes active. A 22-bit write into an unmasked 46-bit
       word overwrites its neighbour. An idle filter never reaches a block boundary.
     - Serious
     - The BANK_SWAP response waits for the swap, which is immediate when the filter is idle.
       STATUS shows the active bank. Coefficient writes are read-modify-writes (S2).
     - ``bank_swap``: pass (runs bench and release_1.0)
   * - R4
     - The mirrored IFFT delivers y[n] with y[n + 32], and the reorder to time order (about 17
       cycles) was missing from the latency table.
     - Minor
     - The reorder is in the plan (about 620 flops), and the budget is 204 of 208 cycles.
     - ``workload`` latency: pass, 187 cycles worst (run bench and release_signoff's record)
   * - R5
     - Periods written as 941.18 and 1,882.35 ps miss 2:1 by 0.01 ps, and the timer finds a 0.01 ps
       window on every path between cfg_clk and dsp_clk.
     - Serious
     - Both SDC periods come from one variable.
     - Sign-off ``sdc``, ``constrained``, ``exceptions`` and ``slack``: pass in every mode
       (release_1.0, slack 54 of 54 items). The worst func setup at SS is +12.8 ps
       (release_signoff), and the clock balance reads cfg_clk to dsp_clk hold at FF +23.9 ps and
       dsp_clk to cfg_clk +14.3 ps (closure_signoff).
   * - R6
     - 3% of 941.18 ps is 28.24 ps and of 1,882.35 ps 56.47 ps, under the locked 28.3 and 56.5 ps.
     - Serious
     - The SDCs write the locked figures 28.3, 48, 56.5 and 300 ps.
     - Sign-off ``sdc`` in every mode: pass (release_1.0). Early ``sdc``: 35 of 35 items (run
       stitched_placement)
   * - R7
     - in_rst_n falling just after an in_clk edge leaves the registered in_ready high for the next
       edge, which takes a beat that the buffer in reset drops. The AXI readies fail the same way.
     - Serious
     - Each ready output is gated by its domain's synchronized reset.
     - ``reset_dsp``, ``reset_in`` and ``reset_cfg``: pass (runs bench and release_1.0).
       ``reset_dsp`` first failed on an error in the interface specification about the decision
       outputs' reset edge, which is fixed there.
   * - R8
     - A request held for one cfg_clk cycle is seen at two dsp_clk edges, so a clearing write or a
       coefficient write acts twice.
     - Minor
     - Requests and responses pass as toggles.
     - ``axi``: pass (runs bench and release_1.0)
   * - R9
     - In capture the AXI slave runs on scan_clk and the register file on dsp_clk. Clock groups
       remove the bound that sign-off requires, and the crossings appear unsynchronized.
     - Serious
     - ``set_max_delay -ignore_clock_latency`` 0.94 ns with ``set_false_path -hold``, the tester
       rule as the reason, and crossing entries for capture only.
     - Sign-off ``constrained``, ``exceptions`` and ``crossings``: pass (first_signoff and
       release_1.0). Early ``constrained`` 26 of 26 and ``exceptions`` 3 of 3 items (run
       stitched_placement). Capture-mode timing: CAPTURE TIMING PASS (release_signoff)
   * - R10
     - scan_in and scan_out timed on scan_clk in func leave a 118 ps window against dsp_clk through
       the unconditional SI arc, about -2.9 ns of slack. scan_pulses_* into the OCC counters fail
       the same way in shift.
     - Serious
     - In func and capture the scan ports are timed against their chain head's or tail's clock, with
       heads and tails by the test pins. scan_pulses_* are static inputs with a bound.
     - Sign-off ``sdc`` and ``slack`` in all three modes: pass (release_1.0, slack 54 of 54 items).
       Worst setup at SS is +12.8 ps in func and capture and +376.2 ps in shift, and worst hold
       +0.8 ps in shift at FF (release_signoff)
   * - R11
     - scan_mode rising 200 ps into a high phase of dsp_clk flips the mux with the gate open and
       leaves a 200 ps runt on every dsp flop.
     - Serious
     - scan_en and scan_mode pass the OCC's synchronizer, the gate closes on a registered enable
       before the mux can move, and the tester changes scan_mode only while scan_en is low.
     - OCC zero-delay simulation of the routed netlist: OCC SIM PASS (release_signoff).
       ``test_mode`` checks the pulse counts at the ports: pass (runs bench and release_1.0)
   * - R12
     - Yosys ties an inferred clock gate's SE low, so in shift the registers behind it clock only
       when their enable happens to be 1, and their chains corrupt.
     - Minor
     - The scan step reconnects every SE to scan_en.
     - Scan shift simulation through every chain of the routed netlist: SCAN PASS, 24 chains of
       319 to 320 flops, 360 shifts (release_signoff)
   * - R13
     - A flow SDC with scan_mode at 0 holds the OCC gates' enables at 1, the flow's timer passes no
       edge, and both fast domains go untimed and unrepaired.
     - Minor
     - The flow SDC leaves scan_mode and scan_en free. Only the sign-off SDCs hold them.
     - CI runs the early ``constrained`` check on the flow's placed database: pass, 26 of 26 items
       (run stitched_placement). A rehearsal of CI before the release passed (release_1.0)
   * - R14
     - Insertion through the OCC gate and mux, a root buffer, two trunk levels, two gating levels
       and a leaf comes to about 454 ps with RVT clock cells and 357 ps with LVT, against 350 ps.
     - Serious
     - SLVT clock cells, one gating level, gated nets listed for the tree builder, and a budget of
       70, 110, 120 and 50 ps.
     - Run trial_clock_tree missed at 417.4 ps and first_signoff's routed tree at 359.1 ps. With
       the clock ports' nets unbuffered (clock_port_trial), the routed tree passes: dsp_clk 248.7
       to 299.9 ps with 51.2 ps of skew at SS, in_clk at most 201.9 ps and cfg_clk 304.3 ps
       (release_signoff, CHECK CLOCKS PASS). Sign-off ``clocks``: pass (release_1.0)
   * - R15
     - Two regions of the first map start at about 65% while the south-west holds only the input
       buffer at 16%.
     - Minor
     - Regions sized from the unit estimates, each starting near 54% on the planned outline.
     - Run placement_ifft_pipelined on the larger outline: 40%, 48% and 40% of each region's
       core, pass. The regions were not measured again on the freeze outline, since the floorplan
       and layout checks read only the whole L core (53.8% before repair in first_signoff).
   * - R16
     - The locked cells of 100,000 let the synthesized netlist hold 150,000 cells against the
       planned 50,000.
     - Serious, as raised
     - No change. The limit is a ceiling at twice the estimate, because synthesis settings alone
       move the count by half. The first synthesis corrects the planned size, and the outline joins
       the locked limits at RTL freeze and binds the area.
     - 73,773 cells (run first_synthesis), then 64,750 in the synthesis of run closure_signoff,
       both under the ceiling. Sign-off ``size`` and the die area goal: pass, 23,514.7 um2 against
       23,515 um2 (release_1.0, figure die_area_um2 of release_signoff's record).
   * - S1
     - A dsp reset alone leaves the in side and the AXI slave unaware. The writer keeps filling
       slots that the cleared reader no longer counts, so afterwards the reader takes stale slots
       or the writer waits forever for a free one. The AXI slave keeps its readies high and waits
       for a response toggle that the register file in reset never sends.
     - Serious
     - Every crossing sees its far side's reset. in_ready stays low until a four-phase clear of both
       slot-count ends completes. While the dsp domain is in reset the AXI readies are low, open
       transfers end with SLVERR and both toggle ends are cleared. A cfg reset clears the register
       file's toggles.
     - ``reset_dsp``, ``reset_in`` and ``reset_cfg``: pass (runs bench and release_1.0). The routed
       netlist's four-state run found the clear handshake's acknowledge without a reset, which it
       now has, and ``test_mode`` steps a dsp reset to check it (run reader_reset). XCHECK PASS on
       the routed netlist (release_signoff)
   * - S2
     - A staging register commits a coefficient word only when its second half is written.
       Software that changes COEF[5] alone never changes the bank, and a later write to another
       word's half commits the stale staged value, after a swap even into the new shadow bank.
     - Serious
     - Each coefficient write is a read-modify-write of the shadow word, and changes its own
       coefficient and no other.
     - ``bank_swap`` with single-coefficient writes and read-back, and ``axi``: pass (runs bench
       and release_1.0)
   * - S3
     - A reset asserted asynchronously reaches the ready gates anywhere in the cycle. in_rst_n
       falling 100 ps before an in_clk edge drops in_ready inside the source's setup window, so the
       source and the slice can disagree on whether that beat was taken. ASAP7 also has no scan
       flop with an asynchronous clear to build the synchronizer from.
     - Serious
     - Both edges of each reset pass two plain flops. The domain reset is a register, so every
       ready changes only on a clock edge and falls at the edge at which its logic enters reset.
       scan_mode bypasses the synchronizer.
     - ``reset_dsp``, ``reset_in`` and ``reset_cfg`` with synchronized assertion: pass (runs bench
       and release_1.0). ``test_mode`` checks the scan_mode bypass. Sign-off ``crossings``: pass
       (first_signoff and release_1.0)
   * - S4
     - Counting 16 beats with no rule for in_last, one short block from the source, or a source
       that resumes mid-block after an in reset, leaves every later block built from the tail of one
       source block and the head of the next, and nothing realigns it.
     - Serious
     - in_last ends a block. A short block is discarded, and a 16th beat without in_last discards
       the block and drops beats through the next in_last. Each discard counts in FRAME_ERRORS.
     - ``reset_in`` with the source mid-block, and ``stalls`` with a short and a long block:
       pass (runs bench and release_1.0)

Release 1.1 changes the plan: CONTROL is taken once per block and travels with it, as a functional
ECO on the 1.0 routed database. Its review found E1 to E4.

.. list-table::
   :header-rows: 1
   :widths: 8 32 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, result
   * - E1
     - Adaptation on and blocks streaming, the source pauses after block b, so block b's last 15
       updates wait across the gap. CONTROL is written with both adapt bits 0 and then
       FFE_TAP[3] = 0x200. The waiting updates, carrying block b's adapt bit of 1, land in block
       b + 1 and move the tap away from the written value. Release 1.0 dropped them, because it
       gated each update with the adapt bit of the moment.
     - Serious
     - An update is applied only when the adapt bit is set both for its source block and for the
       block in which it lands. The step stays the source block's. The LMS equations use the
       product of the two bits.
     - ``control`` run: the taps written in the gap read back as written, right away and two
       blocks later, and the decisions match the model: pass (run control_bench). Sign-off's
       ``faults`` check: the faults that drop the source or the landing bit in either equalizer
       fail the bench, as do the other 23 (27 of 27, run control_bench).
   * - E2
     - Routing new cells on the 1.0 database had not worked: the one attempt (68 hold buffers, 636
       nets, 500 of them neighbours) stopped on DRT-1231 and then stalled at about 1,240
       violations after 2 h 20 min (run eco_buffer_trial). New scan links at +2 ps of hold with up
       to 30 ps of skew at FF would likely need hold buffers too.
     - Serious
     - Wires are removed only on nets whose pins changed, and on DRT-1231 only on the nets it
       names. Each new flop joins the chain beside the flop it sits next to, on that flop's leaf
       clock net. Hold on released cells is mended by Vt swaps before any buffer. Placement and
       route were tried on a copy of the 1.0 database first.
     - Partly met, with a wider rule than the plan's. The edit works by query on the 1.0
       database and is proved equal to the patched RTL (``equiv`` pass, runs control_trial,
       control_signoff and control_release).
       Removing wires only of the 107 changed nets was not enough: started on the routed
       database, the router reworked hundreds of untouched nets and did not finish (three
       attempts, run control_trial). The route stage now holds every other net as special wires
       that the router cannot change, and routes the 107 nets, the 76 1.0 nets whose wires lie on
       the new cells' own metal (held, they shorted to the new flops: 19 shorts in ``lvs``), and
       in later rounds the nets that the router's checker pairs with a held wire (the router
       keeps no corner spacing from held wires), with the held nets within 0.25 um of those
       markers after a round that left no fewer: 296 nets in 13 rounds. Sign-off's ``routing``,
       ``lvs`` and ``frozen`` pass, and ``frozen`` finds no moved cell (run control_release; run
       control_signoff's ten rounds without the 0.25 um rule had left two corner-spacing
       markers). No hold buffer was needed; 17 Vt swaps raise the hold margin to 3.5 ps or more
       in every mode (E4).
   * - E3
     - Resetting the per-block copies to CONTROL's reset fields (steps 11) would change the reset
       of 1.0's step registers (0), which is released logic, and the patch and the plan would
       disagree.
     - Minor
     - Only the new adapt copies reset, to 0. The step registers keep 1.0's reset, since they are
       loaded at block 0's first sample before any use.
     - The patch resets the adapt copies only. ``equiv`` between the ECO database and the
       synthesis of the patched RTL: pass (runs control_trial, control_signoff and
       control_release). Four-state runs of the patched RTL and of the ECO netlist: pass (runs
       control_signoff and control_release).
   * - E4
     - The 1.0 ECO script locks only cells whose type is unchanged before legalizing, so a released
       cell that repair upsizes can move and fail the frozen placement check.
     - Minor
     - Every 1.0 cell is locked while the new cells are placed, and released cells get only Vt
       swaps, which keep the footprint.
     - ``frozen`` on the ECO database: no 1.0 cell moved (cells_moved 0), only the five
       inverters that the change leaves without load are removed, as listed, and the 17 resized
       cells are the repair's Vt swaps (16 u_regs/response_data flops and one u_ifft flop, SDFHx1
       L to R), which keep the footprint (runs control_signoff and control_release).
   * - F1
     - The writer's backlog model drains a fixed 1.7 cycles per in_clk cycle and is never
       re-aligned. At the fast grade (1.7708) it admits a block every 33.3 cycles, and a faster
       fixed drain lets the mission's grade's latency grow without bound. The input buffer's unit
       bench also found that with in_clk 60 ppm fast at the mission's grade (r = 1.6999) release
       1.1's model turns optimistic by about 0.002 cycles a block, so under endless traffic a first
       read passes 45 cycles after about 34 us and 55 cycles after about 0.2 ms.
     - Serious
     - The model is set, up or down, to a bound from the reader's own progress at every step of
       the free count, so the error of any ratio lasts one block. The specification states the
       range 1.65 to 1.84 and re-derives the admission table at both ratios, and the latency margin
       comes from its own worst case (198 of 208).
     - The input buffer's unit bench over r = 1.6999 (3,000 blocks), 1.7, 1.7708, 1.80 and 1.85 with
       an always-valid source: 1.5000 samples a cycle, worst first read 38.5 cycles, pass (169 of
       169). The locked bench: 18 of 18 at the mission's grade with release 1.1's figures (1.5, 187
       cycles); at the fast grade every run passes but the three workload runs, whose source gives
       17 beats in 20 in_clk cycles, 1.4391 samples a cycle, at both grades. Those runs are on the
       pending list (run adm_bench). The rate bench, always valid, at exactly r = 1.7 and 1.7708
       and with in_clk 60 ppm fast: 1.5000 samples a cycle and at most 196.2 cycles (run
       rate_bench; at 1 ps it had run at 942 ps, r = 1.6985, and read 199.2, within the
       specification's 202 for r below 1.7).
   * - F2
     - The locked bench aims CONTROL writes at a block's FFE entry, 14 cycles before its first
       decision and 37 before dec_last, so a register added after the FFE entry makes the block
       run with adaptation off, and the bench fails at both grades.
     - Serious
     - No stage is added after the FFE entry. The two timing changes of release 2.0 keep every
       cycle count: the LMS error is registered in the FFE from the history's read a cycle ahead,
       and synthesis builds Booth multipliers.
     - ``control`` at both grades: pass (run adm_bench), and on the synthesized and the final
       netlist of release 2.0 at both grades (gatesim, run release_2.0). The 27 faults of
       release 1.1's CONTROL each fail the bench (faults, 27 of 27, run release_2.0).
   * - F3
     - The supply pins are the M9 straps at a 10.8 um pitch, which the chip's grid joins. A new
       grid with another M9 pitch moves them while the LEF's signal pins stay.
     - Serious
     - M8 and M9 keep release 1.1's grid (flow/pdn.tcl); only M1 to M7 may change. A DEF of release
       1.1's outline, pins and supply pin shapes (signoff/rxeq_slice_release_1.1.def, written by
       flow/reference_def.tcl) is the start of ``frozen``, and scripts/lef_pins.py compares every
       LEF pin shape with it.
     - ``frozen`` (ports, pins, pin_order, outline) on release 1.1's database against the DEF:
       pass, and fail on a signal pin moved by 0.14 um. ``frozen`` does not compare the supply
       pins: a strap moved by 1 um still passed. scripts/lef_pins.py: pass on release 1.1's LEF,
       fail on the moved strap. On release 2.0's database (run release_2.0): ``frozen`` passes 4
       of 4 in both configurations, and scripts/lef_pins.py passes on the 2.0 LEF view (262 pins,
       295 shapes, 35 of them supply straps, equal to the nanometre).
   * - F4
     - The crossing bounds of 940 ps are over the fast period, so in a dsp reset the reader's ack
       and restart, changed on consecutive edges, could arrive out of order.
     - Minor
     - One crossings SDC for both grades with 900 ps bounds (constraints/crossings.sdc), and the
       capture-mode bounds between scan_clk and the fast clocks at 900 ps too.
     - ``reset_dsp`` at the fast grade: pass (runs adm_bench and release_2.0). On release 2.0's
       database, ``sdc`` (35 of 35), ``constrained`` (26 of 26), ``exceptions`` and ``crossings``
       (9 of 9) pass in both configurations (run release_2.0).
   * - F5
     - 3% of 903.529 ps is 27.106 ps and of 1807.059 ps 54.212 ps, so 27.1 and 54.2 ps are under 3%.
     - Minor
     - constraints/clocks.sdc takes 27.2 and 54.3 ps at the fast grade, rounded up as at the
       mission's grade.
     - ``sdc`` of rxeq_slice-fast in every mode: pass, 35 of 35, and the views' SDCs of the fast
       grade give cfg_clk exactly twice dsp_clk's 903.529 ps (run release_2.0).
