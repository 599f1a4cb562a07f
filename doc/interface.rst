Interface
=========

This is what ``rxeq_slice`` shows at its ports and registers. Blocks of field samples enter on the
input stream, decisions leave on the decision stream, and software reaches coefficients, taps,
counters and the snapshot through AXI4-Lite. The arithmetic behind the decisions is in the
specification. Port budgets and clock relations for the chip are in the integration notes.

Ports
-----

All inputs are sampled and all outputs change on the rising edge of the named clock.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - dsp_clk
     - in
     - 1
     -
     - Datapath clock, 1,062.5 MHz
   * - dsp_rst_n
     - in
     - 1
     - async
     - dsp domain reset, active low
   * - in_clk
     - in
     - 1
     -
     - Input stream clock, 625 MHz, asynchronous to dsp_clk
   * - in_rst_n
     - in
     - 1
     - async
     - in domain reset, active low
   * - in_valid
     - in
     - 1
     - in_clk
     - A beat is offered
   * - in_ready
     - out
     - 1
     - in_clk
     - The slice takes the beat at this edge if in_valid is high
   * - in_data
     - in
     - 80
     - in_clk
     - Four samples, x[4b + m] in bits 20m + 19 : 20m, each {Q[9:0], I[9:0]} signed
   * - in_last
     - in
     - 1
     - in_clk
     - Last beat of a block
   * - dec_valid
     - out
     - 1
     - dsp_clk
     - A decision is present
   * - dec_symbol
     - out
     - 2
     - dsp_clk
     - PAM4 symbol, 0 to 3 for the levels -3, -1, +1, +3
   * - dec_reliability
     - out
     - 6
     - dsp_clk
     - 0 (least) to 63
   * - dec_last
     - out
     - 1
     - dsp_clk
     - Last decision of a block
   * - cfg_clk
     - in
     - 1
     -
     - AXI clock, dsp_clk divided by two, rising edges aligned
   * - cfg_rst_n
     - in
     - 1
     - async
     - cfg domain reset, active low
   * - cfg_awvalid, cfg_awready, cfg_awaddr
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - Write address channel, byte address
   * - cfg_wvalid, cfg_wready, cfg_wdata, cfg_wstrb
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - Write data channel
   * - cfg_bvalid, cfg_bready, cfg_bresp
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - Write response channel
   * - cfg_arvalid, cfg_arready, cfg_araddr
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - Read address channel
   * - cfg_rvalid, cfg_rready, cfg_rdata, cfg_rresp
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - Read data channel
   * - scan_clk
     - in
     - 1
     -
     - Test clock, 100 MHz
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable, low in func
   * - scan_mode
     - in
     - 1
     - static
     - Test mode, low in func, still through a test session
   * - scan_in
     - in
     - 24
     - scan_clk
     - Chain inputs, unused in func
   * - scan_out
     - out
     - 24
     - scan_clk
     - Chain outputs. They carry no meaning in func.
   * - scan_pulses_dsp, scan_pulses_in
     - in
     - 2, 2
     - static
     - Capture pulses of each OCC, 0 to 2 (3 gives 2)

The AXI interface has no AWPROT or ARPROT. Every output comes from a register, except that the
ready outputs (in_ready, cfg_awready, cfg_wready, cfg_arready), cfg_bvalid and cfg_rvalid are also
ANDed with their domain's registered reset, so in func every output still changes only on a clock
edge. In scan_mode the reset synchronizers are bypassed, so these six outputs are
combinational from the reset pins. In the RTL scan_out is tied low until the chains are stitched.

Input stream
------------

A beat transfers at a rising in_clk edge at which in_valid and in_ready are both high. The source
must not wait for in_ready before raising in_valid, and once in_valid is high it holds in_valid,
in_data and in_last until the transfer. in_ready may fall without a transfer.

A block is exactly 16 beats and in_last ends it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beats
     - Outcome
   * - 16 beats, in_last on the 16th
     - The block is processed.
   * - in_last on beat 1 to 15
     - The block is discarded and FRAME_ERRORS counts one. The next beat starts a block.
   * - 16th beat without in_last
     - The block is discarded and FRAME_ERRORS counts one. Beats are taken and dropped up to and
       including the next beat with in_last, and the beat after it starts a block.

