#!/usr/bin/env python3
import argparse
import sys

import numpy as np

FFT_SIZE = 2048
PASSES = 6
PHASE_MASK = (1 << 20) - 1
NUM_CHANNELS = 6
TABLE_ENTRIES = 256
FOLD_CONSTANT = 23170
STATUS_RSVD_SEEN = 0x2
STATUS_DESC_ERROR = 0x4
STATUS_SOS_ERROR = 0x8
REVISIONS = ("A", "B")


# FIXED-POINT HELPERS

def as_samples(values):
    samples = np.asarray(values, dtype=np.int64)
    if samples.ndim != 2 or samples.shape[1] != 2:
        raise ValueError("samples must have shape (n, 2), real and imaginary")
    return samples


def signed16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return values - ((values & 0x8000) << 1)


def saturate16(values):
    return np.clip(values, -32768, 32767)


def check16(values, where):
    if values.size and (values.min() < -32768 or values.max() > 32767):
        raise OverflowError(f"{where}: result leaves 16 bits")
    return values


def rnd(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def magnitude(values):
    values = np.asarray(values, dtype=np.int64)
    return values ^ (values >> 15)


def block_range(samples):
    bits = np.bitwise_or.reduce(magnitude(samples).ravel(), initial=0)
    return int(bits).bit_length()


def pack_words(samples):
    samples = as_samples(samples)
    return ((samples[:, 1] & 0xFFFF) << 16) | (samples[:, 0] & 0xFFFF)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([signed16(words), signed16(words >> 16)], axis=1)


# TABLES

def rounded(value):
    return int(np.floor(value + 0.5))


def octant_table():
    entries = []
    for i in range(TABLE_ENTRIES):
        angle = 2 * np.pi * i / FFT_SIZE
        cosine = rounded(32767 * np.cos(angle))
        sine = rounded(32767 * np.sin(angle))
        entries.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return entries


def raised_cosine(rolloff, gain=1.0):
    weights = []
    for i in range(rolloff):
        weight = rounded(gain * 32768 * 0.5 * (1 - np.cos(np.pi * (i + 0.5) / rolloff)))
        weights.append(min(weight, 0xFFFF))
    return weights


def rc_entries(weights):
    if len(weights) % 2:
        raise ValueError("roll-off length must be even")
    return [weights[2 * i] | (weights[2 * i + 1] << 16) for i in range(len(weights) // 2)]


def fold(exponents, table):
    """Cosine and sine of 2 pi e / 2048 from the octant table."""
    exponents = np.asarray(exponents, dtype=np.int64) & (FFT_SIZE - 1)
    entries = np.asarray(table, dtype=np.int64)
    cosines = np.append(signed16(entries >> 16), FOLD_CONSTANT)
    sines = np.append(signed16(entries), FOLD_CONSTANT)

    octant = exponents >> 8
    r = exponents & 0xFF
    u = 256 - r
    c_r, s_r, c_u, s_u = cosines[r], sines[r], cosines[u], sines[u]
    cos_choices = [c_r, s_u, -s_r, -c_u, -c_r, -s_u, s_r, c_u]
    sin_choices = [s_r, c_u, c_r, s_u, -s_r, -c_u, -c_r, -s_u]
    cosine = np.choose(octant, cos_choices)
    sine = np.choose(octant, sin_choices)
    return cosine, sine


def cmul(samples, exponents, table):
    """x * exp(-j 2 pi e / 2048), not saturated."""
    samples = as_samples(samples)
    cosine, sine = fold(exponents, table)
    real = (samples[:, 0] * cosine + samples[:, 1] * sine + (1 << 14)) >> 15
    imag = (samples[:, 1] * cosine - samples[:, 0] * sine + (1 << 14)) >> 15
    return np.stack([real, imag], axis=1)


# WINDOW

def window(symbol, prefix, rolloff, rc_base, window_on, rc_table):
    """Drop the prefix and weight the head onto the tail; returns the 2048 body samples."""
    symbol = as_samples(symbol)
    if symbol.shape[0] != prefix + FFT_SIZE:
        raise ValueError("symbol length must be prefix + 2048")
    if prefix % 2 or rolloff % 2 or rolloff > 224 or rolloff > prefix or prefix > 1022:
        raise ValueError(f"illegal channel setting P={prefix} R={rolloff}")

    body = symbol[prefix:].copy()
    if not window_on or rolloff == 0:
        return body

    i = np.arange(rolloff)
    entries = np.asarray(rc_table, dtype=np.int64)[(rc_base + i // 2) % TABLE_ENTRIES]
    weights = np.where(i % 2 == 0, entries & 0xFFFF, (entries >> 16) & 0xFFFF)[:, None]
    head = symbol[prefix - rolloff:prefix]
    tail = body[FFT_SIZE - rolloff:]
    body[FFT_SIZE - rolloff:] = saturate16(tail + (((head - tail) * weights + (1 << 14)) >> 15))
    return body


# FFT ENGINE

def pass_shift(p, block):
    return max(0, block - 12) if p < 5 else max(0, block - 14)


def fft_pass(samples, p, shift, table):
    """One in-place pass over the 2048 samples in index order; returns the new samples."""
    samples = as_samples(samples)
    result = samples.copy()
    index = np.arange(FFT_SIZE)

    if p == 5:
        even = index[0::2]
        a0, a1 = samples[even], samples[even + 1]
        result[even] = check16(rnd(a0 + a1, shift), "pass 5")
        result[even + 1] = check16(rnd(a0 - a1, shift), "pass 5")
        return result

    span = 1 << (9 - 2 * p)
    base = index[((index // span) & 3) == 0]
    a0, a1, a2, a3 = (samples[base + q * span] for q in range(4))

    t0 = a0 + a2
    t1 = a0 - a2
    t2 = a1 + a3
    t3 = a1 - a3
    b0 = t0 + t2
    b2 = t0 - t2
    b1 = np.stack([t1[:, 0] + t3[:, 1], t1[:, 1] - t3[:, 0]], axis=1)
    b3 = np.stack([t1[:, 0] - t3[:, 1], t1[:, 1] + t3[:, 0]], axis=1)

    j = base & (span - 1)
    result[base] = check16(rnd(b0, shift), f"pass {p}")
    for m, b in ((1, b1), (2, b2), (3, b3)):
        c = check16(rnd(b, shift), f"pass {p}")
        twiddle = (m * j * 4 ** p) % FFT_SIZE
        result[base + m * span] = check16(cmul(c, twiddle, table), f"pass {p}")
    return result


def bin_index(k):
    """Buffer index n that holds bin k after the six passes."""
    k = np.asarray(k, dtype=np.int64)
    return (((k & 3) << 9) | (((k >> 2) & 3) << 7) | (((k >> 4) & 3) << 5)
            | (((k >> 6) & 3) << 3) | (((k >> 8) & 3) << 1) | ((k >> 10) & 1))


def passes(samples, table):
    """Yields (p, shift, samples after the pass, range after the pass)."""
    samples = as_samples(samples)
    block = block_range(samples)
    for p in range(PASSES):
        shift = pass_shift(p, block)
        samples = fft_pass(samples, p, shift, table)
        block = block_range(samples)
        yield p, shift, samples, block


def transform(samples, table):
    """Returns (bins in natural order, block exponent E)."""
    exponent = 0
    result = as_samples(samples)
    for _, shift, result, _ in passes(samples, table):
        exponent += shift
    return result[bin_index(np.arange(FFT_SIZE))], exponent


# BUFFER ADDRESSING

def digits(m):
    return [(m >> shift) & 3 for shift in (8, 6, 4, 2, 0)]


def bank(m):
    return sum(digits(m)) % 4


def bank_address(m):
    return m >> 2


def unload_word(k):
    """(word m, half) read for bin k during the unload."""
    n = int(bin_index(k))
    return n >> 1, n & 1


# RAMP

class Descriptor:
    def __init__(self, word):
        self.word = word
        self.start = word & 0x7FF
        self.end = (word >> 11) & 0x7FF
        self.phi = (word >> 22) & 0xFFFF
        self.delta = (word >> 38) & 0xFFFFF
        self.last = (word >> 58) & 1
        self.empty = (word >> 59) & 1
        self.reserved = (word >> 63) & 1


def descriptor(start, end, phi=0, delta=0, last=0, empty=0, reserved=0, spare=0):
    return ((start & 0x7FF) | ((end & 0x7FF) << 11) | ((phi & 0xFFFF) << 22)
            | ((delta & 0xFFFFF) << 38) | (last << 58) | (empty << 59)
            | ((spare & 7) << 60) | (reserved << 63))


def split_descriptors(words):
    """Groups the descriptor stream per symbol (up to the last or empty bit)."""
    groups, group = [], []
    for word in words:
        group.append(word)
        parsed = Descriptor(word)
        if parsed.last or parsed.empty:
            groups.append(group)
            group = []
    return groups, group


def ramp(bins, exponent, channel, descriptors, sine_table, revision="A"):
    """Walk one symbol; returns (beats, status bits). A beat is (tlast, tuser, tdata)."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    bins = as_samples(bins)
    beats = []
    status = 0
    segment = 0
    previous_end = None
    delta = 0
    phase = 0

    for word in descriptors:
        item = Descriptor(word)
        # Bit 63 is reserved in revision A only.
        if item.reserved and revision == "A":
            status |= STATUS_RSVD_SEEN
        if item.empty:
            break

        valid = item.end >= item.start and (previous_end is None or item.start > previous_end)
        if not valid:
            status |= STATUS_DESC_ERROR
        else:
            # Continue steps the previous delta over the gap and onto the new start.
            if revision == "B" and item.reserved and previous_end is not None:
                phase = (phase + (item.start - previous_end) * delta) & PHASE_MASK
            else:
                phase = (item.phi << 4) & PHASE_MASK
            delta = item.delta

            count = item.end - item.start + 1
            phases = (phase + np.arange(count, dtype=np.int64) * delta) & PHASE_MASK
            rotation = ((phases + 256) >> 9) & (FFT_SIZE - 1)
            rotated = saturate16(cmul(bins[item.start:item.end + 1], rotation, sine_table))
            words = pack_words(rotated)
            for offset in range(count):
                k = item.start + offset
                tlast = int(item.last and k == item.end)
                tuser = k | ((segment & 15) << 11) | ((exponent & 31) << 15) | ((channel & 7) << 20)
                beats.append((tlast, tuser, int(words[offset])))
            phase = int(phases[-1])
            previous_end = item.end

        segment += 1
        if item.last:
            break
    return beats, status


# REGISTERS AND STREAM

class Rxfft:
    def __init__(self, revision="A"):
        self.revision = revision
        self.run = 0
        self.channels = [0] * NUM_CHANNELS
        self.rc = [0] * TABLE_ENTRIES
        self.twiddle = [0] * TABLE_ENTRIES
        self.sine = [0] * TABLE_ENTRIES
        self.status = 0

    def apb_write(self, address, data):
        if address == 0x000:
            self.run = data & 1
        elif address == 0x004:
            self.status &= ~(data & 0xE)
        elif 0x040 <= address < 0x040 + 4 * NUM_CHANNELS and address % 4 == 0:
            self.channels[(address - 0x040) // 4] = data & 0x0FFFFFFF
        elif 0x400 <= address <= 0x7FC:
            self.rc[(address - 0x400) // 4] = data
        elif 0x800 <= address <= 0xBFC:
            self.twiddle[(address - 0x800) // 4] = data
        elif 0xC00 <= address <= 0xFFC:
            self.sine[(address - 0xC00) // 4] = data
        else:
            raise ValueError(f"write to unmapped address {address:#05x}")

    def channel_setting(self, channel):
        value = self.channels[channel]
        return {"prefix": value & 0x3FF, "rolloff": (value >> 10) & 0xFF,
                "rc_base": (value >> 18) & 0xFF, "window_on": (value >> 26) & 1,
                "enable": (value >> 27) & 1}

    def symbols(self, beats):
        """Splits the input beats into accepted symbols: (channel, setting, samples)."""
        accepted = []
        state = "between"
        collected = []
        for user, data in beats:
            channel = user & 7
            start = (user >> 3) & 1

            if state == "symbol":
                if start:
                    self.status |= STATUS_SOS_ERROR
                collected.append(data & 0xFFFFFFFF)
                collected.append((data >> 32) & 0xFFFFFFFF)
                if len(collected) == setting["prefix"] + FFT_SIZE:
                    accepted.append((symbol_channel, setting, unpack_words(collected)))
                    state = "between"
                continue

            if not start:
                if state == "between":
                    self.status |= STATUS_SOS_ERROR
                continue

            if not self.run:
                raise ValueError("symbol start while CTRL.RUN is 0")
            if channel >= NUM_CHANNELS or not self.channel_setting(channel)["enable"]:
                state = "dropping"
                continue

            symbol_channel = channel
            setting = self.channel_setting(channel)
            collected = [data & 0xFFFFFFFF, (data >> 32) & 0xFFFFFFFF]
            state = "symbol"
            if len(collected) == setting["prefix"] + FFT_SIZE:
                accepted.append((symbol_channel, setting, unpack_words(collected)))
                state = "between"

        if state == "symbol":
            raise ValueError("input ends inside a symbol")
        return accepted

    def process(self, beats, descriptor_words):
        """Returns the output beats of a whole case; the sticky bits are left in status."""
        output = []
        groups, rest = split_descriptors(descriptor_words)
        symbols = self.symbols(beats)
        if rest or len(groups) != len(symbols):
            raise ValueError(f"{len(symbols)} symbols but {len(groups)} descriptor groups"
                             f" and {len(rest)} descriptors left over")

        for (channel, setting, samples), group in zip(symbols, groups):
            body = window(samples, setting["prefix"], setting["rolloff"], setting["rc_base"],
                          setting["window_on"], self.rc)
            bins, exponent = transform(body, self.twiddle)
            beats_out, status = ramp(bins, exponent, channel, group, self.sine, self.revision)
            output.extend(beats_out)
            self.status |= status
        return output


# CASE FILES

def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def run_case(folder, revision="A"):
    """Runs the model on a case folder; returns (output beats, sticky STATUS bits)."""
    core = Rxfft(revision)
    for operation, address, data in read_lines(f"{folder}/config.txt"):
        if operation != "W":
            raise ValueError(f"unknown operation {operation}")
        core.apb_write(int(address, 16), int(data, 16))
    beats = [(int(user, 16), int(data, 16)) for user, data in read_lines(f"{folder}/input.txt")]
    words = [int(fields[0], 16) for fields in read_lines(f"{folder}/desc.txt")]
    return core.process(beats, words), core.status


# CROSS-CHECK AGAINST FLOATING POINT

def decibels(error, reference):
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(reference) ** 2))


def check_transform(generator, trials=24):
    table = octant_table()
    worst = -np.inf
    print(f"{'level dBFS':>10} {'g':>3} {'E':>3} {'error dB':>9}")
    for trial in range(trials):
        level = -3.0 - 3.0 * (trial % 8)
        scale = 32768 * 10 ** (level / 20) / np.sqrt(2)
        samples = saturate16(np.rint(generator.normal(0, scale, (FFT_SIZE, 2)))).astype(np.int64)

        bins, exponent = transform(samples, table)
        measured = (bins[:, 0] + 1j * bins[:, 1]) * 2.0 ** exponent
        reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1])
        error = decibels(measured - reference, reference)
        worst = max(worst, error)
        print(f"{level:10.1f} {block_range(samples):3d} {exponent:3d} {error:9.1f}")
    print(f"transform: worst error {worst:.1f} dB")
    return worst < -60


def check_fold():
    angle = 2 * np.pi * np.arange(FFT_SIZE) / FFT_SIZE
    cosine, sine = fold(np.arange(FFT_SIZE), octant_table())
    worst = max(np.max(np.abs(cosine - 32767 * np.cos(angle))), np.max(np.abs(sine - 32767 * np.sin(angle))))
    print(f"octant fold: worst error {worst:.3f} LSB over 2048 angles")
    return worst <= 0.5


def check_ramp(generator):
    bins = generator.integers(-23000, 23000, (FFT_SIZE, 2))
    phi, delta = 12345, 777777
    beats, _ = ramp(bins, 0, 0, [descriptor(0, FFT_SIZE - 1, phi, delta, last=1)], octant_table())
    rotated = unpack_words([tdata for _, _, tdata in beats])
    k = np.arange(FFT_SIZE)
    angle = 2 * np.pi * (phi / 65536 + k * delta / 2 ** 20)
    reference = (bins[:, 0] + 1j * bins[:, 1]) * np.exp(-1j * angle)
    error = decibels(rotated[:, 0] + 1j * rotated[:, 1] - reference, reference)
    print(f"ramp rotation: error {error:.1f} dB (11-bit angle)")
    return error < -55


def check_continue(generator, revision):
    """A grant split by a band, continued in revision B, against one segment over both parts."""
    bins = generator.integers(-23000, 23000, (FFT_SIZE, 2))
    phi, delta = 40000, 1048000
    table = octant_table()
    whole, _ = ramp(bins, 0, 0, [descriptor(100, 1099, phi, delta, last=1)], table, revision)
    split, status = ramp(bins, 0, 0, [descriptor(100, 499, phi, delta),
                                      descriptor(600, 1099, 12345, delta, last=1, reserved=1)],
                         table, revision)
    kept = [beat[2] for beat in whole if not 500 <= beat[1] & 0x7FF < 600]
    matches = [beat[2] for beat in split] == kept
    expected = (True, 0) if revision == "B" else (False, STATUS_RSVD_SEEN)
    print(f"continue across a band: revision {revision}, phases {'kept' if matches else 'reloaded'},"
          f" STATUS {status:#x}")
    return (matches, status) == expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=REVISIONS, default="A",
                        help="descriptor bit 63 reserved (A) or continue (B)")
    arguments = parser.parse_args()

    source = np.random.default_rng(1)
    results = [check_transform(source), check_fold(), check_ramp(source),
               check_continue(source, arguments.revision)]
    print("MODEL PASS" if all(results) else "MODEL FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
