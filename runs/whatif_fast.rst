whatif_fast
===========

Release 1.1's routed database, as run control_release signed it off, timed at the fast grade:
dsp_clk 903.529 ps with 27.2 ps of setup uncertainty, cfg_clk 1,807.058 ps with 54.3 ps, in_clk
1,600 ps. Nothing in the database was changed. flow/grade_timing.tcl extracted the routed wires
once, with the via resistances that sign-off extracts with, and then timed one mode at one corner
per session from the mode SDCs in constraints/ with ``GRADE=fast``: func and capture at SS for
setup, func, shift and capture at FF for hold. A session takes about 25 s at 4 threads::

   TIMING_DB=6_final.odb TIMING_SPEF=release_1.1.spef TIMING_MODE=extract openroad -exit -no_splash -threads 4 flow/grade_timing.tcl
   GRADE=fast TIMING_DB=6_final.odb TIMING_SPEF=release_1.1.spef TIMING_MODE=func TIMING_CORNER=SS \
     TIMING_REPORT=fast_func_SS.rpt openroad -exit -no_splash -threads 4 flow/grade_timing.tcl
   tclsh flow/grade_classes.tcl -paths fast_func_SS.rpt fast_capture_SS.rpt fast_func_FF.rpt fast_shift_FF.rpt fast_capture_FF.rpt

The same sessions with ``GRADE=mission`` read +20.4 ps of setup at SS on
u_dfe/u_history.gen_port[0].data[5] to u_ffe/u_update.gen_lane[6].sum[15], the path and figure
that sign-off recorded for this database (+20.38 ps), so our extraction and sessions agree with
sign-off where it matters here.

Results
-------

.. list-table:: Run whatif_fast, worst over all clocks (ps); the near band is 0 to +20 ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner, check
     - Fast grade: worst, total
     - Fast grade: failing, near
     - Mission grade: worst, failing, near
   * - func, SS, setup
     - -16.2, -259.8
     - 32, 42
     - +20.4, 0, 0
   * - capture, SS, setup
     - -16.2, -259.8
     - 32, 42
     - +20.4, 0, 0
   * - func, FF, hold
     - +4.1
     - 0, 5,428
     - +4.1, 0, 5,428
   * - shift, FF, hold
     - +2.6
     - 0, 5,448
     - +2.6, 0, 5,448
   * - capture, FF, hold
     - +4.1
     - 0, 5,424
     - +4.1, 0, 5,424

func and capture fail on the same 32 endpoints, since the OCC passes the same tree in both. Another
42 endpoints meet by less than 20 ps and will fail after any disturbance, against none at the
mission grade. Setup at FF keeps +334.5 ps (func), +342.8 ps (capture) and +553.6 ps (shift). Hold
does not depend on the period, and every hold figure is the same at both grades.

.. list-table:: Worst slack by unit at the fast grade (ps), over register and macro data pins
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - Setup, SS
     - Hold, FF (worst mode)
     - Setup, SS, mission grade
   * - u_ffe
     - -16.2
     - +5.6
     - +20.4
   * - u_fft
     - -14.1
     - +8.7
     - +22.5
   * - u_cd_filter
     - +55.9
     - +4.1
     - +92.4
   * - u_ifft
     - +126.4
     - +7.0
     - +162.9
   * - u_dfe
     - +136.9
     - +6.8
     - +173.4
   * - u_regs
     - +143.4
     - +10.1
     - +179.9
   * - u_axi_slave
     - +267.2
     - +2.6 (shift)
     - +283.8
   * - u_snapshot
     - +300.5
     - +6.6
     - +337.0
   * - top (registers outside the units)
     - +328.1
     - +14.9
     - +345.8
   * - u_in_buffer
     - +357.7
     - +9.4
     - +394.3
   * - u_occ_dsp, u_occ_in
     - +723.3, +757.0
     - +16.3, +16.0
     - +752.8, +757.0

Classes
-------

