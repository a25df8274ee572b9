#!/usr/bin/env python3
import sys


def fields(line):
    return line.split()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_traces.py REFERENCE DESIGN")
    with open(sys.argv[1]) as reference, open(sys.argv[2]) as design:
        names = []
        cycles = 0
        for number, (expected, seen) in enumerate(zip(reference, design), start=1):
            if expected.startswith("#"):
                names = fields(expected)[1:]
                if expected != seen:
                    print("MISMATCH trace headers differ")
                    return 1
                continue
            if expected != seen:
                left, right = fields(expected), fields(seen)
                print(f"MISMATCH first differing cycle {left[0]} (line {number})")
                for index, (a, b) in enumerate(zip(left, right)):
                    if a != b:
                        name = names[index] if index < len(names) else f"field {index}"
                        print(f"  {name}: reference {a}, design {b}")
                return 1
            cycles += 1
        rest_reference = reference.read()
        rest_design = design.read()
        if rest_reference or rest_design:
            print(f"MISMATCH traces end at different cycles after {cycles} equal cycles")
            return 1
    if cycles == 0:
        print("MISMATCH empty traces")
        return 1
    print(f"MATCH {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