in_ready rises for a block's first beat only when the block's first read is certain to start
within 45 dsp_clk cycles of that beat (49 where the in_clk period is below 1.7 dsp_clk periods).
Once a first beat has been taken, in_ready stays high for the rest of the block and for any dropped
beats, unless a reset intervenes. A source that is always ready gets one block every 32 dsp_clk
cycles on average, which is 1.5 new samples per dsp_clk cycle. The source may pause between blocks
freely.

Decision stream
---------------

Each processed block gives 24 decisions on 24 consecutive dsp_clk cycles, with dec_last on the
24th. Blocks leave in the order they arrived. Between blocks dec_valid is low and dec_symbol,
dec_reliability and dec_last are 0. The stream has no ready, because the reassembly schedule is
fixed.

A block's dec_last leaves at most 208 dsp_clk cycles after its first beat was taken, provided its
16 beats were sent back to back. A block with a pause inside it is still processed in order but is
not held to this bound, and no other block is delayed by it. The values of dec_symbol and
dec_reliability are those of the specification's equalizer arithmetic, which the reference model
computes.

AXI4-Lite
---------

Each of cfg_awready, cfg_wready and cfg_arready is high whenever its channel can take a transfer,
without waiting for the valid. The slave holds one write and one read.

* AW and W are taken independently, in either order or together. cfg_awready falls after the AW
  transfer and cfg_wready after the W transfer, and both are high again from the cycle after the B
  transfer.
* cfg_arready falls after the AR transfer and is high again from the cycle after the R transfer.
* Requests are served one at a time in the order taken, and a read taken at the same edge as a
  write's later half goes first. A request is issued at the cfg_clk edge that takes it (for a
  write, the edge that takes its later half), or, while the other channel's request is being
  served, at the edge at which that one is answered.
* The register file takes a request at the first dsp_clk edge after the cfg_clk edge at which it
  is issued. For a write that edge is called edge W below.
* The response (cfg_bvalid or cfg_rvalid) rises at the second cfg_clk edge after the edge at which
  its request is issued, and at the third for a COEF read, a COEF write with cfg_wstrb = 1111 and a
  SNAP[w] read. A refused write (SLVERR) is answered at the second. A BANK_SWAP write with bit 0 = 1
  and cfg_wstrb = 1111 is answered at the second edge when no block is in the filter and at most 18
  edges after it is issued while blocks stream. cfg_bvalid then stays high until cfg_bready, and
  cfg_rvalid until cfg_rready.

cfg_bresp and cfg_rresp are OKAY (00) or SLVERR (10). A read answered with SLVERR returns data 0.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Request
     - Response
     - Effect
   * - Write with cfg_wstrb other than 1111
     - SLVERR
     - None
   * - Write to an RO register or an unmapped address
     - SLVERR
     - None
   * - Read of an unmapped address
     - SLVERR, data 0
     -
   * - Read of a WO register
     - OKAY, data 0
     -
   * - Read of SNAP[w] while the snapshot is busy
     - SLVERR, data 0
     -
   * - Any transfer open or accepted while the dsp domain is in reset, unless its response is
       already presented
     - SLVERR, data 0
     - See Resets

An address is unmapped if it is not in the map below or its two low bits are not zero. Write data
bits outside a register's fields are ignored, and they read as 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 17 42

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5258_4551
     - Constant
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_BB00
     - Adaptation and steps (steps 11, adaptation off)
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - Active bank, snapshot state
   * - 0x00C
     - BANK_SWAP
     - WO
     -
     - Bit 0 = 1 requests a swap. Bit 0 = 0 does nothing and gets OKAY.
   * - 0x010
     - SNAP_CTRL
     - WO
     -
     - Bit 0 = 1 arms the snapshot. Bit 0 = 0 does nothing.
   * - 0x014
     - BLOCK_COUNT
     - WC
     - 0
     - Blocks whose dec_last was sent, 32 bits, wrapping. A read leaves it unchanged, and any write
       clears it.
   * - 0x018
     - FRAME_ERRORS
     - WC
     - 0
     - Discarded input blocks, 32 bits, saturating at all ones. A block is counted within 5 dsp_clk
       cycles of the in_clk edge that takes its last beat (the early in_last or the 16th beat). A
       read leaves it unchanged, and any write clears it.
   * - 0x020 + 4i
     - FFE_TAP[i], i = 0 to 6
     - RW
     - 0x200 for i = 3, else 0
     - [11:0] tap c_i
   * - 0x040
     - DFE_TAP1
     - RW
     - 0
     - [9:0] tap b_1
   * - 0x044
     - DFE_TAP2
     - RW
     - 0
     - [9:0] tap b_2
   * - 0x100 + 4k
     - COEF[k], k = 0 to 63
     - RW
     - Not reset
     - Shadow bank, bin k: [10:0] re, [26:16] im
   * - 0x400 + 4w
     - SNAP[w], w = 0 to 255
     - RO
     - Not reset
     - Snapshot word w: kept sample 4w + i in bits 8i + 7 : 8i

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - 0
     - ffe_adapt
     - 1 adapts the FFE taps
   * - 1
     - dfe_adapt
     - 1 adapts the feedback taps
   * - 11:8
     - ffe_step
     - Right shift of the FFE update, 0 to 15 (0 means none)
   * - 15:12
     - dfe_step
     - Right shift of the feedback update, 0 to 15 (0 means none)

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - 0
     - active_bank
     - Coefficient bank the filter uses, 0 after reset
   * - 1
     - busy
     - The snapshot is armed or capturing
   * - 2
     - done
     - The snapshot has stored 1,024 samples since the last arm