Every failing endpoint is in u_ffe or u_fft. flow/grade_classes.tcl keeps the worst path of each
endpoint over the modes, splits its delay into the launch flop's clock-to-Q, the other cells, the
buffers that repair added (repeaters) and the wires, and gives it a cause. A clock-to-Q of 100 ps
or more is put down to the launch flop's drive, wires and repeaters of 100 ps or more to wire and
fan-out, and anything else to logic depth. Launch and capture latency are from the clock port.

.. list-table:: Setup classes at SS, func and capture, run whatif_fast (ps); split of the class's
   worst path as clock-to-Q + cells + repeaters + wire, and launch / capture latency with CRPR
   :header-rows: 1
   :widths: 24 12 8 8 8 6 16 18

   * - Start unit to end unit
     - Cause
     - Failing (near)
     - Worst
     - Total
     - Depth
     - Split
     - Latency, CRPR
   * - u_dfe/u_history to u_ffe/u_update
     - wire and fan-out
     - 5 (6)
     - -16.2
     - -51.0
     - 18-23
     - 65 + 646 + 59 + 71
     - 287.6 / 246.2, 25.1
   * - u_dfe/u_history to u_ffe/u_update
     - logic depth
     - 1 (2)
     - -2.8
     - -2.8
     - 19-21
     - 63 + 670 + 68 + 27
     - 288.3 / 245.7, 25.1
   * - u_ffe/u_update to u_ffe/u_update
     - flop drive
     - 1 (0)
     - -15.8
     - -15.8
     - 16
     - 116 + 712 + 0 + 27
     - 281.8 / 245.7, 28.6
   * - u_ffe to u_ffe/u_update
     - logic depth
     - 1 (0)
     - -7.1
     - -7.1
     - 20
     - 93 + 726 + 0 + 12
     - 296.9 / 244.2, 21.4
   * - u_fft/u_twiddle2_lower
     - logic depth
     - 3 (3)
     - -14.1
     - -39.0
     - 20-23
     - 70 + 712 + 31 + 32
     - 291.8 / 249.1, 25.0
   * - u_fft/u_twiddle2_lower
     - flop drive
     - 1 (1)
     - -4.4
     - -4.4
     - 21-22
     - 123 + 719 + 0 + 8
     - 289.6 / 249.4, 28.6
   * - u_fft/u_twiddle1_lower
     - wire and fan-out
     - 1 (2)
     - -12.9
     - -12.9
     - 21-23
     - 69 + 654 + 97 + 25
     - 290.6 / 248.4, 28.6
   * - u_fft/u_twiddle1_lower
     - logic depth
     - 4 (1)
     - -11.9
     - -29.2
     - 22-24
     - 69 + 683 + 65 + 25
     - 290.6 / 248.4, 28.6
   * - u_fft/u_twiddle1_lower
     - flop drive
     - 1 (1)
     - -4.4
     - -4.4
     - 22-23
     - 109 + 683 + 43 + 9
     - 289.7 / 248.7, 28.6
   * - u_fft/u_twiddle2_upper
     - wire and fan-out
     - 8 (5)
     - -11.7
     - -55.0
     - 19-25
     - 83 + 673 + 80 + 26
     - 285.9 / 254.6, 28.6
   * - u_fft/u_twiddle2_upper
     - logic depth
     - 1 (0)
     - -0.8
     - -0.8
     - 22
     - 96 + 657 + 64 + 20
     - 293.6 / 248.0, 28.6
   * - u_fft/u_twiddle1_upper
     - flop drive
     - 1 (1)
     - -11.6
     - -11.6
     - 19-20
     - 113 + 664 + 63 + 14
     - 287.1 / 248.7, 28.6
   * - u_fft/u_twiddle1_upper
     - logic depth
     - 2 (3)
     - -11.0
     - -19.1
     - 20-25
     - 66 + 725 + 46 + 22
     - 287.1 / 252.7, 25.0
   * - u_fft to u_fft/u_column6
     - wire and fan-out
     - 2 (1)
     - -5.6
     - -6.5
     - 15-21
     - 70 + 662 + 99 + 20
     - 289.2 / 249.2, 28.6
   * - u_ffe to u_ffe (near only)
     - flop drive
     - 0 (10)
     - +0.8
     - 
     - 18-21
     - 136 + 628 + 53 + 12
     - 285.8 / 247.0, 11.6
   * - u_fft to u_fft/u_column3, 4, 5; u_fft/u_twiddle2_upper to u_fft/u_twiddle2_lower;
       u_fft/u_twiddle2_lower (near only)
     - all three
     - 0 (6)
     - +12.3
     - 
     - 14-22
     - 
     - 

