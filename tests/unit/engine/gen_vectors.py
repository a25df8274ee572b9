#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from rxfft_model import FFT_SIZE, block_range, octant_table, pack_words, passes, saturate16  # noqa: E402

WORDS = FFT_SIZE // 2


# SYMBOLS

def tone(amplitude, bin_number, phase=0.0):
    n = np.arange(FFT_SIZE)
    values = amplitude * np.exp(1j * (2 * np.pi * bin_number * n / FFT_SIZE + phase))
    return np.stack([np.floor(values.real + 0.5), np.floor(values.imag + 0.5)], axis=1)


def constant(real, imag):
    return np.tile([real, imag], (FFT_SIZE, 1))


def inverse_radix4_pass(values, p):
    """Floating-point inverse of pass p, without shift or rounding."""
    result = values.copy()
    span = 1 << (9 - 2 * p)
    index = np.arange(FFT_SIZE)
    base = index[((index // span) & 3) == 0]
    j = base & (span - 1)
    b = [values[base + m * span] * np.exp(2j * np.pi * m * j * 4 ** p / FFT_SIZE) for m in range(4)]
    t0 = (b[0] + b[2]) / 2
    t2 = (b[0] - b[2]) / 2
    t1 = (b[1] + b[3]) / 2
    t3 = (b[3] - b[1]) / 2j
    result[base] = (t0 + t1) / 2
    result[base + 2 * span] = (t0 - t1) / 2
    result[base + span] = (t2 + t3) / 2
    result[base + 3 * span] = (t2 - t3) / 2
    return result


def radix2_stress(group, level):
    """Input whose pass 3 leaves four diagonal samples that pass 4 turns into one part above 2^14."""
    target = np.zeros(FFT_SIZE, dtype=complex)
    for q in range(4):
        target[8 * group + 1 + 2 * q] = np.exp(1j * np.pi / 4) * 1j ** q
    for p in (3, 2, 1, 0):
        target = inverse_radix4_pass(target, p)
    target *= level * 32767 / np.max(np.abs(np.concatenate([target.real, target.imag])))
    return np.stack([np.floor(target.real + 0.5), np.floor(target.imag + 0.5)], axis=1)


def symbols(generator):
    cases = []

    # Full-scale random and structured symbols
    cases.append(("random full range", generator.integers(-32768, 32768, (FFT_SIZE, 2))))
    cases.append(("constant negative full scale", constant(-32768, -32768)))
    cases.append(("constant positive full scale", constant(32767, 32767)))
    alternating = constant(32767, -32768)
    alternating[1::2] = [-32768, 32767]
    cases.append(("alternating full scale", alternating))
    impulse = constant(0, 0)
    impulse[0] = [-32768, -32768]
    cases.append(("impulse full scale", impulse))
    cases.append(("tone bin 0 full scale", tone(32767, 0)))
    cases.append(("tone bin 517 full scale", tone(32767, 517, 0.3)))
    cases.append(("tone bin 1024 full scale", tone(32767, 1024)))

    # Gaussian symbols over the whole range of levels
    for level in (-3, -12, -21, -30, -45, -60, -75):
        rms = 32768 * 10 ** (level / 20) / np.sqrt(2)
        cases.append((f"gaussian {level} dBFS", generator.normal(0, rms, (FFT_SIZE, 2))))

    # Block ranges at the shift thresholds
    for bound in (4096, 8192, 16384):
        values = generator.integers(-bound, bound, (FFT_SIZE, 2))
        values[generator.integers(0, FFT_SIZE)] = [-bound, bound - 1]
        cases.append((f"uniform within {bound}", values))

    # Pass 5 shift of one
    cases.append(("pass 5 shift, group 0", radix2_stress(0, 0.9)))
    cases.append(("pass 5 shift, group 37", radix2_stress(37, 1.0)))

    # Tiny symbols
    cases.append(("all zero", constant(0, 0)))
    cases.append(("random one LSB", generator.integers(-1, 2, (FFT_SIZE, 2))))
    single = constant(0, 0)
    single[1234] = [1, 0]
    cases.append(("single LSB", single))
    return [(name, saturate16(np.asarray(values)).astype(np.int64)) for name, values in cases]


# VECTOR FILES

def word_lines(samples):
    # Word m holds samples 2m (bits 31:0) and 2m + 1 (bits 63:32).
    packed = pack_words(samples)
    return [f"{int(packed[2 * m + 1]):08x}{int(packed[2 * m]):08x}" for m in range(WORDS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    table = octant_table()
    cases = symbols(generator)
    os.makedirs(arguments.folder, exist_ok=True)

    with open(os.path.join(arguments.folder, "twiddle.hex"), "w") as handle:
        handle.writelines(f"{entry:08x}\n" for entry in table)

    inputs, expected, summary = [], [], []
    for name, samples in cases:
        inputs.extend(word_lines(samples))
        exponent = 0
        shifts = []
        for _, shift, result, _ in passes(samples, table):
            exponent += shift
            shifts.append(shift)
            expected.extend(word_lines(result))
        summary.append((block_range(samples), exponent, name, shifts))

    with open(os.path.join(arguments.folder, "input.hex"), "w") as handle:
        handle.writelines(line + "\n" for line in inputs)
    with open(os.path.join(arguments.folder, "expected.hex"), "w") as handle:
        handle.writelines(line + "\n" for line in expected)
    with open(os.path.join(arguments.folder, "cases.hex"), "w") as handle:
        handle.writelines(f"{block:x} {exponent:02x}\n" for block, exponent, _, _ in summary)
    for number, (block, exponent, name, shifts) in enumerate(summary):
        print(f"case {number:2d}  g {block:2d}  shifts {shifts}  E {exponent:2d}  {name}")
    print(f"{len(cases)} cases written to {arguments.folder}")


if __name__ == "__main__":
    main()
