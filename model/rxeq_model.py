"""Bit-exact reference model of rxeq_slice; run `python3 -m model.rxeq_model` for the self-test."""

import math
import sys

POINTS = 64
KEPT_FIRST = 6
KEPT_COUNT = POINTS - KEPT_FIRST
COEF_ONE = 512


# fixed-point helpers

def rshift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev5(value):
    return bitrev(value, 5)


def bitrev6(value):
    return bitrev(value, 6)


def to_signed(value, bits):
    return wrap(value, bits)


# twiddles

def twiddle(group, exponent):
    angle = 2.0 * math.pi * exponent / group
    return (math.floor(1024.0 * math.cos(angle) + 0.5),
            math.floor(-1024.0 * math.sin(angle) + 0.5))


def twf(z, group, exponent):
    wr, wi = twiddle(group, exponent)
    zr, zi = z
    return (rshift(zr * wr - zi * wi, 11), rshift(zr * wi + zi * wr, 11))


def twi(z, group, exponent):
    wr, wi = twiddle(group, exponent)
    zr, zi = z
    return (sat(rshift(zr * wr + zi * wi, 10), 16), sat(rshift(zi * wr - zr * wi, 10), 16))


def _add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def _minus_j(z):
    return (z[1], -z[0])


def _plus_j(z):
    return (-z[1], z[0])


def _half(z):
    return (rshift(z[0], 1), rshift(z[1], 1))


def _check_range(values, bits, where):
    limit = 1 << (bits - 1)
    for re, im in values:
        if not (-limit <= re < limit and -limit <= im < limit):
            raise OverflowError("%s exceeds %d bits: (%d, %d)" % (where, bits, re, im))


# forward transform

def _extremes(values):
    components = [part for value in values for part in value]
    return (min(components), max(components))


def fft64(samples, stage_peaks=None):
    """Radix-2^2 DIF FFT; position p holds X[bitrev6(p)] / 4 (stage_peaks collects each step's (min, max))."""
    x = [(int(re), int(im)) for re, im in samples]
    if len(x) != POINTS:
        raise ValueError("fft64 needs 64 samples")
    _check_range(x, 10, "FFT input")

    def record():
        if stage_peaks is not None:
            stage_peaks.append(_extremes(x))

    for stage in range(3):
        group = POINTS >> (2 * stage)
        half = group // 2
        quarter = group // 4

        # BF2I
        for base in range(0, POINTS, group):
            for n in range(half):
                a = x[base + n]
                b = x[base + n + half]
                x[base + n] = _add(a, b)
                x[base + n + half] = _sub(a, b)
        record()

        # BF2II
        for base in range(0, POINTS, group):
            for h in range(2):
                start = base + h * half
                for n in range(quarter):
                    a = x[start + n]
                    b = x[start + n + quarter]
                    if h:
                        b = _minus_j(b)
                    x[start + n] = _add(a, b)
                    x[start + n + quarter] = _sub(a, b)
        record()

        # twiddles, also on exponent 0
        if stage < 2:
            for base in range(0, POINTS, group):
                for h in range(2):
                    for r in range(2):
                        for n in range(quarter):
                            position = base + h * half + r * quarter + n
                            x[position] = twf(x[position], group, n * (h + 2 * r))
            record()
    _check_range(x, 16, "FFT output")
    return x


def fft_stream(samples):
    """FFT output stream: cycle q carries (bin bitrev5(q), bin bitrev5(q) + 32)."""
    positions = fft64(samples)
    return [(positions[2 * q], positions[2 * q + 1]) for q in range(32)]


def fft_input_stream(samples):
    """FFT input stream: cycle n carries (x[n], x[n + 32])."""
    return [(samples[n], samples[n + 32]) for n in range(32)]


# dispersion filter

def complex_multiply_filter(x, h):
    xr, xi = x
    hr, hi = h
    return (sat(rshift(xr * hr - xi * hi, 9), 16), sat(rshift(xr * hi + xi * hr, 9), 16))


