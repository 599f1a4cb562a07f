Receive equalizer slice
=======================

The receive equalizer slice ``rxeq_slice`` is one of 32 slices that together equalize one
wavelength of the metro PAM4 transceiver's SSB direct-detection receiver. Each slice takes every
32nd overlap-save block of reconstructed field samples and removes the fiber's chromatic
dispersion in the frequency domain. It then equalizes the in-phase part with a 7-tap half-symbol
feedforward equalizer (FFE) and a 2-tap feedback equalizer, both LMS-adapted, and sends one PAM4
decision with a 6-bit reliability per dsp_clk cycle to the reassembly block. The far end uses
Tomlinson-Harashima precoding, so the feedback equalizer wraps its result modulo the precoder's
interval before the slicer. Receiver DSP in general is described in L. N. Binh, "Digital
Processing: Optical Transmission and Coherent Receiving Techniques", section 1.2.5.

The block is signed off on ASAP7 at SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF, in three
modes (``func``, ``shift``, ``capture``). It is one flat level. At about 65,000 cells and nine small
SRAMs a flat run to GDS is short, and a partition would add abstracts, a flat-timing script and a
split IR budget without making closure easier.

Rates
-----

A block holds N = 64 samples (the parameter ``FFT_POINTS``), 16 of which overlap the block
before it, so it brings N - 16 = 48 new samples, or 24 symbols at two samples a symbol. A slice
reads one block every N/2 = 32 dsp_clk cycles. That is 2(N - 16)/N = 1.5 new samples, or 0.75
symbols, per cycle. The block is built for two grades on one layout. At the mission's grade
(dsp_clk 1062.5 MHz) the 32 slices give 32 x 0.75 x 1.0625 GHz = 25.5 GBd, and at the fast grade
(1106.771 MHz) they give 26.5625 GBd, for the 53.125 Gb/s lane. Throughput and latency are counted
in dsp_clk cycles, so their limits are the same at both grades.

The input port carries four samples per in_clk beat, 2.5 GS/s, and in_clk stays at 625 MHz at
both grades. A slice needs 64 samples every 32 dsp_clk cycles, which is 2.125 GS/s at the mission's
grade (in_valid high for 16 of every 18.8 in_clk cycles, 85% of the time) and 2.214 GS/s at the fast
grade (16 of every 18.07 in_clk cycles, 88.5%).

Data flow
---------

Blocks flow west to east through the units below. Every unit after the input buffer runs on
``dsp_clock`` (dsp_clk behind its OCC) with the synchronous reset ``dsp_reset``. The table gives
the plan's cell estimate for each unit beside the count that synthesis gave for the re-pipelined
RTL (run placement_ifft_pipelined). The sizing section compares the two.

.. list-table::
   :header-rows: 1
   :widths: 15 19 36 14 8 8

   * - Unit
     - Module
     - Job
     - SRAM
     - Cells, plan
     - Cells, synthesized
   * - Input buffer
     - ``rxeq_in_buffer``
     - Four block slots written on in_clk and read on dsp_clk, the crossing, read order for the
       first butterfly
     - 4 x 1R1W 32x46
     - 2,000
     - 918
   * - FFT
     - ``rxeq_fft``
     - 64-point radix-2^2 DIF, two parallel paths (MDC), bit-reversed output
     - 1 x 1R1W 32x46
     - 13,000
     - 17,882
   * - Dispersion filter
     - ``rxeq_cd_filter``
     - Two complex products a cycle, active and shadow coefficient banks
     - 2 x 1P 32x46
     - 6,000
     - 7,786
   * - IFFT
     - ``rxeq_ifft``
     - Mirrored DIT pipeline, in-phase part only at the last stage, overlap drop, reorder to time
       order
     - 1 x 1R1W 32x46
     - 12,500
     - 20,659
   * - FFE
     - ``rxeq_ffe``
     - 7 taps at half-symbol spacing, delayed LMS
     -
     - 6,000
     - 12,538
   * - Feedback equalizer
     - ``rxeq_dfe``
     - 2 taps, modulo wrap, PAM4 slicer, reliability, delayed LMS
     -
     - 2,000
     - 3,333
   * - Snapshot
     - ``rxeq_snapshot``
     - Captures 1,024 equalizer input samples, four to a word
     - 1 x 1P 256x32
     - 800
     - 307
   * - AXI slave
     - ``rxeq_axi_slave``
     - AXI4-Lite on cfg_clk, one outstanding transfer each way
     -
     - 1,500
     - 325
   * - Register file
     - ``rxeq_regs``
     - Control, taps, counters and the SRAM windows, on dsp_clk
     -
     - 2,500
     - 1,007
   * - OCCs
     - ``rxeq_occ`` (two)
     - At-speed pulses and the scan clock mux for dsp_clk and in_clk
     -
     - 200
     - 2 x 24
   * - Total, top level included
     -
     -
     -
     - about 50,000
     - 64,851

The top level instantiates ``rxeq_ffe`` and ``rxeq_dfe`` directly. SRAMs, clock gates, clock muxes
and synchronizers are used only through the wrappers ``rxeq_sram_1r1w_32x46``,
``rxeq_sram_1p_32x46``, ``rxeq_sram_1p_256x32``, ``rxeq_clock_gate``, ``rxeq_clock_mux``,
``rxeq_sync`` and ``rxeq_reset_sync``. Every SRAM returns read data after the clock edge that
samples the read and holds it until the next read.

Sample formats
~~~~~~~~~~~~~~

Before the FFT a sample is 20 bits, {Q[9:0], I[9:0]}, each part signed. Beat b (0 to 15) of a block
carries x[4b + m] in in_data[20m + 19 : 20m], m = 0 to 3. From the FFT to the IFFT's input a complex
value is 32 bits, {im[15:0], re[15:0]}. The equalizers take 8-bit signed in-phase samples.

Unit streams
~~~~~~~~~~~~

Each unit passes a block as consecutive valid cycles with a ``first`` flag on the first, and blocks
may follow back to back.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stream
     - Cycles
     - Cycle contents
   * - Input buffer to FFT
     - 32
     - Cycle n (0 to 31) carries x[n] on ``fft_upper`` and x[n + 32] on ``fft_lower``.
   * - FFT to filter, filter to IFFT
     - 32
     - Cycle q carries bin bitrev5(q) on the upper lane and bin bitrev5(q) + 32 on the lower lane.
   * - IFFT to equalizers and snapshot
     - 29
     - Cycle c carries kept samples s[2c] (``out_sample0``) and s[2c + 1].
   * - Decisions
     - 24
     - One sent symbol a cycle, ``dec_last`` with the 24th.

Input buffer
------------

Framing
~~~~~~~

A block is exactly 16 beats and ``in_last`` ends it, so a source that loses or adds a beat is
realigned at its next in_last. A short block, or one whose 16th beat lacks in_last, is discarded
and its slot reused, as the interface specification details. Each discarded block gives one
``frame_error`` pulse in the dsp domain for FRAME_ERRORS. Blocks lost to a reset are not counted.

Slots and read order
~~~~~~~~~~~~~~~~~~~~

The four input SRAMs form pair A (``u_ram_a0``, ``u_ram_a1``) and pair B (``u_ram_b0``,
``u_ram_b1``). Each beat is written in one in_clk cycle to both SRAMs of a pair. Samples 4b and 4b +
1 go to SRAM 0 and samples 4b + 2 and 4b + 3 to SRAM 1, at word 16h + b of slot half h, with the
lower sample in bits 19:0. Each 32-word SRAM holds two blocks, so there are four slots, used in the
order pair A half 0, pair B half 0, pair A half 1, pair B half 1.

