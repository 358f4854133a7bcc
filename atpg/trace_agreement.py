#!/usr/bin/env python3
"""Holds the fault simulator's fault-free responses to the capture test's netlist trace.

    trace_agreement.py RESPONSES TRACE [--patterns N]

Every output strobe and unloaded state that the fault simulator gives as 0 or
1 must equal the trace's value for the same pattern and pulse (E lines before
each pulse, S lines after the last). The trace's SRAM content was restored by
name before each capture, which the fault simulator's model never assumes, so
only the bits that it knows are compared; their count is printed.
"""

import argparse
import sys


def read_responses(path):
    patterns, header = [], {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("inputs", "outputs"):
            header[words[0]] = words[1:]
        elif words[0] == "cells":
            header["cells"] = int(words[1])
        elif words[0] == "pattern":
            patterns.append({"pulses": int(words[2]), "strobes": [], "unload": None})
        elif words[0] == "strobe":
            patterns[-1]["strobes"].append(words[2])
        elif words[0] == "unload":
            patterns[-1]["unload"] = words[1]
    return header, patterns


def read_trace(path):
    strobes, states = {}, {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "E":
            strobes[(int(words[1]), int(words[2]))] = words[3][::-1]
        elif words[0] == "S":
            states[int(words[1])] = words[2][::-1]
    return strobes, states


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("responses")
    parser.add_argument("trace")
    parser.add_argument("--patterns", type=int, default=0)
    options = parser.parse_args()
    header, patterns = read_responses(options.responses)
    strobes, states = read_trace(options.trace)
    count = len(patterns) if options.patterns <= 0 else min(options.patterns, len(patterns))
    if count == 0:
        print("FAIL: no patterns in the responses")
        return 1
    compared = unknown = 0
    mismatches = []
    for index in range(count):
        pattern = patterns[index]
        pairs = [(pattern["strobes"][pulse], strobes.get((index, pulse)), f"pulse {pulse} output")
                 for pulse in range(pattern["pulses"])]
        pairs.append((pattern["unload"], states.get(index), "unload cell"))
        for mine, theirs, what in pairs:
            if theirs is None:
                print(f"FAIL: the trace has no {what.split()[0]} line for pattern {index}")
                return 1
            for bit, value in enumerate(mine):
                if value == "X":
                    unknown += 1
                    continue
                compared += 1
                if bit >= len(theirs) or theirs[bit] != value:
                    mismatches.append(f"pattern {index} {what} {bit}: fault simulator {value}, trace "
                                      f"{theirs[bit] if bit < len(theirs) else 'missing'}")
    print(f"{count} patterns: {compared} bits compared, {unknown} unknown to the fault simulator, "
          f"{len(mismatches)} mismatches")
    for line in mismatches[:10]:
        print("  " + line)
    if mismatches or compared == 0:
        print("trace agreement: FAIL")
        return 1
    print("trace agreement: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
