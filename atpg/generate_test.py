#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
GENERATE = ROOT / "build" / "atpg" / "bin" / "generate"
X = 2


def inv(a):
    return X if a == X else 1 - a


def conj(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def disj(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def xor(a, b):
    return X if X in (a, b) else a ^ b


def select(when, high, low):
    if when == 1:
        return high
    if when == 0:
        return low
    return high if high == low and high != X else X


class Circuit:
    def __init__(self, directory):
        self.directory = pathlib.Path(directory)
        self.nets, self.inputs, self.outputs, self.types, self.cells = [], [], [], [], []
        self.chains, self.offchain = [], {}
        for line in (self.directory / "circuit.txt").read_text().splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "net":
                self.nets.append(words[2])
            elif key == "input":
                self.inputs.append((int(words[1]), words[2]))
            elif key == "output":
                self.outputs.append((int(words[1]), words[2]))
            elif key == "type":
                count = int(words[4])
                pins = words[5:5 + count]
                outs = words[6 + count:]
                self.types.append({"master": words[2], "kind": words[3], "inputs": pins, "outputs": outs,
                                   "programs": {}})
            elif key == "function":
                self.types[int(words[1])]["programs"][words[2]] = words[3:]
            elif key == "cell":
                kind = self.types[int(words[3])]
                count = len(kind["inputs"])
                nets = [int(word) for word in words[4:]]
                self.cells.append({"name": words[2], "type": kind, "in": nets[:count], "out": nets[count:]})
            elif key == "chain":
                self.chains.append((words[2], [int(word) for word in words[5:]]))
            elif key == "offchain":
                self.offchain[int(words[1])] = int(words[2])
        self.scan_cells = [cell for _, cells in self.chains for cell in cells]
        self.flops = [index for index, cell in enumerate(self.cells)
                      if cell["type"]["kind"] in ("sdff", "dff", "dffasr")]
        self.macros = [index for index, cell in enumerate(self.cells) if cell["type"]["kind"] == "sram"]
        held = {"clk", "scan_en", "test_mode"} | {scan_in for scan_in, _ in self.chains}
        self.pattern_inputs = [(net, name) for net, name in self.inputs if name not in held]
        self.port = {name: net for net, name in self.inputs + self.outputs}
        self.by_name = {cell["name"]: index for index, cell in enumerate(self.cells)}
        self.order = self._order()
        clock = {self.port["clk"]}
        self.clock_cells = []
        for index in self.order:
            cell = self.cells[index]
            if cell["type"]["kind"] in ("comb", "icg") and any(net in clock for net in cell["in"]):
                self.clock_cells.append(index)
                clock.update(cell["out"])

    def _order(self):
        driver = {}
        for index, cell in enumerate(self.cells):
            for net in cell["out"]:
                driver[net] = index
        waiting, after = [0] * len(self.cells), [[] for _ in self.cells]
        for index, cell in enumerate(self.cells):
            kind = cell["type"]
            if kind["kind"] in ("comb", "icg"):
                pins = range(len(cell["in"]))
            elif kind["kind"] == "dffasr":
                pins = [kind["inputs"].index("RESETN"), kind["inputs"].index("SETN")]
            else:
                pins = []
            for pin in pins:
                if cell["in"][pin] in driver:
                    waiting[index] += 1
                    after[driver[cell["in"][pin]]].append(index)
        ready = [index for index in range(len(self.cells)) if waiting[index] == 0]
        for index in ready:
            for other in after[index]:
                waiting[other] -= 1
                if waiting[other] == 0:
                    ready.append(other)
        if len(ready) != len(self.cells):
            raise SystemExit("combinational loop")
        return ready

    def fault(self, site, value):
        """(net, None, value) for a net, (cell, pin, value) for an input pin."""
        if site in self.port:
            return ("net", self.port[site], value)
        instance, pin = site.rsplit("/", 1)
        cell = self.cells[self.by_name[instance]]
        if pin in cell["type"]["outputs"]:
            return ("net", cell["out"][cell["type"]["outputs"].index(pin)], value)
        return ("pin", (self.by_name[instance], cell["type"]["inputs"].index(pin)), value)


def simulate(circuit, load, apply, pulses, fault=None):
    """Strobes before each pulse, the unload, and each macro's read after each pulse."""
    net_fault = fault[1] if fault and fault[0] == "net" else None
    pin_fault = fault[1] if fault and fault[0] == "pin" else None
    stuck = fault[2] if fault else None
    state = {}
    for position, cell in enumerate(circuit.scan_cells):
        state[cell] = int(load[position])
    for cell, value in circuit.offchain.items():
        state[cell] = value
    memory = {macro: {} for macro in circuit.macros}
    reads = {macro: [X] * len(circuit.cells[macro]["out"]) for macro in circuit.macros}
    strobes, read_log = [], []

    def pin(values, index, number):
        if pin_fault == (index, number):
            return stuck
        return values[circuit.cells[index]["in"][number]]

    def put(values, net, value):
        values[net] = stuck if net == net_fault else value

    def effective(values, index, value):
        kind = circuit.cells[index]["type"]
        if kind["kind"] != "dffasr":
            return value
        reset = pin(values, index, kind["inputs"].index("RESETN"))
        setn = pin(values, index, kind["inputs"].index("SETN"))
        if reset == 0 and setn == 0:
            return X
        if setn == 0:
            return 1 if reset != 0 else X
        if setn == X:
            return 1 if value == 1 and reset == 1 else X
        if reset == 0:
            return 0
        if reset == X:
            return 0 if value == 0 else X
        return value

    def evaluate(values, index):
        cell = circuit.cells[index]
        kind = cell["type"]
        if kind["kind"] == "tie0":
            put(values, cell["out"][0], 0)
        elif kind["kind"] == "tie1":
            put(values, cell["out"][0], 1)
        elif kind["kind"] in ("sdff", "dff", "dffasr"):
            put(values, cell["out"][0], inv(effective(values, index, state[index])))
        elif kind["kind"] == "sram":
            for bit, net in enumerate(cell["out"]):
                put(values, net, reads[index][bit])
        else:
            for number, output in enumerate(kind["outputs"]):
                stack = []
                for token in kind["programs"][output]:
                    if token == "!":
                        stack[-1] = inv(stack[-1])
                    elif token in "&|^":
                        right = stack.pop()
                        stack[-1] = {"&": conj, "|": disj, "^": xor}[token](stack[-1], right)
                    else:
                        stack.append(pin(values, index, kind["inputs"].index(token)))
                put(values, cell["out"][number], stack[-1])

    for _ in range(pulses):
        values = [X] * len(circuit.nets)
        for position, (net, _) in enumerate(circuit.pattern_inputs):
            put(values, net, int(apply[position]))
        put(values, circuit.port["test_mode"], 1)
        put(values, circuit.port["scan_en"], 0)
        put(values, circuit.port["clk"], 0)
        for scan_in, _ in circuit.chains:
            put(values, circuit.port[scan_in], 0)
        for index in circuit.order:
            evaluate(values, index)
        strobes.append("".join("01X"[values[net]] for net, _ in circuit.outputs))
        after = list(values)
        put(after, circuit.port["clk"], 1)
        for index in circuit.clock_cells:
            evaluate(after, index)

        def edge(index, number):
            low, high = pin(values, index, number), pin(after, index, number)
            return 1 if (low, high) == (0, 1) else 0 if (low == 1 or high == 0) else X

        following = {}
        for index in circuit.flops:
            kind = circuit.cells[index]["type"]
            names = kind["inputs"]
            data = pin(values, index, names.index("D"))
            if kind["kind"] == "sdff":
                data = select(pin(values, index, names.index("SE")), pin(values, index, names.index("SI")), data)
            current = effective(values, index, state[index])
            following[index] = select(edge(index, names.index("CLK")), data, current)
        for index in circuit.macros:
            names = circuit.cells[index]["type"]["inputs"]
            width = len(reads[index])
            clocked = edge(index, names.index("clk"))
            if clocked == 0:
                continue
            enable = pin(values, index, names.index("ce_in"))
            write = pin(values, index, names.index("we_in"))
            address = [pin(values, index, names.index(f"addr_in[{bit}]")) for bit in range(8)]
            if clocked == X or enable == X or (enable == 1 and (write == X or X in address)):
                memory[index] = {"all": "X"}
                reads[index] = [X] * width
                continue
            if enable == 0:
                reads[index] = [X] * width
                continue
            where = sum(bit << position for position, bit in enumerate(address))
            word = memory[index].get(where) if "all" not in memory[index] else None
            reads[index] = list(word) if word else [X] * width
            if write == 1 and "all" not in memory[index]:
                memory[index][where] = [pin(values, index, names.index(f"wd_in[{bit}]")) for bit in range(width)]
        state.update(following)
        read_log.append({index: list(reads[index]) for index in circuit.macros})
    unload = "".join("01X"[state[cell]] for cell in circuit.scan_cells)
    return strobes, unload, read_log


def differs(good, bad):
    return any(a != b and a != "X" and b != "X" for a, b in zip(good, bad))


def detects(circuit, load, apply, pulses, fault):
    good = simulate(circuit, load, apply, pulses)
    bad = simulate(circuit, load, apply, pulses, fault)
    return any(differs(a, b) for a, b in zip(good[0], bad[0])) or differs(good[1], bad[1])


def read_patterns(path):
    patterns, current = [], None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "pattern":
            current = {"pulses": int(words[2])}
            patterns.append(current)
        elif words and words[0] in ("load", "apply"):
            current[words[0]] = words[1] if len(words) > 1 else ""
    return patterns


def read_faults(circuit):
    faults = {}
    for line in (circuit.directory / "faults.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "fault":
            faults[int(words[1])] = (words[2], int(words[3]), words[4])
    return faults


def read_answers(path, key):
    answers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0] != key:
            raise SystemExit(f"{path}: unparsed line {line!r}")
        answers[int(words[1])] = words[2]
    return answers


def replay(circuit, patterns, status, limit):
    """Replays the found patterns in order; returns the number that fail to detect their fault."""
    faults = read_faults(circuit)
    found = [fault for fault, answer in status.items() if answer == "found"]
    if len(found) != len(patterns):
        print(f"FAIL: {len(found)} faults found but {len(patterns)} patterns")
        return 1
    failures = 0
    for number, (fault, pattern) in enumerate(zip(found, patterns)):
        if number >= limit:
            break
        site, value, _ = faults[fault]
        start = time.time()
        ok = detects(circuit, pattern["load"], pattern["apply"], pattern["pulses"], circuit.fault(site, value))
        print(f"  fault {fault} {site} s-a-{value}: pattern {number} {'detects' if ok else 'DOES NOT DETECT'} "
              f"({time.time() - start:.1f} s)")
        failures += not ok
    return failures


def run(arguments):
    start = time.time()
    result = subprocess.run([str(GENERATE)] + [str(word) for word in arguments], capture_output=True, text=True)
    print(f"  generate {' '.join(str(word) for word in arguments[:1])}: rc {result.returncode}, "
          f"{time.time() - start:.2f} s; {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ''}")
    if result.returncode != 0:
        print(result.stderr)
    return result


# small circuits, written in the circuit file format
TYPES = """type 0 INV comb 1 A 1 Y
type 1 AND2 comb 2 A B 1 Y
type 2 OR2 comb 2 A B 1 Y
type 3 XOR2 comb 2 A B 1 Y
type 4 BUF comb 1 A 1 Y
type 5 TIELO tie0 0 1 L
type 6 TIEHI tie1 0 1 H
type 7 SDFH sdff 4 D SE SI CLK 1 QN
type 8 ICG icg 3 CLK ENA SE 1 GCLK
type 9 DFF dff 2 D CLK 1 QN
type 10 DFFASR dffasr 4 D CLK RESETN SETN 1 QN
type 11 RAM sram 13 addr_in[0] addr_in[1] addr_in[2] addr_in[3] addr_in[4] addr_in[5] addr_in[6] addr_in[7] we_in wd_in[0] wd_in[1] clk ce_in 2 rd_out[0] rd_out[1]
function 0 Y A !
function 1 Y A B &
function 2 Y A B |
function 3 Y A B ^
function 4 Y A
function 8 GCLK CLK ENA SE | &
"""

NETS = ["clk", "scan_en", "test_mode", "scan_in[0]", "a", "b", "c", "rst_n", "f0_qn", "f1_qn", "f2_qn",
        "gclk", "spare", "f0q", "f1q", "f2q", "na", "n_ab", "n_nac", "n_bc", "o1", "y", "low", "x", "blk",
        "d2", "d0", "g_qn", "gq", "d1", "rd0", "rd1", "z", "ram_clk", "scan_out[0]", "spare2", "high",
        "h_qn", "hq", "w"]

CELLS = """cell 0 icg0 8 0 6 1 11
cell 1 f0 7 26 1 3 11 8
cell 2 f1 7 29 1 8 11 9
cell 3 f2 7 25 1 9 11 10
cell 4 inv_f0 0 8 13
cell 5 inv_f1 0 9 14
cell 6 inv_f2 0 10 15
cell 7 inv_a 0 4 16
cell 8 and_ab 1 4 13 17
cell 9 and_nac 1 {nac_a} 6 18
cell 10 and_bc 1 13 6 19
cell 11 or1 2 17 18 20
cell 12 or2 2 20 19 21
cell 13 tielo 5 22
cell 14 xor_x 3 6 14 23
cell 15 and_blk 1 23 22 24
cell 16 or_d2 2 24 5 25
cell 17 xor_d0 3 4 15 26
cell 18 g 9 6 0 27
cell 19 inv_g 0 27 28
cell 20 and_d1 1 5 28 29
cell 21 ram 11 13 22 22 22 22 22 22 22 5 6 4 33 5 30 31
cell 22 xor_z 3 30 4 32
cell 23 icg1 8 0 5 1 33
cell 24 buf_so 4 10 34
cell 25 tiehi 6 36
cell 26 h 10 36 0 7 36 37
cell 27 inv_h 0 37 38
cell 28 and_w 1 38 4 39
cell 29 buf_spare 4 22 12
cell 30 buf_spare2 4 22 35
"""

FAULTS = """sites 13 13
fault 0 and_bc/Y 0 capture 1
fault 1 and_bc/Y 1 capture 1
fault 2 and_blk/A 1 capture 1
fault 3 and_d1/A 1 capture 1
fault 4 xor_z/A 0 capture 1
fault 5 a 1 capture 1
fault 6 icg0/ENA 0 capture 1
fault 7 and_w/B 0 capture 1
fault 8 rst_n 1 capture 1
fault 9 xor_d0/Y 0 capture 1
fault 10 scan_en 1 shift 1
fault 11 tielo/L 0 tied0 1
fault 12 h/QN 0 capture 1
"""

# answers of generate (this frame model) and of prove, fault by fault
EXPECTED_GENERATE = {0: "untestable", 1: "found", 2: "untestable", 3: "untestable", 4: "untestable",
                     5: "found", 6: "found", 7: "found", 8: "found", 9: "found", 12: "found"}
EXPECTED_PROVE = {0: "redundant", 1: "testable", 2: "redundant", 3: "testable", 4: "testable",
                  5: "testable", 6: "testable", 7: "testable", 8: "testable", 9: "testable",
                  11: "redundant", 12: "testable"}


def write_circuit(directory, nac_a):
    directory.mkdir(parents=True, exist_ok=True)
    lines = ["circuit tiny", "liberty 0"] + [f"net {index} {name}" for index, name in enumerate(NETS)]
    lines += [f"input {NETS.index(name)} {name}" for name in ("clk", "scan_en", "test_mode", "scan_in[0]",
                                                             "a", "b", "c", "rst_n")]
    lines += [f"output {NETS.index(name)} {name}" for name in ("y", "z", "w", "scan_out[0]")]
    lines += TYPES.strip().splitlines() + CELLS.format(nac_a=nac_a).strip().splitlines()
    lines += ["chain 0 scan_in[0] scan_out[0] 3 1 2 3", "offchain 18 0", "offchain 26 1", "end"]
    (directory / "circuit.txt").write_text("\n".join(lines) + "\n")
    (directory / "faults.txt").write_text(FAULTS)
    (directory / "targets.txt").write_text("\n".join(str(number) for number in range(13)) + "\n")


def compare(label, answers, expected):
    wrong = [f"{fault}: {answers.get(fault, 'missing')} (expected {answer})"
             for fault, answer in expected.items() if answers.get(fault) != answer]
    extra = sorted(set(answers) - set(expected))
    if extra:
        wrong.append(f"answers for faults that must be skipped: {extra}")
    print(f"  {label}: {'PASS' if not wrong else 'FAIL ' + '; '.join(wrong)}")
    return len(wrong)


def unit(work):
    failures = 0
    tiny = work / "tiny"
    write_circuit(tiny, nac_a=16)
    circuit = Circuit(tiny)

    print("generate on the small circuit")
    result = run(["generate", "--circuit", tiny, "--targets", tiny / "targets.txt", "--out", tiny / "patterns.txt",
                  "--status", tiny / "status.txt", "--threads", 4, "--seed", 7])
    failures += result.returncode != 0
    status = read_answers(tiny / "status.txt", "status")
    failures += compare("answers", status, EXPECTED_GENERATE)
    skipped = sorted(int(line.split()[1]) for line in result.stderr.splitlines() if line.startswith("skipped"))
    failures += compare("skipped", {fault: "skipped" for fault in skipped}, {10: "skipped", 11: "skipped"})
    patterns = read_patterns(tiny / "patterns.txt")
    failures += replay(circuit, patterns, status, len(patterns))

    print("same seed, same patterns; another seed, another fill")
    run(["generate", "--circuit", tiny, "--targets", tiny / "targets.txt", "--out", tiny / "again.txt",
         "--status", tiny / "again_status.txt", "--threads", 4, "--seed", 7])
    run(["generate", "--circuit", tiny, "--targets", tiny / "targets.txt", "--out", tiny / "other.txt",
         "--status", tiny / "other_status.txt", "--threads", 4, "--seed", 8])
    same = (tiny / "again.txt").read_text() == (tiny / "patterns.txt").read_text()
    other = (tiny / "other.txt").read_text() != (tiny / "patterns.txt").read_text()
    print(f"  repeat at seed 7: {'PASS' if same else 'FAIL'}; seed 8 differs: {'PASS' if other else 'FAIL'}")
    failures += (not same) + (not other)

    print("the evaluator on patterns that cannot detect")
    header = "\n".join((tiny / "patterns.txt").read_text().splitlines()[:3])
    a_position = [name for _, name in circuit.pattern_inputs].index("a")
    apply = ["0"] * len(circuit.pattern_inputs)
    apply[a_position] = "1"
    blind = detects(circuit, "000", "".join(apply), 1, circuit.fault("a", 1))
    planted_none = detects(circuit, patterns[0]["load"], patterns[0]["apply"], 1, None)
    print(f"  a s-a-1 with a = 1: {'FAIL, detected' if blind else 'PASS, not detected'}")
    print(f"  no fault planted: {'FAIL, detected' if planted_none else 'PASS, not detected'}")
    failures += blind + planted_none
    bad = tiny / "flipped.txt"
    flipped = [header]
    for number, pattern in enumerate(patterns):
        apply = "".join("1" if bit == "0" else "0" for bit in pattern["apply"])
        load = "".join("1" if bit == "0" else "0" for bit in pattern["load"])
        flipped.append(f"pattern {number} 1\nload {load}\napply {apply}")
    bad.write_text("\n".join(flipped) + "\n")
    misses = replay(circuit, read_patterns(bad), status, len(patterns))
    print(f"  inverted patterns: {misses} of {len(patterns)} miss their fault "
          f"({'PASS, the replay can fail' if misses else 'FAIL, the replay never fails'})")
    failures += misses == 0

    print("prove on the small circuit")
    result = run(["prove", "--circuit", tiny, "--targets", tiny / "targets.txt", "--out", tiny / "proof.txt",
                  "--threads", 4, "--evidence", tiny / "evidence.txt"])
    failures += result.returncode != 0
    failures += compare("answers", read_answers(tiny / "proof.txt", "proof"), EXPECTED_PROVE)

    print("prove on a variant where the consensus term is not redundant, fault 0 passed as redundant")
    variant = work / "variant"
    write_circuit(variant, nac_a=4)
    (variant / "targets.txt").write_text("0\n")
    result = run(["prove", "--circuit", variant, "--targets", variant / "targets.txt", "--out",
                  variant / "proof.txt", "--threads", 4])
    answer = read_answers(variant / "proof.txt", "proof")
    failures += compare("claim 'redundant' refused", answer, {0: "testable"})

    print("multi-pulse macro patterns")
    result = run(["sram", "--circuit", tiny, "--out", tiny / "sram.txt", "--count", 2, "--seed", 3,
                  "--threads", 4, "--status", tiny / "sram_report.txt"])
    failures += result.returncode != 0
    failures += sram_check(circuit, tiny / "sram.txt", tiny / "sram_report.txt", expect=2)
    return failures


def sram_check(circuit, patterns_path, report_path, expect=None):
    """Each pattern must leave its macro's read after pulse 2 fully known."""
    patterns = read_patterns(patterns_path)
    owners = []
    for line in pathlib.Path(report_path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "sram_pattern":
            owners.append((circuit.by_name[words[1]], int(words[2]), int(words[4])))
    failures = 0
    if len(owners) != len(patterns):
        print(f"  FAIL: {len(patterns)} patterns, {len(owners)} in the report")
        return 1
    counts = {}
    for macro, index, address in owners:
        pattern = patterns[index]
        _, _, reads = simulate(circuit, pattern["load"], pattern["apply"], pattern["pulses"])
        word = reads[1][macro]
        ok = X not in word
        counts[macro] = counts.get(macro, 0) + ok
        print(f"  {circuit.cells[macro]['name']} pattern {index} address {address}: read after pulse 2 "
              f"{''.join('01X'[bit] for bit in reversed(word))} {'PASS' if ok else 'FAIL'}")
        failures += not ok
    if expect is not None and any(counts.get(macro, 0) != expect for macro in circuit.macros):
        print(f"  FAIL: expected {expect} patterns per macro")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["unit", "check", "sram"])
    parser.add_argument("--work", default=str(ROOT / "build" / "atpg" / "generate" / "unit"))
    parser.add_argument("--circuit")
    parser.add_argument("--patterns")
    parser.add_argument("--status")
    parser.add_argument("--report")
    parser.add_argument("--limit", type=int, default=10)
    arguments = parser.parse_args()
    if arguments.mode == "unit":
        failures = unit(pathlib.Path(arguments.work))
    elif arguments.mode == "check":
        circuit = Circuit(arguments.circuit)
        failures = replay(circuit, read_patterns(arguments.patterns), read_answers(arguments.status, "status"),
                          arguments.limit)
    else:
        failures = sram_check(Circuit(arguments.circuit), arguments.patterns, arguments.report)
    print(f"{'FAIL' if failures else 'PASS'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
