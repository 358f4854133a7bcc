#!/usr/bin/env python3
"""Cuts a DEF down to its header, die area, rows, macros and pins, as the start of a
sign-off [frozen] table that keeps only the pins, the pin order and the outline.

    python3 flow/frozen_start.py FULL.def EXCERPT.def
"""

import hashlib
import pathlib
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
CORE = ("ROW",)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source = pathlib.Path(sys.argv[1])
    text = source.read_bytes()
    lines = text.decode().splitlines()
    kept = [f"# pins, macros and outline of {source.name}, sha256 {hashlib.sha256(text).hexdigest()}",
            "# written by flow/frozen_start.py"]
    found = set()
    in_pins = False
    in_components = False
    macros = []
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if in_components:
            if line.startswith("END COMPONENTS"):
                in_components = False
                found.add("COMPONENTS")
            elif line.lstrip().startswith("- ") and " fakeram_" in line:
                macros.append(line)
            continue
        word = line.split(" ", 1)[0]
        if word in HEADER or word in CORE:
            kept.append(line)
            found.add(word)
        elif word == "PINS":
            kept.extend([f"COMPONENTS {len(macros)} ;"] + macros + ["END COMPONENTS"])
            in_pins = True
            found.add(word)
        if in_pins:
            kept.append(line)
            if line.startswith("END PINS"):
                in_pins = False
                found.add("END PINS")
    missing = [name for name in HEADER + CORE + ("COMPONENTS", "PINS", "END PINS") if name not in found]
    if len(macros) != 10:
        missing.append(f"ten macros (found {len(macros)})")
    if missing:
        print(f"FAIL: {source} has no {', '.join(missing)}")
        sys.exit(1)
    kept.append("END DESIGN")
    pathlib.Path(sys.argv[2]).write_text("\n".join(kept) + "\n")
    pins = sum(1 for line in kept if line.lstrip().startswith("- "))
    print(f"{sys.argv[2]}: {len(macros)} macros, {pins - len(macros)} pins")


main()
