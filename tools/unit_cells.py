#!/usr/bin/env python3

import re
import sys


def main(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            current = header.group(1)
            modules[current] = {"cells": 0, "area": 0.0, "children": {}}
            in_children = False
            continue
        if current is None or current == "design hierarchy":
            continue
        words = line.split()
        if len(words) == 3 and words[2] == "cells":
            modules[current]["cells"] = int(words[0])
            modules[current]["area"] = float(words[1])
        elif words[1:] == ["-", "submodules"]:
            in_children = True
        elif in_children and len(words) == 3 and words[1] == "-":
            modules[current]["children"][words[2]] = int(words[0])
    modules.pop("design hierarchy", None)

    def cells(name):
        module = modules[name]
        return module["cells"] + sum(count * cells(child) for child, count in module["children"].items())

    def area(name):
        module = modules[name]
        return module["area"] + sum(count * area(child) for child, count in module["children"].items())

    top = modules["sge"]
    # variants of one module, built for different parameters or places, count as one unit
    units = {}
    for child, count in top["children"].items():
        unit = re.split(r"__|\$", child)[0]
        instances, unit_cells, unit_area = units.get(unit, (0, 0, 0.0))
        units[unit] = (instances + count, unit_cells + count * cells(child), unit_area + count * area(child))
    rows = [("sge, outside the units", 1, top["cells"], top["area"])]
    for unit, (count, unit_cells, unit_area) in sorted(units.items()):
        rows.append((unit, count, unit_cells, unit_area))
    total = sum(row[2] for row in rows)
    print("%-22s %9s %9s %11s" % ("unit", "instances", "cells", "area um2"))
    for name, count, cells, area in rows:
        print("%-22s %9d %9d %11.1f" % (name, count, cells, area))
    print("%-22s %9s %9d" % ("total", "", total))


if __name__ == "__main__":
    main(sys.argv[1])
