#!/usr/bin/env python3
"""Prints the supply bumps of the tile over the block as sign-off power sources.

    bump_sources.py FINAL.def

Each rail has a bump every 50 um in both directions, on a grid centred on the
die, with the VSS columns 25 um either side of the VDD ones. A bump's pad is
16 um square and feeds every M9 strap of its own net whose centre line it
covers, at the height of the bump. The lines go under [power] in
signoff/sge.toml.
"""

import re
import sys

PITCH = 50.0
PAD = 16.0


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        centres = set()
        for match in re.finditer(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", block):
            x_start = int(match.group(2))
            x_end = x_start if match.group(4) == "*" else int(match.group(4))
            if x_start == x_end:
                centres.add(x_start / units)
        straps[net] = sorted(centres)
    return die, straps


def columns(centre, offset, low, high):
    x = centre + offset
    while x - PITCH >= low:
        x -= PITCH
    found = []
    while x <= high:
        found.append(x)
        x += PITCH
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    die, straps = read_def(sys.argv[1])
    x_centre = (die[0] + die[2]) / 2
    y_centre = (die[1] + die[3]) / 2
    rows = columns(y_centre, 0.0, die[1] + PAD / 2, die[3] - PAD / 2)
    offsets = {"VDD": PITCH / 2, "VSS": 0.0}
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit("bump_sources: no M9 strap of %s in %s" % (net, sys.argv[1]))
        points = []
        for y in rows:
            for x in columns(x_centre, offsets[net], die[0], die[2]):
                points += [["M9", round(strap, 3), round(y, 3)] for strap in straps[net] if abs(strap - x) <= PAD / 2]
        lines = ["sources.%s = [" % net]
        for start in range(0, len(points), 5):
            lines.append("    " + ", ".join('["M9", %g, %g]' % (p[1], p[2]) for p in points[start:start + 5]) + ",")
        lines.append("]")
        print("\n".join(lines))


if __name__ == "__main__":
    main()
