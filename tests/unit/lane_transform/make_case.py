#!/usr/bin/env python3
"""Feed words, twiddle tables and expected buffers for the transform unit test."""

import argparse
import importlib.util
import math
import os
import random
import sys

POINTS = 1024
CYCLE_BOUND = 5640

# Twiddle write and read issued while a transform runs
LATE_ENTRY = 37
LATE_WRITE_SYMBOL = 1
LATE_READ_SYMBOL = 2


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def bitrev(value, bits):
    return int(format(value, "0%db" % bits)[::-1], 2)


def nominal_twiddle():
    table = []
    for k in range(256):
        cosine = int(math.floor(32767 * math.cos(2 * math.pi * k / POINTS) + 0.5))
        sine = int(math.floor(32767 * math.sin(2 * math.pi * k / POINTS) + 0.5))
        table.append(pack(cosine, sine))
    return table


def words_of(samples):
    words = []
    for m in range(len(samples) // 4):
        word = 0
        for lane in range(4):
            word |= samples[4 * m + lane] << (32 * lane)
        words.append(word)
    return words


def feed_of(bins):
    """Feed words in group order: group g carries bin words g, g + 64, g + 128, g + 192."""
    feed = []
    for group in range(64):
        for i in range(4):
            q = group + 64 * i
            feed.append(words_of(bins[4 * q:4 * q + 4])[0])
    return feed


def butterfly(top, bottom, wc, ws):
    top_i, top_q = signed16(top), signed16(top >> 16)
    bottom_i, bottom_q = signed16(bottom), signed16(bottom >> 16)
    product_i = (bottom_i * wc - bottom_q * ws + (1 << 14)) >> 15
    product_q = (bottom_i * ws + bottom_q * wc + (1 << 14)) >> 15
    upper = pack(sat16((top_i + product_i + 1) >> 1), sat16((top_q + product_q + 1) >> 1))
    lower = pack(sat16((top_i - product_i + 1) >> 1), sat16((top_q - product_q + 1) >> 1))
    return upper, lower


def twiddle_of(table, t):
    cosine, sine = signed16(table[t % 256]), signed16(table[t % 256] >> 16)
    if t < 256:
        return cosine, sine
    return -sine, cosine


def transform(bins, table):
    """Buffer words after the feed and all ten stages, from bins in natural order."""
    samples = [bins[bitrev(a, 10)] for a in range(POINTS)]
    for stage in range(10):
        half = 1 << stage
        for k in range(512):
            top = 2 * half * (k // half) + k % half
            wc, ws = twiddle_of(table, (k % half) * 512 // half)
            samples[top], samples[top + half] = butterfly(samples[top], samples[top + half], wc, ws)
    return words_of(samples)


def symbol_bins(kind, generator):
    bins = [0] * POINTS
    if kind == "random_full":
        bins = [pack(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(POINTS)]
    elif kind == "single_bin":
        bins[5] = pack(30000, -7000)
    elif kind == "random_small":
        bins = [pack(generator.randint(-2000, 2000), generator.randint(-2000, 2000)) for _ in range(POINTS)]
    elif kind == "full_scale":
        bins = [pack(32767, -32768)] * POINTS
    elif kind == "alternating":
        bins = [pack(-32768, 32767) if k % 2 else pack(32767, 32767) for k in range(POINTS)]
    elif kind == "single_bin_dc":
        bins[0] = pack(-32768, -32768)
    elif kind == "grid":
        # Subcarriers on bins 628 to 1,023 and 0 to 395, the rest zero
        for k in list(range(0, 396)) + list(range(628, POINTS)):
            bins[k] = pack(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
    else:
        raise ValueError(kind)
    return bins


# Symbol kind, feed delay after sym_start, cycles from this sym_start to the next
SYMBOLS = [
    ("random_full", 16, 5700),
    ("single_bin", 1, 5700),
    ("random_small", 7, 9864),
    ("full_scale", 16, 5700),
    ("alternating", 3, 5700),
    ("single_bin_dc", 12, 5700),
    ("grid", 16, 5700),
]


def load_model(path):
    spec = importlib.util.spec_from_file_location("umnak_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--model", help="reference model to compare the golden with")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    table = nominal_twiddle()
    late_value = pack(-23170, 30001)
    model = load_model(args.model) if args.model else None

    feed = []
    expect = []
    timing = []
    for index, (kind, delay, period) in enumerate(SYMBOLS):
        if index == LATE_WRITE_SYMBOL + 1:
            table = list(table)
            table[LATE_ENTRY] = late_value
        bins = symbol_bins(kind, generator)
        words = feed_of(bins)
        result = transform(bins, table)
        if model is not None:
            buffer = model.buffer_after_feed(words)
            if buffer != words_of([bins[bitrev(a, 10)] for a in range(POINTS)]):
                sys.exit("model disagrees with the golden on the feed order of symbol %d" % index)
            if model.transform(buffer, table) != result:
                sys.exit("model disagrees with the golden on the transform of symbol %d" % index)
        feed += words
        expect += result
        timing += [delay, period]

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "twiddle.hex"), nominal_twiddle(), 8)
    write_hex(os.path.join(args.out, "feed.hex"), feed, 32)
    write_hex(os.path.join(args.out, "expect.hex"), expect, 32)
    write_hex(os.path.join(args.out, "timing.hex"), timing, 4)
    write_hex(os.path.join(args.out, "late.hex"),
              [len(SYMBOLS), LATE_ENTRY, late_value, LATE_WRITE_SYMBOL, LATE_READ_SYMBOL, CYCLE_BOUND], 8)
    print("%d symbols written to %s%s" % (len(SYMBOLS), args.out, ", model agrees" if model else ""))


if __name__ == "__main__":
    main()
