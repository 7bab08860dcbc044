"""Bit-exact reference model of Umnak-MOD at its output ports."""

import math

SYMBOL_PERIOD = 9864
TRANSFORM_CYCLE_BOUND = 5640

BEAMS = 8
GRID_WORDS = 198
HEADER_WORDS = 56
BANK_WORDS = 256
SLOT_SYMBOLS = 14
DISCARD_LIMIT = 15

POINTS = 1024
PREFIX = 72
SAMPLES = POINTS + PREFIX
WINDOW = 2 * SAMPLES
PHASES = 64
DELAY_LIMIT = 34560
ANCHOR_POSITION = 1088
FRACTION_BITS = 28

# The spec leaves the pointer width open, so a case must keep the pointer's
# integer part well inside this range for the result not to depend on it.
POINTER_LIMIT = 4096


class Unspecified(Exception):
    """A case reached a situation whose outcome the spec leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(sample):
    return signed(sample, 16), signed(sample >> 16, 16)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def word_samples(word):
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)]


def samples_word(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0xFFFFFFFF) << (32 * lane)
    return word


# Feed order

def grid_word_of_bin_word(q):
    if q >= 157:
        return q - 157
    if q <= 98:
        return q + 99
    return None


def feed_words(symbol_words, present):
    words = []
    for group in range(64):
        for step in range(4):
            source = grid_word_of_bin_word(group + 64 * step)
            if present and source is not None:
                words.append(symbol_words[source])
            else:
                words.append(0)
    return words


def buffer_after_feed(feed):
    buffer = [0] * 256
    for group in range(64):
        block = [word_samples(word) for word in feed[4 * group:4 * group + 4]]
        for j in range(4):
            # lanes 0 to 3 hold bins b, b + 512, b + 256 and b + 768
            lanes = [block[0][j], block[2][j], block[1][j], block[3][j]]
            buffer[bitrev(4 * group + j, 8)] = samples_word(lanes)
    return buffer


# Transform

def twiddle_factors(twiddle):
    cosines = []
    sines = []
    for entry in twiddle:
        cosines.append(signed(entry, 16))
        sines.append(signed(entry >> 16, 16))
    wc = cosines + [-value for value in sines]
    ws = sines + cosines
    return wc, ws


def transform_samples(real, imag, wc, ws):
    for stage in range(10):
        half = 1 << stage
        step = 512 // half
        for base in range(0, POINTS, 2 * half):
            for k in range(half):
                cosine = wc[k * step]
                sine = ws[k * step]
                top = base + k
                bottom = top + half
                bottom_i = real[bottom]
                bottom_q = imag[bottom]
                product_i = (bottom_i * cosine - bottom_q * sine + 16384) >> 15
                product_q = (bottom_i * sine + bottom_q * cosine + 16384) >> 15
                top_i = real[top]
                top_q = imag[top]
                real[top] = sat16((top_i + product_i + 1) >> 1)
                imag[top] = sat16((top_q + product_q + 1) >> 1)
                real[bottom] = sat16((top_i - product_i + 1) >> 1)
                imag[bottom] = sat16((top_q - product_q + 1) >> 1)


def words_to_samples(buffer_words):
    real = []
    imag = []
    for word in buffer_words:
        for sample in word_samples(word):
            i, q = unpack(sample)
            real.append(i)
            imag.append(q)
    return real, imag


def samples_to_words(real, imag):
    words = []
    for m in range(256):
        lanes = [pack(real[4 * m + lane], imag[4 * m + lane]) for lane in range(4)]
        words.append(samples_word(lanes))
    return words


def transform(buffer_words, twiddle):
    real, imag = words_to_samples(buffer_words)
    wc, ws = twiddle_factors(twiddle)
    transform_samples(real, imag, wc, ws)
    return samples_to_words(real, imag)


# Rotator

CORDIC_ANGLES = [int(math.floor((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
                 for i in range(16)]


def cordic_rotate(i, q, theta):
    quadrant = (theta >> 18) & 3
    if quadrant == 0:
        x, y = i, q
    elif quadrant == 1:
        x, y = -q, i
    elif quadrant == 2:
        x, y = -i, -q
    else:
        x, y = q, -i
    z = theta & 0x3FFFF

    for shift, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> shift), y + (x >> shift), z - angle
        else:
            x, y, z = x + (y >> shift), y - (x >> shift), z + angle

    return sat16((x + 1) >> 1), sat16((y + 1) >> 1)


# Interpolator

def filter_table(coef, taps):
    table = []
    for phase in range(PHASES):
        row = []
        for tap in range(taps):
            if taps <= 8:
                word = 2 * phase + tap // 4
                slot = tap % 4
            else:
                stored_phase, stored_tap = phase, tap
                if phase >= 32:
                    stored_phase, stored_tap = 63 - phase, taps - 1 - tap
                word = 4 * stored_phase + stored_tap // 4
                slot = stored_tap % 4
            row.append(signed(coef[word] >> (16 * slot), 16))
        table.append(row)
    return table


def stream_order(real, imag):
    addresses = [j + POINTS - PREFIX if j < PREFIX else j - PREFIX for j in range(SAMPLES)]
    return [real[a] for a in addresses], [imag[a] for a in addresses]


class SymbolBuffer:
    def __init__(self):
        self.real = None
        self.imag = None
        self.entry = 0
        self.present = False


class Lane:
    """One lane from reset, played one period per call."""

    def __init__(self, taps, twiddle, coef):
        if not 6 <= taps <= 12:
            raise ValueError("TAPS must be 6 to 12")
        self.taps = taps
        self.offset = taps // 2 - 1
        self.wc, self.ws = twiddle_factors(twiddle)
        self.filter = filter_table(coef, taps)

        self.transform_buffer = SymbolBuffer()
        self.next_buffer = SymbolBuffer()
        self.current_buffer = SymbolBuffer()

        self.pointer = 0
        self.rate = 0
        self.correction = 0
        self.rate_change = 0
        self.doppler = 0
        self.theta = 0
        self.anchored = False

        self.window_flag = False
        self.delay_flag = False

    def flags(self):
        return int(self.window_flag) | (int(self.delay_flag) << 1)

    def _feed(self, feed, prm_valid, prm_data):
        buffer = self.transform_buffer
        real, imag = words_to_samples(buffer_after_feed(feed))
        transform_samples(real, imag, self.wc, self.ws)
        buffer.real, buffer.imag = stream_order(real, imag)
        buffer.entry = prm_data
        buffer.present = bool(prm_valid)

    def _take_entry(self):
        buffer = self.next_buffer
        if not buffer.present:
            self.correction = 0
            return

        entry = buffer.entry
        delay = (entry >> 16) & 0xFFFF
        if delay > DELAY_LIMIT:
            delay = DELAY_LIMIT
            self.delay_flag = True
        target = (ANCHOR_POSITION << FRACTION_BITS) - (delay << 23)

        if self.anchored:
            self.correction = (target - self.pointer) >> 11
        else:
            self.pointer = target
            self.correction = 0
            self.anchored = True

        self.rate = signed(entry >> 32, 16) << 12
        self.rate_change = signed(entry >> 48, 16)
        self.doppler = signed(entry, 16)

    def _window(self):
        real = []
        imag = []
        for buffer in (self.current_buffer, self.next_buffer):
            if buffer.real is None:
                real.extend([0] * SAMPLES)
                imag.extend([0] * SAMPLES)
            else:
                real.extend(buffer.real)
                imag.extend(buffer.imag)
        return real, imag

    def play(self, feed, prm_valid, prm_data):
        """Take one symbol start with its feed and return the period's samples."""
        self.transform_buffer, self.next_buffer, self.current_buffer = (
            self.current_buffer, self.transform_buffer, self.next_buffer)
        self._feed(feed, prm_valid, prm_data)

        self.pointer -= SAMPLES << FRACTION_BITS
        self._take_entry()

        real, imag = self._window()
        taps = self.taps
        last = WINDOW - taps
        one = 1 << FRACTION_BITS
        samples = []

        for _ in range(SAMPLES):
            y_i = 0
            y_q = 0
            if self.anchored:
                integer = self.pointer >> FRACTION_BITS
                if not -POINTER_LIMIT <= integer < POINTER_LIMIT:
                    raise Unspecified("pointer integer part out of range")
                base = integer - self.offset
                if base < 0 or base > last:
                    self.window_flag = True
                else:
                    row = self.filter[(self.pointer >> 22) & 63]
                    sum_i = 0
                    sum_q = 0
                    for tap in range(taps):
                        sum_i += row[tap] * real[base + tap]
                        sum_q += row[tap] * imag[base + tap]
                    y_i = sat16((sum_i + 16384) >> 15)
                    y_q = sat16((sum_q + 16384) >> 15)

            if y_i or y_q:
                samples.append(pack(*cordic_rotate(y_i, y_q, self.theta)))
            else:
                samples.append(0)

            self.pointer += one - (self.rate >> 12) + self.correction
            self.rate = signed(self.rate + self.rate_change, 32)
            self.theta = (self.theta + self.doppler) & 0xFFFFF

        return samples