Because x[n] and x[n + 32] lie in one SRAM (words j and j + 8), the reader reads one word a cycle,
alternating between words j and j + 8 and between the two SRAMs of the pair. A small reorder
register then presents x[n] with x[n + 32]. A block occupies its slot for 32 read cycles.

Full and free slot counts are 3-bit Gray codes (modulo 8), each crossing through a two-flop
synchronizer. The SRAM data crossing is qualified by the full count.

Admission
~~~~~~~~~

The latency budget leaves 45 dsp_clk cycles from a block's first beat to the start of its first
read. The writer therefore raises in_ready for a block's first beat only when that block's read is
certain to start within 45 cycles (49 where r, the in_clk period over the dsp_clk period, is below
1.7). Beats 2 to 16 of an admitted block are never stalled by the slice.

The reader starts a block as soon as the synchronized full count shows it, or right after the block
before it, and reads blocks back to back. The free count reaches the writer too late to show how
far the reader has got, so the writer keeps a model of the reader's backlog, the time until the
reader has read every committed block. The model counts tenths of a dsp_clk cycle and falls by 1.7
cycles every in_clk cycle. When a block is committed (its 16th beat with in_last), the model adds 32
cycles to the later of the current backlog and 4.0 cycles, the longest time from a commit to the
first read of an idle reader. in_ready rises for a first beat only if the backlog at that beat is at
most 45 cycles and fewer than four blocks are committed and not yet freed. The in_ready register is
set one in_clk cycle ahead, so the writer tests the backlog 1.7 cycles early against 46.7.

The model is re-aligned with the reader at every step of the free count. The reader frees a slot as
it issues the block's last read, and at that moment its backlog is at least 32 cycles and at most 32
cycles plus the 4-cycle start delay for each block still committed and not freed. The step takes
two to four in_clk cycles, at most 7.2 dsp_clk cycles, to reach the writer's backlog register. The
writer therefore sets the model to the upper bound (32 cycles a block plus 4) where the model stands
above it, and also where it stands more than 7.2 cycles below the lower bound (32 cycles a block),
since the model has then turned optimistic. At r = 1.7 the model is exact and neither test binds,
so admission is release 1.1's.

.. list-table:: Drain and re-alignment over the range of r
   :header-rows: 1

   * - r
     - Model between steps
     - At a step
     - First read after the first beat
   * - 1.7, the mission's grade
     - exact
     - unchanged
     - at most 45 cycles
   * - 1.7 to 1.84, the fast grade at 1.7708
     - pessimistic, up to 1.4 cycles a block at 1.7708
     - cut to the upper bound
     - at most 45 cycles
   * - 1.65 to 1.7, an in_clk that runs fast
     - optimistic, 0.002 cycles a block at 60 ppm
     - raised to the upper bound once 0.4 to 3.9 cycles optimistic
     - at most 49 cycles

A pessimistic model only admits later. The backlog test then admits a first beat when the real
backlog is at most 45 cycles less that error, which leaves most of the 15.5-cycle admission window
below, and the reader still never waits, because the block's 16 beats take 15 in_clk cycles (26.6
cycles at the fast grade) and its first read follows its commit by at most 4. Below 1.7 the
model can only turn optimistic while the reader never idles, since an idle reader re-bases it at
the next commit, and then each block starts as the one before it ends. The lower bound is then
exact at the free count's step, and the optimism is caught once it passes 7.2 cycles less the
crossing's lag, 0.4 to 3.9 cycles. A first read can then come up to 4 cycles late, within the
budget's 4 cycles of margin, so a block's latency stays within 198 + 4 = 202 cycles. That case
needs an in_clk that runs fast and a source that never pauses for hundreds of blocks. The stated
range of r is 1.65 to 1.84: above it the source is held off long enough that the reader waits
between blocks. The input buffer's unit bench runs 1.6999 (3,000 blocks), 1.7,
1.7708, 1.80 and 1.84 with a source that is always valid.

The table follows one block sent back to back, in dsp_clk cycles from its first beat. A
synchronizer may resolve at the first or the second edge after a change.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - r = 1.7
     - r = 1.7708
   * - 16th beat accepted, full count register updated on the same edge
     - 25.5
     - 26.6
   * - Full count at the reader's second synchronizer stage
     - 26.5 to 28.5
     - 27.6 to 29.6
   * - First read, reader idle (next edge)
     - 27.5 to 29.5
     - 28.6 to 30.6
   * - First read, reader busy (end of the backlog)
     - at most 45
     - at most 45
   * - First sample pair into the FFT
     - 3 after the first read
     - 3 after the first read

The 16th beat's SRAM write comes one in_clk cycle after the count update, but it lands in word 15,
which the reader reads 29 cycles after its first read. A block whose backlog at its first beat lies
between 29.5 and 45 cycles finds the reader free just as its data is ready or later, so the
admission window for full throughput is 15.5 cycles, about 9 in_clk cycles, at the mission's grade
and 14.4 cycles at the fast grade. At full rate the source is held off between blocks, and the
slice takes exactly 1.5 new samples a cycle. With four slots and at most a 45-cycle backlog, a slot
is always free when the backlog test passes, so the slot test never binds in operation and serves
as a guard.

A block with a pause inside it commits late and is read late, and the model then holds back the
blocks after it, so no other block is delayed beyond the admission bound. The bench checks the
result through each block's overall latency.

Note that the bench's source sends 17 beats every 20 in_clk cycles at both grades. That is exactly
the mission's rate, but at the fast grade it is 1.4391 new samples a dsp_clk cycle, so the bench's
throughput figure at the fast grade measures the source, not the slice (in_valid is high 85.0% of
the time and never held back).

Transforms
----------

The arithmetic below is bit-exact, and the reference model in ``model/`` computes the same values.
The operators are::

    rshift(v, s) = (v + (1 << (s - 1))) >> s     arithmetic shift, round half up; rshift(v, 0) = v
    sat(v, b)    = v saturated to b-bit signed
    wrap10(v)    = the low 10 bits of v, read as signed
    -j * (re, im) = (im, -re)          +j * (re, im) = (-im, re)

Twiddles for group size G and exponent e are wr = floor(1024 cos(2 pi e / G) + 0.5) and
wi = floor(-1024 sin(2 pi e / G) + 0.5), so W = wr + j wi is close to 1024 exp(-j 2 pi e / G)::

    twf(z, G, e) = (rshift(zr*wr - zi*wi, 11), rshift(zr*wi + zi*wr, 11))                  # x W / 2
    twi(z, G, e) = (sat(rshift(zr*wr + zi*wi, 10), 16), sat(rshift(zi*wr - zr*wi, 10), 16))  # x conj(W)

FFT
~~~