Reads of FFE_TAP, DFE_TAP1, DFE_TAP2 and COEF return the current values sign-extended to 32 bits
(COEF: re in bits 15:0, im in bits 31:16). A tap read while adaptation runs returns the value in use
at that moment. A tap write takes effect at W + 1. A written FFE_TAP is used by every symbol whose
last sample pair enters the FFE at W + 1 or later, DFE_TAP1 by every symbol whose last pair enters
at W - 4 or later, and DFE_TAP2 by every symbol whose last pair enters at W - 3 or later.

CONTROL may be written at any time, also while blocks stream. A write takes effect in the register
at edge W, which follows the cfg_clk edge that takes its later half unless a read taken at or before
that edge is still being served (AXI4-Lite above), and a read returns the new value from that edge
on. The equalizers read CONTROL once per block, at the dsp_clk edge at which the block's first kept
pair enters the FFE (the edge that ends the cycle in which the IFFT presents it). That edge comes
37 dsp_clk cycles before the edge that presents the block's dec_last. Every symbol of the block is
equalized, sliced and adapted with the value read there. An LMS update keeps the step of the block
whose symbol built it, and it is applied only when the adapt bit is set both for that block and for
the block in which it lands, as the specification's LMS equations give.

A BANK_SWAP write with bit 0 = 1 is answered only once the swap has taken effect, at once when no
block is in the filter and otherwise between the current block and the next. Every COEF write
accepted after the answer goes to the new shadow bank. A COEF write changes its own coefficient and
no other. Both banks hold arbitrary
values after power-up, and software loads them.

An arm (SNAP_CTRL written with bit 0 = 1) acts at W + 1. Capture starts with the first block whose
first kept pair enters the FFE after W + 1 (a block entering at W + 1 is skipped) and takes 1,024
consecutive kept samples (all 58 of each block) across blocks. busy is set from the arm to the last
write. busy falls and done rises 19 dsp_clk cycles after the first kept pair of the capture's 18th
block enters the FFE, and done is cleared by the next arm. An arm while busy restarts the capture.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - A write and a read open together
     - Served one at a time (AXI4-Lite above). A read of the address being written returns the old
       value if it is taken at or before the edge that takes the write's later half, else the new
       one.
   * - A clearing write to BLOCK_COUNT or FRAME_ERRORS in the cycle of a counted event
     - The event is counted after the clear, and the counter reads 1.
   * - A tap write in the cycle of an LMS update of that tap
     - The written value holds and the update is lost.
   * - A COEF read open together with a BANK_SWAP write
     - The read returns the coefficient from the bank that was shadow before the swap if it is
       taken at or before the edge that takes the write's later half, else from the new shadow
       bank.
   * - A COEF access while the filter runs
     - No contention. AXI reaches only the shadow bank.
   * - A BANK_SWAP request while blocks stream back to back
     - The swap happens between two blocks, and no block mixes banks.
   * - A second BANK_SWAP after the first's answer
     - The banks swap back at the next boundary.
   * - An arm that acts at the edge at which a block's first kept pair enters the FFE
     - Capture starts with the next block.
   * - A CONTROL write that takes effect at the edge at which a block's first kept pair enters the
       FFE
     - The block uses the old value, and the new one applies from the next block on. No block
       uses two values.
   * - A tap write while adaptation is off and updates of an earlier block are still waiting
     - The waiting updates are dropped when the block in which they land has adaptation off, and
       the tap then keeps the written value.