def cd_filter(x_positions, h_bins):
    """Filter in position order: Y[p] = X[p] * H[bitrev6(p)] / 512."""
    return [complex_multiply_filter(x_positions[p], h_bins[bitrev6(p)]) for p in range(POINTS)]


# coefficient SRAM words

def coefficient_bins(word_index):
    low = bitrev5(word_index)
    return (low, low + 32)


def coefficient_word_of_bin(k):
    """(word, half) holding bin k; half 1 is bits [43:22]."""
    return bitrev5(k & 31), k >> 5


def pack_coefficient(h):
    re, im = h
    return ((im & 0x7FF) << 11) | (re & 0x7FF)


def unpack_coefficient(field):
    return (to_signed(field & 0x7FF, 11), to_signed((field >> 11) & 0x7FF, 11))


def coefficient_word(h_bins, word_index):
    """46-bit coefficient SRAM word: bins bitrev5(w) in [21:0] and bitrev5(w) + 32 in [43:22]."""
    low, high = coefficient_bins(word_index)
    return (pack_coefficient(h_bins[high]) << 22) | pack_coefficient(h_bins[low])


def coefficient_register(h):
    """COEF[k] register value: [10:0] re, [26:16] im, each sign-extended to 16 bits."""
    re, im = h
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def coefficient_from_register(value):
    return (to_signed(value & 0x7FF, 11), to_signed((value >> 16) & 0x7FF, 11))


# inverse transform

def ifft64(y_positions):
    """Mirror DIT IFFT from position order to natural order, y = ifft(Y)."""
    x = [(int(re), int(im)) for re, im in y_positions]
    if len(x) != POINTS:
        raise ValueError("ifft64 needs 64 positions")
    _check_range(x, 16, "IFFT input")
    for stage in (2, 1, 0):
        group = POINTS >> (2 * stage)
        half = group // 2
        quarter = group // 4
        for base in range(0, POINTS, group):
            if stage < 2:
                for h in range(2):
                    for r in range(2):
                        for n in range(quarter):
                            position = base + h * half + r * quarter + n
                            x[position] = twi(x[position], group, n * (h + 2 * r))
            for h in range(2):
                start = base + h * half
                for n in range(quarter):
                    a = x[start + n]
                    b = x[start + n + quarter]
                    total = _half(_add(a, b))
                    difference = _half(_sub(a, b))
                    if h:
                        difference = _plus_j(difference)
                    x[start + n] = total
                    x[start + n + quarter] = difference
            for n in range(half):
                a = x[base + n]
                b = x[base + n + half]
                x[base + n] = _half(_add(a, b))
                x[base + n + half] = _half(_sub(a, b))
    # a halved butterfly reaches +32768 in one corner, so the stages carry 17 bits
    _check_range(x, 17, "IFFT output")
    return x


def kept_samples(y):
    """Equalizer inputs of one block: sat8 of the real parts of y[6..63]."""
    return [sat(y[n][0], 8) for n in range(KEPT_FIRST, POINTS)]


