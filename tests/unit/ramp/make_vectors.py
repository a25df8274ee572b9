#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rxfft_model as model  # noqa: E402

FFT_SIZE = model.FFT_SIZE


# DESCRIPTOR PATTERNS

def random_fields(source):
    return {"phi": int(source.integers(0, 1 << 16)),
            "delta": int(source.choice([0, 1, (1 << 20) - 1, int(source.integers(0, 1 << 20))])),
            "reserved": int(source.random() < 0.1),
            "spare": int(source.integers(0, 8))}


def segments_between(source, low, high, count, gap_max):
    """Ascending segments inside [low, high], gaps of 0 to gap_max bins."""
    result = []
    position = low
    for _ in range(count):
        if position > high:
            break
        start = position + int(source.integers(0, gap_max + 1)) if result else position
        if start > high:
            break
        length = int(source.integers(1, 8))
        end = min(high, start + length - 1)
        result.append((start, end))
        position = end + 1
    return result


def symbol_descriptors(source, pattern):
    words = []
    if pattern == "full":
        spans = [(0, FFT_SIZE - 1)]
    elif pattern == "grant":
        start = int(source.integers(0, 200))
        spans = [(start, FFT_SIZE - 1 - int(source.integers(0, 200)))]
    elif pattern == "split":
        spans = []
        position = int(source.integers(0, 64))
        for _ in range(int(source.integers(2, 5))):
            start = position + int(source.integers(0, 40))
            end = start + int(source.integers(0, 300))
            if end >= FFT_SIZE:
                break
            spans.append((start, end))
            position = end + 1
        if not spans:
            spans = [(position, position)]
    elif pattern == "tiny":
        low = int(source.integers(0, FFT_SIZE - 200))
        spans = segments_between(source, low, low + 180, int(source.integers(10, 40)),
                                 int(source.choice([0, 0, 1, 3])))
    elif pattern == "edges":
        spans = [(0, 0), (1, 5), (FFT_SIZE - 3, FFT_SIZE - 1)]
    elif pattern == "empty":
        return [model.descriptor(int(source.integers(0, FFT_SIZE)), int(source.integers(0, FFT_SIZE)),
                                 empty=1, last=int(source.integers(0, 2)),
                                 reserved=int(source.random() < 0.3))]
    else:
        raise ValueError(pattern)

    for start, end in spans:
        words.append(model.descriptor(start, end, **random_fields(source)))

    # Malformed descriptors and early ends among the good ones
    if source.random() < 0.35:
        for _ in range(int(source.integers(1, 4))):
            position = int(source.integers(0, len(words) + 1))
            if source.random() < 0.5:
                start = int(source.integers(1, FFT_SIZE))
                bad = model.descriptor(start, int(source.integers(0, start)), **random_fields(source))
            else:
                bad = model.descriptor(int(source.integers(0, FFT_SIZE)), FFT_SIZE - 1,
                                       **random_fields(source))
            words.insert(position, bad)
    if source.random() < 0.1 and len(words) > 1:
        words.insert(int(source.integers(1, len(words))),
                     model.descriptor(0, 0, empty=1, reserved=int(source.random() < 0.5)))

    # The group ends at the first last or empty bit
    cut = len(words)
    for index, word in enumerate(words):
        parsed = model.Descriptor(word)
        if parsed.empty:
            cut = index + 1
            break
    words = words[:cut]
    if not model.Descriptor(words[-1]).empty:
        words[-1] |= 1 << 58
    return words


def counts(group, revision):
    reserved = sum(model.Descriptor(word).reserved for word in group) if revision == "A" else 0
    errors = 0
    previous_end = None
    for word in group:
        item = model.Descriptor(word)
        if item.empty:
            break
        if item.end >= item.start and (previous_end is None or item.start > previous_end):
            previous_end = item.end
        else:
            errors += 1
        if item.last:
            break
    return reserved, errors


def symbol_bins(source):
    kind = source.random()
    if kind < 0.15:
        return source.choice([-32768, 32767], (FFT_SIZE, 2))
    if kind < 0.3:
        return source.integers(-300, 300, (FFT_SIZE, 2))
    return source.integers(-32768, 32768, (FFT_SIZE, 2))


# FILES

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=6)
    parser.add_argument("--symbols", type=int, default=6)
    parser.add_argument("--boundaries", action="store_true",
                        help="mostly short segments, gaps, empty and malformed descriptors")
    parser.add_argument("--revision", choices=model.REVISIONS,
                        default=os.environ.get("RXFFT_REVISION", "A"),
                        help="bit 63 reserved (A) or continue (B); default from RXFFT_REVISION, else A")
    arguments = parser.parse_args()

    source = np.random.default_rng(arguments.seed)
    table = model.octant_table()
    patterns = ["full", "grant", "split", "split", "tiny", "tiny", "edges", "empty"]
    if arguments.boundaries:
        patterns = ["split", "tiny", "tiny", "tiny", "edges", "empty", "empty"]

    bins_lines, symbol_lines, desc_lines, expect_lines, run_lines = [], [], [], [], []
    for run in range(arguments.runs):
        first_symbol, first_desc, first_beat = len(symbol_lines), len(desc_lines), len(expect_lines)
        run_reserved = run_errors = 0
        for _ in range(arguments.symbols):
            bins = symbol_bins(source)
            exponent = int(source.integers(0, 32))
            channel = int(source.integers(0, 8))
            group = symbol_descriptors(source, patterns[int(source.integers(0, len(patterns)))])
            beats, _ = model.ramp(bins, exponent, channel, group, table, arguments.revision)
            reserved, errors = counts(group, arguments.revision)
            run_reserved += reserved
            run_errors += errors

            bins_lines.extend(f"{word:08x}" for word in model.pack_words(bins))
            symbol_lines.append(f"{(channel << 5) | exponent:02x}")
            desc_lines.extend(f"{word:016x}" for word in group)
            expect_lines.extend(f"{(tlast << 55) | (tuser << 32) | tdata:014x}" for tlast, tuser, tdata in beats)

        # Some runs are cut by a reset in mid-traffic
        reset_cut = int(run > 0 and source.random() < 0.4)
        run_lines.append(" ".join(f"{value:08x}" for value in (
            len(symbol_lines) - first_symbol, len(desc_lines) - first_desc,
            len(expect_lines) - first_beat, run_reserved, run_errors, reset_cut)))

    os.makedirs(arguments.out, exist_ok=True)
    files = {"table.hex": [f"{word:08x}" for word in table], "bins.hex": bins_lines,
             "symbols.hex": symbol_lines, "desc.hex": desc_lines, "expect.hex": expect_lines,
             "runs.hex": run_lines}
    for name, lines in files.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"revision {arguments.revision}: {arguments.runs} runs, {len(symbol_lines)} symbols, "
          f"{len(desc_lines)} descriptors, {len(expect_lines)} beats")


if __name__ == "__main__":
    main()
