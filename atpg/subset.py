#!/usr/bin/env python3
"""Cuts a pattern set down to the patterns that planted copies need.

    subset.py PATTERNS RESPONSES DETECTED SELECTION OUT_DIR [--first N]

Keeps the first N patterns and, for every fault of SELECTION ("copy <k> <ids>")
that DETECTED credits to a capture pattern, the first pattern that detects it,
in their order in PATTERNS. OUT_DIR receives patterns.txt and responses.txt, the
chain test included.
"""

import argparse
import pathlib
import sys


def blocks(path):
    """Header lines and the lines of each pattern, in order."""
    header, patterns = [], []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "pattern":
            patterns.append([line])
        elif patterns and words[0] in ("load", "apply", "strobe", "unload"):
            patterns[-1].append(line)
        else:
            header.append(line)
    return header, patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("patterns")
    parser.add_argument("responses")
    parser.add_argument("detected")
    parser.add_argument("selection")
    parser.add_argument("out")
    parser.add_argument("--first", type=int, default=128)
    options = parser.parse_args()

    planted = set()
    for line in pathlib.Path(options.selection).read_text().splitlines():
        words = line.split()
        if words and words[0] == "copy":
            planted.update(int(word) for word in words[2:])
    wanted = set(range(options.first))
    for line in pathlib.Path(options.detected).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "detected" and int(words[1]) in planted:
            wanted.add(int(words[2]))

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for source, name in ((options.patterns, "patterns.txt"), (options.responses, "responses.txt")):
        header, patterns = blocks(source)
        if max(wanted) >= len(patterns):
            print(f"FAIL: {source} holds {len(patterns)} patterns, pattern {max(wanted)} is wanted")
            return 1
        lines = list(header)
        for number, index in enumerate(sorted(wanted)):
            first = patterns[index][0].split()
            lines.append(f"pattern {number} {first[2]}")
            lines.extend(patterns[index][1:])
        (out / name).write_text("\n".join(lines) + "\n")
    print(f"{len(wanted)} patterns kept: the first {options.first} and those that first detect a planted fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