A twiddle unit without "to" starts and ends in itself. The worst path, from the func report at SS
(lines left out where marked)::

   Fanout    Cap   Slew  Delay   Time   Description
                  18.1    0.5  287.6 ^ u_dfe/u_history.gen_port[0].data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    1.4   30.8   65.2  352.8 ^ u_dfe/u_history.gen_port[0].data[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                  30.8    0.2  353.0 ^ u_dfe/place7395/A (BUFx3_ASAP7_75t_SL)
       1    8.3   35.1   29.7  382.6 ^ u_dfe/place7395/Y (BUFx3_ASAP7_75t_SL)
                  36.7    4.2  386.8 ^ u_dfe/_4635_/A (INVx4_ASAP7_75t_SL)
       5    8.4   28.8   14.5  401.3 v u_dfe/_4635_/Y (INVx4_ASAP7_75t_SL)
                  29.1    1.9  403.2 v u_ffe/place6240/A (BUFx6f_ASAP7_75t_SL)
      33   36.0   56.4   29.3  432.5 v u_ffe/place6240/Y (BUFx6f_ASAP7_75t_SL)
                 109.5   33.2  465.7 v u_ffe/_12323_/A (NAND2x1_ASAP7_75t_R)
       2    1.4   53.9   52.4  518.1 ^ u_ffe/_12323_/Y (NAND2x1_ASAP7_75t_R)
   (17 cells of the multiply-add)
       1   10.7   65.3   37.6 1115.4 ^ u_ffe/_21829_/Y (OA21x2_ASAP7_75t_SL)
                  73.6   12.8 1128.2 ^ u_ffe/u_update.gen_lane[6].sum[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   (capture clock)
                  15.2    0.2 1149.7 ^ u_ffe/u_update.gen_lane[6].sum[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        -27.2 1122.5   clock uncertainty
                         25.1 1147.6   clock reconvergence pessimism
                        -35.5 1112.0   library setup time
                               -16.2   slack (VIOLATED)

Clock-to-Q and logic cells take 78 to 99% of the data path of every failing path, so depth is the
first cause everywhere: these are a 9 x 8 multiply-add (the FFE's LMS update) and 13 x 12 and 12 x
12 multiplies (the FFT's forward twiddles), each in one stage, which flow/synth.tcl maps without
Booth recoding. Wires and repeaters take the other 1 to 22%. Only the u_dfe/u_history to
u_ffe/u_update class crosses units, and the crossing hop itself is 2 to 6 ps. Its wire part comes
from distance all the same: each error bit fans out to up to 33 loads in the seven update lanes,
whose sum registers lie 17 to 75 um from the history register, through repeaters and single wires of
up to 37 ps. That is placement. In the FFT classes the wire part is the fan-out of a multiplier
operand (8 to 46 loads) inside its own twiddle unit. Synthesis shares some weight registers between
a unit's three products (u_twiddle2_upper keeps 7 weight_common flops and 1 weight_imag), so a few
operands reach registers up to 77 um away. That follows from the logic more than from placement.

The flop-drive classes launch from SDFHx1 LVT scan flops that drive 7 to 14 loads, with 103 to 144
ps of clock-to-Q. The flow keeps every scan flop at x1, since SDF* is in its don't-use list. The
clock adds about the same to every class, a launch 28 to 53 ps later than the capture, of which CRPR
gives 21 to 34 ps back. That is the derate on the tree's uncommon part and no class's own cause.

Fixes
-----

The RTL named here is release 1.1's, as commit c4aba24 folds it into rtl/. The locked testbench
fixes the LMS delay (16 symbols) and the 14 and 37 cycles from a block's FFE entry to its first
decision and to dec_last, so none of the fixes below adds a cycle after the FFE entry. The slack of
the neighbouring stages, which a register move would spend, comes from ``report_checks -to`` on
those stages' registers in a func session at SS set up as flow/grade_timing.tcl sets it up.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Class
     - Fix
     - RTL and figures behind it
   * - u_dfe/u_history to u_ffe/u_update (6 failing, 8 near)
     - Placement: the history's port-0 read registers beside the seven update lanes, lanes kept
       together; SLVT on the cone. In reserve, a register move: the error's Booth digits formed
       in the history's read stage.
     - rxeq_lms_update's sum stage (``sum <= error * factor + constant``) in u_ffe/u_update
       takes history_error from u_dfe/u_history.gen_port[0].data, the read stage
       (``data <= entry[read_count + 1]``), which has +265.6 ps. The result stage behind sum has
       +246.0 ps. Both moves keep every cycle count. The SLVT trial below brings this class to
       +5.5 ps, inside the near band, so placement must give the rest.
   * - u_ffe/u_update to u_ffe/u_update and u_ffe to u_ffe/u_update (2 failing)
     - SLVT and a larger launch flop.
     - The same sum stage, launched by ``constant`` (the rounding constant of the step, one
       register for all seven lanes, 116 ps clock-to-Q) and by ``earlier`` (the samples of the
       symbol 15 back, the factor). Both clear in the first two SLVT rounds.
   * - u_fft/u_twiddle1_upper, _lower and u_twiddle2_upper, _lower (22 failing, 19 near)
     - Adder trees restructured within the same cycle count, with a register move: the weights'
       Booth digits registered in the pre-add stage, and the rows reduced to a carry-save pair
       ahead of the one final add, as the inverse twiddle's product_rows and compress do. SLVT on
       the cone.
     - rxeq_twiddle's g_forward: pre-add stage (weight_common, weight_imag, weight_real from
       the table, +256.7 ps; pair_sum +173.9 ps), multiply stage (product_common = pair_sum x
       weight_common, 13 x 12; product_imag and product_real, 12 x 12), post-add stage
       (sample_out, +14.4 ps, so nothing can move later). The SLVT trial leaves -6.3 ps here. If
       the restructured stage still falls short at trial synthesis, a carry-save stage of its
       own as in the IFFT costs one cycle per twiddle column ahead of the FFE entry: the FFT goes
       from 43 to 45 of its 46-cycle budget, and the derived worst-case latency from 196 to 198
       cycles of 208 (200 over the admission's ratio range).
   * - u_fft to u_fft/u_column6 (2 failing, 1 near)
     - SLVT and sizing on the swap's buffer tree.
     - commutator1_phase (one x1 flop) drives the swap of u_commutator1, whose lower_out mux is
       combinational from registers, into u_column6's adders: 60 mux selects behind a BUFx6f, an
       INVx2 and a BUFx2 with 18 loads (99 ps of repeaters). It clears in the first SLVT round.
   * - u_ffe to u_ffe and u_fft to u_fft/u_column3, 4, 5 (near only)
     - SLVT and larger launch flops.
     - The FFE's filter products (gen_tap[k].product from accumulator and current) and the
       commutators' phase registers, launched by x1 flops with 103 to 144 ps of clock-to-Q.

No class calls for the IFFT's turn at the notch. The turn's own path, u_cd_filter/u_product_lower
into u_ifft/u_column1, keeps +126.4 ps at the fast grade, and the IFFT's worst is the same figure.
A new floorplan must not spend more than about 100 ps of it.

SLVT trial
----------

``TIMING_SLVT`` makes a session time the listed instances as their SLVT twins of the same
footprint, without writing anything. Each round lists the LVT and RVT cells on the worst path of
every failing or near endpoint (``grade_classes.tcl -slvt``), adds them to the round before, and
times func and capture at SS again. Only the worst path of each endpoint is swapped, so each round
uncovers the next path into the same multiplier.

.. list-table:: Run whatif_fast, SLVT share as the layout check counts it (71,478 cells)
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Round
     - Cells swapped
     - SLVT
     - Setup worst (ps)
     - Total (ps)
     - Failing (near)
   * - none
     - 0
     - 21.38%
     - -16.2
     - -259.8
     - 32 (42)
   * - 1
     - 344
     - 21.86%
     - -12.1
     - -101.1
     - 18 (19)
   * - 2
     - 497
     - 22.07%
     - -9.4
     - -40.8
     - 10 (20)
   * - 3
     - 609
     - 22.23%
     - -8.4
     - -27.4
     - 6 (16)
   * - 4
     - 707
     - 22.36%
     - -7.2
     - -22.4
     - 6 (15)
   * - 5
     - 812
     - 22.51%
     - -6.3
     - -11.0
     - 4 (15)

After round 5 only the FFT's twiddle classes fail. The last flop-drive path
(u_fft/u_twiddle1_upper) still has about 100 ps of clock-to-Q from an SLVT SDFHx1, which only a
larger flop removes. The lists include launch flops, which the flow's repair cannot swap or size
today, because SDF* is in its don't-use list, so release 2.0's repair needs at least the SLVT and
larger SDFH cells allowed. With the 812 swaps, hold at FF stays at +4.1 ps (func, capture) and
+2.6 ps (shift) with no failing endpoint, and the near band grows by 27 endpoints in each mode,
all of them scan links. SLVT stays far below its 32% cap.

Hold
----

No hold check fails in any mode at FF. 5,532 endpoints lie within 20 ps: 4,694 scan links, 692
functional paths and 146 paths from input ports. The worst is cfg_wdata[10] to
u_axi_slave/request_data[10] in shift, +2.6 ps, the path that has no register to swap (run
control_release).

Not checked
-----------

These are the project's own OpenSTA sessions on its own extraction, not sign-off. The hold path
above reads +2.6 ps here and +3.51 ps in sign-off at the mission grade. The difference of 0.9 ps on
an input port path was not traced. Paths that touch the SRAMs are estimates (typical views with
twice the derate), though none is in a class. At the fast grade the capture reports carry the
timer's warning STA-1010 (no common period between dsp_clk and scan_clk). The paths between those
clocks are bounded by set_max_delay and have no hold check, and they read the same slack at both
grades. None of the fixes was made or synthesized, so their gains are not measured. The SLVT trial
moves no cell and reroutes nothing, and its leakage and IR drop were not estimated. The cause
thresholds (100 ps of clock-to-Q, 100 ps of wire and repeaters) are the classifier's own, and
classes close to them split, as u_dfe/u_history to u_ffe/u_update does. Setup at FF and hold at SS
were timed but not sorted.

Fixes taken
-----------

The RTL and flow changes made from this record, before the first layout at the fast grade:

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
   * - u_dfe/u_history to u_ffe/u_update (wire and fan-out)
     - The FFE registers the error once for each of its seven update lanes from the history's read
       a cycle ahead (rtl/rxeq_ffe.sv, rtl/rxeq_lms_history.sv), and synthesis keeps the copies
   * - Forward twiddles (logic depth, operand fan-out)
     - Booth multipliers in synthesis (``-booth``), and each twiddle keeps its own weight registers
   * - Flop drive (u_ffe/u_update, twiddles)
     - Scan flops are no longer on the flow's don't-use list after synthesis, so repair may size
       them and swap their threshold voltage
   * - Near band in general
     - SLVT swaps by the flow's repair, within the 32% cap

On the first placement of the changed netlist, before clock tree and repair, the DFE to FFE class
no longer appears among the worst paths, and the worst endpoint is a forward twiddle product.