The FFT takes x[0..63] (10-bit complex) and leaves position p holding X[bitrev6(p)] / 4::

    for m in 0, 1, 2:
      G = 64 >> 2m
      for B in 0, G, 2G, ... < 64:
        for n in 0 .. G/2-1:                                          # BF2I
          a = x[B+n]; b = x[B+n+G/2]; x[B+n] = a + b; x[B+n+G/2] = a - b
        for h in 0, 1:                                                # BF2II
          S = B + h*G/2
          for n in 0 .. G/4-1:
            a = x[S+n]; b = x[S+n+G/4]; if h: b = -j*b
            x[S+n] = a + b; x[S+n+G/4] = a - b
        if m < 2:                                                     # every element, e = 0 too
          for h in 0, 1; r in 0, 1; n in 0 .. G/4-1:
            p = B + h*G/2 + r*G/4 + n; x[p] = twf(x[p], G, n*(h + 2r))

No overflow is possible. After m = 0 the values need 11 bits (BF2I), 12 (BF2II) and 12 after the
twiddle (magnitude at most 1,450). After m = 1 they need 13, 14 and 14 (at most 4,104), and after
m = 2 they need 15 and 16. The outputs are 16-bit signed. Position 2q leaves on cycle q's upper
lane as bin bitrev5(q), and position 2q + 1 on the lower lane as bin bitrev5(q) + 32.

The longest delay line is the 16-cycle delay-commutator after the first butterfly. It is a 32-entry
ring in ``u_fft.u_delay_ram``, read 16 entries behind the write. A word holds both paths' samples at
11 + 11 bits, the first stage's full growth. The delay-commutators add up to 31 cycles.

Dispersion filter
~~~~~~~~~~~~~~~~~

Each bin is multiplied by its coefficient H[k], which has 11-bit signed parts with 1.0 = 512::

    Y[k] = (sat(rshift(Xr*Hr - Xi*Hi, 9), 16), sat(rshift(Xr*Hi + Xi*Hr, 9), 16))

Coefficient word w holds bin bitrev5(w) in bits 21:0 and bin bitrev5(w) + 32 in bits 43:22, each as
{im[10:0], re[10:0]}, with bits 45:44 zero. The words are in the FFT's output order, so the filter
reads word q on cycle q from the active bank. AXI accesses reach only the shadow bank. Because the
single-port SRAMs have no write mask, a coefficient write is a read-modify-write of the shadow word,
and every accepted write changes its own coefficient and no other.

A bank swap takes effect between blocks. It happens at once when no block is in the filter, and
otherwise after the current block's last pair has read its coefficients and before the next block's
first. The register file answers the BANK_SWAP write only then. Bank 0 is active after
reset. Reset does not clear the coefficient SRAMs, and software loads both banks.

The coefficients for a fiber length come from the dispersion transfer function
H(w) = exp(-j (beta2 / 2) w^2 L) (Binh, section 2.5.1). Software inverts it, windows and delays the
impulse response to fit the reach below, and takes its 64-point transform.

IFFT
~~~~

The IFFT takes position p holding Y[bitrev6(p)], as the filter delivers it, and gives y[n] in
natural order. Butterfly outputs are halved, yet one corner still overflows 16 bits, because
(32767 - (-32768) + 1) >> 1 = 32768. The RTL and the model therefore carry 17-bit signed values
between stages. The twiddles take 17-bit inputs and saturate their outputs to 16 bits::

    for m in 2, 1, 0:
      G = 64 >> 2m
      for B in 0, G, ... < 64:
        if m < 2:
          for h in 0, 1; r in 0, 1; n in 0 .. G/4-1:
            p = B + h*G/2 + r*G/4 + n; x[p] = twi(x[p], G, n*(h + 2r))
        for h in 0, 1:                                                # inverse BF2II
          S = B + h*G/2
          for n in 0 .. G/4-1:
            a = x[S+n]; b = x[S+n+G/4]
            s = (rshift(ar+br, 1), rshift(ai+bi, 1)); d = (rshift(ar-br, 1), rshift(ai-bi, 1))
            if h: d = +j*d
            x[S+n] = s; x[S+n+G/4] = d
        for n in 0 .. G/2-1:                                          # inverse BF2I
          a = x[B+n]; b = x[B+n+G/2]
          x[B+n] = (rshift(ar+br, 1), rshift(ai+bi, 1)); x[B+n+G/2] = (rshift(ar-br, 1), rshift(ai-bi, 1))

Only the real part is used. The equalizer sample is y8[n] = sat(yr[n], 8), and overall y8 is close
to the circular convolution of x with the filter's impulse response, divided by 4. The model checks
this against a direct convolution in its self-test.

The IFFT's longest delay line, in ``u_ifft.u_delay_ram``, sits ahead of the last inverse BF2I, which
pairs positions p and p + 32 that arrive 16 cycles apart. Only the real parts are still needed
there, so a word holds two 17-bit real samples. The pipeline then delivers y[n] with y[n + 32], and
an output reorder of the 8-bit samples (about 620 flops, the second half double-buffered) puts them
in time order, two a cycle.

Overlap and reach
~~~~~~~~~~~~~~~~~

The kept samples are s[i] = y8[6 + i], i = 0 to 57: ten warm-up samples (block samples 6 to 15) and
the 48 new ones. The equalizers restart every block from its own overlap, because consecutive
blocks of one slice are 32 blocks apart in time. The filter's impulse response must therefore be
causal and at most 7 taps long (taps 0 to 6), so that no kept sample contains circular wrap. That
is 6 sample intervals, 118 ps at 51 GS/s.

Equalizers
----------

The FFE follows Binh, section 6.2.1 (with 6.2.1.6 for the MSE criterion and its LMS form), and the
feedback equalizer section 6.2.2. A block gives FFE symbols k = 0 to 25, and symbol k uses
s[2k + i], i = 0 to 6. Symbols 0 and 1 are warm-up symbols, decided but not sent, and they seed the
feedback taps. Symbols 2 to 25 are sent. The global symbol index j counts every FFE symbol since
reset, warm-up symbols included.

FFE
~~~

The FFE has seven 20-bit signed saturating accumulators cacc_i, and the tap value is
c_i = cacc_i >> 8 (12-bit signed, 1.0 = 512). After reset c_3 = 512 (cacc_3 = 512 << 8) and the
other taps are 0. A register write sets cacc_i = value << 8. The output is::

    z_j = rshift(sum_i c_i(j) * s[2k + i], 7)  mod 2^10

Only its low 10 bits matter. They are read as 10-bit signed in the feedback domain, where 1.0 is 128
LSB and the precoder's modulo interval [-4, 4) is [-512, 512), so the wrap is a truncation.

Feedback equalizer
~~~~~~~~~~~~~~~~~~

The two 18-bit signed saturating accumulators bacc_1 and bacc_2 give b_i = bacc_i >> 8 (10-bit
signed, 1.0 = 128), and both reset to 0. A register write sets bacc_i = value << 8. A decided symbol
has the level a_j = 2 sym_j - 3. Within a block, symbol 0 takes both earlier levels as 0 and symbol
1 takes the level two back as 0::

    v_j = wrap10(z_j - b_1(j) * a_(j-1) - b_2(j) * a_(j-2))
    sym_j = (v_j + 512) >> 8                     0 to 3, sent as dec_symbol
    e_j = 128 * a_j - v_j                        -127 to 128
    reliability_j = min(63, (128 - |e_j|) >> 1)

The loop must use decision k for symbol k + 1 on the next cycle. The tap-2 term is subtracted a
stage early, since decision k - 1 is known a cycle ahead. For tap 1 the four candidates z - b_1 a (a
= -3, -1, 1, 3, formed by shifts and adds) are wrapped and sliced in parallel, and the previous
decision selects one with a 4:1 mux. The loop is then one register and one mux.

LMS
~~~

