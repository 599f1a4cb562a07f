clock_port_trial
================

Clock-tree stage again on the placed database of first_signoff (``do-cts``, 4 threads), measured by
scripts/clock_insertion.tcl with parasitics estimated from placement. The routed tree of eco_signoff
had dsp_clk's registers 288.9 to 359.1 ps from the port, against 350 ps.

Cause
-----

The routed path to the latest register read, at SS::

   dsp_clk (in)                       16.4
   clkbuf_0_dsp_clk            BUFx8  43.6
   clkbuf_1_0__f_dsp_clk       BUFx8  65.6
   u_occ_dsp/u_gate.u_cell     ICGx4  88.2
   u_occ_dsp/u_mux.u_mux       AO22x2 122.6
   delaybuf_11_dsp_clk         BUFx8  147.8
   clkbuf_regs_1_dsp_clk       BUFx8  169.0
   clkbuf_0_dsp_clock_regs ... leaf   six levels of BUFx8 and BUFx12, 346.6

The tree builder had buffered the port's own net as a tree of its own, whose sinks are the OCC's
gate and its eight free-running flops, and balanced those flops against the whole domain with
fifteen delay buffers. So every register of the domain paid two buffers (49 ps) ahead of the OCC's
gate. The rest is structural. The gate and the mux take 57 ps, and after the tree stage the mux sits
at the centre of the domain's sinks, 45 um from the gate, so that the gate's output wire is the
trunk. 7,466 sinks then need six levels below the mux. delaybuf_11 and clkbuf_regs_1 balance the
register tree against the branches behind the 94 clock gates of the units, which reach the same
depth, and removing them would trade insertion for skew. Wire is a few picoseconds a level, so a
wider rule or higher layers for the trunk would gain little.

Fix
---

flow/post_cts.tcl now puts the sinks of each clock port's net (the OCC's gate and flops, and the cfg
mux) back on the port net and removes the buffers between, and then hangs the OCC's eight flops on
one BUFx4 of their own, so that the port's driver sees little more than the gate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock tree, placement estimate (ps)
     - first_signoff's tree
     - port net unbuffered
     - and OCC flops on a buffer
   * - dsp_clk min / mean / max
     - 311.0 / 347.7 / 382.2
     - 276.5 / 313.2 / 347.7
     - 270.5 / 307.2 / 341.7
   * - dsp_clk skew
     - 71.2
     - 71.2
     - 71.2
   * - in_clk max / skew
     - 242.5 / 27.1
     - 208.2 / 27.1
     - 202.2 / 27.1
   * - cfg_clk mean / max (delay buffers at its root)
     - 335.0 / 342.9 (9)
     - 314.1 / 321.9 (8)
     - 293.3 / 301.2 (7)
   * - OCC flops (free-running)
     - 378.7
     - 19.6
     - 46.0
   * - hold buffers of the tree stage's repair
     - 3,326
     - 3,181
     - 3,076

On first_signoff the routed maximum (359.1 ps) came 23 ps under this estimate (382.2 ps), so the
routed tree is expected near 320 ps. The figure that counts is the routed one, in the next sign-off
run.
Routed
------

The flow of closure_signoff (same fix, new grid, commit 98098da) gave, from the routed database
of the base variant with its SPEF::

   group                   sinks    min_ps   mean_ps    max_ps   skew_ps
   cfg_clk                   105     293.1     297.8     304.3      11.2
   dsp_clk                  7466     248.7     269.2     299.9      51.2
   in_clk                    131     177.7     181.1     201.9      24.2
   CHECK CLOCKS PASS

dsp_clk's latest register is 59 ps earlier than in eco_signoff (359.1 ps) and the skew 19 ps
smaller. The tree stage's estimate had been 331.9 ps. The cfg root's seven delay buffers were
chosen on that estimate, so routed the cfg registers' mean lies 28.6 ps after dsp_clk's, against
15 ps in eco_signoff.
