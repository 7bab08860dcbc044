"""Self-checks of the reference model."""

import math
import os
import random
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import umnak_model as model  # noqa: E402


def nominal_twiddle():
    table = []
    for k in range(256):
        cosine = int(math.floor(32767 * math.cos(2 * math.pi * k / 1024) + 0.5))
        sine = int(math.floor(32767 * math.sin(2 * math.pi * k / 1024) + 0.5))
        table.append(model.pack(cosine, sine))
    return table


def natural_samples(words):
    real, imag = model.words_to_samples(words)
    return np.array(real) + 1j * np.array(imag)


def bins_to_buffer(bins):
    words = []
    for m in range(256):
        lanes = []
        for lane in range(4):
            value = bins[model.bitrev(4 * m + lane, 10)]
            lanes.append(model.pack(int(value.real), int(value.imag)))
        words.append(model.samples_word(lanes))
    return words


def test_single_bin():
    twiddle = nominal_twiddle()
    for k, value in [(1, 30000 + 0j), (17, -12000 + 25000j), (500, 32767 - 32768j), (1023, -20000j)]:
        bins = np.zeros(1024, dtype=complex)
        bins[k] = value
        result = natural_samples(model.transform(bins_to_buffer(bins), twiddle))
        error = np.max(np.abs(result - np.fft.ifft(bins)))
        assert error <= 3, "bin %d off by %.2f LSB" % (k, error)


def test_constant():
    twiddle = nominal_twiddle()
    for value in [20000 + 0j, -7000 + 31000j]:
        bins = np.full(1024, value)
        result = natural_samples(model.transform(bins_to_buffer(bins), twiddle))
        assert abs(result[0] - value) <= 2, result[0]
        assert np.max(np.abs(result[1:])) <= 2


def test_cordic():
    generator = random.Random(7)
    gain = 0.5
    for i in range(16):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    assert abs(gain - 0.8234) < 1e-4
    for _ in range(2000):
        i = generator.randint(-32768, 32767)
        q = generator.randint(-32768, 32767)
        theta = generator.randrange(1 << 20)
        expected = gain * complex(i, q) * np.exp(2j * math.pi * theta / (1 << 20))
        got_i, got_q = model.cordic_rotate(i, q, theta)
        want_i = min(32767, max(-32768, expected.real))
        want_q = min(32767, max(-32768, expected.imag))
        assert abs(got_i - want_i) <= 6 and abs(got_q - want_q) <= 6, (i, q, theta)


