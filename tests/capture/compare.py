#!/usr/bin/env python3
"""Judges the capture test from the traces of the layout and reference simulations.

    compare.py --data DIR --stil STIL --layout TRACE --reference TRACE --unchanged FILE
               [--never FILE] [--shown N]

Checks, each over every pattern:
  load      the layout's state read by name after each load equals the bit that
            the STIL file places in each flop (flops off the chains: the values
            that load_unload leaves)
  outputs   the primary outputs before each capture edge, and after the last
  sram      on each side a macro sees a clock edge at a capture edge exactly when
            its ce_in is high; pins, edges and read data agree between the sides
  unload    every unloaded bit, through the STIL file, equals the reference's
            state after capture; the layout's state by name does too
  shift     no macro sees a clock edge while the chains shift
  unknown   no unknown value on either side
  reset     with a domain's reset asserted, the registers that the reference's
            reset search found known take those values on both sides, and the
            domain's valid and ready outputs are low before and after each edge
  capture   every scan flop captures a value other than its loaded one in at
            least one pattern, except those in the unchanged list, and every
            flop in that list never does
  condition each condition of the constrained patterns holds at the first edge
            of every pattern drawn for it, the two sides agree on it at every
            edge, its clock gates open exactly when it holds, and it holds in
            at least one pattern
"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "flow"))
from stil_view import read_chains  # noqa: E402

# valid and ready outputs held low by each domain's reset (interface document, Resets)
DOMAIN_OUTPUTS = {
    "core": ["part_in_ready", "grid_in_ready", "force_out_valid"],
    "cfg": ["s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid"],
}
DOMAINS = ["core", "cfg"]
RESET_CODES = {0: [], 1: ["core"], 2: ["cfg"], 3: ["core", "cfg"]}


class Trace:
    def __init__(self, path, side, problems):
        self.side = side
        self.lines = collections.defaultdict(dict)
        self.complete = False
        text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else None
        if text is None:
            problems.add("trace", f"{side}: no trace {path}")
            return
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "END":
                    self.complete = True
                elif kind in ("L", "S", "A"):
                    self.lines[kind][int(words[1])] = words[2][::-1]
                elif kind == "R":
                    self.lines[kind][DOMAINS[int(words[1])]] = words[2][::-1]
                elif kind == "E":
                    self.lines[kind][(int(words[1]), int(words[2]))] = words[3][::-1]
                elif kind == "M":
                    pattern, edge, macro = (int(word) for word in words[1:4])
                    ce, we, address, write, edges, read = words[4:10]
                    self.lines[kind][(pattern, edge, macro)] = (ce, we, address, write, int(edges), read)
                elif kind == "H":
                    self.lines[kind][int(words[1])] = int(words[2])
                elif kind == "U":
                    self.lines[kind][(int(words[1]), int(words[2]))] = words[3]
                elif kind == "C":
                    self.lines[kind][(int(words[1]), int(words[2]))] = (words[3][::-1],
                                                                         [int(word) for word in words[4:]])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                problems.add("trace", f"{side}: cannot read line {number}: {line[:80]}")
        if not self.complete:
            problems.add("trace", f"{side}: the trace has no END line, so the simulation stopped early")


class Problems:
    def __init__(self):
        self.items = collections.defaultdict(list)

    def add(self, check, text):
        self.items[check].append(text)

    def count(self):
        return sum(len(items) for items in self.items.values())


class Unchanged:
    """Lines 'FLOP reason': scan flops that may never capture a new value."""

    def __init__(self, path):
        self.reasons = {}
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2 or words[0] in self.reasons:
                raise SystemExit(f"FAIL: {path} line {number}: want 'FLOP reason', each flop once")
            self.reasons[words[0]] = words[1]


def known(bit):
    return bit in "01"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--data", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--unchanged", required=True)
    parser.add_argument("--never")
    parser.add_argument("--shown", type=int, default=5)
    options = parser.parse_args()
    data = pathlib.Path(options.data)
    problems = Problems()
    unchanged_list = Unchanged(options.unchanged)

    # the flop table, ports and patterns that both simulations ran
    flops = []
    off_chain = {}
    for line in (data / "flops.txt").read_text().splitlines():
        words = line.split()
        flops.append(words[1])
        if words[2] == "off":
            off_chain[int(words[0])] = words[3]
    index_of = {name: index for index, name in enumerate(flops)}
    ports = dict(line.split(None, 1) for line in (data / "ports.txt").read_text().splitlines())
    outputs = ports["outputs"].split()
    loads = [line[::-1] for line in (data / "load.mem").read_text().split()]
    controls = [(int(line[0]), int(line[1])) for line in (data / "control.mem").read_text().split()]
    total = len(loads)
    chains = read_chains(options.stil)
    chain_names = [f"chain_{index}" for index in range(len(chains))]

    layout = Trace(options.layout, "layout", problems)
    reference = Trace(options.reference, "reference", problems)
    compared = collections.Counter()

    def unknown(side, kind, name, where):
        problems.add("unknown", f"{side}: {kind} {name} is unknown in {where}")

    def missing(side, what):
        problems.add("trace", f"{side}: no {what}")

    # load: the state by name against the file's placement
    for pattern in range(total):
        state = layout.lines["L"].get(pattern)
        if state is None or len(state) != len(flops):
            missing("layout", f"state after load {pattern}")
            continue
        for index, bit in enumerate(state):
            compared["load"] += 1
            if not known(bit):
                unknown("layout", "flop", flops[index], f"load {pattern}")
            elif bit != loads[pattern][index]:
                problems.add("load", f"pattern {pattern}: {flops[index]} holds {bit} after the load, "
                                     f"the STIL file places {loads[pattern][index]}")

    # the unloaded bits as the state that each flop captured
    captured = {}
    for pattern in range(total):
        state = ["?"] * len(flops)
        base = 0
        for chain_index, name in enumerate(chain_names):
            cells = chains[name]["cells"]
            bits = layout.lines["U"].get((pattern, chain_index))
            if bits is None:
                missing("layout", f"unload of pattern {pattern}, chain {chain_index}")
                base += len(cells)
                continue
            # parity from each cell to scan_out: the chain's parity less that from scan_in to the
            # cell, walked from the last cell back
            parity = chains[name]["inversion"] ^ (sum(int(marked) for _, marked in cells) % 2)
            for position in range(len(cells) - 1, -1, -1):
                bit = bits[len(cells) - 1 - position]
                if known(bit):
                    state[base + position] = str(int(bit) ^ parity)
                else:
                    state[base + position] = bit
                parity ^= int(cells[position][1])
            base += len(cells)
        for index, value in off_chain.items():
            after = layout.lines["S"].get(pattern)
            state[index] = after[index] if after else "?"
        captured[pattern] = state

    # unload and state after capture against the reference
    for pattern in range(total):
        expected = reference.lines["S"].get(pattern)
        by_name = layout.lines["S"].get(pattern)
        if expected is None or len(expected) != len(flops):
            missing("reference", f"state after capture {pattern}")
            continue
        if by_name is None or len(by_name) != len(flops):
            missing("layout", f"state after capture {pattern}")
            continue
        for index, name in enumerate(flops):
            if not known(expected[index]):
                unknown("reference", "flop", name, f"capture {pattern}")
            if not known(by_name[index]):
                unknown("layout", "flop", name, f"capture {pattern}")
            compared["state"] += 1
            if expected[index] != by_name[index]:
                problems.add("unload", f"pattern {pattern}: {name} captured {by_name[index]} by name, "
                                       f"the reference {expected[index]}")
            if index in off_chain:
                continue
            compared["unload"] += 1
            if not known(captured[pattern][index]):
                unknown("layout", "unloaded bit of", name, f"pattern {pattern}")
            elif captured[pattern][index] != expected[index]:
                problems.add("unload", f"pattern {pattern}: {name} unloads as {captured[pattern][index]}, "
                                       f"the reference captured {expected[index]}")

    # outputs before each edge and after the last
    for pattern in range(total):
        edges, _ = controls[pattern]
        keys = [("E", (pattern, edge), f"before edge {edge} of pattern {pattern}") for edge in range(edges)]
        keys.append(("A", pattern, f"after the capture of pattern {pattern}"))
        for kind, key, where in keys:
            ours = layout.lines[kind].get(key)
            theirs = reference.lines[kind].get(key)
            if ours is None or theirs is None or len(ours) != len(outputs) or len(theirs) != len(outputs):
                missing("layout" if ours is None else "reference", f"outputs {where}")
                continue
            for index, port in enumerate(outputs):
                compared["outputs"] += 1
                if not known(ours[index]):
                    unknown("layout", "output", port, where)
                if not known(theirs[index]):
                    unknown("reference", "output", port, where)
                if ours[index] != theirs[index]:
                    problems.add("outputs", f"{port} is {ours[index]} {where}, the reference {theirs[index]}")

    # srams: edges against ce_in on each side, then the sides against each other
    macro_count = len({key[2] for key in reference.lines["M"]}) or 1
    enabled = 0
    for pattern in range(total):
        edges, _ = controls[pattern]
        for edge in range(edges):
            for macro in range(macro_count):
                key = (pattern, edge, macro)
                where = f"edge {edge} of pattern {pattern}"
                sides = {}
                for trace in (layout, reference):
                    record = trace.lines["M"].get(key)
                    if record is None:
                        missing(trace.side, f"sram {macro} record at {where}")
                        continue
                    ce, we, address, write, seen, read = record
                    sides[trace.side] = record
                    label = f"sram {macro}"
                    if not known(ce) or not known(we):
                        unknown(trace.side, "pin", f"{label} ce_in/we_in", where)
                    if ce == "1" and not all(known(bit) for bit in address):
                        unknown(trace.side, "pin", f"{label} addr_in", where)
                    if ce == "1" and we == "1" and not all(known(bit) for bit in write):
                        unknown(trace.side, "pin", f"{label} wd_in", where)
                    if not all(known(bit) for bit in read):
                        unknown(trace.side, "pin", f"{label} rd_out", where)
                    compared["sram"] += 1
                    if seen != (1 if ce == "1" else 0):
                        problems.add("sram", f"{trace.side}: sram {macro} saw {seen} clock edges with ce_in {ce} "
                                             f"at {where}")
                if len(sides) != 2:
                    continue
                ours, theirs = sides["layout"], sides["reference"]
                enabled += ours[0] == "1"
                fields = [("ce_in", 0, True), ("we_in", 1, True), ("clock edges", 4, True), ("rd_out", 5, True),
                          ("addr_in", 2, ours[0] == "1"), ("wd_in", 3, ours[0] == "1" and ours[1] == "1")]
                for label, position, wanted in fields:
                    if not wanted:
                        continue
                    compared["sram"] += len(str(ours[position]))
                    if ours[position] != theirs[position]:
                        problems.add("sram", f"sram {macro} {label} differs at {where}: layout {ours[position]}, "
                                             f"reference {theirs[position]}")

    # no macro clock while shifting
    for pattern in range(total + 1):
        seen = layout.lines["H"].get(pattern)
        if seen is None:
            missing("layout", f"shift edge count of load {pattern}")
        elif seen != 0:
            problems.add("shift", f"the srams saw {seen} clock edges while load {pattern} shifted")

    # resets through the bypass
    reset_sets = {}
    for domain in DOMAINS:
        found = reference.lines["R"].get(domain)
        if found is None or len(found) != len(flops):
            missing("reference", f"reset search of the {domain} domain")
            reset_sets[domain] = {}
            continue
        reset_sets[domain] = {index: bit for index, bit in enumerate(found) if known(bit) and index not in off_chain}
        if not reset_sets[domain]:
            problems.add("reset", f"the reset search found no register that the {domain} reset sets")
    reset_checked = collections.Counter()
    for pattern in range(total):
        edges, code = controls[pattern]
        for domain in RESET_CODES[code]:
            reset_checked[domain] += 1
            for index, value in reset_sets[domain].items():
                for side, state in (("layout", captured[pattern]),
                                    ("reference", reference.lines["S"].get(pattern, "?" * len(flops)))):
                    compared["reset"] += 1
                    if state[index] != value:
                        problems.add("reset", f"{side}: {flops[index]} is {state[index]} after pattern {pattern} "
                                              f"with the {domain} reset asserted, its reset value is {value}")
            keys = [("E", (pattern, edge)) for edge in range(edges)] + [("A", pattern)]
            for port in DOMAIN_OUTPUTS[domain]:
                position = outputs.index(port)
                for trace in (layout, reference):
                    for kind, key in keys:
                        value = trace.lines[kind].get(key)
                        compared["reset"] += 1
                        if value is not None and value[position] != "0":
                            problems.add("reset", f"{trace.side}: {port} is {value[position]} in pattern {pattern} "
                                                  f"with the {domain} reset asserted")

    # conditions of the constrained patterns, as the simulations saw them before each edge
    conditions = []
    for line in (data / "conditions.txt").read_text().splitlines():
        words = line.split()
        conditions.append((words[0], int(words[2]), [int(word) for word in words[4:]]))
    condition_report = []
    for number, (name, gates, drawn) in enumerate(conditions):
        held_patterns = set()
        held_edges = collections.Counter()
        for pattern in range(total):
            edges, _ = controls[pattern]
            for edge in range(edges):
                sides = {}
                for trace in (layout, reference):
                    record = trace.lines["C"].get((pattern, edge))
                    if record is None or len(record[0]) != len(conditions) or len(record[1]) != len(conditions):
                        missing(trace.side, f"condition record at edge {edge} of pattern {pattern}")
                        continue
                    held, counts = record[0][number], record[1][number]
                    sides[trace.side] = held
                    compared["condition"] += 1
                    if not known(held):
                        unknown(trace.side, "condition", name, f"edge {edge} of pattern {pattern}")
                    elif gates and counts != int(held):
                        problems.add("condition", f"{trace.side}: {name} is {held} at edge {edge} of pattern "
                                                  f"{pattern}, its clock gates gave {counts} edges")
                if len(sides) == 2 and sides["layout"] != sides["reference"]:
                    problems.add("condition", f"{name} is {sides['layout']} on the layout, "
                                              f"{sides['reference']} on the reference at edge {edge} of pattern {pattern}")
                if sides.get("reference") == "1":
                    held_patterns.add(pattern)
                    held_edges[edge] += 1
        for pattern in drawn:
            record = reference.lines["C"].get((pattern, 0))
            if record is not None and record[0][number:number + 1] != "1":
                problems.add("condition", f"{name} does not hold at the first edge of pattern {pattern}, "
                                          f"which was drawn for it")
        if not held_patterns:
            problems.add("condition", f"{name} never held at a capture edge")
        condition_report.append(f"condition {name}: drawn in {len(drawn)} patterns, held at a capture edge in "
                                f"{len(held_patterns)} (first edge {held_edges[0]}, second edge {held_edges[1]})"
                                + (f", its clock gate{'s' if gates > 1 else ''} ({gates}) opened exactly then"
                                   if gates else ""))

    # each scan flop captures a new value at least once, and no listed one does
    changes = 0
    never = []
    unchanged = []
    scan_count = len(flops) - len(off_chain)
    for name in sorted(set(unchanged_list.reasons) - set(flops[:scan_count])):
        problems.add("capture", f"the unchanged list names {name}, which is no scan flop")
    for index in range(scan_count):
        count = sum(1 for pattern in range(total)
                    if known(captured[pattern][index]) and captured[pattern][index] != loads[pattern][index])
        changes += count
        listed = flops[index] in unchanged_list.reasons
        if count == 0:
            never.append((flops[index], listed))
            if not listed:
                unchanged.append(flops[index])
        elif listed:
            problems.add("capture", f"stale entry: {flops[index]} is listed but captured a new value in "
                                    f"{count} patterns")
    for name in unchanged:
        problems.add("capture", f"{name} never captured a value other than its loaded one")
    if options.never:
        pathlib.Path(options.never).write_text("".join(f"{name} {'listed' if listed else 'unlisted'}\n"
                                                       for name, listed in never))

    # report
    print(f"{total} patterns, {sum(1 for edges, _ in controls if edges == 2)} with two capture edges, "
          f"resets asserted in {sum(1 for _, code in controls if code)} "
          f"(core {reset_checked['core']}, configuration {reset_checked['cfg']})")
    print(f"compared bits: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(compared.items()))
          + f"; {sum(compared.values()):,} in all")
    print(f"captured changes: {changes:,} flop-patterns over {scan_count} scan flops; "
          f"{scan_count - len(never)} flops changed in at least one pattern, {len(never) - len(unchanged)} never did "
          f"and are listed, {len(unchanged)} never did and are not; {len(unchanged_list.reasons)} listed")
    for line in condition_report:
        print(line)
    print(f"sram records with ce_in high: {enabled}")
    print(f"reset search: {len(reset_sets['core'])} registers set by the core reset, "
          f"{len(reset_sets['cfg'])} by the configuration reset")
    for check in ("trace", "load", "unload", "outputs", "sram", "shift", "unknown", "reset", "capture", "condition"):
        items = problems.items.get(check, [])
        print(f"{check}: {'PASS' if not items else f'FAIL, {len(items)} problems'}")
        for item in items[:options.shown]:
            print(f"  {item}")
    if problems.count():
        print(f"CAPTURE FAIL: {problems.count()} problems")
        return 1
    print("CAPTURE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
