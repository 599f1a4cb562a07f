#!/usr/bin/env python3
"""Writes the vectors of the dispersion filter unit bench, computed with the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import rxeq_model as model  # noqa: E402

SETS = 3
BLOCKS_PER_SET = 4
PRODUCT_RANDOM = 40000


def random_bins(rng):
    return [(rng.randint(-1024, 1023), rng.randint(-1024, 1023)) for _ in range(model.POINTS)]


def extreme_bins(rng):
    values = (-1024, 1023, -1, 0, 1, 512, -512)
    return [(rng.choice(values), rng.choice(values)) for _ in range(model.POINTS)]


def rotation_bins():
    return [(math.floor(511.0 * math.cos(0.3 * k * k) + 0.5), math.floor(511.0 * math.sin(0.3 * k * k) + 0.5))
            for k in range(model.POINTS)]


def random_positions(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.POINTS)]


def extreme_positions(rng):
    values = (-32768, 32767, -1, 0, 1, 256, -256, 255)
    return [(rng.choice(values), rng.choice(values)) for _ in range(model.POINTS)]


def fft_positions(rng):
    samples = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(model.POINTS)]
    return model.fft64(samples)


def pack16(value):
    return value & 0xFFFF


def pack_sample(z):
    re, im = z
    return (pack16(im) << 16) | pack16(re)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    bank_sets = [random_bins(rng), extreme_bins(rng), rotation_bins()]

    with open(os.path.join(arguments.out, "bins.hex"), "w") as bins_file:
        for bins in bank_sets:
            for h in bins:
                bins_file.write("%06x\n" % model.pack_coefficient(h))

    # Expected SRAM words, from the model's bin to word mapping
    with open(os.path.join(arguments.out, "words.hex"), "w") as words_file:
        for bins in bank_sets:
            for word in range(32):
                words_file.write("%011x\n" % model.coefficient_word(bins, word))
            for k in range(model.POINTS):
                word, half = model.coefficient_word_of_bin(k)
                if model.coefficient_bins(word)[half] != k:
                    raise SystemExit("model bin mapping is not consistent")

    # Blocks: each set filters one random, one extreme, one FFT-shaped and one more random block
    generators = (random_positions, extreme_positions, fft_positions, random_positions)
    with open(os.path.join(arguments.out, "blocks_in.hex"), "w") as in_file, \
            open(os.path.join(arguments.out, "blocks_out.hex"), "w") as out_file:
        for bins in bank_sets:
            for generator in generators:
                positions = generator(rng)
                filtered = model.cd_filter(positions, bins)
                for q in range(32):
                    in_file.write("%08x%08x\n" % (pack_sample(positions[2 * q]), pack_sample(positions[2 * q + 1])))
                    out_file.write("%08x%08x\n" % (pack_sample(filtered[2 * q]), pack_sample(filtered[2 * q + 1])))

    # Single complex products: every pair of corner values, then random operands
    corner_samples = (-32768, -32767, -21846, -256, -255, -1, 0, 1, 255, 256, 21845, 32767)
    corner_coefficients = (-1024, -1023, -512, -342, -8, -1, 0, 1, 7, 341, 512, 1023)
    cases = [((xr, xi), (hr, hi)) for xr in corner_samples for xi in corner_samples
             for hr in corner_coefficients for hi in corner_coefficients]
    cases += [((rng.randint(-32768, 32767), rng.randint(-32768, 32767)), (rng.randint(-1024, 1023), rng.randint(-1024, 1023)))
              for _ in range(PRODUCT_RANDOM)]
    with open(os.path.join(arguments.out, "products.hex"), "w") as products_file:
        for x, h in cases:
            y = model.complex_multiply_filter(x, h)
            products_file.write("%08x%06x%08x\n" % (pack_sample(x), model.pack_coefficient(h), pack_sample(y)))

    print("filter vectors: %d sets, %d blocks, %d products in %s" % (SETS, SETS * BLOCKS_PER_SET, len(cases), arguments.out))


if __name__ == "__main__":
    main()