def test_feed_order():
    generator = random.Random(3)
    words = [generator.getrandbits(128) for _ in range(model.GRID_WORDS)]

    bins = [0] * 1024
    for s in range(792):
        sample = (words[s // 4] >> (32 * (s % 4))) & 0xFFFFFFFF
        bins[628 + s if s < 396 else s - 396] = sample

    buffer = model.buffer_after_feed(model.feed_words(words, True))
    for a in range(1024):
        assert model.word_samples(buffer[a // 4])[a % 4] == bins[model.bitrev(a, 10)], a

    missing = model.buffer_after_feed(model.feed_words(words, False))
    assert not any(missing)


def test_unit_impulse_filter():
    taps = 8
    offset = taps // 2 - 1
    coef = [0] * 128
    for phase in range(64):
        coef[2 * phase + offset // 4] = 32767 << (16 * (offset % 4))
    twiddle = nominal_twiddle()
    lane = model.Lane(taps, twiddle, coef)

    generator = random.Random(5)
    symbols = []
    feeds = []
    for _ in range(2):
        words = []
        for _ in range(model.GRID_WORDS):
            lanes = [model.pack(generator.choice([-9000, 9000]), generator.choice([-9000, 9000]))
                     for _ in range(4)]
            words.append(model.samples_word(lanes))
        feed = model.feed_words(words, True)
        feeds.append(feed)
        time = model.transform(model.buffer_after_feed(feed), twiddle)
        symbols.append(model.words_to_samples(time))

    delay = 100
    entry = delay << 21
    assert lane.play(feeds[0], True, entry) == [0] * model.SAMPLES
    lane.play(feeds[1], True, entry)
    period = lane.play(model.feed_words(None, False), False, 0)

    for i, sample in enumerate(period):
        position = model.ANCHOR_POSITION + i - delay
        real, imag = symbols[position // model.SAMPLES]
        j = position % model.SAMPLES
        address = j + 952 if j < 72 else j - 72
        x_i, x_q = real[address], imag[address]
        assert max(abs(x_i), abs(x_q)) < 16384
        assert sample == model.pack(*model.cordic_rotate(x_i, x_q, 0)), i
    assert not lane.window_flag and not lane.delay_flag


def test_missed_symbols():
    ingress = model.Ingress()
    header = [1 << 64 | 2] * model.HEADER_WORDS

    def send(beam, count, marker, tlast=True):
        for index in range(count):
            last = tlast and index == count - 1
            assert ingress.offer(0, int(last), beam, marker)

    for index, word in enumerate(header):
        assert ingress.offer(1, int(index == model.HEADER_WORDS - 1), 0, word)
    for beam in range(model.BEAMS):
        send(beam, model.GRID_WORDS, 10 + beam)
    feeds = ingress.symbol_start(0)
    assert all(present for _, present, _ in feeds) and ingress.status() == 0
    assert feeds[0][2] == 2 and feeds[1][2] == 1

    # beam 0 has half of symbol 1 and beam 1 none of it
    for beam in range(2, model.BEAMS):
        send(beam, model.GRID_WORDS, 20 + beam)
    send(0, 99, 20, tlast=False)
    feeds = ingress.symbol_start(1)
    assert [present for _, present, _ in feeds] == [False, False] + [True] * 6
    assert not any(feeds[0][0]) and ingress.status() == 0x3

    # the late words are dropped, and the next symbols are fed
    send(0, 99, 20)
    send(1, model.GRID_WORDS, 21)
    send(0, model.GRID_WORDS, 30)
    send(1, model.GRID_WORDS, 31)
    feeds = ingress.symbol_start(2)
    assert feeds[0][1] and feeds[1][1]
    assert feeds[0][0][0] == 30 and feeds[1][0][0] == 31

    # beams 2 to 7 missed symbol 2, so their next whole symbol is dropped
    assert ingress.status() == 0xFF
    send(2, model.GRID_WORDS, 22)
    assert ingress.banks[2].stored() == 0

    # a full bank holds the next word back
    send(2, model.GRID_WORDS, 40)
    send(2, 58, 50, tlast=False)
    assert not ingress.offer(0, 0, 2, 50)


def test_framing_keeps_place():
    ingress = model.Ingress()
    header = [1 << 64 | 2] * model.HEADER_WORDS

    def send(beam, count, marker, tlast=True):
        for index in range(count):
            last = tlast and index == count - 1
            assert ingress.offer(0, int(last), beam, marker)

    for index, word in enumerate(header):
        assert ingress.offer(1, int(index == model.HEADER_WORDS - 1), 0, word)
    for beam in range(model.BEAMS):
        send(beam, model.GRID_WORDS, 10 + beam)

    # beam 0 breaks symbol 1 just in time, beam 1 while symbol 0 is still held
    send(1, 40, 21)
    send(0, 58, 20, tlast=False)
    assert ingress.status() == 0x200
    feeds = ingress.symbol_start(0)
    assert all(present for _, present, _ in feeds)
    send(0, 92, 20)
    assert ingress.status() == 0x300
    for beam in range(2, model.BEAMS):
        send(beam, model.GRID_WORDS, 20 + beam)
    feeds = ingress.symbol_start(1)
    assert [present for _, present, _ in feeds] == [False, False] + [True] * 6
    assert not any(feeds[0][0]) and not any(feeds[1][0])

    # no underrun and nothing to discard: the next symbols play at their starts
    assert ingress.status() == 0x300
    for beam in range(model.BEAMS):
        send(beam, model.GRID_WORDS, 30 + beam)
    feeds = ingress.symbol_start(2)
    assert all(present for _, present, _ in feeds)
    assert [words[0] for words, _, _ in feeds] == [30 + beam for beam in range(model.BEAMS)]

    # a second break behind a held symbol holds the stream until the next start
    send(3, model.GRID_WORDS, 43)
    send(3, 10, 53)
    assert not ingress.offer(0, 0, 3, 63)

    # a header dropped for framing takes its slot, and the next header waits
    for index in range(30):
        assert ingress.offer(1, int(index == 29), 0, 7)
    assert not ingress.offer(1, 0, 0, 8)
    for index in range(3, 14):
        ingress.symbol_start(index)
    feeds = ingress.symbol_start(0)
    assert not any(present for _, present, _ in feeds)
    assert ingress.status() & 0x30000 == 0x20000
    assert ingress.offer(1, 0, 0, 8)


def test_delay_follows_rate():
    # A rising delay must slow the pointer: +20 ppm over one slot adds 0.307 sample
    lane = model.Lane(8, nominal_twiddle(), [0] * 128)
    rate = round(20e-6 * (1 << 28))
    feed = [0] * 256
    for symbol in range(15):
        delay = 100 + rate * model.SAMPLES * symbol / (1 << 28)
        entry = (rate << 32) | (round(delay * 32) << 16)
        lane.play(feed, True, entry)
    position = lane.pointer - (model.SAMPLES << model.FRACTION_BITS)
    measured = model.ANCHOR_POSITION - position / (1 << model.FRACTION_BITS)
    expected = 100 + rate * model.SAMPLES * 14 / (1 << 28)
    assert abs(measured - expected) < 0.03, (measured, expected)


def test_mute_port():
    generator = random.Random(11)
    samples = [generator.getrandbits(32) | 1 for _ in range(200)]
    changes = [(20, True), (57, False), (58, True), (130, False)]
    result = model.mute_port(samples, changes)
    assert len(result) == len(samples)
    for index, (sample, port) in enumerate(zip(samples, result)):
        muted = (20 <= index < 57) or (58 <= index < 130)
        assert port == (0 if muted else sample), index
    assert model.mute_port(samples, []) == samples
    assert model.mute_port(samples, [], muted=True) == [0] * len(samples)
    assert model.mute_register(0x1234_56A5) == 0xA5


def test_mute_bound():
    fewest, most = model.mute_lag_range()
    assert (fewest, most) == (3, model.MUTE_BOUND), (fewest, most)
    assert model.MUTE_BOUND < model.FIFO_WORDS

    # the bench holds the port to the same bound
    assert bench_constant("MUTE_BOUND") == model.MUTE_BOUND, "bench bound differs from the model's"

    # the start level leaves four words between a write and its read
    writes, reads = model.fifo_reads(0, 4.5, 16)
    for time, read in zip(writes, reads):
        assert 3 * model.SAMPLE_CYCLES < read - time < 4 * model.SAMPLE_CYCLES


def bench_constant(name):
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "umnak_tb.sv")
    with open(bench) as text:
        match = re.search(r"localparam int %s = (\d+);" % name, text.read())
    assert match, "bench has no " + name
    return int(match.group(1))


def test_mute_above_start():
    for above in range(5):
        fewest, most = model.mute_lag_range(above)
        assert (fewest, most) == (3 + above, model.mute_bound(above)), (above, fewest, most)
    assert model.mute_bound(4) == model.FIFO_WORDS

    # three held words never overflow, a fourth does at some phases and a
    # fifth at every one
    overflows = []
    for held in (3, 4):
        count = 0
        for write_phase in range(model.SAMPLE_CYCLES):
            for step in range(model.SAMPLE_CYCLES):
                try:
                    model.fifo_reads(write_phase, step + 0.5, 64, held)
                except model.Unspecified:
                    count += 1
        overflows.append(count)
    assert overflows[0] == 0 and 0 < overflows[1] < model.SAMPLE_CYCLES ** 2, overflows
    try:
        model.mute_lag_range(5)
    except model.Unspecified:
        pass
    else:
        raise AssertionError("no overflow with five held words")

    # the bench's figures for its run above the start level
    assert bench_constant("MUTE_FEWEST") == model.mute_lag_range()[0]
    assert bench_constant("FIFO_WORDS") == model.FIFO_WORDS
    assert 0 < bench_constant("HELD_WORDS") <= 3


TESTS = [test_single_bin, test_constant, test_cordic, test_feed_order, test_unit_impulse_filter,
         test_framing_keeps_place,
         test_missed_symbols, test_delay_follows_rate, test_mute_port, test_mute_bound,
         test_mute_above_start]


if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
            print("pass", test.__name__)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL", test.__name__, repr(error))
    if failed:
        print("MODEL FAIL")
        sys.exit(1)
    print("MODEL PASS")
