#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PATCH = os.path.join(ROOT, "eco", "continue.patch")
HEADER = ("# Revision B of rxfft: descriptor bit 63 becomes continue. Apply with patch -p1 at the root.\n"
          "# The rtl/ sections are written by eco/make_patch.py from a patched copy, and the\n"
          "# sections for other files are kept as they stand.\n")
HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")


def run(command, cwd, codes=(0,)):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if result.returncode not in codes:
        sys.exit(f"{' '.join(command)} failed:\n{result.stdout}{result.stderr}")
    return result.stdout


# SECTIONS OF AN EXISTING PATCH
# A section is one file's headers and hunks. Hunk lengths are counted, so that a
# removed line that begins with "-- " is not taken for a new header.

def sections(text):
    lines = text.splitlines(keepends=True)
    found = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not (line.startswith("diff ") or line.startswith("--- ")):
            index += 1
            continue
        begin = index
        while index < len(lines) and not lines[index].startswith("+++ "):
            index += 1
        if index == len(lines):
            sys.exit(f"{PATCH}: header without +++ line at line {begin + 1}")
        path = lines[index][4:].split("\t")[0].strip()
        index += 1
        while index < len(lines):
            match = HUNK.match(lines[index])
            if not match:
                break
            old = int(match.group(1) or 1)
            new = int(match.group(2) or 1)
            index += 1
            while (old > 0 or new > 0) and index < len(lines):
                mark = lines[index][:1]
                if mark in (" ", "\n"):
                    old -= 1
                    new -= 1
                elif mark == "-":
                    old -= 1
                elif mark == "+":
                    new -= 1
                index += 1
            while index < len(lines) and lines[index].startswith("\\"):
                index += 1
        found.append((path, "".join(lines[begin:index])))
    return found


def is_rtl(path):
    return path.split("/", 1)[-1].startswith("rtl/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="folder whose rtl/ holds revision B")
    parser.add_argument("--base", default="HEAD", help="commit whose rtl/ is revision A")
    arguments = parser.parse_args()
    tree = os.path.abspath(arguments.tree)

    kept = []
    if os.path.exists(PATCH):
        kept = [text for path, text in sections(open(PATCH).read()) if not is_rtl(path)]

    with tempfile.TemporaryDirectory() as scratch:
        # REVISION A AND B SIDE BY SIDE
        os.makedirs(os.path.join(scratch, "a"))
        archive = subprocess.run(["git", "archive", arguments.base, "rtl"], cwd=ROOT,
                                 capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", os.path.join(scratch, "a")], input=archive, check=True)
        os.makedirs(os.path.join(scratch, "b"))
        shutil.copytree(os.path.join(tree, "rtl"), os.path.join(scratch, "b", "rtl"))

        rtl = run(["git", "diff", "--no-index", "--no-prefix", "a/rtl", "b/rtl"], scratch, codes=(0, 1))
        if not rtl:
            sys.exit(f"{tree}/rtl equals the rtl/ of {arguments.base}: nothing to write")
        text = HEADER + rtl + "".join(kept)

        # The result must apply without offset or fuzz to the base's sources.
        check = os.path.join(scratch, "check")
        os.makedirs(check)
        archive = subprocess.run(["git", "archive", arguments.base, "rtl", "tb", "tests", "models",
                                  "design.json"],
                                 cwd=ROOT, capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", check], input=archive, check=True)
        result = subprocess.run(["patch", "-p1", "--dry-run", "--fuzz=0", "--force"], cwd=check,
                                input=text, capture_output=True, text=True)
        if result.returncode != 0 or re.search(r"offset|fuzz|FAILED|Reversed", result.stdout):
            sys.exit(f"the new patch does not apply cleanly to {arguments.base}:\n{result.stdout}")

    with open(PATCH, "w") as handle:
        handle.write(text)
    files = [path for path, _ in sections(text)]
    print(f"{PATCH}: {sum(is_rtl(path) for path in files)} rtl files,"
          f" {len(files) - sum(is_rtl(path) for path in files)} others kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