# Top level

# A symbol or header dropped for framing keeps its place in the sequence
BAD = "bad"


class GridBank:
    def __init__(self):
        self.complete = None
        self.bad_next = False
        self.partial = []
        self.dropping = False
        self.discard = 0

    def stored(self):
        return (GRID_WORDS if self.complete is not None else 0) + len(self.partial)


class Ingress:
    """Grid banks, slot banks and feed decisions, one accepted beat at a time."""

    def __init__(self):
        self.banks = [GridBank() for _ in range(BEAMS)]

        self.header = []
        self.header_loaded = False
        self.header_bad = False
        self.header_dropping = False
        self.header_discard = 0
        self.active = [0] * (2 * HEADER_WORDS)
        self.slot_valid = False

        self.underrun = 0
        self.framing = 0
        self.header_late = False
        self.header_framing = False

    def status(self):
        return (self.underrun | (self.framing << 8) | (int(self.header_late) << 16)
                | (int(self.header_framing) << 17))

    def offer(self, tuser, tlast, tdest, tdata):
        """Return False if the beat must wait for the next symbol start."""
        if tuser:
            return self._header_word(tlast, tdata)
        return self._symbol_word(tlast, tdest, tdata)

    def _symbol_word(self, tlast, beam, data):
        bank = self.banks[beam]
        full = bank.stored() >= BANK_WORDS

        # dropped words
        if bank.dropping or (bank.discard and not bank.partial):
            if full:
                raise Unspecified("dropped word at a full grid bank")
            if not bank.dropping:
                bank.discard -= 1
                bank.dropping = True
            if tlast:
                bank.dropping = False
            return True

        count = len(bank.partial) + 1
        breaks = (tlast and count < GRID_WORDS) or (count == GRID_WORDS and not tlast)
        if bank.bad_next:
            return False
        if full:
            if breaks:
                raise Unspecified("framing error at a full grid bank")
            return False

        bank.partial.append(data)
        if breaks:
            self.framing |= 1 << beam
            bank.partial = []
            bank.dropping = not tlast
            if bank.complete is None:
                bank.complete = BAD
            else:
                bank.bad_next = True
        elif count == GRID_WORDS:
            bank.complete = bank.partial
            bank.partial = []
        return True

    def _header_word(self, tlast, data):
        if self.header_dropping or (self.header_discard and not self.header):
            if not self.header_dropping:
                self.header_discard -= 1
                self.header_dropping = True
            if tlast:
                self.header_dropping = False
            return True

        if self.header_loaded:
            return False

        self.header.append(data)
        count = len(self.header)
        if (tlast and count < HEADER_WORDS) or (count == HEADER_WORDS and not tlast):
            self.header_framing = True
            self.header = []
            self.header_dropping = not tlast
            self.header_loaded = True
            self.header_bad = True
        elif count == HEADER_WORDS:
            self.header_loaded = True
        return True

    def symbol_start(self, index):
        """Return (feed words, prm_valid, prm_data) of each beam for symbol index 0 to 13."""
        if index == 0:
            if self.header_bad:
                self.header_loaded = False
                self.header_bad = False
                self.slot_valid = False
            elif self.header_loaded:
                self.active = []
                for word in self.header:
                    self.active.append(word & ((1 << 64) - 1))
                    self.active.append(word >> 64)
                self.header = []
                self.header_loaded = False
                self.slot_valid = True
            else:
                self.header_late = True
                self.slot_valid = False
                if self.header:
                    self.header = []
                    self.header_dropping = True
                else:
                    self.header_discard = min(DISCARD_LIMIT, self.header_discard + 1)

        feeds = []
        for beam, bank in enumerate(self.banks):
            words = bank.complete
            bank.complete = BAD if bank.bad_next else None
            bank.bad_next = False
            if words is BAD:
                words = None
            elif words is None:
                self.underrun |= 1 << beam
                if bank.partial:
                    bank.partial = []
                    bank.dropping = True
                else:
                    bank.discard = min(DISCARD_LIMIT, bank.discard + 1)

            present = words is not None and self.slot_valid
            entry = self.active[8 * index + beam] if self.slot_valid else 0
            feeds.append((feed_words(words, present), present, entry))
        return feeds


