#!/usr/bin/env python3
"""Draws the capture test's patterns from a seed and writes the code that
reaches the flops and SRAMs of both netlists by name.

    patterns.py --stil STIL --layout NETLIST --reference NETLIST --conditions FILE --out DIR
                [--patterns N] [--seed S]

DIR receives the flop table, the pattern data for $readmemb, and the
include files of the two simulations (DIR/layout, DIR/reference). The load
streams follow the order and inversion marks of the STIL file alone. Every
fourth pattern is drawn for one of the conditions of FILE in turn.
"""

import argparse
import pathlib
import random
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "netlist"))
sys.path.insert(0, str(HERE.parent.parent / "flow"))
from netlist import Netlist  # noqa: E402
from stil_view import read_chains  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)\w+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram_256x(64|128)$")
HELD = {"clk", "test_mode", "scan_en", "cfg_phase"}
RESETS = ["rst_n", "cfg_rst_n"]

# the flops off the chains, as load_unload leaves them: both resets released
# and cfg_phase low, with two or more shift edges behind
OFF_CHAIN = [(re.compile(r"\.u_(core|cfg)_reset_sync\.stage_[123]\$"), 1),
             (re.compile(r"\.u_divider\.(divider|phase_port)\$"), 0)]


def escaped(name):
    return f"\\{name} "


class Condition:
    def __init__(self, name):
        self.name = name
        self.rtl = []
        self.held = None
        self.sets = []
        self.gates = []
        self.resolved = []
        self.patterns = []


def read_conditions(path):
    conditions = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or line.startswith("#"):
            continue
        keyword, rest = words[0], words[1].strip() if len(words) > 1 else ""
        if keyword == "condition" and re.fullmatch(r"\w+", rest):
            conditions.append(Condition(rest))
        elif not conditions or not rest:
            raise ValueError(f"{path} line {number}: {line[:60]}")
        elif keyword == "rtl":
            conditions[-1].rtl.append(rest)
        elif keyword == "held" and conditions[-1].held is None:
            conditions[-1].held = rest
        elif keyword == "set" and re.fullmatch(r"\S+ \d+(\|\d+)*", rest):
            register, values = rest.split()
            conditions[-1].sets.append((register, [int(value) for value in values.split("|")]))
        elif keyword == "gate" and re.fullmatch(r"\S+", rest):
            conditions[-1].gates.append(rest)
        else:
            raise ValueError(f"{path} line {number}: {line[:60]}")
    for condition in conditions:
        if not condition.rtl or condition.held is None or not condition.sets:
            raise ValueError(f"{path}: condition {condition.name} lacks an rtl, held or set line")
    if not conditions:
        raise ValueError(f"{path} holds no condition")
    return conditions


def register_bits(register, stems):
    """Flop indices of a register, least significant bit first, or of one bit of it."""
    if register in stems:
        return [stems[register]]
    found = {}
    for stem, index in stems.items():
        match = re.fullmatch(re.escape(register) + r"\[(\d+)\]", stem)
        if match:
            found[int(match.group(1))] = index
    if not found or sorted(found) != list(range(len(found))):
        raise ValueError(f"no flop or flops {register}[0..n] in the netlists")
    return [found[bit] for bit in range(len(found))]


def held_function(conditions, stems):
    """The held expressions over the state vector, as one function of both benches."""
    lines = ["function automatic logic [CONDITIONS-1:0] conditions_held(input logic [FLOPS-1:0] state);"]
    for number, condition in enumerate(conditions):
        def state_bits(match):
            indices = register_bits(match.group(0), stems)
            if len(indices) == 1:
                return f"state[{indices[0]}]"
            return "{" + ", ".join(f"state[{index}]" for index in reversed(indices)) + "}"
        expression = re.sub(r"\bu_\w+(?:\.\w+)*(?:\[\d+\])?", state_bits, condition.held)
        lines.append(f"  conditions_held[{number}] = 1'({expression});")
    lines.append("endfunction\n")
    return lines