Both updates are delayed by exactly D_F = D_B = 16 symbols. Symbol j belongs to block B(j), and
each block b carries its own copy of CONTROL (ffe_adapt[b], ffe_step[b], dfe_adapt[b],
dfe_step[b]), read once as its first kept pair enters the FFE::

    u_i(j) = rshift(e_j * s[2k + i], ffe_step[B(j)])          sent symbols only, else 0
    w_1(j) = rshift(e_j * a_(j-1), dfe_step[B(j)])            sent symbols only, else 0
    w_2(j) = rshift(e_j * a_(j-2), dfe_step[B(j)])            sent symbols only, else 0
    m_F(j) = ffe_adapt[B(j + 1 - D_F)] * ffe_adapt[B(j)]
    m_B(j) = dfe_adapt[B(j + 1 - D_B)] * dfe_adapt[B(j)]
    cacc(j+1) = sat20(cacc(j) + m_F(j) * u(j + 1 - D_F))
    bacc(j+1) = sat18(bacc(j) - m_B(j) * w(j + 1 - D_B))

Symbol j uses c(j) and b(j), and an index below 0 gives no update. Symbol j's error therefore first
affects symbol j + 16. The delay counts symbols, not cycles, so pending updates are held across the
gaps between blocks until the symbols that must see them. An update keeps the step of the block that
built it, also when it lands in the next block. It is applied only when adaptation is on for both
the block that built it and the block in which it lands. Updates still waiting across a gap are
therefore dropped when the block in which they land has adaptation off, and a tap written in that
gap then keeps its value. Both equalizers see one CONTROL value per block, because the feedback
equalizer takes its copy from the block as it arrives and not from the register. Release 1.0 used
the adapt bits as they stood at each update and allowed CONTROL writes only while no block was
between the IFFT and dec_last. A tap write takes effect between two symbols, at the edge that the
interface specification gives (section Registers). The feedback equalizer reads b_2 four cycles and
b_1 five cycles after the FFE reads c_i, so a written b_2 is first used by a symbol that entered the
FFE four cycles before the first symbol that uses a written c_i, and a written b_1 five cycles
before it.

Snapshot
--------

The snapshot taps the IFFT's output stream. After an arm it stores 1,024 consecutive kept samples,
all 58 of each block over about 18 blocks, four to a word of ``u_snapshot.u_ram``. Its register
behaviour is in the interface specification.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 28 20 28

   * - Role
     - Instances
     - Kit macro
     - Word
   * - Input slots
     - ``u_in_buffer.u_ram_a0``, ``a1``, ``b0``, ``b1`` (write in_clk, read dsp_clk)
     - fakeregfile_32x46
     - Two 20-bit samples
   * - FFT delay line
     - ``u_fft.u_delay_ram``
     - fakeregfile_32x46
     - Two complex samples, 11 + 11 bits
   * - IFFT delay line
     - ``u_ifft.u_delay_ram``
     - fakeregfile_32x46
     - Two 17-bit real samples
   * - Coefficient banks
     - ``u_cd_filter.u_coef_ram0``, ``u_coef_ram1``
     - fakeram_32x46
     - Two coefficients, 11 + 11 bits
   * - Snapshot
     - ``u_snapshot.u_ram``
     - fakeram7_256x32
     - Four 8-bit samples

Unused data bits are written as zero and never read, and the register files' write mask is tied to
all ones. The kit has no usable simulation model for the register files or for fakeram7_256x32, so
the project's own models in ``tb/models/`` carry the LEF's pins and serve every simulation. A write
stores its data, and a read of the word being written in the same cycle returns the old word. The
macros' Liberty views are typical only, so they carry the 10% derate, and figures that depend on
them are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Clock
     - Period
     - Source
     - Domain
   * - dsp_clk
     - 941.176 ps (1,062.5 MHz), fast grade 903.529 ps (1,106.771 MHz)
     - Chip PLL
     - Datapath, SRAM reads, register file, snapshot
   * - in_clk
     - 1,600 ps (625 MHz)
     - Field-reconstruction block, asynchronous to dsp_clk
     - Input buffer write side
   * - cfg_clk
     - 1,882.353 ps (531.25 MHz), fast grade 1,807.058 ps
     - PLL divide-by-two, rising edges aligned with dsp_clk
     - AXI slave
   * - scan_clk
     - 10 ns (100 MHz)
     - Tester
     - Scan shift, slow capture of the cfg domain

dsp_clk and cfg_clk are related and timed together, with no clock groups and no synchronizers
between them. The SDCs derive both periods from one variable (cfg = 2 x dsp), because periods that
miss 2:1 by 0.01 ps leave the timer a 0.01 ps window on every path between them, and that variable
comes from the grade (GRADE, mission or fast) that each sign-off configuration sets for its modes.
in_clk is asynchronous to both. Setup uncertainty is 3% of each period rounded up and hold
uncertainty is 8 ps:

.. list-table::
   :header-rows: 1

   * - Grade
     - dsp_clk
     - in_clk
     - cfg_clk
     - scan_clk
   * - Mission, 1062.5 MHz
     - 28.3 ps
     - 48 ps
     - 56.5 ps
     - 300 ps
   * - Fast, 1106.771 MHz
     - 27.2 ps
     - 48 ps
     - 54.3 ps
     - 300 ps

The port budgets keep their absolute values at both grades, because the paths outside the block
are wires and flops that do not get faster with the clock. The OCC gates and muxes pass their clocks through, so no generated clocks are needed.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 38 28

   * - Mode
     - scan_mode
     - scan_en
     - dsp and in domains clocked by
     - cfg domain clocked by
   * - func
     - 0
     - 0
     - dsp_clk and in_clk through the open OCC gates
     - cfg_clk
   * - shift
     - 1
     - 1
     - scan_clk through the OCC muxes
     - scan_clk through ``u_cfg_clock_mux``
   * - capture
     - 1
     - 0
     - One or two at-speed pulses from each OCC
     - scan_clk, one slow pulse

In a capture cycle the tester pulses either the OCC clocks or scan_clk, never both. The paths
between the cfg domain on scan_clk and the dsp domain in capture (the AXI slave to register file
interface and the lock-up latches) therefore get ``set_max_delay -ignore_clock_latency`` of 0.90 ns
with ``set_false_path -hold``, with that tester rule as the written reason, and crossing entries for
capture only. Clock groups would remove the bound, which sign-off does not accept.

The flow's own SDC leaves scan_mode and scan_en free, so that the functional and the scan clocks
both reach every register during repair. An ICG whose enable is held at 1 passes no edge in the
flow's timer, so case analysis on scan_mode there would leave both fast domains untimed. Only the
three sign-off SDCs hold the two pins by case analysis.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - From, to
     - Scheme
   * - dsp_rst_n, in_rst_n, cfg_rst_n
     - Pin, own domain
     - ``rxeq_reset_sync``, both edges through two flops
   * - Full slot count (3-bit Gray)
     - in, dsp
     - Two-flop synchronizer
   * - Free slot count (3-bit Gray)
     - dsp, in
     - Two-flop synchronizer
   * - Input SRAM words
     - in, dsp
     - Qualified by the full count
   * - Frame error count (3-bit Gray)
     - in, dsp
     - Two-flop synchronizer
   * - Clear request, which is high during in_reset
     - in, dsp
     - Two-flop synchronizer
   * - Reader state (acknowledge, and restart after a dsp reset), changing one bit at a time
     - dsp, in
     - Two-flop synchronizer
   * - dsp_reset
     - dsp, cfg
     - Timed register path (related clocks)
   * - cfg_reset
     - cfg, dsp
     - Read directly, timed
   * - Request and response toggles with their fields
     - cfg, dsp
     - Timed at 2:1, each toggle acts once
   * - scan_en, scan_mode
     - Pin, each OCC clock
     - Three-flop synchronizer