Resets
------

Each reset pin is asynchronous and is synchronized on both edges. It must stay low for at least
16 ns (9 cfg_clk or 10 in_clk cycles), so that every crossing sees it, and the clocks must run
during reset. A domain is in reset from the second rising edge of its clock after its pin falls to
the second rising edge after the pin rises. No transfer completes at an edge at which the port's
own domain (in for the input stream, cfg for AXI) is in reset, and a dsp reset reaches both ports
as the table below gives. A transfer at the edge at which the domain enters reset completes
normally. A ready that is not held low for another reason is high again right after the edge at
which its domain leaves reset, so a request presented in the first cycle after that edge is taken
at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port or state
     - in_rst_n alone
     - dsp_rst_n alone
     - cfg_rst_n alone
   * - in_ready
     - Low while the in domain is in reset. After it leaves reset, in_ready stays low until the
       slot counts have been cleared on both sides (at most 30 ns after the later reset pin rises,
       and up to 32 dsp_clk cycles more while a block is still being read), and then follows the
       admission rule.
     - Falls within one dsp_clk and four in_clk cycles (7.4 ns) after the dsp domain enters reset.
       Beats taken before that are dropped. After the dsp reset ends, as for the in reset.
     - Not affected.
   * - Blocks
     - The block being written is lost. Complete blocks not yet read are discarded. A block already
       being read finishes and its decisions are sent. A block whose read would start just as the
       dsp side sees the reset is either read or discarded (free).
     - Every block in the slice is lost.
     - Not affected.
   * - dec_*
     - Continue for the block being read.
     - 0 from the first edge after the dsp domain enters reset (the third rising edge after the pin
       falls), possibly within a block and without dec_last. They are registers with a synchronous
       reset, so the decision that leaves at the edge of entry was complete before the reset. They
       resume with the first block taken after the reset.
     - Not affected.
   * - AXI
     - Not affected.
     - The readies fall after the first cfg_clk edge after the dsp_clk edge at which the dsp
       domain enters reset, and rise after the first cfg_clk edge after the dsp_clk edge at which
       it leaves reset. Every transfer open or accepted at that first edge ends with SLVERR, unless
       its response is already presented, which stands. A write with only one half accepted is
       answered once its other half has been taken after the readies rise.
     - The readies, cfg_bvalid and cfg_rvalid are low while the cfg domain is in reset. Every
       transfer in flight is lost, so the coefficient manager's AXI master must be reset with it.
   * - Registers
     - Not affected. FRAME_ERRORS counts one more if the source was mid-block (see below).
     - Every register returns to its reset value, and a CONTROL value that no block has read yet
       is lost. The first block after the reset uses CONTROL as written after the reset, else its
       reset value. The coefficient banks and the snapshot SRAM keep their contents.
     - Keep their values. Traffic continues.

A write answered with SLVERR because of a dsp reset may still have reached a coefficient bank. A
request that the register file had already taken when the cfg domain entered reset still completes
inside the slice (a coefficient write lands, a swap happens), but its response is lost, and software
must read back what it needs.

The source is not reset with the slice and may be in the middle of a block when in_ready rises
again. The slice takes the remainder as a new block, which the in_last rule then discards with one
frame error, and the next block is aligned.

Test ports
----------

In func scan_mode and scan_en are low, scan_in is ignored, and scan_out follows the last flop of
each chain. In shift (scan_mode and scan_en high) all domains run on scan_clk, and scan_in to
scan_out forms 24 chains. The scan flops have only a QN output, so the data inverts at every flop
and a chain's output polarity follows its length. In capture (scan_mode high, scan_en low) each OCC
gives the number of at-speed pulses on its scan_pulses port, and the cfg domain takes one scan_clk
pulse. While scan_mode is high each domain's reset follows its reset pin directly, so in_ready and
the AXI readies, cfg_bvalid and cfg_rvalid are low while their reset pin is low, with no clock edge
needed. Otherwise the functional outputs follow whatever the chains loaded and carry no meaning to
the slice's neighbours. Every domain is reset after test mode, the cfg domain before the first AXI
transfer. This and the other tester rules are in the specification's test section.