def bits(values):
    """Binary text, most significant (last) element first."""
    return "".join(str(value) for value in reversed(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--conditions", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1450)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    problems = []

    chains = read_chains(options.stil)
    names = [f"chain_{index}" for index in range(len(chains))]
    if sorted(chains) != sorted(names):
        print(f"FAIL: the STIL chains are {sorted(chains)}, not chain_0 to chain_{len(chains) - 1}")
        return 1
    try:
        conditions = read_conditions(options.conditions)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    layout = Netlist(options.layout)
    reference = Netlist(options.reference)

    # the flop table: scan cells in the file's order, then the flops off the chains
    scan_cells = []
    for chain_index, name in enumerate(names):
        chain = chains[name]
        if chain["scan_in"] != f"scan_in[{chain_index}]" or chain["scan_out"] != f"scan_out[{chain_index}]":
            problems.append(f"{name} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["length"] != len(chain["cells"]):
            problems.append(f"{name} has ScanLength {chain['length']} and {len(chain['cells'])} cells")
        for position, (cell, _) in enumerate(chain["cells"]):
            scan_cells.append((cell, chain_index, position))
    layout_flops = {name for name, instance in layout.instances.items() if FLOP.match(instance.master)}
    reference_flops = {name for name, instance in reference.instances.items() if FLOP.match(instance.master)}
    listed = [cell for cell, _, _ in scan_cells]
    for cell in listed:
        if cell not in layout_flops:
            problems.append(f"scan cell {cell} is no flop of the layout netlist")
        elif not SCAN_FLOP.match(layout.instances[cell].master):
            problems.append(f"scan cell {cell} is a {layout.instances[cell].master}, not a scan flop")
    if len(set(listed)) != len(listed):
        problems.append("a scan cell is listed twice")
    off_chain = sorted(layout_flops - set(listed))
    off_values = []
    for name in off_chain:
        matched = [value for pattern, value in OFF_CHAIN if pattern.search(name)]
        if len(matched) != 1:
            problems.append(f"flop {name} is on no chain and not one of the known flops off the chains")
            off_values.append(0)
        else:
            off_values.append(matched[0])
    if layout_flops != reference_flops:
        only = sorted(layout_flops ^ reference_flops)
        problems.append(f"{len(only)} flops are in one netlist only, such as {' '.join(only[:3])}")
    macros = sorted((name, int(MACRO.match(instance.master).group(1)))
                    for name, instance in layout.instances.items() if MACRO.match(instance.master))
    reference_macros = sorted((name, int(MACRO.match(instance.master).group(1)))
                              for name, instance in reference.instances.items() if MACRO.match(instance.master))
    if macros != reference_macros or not macros:
        problems.append("the two netlists do not hold the same SRAM macros")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    flops = listed + off_chain
    count = len(flops)
    longest = max(chain["length"] for chain in chains.values())
    primary_in = [port for port in layout.inputs if port not in HELD and not port.startswith("scan_in[")]
    functional_in = [port for port in primary_in if port not in RESETS]
    outputs = list(layout.outputs)
    if sorted(layout.inputs) != sorted(reference.inputs) or sorted(layout.outputs) != sorted(reference.outputs):
        print("FAIL: the two netlists' ports differ")
        return 1

    # patterns: half with both resets released, the rest one reset or both; two edges in a quarter
    generator = random.Random(options.seed)
    total = options.patterns
    resets = [0] * (total - total // 2) + [1 + index % 3 for index in range(total // 2)]
    generator.shuffle(resets)
    edges = [2] * (total // 4) + [1] * (total - total // 4)
    generator.shuffle(edges)
    loads = []
    inputs = []
    for pattern in range(total):
        loads.append([generator.getrandbits(1) for _ in listed] + off_values)
        values = {port: generator.getrandbits(1) for port in functional_in}
        values["rst_n"] = 0 if resets[pattern] in (1, 3) else 1
        values["cfg_rst_n"] = 0 if resets[pattern] in (2, 3) else 1
        inputs.append([values[port] for port in primary_in])

    # constrained patterns: every fourth, one condition after another, drawn after the rest so
    # that the other patterns stay as the seed gives them
    stems = {name.split("$")[0]: index for index, name in enumerate(flops)}
    try:
        for condition in conditions:
            condition.resolved = [(register, register_bits(register, stems), values)
                                  for register, values in condition.sets]
            for register, indices, values in condition.resolved:
                if any(index >= len(listed) for index in indices) or max(values) >> len(indices):
                    raise ValueError(f"condition {condition.name} sets {register}, which is off the chains "
                                     f"or narrower than {max(values)}")
            for instance in condition.gates:
                for netlist in (layout, reference):
                    if instance not in netlist.instances:
                        raise ValueError(f"condition {condition.name}: no clock gate {instance}")
        held = held_function(conditions, stems)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    for pattern in range(3, total, 4):
        condition = conditions[(pattern // 4) % len(conditions)]
        condition.patterns.append(pattern)
        for register, indices, values in condition.resolved:
            value = generator.choice(values)
            for bit, index in enumerate(indices):
                loads[pattern][index] = (value >> bit) & 1

    # load streams: cycle t puts the value of cell length - 1 - t of each chain on scan_in
    prefix = {}
    for name in names:
        parity = 0
        prefix[name] = []
        for _, marked in chains[name]["cells"]:
            parity ^= int(marked)
            prefix[name].append(parity)
    firsts = [sum(len(chains[other]["cells"]) for other in names[:index]) for index in range(len(names))]
    streams = []
    for pattern in range(total + 1):
        for cycle in range(longest):
            word = []
            for index, name in enumerate(names):
                chain = chains[name]
                position = longest - 1 - cycle
                if pattern == total or position >= chain["length"]:
                    word.append(0)
                    continue
                word.append(loads[pattern][firsts[index] + position] ^ prefix[name][position])
            streams.append(bits(word))

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "flops.txt", "w") as table:
        for index, (cell, chain_index, position) in enumerate(scan_cells):
            table.write(f"{index} {cell} chain {chain_index} {position}\n")
        for offset, name in enumerate(off_chain):
            table.write(f"{len(scan_cells) + offset} {name} off {off_values[offset]}\n")
    (out / "ports.txt").write_text("inputs " + " ".join(primary_in) + "\noutputs " + " ".join(outputs) + "\n")
    (out / "load.mem").write_text("".join(bits(load) + "\n" for load in loads))
    (out / "inputs.mem").write_text("".join(bits(values) + "\n" for values in inputs))
    (out / "control.mem").write_text("".join(f"{edges[p]}{resets[p]}\n" for p in range(total)))
    (out / "shift.mem").write_text("".join(line + "\n" for line in streams))
    (out / "conditions.txt").write_text("".join(
        f"{condition.name} gates {len(condition.gates)} patterns {' '.join(map(str, condition.patterns))}\n"
        for condition in conditions))

    # shared include: sizes, ports, SRAM macros
    common = [f"localparam int FLOPS = {count};", f"localparam int SCAN_FLOPS = {len(listed)};",
              f"localparam int PATTERNS = {total};", f"localparam int LONGEST = {longest};",
              f"localparam int CHAINS = {len(names)};", f"localparam int INPUTS = {len(primary_in)};",
              f"localparam int OUTPUTS = {len(outputs)};", f"localparam int MACROS = {len(macros)};",
              f"localparam int CONDITIONS = {len(conditions)};", ""]
    common.append("task automatic apply_inputs(input logic [INPUTS-1:0] value);")
    common += [f"  {port} = value[{index}];" for index, port in enumerate(primary_in)]
    common.append("endtask\n")
    common.append("task automatic functional_inputs_low();")
    common += [f"  {port} = 1'b0;" for port in functional_in]
    common.append("endtask\n")
    common.append("function automatic logic [OUTPUTS-1:0] sample_outputs();")
    common.append("  logic [OUTPUTS-1:0] value;")
    common += [f"  value[{index}] = {port};" for index, port in enumerate(outputs)]
    common.append("  return value;")
    common.append("endfunction\n")
    for index, (name, _) in enumerate(macros):
        common.append(f"always @(posedge dut.{escaped(name)}.clk) macro_edges[{index}]++;")
    common.append("")
    common += held
    for number, condition in enumerate(conditions):
        for instance in condition.gates:
            common.append(f"always @(posedge dut.{escaped(instance)}.GCLK) gate_edges[{number}]++;")
    common.append("")
    common.append("task automatic restore_macros(input int pattern);")
    for index, (name, width) in enumerate(macros):
        common.append("  for (int address = 0; address < 256; address++)")
        common.append(f"    dut.{escaped(name)}.mem[address] = {width}'(macro_word(pattern, {index}, address));")
        common.append(f"  dut.{escaped(name)}.rd_out = {width}'(macro_word(pattern, {index}, 256));")
    common.append("endtask\n")
    common.append("task automatic unknown_macros();")
    for index, (name, width) in enumerate(macros):
        common.append("  for (int address = 0; address < 256; address++)")
        common.append(f"    dut.{escaped(name)}.mem[address] = 'x;")
        common.append(f"  dut.{escaped(name)}.rd_out = 'x;")
    common.append("endtask\n")
    common.append("task automatic sample_macro_pins();")
    for index, (name, width) in enumerate(macros):
        common.append(f"  pin_ce[{index}] = dut.{escaped(name)}.ce_in;")
        common.append(f"  pin_we[{index}] = dut.{escaped(name)}.we_in;")
        common.append(f"  pin_address[{index}] = dut.{escaped(name)}.addr_in;")
        common.append(f"  pin_write[{index}] = 128'(dut.{escaped(name)}.wd_in);")
    common.append("endtask\n")
    common.append("task automatic sample_macro_outputs();")
    for index, (name, width) in enumerate(macros):
        common.append(f"  pin_read[{index}] = 128'(dut.{escaped(name)}.rd_out);")
    common.append("endtask\n")
    common.append("function automatic int macro_width(input int index);")
    common.append("  case (index)")
    for index, (_, width) in enumerate(macros):
        common.append(f"    {index}: return {width};")
    common.append("    default: return 0;")
    common.append("  endcase")
    common.append("endfunction")
    (out / "common.svh").write_text("\n".join(common) + "\n")

    # by-name access: the layout reads QN, the reference sets and reads its models' state
    for side in ("layout", "reference"):
        (out / side).mkdir(exist_ok=True)
    lines = ["task automatic read_state(output logic [FLOPS-1:0] state);"]
    lines += [f"  state[{index}] = ~dut.{escaped(name)}.QN;" for index, name in enumerate(flops)]
    lines.append("endtask")
    (out / "layout" / "access.svh").write_text("\n".join(lines) + "\n")
    lines = ["task automatic read_state(output logic [FLOPS-1:0] state);"]
    lines += [f"  state[{index}] = dut.{escaped(name)}.core.state;" for index, name in enumerate(flops)]
    lines.append("endtask\n")
    lines.append("task automatic write_state(input logic [FLOPS-1:0] state);")
    lines += [f"  dut.{escaped(name)}.core.state = state[{index}];" for index, name in enumerate(flops)]
    lines.append("endtask\n")
    # the reset registers of each domain, set by name for the reset search
    for function, pattern in (("core_reset_register", r"u_core_reset_sync\.stage_3\$"),
                              ("cfg_reset_register", r"u_cfg_reset_sync\.stage_3\$"),
                              ("divider_register", r"u_divider\.divider\$"),
                              ("phase_register", r"u_divider\.phase_port\$")):
        found = [name for name in off_chain if re.search(pattern, name)]
        if len(found) != 1:
            print(f"FAIL: no single flop matches {pattern}")
            return 1
        lines.append(f"task automatic set_{function}(input logic value);")
        lines.append(f"  dut.{escaped(found[0])}.core.state = value;")
        lines.append("endtask\n")
    (out / "reference" / "access.svh").write_text("\n".join(lines) + "\n")

    print(f"{total} patterns from seed {options.seed}: {len(listed)} scan cells in {len(names)} chains "
          f"(longest {longest}), {len(off_chain)} flops off the chains, {len(primary_in)} inputs, "
          f"{len(outputs)} outputs, {len(macros)} SRAM macros; two capture edges in {edges.count(2)}, "
          f"resets asserted in {sum(1 for code in resets if code)} (rst_n alone {resets.count(1)}, "
          f"cfg_rst_n alone {resets.count(2)}, both {resets.count(3)})")
    for condition in conditions:
        print(f"condition {condition.name}: drawn in {len(condition.patterns)} patterns, "
              f"{len(condition.resolved)} registers set, {len(condition.gates)} clock gates counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