class Beat:
    def __init__(self, hold, tuser, tlast, tdest, tdata):
        self.hold = hold
        self.tuser = tuser
        self.tlast = tlast
        self.tdest = tdest
        self.tdata = tdata

    def line(self):
        value = ((self.hold << 136) | (self.tuser << 133) | (self.tlast << 132)
                 | (self.tdest << 128) | self.tdata)
        return "%036x" % value


def run(beats, periods, taps, twiddle, coefs):
    """Play a stream from reset for a number of symbol starts.

    Returns a dict with the samples of each lane, the register values at the
    end, the beats accepted before the run bit and the accepted beats per
    symbol start.
    """
    ingress = Ingress()
    lanes = [Lane(taps, twiddle, coefs[beam]) for beam in range(BEAMS)]
    outputs = [[] for _ in range(BEAMS)]

    epochs = []
    epoch = 0
    for beat in beats:
        epoch = max(epoch, beat.hold)
        epochs.append(epoch)

    position = 0
    accepted = []

    def accept(limit):
        nonlocal position
        start = position
        while position < len(beats) and epochs[position] <= limit:
            beat = beats[position]
            if not ingress.offer(beat.tuser, beat.tlast, beat.tdest, beat.tdata):
                break
            position += 1
        accepted.append(position - start)

    for period in range(periods):
        accept(period)
        if period == 0:
            before_run = position
        feeds = ingress.symbol_start(period % SLOT_SYMBOLS)
        for beam in range(BEAMS):
            outputs[beam].extend(lanes[beam].play(*feeds[beam]))
    accept(periods)

    window = 0
    delay = 0
    for beam, lane in enumerate(lanes):
        window |= int(lane.window_flag) << beam
        delay |= int(lane.delay_flag) << beam

    return {
        "outputs": outputs,
        "status": ingress.status(),
        "lanes": window | (delay << 8),
        "fifo": 0,
        "beats_before_run": before_run,
        "accepted": accepted,
        "left": len(beats) - position,
    }


