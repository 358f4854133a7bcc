#!/usr/bin/env python3
"""Writes a broken copy of a STIL file, on which the capture test must fail.

    break_stil.py swap|mark STIL OUT [--chain K]

swap exchanges two neighbouring cells in the middle of chain K; mark drops
the first inversion mark from the middle of chain K on.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", choices=["swap", "mark"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=5)
    options = parser.parse_args()
    lines = pathlib.Path(options.source).read_text().split("\n")

    # the cell lines of the chain, between its ScanCells and the closing semicolon
    try:
        start = lines.index(f'  ScanChain "chain_{options.chain}" {{')
        first = lines.index("    ScanCells", start) + 1
    except ValueError:
        print(f"FAIL: {options.source} has no ScanCells for chain_{options.chain}")
        return 1
    last = first
    while not lines[last].endswith(";"):
        last += 1
    cells = list(range(first, last + 1))
    if len(cells) < 10:
        print(f"FAIL: chain_{options.chain} has only {len(cells)} cells")
        return 1
    middle = cells[len(cells) // 2]
    cell = re.compile(r'^(\s*)(! )?("[^"]+")(;?)$')

    if options.kind == "swap":
        one, two = cell.match(lines[middle]), cell.match(lines[middle + 1])
        lines[middle] = f"{one.group(1)}{one.group(2) or ''}{two.group(3)}{one.group(4)}"
        lines[middle + 1] = f"{two.group(1)}{two.group(2) or ''}{one.group(3)}{two.group(4)}"
        print(f"{options.out}: chain_{options.chain}, cells {middle - first} ({one.group(3)}) and "
              f"{middle - first + 1} ({two.group(3)}) exchanged")
    else:
        for number in cells[len(cells) // 2:]:
            found = cell.match(lines[number])
            if found.group(2):
                lines[number] = f"{found.group(1)}{found.group(3)}{found.group(4)}"
                print(f"{options.out}: chain_{options.chain}, inversion mark of cell {number - first} "
                      f"({found.group(3)}) dropped")
                break
        else:
            print(f"FAIL: chain_{options.chain} has no inversion mark in its second half")
            return 1
    pathlib.Path(options.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
