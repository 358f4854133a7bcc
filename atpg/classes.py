#!/usr/bin/env python3
"""Sorts every collapsed fault into one class and the faults not detected into groups.

    classes.py CIRCUIT_DIR DETECTED PROOFS OUT [--aim PERCENT]

DETECTED is the fault simulation's detected.txt, PROOFS the redundancy proofs
("proof <id> redundant|testable|timeout <ms>"). OUT receives one line per
fault ("class <id> <class>"), OUT with the suffix .groups the place of each
("group <id> <group>"), and the tables are printed. The exit
status is 1 where a fault has no class or two, and 2 where test coverage is
below the aim.
"""

import argparse
import collections
import pathlib
import re
import sys

sys.setrecursionlimit(100000)

CLASSES = ["capture", "chain", "tied", "redundant", "undetected"]
TITLES = {"capture": "detected by the capture patterns", "chain": "detected by the chain test",
          "tied": "tied", "redundant": "redundant", "undetected": "not detected"}
GROUPS = ["clock tree", "test-mode logic", "reset synchronizers and divider", "sram read cone",
          "sram write cone"]


class Circuit:
    def __init__(self, path):
        self.names, self.types, self.cells, self.drivers, self.loads = [], {}, [], {}, collections.defaultdict(list)
        self.inputs, self.outputs = {}, {}
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "net":
                self.names.append(words[2])
            elif words[0] == "input":
                self.inputs[words[2]] = int(words[1])
            elif words[0] == "output":
                self.outputs[words[2]] = int(words[1])
            elif words[0] == "type":
                count = int(words[4])
                pins = words[5:5 + count]
                outs = words[6 + count:6 + count + int(words[5 + count])]
                self.types[int(words[1])] = (words[2], words[3], pins, outs)
            elif words[0] == "cell":
                master, kind, pins, outs = self.types[int(words[3])]
                nets = [int(word) for word in words[4:]]
                cell = {"name": words[2], "master": master, "kind": kind, "pins": dict(zip(pins, nets[:len(pins)])),
                        "outs": dict(zip(outs, nets[len(pins):]))}
                index = len(self.cells)
                self.cells.append(cell)
                for net in cell["outs"].values():
                    self.drivers[net] = index
                for pin, net in cell["pins"].items():
                    self.loads[net].append((index, pin))
        self.by_name = {cell["name"]: index for index, cell in enumerate(self.cells)}

    def unit(self, index):
        """The unit of a cell: its own name's, or that of the first register or macro it feeds."""
        if not hasattr(self, "units"):
            self.units = {}
        if index in self.units:
            return self.units[index]
        cell = self.cells[index]
        found = None
        if "." in cell["name"] or not self.combinational(index):
            found = re.sub(r"\[\d+\]$", "", cell["name"].split(".")[0])
            if not found.startswith("u_"):
                found = None
        if found is None:
            self.units[index] = "glue"
            for net in cell["outs"].values():
                for load, pin in self.loads[net]:
                    candidate = self.unit(load)
                    if candidate != "glue":
                        found = candidate
                        break
                if found:
                    break
        self.units[index] = found or "glue"
        return self.units[index]

    def combinational(self, index):
        return self.cells[index]["kind"] in ("comb", "icg", "tie0", "tie1")

    def regions(self):
        """Nets of the clock network and of the sram cones within one frame."""
        clock = {self.inputs["clk"]}
        pending = [self.inputs["clk"]]
        while pending:
            net = pending.pop()
            for index, pin in self.loads[net]:
                if self.combinational(index):
                    for out in self.cells[index]["outs"].values():
                        if out not in clock:
                            clock.add(out)
                            pending.append(out)
        read = set()
        pending = [net for cell in self.cells if cell["kind"] == "sram" for net in cell["outs"].values()]
        read.update(pending)
        while pending:
            net = pending.pop()
            for index, pin in self.loads[net]:
                if self.combinational(index):
                    for out in self.cells[index]["outs"].values():
                        if out not in read:
                            read.add(out)
                            pending.append(out)
        write = set()
        pending = [net for cell in self.cells if cell["kind"] == "sram"
                   for pin, net in cell["pins"].items() if pin != "clk"]
        write.update(pending)
        while pending:
            net = pending.pop()
            index = self.drivers.get(net)
            if index is None or not self.combinational(index):
                continue
            for pin_net in self.cells[index]["pins"].values():
                if pin_net not in write and pin_net not in clock:
                    write.add(pin_net)
                    pending.append(pin_net)
        return clock, read, write

    def test_nets(self):
        """test_mode and scan_en with their buffer trees and inverters."""
        found = set()
        pending = [self.inputs["test_mode"], self.inputs["scan_en"]]
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            for index, pin in self.loads[net]:
                cell = self.cells[index]
                if re.match(r"(BUF|INV|HB)", cell["master"]) and cell["kind"] == "comb":
                    pending.extend(cell["outs"].values())
        return found


def site_nets(circuit, site):
    """The net a fault site sits on and the cell it belongs to."""
    if "/" in site:
        instance, pin = site.rsplit("/", 1)
        index = circuit.by_name[instance]
        cell = circuit.cells[index]
        net = cell["pins"].get(pin, cell["outs"].get(pin))
        return net, index, pin
    net = circuit.inputs.get(site, circuit.outputs.get(site))
    return net, None, None