# Beam mute (beam mute ECO)

MUTE_ADDRESS = 0x0024
MUTE_BITS = 0xFF

# Converter port timing behind the bridge, in core cycles. The MUTE register
# and the bridge's acknowledge change on the same core edge, and the AXI side
# sees the acknowledge on its next edge, two core cycles later, where BVALID
# rises. The bit then passes the two stages of u_mute, so the first word
# written with it is written on the third core edge after the register's.
MUTE_RESPONSE_CYCLES = 2
MUTE_STAGE_CYCLES = 3
SAMPLE_CYCLES = 9
FIFO_WORDS = 8
FIFO_START_LEVEL = 2
FIFO_SYNC_STAGES = 2
HOLD_AFTER_READS = 4

# Largest number of samples that the port gives with the old setting after
# BVALID, while the FIFO runs at its start level (mute_lag_range). Each word
# above that level adds one (mute_bound), and no fill exceeds the FIFO's depth.
MUTE_BOUND = 4


def mute_register(value):
    """MUTE after a write of value; a core reset clears it."""
    return value & MUTE_BITS


def mute_port(samples, changes, muted=False):
    """Samples of one converter port under mute changes.

    changes lists (boundary, muted) in order, where boundary is the index of
    the first sample that follows the new setting. A muted sample is a zero
    word, and the port gives exactly as many samples as without mute.
    """
    result = []
    position = 0
    for index, sample in enumerate(samples):
        while position < len(changes) and changes[position][0] <= index:
            muted = changes[position][1]
            position += 1
        result.append(0 if muted else sample)
    return result


