trial_clock_tree
================

A trial clock tree on the placed database of placement_ifft_pipelined, with SLVT clock buffers,
the OCCs moved beside their clock pins, the SRAM clock pins on their own buffers beside the
register tree's leaves, and the SDC sourced again after the tree for timing repair. Insertion is
measured by ``scripts/clock_insertion.tcl`` at SS from each clock port through its OCC to every
register and SRAM clock pin; skew is latest minus earliest sink per domain.

::

   group                   sinks    min_ps   mean_ps    max_ps   skew_ps
   cfg_clk                   104     147.8     152.0     157.8       9.9
   dsp_clk                  7464     348.2     387.8     417.4      69.2
   FAIL insertion dsp_clk: 417.4 ps over 350.0 ps
   in_clk                    130     223.4     226.7     249.5      26.2

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion
     - Skew
     - Limit (design review R14)
   * - dsp_clk
     - 348 to 417 ps
     - 69 ps
     - 350 ps, 80 ps
   * - in_clk
     - 223 to 250 ps
     - 26 ps
     - 350 ps, 80 ps
   * - cfg_clk
     - 148 to 158 ps (375 to 385 ps once delayed to match dsp_clk)
     - 10 ps
     - 350 ps, 80 ps

Skew passes in every domain. Insertion misses on dsp_clk by 67 ps. On the dsp path 58 ps go to the
port and two root buffers, 50 ps to the OCC's ICGx1 driving about 10 fF, 42 ps to the mux, and about
270 ps to the trunk and the gated subtree. Three changes came from reading this tree: the OCCs were
moved beside their pins after global placement (with the placer's position dsp_clk reached 564 ps),
the SRAM clock pins were given their own buffers (hung on a leaf they were the latest sinks, with 120
ps of skew on in_clk), and the cfg tree was delayed to the dsp tree's mean, because hold repair had
otherwise padded the AXI slave to register file paths past the 940 ps capture-mode bound by 227 ps.
The last change makes cfg_clk miss insertion too. What remains for the insertion budget is a trunk
on M5 and M6 with a wide rule and fewer, larger buffers, and a stronger OCC gate.

After the tree and the flow's repair, func and capture are at -3.3 ps on one endpoint (the FFE's LMS
path), shift is clean, and hold is at least +28 ps. Repair added 2,511 hold buffers (+1.8% area).