Every asynchronous crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 0.90 ns with
``set_false_path -hold``. Both grades read the one crossings file, and 0.90 ns is under the fast
grade's dsp_clk period, so two bits that leave the dsp domain on consecutive edges still arrive in
order. A request held for one cfg_clk cycle
is seen at two dsp_clk edges, so requests and responses between the AXI slave and the register file
pass as toggles and act once. The request fields stay still from the toggle to the answer.

Resets
------

Each port reset passes ``rxeq_reset_sync``, two plain flops on the domain's clock with no
asynchronous clear, so both assertion and release are synchronized. The domain resets
``dsp_reset``, ``in_reset`` and ``cfg_reset`` are active high register outputs. Each rises at the
second clock edge after its pin falls and falls at the second edge after its pin rises, so the
clock must run during reset. Every functional register has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous clear. Datapath registers have none, and control and valid bits
have one. In scan_mode the synchronizer is bypassed and the domain reset is the inverted pin.

Each ready output (in_ready, cfg_awready, cfg_wready, cfg_arready), and likewise cfg_bvalid and
cfg_rvalid, is its register ANDed with the inverted domain reset. In func both are registers, so
every output changes only on a clock edge. In scan_mode the domain reset is the inverted pin, so
these six outputs are combinational from the reset pins through the synchronizers' bypass. A
ready falls at the edge at which the logic behind it enters reset, a transfer at that edge is taken
by logic that is not yet in reset, and no later transfer is taken until the reset ends.

Each reset alone
~~~~~~~~~~~~~~~~

Every crossing sees the reset of its far side. What each reset does at the ports and registers is
given in the interface specification. Inside the block the sides behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - Own side
     - in and dsp crossing, far side
     - cfg and dsp crossing, far side
   * - in alone
     - in_ready low, the block being written is lost, the in side's counts are held at zero and its
       clear request is high.
     - The dsp side discards complete blocks not yet read, starts no new block, and finishes a block
       already being read, whose decisions are sent.
     - Not affected.
   * - dsp alone
     - Every dsp unit restarts. Blocks in flight are lost and dec_valid is low. The SRAM contents
       are kept.
     - The in side sees the reader's restart, drops its in_ready and its partial block, and holds
       its counts at zero with its clear request high.
     - The AXI slave sees dsp_reset. Its readies are low, every open transfer whose response is
       not yet presented ends with SLVERR and both ends of the toggles are cleared.
   * - cfg alone
     - The AXI slave restarts and every transfer in flight is lost.
     - Not affected.
     - The register file clears its toggle state and takes no request. An access it had already
       taken runs to its end and its answer is dropped. Registers, taps and counters keep their
       values.

After either reset of the input crossing the two ends clear the slot counts with a four-phase
handshake. The in side holds its clear request high while it is in reset or sees the reader's
restart, which a dsp reset sets. The dsp side, once out of reset and with no block being read (or
restarting), clears its end and raises the acknowledge. The in side then drops the request, the dsp
side drops the acknowledge, and the in side admits blocks again once it sees the acknowledge low.
The handshake takes two crossings each way after the later reset ends, plus the rest of any block
still being read, and the interface specification bounds the time until in_ready rises. Because the
dsp side waits for the read to finish, a restarted writer can never overwrite a slot that is still
being read.

The dsp side's state (acknowledge, restart) crosses to in_clk through one synchronizer and must
change one bit at a time. A dsp reset therefore sets restart at its first edge and clears the
acknowledge from the next edge on, once restart is 1. A reset in mid-handshake takes the state
from (1, 0) through (1, 1) to (0, 1), and from an unknown start restart is 1 after the first edge
and the acknowledge 0 after the second. dsp_rst_n stays low for at least 16 ns, so dsp_reset lasts
at least 16 cycles and the acknowledge is always 0 when it ends.

At RTL freeze the acknowledge had no reset, and a dsp reset left it alone. The four-state run of
the routed netlist (run eco_signoff) then showed in_ready unknown in one sample after reset, from
the unknown start value of ``u_in_buffer/u_reader.ack``. The RTL run had passed, because an ``if``
takes an unknown condition as false where the gates pass it on. The acknowledge now has the reset
above, and no other flop's start value reaches a control output in the four-state run of the
netlist synthesized from this RTL.

Test
----

Each OCC (``u_occ_dsp`` on dsp_clk, ``u_occ_in`` on in_clk) has a latch-based clock gate on the
free-running port clock and a clock mux that selects scan_clk while scan_mode and scan_en are both
high. A state machine on the free-running clock synchronizes scan_en and scan_mode through three
flops each, and only its registers drive the gate's enable. In func the gate is open. When scan_mode
rises the gate closes before scan_en can move the mux. After scan_en falls in test mode the gate
opens for exactly the count on the OCC's pulse port (0, 1 or 2, with 3 giving 2) and then stays
closed until scan_en has risen and fallen again. The latch makes every pulse whole. The machine has
no reset and reaches its proper state within four cycles of stable scan_mode and scan_en. The OCC
flops are not scanned, because they make the test clocks. The cfg domain uses a plain clock mux
(``u_cfg_clock_mux``) to scan_clk. It switches on the raw scan_mode while cfg_clk runs, so entering
or leaving test mode can cut a cfg_clk pulse and leave the cfg domain in any state.

The tester must keep these rules:

* scan_mode changes only while scan_en is low, and stays still through a test session.
* scan_en rises no sooner than five in_clk cycles (8 ns) after scan_mode rises, so that both gates
  are closed by then.
* scan_clk is held low for a scan_clk period around every scan_mode and scan_en edge.
* scan_en stays low for at least 20 ns in each capture.
* scan_pulses_dsp and scan_pulses_in are set before scan_en falls and held through the capture.
* dsp_clk and in_clk run through every test mode.
* Every domain is reset after test mode, the cfg domain before the first AXI transfer.

The OCC's first capture pulse comes at least three cycles of its clock after scan_en falls at the
pin (the edge that first sees it low, the second synchronizer flop and the state register come
first), so scan_en must have settled at every scan enable by then. We hold every scan flop's and
clock gate's SE to two of those cycles, which leaves the first edge to the synchronizer: 1.807 ns on
dsp_clk at the fast grade and 3.2 ns on in_clk, less the enable's setup time, and a scan_clk period
in the cfg domain. scripts/scan_enable_timing.tcl times the fall from the pin on the routed database
with its SPEF at SS, in capture mode with scan_en free and no clock latency, and fails on a miss or
on an enable that scan_en does not reach. In run scan_enable_timing the latest fall reached a
dsp_clk enable at 637.4 ps (1,109.8 ps to spare), an in_clk enable at 491.5 ps and a cfg enable at
639.3 ps.

