#!/usr/bin/env python3
import argparse
import sys

from rxfft_model import FFT_SIZE, bank, bank_address, bin_index, unload_word

WORDS = FFT_SIZE // 2


def broken_bank(m):
    # Leaves out m[1:0], so the slots of passes 4 and 5 land twice in one bank.
    return ((m >> 8) + (m >> 6) + (m >> 4) + (m >> 2)) % 4


# SLOTS

def slots(p):
    """The four words of every slot of pass p, as the buffer reads them in one cycle."""
    stride = 1 << (8 - 2 * p) if p < 5 else 1
    for m in range(WORDS):
        if (m // stride) & 3 == 0:
            yield [m + q * stride for q in range(4)]


def slot_samples(p, words):
    """Butterflies (sets of sample indexes) whose samples the slot's words hold."""
    samples = {2 * m + half for m in words for half in (0, 1)}
    if p == 5:
        return samples, [{2 * m, 2 * m + 1} for m in words]
    span = 1 << (9 - 2 * p)
    bases = [2 * words[0], 2 * words[0] + 1]
    return samples, [{base + q * span for q in range(4)} for base in bases]


def check_slots(bank_of):
    failures = 0

    placement = {(bank_of(m), bank_address(m)) for m in range(WORDS)}
    if len(placement) != WORDS or any(address > 255 for _, address in placement):
        print("FAIL placement: two words share a bank address")
        failures += 1

    for p in range(6):
        covered = set()
        for words in slots(p):
            banks = [bank_of(m) for m in words]
            if len(set(banks)) != 4:
                if failures < 5:
                    print(f"FAIL pass {p}: slot words {words} in banks {banks}")
                failures += 1

            samples, butterflies = slot_samples(p, words)
            if set().union(*butterflies) != samples:
                print(f"FAIL pass {p}: slot words {words} do not hold whole butterflies")
                failures += 1
            covered.update(words)
        if covered != set(range(WORDS)):
            print(f"FAIL pass {p}: slots cover {len(covered)} of {WORDS} words")
            failures += 1
    if failures > 5:
        print(f"{failures} slot and placement failures in all")
    return failures


# UNLOAD AND RELOAD

def simulate_ownership(policy):
    """Full walk of symbol 0 against the body load of symbol 1; returns the lost bins."""
    content = {}
    for k in range(FFT_SIZE):
        m, half = unload_word(k)
        content[(m, half)] = (0, k)

    first_read = {}
    write_cycle = {}
    lost = []
    next_word = 0
    cycle = 0
    while next_word < WORDS or cycle < FFT_SIZE:
        if cycle < FFT_SIZE:
            k = cycle
            m, half = unload_word(k)
            if content[(m, half)] != (0, k):
                lost.append((k, m, write_cycle[m]))
            first_read.setdefault(m, cycle)

        # Writes land after the reads of the same cycle.
        if next_word < WORDS:
            if policy == "last_read":
                allowed = cycle >= FFT_SIZE - 1
            else:
                allowed = next_word in first_read
            if allowed:
                content[(next_word, 0)] = (1, 2 * next_word)
                content[(next_word, 1)] = (1, 2 * next_word + 1)
                write_cycle[next_word] = cycle
                next_word += 1
        cycle += 1
    return lost


def check_ownership():
    failures = 0

    if sorted(int(bin_index(k)) for k in range(FFT_SIZE)) != list(range(FFT_SIZE)):
        print("FAIL output order: bin_index is not a permutation")
        failures += 1

    lost = simulate_ownership("last_read")
    if lost:
        print(f"FAIL ownership: load after the last read loses {len(lost)} bins")
        failures += 1
    else:
        print("pass ownership: load after the last unload read loses no bin")

    lost = simulate_ownership("first_read")
    if not lost:
        print("FAIL ownership: load after each word's first read loses no bin, the check is blind")
        failures += 1
    else:
        k, m, written = lost[0]
        print(f"expected failure: load after each word's first read loses {len(lost)} bins,"
              f" first bin {k} (word {m}, written in cycle {written}, read in cycle {k})")
        for k, m, written in lost:
            if k == 1088:
                print(f"expected failure: bin 1088 shares word {m} with bin 64,"
                      f" which is rewritten in cycle {written}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken-bank", action="store_true",
                        help="use a bank function without m[1:0]")
    arguments = parser.parse_args()

    bank_of = broken_bank if arguments.broken_bank else bank
    failures = check_slots(bank_of)
    if not failures:
        print("pass slots: 6 passes x 256 slots, four words in four banks, every word once")
    failures += check_ownership()

    print("ADDRESSING FAIL" if failures else "ADDRESSING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
