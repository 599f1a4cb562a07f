#!/usr/bin/env python3
"""Stimulus and expected streams for the rxeq_fft and rxeq_ifft unit benches, from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.rxeq_model import cd_filter, fft64, fft_stream, ifft64, kept_samples  # noqa: E402

POINTS = 64


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack(sample, bits):
    re, im = sample
    return (field(im, bits) << bits) | field(re, bits)


# input blocks

def fft_blocks(rng, count):
    blocks = []
    for corner in range(4):
        blocks.append([(511 if corner & 1 else -512, 511 if corner & 2 else -512)] * POINTS)
    for tone in (0, 1, 5, 16, 31, 32, 63):
        blocks.append([(max(-512, min(511, round(511.5 * math.cos(2 * math.pi * tone * n / POINTS)))),
                        max(-512, min(511, round(511.5 * math.sin(2 * math.pi * tone * n / POINTS)))))
                       for n in range(POINTS)])
    blocks.append([(-512, -512) if n == 0 else (0, 0) for n in range(POINTS)])
    while len(blocks) < count:
        kind = rng.randrange(3)
        if kind == 0:
            blocks.append([(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(POINTS)])
        elif kind == 1:
            blocks.append([(rng.choice((-512, 511)), rng.choice((-512, 511))) for _ in range(POINTS)])
        else:
            amplitude = rng.choice((1, 7, 60))
            blocks.append([(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                           for _ in range(POINTS)])
    return blocks


def ifft_blocks(rng, count):
    """Filter outputs in position order; blocks whose transform leaves 16 bits are out of the model's range."""
    blocks = []
    extremes = (-32768, 32767)
    blocks.append([(32767, -32768) if p % 2 == 0 else (-32768, 32767) for p in range(POINTS)])
    blocks.append([(32767, 32767) if p % 2 == 0 else (-32768, -32768) for p in range(POINTS)])
    blocks.append([(32767, -32768)] * POINTS)
    while len(blocks) < count:
        kind = rng.randrange(4)
        if kind == 0:
            samples = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(POINTS)]
            h_bins = [(rng.randint(-1024, 1023), rng.randint(-1024, 1023)) for _ in range(POINTS)]
            candidate = cd_filter(fft64(samples), h_bins)
        elif kind == 1:
            samples = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(POINTS)]
            h_bins = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(POINTS)]
            candidate = cd_filter(fft64(samples), h_bins)
        elif kind == 2:
            candidate = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(POINTS)]
        else:
            candidate = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(POINTS)]
        try:
            ifft64(candidate)
        except OverflowError:
            continue
        blocks.append(candidate)
    return blocks


# schedule: mostly back to back, some short and some long gaps, garbage while idle

def gaps(rng, count):
    choices = []
    for index in range(count):
        roll = rng.random()
        if index < 4 or roll < 0.5:
            choices.append(0)
        elif roll < 0.8:
            choices.append(rng.choice((1, 2, 3, 7, 15, 16, 17, 31)))
        else:
            choices.append(rng.randint(32, 120))
    return choices


def idle_word(rng, data_bits):
    """An idle cycle: valid low, random data, and now and then a stray first."""
    first = 1 if rng.random() < 0.1 else 0
    return (first << data_bits) | rng.getrandbits(data_bits)


def write_lines(path, width_hex, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (width_hex, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=120)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)

    # FFT: stimulus {valid, first, upper[19:0], lower[19:0]}, expected {upper[31:0], lower[31:0]}
    blocks = fft_blocks(rng, arguments.blocks)
    stimulus = []
    expected = []
    for block, gap in zip(blocks, gaps(rng, len(blocks))):
        stimulus.extend(idle_word(rng, 40) for _ in range(gap))
        for n in range(32):
            word = (pack(block[n], 10) << 20) | pack(block[n + 32], 10)
            stimulus.append((1 << 41) | ((1 if n == 0 else 0) << 40) | word)
        for upper, lower in fft_stream(block):
            expected.append((pack(upper, 16) << 32) | pack(lower, 16))
    stimulus.extend(idle_word(rng, 40) for _ in range(80))
    write_lines(os.path.join(arguments.out, "fft_stimulus.hex"), 11, stimulus)
    write_lines(os.path.join(arguments.out, "fft_expected.hex"), 16, expected)

    # IFFT: stimulus {valid, first, upper[31:0], lower[31:0]}, expected {sample1[7:0], sample0[7:0]}
    blocks = ifft_blocks(rng, arguments.blocks)
    stimulus = []
    expected = []
    for block, gap in zip(blocks, gaps(rng, len(blocks))):
        stimulus.extend(idle_word(rng, 64) for _ in range(gap))
        for q in range(32):
            word = (pack(block[2 * q], 16) << 32) | pack(block[2 * q + 1], 16)
            stimulus.append((1 << 65) | ((1 if q == 0 else 0) << 64) | word)
        kept = kept_samples(ifft64(block))
        for c in range(len(kept) // 2):
            expected.append((field(kept[2 * c + 1], 8) << 8) | field(kept[2 * c], 8))
    stimulus.extend(idle_word(rng, 64) for _ in range(100))
    write_lines(os.path.join(arguments.out, "ifft_stimulus.hex"), 17, stimulus)
    write_lines(os.path.join(arguments.out, "ifft_expected.hex"), 4, expected)

    print("vectors: %d FFT and %d IFFT blocks in %s" % (len(blocks), len(blocks), arguments.out))


if __name__ == "__main__":
    main()