Every flop other than the OCCs' and the reset synchronizers' is a scan flop (SDFH, QN output only,
so chains invert). The OCC flops make the test clocks, and the reset synchronizers are bypassed in
scan_mode, so neither needs to be controlled through a chain. The data synchronizers are scanned.
The flops form 24 chains whose lengths differ by at most 10%. A chain may cross domains with a
lock-up latch at each change, never ends on a synchronizer's first stage, and is stitched by
placement with heads and tails by the south test pins. There is one level of clock gating below the
OCCs. Yosys infers an ICGx1 for each register enable before flop mapping, with the
units' idle conditions folded into those enables. Yosys can only tie an inferred gate's SE low, so
the scan step reconnects every SE to scan_en, and the shift simulation covers chains behind inferred
gates.

Two OCC results are handed off with the block. A zero-delay simulation of the final netlist must
show exactly the programmed one or two pulses per capture trigger, none while scan_en is high, and
no partial pulse at any switch between scan_clk and the functional clock. It covers entering and
leaving test mode and every shift and capture switch, with scan_en edges at random phases of the
fast clock. A capture-mode timing report must show every path within each fast domain, the OCCs' own
counters and synchronizers included, meeting the functional period.

Latency
-------

The reassembly schedule allows 208 dsp_clk cycles from a block's first input beat to its last
decision. The budget below holds when the source sends each block's 16 beats back to back. The
achieved column gives the units' fixed latencies as their unit benches measure them, and the
admission delay from the input buffer's unit bench (worst of 300 blocks at three clock phases,
with a synchronizer model that adds a random cycle).

.. list-table::
   :header-rows: 1
   :widths: 56 18 26

   * - Step
     - Budget (cycles)
     - Achieved (cycles)
   * - First beat to the first read
     - 45
     - 29.5 idle, at most 44.97
   * - Read start to the FFT's first input
     - 3
     - 3
   * - FFT, first input to first output
     - 46
     - 43 (31 in delay-commutators)
   * - Filter
     - 4
     - 4
   * - IFFT, first input to the first kept pair, reorder included
     - 66
     - 65
   * - First to last kept pair
     - 28
     - 28
   * - Last kept pair to dec_last
     - 12
     - 10
   * - Total (208 allowed)
     - 204
     - at most 198

The budget leaves 4 cycles of margin. The testbench's workload runs measure the whole path on
every block: the worst block took 187 cycles (figure bench_block_latency_cycles, run
``test=workload`` of ``signoff --only bench``).

Timing
------

Every unit is pipelined for the fast grade's 903.5 ps at SS with 5% OCV, 27.2 ps of setup
uncertainty, the scan flop's 18 ps and placement, which leaves about 670 ps of logic a stage. A
stage holds at most one multiplier or one 16-bit add and a mux, and the wider products (the
filter's 16 x 11 and the IFFT's 18 x 12) are split over a Booth and carry-save stage and an adder
stage. SRAM outputs are registered before use. Synthesis builds the other multipliers as Booth
multipliers (Yosys ``-booth``).

Release 1.1's routed database timed at the fast grade failed on 32 endpoints, worst -16.2 ps (run
whatif_fast). Two register changes within the same cycle counts answer its worst classes. The FFE
registers the feedback equalizer's LMS error once for each of its seven update lanes, from the
history's read a cycle ahead, instead of taking one register in the feedback equalizer that drove
all seven multipliers across the units. Each forward twiddle keeps its own weight registers, which
synthesis would otherwise share between twiddles.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle less its northeast corner, 35% of the width by 40% of the height,
where the coefficient manager shared by four slices sits. The flow draws the die as the L, and the
die height alone sets it (``DIE_HEIGHT`` in ``flow/config.mk``, worked out by ``flow/outline.py``).
The target utilization is 54%, counted as cells and macros over the L-shaped core, which is the die
inset by 2.16 um on every edge.

The plan sized the die from an estimate of 7,100 um2 (about 50,000 cells, and 1,100 um2 of macros
made of six register files at 102.1 um2, two SRAMs at 68.1 um2 and the snapshot SRAM at 351.1 um2),
which gave 156.4 x 97.8 um. The first synthesis replaced the estimate with 10,974 um2 and a die of
201.744 x 126.090 um (run first_synthesis). After the IFFT and the filter were re-pipelined the
placed design filled only 49.3% of that L core (run placement_ifft_pipelined).

The outline was derived again at RTL freeze. The frozen netlist with scan flops, tap cells and
macros comes to 10,200.9 um2 at the floorplan, and 54% of the L core gives a die height of
121.23 um. The die is therefore 193.968 x 121.230 um, a bounding box of 23,514.7 um2, with a
67.9 x 48.6 um notch. The L die is 20,215.9 um2 and the L core 18,880 um2.

Regions
~~~~~~~

The regions were sized from the plan's unit estimates so that each would start near 54%. On the
first outline (201.7 x 126.1 um) the placed cell area over each region's core is 40%, 48% and 40% (run
placement_ifft_pipelined). The IFFT, at 20,659 cells against the planned 12,500, spills into the
south of the west region.

.. list-table::
   :header-rows: 1
   :widths: 14 18 42 13 13

   * - Region
     - Extent (um)
     - Contents
     - Core share
     - Placed density
   * - West
     - x 0 to 65, full height
     - Input SRAMs, in_clk logic and the in OCC by the in_* pins, the FFT flowing east with its
       delay SRAM on the north edge, part of the IFFT in the south
     - 37%
     - 40%
   * - Middle
     - x 65 to 131, full height
     - North: the filter with both coefficient SRAMs, the AXI slave and register file at the notch's
       inner corner. South: the IFFT flowing east with its delay SRAM, and the dsp OCC.
     - 38%
     - 48%
   * - East
     - x 131 to 202, y 0 to 76
     - IFFT output reorder, FFE, feedback equalizer, output registers by the dec_* pins, snapshot
       SRAM
     - 25%
     - 40%

The path bends once, at the notch's inner corner, from the filter down into the IFFT.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - West, mid-height between pair A and pair B
     - in_clk, in_rst_n, in_valid, in_ready, in_data, in_last (M4 and M6)
   * - East, below the notch
     - dec_valid, dec_symbol, dec_reliability, dec_last (M4 and M6)
   * - Notch inner edges, within about 20 um of the inner corner
     - cfg_clk, cfg_rst_n and the AXI ports
   * - South
     - dsp_clk and dsp_rst_n near the x of the dsp sinks' centroid, then the scan_* ports (M5 and
       M7)

Macros
~~~~~~

Macros are placed by query on the core's edges and are never rotated. Every signal pin of the
kit's macros is on M4 along the west side, so R0 faces the pins west and MY faces them east. The
table gives the places that the floorplan check found on the placed database (run
placement_ifft_pipelined), as lower-left corners.

.. list-table::
   :header-rows: 1
   :widths: 30 42 10 18

   * - Macros
     - Place
     - Orient
     - Corner (um)
   * - ``u_in_buffer.u_ram_a0``, ``a1``, ``b0``, ``b1``
     - West edge, pair A north of the in_* pins and pair B south of them, pins east
     - MY
     - x 2.16, y 81.26, 63.50, 45.74, 27.98
   * - ``u_fft.u_delay_ram``
     - North edge of the west region, pins west toward the FFT's first stage
     - R0
     - 40.35, 107.09
   * - ``u_cd_filter.u_coef_ram0``, ``u_coef_ram1``
     - Flush against the notch's west inner edge at its north end, pins west into the filter
     - R0
     - x 122.87, y 112.70, 100.56
   * - ``u_ifft.u_delay_ram``
     - South edge of the middle region, pins west toward the IFFT's earlier stages
     - R0
     - 110.96, 2.16
   * - ``u_snapshot.u_ram`` (8.4 x 42 um)
     - South edge at the west end of the east region, pins east toward the equalizer
     - MY
     - 132.95, 2.16