def ifft_stream(y):
    """IFFT output stream: cycle c carries kept samples 2c and 2c + 1."""
    kept = kept_samples(y)
    return [(kept[2 * c], kept[2 * c + 1]) for c in range(KEPT_COUNT // 2)]


def transform_block(samples, h_bins):
    """One block through FFT, filter and IFFT; returns the 58 kept samples."""
    return kept_samples(ifft64(cd_filter(fft64(samples), h_bins)))


# input framing

BEATS_PER_BLOCK = 16
SAMPLES_PER_BEAT = 4


def pack_sample(sample):
    """20-bit sample word {Q[9:0], I[9:0]}."""
    re, im = sample
    return ((im & 0x3FF) << 10) | (re & 0x3FF)


def unpack_sample(word):
    return (to_signed(word & 0x3FF, 10), to_signed((word >> 10) & 0x3FF, 10))


def pack_beat(samples):
    data = 0
    for m, sample in enumerate(samples):
        data |= pack_sample(sample) << (20 * m)
    return data


def block_beats(samples):
    """The 16 beats (in_last, in_data) of one 64-sample block."""
    return [(int(b == BEATS_PER_BLOCK - 1), pack_beat(samples[SAMPLES_PER_BEAT * b:SAMPLES_PER_BEAT * (b + 1)]))
            for b in range(BEATS_PER_BLOCK)]


class InputFramer:
    """Splits accepted beats into blocks by the in_last rule; frame_errors counts discarded blocks."""

    def __init__(self):
        self.beats = []
        self.dropping = False
        self.frame_errors = 0

    def beat(self, last, data):
        """Returns the 64 samples of a completed block, else None."""
        if self.dropping:
            if last:
                self.dropping = False
            return None
        self.beats.append(data)
        if len(self.beats) == BEATS_PER_BLOCK and not last:
            self.beats = []
            self.dropping = True
            self.frame_errors += 1
            return None
        if not last:
            return None
        beats, self.beats = self.beats, []
        if len(beats) < BEATS_PER_BLOCK:
            self.frame_errors += 1
            return None
        return [unpack_sample((data >> (20 * m)) & 0xFFFFF) for data in beats for m in range(SAMPLES_PER_BEAT)]


# equalizers
# L. N. Binh, "Digital Processing: Optical Transmission and Coherent Receiving Techniques",
# section 6.2.1 Linear Equalization (6.2.1.6 for the MSE form of the FFE's LMS) and
# section 6.2.2 Nonlinear Equalizer or DFEs for the feedback taps

FFE_TAPS = 7
DFE_TAPS = 2
SYMBOLS_PER_BLOCK = 26
WARM_UP_SYMBOLS = 2
SENT_PER_BLOCK = SYMBOLS_PER_BLOCK - WARM_UP_SYMBOLS
LMS_DELAY = 16
FFE_ACCUMULATOR_BITS = 20
DFE_ACCUMULATOR_BITS = 18
ACCUMULATOR_SHIFT = 8
FFE_RESET_TAPS = (0, 0, 0, 512, 0, 0, 0)


class Equalizer:
    """FFE, DFE and slicer with delayed LMS; taps read back as c(j) for the next symbol j to enter (trace: list to log symbols).

    ffe_adapt, dfe_adapt, ffe_step and dfe_step are the CONTROL register. Each block takes its own copy
    (block_control) as it starts, and every update keeps the copy of the block that built it.
    """

    def __init__(self):
        self.ffe_accumulators = [tap << ACCUMULATOR_SHIFT for tap in FFE_RESET_TAPS]
        self.dfe_accumulators = [0, 0]
        self.ffe_adapt = False
        self.dfe_adapt = False
        self.ffe_step = 11
        self.dfe_step = 11
        self.block_control = (False, False, 11, 11)
        self.symbol_index = 0
        self.updates = {}
        self.trace = None

    def ffe_taps(self):
        return [accumulator >> ACCUMULATOR_SHIFT for accumulator in self.ffe_accumulators]

    def dfe_taps(self):
        return [accumulator >> ACCUMULATOR_SHIFT for accumulator in self.dfe_accumulators]

    def write_ffe_tap(self, index, value):
        self.ffe_accumulators[index] = to_signed(value & 0xFFF, 12) << ACCUMULATOR_SHIFT

    def write_dfe_tap(self, index, value):
        self.dfe_accumulators[index] = to_signed(value & 0x3FF, 10) << ACCUMULATOR_SHIFT

    def _apply_update(self, source):
        """Update of symbol source, applied only if adaptation is on for its own block and this one (m_F, m_B)."""
        if source not in self.updates:
            return
        ffe_update, dfe_update, source_ffe_adapt, source_dfe_adapt = self.updates.pop(source)
        ffe_adapt, dfe_adapt = self.block_control[:2]
        if source_ffe_adapt and ffe_adapt:
            self.ffe_accumulators = [sat(accumulator + update, FFE_ACCUMULATOR_BITS)
                                     for accumulator, update in zip(self.ffe_accumulators, ffe_update)]
        if source_dfe_adapt and dfe_adapt:
            self.dfe_accumulators = [sat(accumulator - update, DFE_ACCUMULATOR_BITS)
                                     for accumulator, update in zip(self.dfe_accumulators, dfe_update)]

    def symbol(self, window, level_1, level_2, sent):
        """One symbol from 7 kept samples and the two previous levels; returns (sym, reliability, level)."""
        c = self.ffe_taps()
        b = self.dfe_taps()
        z = wrap(rshift(sum(tap * sample for tap, sample in zip(c, window)), 7), 10)
        v = wrap(z - b[0] * level_1 - b[1] * level_2, 10)
        sym = (v + 512) >> 8
        level = 2 * sym - 3
        error = 128 * level - v
        reliability = min(63, (128 - abs(error)) >> 1)
        if self.trace is not None:
            self.trace.append({"index": self.symbol_index, "ffe_taps": c, "dfe_taps": b, "z": z, "v": v,
                               "symbol": sym, "error": error, "reliability": reliability, "sent": sent})

        # LMS terms of sent symbols, applied D symbols later with this block's steps and adapt bits
        if sent:
            ffe_adapt, dfe_adapt, ffe_step, dfe_step = self.block_control
            self.updates[self.symbol_index] = (
                [rshift(error * sample, ffe_step) for sample in window],
                [rshift(error * level_1, dfe_step), rshift(error * level_2, dfe_step)],
                ffe_adapt, dfe_adapt)
        self.symbol_index += 1
        self._apply_update(self.symbol_index - LMS_DELAY)
        return sym, reliability, level

    def block(self, kept):
        """Decisions (symbol, reliability, last) of the 24 sent symbols of one block."""
        if len(kept) != KEPT_COUNT:
            raise ValueError("a block has 58 kept samples")

        # CONTROL as the block's first kept pair enters the FFE
        self.block_control = (self.ffe_adapt, self.dfe_adapt, self.ffe_step, self.dfe_step)
        decisions = []
        level_1 = level_2 = 0
        for k in range(SYMBOLS_PER_BLOCK):
            sent = k >= WARM_UP_SYMBOLS
            sym, reliability, level = self.symbol(kept[2 * k:2 * k + FFE_TAPS], level_1, level_2, sent)
            level_2, level_1 = level_1, level
            if sent:
                decisions.append((sym, reliability, int(k == SYMBOLS_PER_BLOCK - 1)))
        return decisions


# snapshot of equalizer inputs

SNAPSHOT_WORDS = 256
SNAPSHOT_SAMPLES = 4 * SNAPSHOT_WORDS


class Snapshot:
    def __init__(self):
        self.busy = False
        self.done = False
        self.samples = []
        self.words = [None] * SNAPSHOT_WORDS

    def arm(self):
        self.busy = True
        self.done = False
        self.samples = []

    def block(self, kept):
        if not self.busy:
            return
        self.samples.extend(kept[:SNAPSHOT_SAMPLES - len(self.samples)])
        for w in range(len(self.samples) // 4):
            self.words[w] = sum((self.samples[4 * w + i] & 0xFF) << (8 * i) for i in range(4))
        if len(self.samples) == SNAPSHOT_SAMPLES:
            self.busy = False
            self.done = True


# register view

ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_BANK_SWAP = 0x00C
ADDRESS_SNAP_CTRL = 0x010
ADDRESS_BLOCK_COUNT = 0x014
ADDRESS_FRAME_ERRORS = 0x018
ADDRESS_FFE_TAP = 0x020
ADDRESS_DFE_TAP = 0x040
ADDRESS_COEF = 0x100
ADDRESS_SNAP = 0x400
ID_VALUE = 0x52584551
CONTROL_RESET = 0x0000BB00
OKAY = 0
SLVERR = 2


def control_value(ffe_adapt, dfe_adapt, ffe_step, dfe_step):
    return int(ffe_adapt) | (int(dfe_adapt) << 1) | ((ffe_step & 15) << 8) | ((dfe_step & 15) << 12)


class Slice:
    """Whole-slice behaviour at block level: registers, framing, transforms, equalizers, snapshot."""

    def __init__(self):
        self.framer = InputFramer()
        self.equalizer = Equalizer()
        self.snapshot = Snapshot()
        self.banks = [[None] * POINTS, [None] * POINTS]
        self.active_bank = 0
        self.block_count = 0
        self.frame_error_base = 0
        self.decisions = []
        self.kept_blocks = []

    @property
    def frame_errors(self):
        return min(0xFFFFFFFF, self.framer.frame_errors - self.frame_error_base)

    def control(self):
        eq = self.equalizer
        return control_value(eq.ffe_adapt, eq.dfe_adapt, eq.ffe_step, eq.dfe_step)

    def write(self, address, data, strobe=0xF):
        """Register write; returns the B response."""
        eq = self.equalizer
        if strobe != 0xF:
            return SLVERR
        if address == ADDRESS_CONTROL:
            eq.ffe_adapt = bool(data & 1)
            eq.dfe_adapt = bool(data & 2)
            eq.ffe_step = (data >> 8) & 15
            eq.dfe_step = (data >> 12) & 15
        elif address == ADDRESS_BANK_SWAP:
            if data & 1:
                self.active_bank ^= 1
        elif address == ADDRESS_SNAP_CTRL:
            if data & 1:
                self.snapshot.arm()
        elif address == ADDRESS_BLOCK_COUNT:
            self.block_count = 0
        elif address == ADDRESS_FRAME_ERRORS:
            self.frame_error_base = self.framer.frame_errors
        elif ADDRESS_FFE_TAP <= address < ADDRESS_FFE_TAP + 4 * FFE_TAPS and address % 4 == 0:
            eq.write_ffe_tap((address - ADDRESS_FFE_TAP) // 4, data)
        elif address in (ADDRESS_DFE_TAP, ADDRESS_DFE_TAP + 4):
            eq.write_dfe_tap((address - ADDRESS_DFE_TAP) // 4, data)
        elif ADDRESS_COEF <= address < ADDRESS_COEF + 4 * POINTS and address % 4 == 0:
            self.banks[self.active_bank ^ 1][(address - ADDRESS_COEF) // 4] = coefficient_from_register(data)
        else:
            return SLVERR
        return OKAY

    def read(self, address):
        """Register read; returns (data, response)."""
        eq = self.equalizer
        if address == ADDRESS_ID:
            return ID_VALUE, OKAY
        if address == ADDRESS_CONTROL:
            return self.control(), OKAY
        if address == ADDRESS_STATUS:
            return self.active_bank | (int(self.snapshot.busy) << 1) | (int(self.snapshot.done) << 2), OKAY
        if address in (ADDRESS_BANK_SWAP, ADDRESS_SNAP_CTRL):
            return 0, OKAY
        if address == ADDRESS_BLOCK_COUNT:
            return self.block_count & 0xFFFFFFFF, OKAY
        if address == ADDRESS_FRAME_ERRORS:
            return self.frame_errors, OKAY
        if ADDRESS_FFE_TAP <= address < ADDRESS_FFE_TAP + 4 * FFE_TAPS and address % 4 == 0:
            return eq.ffe_taps()[(address - ADDRESS_FFE_TAP) // 4] & 0xFFFFFFFF, OKAY
        if address in (ADDRESS_DFE_TAP, ADDRESS_DFE_TAP + 4):
            return eq.dfe_taps()[(address - ADDRESS_DFE_TAP) // 4] & 0xFFFFFFFF, OKAY
        if ADDRESS_COEF <= address < ADDRESS_COEF + 4 * POINTS and address % 4 == 0:
            value = self.banks[self.active_bank ^ 1][(address - ADDRESS_COEF) // 4]
            return (None if value is None else coefficient_register(value)), OKAY
        if ADDRESS_SNAP <= address < ADDRESS_SNAP + 4 * SNAPSHOT_WORDS and address % 4 == 0:
            if self.snapshot.busy:
                return 0, SLVERR
            return self.snapshot.words[(address - ADDRESS_SNAP) // 4], OKAY
        return 0, SLVERR

    def tap_registers(self):
        """The 9 tap registers as read: FFE_TAP[0..6], DFE_TAP1, DFE_TAP2."""
        addresses = [ADDRESS_FFE_TAP + 4 * i for i in range(FFE_TAPS)] + [ADDRESS_DFE_TAP, ADDRESS_DFE_TAP + 4]
        return [self.read(address)[0] for address in addresses]

    def beat(self, last, data):
        """One accepted input beat; returns the decisions of a block it completes."""
        samples = self.framer.beat(last, data)
        if samples is None:
            return []
        h_bins = self.banks[self.active_bank]
        if any(h is None for h in h_bins):
            raise ValueError("block filtered with an unloaded coefficient bank")
        kept = transform_block(samples, h_bins)
        self.kept_blocks.append(kept)
        self.snapshot.block(kept)
        decisions = self.equalizer.block(kept)
        self.decisions.extend(decisions)
        self.block_count += 1
        return decisions


def run_slice(writes, beats):
    """From reset: register writes, then input beats; returns the Slice with decisions, taps and snapshot."""
    slice_model = Slice()
    for address, data in writes:
        if slice_model.write(address, data) != OKAY:
            raise ValueError("setup write to 0x%03x refused" % address)
    for last, data in beats:
        slice_model.beat(last, data)
    return slice_model


# self-test

def _self_test():
    import random
    import numpy

    rng = random.Random(20240611)
    failures = []

    def check(name, error, limit):
        status = "ok" if error <= limit else "FAIL"
        print("%-44s error %6.2f (limit %g) %s" % (name, error, limit, status))
        if error > limit:
            failures.append(name)

    # twiddle table against its definition
    worst = 0.0
    for group in (16, 64):
        for exponent in range(3 * (group // 4)):
            wr, wi = twiddle(group, exponent)
            exact = 1024.0 * complex(math.cos(2 * math.pi * exponent / group),
                                     -math.sin(2 * math.pi * exponent / group))
            worst = max(worst, abs(wr - exact.real), abs(wi - exact.imag))
    check("twiddle rounding", worst, 0.5)

    # corner and random inputs
    blocks = []
    for corner in range(4):
        blocks.append([(511 if corner & 1 else -512, 511 if corner & 2 else -512)] * POINTS)
    for tone in (1, 5, 31, 32):
        blocks.append([(sat(round(511.5 * math.cos(2 * math.pi * tone * n / POINTS)), 10),
                        sat(round(511.5 * math.sin(2 * math.pi * tone * n / POINTS)), 10))
                       for n in range(POINTS)])
    for _ in range(200):
        blocks.append([(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(POINTS)])

    # forward transform against numpy
    worst = 0.0
    for block in blocks:
        positions = fft64(block)
        reference = numpy.fft.fft(numpy.array([complex(*v) for v in block])) / 4
        for p in range(POINTS):
            expected = reference[bitrev6(p)]
            worst = max(worst, abs(positions[p][0] - expected.real), abs(positions[p][1] - expected.imag))
    check("fft64 against numpy.fft.fft / 4", worst, 8)

    # word growth per step against the stated bounds
    bounds = [(-1024, 1023), (-2048, 2047), (-1450, 1450), (-4096, 4095), (-8192, 8191),
              (-4104, 4104), (-16384, 16383), (-32768, 32767)]
    excess = 0
    for block in blocks:
        peaks = []
        fft64(block, peaks)
        for (low, high), (bound_low, bound_high) in zip(peaks, bounds):
            excess = max(excess, bound_low - low, high - bound_high)
    check("fft64 step peaks within bounds", excess, 0)

    # output stream order
    stream = fft_stream(blocks[-1])
    positions = fft64(blocks[-1])
    order_ok = all(stream[q][0] == positions[2 * q] and stream[q][1] == positions[2 * q + 1]
                   and bitrev6(2 * q) == bitrev5(q) and bitrev6(2 * q + 1) == bitrev5(q) + 32
                   for q in range(32))
    check("fft_stream bin order", 0 if order_ok else 1, 0)

    # inverse transform against numpy, magnitudes below full scale so no twiddle saturates
    worst = 0.0
    for _ in range(200):
        spectrum = [(rng.randint(-23170, 23170), rng.randint(-23170, 23170)) for _ in range(POINTS)]
        natural = numpy.zeros(POINTS, complex)
        for p in range(POINTS):
            natural[bitrev6(p)] = complex(*spectrum[p])
        reference = numpy.fft.ifft(natural)
        y = ifft64(spectrum)
        for n in range(POINTS):
            worst = max(worst, abs(y[n][0] - reference[n].real), abs(y[n][1] - reference[n].imag))
    check("ifft64 against numpy.fft.ifft", worst, 5)

    # coefficient word packing
    bins = [(rng.randint(-1024, 1023), rng.randint(-1024, 1023)) for _ in range(POINTS)]
    packing_ok = True
    for w in range(32):
        word = coefficient_word(bins, w)
        low, high = coefficient_bins(w)
        packing_ok &= unpack_coefficient(word & 0x3FFFFF) == bins[low]
        packing_ok &= unpack_coefficient((word >> 22) & 0x3FFFFF) == bins[high]
        packing_ok &= word >> 44 == 0
    for k in range(POINTS):
        w, half = coefficient_word_of_bin(k)
        packing_ok &= coefficient_bins(w)[half] == k
        packing_ok &= coefficient_from_register(coefficient_register(bins[k])) == bins[k]
    check("coefficient word and register packing", 0 if packing_ok else 1, 0)

    # filter chain against a direct circular convolution / 4
    worst = 0.0
    for trial in range(100):
        taps = [complex(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6)) for _ in range(7)]
        taps[3] += 1.0
        response = numpy.zeros(POINTS, complex)
        response[:7] = taps
        transfer = numpy.fft.fft(response)
        scale = min(1.0, 1023.0 / (COEF_ONE * numpy.max(numpy.abs(numpy.concatenate(
            (transfer.real, transfer.imag))))))
        h_bins = [(int(round(COEF_ONE * scale * v.real)), int(round(COEF_ONE * scale * v.imag)))
                  for v in transfer]
        quantized = numpy.fft.ifft(numpy.array([complex(*v) for v in h_bins])) / COEF_ONE
        amplitude = 511 if trial < 50 else 200
        block = [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
                 for _ in range(POINTS)]
        signal = numpy.array([complex(*v) for v in block])
        direct = numpy.array([sum(signal[(n - t) % POINTS] * quantized[t] for t in range(POINTS))
                              for n in range(POINTS)]) / 4
        y = ifft64(cd_filter(fft64(block), h_bins))
        for n in range(POINTS):
            worst = max(worst, abs(y[n][0] - direct[n].real), abs(y[n][1] - direct[n].imag))
        kept = kept_samples(y)
        expected = [sat(y[n][0], 8) for n in range(6, POINTS)]
        if kept != expected or len(kept) != KEPT_COUNT:
            failures.append("kept_samples")
    check("ifft64(cd_filter(fft64)) against conv / 4", worst, 4)

    # in_last rule
    framer = InputFramer()
    block = blocks[-1]
    pattern = ([0] * 15 + [1]) + ([0] * 9 + [1]) + ([0] * 19 + [1]) + [1] + ([0] * 16 + [1]) + ([0] * 15 + [1])
    beats = [(last, pack_beat(block[4 * (b % 16):4 * (b % 16) + 4])) for b, last in enumerate(pattern)]
    completed = [framer.beat(last, data) for last, data in beats]
    completed = [samples for samples in completed if samples is not None]
    framing_ok = len(completed) == 2 and framer.frame_errors == 4
    framing_ok &= all(samples == block for samples in completed) and block_beats(block)[15][0] == 1
    check("in_last rule and beat packing", 0 if framing_ok else 1, 0)

    # LMS delay: the first sent symbol (j = 2) first changes the taps of symbol j = 18
    equalizer = Equalizer()
    equalizer.ffe_adapt = equalizer.dfe_adapt = True
    equalizer.ffe_step = equalizer.dfe_step = 0
    equalizer.write_dfe_tap(0, 20)
    equalizer.trace = []
    kept = [rng.randint(-100, 100) for _ in range(KEPT_COUNT)]
    equalizer.block(kept)
    equalizer.block(kept)
    taps = [(entry["ffe_taps"], entry["dfe_taps"]) for entry in equalizer.trace]
    first_change = next(j for j in range(1, len(taps)) if taps[j] != taps[0])
    check("LMS delay of 16 symbols", abs(first_change - (WARM_UP_SYMBOLS + LMS_DELAY)), 0)

    # per-block CONTROL: block 1's last 15 updates land in block 2 with block 1's step, and only
    # when both blocks adapt
    def two_blocks(first, second, tap_write=None):
        equalizer = Equalizer()
        equalizer.write_dfe_tap(0, 20)
        equalizer.ffe_adapt, equalizer.dfe_adapt, equalizer.ffe_step, equalizer.dfe_step = first
        equalizer.trace = []
        equalizer.block(kept)
        equalizer.ffe_adapt, equalizer.dfe_adapt, equalizer.ffe_step, equalizer.dfe_step = second
        if tap_write is not None:
            equalizer.write_ffe_tap(3, tap_write)
        written = (equalizer.ffe_taps(), equalizer.dfe_taps())
        equalizer.block(kept)
        return equalizer, written

    last_borrowed = SYMBOLS_PER_BLOCK + LMS_DELAY + 1
    mixed, _ = two_blocks((True, True, 2, 3), (True, True, 9, 9))
    same, _ = two_blocks((True, True, 2, 3), (True, True, 2, 3))
    other, _ = two_blocks((True, True, 9, 9), (True, True, 9, 9))
    taps_of = lambda equalizer: [(e["ffe_taps"], e["dfe_taps"]) for e in equalizer.trace[:last_borrowed + 1]]
    step_ok = taps_of(mixed) == taps_of(same) and taps_of(mixed) != taps_of(other)
    check("update keeps its source block's step", 0 if step_ok else 1, 0)
    held, written = two_blocks((True, True, 2, 3), (False, False, 2, 3), tap_write=0x200)
    moved, _ = two_blocks((True, True, 2, 3), (True, False, 2, 3), tap_write=0x200)
    adapt_ok = (held.ffe_taps(), held.dfe_taps()) == written and moved.ffe_taps() != written[0]
    adapt_ok &= moved.dfe_taps() == written[1]
    check("update lands only where both blocks adapt", 0 if adapt_ok else 1, 0)

    # snapshot packing
    snapshot = Snapshot()
    snapshot.arm()
    for block in range(18):
        snapshot.block([(block * KEPT_COUNT + n) % 256 - 128 for n in range(KEPT_COUNT)])
    packing_ok = snapshot.done and not snapshot.busy
    packing_ok &= snapshot.words[1] == sum(((4 + i) % 256 - 128 & 0xFF) << (8 * i) for i in range(4))
    check("snapshot of 1,024 samples", 0 if packing_ok else 1, 0)

    if failures:
        print("self-test FAILED: " + ", ".join(failures))
        return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(_self_test())
