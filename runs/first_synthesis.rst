first_synthesis
===============

The first synthesis of the whole slice at full size (FFT_POINTS = 64), with ORFS's Yosys, the
ASAP7 settings for 20,000 cells and more (empty adder map, no ABC pre-pass, LVT, RVT and SLVT)
and clock gating before flop mapping. Flow variant ``first``, RTL as of the first integration.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - rxeq_ifft
     - 26,123
     - 12,500
   * - rxeq_fft
     - 17,597
     - 13,000
   * - rxeq_ffe
     - 12,538
     - 6,000
   * - rxeq_cd_filter
     - 11,623
     - 6,000
   * - rxeq_dfe
     - 3,242
     - 2,000
   * - rxeq_regs
     - 1,007
     - 2,500
   * - rxeq_in_buffer
     - 918
     - 2,000
   * - rxeq_axi_slave
     - 322
     - 1,500
   * - rxeq_snapshot
     - 307
     - 800
   * - rxeq_occ (two)
     - 48
     - 200
   * - total
     - 73,773
     - 50,000

From ``synth_stat.txt``::

       73773 1.03E+04 cells
   Chip area for top module '\rxeq_slice': 10301.812300

The count is 1.48 times the plan's 50,000. The transforms' twiddle multipliers and the FFE's
fourteen multipliers (seven taps, seven LMS products) account for most of the difference, and
nothing was padded or cut. FFT_POINTS stays 64 (design review R2). The locked ``cells`` of 100,000
is a ceiling at twice the estimate and still holds. The outline was derived from this count:
10,974 um2 with scan flops and macros at 54% of the L core gives a die of 201.7 x 126.1 um, against
the plan's estimate of 156 x 98 um. The specification's sizing section carries the corrected
figures. After the IFFT and filter were re-pipelined (placement_ifft_pipelined) the count fell to
64,851 cells and 9,410 um2.