Each macro has a 1.08 um halo. A register file's 58 signal inputs each need about five hold
buffers, about 21 um2 in all. A 5.4 um zone in front of every pin edge is therefore kept free of
logic until detailed placement, which then opens it to the repair buffers. After placement the
zone may hold at most 30% cells.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid has M1 and M2 rails, straps on M5 to M7 over the logic that also
cross the macros' M4 supply pins, and M8 and M9 meshes every 10.8 um whose M9 straps are the
block's power pins. Over each SRAM the grid is denser, with M5 every 1.08 um, M6 every 2.16 um and
M7 every 4.32 um, because every SRAM draws several milliwatts through its rails.

The specification's limit is a static drop of 3% per rail. The sign-off drop analysis runs at the
typical corner, 0.70 V, so the limit is 21 mV on each of VDD and VSS (18.9 mV at the SS supply). The
macros draw 8 x 1.5 + 2.5 = 14.5 mW by that plan, and the logic's share comes from the workload run.
We plan the 21 mV as 12 mV in the rails and their vias up to M5, 5 mV in the M5 to M7 straps, 2 mV
in the M8 and M9 mesh and 2 mV of margin. The figure counts from the M9 pins, so the chip's drop to
those pins adds to it.

The workload's power comes to 99.7 mW (run closure_signoff), of which 53.9 mW is the macros' as
their Liberty views and the specification's figures give it together, so both the power and the
drop are estimates that rest on the kit's typical-only SRAM views. The first grid, with only the
core's M6 and M7 above the SRAMs' M5 straps and M8 and M9 every 21.6 um, dropped 3.02% on VDD and
3.11% on VSS (run eco_signoff), worst at the SRAMs' pins. With the grid above, the drop is 1.67%
(11.7 mV on VSS, at the coefficient SRAMs beside the notch), and the candidates that led to it are
compared in run grid_probe.

Clock tree
~~~~~~~~~~

