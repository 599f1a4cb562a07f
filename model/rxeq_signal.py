"""Line signal and dispersion coefficients for the rxeq_slice test cases."""

import cmath
import math
import random

from model import rxeq_model as rx

# Figures typed in for standard single-mode fiber in the C band
SYMBOL_RATE = 25.5e9
SAMPLES_PER_SYMBOL = 2
SAMPLE_RATE = SYMBOL_RATE * SAMPLES_PER_SYMBOL
DISPERSION = 17e-6                      # 17 ps/nm/km in s/m^2
WAVELENGTH = 1550e-9
LIGHT_SPEED = 299792458.0
BETA2 = -DISPERSION * WAVELENGTH ** 2 / (2 * math.pi * LIGHT_SPEED)

FILTER_CENTER = 3
FFE_CENTER = 3
NEW_SAMPLES = 48
SLICES = 32

# Transmit pulse at half-symbol spacing from -T/2 to +3T (peak at 0). Its symbol-spaced
# post-cursors (0.45, 0.15, 0.03) are what the far end's precoder cancels.
PULSE_START = -1
PULSE = (0.15, 1.0, 0.75, 0.45, 0.25, 0.15, 0.07, 0.03)
PRECODER = (0.45, 0.15)
MODULO = 8.0

FIELD_SCALE = 56.0                      # 10-bit field LSB per PAM4 unit
NOISE_SIGMA = 0.04                      # PAM4 units, on I and on Q


def fiber_response(frequency_index, length, points):
    """Fiber transfer function H(w) = exp(-j beta2/2 w^2 L) at bin k of a points-long DFT."""
    # L. N. Binh, "Digital Processing: Optical Transmission and Coherent Receiving
    # Techniques", section 2.5.1 Linear Transfer Function
    signed_index = frequency_index if frequency_index < points // 2 else frequency_index - points
    omega = 2 * math.pi * SAMPLE_RATE * signed_index / points
    return cmath.exp(-1j * BETA2 / 2 * omega ** 2 * length)


def idft(spectrum):
    points = len(spectrum)
    return [sum(spectrum[k] * cmath.exp(2j * math.pi * k * n / points) for k in range(points)) / points
            for n in range(points)]


def dft(samples, points):
    return [sum(samples[n] * cmath.exp(-2j * math.pi * k * n / points) for n in range(len(samples)))
            for k in range(points)]


def compensation_taps(length):
    """Seven causal taps: the inverse fiber response, Hann-windowed over +-3 samples and delayed by 3."""
    points = rx.POINTS
    inverse = idft([1 / fiber_response(k, length, points) for k in range(points)])
    window = [0.5 * (1 + math.cos(math.pi * n / (FILTER_CENTER + 1))) for n in range(-FILTER_CENTER, FILTER_CENTER + 1)]
    taps = [inverse[n % points] * window[n + FILTER_CENTER] for n in range(-FILTER_CENTER, FILTER_CENTER + 1)]

    # unity gain at DC, so the equalizer scale does not move with the length
    gain = sum(taps)
    return [tap / gain for tap in taps]


def compensation_bins(length):
    """Filter coefficients H[k] (11-bit, 1.0 = 512) for the seven-tap compensation of a fiber length."""
    bins = dft(compensation_taps(length), rx.POINTS)
    quantized = [(int(math.floor(rx.COEF_ONE * v.real + 0.5)), int(math.floor(rx.COEF_ONE * v.imag + 0.5)))
                 for v in bins]
    for re, im in quantized:
        if not (-1024 <= re <= 1023 and -1024 <= im <= 1023):
            raise OverflowError("coefficient beyond 11 bits for %g m" % length)
    return quantized


def fiber_taps(length, span=24, points=512):
    """Band-limited fiber impulse response at the sample rate, taps -span..span."""
    spectrum = [fiber_response(k, length, points) for k in range(points)]
    return [sum(spectrum[k] * cmath.exp(2j * math.pi * k * n / points) for k in range(points)) / points
            for n in range(-span, span + 1)]


def precode(levels, precoder=PRECODER):
    """Tomlinson-Harashima precoding, modulo 8 into [-4, 4)."""
    history = [0.0] * len(precoder)
    output = []
    for level in levels:
        value = level - sum(p * x for p, x in zip(precoder, history))
        value -= MODULO * math.floor((value + MODULO / 2) / MODULO)
        output.append(value)
        history = [value] + history[:-1]
    return output


class LineSignal:
    """PAM4 stream of one wavelength, precoded, pulse-shaped, sent over the fiber and cut into the slice's blocks."""

    # The field reconstruction ahead of the slice is taken as ideal, with white noise on I and Q.

    def __init__(self, seed, blocks, length, slice_offset=0, noise_sigma=NOISE_SIGMA, precoder=PRECODER):
        self.length = length
        self.slice_offset = slice_offset
        self.block_indices = [SLICES * n + slice_offset for n in range(blocks)]
        rng = random.Random(seed)
        symbol_count = (NEW_SAMPLES * self.block_indices[-1] + rx.POINTS) // SAMPLES_PER_SYMBOL + 64
        self.symbols = [rng.randrange(4) for _ in range(symbol_count)]
        self.precoded = precode([2 * s - 3 for s in self.symbols], precoder)
        self.fiber = fiber_taps(length)
        self.noise_rng = random.Random(seed + 1)
        self.noise_sigma = noise_sigma

    def transmitted(self, t):
        """Transmit field at half-symbol sample t (real, the precoded PAM4 through the pulse)."""
        total = 0.0
        for i, weight in enumerate(PULSE):
            offset = t - (PULSE_START + i)
            if offset % SAMPLES_PER_SYMBOL == 0 and 0 <= offset // SAMPLES_PER_SYMBOL < len(self.precoded):
                total += weight * self.precoded[offset // SAMPLES_PER_SYMBOL]
        return total

    def received(self, t):
        span = (len(self.fiber) - 1) // 2
        return sum(tap * self.transmitted(t - n) for n, tap in zip(range(-span, span + 1), self.fiber))

    def block_samples(self, block_index):
        """64 quantized field samples (I, Q) of overlap-save block block_index."""
        samples = []
        for n in range(rx.POINTS):
            field = self.received(NEW_SAMPLES * block_index + n)
            noisy = (field.real + self.noise_rng.gauss(0, self.noise_sigma),
                     field.imag + self.noise_rng.gauss(0, self.noise_sigma))
            samples.append(tuple(rx.sat(int(math.floor(FIELD_SCALE * v + 0.5)), 10) for v in noisy))
        return samples

    def sent_symbols(self, block_index):
        """Transmitted symbols that the 24 sent decisions of a block stand for."""
        # FFE symbol k is centred on block sample 6 + 2k + 3, three samples behind its
        # transmit sample because the filter taps are delayed by 3
        first = (NEW_SAMPLES * block_index + rx.KEPT_FIRST + 2 * rx.WARM_UP_SYMBOLS + FFE_CENTER
                 - FILTER_CENTER) // SAMPLES_PER_SYMBOL
        return self.symbols[first:first + rx.SENT_PER_BLOCK]


def initial_ffe_taps():
    """Main tap for the nominal gain: y8 carries FIELD_SCALE / 4 per unit, z needs 128."""
    main = int(math.floor(128 * 128 * 4 / FIELD_SCALE + 0.5))
    return [0, 0, 0, main, 0, 0, 0]
