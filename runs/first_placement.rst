first_placement
===============

Floorplan and global placement of the whole slice on the L-shaped die at 941 ps, flow variant
``base``, with scan flops, clock gates, 5% OCV and the 28.3 ps uncertainty, wires estimated from
placement.

::

   clock dsp_clk   setup WNS -121.4 ps, TNS -12275.0 ps over 221 endpoints; hold WNS 26.3 ps
   clock in_clk    setup WNS 508.4 ps, TNS 0.0 ps over 0 endpoints; hold WNS 28.3 ps
   clock cfg_clk   setup WNS 356.2 ps, TNS 0.0 ps over 0 endpoints; hold WNS 24.9 ps

   u_ifft/u_twiddle2_lower.sample_out[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  883.93 1005.34 -121.41 (VIOLATED)

Every failing dsp_clk endpoint was in the IFFT, grouped by instance:

.. list-table::
   :header-rows: 1

   * - Instance
     - Failing endpoints
   * - u_ifft/u_twiddle2_lower, _upper
     - 104
   * - u_ifft/u_twiddle1_lower, _upper
     - 98
   * - u_ifft/u_column2 to u_column5
     - 19

The inverse twiddle added, rounded and saturated an 18 x 12 product in one stage after the
multiply. The butterfly columns behind it had little logic but had been mapped slowly, because
ABC matches every path of a unit to that unit's slowest one. The fix went into the RTL, not the
flow settings: the inverse twiddle now forms Booth digits and 3z, reduces to a carry-save pair with
the rounding folded in, adds, and saturates, in four stages. The IFFT's latency grew from 63 to 65
cycles, inside the 66 of the budget. See placement_ifft_pipelined for the result.

The picture of the first placement of this RTL (cells coloured by unit) is ``pictures/first_placed.png``. The
IFFT (purple) fills the south of the west and middle thirds, twice its estimate.