The insertion delay must stay within 350 ps at SS from the port through the OCC, to match the
neighbour slices, and skew within 80 ps in each domain. A path through the OCC's gate and mux, a
root buffer, two trunk levels, two gating levels and a leaf buffer comes to about 454 ps with RVT
clock cells and about 357 ps with LVT. The clock buffers, clock gates and OCC cells are therefore
SLVT (a few hundred cells, set through the tree's buffer list), and there is one gating level. The
gated nets are listed for the tree builder so that their branches are built and balanced, and the
trunk runs on M5 and M6 with a wide rule. The SRAM clock pins get their own buffers beside the
register tree's leaves, because hung on a leaf they were the latest sinks.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Budget (ps)
   * - OCC gate and mux
     - 70
   * - Trunk (root buffer and two levels)
     - 110
   * - Distribution, the gating level and the leaf
     - 120
   * - Margin
     - 50
   * - Total, the specification's limit
     - 350

The dsp_clk pin and its OCC sit on the south edge near the x of the dsp sinks' centroid, with a
trunk to the centre. The in_clk tree is small and starts at the in OCC by the west pins. Each OCC is
moved beside its clock pin after global placement. The cfg_clk tree is delayed to the dsp_clk
tree's mean insertion, so that the 2:1 paths between the AXI slave and the register file see little
skew and hold repair does not pad them. SLVT is capped at 32% of cells, and the synthesized netlist
has 25.9% (run placement_ifft_pipelined).

The routed tree of run first_signoff missed the insertion limit on dsp_clk by 9 ps. The tree
builder had buffered each clock port's own net as a tree of its own, to balance the OCC's eight
free-running flops against the whole domain, which put two buffers (49 ps) ahead of the OCC's
gate. The OCC's gate, its flops and the cfg mux are now put back on the port net after the tree is
built, and the OCC's flops share one buffer of their own (run clock_port_trial). The rest of the
insertion is the gate and the mux (about 57 ps) and six levels below the mux for 7,466 sinks, with
the register tree delayed to the depth of the gated branches. The routed tree (run
closure_signoff, ``scripts/clock_insertion.tcl`` with the extracted parasitics, SS) is below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Domain
     - Insertion (ps)
     - Skew (ps)
   * - dsp_clk
     - 248.7 to 299.9
     - 51.2
   * - in_clk
     - 177.7 to 201.9
     - 24.2
   * - cfg_clk
     - 293.1 to 304.3
     - 11.2

The cfg root's delay buffers are chosen on the tree stage's estimate, so the routed cfg registers'
mean lies 28.6 ps after dsp_clk's. The 2:1 paths between them keep at least 14.3 ps of hold slack
at FF.

Sizing
------

FFT_POINTS stays at 64. Area moves most with N, and the plan accepts 32 to 128.

.. list-table::
   :header-rows: 1
   :widths: 10 30 24 18 18

   * - N
     - New samples a cycle, 2(N - 16)/N
     - 32 slices give
     - Coefficient words
     - Latency (cycles)
   * - 32
     - 1.0
     - 17.0 GBd
     - 16
     - shorter (estimate)
   * - 64
     - 1.5
     - 25.5 GBd
     - 32
     - 186, worst block measured
   * - 128
     - 1.75
     - 29.75 GBd
     - 64
     - about 290 (estimate)

N = 32 misses the 1.5 samples a cycle that 25.5 GBd needs. N = 128 misses the 208-cycle latency and
needs banks of 64 words.

The first synthesis counted 73,773 cells and 10,302 um2 with macros at N = 64 (run
first_synthesis), 1.48 times the plan's 50,000. After the IFFT twiddles and the filter's products
were re-pipelined the count is 64,851 cells and 9,410 um2, of which 1,100 um2 are macros, with
7,704 flops and 96 clock gates (run placement_ifft_pipelined). That is about 1.3 times the plan.
Most of the difference lies in the transforms' twiddle multipliers and the FFE's 14 multipliers
(seven taps and seven LMS products). Nothing was padded or cut, and the planned size is corrected
to about 65,000 cells.

Verification
------------

The self-checking testbench is written from this specification and the reference model by someone
other than the RTL's author, and checks every decision bit-exactly against the model's cases. It has
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it does
   * - ``workload``
     - Full-rate traffic of 48 blocks with register polling and a snapshot. It checks every
       block's latency and gives bench_samples_per_cycle (at least 1.5) and
       bench_block_latency_cycles (at most 208), and its activity gives the power. Three more runs
       repeat it at an in_clk phase offset of 31 ps, with a bursting source at 47 ps, and with
       in_clk 60 ppm fast, which sweeps every phase.
   * - ``reset_dsp``, ``reset_in``, ``reset_cfg``
     - Each reset alone in traffic at a random phase, the in reset with the source mid-block. No
       handshake may complete while the logic behind it is in reset, and an access in the first
       cycle after the reset ends must be handled as the interface specification says.
   * - ``bank_swap``
     - Swaps during traffic and while idle, single-coefficient writes with read-back, and writes
       right after the swap's response. Every block must use exactly one coefficient set.
   * - ``axi``
     - Every register kind, back-to-back accesses in every channel order, reads and writes
       together, response backpressure, and the error responses. Each access must act once.
   * - ``snapshot``
     - Arming while idle and in traffic, reads while busy, and an arm while busy, then a generated
       full-scale case that drives the filter products and the LMS accumulators to their limits.
   * - ``test_mode``
     - Test sessions with a block in flight. Each capture of 0, 1, 2 or 3 programmed pulses must
       advance the dsp domain by exactly 0, 1, 2 or 2 cycles and the in domain by as many beats,
       and in scan_mode the readies must follow their reset pins with no clock. A last dsp reset
       is stepped one clock edge at a time by captures, and in_ready must stay low for one dsp_clk
       edge after it ends, since the acknowledge is then 0 and restart still 1 (see Resets).
   * - ``stalls``
     - Input stalls, a short and a long block and the recovery from them, then a long pause inside
       a block.

Release 1.1 has its own bench, the patched copy that ``make control-src`` writes from
``eco/control.patch``. It keeps twelve runs. The ``stalls`` run becomes ``control``, and two other
runs gain checks of the per-block CONTROL. The bench places every CONTROL write from the port timing
alone. A write takes effect at edge W, and a block reads CONTROL 37 cycles before its dec_last, as
the interface specification states. A write that did not reach the block it was meant for fails the
run. The model takes each block's CONTROL at that block's entry, and its arithmetic is held to the
generated CONTROL case (``tests/cases/control_*``, listed in ``control_cases.txt``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What release 1.1 adds
   * - ``control``
     - The CONTROL case in back-to-back traffic. Steps go from acquisition to tracking and back,
       and each equalizer's adaptation goes off and on between neighbouring blocks of both
       parities. Each write takes effect one or two cycles after the entry of the block before
       the one it is meant for. In a pause after an adapting block, both adapt bits go to 0 and
       three taps are written (review finding E1), and after two more blocks the taps must still
       read as written. Decisions and taps must match the model and the case file. The run then
       repeats release 1.0's ``stalls``.
   * - ``axi``
     - CONTROL writes that take effect in the cycle before a block's entry and at the edge of its
       entry. The first must reach that block, the second only the next one. A burst can serve
       only one of the two, so bursts start at new phases until both have been made.
   * - ``reset_dsp``
     - A CONTROL write in traffic before the first reset. At the second reset a CONTROL value is
       pending that no block has read, and the blocks after the reset must run with CONTROL's
       reset value and leave the taps at theirs. A third reset takes a read at the first cfg_clk
       edge after the dsp_clk edge at which the dsp domain enters reset, which must end with
       SLVERR and data 0.

The patched RTL also asserts in ``rxeq_in_reader`` that the reader state (acknowledge, restart)
changes one bit at a time, and every run checks it.

On the release 1.1 RTL every run passes. The first version of the interface specification put a
block's entry 38 cycles before its dec_last, and the ``axi`` run then failed at the write on the
edge of entry. The FFE takes its copies at the edge that ends the cycle in which the IFFT presents
the block's first kept pair, 37 cycles before dec_last, so the interface specification was
corrected, and the bench with it. The 27 faults in ``tests/faults/control_*.patch`` break every
new or changed statement of the RTL patch except the reset values of the per-block copies. Each
turns the ``control`` run from pass to fail, by hand and in sign-off's ``faults`` check (27 of 27,
run control_bench). Those reset values have
no fault, because every copy is loaded as its block enters, before any update reads it. The 1.1
bench's own figures are in run control_bench.

The bench results come from ``signoff run`` with ``--only lock,design,bench,coverage,mutants``
(run bench).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Bench
     - 18 of 18 items pass (all twelve runs)
   * - bench_samples_per_cycle
     - 1.5
   * - bench_block_latency_cycles
     - 187
   * - Mutants
     - 30 of 30 over all modules and 20 of 20 in control logic
   * - Coverage
     - 99.77% of lines and 99.29% of branches. The three points left are saturations that no
       input reaches: the real part of the filter's product peaks below its limit, and the inverse
       twiddles' inputs stay below 16,400 in magnitude.

The project checks what the sign-off command does not measure with its own scripts. The results
below are on release 2.0's routed design at the fast grade (run release_2.0).

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Script
     - Checks
     - Result
   * - ``scripts/occ_sim.sh``
     - OCC zero-delay simulation of the routed netlist's OCCs, to the test section's rules
     - Pass, 300 seeded sessions, 538 captures per OCC, every pulse setting exact, dsp_clk at
       903.529 ps
   * - ``scripts/xcheck_sim.sh``
     - Four-state Icarus run, no unknown control output after each reset
     - Pass on the RTL and on the routed netlist. Before the reader's acknowledge had a reset, the
       routed netlist of release 1.0's run eco_signoff failed it (see Resets)
   * - ``scripts/scan_shift_sim.sh``
     - A shift through every chain of the routed netlist
     - Pass, 24 chains of 323 to 324 flops, 4 lock-up latches
   * - ``scripts/check_chains.tcl``
     - Chain count and balance, lock-up latches at domain changes, no chain ending on a
       synchronizer's first stage
     - Pass
   * - ``scripts/check_floorplan.tcl``
     - Utilization over the L core, keep-outs, macro places, pin sides, scan flops and clock gates
       on scan_en, supplies (in CI, on the placed database)
     - Pass
   * - ``scripts/check_layout.tcl``
     - Utilization over the L core, SLVT share, chain balance and non-scan flops of the routed
       database
     - Pass, 56.3% of the L core, SLVT 20.8% of cells
   * - ``scripts/clock_insertion.tcl``
     - Insertion and skew per domain, with the SPEF
     - Pass, dsp_clk 304.5 ps and 48.7 ps of skew at most
   * - ``scripts/scan_enable_timing.tcl``
     - scan_en's fall from the pin to every scan enable at SS with the SPEF, in capture mode with
       scan_en free, against two cycles of the enable's clock or a scan_clk period
     - Pass at 903.529 ps, latest fall 637.4 ps on dsp_clk, 1,109.8 ps to spare (run
       scan_enable_timing, on the same database rebuilt)
   * - ``scripts/capture_timing.tcl``
     - Capture-mode timing of every dsp_clk and in_clk path against the functional period, with
       the SPEF at SS and FF
     - Pass at 903.529 ps, dsp_clk +21.2 ps setup and +3.1 ps hold, in_clk +267.3 ps and +3.3 ps

RTL freeze
----------

Release 2.0's RTL is frozen as of commit 42b227d, the last change to rtl/, after its first full
pass at the fast grade: run release_2.0 built the layout from it at 903.529 ps and signed it off in
both configurations with the locked bench (SIGNOFF PASS at the mission's grade; at the fast grade
every check passes but those that stop on the bench's workload runs, whose source cannot reach
1.5 samples a cycle there). A later change needs a reason from a report, a review or a failing
test, and must pass the locked bench. The two RTL changes of release 2.0 were asked for by run
whatif_fast (the LMS error registered per FFE lane, and Booth multipliers, which are a synthesis
setting) and by review finding F1 (the admission model's re-alignment, run adm_bench).

Release 1.0's freeze, for the record:

The RTL is frozen as of commit 3d76268. A later change needs a reason from a report, a review or a
failing test. The full pass asked for one, the reset of the reader's acknowledge (see Resets),
after the four-state run of the routed netlist failed in run eco_signoff. Before it the last RTL
changes were those of the re-pipelined IFFT twiddles and filter products (run
placement_ifft_pipelined).