def fifo_reads(write_phase, dac_phase, words, held=0):
    """Converter edges (in core cycles) that read words 0, 1, ... of the FIFO.

    Words are written on core edges write_phase + 9 k. The converter clock's
    rising edges come at dac_phase + 9 j, between core edges. The read side
    sees the write pointer through its two synchronizer stages and starts
    once it sees the start level. A clock held for held whole periods after
    the fourth read leaves the FIFO that many words above its start level.
    """
    writes = [write_phase + SAMPLE_CYCLES * k for k in range(words)]
    reads = []
    edge = dac_phase
    while len(reads) < words:
        if len(reads) == HOLD_AFTER_READS:
            edge += held * SAMPLE_CYCLES
            held = 0
        sampled = edge - FIFO_SYNC_STAGES * SAMPLE_CYCLES
        seen = sum(1 for time in writes if time < sampled)
        level = seen - len(reads)
        if (reads and level > 0) or (not reads and level >= FIFO_START_LEVEL):
            reads.append(edge)
        elif reads:
            raise Unspecified("underflow with a steady write side")
        edge += SAMPLE_CYCLES

    # The write side sees a read two core edges late, and a write that finds
    # every word taken overflows.
    for index, time in enumerate(writes):
        seen = sum(1 for read in reads if read < time - FIFO_SYNC_STAGES)
        if index - seen >= FIFO_WORDS:
            raise Unspecified("overflow with a held converter clock")
    return writes, reads


def mute_lag(write_phase, dac_phase, register_edge, words=64, held=0):
    """Samples at the port after BVALID that still follow the old setting."""
    writes, reads = fifo_reads(write_phase, dac_phase, words, held)
    response = register_edge + MUTE_RESPONSE_CYCLES
    first_new = register_edge + MUTE_STAGE_CYCLES
    return sum(1 for time, read in zip(writes, reads) if time < first_new and read > response)


def mute_bound(above):
    """Most old samples after BVALID with the FIFO standing above words over
    its start level."""
    return min(MUTE_BOUND + above, FIFO_WORDS)


def mute_lag_range(held=0):
    """Fewest and most old samples after BVALID over every phase that the
    held clock leaves without an overflow."""
    lags = []
    for write_phase in range(SAMPLE_CYCLES):
        for step in range(SAMPLE_CYCLES):
            dac_phase = step + 0.5
            try:
                fifo_reads(write_phase, dac_phase, 64, held)
            except Unspecified:
                continue
            for register_edge in range(200, 200 + 2 * SAMPLE_CYCLES):
                lags.append(mute_lag(write_phase, dac_phase, register_edge, held=held))
    if not lags:
        raise Unspecified("overflow at every phase")
    return min(lags), max(lags)
