#!/usr/bin/env python3
"""Register writes, feed words, entries and expected samples for the lane play test."""

import argparse
import importlib.util
import math
import os
import random

# (present, delay in 2^-5 sample, rate, rate change, Doppler offset) of the symbol fed at S(p)
STEADY = [
    (True, 100 * 32, 0, 0, 1000),
    (True, 112, 5000, 300, -2000),
    (False, 0, 0, 0, 0),
    (True, 40000, -8000, -700, 30000),
    (True, 16022, 20000, 0, -32768),
    (True, 0, -32768, 32767, 32767),
    (True, 34560, 12345, -32768, 17),
    (True, 2047, 0, 0, 0),
    (True, 33000, 0, 0, -5),
]

# The longest delay with the largest rate and rate change, then missing entries, so that R keeps
# growing and the taps of sample 0 slide off the start of the window after about 12 symbols.
DRIFT = [(True, 34560, 32767, 32767, 100)] + [(False, 0, 0, 0, 0)] * 17

CASES = {"steady": STEADY, "drift": DRIFT}

# COEF word read back at the end of the run
READ_BACK_WORD = 77


def load_model(path):
    spec = importlib.util.spec_from_file_location("umnak_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def nominal_twiddle(model):
    table = []
    for k in range(256):
        cosine = int(math.floor(32767 * math.cos(2 * math.pi * k / 1024) + 0.5))
        sine = int(math.floor(32767 * math.sin(2 * math.pi * k / 1024) + 0.5))
        table.append(model.pack(cosine, sine))
    return table


def coefficient_table(rng):
    words = []
    for _ in range(128):
        word = 0
        for slot in range(4):
            word |= (rng.randint(-24000, 24000) & 0xFFFF) << (16 * slot)
        words.append(word)
    # a word of extremes, so that products at the limits are exercised
    words[5] = 0x8000_7FFF_8000_7FFF
    return words


def entry_word(present, delay, rate, change, doppler):
    data = ((change & 0xFFFF) << 48) | ((rate & 0xFFFF) << 32) | ((delay & 0xFFFF) << 16) | (doppler & 0xFFFF)
    return int(present), data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", choices=sorted(CASES), default="steady")
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    twiddle = nominal_twiddle(model)
    coef = coefficient_table(rng)

    # register writes: twiddle entries, then each COEF word low half first
    with open(os.path.join(args.out, "writes.hex"), "w") as handle:
        for k, entry in enumerate(twiddle):
            handle.write("%03x%08x\n" % (256 + k, entry))
        for word, value in enumerate(coef):
            handle.write("%03x%08x\n" % (512 + 2 * word, value & 0xFFFFFFFF))
            handle.write("%03x%08x\n" % (512 + 2 * word + 1, value >> 32))

    lane = model.Lane(args.taps, twiddle, coef)
    feed_lines = []
    entry_lines = []
    expect_lines = []
    entries = CASES[args.case]
    for period in range(len(entries)):
        # a loud symbol and a quiet one alternate, so both saturation and small values show up
        scale = 32767 if period % 2 else 4000
        symbol = []
        for _ in range(198):
            word = 0
            for lane_index in range(4):
                i = rng.randint(-scale, scale)
                q = rng.randint(-scale, scale)
                word |= model.pack(i, q) << (32 * lane_index)
            symbol.append(word)
        present, delay, rate, change, doppler = entries[period]
        feed = model.feed_words(symbol, True)
        valid, data = entry_word(present, delay, rate, change, doppler)
        samples = lane.play(feed, valid, data)
        feed_lines.extend("%032x" % word for word in feed)
        entry_lines.append("%x%016x" % (valid, data))
        expect_lines.extend("%08x" % sample for sample in samples)

    for name, lines in (("feed.hex", feed_lines), ("entries.hex", entry_lines), ("expect.hex", expect_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "expect_end.txt"), "w") as handle:
        handle.write("flags %d\n" % lane.flags())
        handle.write("coef %016x\n" % coef[READ_BACK_WORD])
        handle.write("periods %d\n" % len(entries))


if __name__ == "__main__":
    main()