def group_of(circuit, site, clock, read, write, test):
    net, index, pin = site_nets(circuit, site)
    cell = circuit.cells[index] if index is not None else None
    if net in clock or (cell and pin in ("CLK", "clk") and cell["kind"] != "comb") or site == "clk":
        return "clock tree"
    if net in test or (cell and pin in ("SE", "SI")) or site.startswith("scan_"):
        return "test-mode logic"
    if cell and re.match(r"u_clock_reset\.(u_core_reset_sync|u_cfg_reset_sync|u_divider)\.", cell["name"]):
        return "reset synchronizers and divider"
    if net in read:
        return "sram read cone"
    if net in write:
        return "sram write cone"
    if cell is None:
        return "ports"
    return "unit " + circuit.unit(index)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("circuit")
    parser.add_argument("detected")
    parser.add_argument("proofs")
    parser.add_argument("out")
    parser.add_argument("--aim", type=float, default=98.0)
    options = parser.parse_args()
    directory = pathlib.Path(options.circuit)

    faults = {}
    uncollapsed = None
    for line in (directory / "faults.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "sites":
            uncollapsed = int(words[1])
        elif words and words[0] == "fault":
            faults[int(words[1])] = (words[2], int(words[3]), words[4], int(words[5]))
    if uncollapsed is None or not faults:
        print("FAIL: no sites line or no faults in the fault list")
        return 1
    detected = {}
    for line in pathlib.Path(options.detected).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "detected":
            detected[int(words[1])] = "chain" if words[2] == "flush" else "capture"
        elif words[0] != "clock":
            print(f"FAIL: cannot read {line[:60]!r} in {options.detected}")
            return 1
    proofs = {}
    for line in pathlib.Path(options.proofs).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] != "proof" or words[2] not in ("redundant", "testable", "timeout"):
            print(f"FAIL: cannot read {line[:60]!r} in {options.proofs}")
            return 1
        proofs[int(words[1])] = words[2]

    circuit = Circuit(directory / "circuit.txt")
    clock, read, write = circuit.regions()
    test = circuit.test_nets()
    classes, lines, places = {}, [], []
    counts = collections.Counter()
    weighted = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    examples = collections.defaultdict(list)
    for fault, (site, value, group, members) in sorted(faults.items()):
        if fault in detected:
            kind = detected[fault]
        elif group.startswith("tied"):
            kind = "tied"
        elif proofs.get(fault) == "redundant":
            kind = "redundant"
        else:
            kind = "undetected"
        classes[fault] = kind
        counts[kind] += 1
        weighted[kind] += members
        where = group_of(circuit, site, clock, read, write, test)
        groups[kind][where] += 1
        if kind == "undetected" and len(examples[where]) < 3:
            reason = {"testable": "testable in one frame", "timeout": "proof timed out"}.get(proofs.get(fault), "no proof")
            examples[where].append(f"{site} s-a-{value} ({group}, {reason})")
        lines.append(f"class {fault} {kind}")
        places.append(f"group {fault} {where.replace(' ', '_')}")
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    pathlib.Path(options.out).with_suffix(".groups").write_text("\n".join(places) + "\n")

    total = len(faults)
    if sum(counts.values()) != total or len(classes) != total:
        print("FAIL: the classes do not add up to the faults")
        return 1
    found = counts["capture"] + counts["chain"]
    test_coverage = 100.0 * found / (total - counts["tied"] - counts["redundant"])
    fault_coverage = 100.0 * found / total
    members = sum(entry[3] for entry in faults.values())
    found_members = weighted["capture"] + weighted["chain"]
    print(f"faults: {uncollapsed} uncollapsed, {total} collapsed (members {members})")
    print("class                              collapsed  uncollapsed")
    for kind in CLASSES:
        print(f"{TITLES[kind]:34s} {counts[kind]:9d}  {weighted[kind]:11d}")
    print(f"{'total':34s} {total:9d}  {members:11d}")
    print(f"test coverage {test_coverage:.2f}% ({found} of {total - counts['tied'] - counts['redundant']}), "
          f"fault coverage {fault_coverage:.2f}% ({found} of {total})")
    print(f"uncollapsed: test coverage "
          f"{100.0 * found_members / (members - weighted['tied'] - weighted['redundant']):.2f}%, "
          f"fault coverage {100.0 * found_members / members:.2f}%")
    print("not detected by group:")
    for where, count in groups["undetected"].most_common():
        print(f"  {where:34s} {count:7d}   e.g. {'; '.join(examples[where][:1])}")
    proofs_count = collections.Counter(proofs.values())
    print(f"proofs: {proofs_count['redundant']} redundant, {proofs_count['testable']} testable, "
          f"{proofs_count['timeout']} timed out, of {len(proofs)} tried")
    if test_coverage < options.aim:
        print(f"coverage: FAIL, test coverage {test_coverage:.2f}% is below the aim of {options.aim}%")
        return 2
    print(f"coverage: PASS, test coverage {test_coverage:.2f}% meets the aim of {options.aim}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
