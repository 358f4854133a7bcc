#!/usr/bin/env python3
"""Turns the capture test's patterns into a patterns file of the fault simulator.

    capture_patterns.py CIRCUIT_DIR DATA_DIR OUT [--count N]

DATA_DIR is the data folder that tests/capture/patterns.py writes (flops.txt,
ports.txt, load.mem, inputs.mem, control.mem). cfg_phase, which the capture
test holds low, is 0 in every pattern.
"""

import argparse
import pathlib
import sys


def read_circuit_header(path):
    inputs, scan_cells, names = [], [], {}
    with open(path) as circuit:
        for line in circuit:
            words = line.split()
            if not words:
                continue
            if words[0] == "input":
                inputs.append(words[2])
            elif words[0] == "cell":
                names[int(words[1])] = words[2]
            elif words[0] == "chain":
                scan_cells.extend(int(word) for word in words[5:])
    outputs = []
    with open(path) as circuit:
        for line in circuit:
            if line.startswith("output "):
                outputs.append(line.split()[2])
    held = {"clk", "scan_en", "test_mode"}
    pattern_inputs = [name for name in inputs if name not in held and not name.startswith("scan_in[")]
    return pattern_inputs, outputs, [names[cell] for cell in scan_cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("circuit")
    parser.add_argument("data")
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=0)
    options = parser.parse_args()
    data = pathlib.Path(options.data)

    pattern_inputs, outputs, scan_cells = read_circuit_header(pathlib.Path(options.circuit) / "circuit.txt")
    table = [line.split() for line in (data / "flops.txt").read_text().splitlines()]
    listed = [words[1] for words in table if words[2] == "chain"]
    if listed != scan_cells:
        print("FAIL: the capture test's flop table and the circuit's chains list different scan cells")
        return 1
    ports = {}
    for line in (data / "ports.txt").read_text().splitlines():
        words = line.split()
        ports[words[0]] = words[1:]
    test_inputs = ports["inputs"]
    if ports["outputs"] != outputs:
        print("FAIL: the capture test's outputs differ from the circuit's")
        return 1
    missing = [name for name in test_inputs if name not in pattern_inputs]
    if missing:
        print(f"FAIL: capture test inputs {missing[:3]} are no pattern inputs")
        return 1

    loads = (data / "load.mem").read_text().split()
    applied = (data / "inputs.mem").read_text().split()
    controls = (data / "control.mem").read_text().split()
    count = len(loads) if options.count <= 0 else min(options.count, len(loads))
    lines = ["inputs " + " ".join(pattern_inputs), "outputs " + " ".join(outputs), f"cells {len(scan_cells)}"]
    for pattern in range(count):
        state = loads[pattern][::-1][:len(scan_cells)]
        given = dict(zip(test_inputs, applied[pattern][::-1]))
        values = "".join(given.get(name, "0") for name in pattern_inputs)
        pulses = int(controls[pattern][0], 16)
        lines += [f"pattern {pattern} {pulses}", f"load {state}", f"apply {values}"]
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"{count} capture test patterns from {data} written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
