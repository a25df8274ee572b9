#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from rxfft_model import FFT_SIZE, Rxfft, block_range, pack_words, raised_cosine, rc_entries, window  # noqa: E402

BEAT_DROPPED = 0
BEAT_PREFIX = 1
BEAT_BODY = 2
BEAT_FIRST = 4


def setting(prefix, rolloff, rc_base, window_on=1, enable=1):
    return prefix | (rolloff << 10) | (rc_base << 18) | (window_on << 26) | (enable << 27)


def samples_to_beats(samples):
    words = pack_words(samples)
    return [int(words[2 * j]) | (int(words[2 * j + 1]) << 32) for j in range(len(words) // 2)]


def random_symbol(generator, length):
    level = generator.choice([200, 4000, 20000, 32767])
    values = generator.integers(-level, level + 1, size=(length, 2))
    return np.clip(values, -32768, 32767)


def rc_table(generator):
    table = [int(value) for value in generator.integers(0, 1 << 32, size=256, dtype=np.uint64)]
    curve = rc_entries(raised_cosine(224))
    table[0:len(curve)] = curve
    # Weights of 0.5 and 1.5 put half of the products exactly on a rounding tie.
    table[150:170] = [0x40004000] * 10 + [0xC0004000] * 10
    table[200:220] = [0x4000C000] * 20
    return table


# SYMBOL STREAMS

def symbol_beats(generator, channel, prefix):
    samples = random_symbol(generator, prefix + FFT_SIZE)
    beats = samples_to_beats(samples)
    stream = []
    for index, data in enumerate(beats):
        user = channel | (8 if index == 0 else 0)
        kind = BEAT_PREFIX if 2 * index < prefix else BEAT_BODY
        stream.append((user, data, kind | (BEAT_FIRST if index == 0 else 0)))
    return stream


def garbage(generator, count, channel=0):
    return [(channel, int(generator.integers(0, 1 << 63)), BEAT_DROPPED) for _ in range(count)]


def with_start_inside(generator, beats, positions):
    marked = list(beats)
    for position in positions:
        user, data, kind = marked[position]
        marked[position] = (user | 8, data, kind)
    return marked


def sos_errors(beats, channels):
    """Counts the SOS_ERROR events of the input rules."""
    errors = 0
    state = "between"
    left = 0
    for user, _, _ in beats:
        start = (user >> 3) & 1
        channel = user & 7
        if state == "symbol":
            errors += start
            left -= 1
            if left == 0:
                state = "between"
            continue
        if not start:
            errors += state == "between"
            continue
        value = channels[channel] if channel < 6 else 0
        if not (value >> 27) & 1:
            state = "dropping"
            continue
        left = (value & 0x3FF) // 2 + FFT_SIZE // 2 - 1
        state = "symbol" if left else "between"
    return errors


# CASES

def case_mixed(generator):
    channels = [
        setting(640, 224, 0),
        setting(1022, 224, 150),
        setting(224, 224, 20),
        setting(300, 100, 40, window_on=0),
        setting(2, 2, 255),
        setting(100, 0, 7),
    ]
    beats = []
    for channel in [0, 1, 2, 3, 4, 5, 4, 1, 0, 2, 5, 3]:
        beats += symbol_beats(generator, channel, channels[channel] & 0x3FF)
    return channels, beats, {}


def case_prefix_zero(generator):
    channels = [
        setting(0, 0, 0),
        setting(640, 224, 0),
        setting(2, 0, 0),
        setting(96, 64, 30),
        setting(4, 4, 90),
        setting(6, 2, 33),
    ]
    beats = []
    for channel in [0, 0, 1, 2, 0, 3, 2, 2, 0, 4, 4, 5, 0, 5]:
        beats += symbol_beats(generator, channel, channels[channel] & 0x3FF)
    return channels, beats, {}


# The buffer stays busy long after each load, so nearly every symbol start meets no free
# buffer while channels of prefix 0 are enabled. The longest prefix must still be taken at once.
def case_prefix_wait(generator):
    channels = [
        setting(1022, 224, 0),
        setting(0, 0, 0),
        setting(2, 2, 255),
        setting(640, 224, 0, enable=0),
        setting(0, 0, 0, window_on=0),
        setting(96, 64, 30),
    ]
    beats = []
    beats += symbol_beats(generator, 1, 0)
    beats += symbol_beats(generator, 0, 1022)
    beats += symbol_beats(generator, 1, 0)
    beats += symbol_beats(generator, 1, 0)
    beats += garbage(generator, 7)
    beats += symbol_beats(generator, 0, 1022)
    beats += [(3 | 8, 4, BEAT_DROPPED)] + garbage(generator, 30, channel=3)
    beats += symbol_beats(generator, 2, 2)
    beats += symbol_beats(generator, 0, 1022)
    beats += [(6 | 8, 5, BEAT_DROPPED)] + garbage(generator, 3, channel=6)
    beats += symbol_beats(generator, 4, 0)
    beats += [(3 | 8, 6, BEAT_DROPPED)]
    beats += symbol_beats(generator, 0, 1022)
    beats += garbage(generator, 2, channel=1)
    beats += symbol_beats(generator, 1, 0)
    beats += symbol_beats(generator, 5, 96)
    beats += symbol_beats(generator, 4, 0)
    return channels, beats, {"busy": 2600}


def case_errors(generator):
    channels = [
        setting(64, 32, 3),
        setting(640, 224, 0, enable=0),
        setting(224, 128, 9),
        setting(10, 10, 77),
        setting(300, 0, 0, window_on=0),
        setting(1022, 200, 100),
    ]
    beats = []
    beats += garbage(generator, 5)
    beats += symbol_beats(generator, 0, 64)
    beats += garbage(generator, 3, channel=6) + [(6 | 8, 0, BEAT_DROPPED)] + garbage(generator, 40, channel=6)
    beats += [(7 | 8, 1, BEAT_DROPPED)] + garbage(generator, 17, channel=7)
    beats += [(1 | 8, 2, BEAT_DROPPED)] + garbage(generator, 1100, channel=1)
    beats += with_start_inside(generator, symbol_beats(generator, 2, 224), [5, 111, 112, 500, 1135])
    beats += garbage(generator, 2)
    beats += with_start_inside(generator, symbol_beats(generator, 3, 10), [1, 4, 5, 1028])
    beats += symbol_beats(generator, 4, 300)
    beats += [(1 | 8, 3, BEAT_DROPPED)] + garbage(generator, 9, channel=1)
    beats += symbol_beats(generator, 5, 1022)
    beats += garbage(generator, 1)
    beats += symbol_beats(generator, 0, 64)
    return channels, beats, {}


def case_full_rate(generator):
    channels = [
        setting(640, 224, 0),
        setting(96, 64, 112),
        setting(1022, 224, 40),
        setting(40, 40, 200),
        setting(128, 0, 0, window_on=0),
        setting(256, 96, 60),
    ]
    beats = []
    for channel in [0, 1, 2, 3, 4, 5, 0, 3]:
        beats += symbol_beats(generator, channel, channels[channel] & 0x3FF)
    return channels, beats, {"full_rate": 1}


CASES = {
    "mixed": case_mixed,
    "prefix_zero": case_prefix_zero,
    "errors": case_errors,
    "full_rate": case_full_rate,
    "prefix_wait": case_prefix_wait,
}


# FILES

def write_case(folder, name, seed):
    generator = np.random.default_rng(seed)
    channels, beats, flags = CASES[name](generator)
    table = rc_table(generator)

    core = Rxfft()
    core.run = 1
    core.channels = [value & 0x0FFFFFFF for value in channels]
    core.rc = table
    symbols = core.symbols([(user, data) for user, data, _ in beats])

    words = []
    meta = []
    for channel, values, samples in symbols:
        body = window(samples, values["prefix"], values["rolloff"], values["rc_base"],
                      values["window_on"], table)
        packed = pack_words(body)
        words += [int(packed[2 * m]) | (int(packed[2 * m + 1]) << 32) for m in range(FFT_SIZE // 2)]
        meta.append((block_range(body) << 3) | channel)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "channels.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in channels)
    with open(os.path.join(folder, "rc.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in table)
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        handle.writelines(f"{kind:x}{user:x}{data:016x}\n" for user, data, kind in beats)
    with open(os.path.join(folder, "words.hex"), "w") as handle:
        handle.writelines(f"{value:016x}\n" for value in words)
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.writelines(f"{value:02x}\n" for value in meta)
    with open(os.path.join(folder, "summary.hex"), "w") as handle:
        summary = [len(beats), len(symbols), sos_errors(beats, channels),
                   flags.get("full_rate", 0), flags.get("busy", 0)]
        handle.writelines(f"{value:08x}\n" for value in summary)
    print(f"{name}: {len(beats)} beats, {len(symbols)} symbols")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for index, name in enumerate(CASES):
        write_case(os.path.join(arguments.folder, name), name, arguments.seed + index)


if __name__ == "__main__":
    main()
