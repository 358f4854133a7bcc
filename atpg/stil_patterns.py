#!/usr/bin/env python3
"""The stuck-at pattern set as a STIL (IEEE 1450) file, and a reader of such files.

    stil_patterns.py write PROTOCOL.stil PATTERNS.txt RESPONSES.txt OUT.stil
    stil_patterns.py read PATTERNS.stil OUT_DIR
    stil_patterns.py roundtrip PROTOCOL.stil PATTERNS.txt RESPONSES.txt WORK_DIR
    stil_patterns.py chains NETLIST PATTERNS.stil
    stil_patterns.py judge OUT_DIR
    stil_patterns.py observed PATTERNS.stil OBSERVED.txt OUT.txt
    stil_patterns.py flip IN.stil OUT.stil [--call LABEL] [--bit N]
    stil_patterns.py reverse IN.stil OUT.stil [--chain NAME]
    stil_patterns.py mask IN.stil OUT.stil COUNT
    stil_patterns.py synthetic PROTOCOL.stil OUT_DIR [--patterns N] [--seed S] [--drawn]

read plays the Pattern block vector by vector and writes OUT_DIR/replay for
atpg/replay_tb.sv, which writes observed.txt with a line for each group of
strobes, in the order of the file:

    setup <cycle> <outputs>                 a vector of a macro (test_setup)
    flushout <chain> <values>               the chain test, one value a shift cycle
    preload <chain> <values>                the shift that loads the first pattern
    strobe <pattern> <k> <outputs>          before capture pulse k, over the outputs line
    unload <pattern> <chain> <values>       the shift that unloads the pattern
    replay compared <bits> mismatches <count> unknown <count>

Every strobe is listed, compared or not, as 0, 1 or x (a z reads as x), and
the values of a shift run from its first cycle. observed turns such a file
into a responses file.
"""

import argparse
import hashlib
import pathlib
import random
import re
import sys
from array import array

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "tests" / "netlist"))

LINE_WIDTH = 100
CAPTURE_PULSES = 4
SETUP, CHAIN_TEST, PRELOAD, UNLOAD, CAPTURE = range(5)
KIND_NAMES = ["setup", "chain test", "preload", "unload", "capture"]


class FormatError(Exception):
    pass


def sha256(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


# pattern and response files
def numbered_lines(path):
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.strip():
            yield number, line.split()


def read_header(lines, path):
    header = {}
    for keyword in ("inputs", "outputs", "cells"):
        number, words = next(lines, (None, None))
        if words is None or words[0] != keyword:
            raise FormatError(f"{path}: line {number} should be the {keyword} line")
        header[keyword] = words[1:]
    if len(header["cells"]) != 1 or not header["cells"][0].isdigit():
        raise FormatError(f"{path}: the cells line holds no count")
    header["cells"] = int(header["cells"][0])
    return header


def check_bits(text, allowed, length, where):
    if len(text) != length or set(text) - set(allowed):
        raise FormatError(f"{where}: expected {length} characters of {allowed}, got {len(text)}")
    return text


def pattern_line(words, number, path):
    if len(words) != 3 or not words[1].isdigit() or words[2] not in "1234":
        raise FormatError(f"{path} line {number}: expected 'pattern <index> <E>' with E 1 to 4")
    return int(words[1]), int(words[2])


def read_patterns(path):
    lines = numbered_lines(path)
    header = read_header(lines, path)
    patterns = []
    for number, words in lines:
        if words[0] == "pattern":
            patterns.append([*pattern_line(words, number, path), None, None])
        elif words[0] in ("load", "apply") and patterns and len(words) == 2:
            slot = 2 if words[0] == "load" else 3
            if patterns[-1][slot] is not None:
                raise FormatError(f"{path} line {number}: a second {words[0]} line")
            width = header["cells"] if slot == 2 else len(header["inputs"])
            patterns[-1][slot] = check_bits(words[1], "01", width, f"{path} line {number}")
        else:
            raise FormatError(f"{path} line {number}: cannot read '{' '.join(words)[:60]}'")
    for index, edges, load, applied in patterns:
        if load is None or applied is None:
            raise FormatError(f"{path}: pattern {index} lacks its load or apply line")
    return header, patterns


def read_responses(path):
    lines = numbered_lines(path)
    header = read_header(lines, path)
    flush = None
    patterns = []
    for number, words in lines:
        where = f"{path} line {number}"
        if words[0] == "flush" and flush is None and not patterns and len(words) == 3:
            flush = {"cycles": int(words[1]), "chains": int(words[2]), "in": {}, "out": {}}
        elif words[0] in ("flushin", "flushout") and flush is not None and not patterns and len(words) == 3:
            side = flush["in" if words[0] == "flushin" else "out"]
            chain = int(words[1])
            if chain in side or not 0 <= chain < flush["chains"]:
                raise FormatError(f"{where}: {words[0]} for chain {chain} twice or out of range")
            side[chain] = check_bits(words[2], "01" if words[0] == "flushin" else "01X", flush["cycles"], where)
        elif words[0] == "pattern":
            patterns.append([*pattern_line(words, number, path), [], None])
        elif words[0] == "strobe" and patterns and len(words) == 3:
            if int(words[1]) != len(patterns[-1][2]):
                raise FormatError(f"{where}: strobe {words[1]} out of order")
            patterns[-1][2].append(check_bits(words[2], "01X", len(header["outputs"]), where))
        elif words[0] == "unload" and patterns and len(words) == 2 and patterns[-1][3] is None:
            patterns[-1][3] = check_bits(words[1], "01X", header["cells"], where)
        else:
            raise FormatError(f"{where}: cannot read '{' '.join(words)[:60]}'")
    if flush is not None and (len(flush["in"]) != flush["chains"] or len(flush["out"]) != flush["chains"]):
        raise FormatError(f"{path}: the flush lacks a flushin or flushout line")
    for index, edges, strobes, unload in patterns:
        if len(strobes) != edges or unload is None:
            raise FormatError(f"{path}: pattern {index} has {len(strobes)} strobes for {edges} pulses, "
                              f"or no unload")
    return header, flush, patterns


def pattern_text(header, flush, patterns):
    top = [f"inputs {' '.join(header['inputs'])}", f"outputs {' '.join(header['outputs'])}",
           f"cells {header['cells']}"]
    stimulus = list(top)
    responses = list(top)
    if flush is not None:
        responses.append(f"flush {flush['cycles']} {flush['chains']}")
        responses += [f"flushin {chain} {flush['in'][chain]}" for chain in range(flush["chains"])]
        responses += [f"flushout {chain} {flush['out'][chain]}" for chain in range(flush["chains"])]
    for pattern in patterns:
        stimulus += [f"pattern {pattern['index']} {pattern['edges']}", f"load {pattern['load']}",
                     f"apply {pattern['apply']}"]
        responses.append(f"pattern {pattern['index']} {pattern['edges']}")
        responses += [f"strobe {pulse} {bits}" for pulse, bits in enumerate(pattern["strobes"])]
        responses.append(f"unload {pattern['unload']}")
    return "\n".join(stimulus) + "\n", "\n".join(responses) + "\n"


def write_pattern_files(folder, header, flush, patterns):
    stimulus, responses = pattern_text(header, flush, patterns)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "patterns.txt").write_text(stimulus)
    (folder / "responses.txt").write_text(responses)


# writer: blocks of the protocol, copied as text
def block_end(text, start):
    """Offset just past the brace that closes the block opened at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        char = text[position]
        if char == '"':
            position = text.index('"', position + 1)
        elif text.startswith("{*", position):
            position = text.index("*}", position) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise FormatError("a block of the protocol is not closed")


def protocol_block(text, opening):
    match = re.search(r"^" + opening + r"\s*\{", text, re.M)
    if not match:
        raise FormatError(f"the protocol has no block {opening.strip()}")
    return text[match.start():block_end(text, match.start())]


def inner_block(block, name):
    match = re.search(r'^\s*"' + re.escape(name) + r'"\s*\{', block, re.M)
    if not match:
        raise FormatError(f"the protocol has no procedure or macro {name}")
    return block[match.start():block_end(block, match.start())].strip("\n")


def group_members(groups_block, name):
    match = re.search(r'^\s*"' + re.escape(name) + r"\"\s*=\s*'([^']*)'", groups_block, re.M)
    if not match:
        raise FormatError(f"the protocol has no signal group {name}")
    return re.findall(r'"([^"]+)"', match.group(1))


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def wrapped(name, data, indent):
    pieces = [data[start:start + LINE_WIDTH] for start in range(0, len(data), LINE_WIDTH)]
    return [f'{indent}"{name}" ='] + [f"{indent}  {piece}" for piece in pieces[:-1]] + [f"{indent}  {pieces[-1]};"]


def write_stil(protocol, patterns_path, responses_path, out_path):
    from stil_view import read_chains

    text = pathlib.Path(protocol).read_text()
    header, patterns = read_patterns(patterns_path)
    response_header, flush, responses = read_responses(responses_path)
    if response_header != header:
        raise FormatError("the pattern and response files have different header lines")
    if [(index, edges) for index, edges, _, _ in patterns] != [(index, edges) for index, edges, _, _ in responses]:
        raise FormatError("the pattern and response files list different patterns or pulse counts")
    if len({index for index, _, _, _ in patterns}) != len(patterns) or not patterns:
        raise FormatError("the pattern file holds no pattern, or an index twice")

    signals = protocol_block(text, "Signals")
    groups = protocol_block(text, "SignalGroups")
    structures = protocol_block(text, "ScanStructures")
    timing = protocol_block(text, "Timing")
    procedures = protocol_block(text, "Procedures")
    macros = protocol_block(text, "MacroDefs")
    source = re.search(r'^\s*Source\s+"([^"]*)"\s*;', protocol_block(text, "Header"), re.M)
    declared = re.findall(r'^\s*"([^"]+)"\s+(In|Out)\b', signals, re.M)
    all_inputs = [name for name, direction in declared if direction == "In"]
    all_outputs = [name for name, direction in declared if direction == "Out"]

    chains = list(read_chains(protocol).values())
    clocks = {re.search(r'ScanMasterClock\s+"([^"]+)"', body).group(1)
              for body in re.findall(r"ScanChain\s+\"[^\"]+\"\s*\{(.*?)\}", structures, re.S)}
    if len(clocks) != 1:
        raise FormatError(f"the chains have the scan clocks {sorted(clocks)}, not one")
    clock = clocks.pop()
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]
    lengths = [chain["length"] for chain in chains]
    longest = max(lengths)
    if sum(lengths) != header["cells"]:
        raise FormatError(f"the files have {header['cells']} cells, the protocol's chains {sum(lengths)}")
    if sorted(header["outputs"]) != sorted(all_outputs):
        raise FormatError("the outputs line does not list the protocol's outputs")
    if flush is not None and flush["chains"] != len(chains):
        raise FormatError(f"the flush has {flush['chains']} chains, the protocol {len(chains)}")

    # capture: the held signals are those of the protocol's capture that the patterns do not set
    capture = inner_block(procedures, "capture")
    window = re.search(r'^\s*W\s+"([^"]+)"\s*;', capture, re.M).group(1)
    condition = re.search(r"^\s*C\s*\{(.*)\}\s*$", capture, re.M).group(1)
    held = [(name, value.strip()) for name, value in re.findall(r'"([^"]+)"\s*=\s*([^;]+);', condition)
            if name not in header["inputs"]]
    covered = set(header["inputs"]) | {clock}
    for name, _ in held:
        covered |= set(group_members(groups, name)) if name.startswith("_") else {name}
    unknown = set(header["inputs"]) - set(all_inputs)
    if unknown or covered != set(all_inputs) or set(header["inputs"]) & (set(scan_in) | {clock}):
        raise FormatError(f"the inputs line and the protocol's capture held signals do not cover the inputs "
                          f"exactly once (unknown {sorted(unknown)[:3]}, uncovered "
                          f"{sorted(set(all_inputs) - covered)[:3]})")

    # shift streams, with the marks' parity from scan_in up to each cell
    prefixes = []
    for chain in chains:
        parity = 0
        prefixes.append([])
        for _, marked in chain["cells"]:
            parity ^= int(marked)
            prefixes[-1].append(parity)
    firsts = [sum(lengths[:index]) for index in range(len(chains))]

    def load_streams(load):
        streams = []
        for chain, first, prefix in zip(chains, firsts, prefixes):
            stream = []
            for cycle in range(longest):
                position = longest - 1 - cycle
                stream.append("0" if position >= chain["length"]
                              else str(int(load[first + position]) ^ prefix[position]))
            streams.append("".join(stream))
        return streams

    def unload_streams(unload):
        streams = []
        for chain, first, prefix in zip(chains, firsts, prefixes):
            stream = []
            for cycle in range(longest):
                position = chain["length"] - 1 - cycle
                value = unload[first + position] if position >= 0 else "X"
                stream.append("X" if value == "X" else "LH"[int(value) ^ prefix[position] ^ chain["inversion"]])
            streams.append("".join(stream))
        return streams

    def expected(bits):
        return bits.replace("0", "L").replace("1", "H")

    def scan_call(label, loads, unloads):
        lines = [f'  "{label}": Call "load_unload" {{']
        for name, stream in zip(scan_in, loads):
            lines += wrapped(name, stream, "    ")
        for name, stream in zip(scan_out, unloads):
            lines += wrapped(name, stream, "    ")
        return lines + ["  }"]

    masked = ["X" * longest] * len(chains)
    idle = ["0" * longest] * len(chains)
    body = ['Pattern "sge_patterns" {', f'  W "{window}";', '  "setup": Macro "test_setup";']
    if flush is not None:
        body += scan_call("chain_test", [flush["in"][chain] for chain in range(len(chains))],
                          [expected(flush["out"][chain]) for chain in range(len(chains))])
    previous = masked
    for (index, edges, load, applied), (_, _, strobes, unload) in zip(patterns, responses):
        body += scan_call(f"pattern_{index}", load_streams(load), previous)
        body.append(f'  "pattern_{index}_capture": Call "capture_{edges}" {{')
        body += wrapped("_pi", applied, "    ")
        body += wrapped("_po", "".join(expected(strobe) for strobe in strobes), "    ")
        body.append("  }")
        previous = unload_streams(unload)
    body += scan_call("final_unload", idle, previous)
    body.append("}")

    # groups: _pi and _po follow the pattern files' lines
    group_lines = []
    for line in groups.splitlines():
        if re.match(r'^\s*"_pi"\s*=', line):
            line = f"  \"_pi\" = '{quoted(header['inputs'])}';"
        elif re.match(r'^\s*"_po"\s*=', line):
            line = f"  \"_po\" = '{quoted(header['outputs'])}';"
        group_lines.append(line)
    held_text = " ".join(f'"{name}" = {value};' for name, value in held)
    capture_lines = []
    for pulses in range(1, CAPTURE_PULSES + 1):
        capture_lines += [f'  "capture_{pulses}" {{', f'    W "{window}";', f"    C {{ {held_text} }}",
                          f'    V {{ "_pi" = \\r{len(header["inputs"])} #; "_po" = \\r{len(all_outputs)} #; '
                          f'"{clock}" = P; }}']
        capture_lines += [f'    V {{ "_po" = \\r{len(all_outputs)} #; "{clock}" = P; }}'] * (pulses - 1)
        capture_lines.append("  }")

    sources = [(pathlib.Path(path).name, sha256(path)) for path in (protocol, patterns_path, responses_path)]
    lines = ["STIL 1.0;", "", "Header {", '  Title "sge stuck-at patterns";',
             '  Source "' + ", ".join(f"{name} sha256 {digest}" for name, digest in sources) + '";',
             "  Ann {* written by atpg/stil_patterns.py from the scan protocol and the pattern and response "
             "files named in Source *}"]
    if source:
        lines.append(f"  Ann {{* the protocol was written from {source.group(1)} *}}")
    lines += ["  Ann {* a ! before a scan cell: the cell holds the complement of the value that leaves the "
              "element before it *}",
              "  Ann {* load_unload takes its scan data one signal at a time, \"scan_in[k]\" and "
              "\"scan_out[k]\" for chain k, one value per shift cycle from cycle 0 on; every signal of a call "
              "carries as many values as the call has shift cycles *}",
              f"  Ann {{* in shift cycle t of a pattern's call, scan_in[k] carries the value for the cell at "
              f"position N - 1 - t of chain k, counted from scan_in at 0, where N is the longest chain ({longest} "
              f"cells), and scan_out[k] shows the cell at position n - 1 - t, where n is the length of chain k; "
              f"a shorter chain gets 0 on scan_in in its first N - n cycles and X on scan_out in its last "
              f"N - n cycles *}}",
              "  Ann {* the value for a cell is its state (Q) xor the parity of the ! marks from the chain's first "
              "cell up to and including the cell, and scan_out complements it once more where ScanInversion "
              "is 1 *}",
              "  Ann {* each pattern's load_unload call unloads the pattern before it; the call labelled "
              "final_unload unloads the last pattern, and chain_test is the chain test *}",
              f"  Ann {{* capture_E takes \"_pi\" once and holds it for its E pulses; \"_po\" carries "
              f"E x {len(all_outputs)} values, consumed in order, those strobed before the first pulse first *}}",
              "  Ann {* X in scan_out or _po data is a masked bit *}", "}", ""]
    lines += [signals, "", "\n".join(group_lines), "", structures, "", timing, ""]
    lines += ['PatternBurst "sge_burst" {', '  PatList { "sge_patterns"; }', "}", "",
              "PatternExec {", '  PatternBurst "sge_burst";', "}", ""]
    lines += ["Procedures {", inner_block(procedures, "load_unload"), *capture_lines, "}", "", macros, ""]
    lines += body
    pathlib.Path(out_path).write_text("\n".join(lines) + "\n")
    return len(patterns), flush is not None


# reader: tokens and blocks
TOKEN = re.compile(r"""(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<ann>\{\*.*?\*\})|(?P<string>"[^"]*")
                       |(?P<quote>'[^']*')|(?P<punct>[{};=:!])|(?P<word>[^\s{};=:!"']+)""", re.S | re.X)


class Token:
    __slots__ = ("kind", "text", "offset")

    def __init__(self, kind, text, offset):
        self.kind = kind
        self.text = text
        self.offset = offset


class Node:
    __slots__ = ("head", "body", "label")

    def __init__(self, head, body):
        self.label = None
        if len(head) > 2 and head[1].text == ":":
            self.label = head[0].text.strip('"')
            head = head[2:]
        self.head = head
        self.body = body

    @property
    def keyword(self):
        return self.head[0].text if self.head else ""

    def word(self, index):
        if index >= len(self.head):
            raise FormatError(f"statement {self.keyword} at offset {self.head[0].offset} is too short")
        return self.head[index].text.strip('"')


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise FormatError(f"cannot read the character at offset {position}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(0), position))
        position = match.end()
    return tokens


def parse_nodes(tokens):
    stack = [[]]
    heads = [[]]
    for token in tokens:
        head = heads[-1]
        if token.text == "{" and token.kind == "punct":
            stack.append([])
            heads.append([])
            continue
        if token.text == "}" and token.kind == "punct":
            if head or len(stack) == 1:
                raise FormatError(f"a statement or block ends badly at offset {token.offset}")
            body = stack.pop()
            heads.pop()
            stack[-1].append(Node(heads[-1], body))
            heads[-1] = []
            continue
        if token.text == ";" and token.kind == "punct":
            if head:
                stack[-1].append(Node(head, None))
            heads[-1] = []
            continue
        head.append(token)
        if token.kind == "ann":
            stack[-1].append(Node(head, None))
            heads[-1] = []
    if len(stack) != 1 or heads[-1]:
        raise FormatError("the file ends inside a block or statement")
    return stack[0]


def parse_time(text):
    match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*'", text)
    if not match:
        raise FormatError(f"cannot read the time {text}")
    return round(float(match.group(1)) * (1000 if match.group(2) == "ns" else 1))


def vector_data(tokens):
    chars = []
    position = 0
    while position < len(tokens):
        text = tokens[position].text
        if text.startswith("\\r"):
            if position + 1 >= len(tokens) or not text[2:].isdigit():
                raise FormatError(f"cannot read the repeat {text} at offset {tokens[position].offset}")
            chars += list(tokens[position + 1].text) * int(text[2:])
            position += 2
            continue
        if tokens[position].kind != "word" or text.startswith("\\"):
            raise FormatError(f"cannot read vector data {text[:20]} at offset {tokens[position].offset}")
        chars += list(text)
        position += 1
    return chars


class StilFile:
    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.nodes = parse_nodes(tokenize(self.text))
        self.signals = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        burst_patterns = []
        if not self.nodes or self.nodes[0].keyword != "STIL" or self.nodes[0].word(1) != "1.0":
            raise FormatError(f"{path} does not start with STIL 1.0")
        for node in self.nodes[1:]:
            keyword = node.keyword
            if keyword == "Header" or keyword == "Ann":
                continue
            if keyword == "Signals":
                for item in node.body:
                    direction = item.word(1)
                    if direction not in ("In", "Out"):
                        raise FormatError(f"signal {item.word(0)} is {direction}, neither In nor Out")
                    self.signals[item.word(0)] = direction
            elif keyword == "SignalGroups":
                for item in node.body:
                    if len(item.head) != 3 or item.head[1].text != "=" or item.head[2].kind != "quote":
                        raise FormatError(f"cannot read signal group {item.word(0)}")
                    self.groups[item.word(0)] = self.expression(item.head[2].text)
            elif keyword == "ScanStructures":
                for item in node.body:
                    self.chains.append(self.chain(item))
            elif keyword == "Timing":
                for item in node.body:
                    if item.keyword != "WaveformTable":
                        raise FormatError(f"cannot read {item.keyword} in Timing")
                    self.tables[item.word(1)] = self.table(item)
            elif keyword == "PatternBurst":
                for item in node.body:
                    if item.keyword == "PatList":
                        burst_patterns += [entry.word(0) for entry in item.body]
            elif keyword == "PatternExec":
                continue
            elif keyword in ("Procedures", "MacroDefs"):
                target = self.procedures if keyword == "Procedures" else self.macros
                for item in node.body:
                    target[item.word(0)] = item.body
            elif keyword == "Pattern":
                if self.pattern is not None:
                    raise FormatError(f"{path} holds more than one Pattern block")
                self.pattern_name = node.word(1)
                self.pattern = node.body
            else:
                raise FormatError(f"{path}: cannot read the block {keyword}")
        if self.pattern is None or self.pattern_name not in burst_patterns:
            raise FormatError(f"{path} has no Pattern block that its PatternBurst lists")
        if not self.chains:
            raise FormatError(f"{path} has no scan chain")
        self.inputs = [name for name, direction in self.signals.items() if direction == "In"]
        self.outputs = self.groups.get("_po", [])
        if sorted(self.outputs) != sorted(name for name, direction in self.signals.items() if direction == "Out"):
            raise FormatError(f"{path}: the group _po does not hold every output once")
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}

    def expression(self, text):
        names = []
        for part in text.strip("'").split("+"):
            part = part.strip()
            if not re.fullmatch(r'"[^"]+"', part):
                raise FormatError(f"cannot read {part[:40]} in a signal group")
            name = part.strip('"')
            if name in self.groups:
                names += self.groups[name]
            elif name in self.signals:
                names.append(name)
            else:
                raise FormatError(f"signal group member {name} is no signal")
        return names

    def chain(self, node):
        if node.keyword != "ScanChain":
            raise FormatError(f"cannot read {node.keyword} in ScanStructures")
        chain = {"name": node.word(1)}
        for item in node.body:
            key = item.keyword
            if key == "ScanCells":
                cells = []
                marked = False
                for token in item.head[1:]:
                    if token.text == "!":
                        marked = True
                    elif token.kind == "string":
                        cells.append((token.text.strip('"'), marked))
                        marked = False
                    else:
                        raise FormatError(f"chain {chain['name']}: cannot read {token.text[:30]} in ScanCells")
                chain["cells"] = cells
            elif key in ("ScanLength", "ScanInversion"):
                chain[key] = int(item.word(1))
            elif key in ("ScanIn", "ScanOut", "ScanMasterClock"):
                chain[key] = item.word(1)
            else:
                raise FormatError(f"chain {chain['name']}: cannot read {key}")
        for key in ("cells", "ScanLength", "ScanInversion", "ScanIn", "ScanOut", "ScanMasterClock"):
            if key not in chain:
                raise FormatError(f"chain {chain['name']} has no {key}")
        if chain["ScanLength"] != len(chain["cells"]) or chain["ScanInversion"] not in (0, 1):
            raise FormatError(f"chain {chain['name']}: ScanLength {chain['ScanLength']} with "
                              f"{len(chain['cells'])} cells, or ScanInversion {chain['ScanInversion']}")
        if self.signals.get(chain["ScanIn"]) != "In" or self.signals.get(chain["ScanOut"]) != "Out":
            raise FormatError(f"chain {chain['name']} runs between signals that are not an input and an output")
        return chain

    def table(self, node):
        table = {"period": None, "events": {}}
        for item in node.body:
            if item.keyword == "Period":
                table["period"] = parse_time(item.head[1].text)
            elif item.keyword == "Waveforms":
                for entry in item.body:
                    name = entry.word(0)
                    members = self.groups.get(name, [name] if name in self.signals else None)
                    if members is None:
                        raise FormatError(f"waveform for {name}, which is no signal or group")
                    for shape in entry.body:
                        chars = shape.keyword
                        events = []
                        for event in shape.body:
                            alternatives = event.word(1).split("/")
                            if len(alternatives) not in (1, len(chars)):
                                raise FormatError(f"waveform {chars} of {name}: cannot read {event.word(1)}")
                            events.append((parse_time(event.head[0].text), alternatives))
                        for position, char in enumerate(chars):
                            shaped = [(time, options[position] if len(options) > 1 else options[0])
                                      for time, options in events]
                            for member in members:
                                table["events"][(member, char)] = shaped
            elif item.keyword != "Ann":
                raise FormatError(f"cannot read {item.keyword} in a waveform table")
        if table["period"] is None:
            raise FormatError(f"waveform table {node.word(1)} has no Period")
        return table

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise FormatError(f"{name} is no signal or group")


# reader: the pattern block played cycle by cycle
class Segment:
    def __init__(self, label, keyword, callee, shifts):
        self.label = label
        self.keyword = keyword
        self.callee = callee
        self.shifts = shifts
        self.frames = array("i")
        self.expects = array("i")


class CallData:
    def __init__(self):
        self.streams = {}
        self.cache = {}


class Player:
    def __init__(self, stil):
        self.stil = stil
        self.inputs = bytearray(b"?" * len(stil.inputs))
        self.outputs = bytearray(b"?" * len(stil.outputs))
        self.frames = {}
        self.expects = {}
        self.segments = []
        self.table = None
        self.compiled = {}

    def targets(self, name):
        slots = []
        for member in self.stil.members(name):
            if member in self.stil.input_index:
                slots.append((self.inputs, self.stil.input_index[member], member))
            else:
                slots.append((self.outputs, self.stil.output_index[member], member))
        return slots

    def assignments(self, node):
        compiled = self.compiled.get(id(node))
        if compiled is None:
            compiled = []
            for item in node.body:
                if item.keyword == "Ann":
                    continue
                if len(item.head) < 3 or item.head[1].text != "=":
                    raise FormatError(f"cannot read the assignment {item.keyword[:40]} in {node.keyword}")
                slots = self.targets(item.word(0))
                chars = vector_data(item.head[2:])
                if len(chars) != len(slots):
                    raise FormatError(f"{item.word(0)} takes {len(slots)} values, {len(chars)} given")
                compiled.append((item.word(0), slots, [ord(char) for char in chars]))
            self.compiled[id(node)] = compiled
        return compiled

    def resolved(self, node, parameters):
        """The constant values and the call data streams of a statement, for one call."""
        found = parameters.cache.get(id(node))
        if found is None:
            fixed = []
            hashed = []
            for group, slots, codes in self.assignments(node):
                for (vector, index, member), code in zip(slots, codes):
                    if code != 35:
                        fixed.append((vector, index, code))
                        continue
                    stream = parameters.streams.get(member) or parameters.streams.get(group)
                    if stream is None:
                        raise FormatError(f"no call data for {member} in {self.segment.label}")
                    hashed.append((vector, index, stream))
            found = parameters.cache[id(node)] = (fixed, hashed)
        return found

    def assign(self, node, parameters):
        fixed, hashed = self.resolved(node, parameters)
        for vector, index, code in fixed:
            vector[index] = code
        for vector, index, stream in hashed:
            position = stream[1]
            if position >= len(stream[0]):
                raise FormatError(f"no call data left in {self.segment.label}")
            vector[index] = stream[0][position]
            stream[1] = position + 1

    def consumption(self, body, parameters, counts):
        for node in body:
            if node.keyword in ("V", "C", "F"):
                for _, _, stream in self.resolved(node, parameters)[1]:
                    counts.setdefault(id(stream), [stream, 0])[1] += 1
            elif node.keyword == "Loop":
                inner = self.consumption(node.body, parameters, {})
                for key, (stream, count) in inner.items():
                    counts.setdefault(key, [stream, 0])[1] += count * int(node.word(1))
            elif node.body is not None and node.keyword != "Ann":
                raise FormatError(f"cannot play {node.keyword} inside a Shift block")
        return counts

    def vector(self):
        if 63 in self.inputs:
            missing = self.stil.inputs[self.inputs.index(63)]
            raise FormatError(f"input {missing} has no value in a vector of {self.segment.label}")
        if 63 in self.outputs:
            missing = self.stil.outputs[self.outputs.index(63)]
            raise FormatError(f"output {missing} has no value in a vector of {self.segment.label}")
        key = (bytes(self.inputs), self.table)
        frame = self.frames.get(key)
        if frame is None:
            frame = self.frames[key] = len(self.frames)
        key = (bytes(self.outputs), self.table)
        expect = self.expects.get(key)
        if expect is None:
            expect = self.expects[key] = len(self.expects)
        self.segment.frames.append(frame)
        self.segment.expects.append(expect)

    def run(self, body, parameters):
        for node in body:
            keyword = node.keyword
            if keyword == "Ann":
                continue
            if keyword == "W":
                if node.word(1) not in self.stil.tables:
                    raise FormatError(f"no waveform table {node.word(1)}")
                self.table = node.word(1)
            elif keyword in ("C", "F"):
                self.assign(node, parameters)
            elif keyword == "V":
                if self.table is None:
                    raise FormatError("a vector comes before any W statement")
                self.assign(node, parameters)
                self.vector()
            elif keyword == "Loop":
                for _ in range(int(node.word(1))):
                    self.run(node.body, parameters)
            elif keyword == "Shift":
                counts = self.consumption(node.body, parameters, {})
                rounds = {(len(stream[0]) - stream[1]) / count for stream, count in counts.values()}
                if len(rounds) != 1 or not next(iter(rounds)).is_integer():
                    raise FormatError(f"the scan data of {self.segment.label} differ in length, or its Shift "
                                      f"block consumes no call data")
                for _ in range(int(rounds.pop())):
                    self.run(node.body, parameters)
            elif keyword in ("Call", "Macro"):
                self.call(node)
            else:
                raise FormatError(f"cannot play the statement {keyword}")

    def call(self, node):
        name = node.word(1)
        body = (self.stil.procedures if node.keyword == "Call" else self.stil.macros).get(name)
        if body is None:
            raise FormatError(f"{node.keyword} of {name}, which is not defined")
        parameters = CallData()
        for item in node.body or []:
            if item.keyword == "Ann":
                continue
            if len(item.head) < 3 or item.head[1].text != "=":
                raise FormatError(f"cannot read a parameter of the call of {name}")
            self.stil.members(item.word(0))
            parameters.streams[item.word(0)] = [[ord(char) for char in vector_data(item.head[2:])], 0]
        saved = self.table
        self.run(body, parameters)
        self.table = saved
        for key, (data, used) in parameters.streams.items():
            if used != len(data):
                raise FormatError(f"{self.segment.label}: {len(data) - used} values of {key} are never used")

    def play(self):
        for node in self.stil.pattern:
            label = node.label or f"statement {len(self.segments)}"
            callee = node.word(1) if node.keyword in ("Call", "Macro") else None
            shifts = False
            if node.keyword == "Call":
                shifts = any(item.keyword == "Shift" for item in self.stil.procedures.get(callee, []))
            self.segment = Segment(label, node.keyword, callee, shifts)
            self.run([node], CallData())
            if len(self.segment.frames):
                self.segments.append(self.segment)


def waveform(stil, table, signal, char):
    events = stil.tables[table]["events"].get((signal, chr(char)))
    if events is None:
        raise FormatError(f"waveform table {table} has no waveform {chr(char)} for {signal}")
    return events


def decode_frames(stil, player):
    """Drive values, pulse masks and the times of every frame, from the waveform tables."""
    times = {}
    frames = [None] * len(player.frames)
    pulsed = set()
    for (key, table), frame in player.frames.items():
        values = bytearray(b"0" * len(key))
        pulses = bytearray(b"0" * len(key))
        for index, char in enumerate(key):
            signal = stil.inputs[index]
            events = waveform(stil, table, signal, char)
            shape = "".join(event for _, event in events)
            if shape in ("D", "U"):
                times.setdefault("input", set()).add(events[0][0])
                values[index] = 48 + (shape == "U")
            elif shape == "DU":
                times.setdefault("input", set()).add(events[0][0])
                times.setdefault("rise", set()).add(events[1][0])
                pulses[index] = 49
                pulsed.add(signal)
            else:
                raise FormatError(f"waveform {chr(char)} of {signal} is {shape}, which the replay cannot drive")
        times.setdefault("period", set()).add(stil.tables[table]["period"])
        frames[frame] = (bytes(values), bytes(pulses))
    expects = [None] * len(player.expects)
    for (key, table), expect in player.expects.items():
        values = bytearray(b"X" * len(key))
        for index, char in enumerate(key):
            events = waveform(stil, table, stil.outputs[index], char)
            shape = [event for _, event in events if event != "X"]
            if shape in (["L"], ["H"]):
                times.setdefault("strobe", set()).add(next(time for time, event in events if event != "X"))
                values[index] = 48 + (shape == ["H"])
            elif shape:
                raise FormatError(f"waveform {chr(char)} of {stil.outputs[index]} compares {shape}")
        expects[expect] = bytes(values)
    single = {}
    for key in ("period", "input", "strobe", "rise"):
        found = times.get(key, set())
        if len(found) > 1:
            raise FormatError(f"the file uses more than one {key} time: {sorted(found)} ps")
        single[key] = found.pop() if found else None
    if None in (single["period"], single["input"], single["rise"]):
        raise FormatError("the file pulses no clock, or drives no input")
    if single["strobe"] is None:
        single["strobe"] = single["input"]
    if not single["input"] <= single["strobe"] < single["rise"] < single["period"]:
        raise FormatError(f"the replay drives, strobes and pulses in that order within the period, "
                          f"the file's times are {single}")
    return frames, expects, single, sorted(pulsed)


def classify(stil, player):
    """Each segment's kind and pattern index, from the order of the calls."""
    kinds = []
    captures = [segment for segment in player.segments if segment.keyword == "Call" and not segment.shifts]
    order = [segment for segment in player.segments if segment.keyword == "Call"]
    first_capture = order.index(captures[0]) if captures else len(order)
    if first_capture not in (1, 2) or not captures:
        raise FormatError(f"{first_capture} load_unload calls come before the first capture, not 1 or 2, "
                          f"or there is no capture")
    chain_test = order[0] if first_capture == 2 else None
    rest = order[first_capture - 1:]
    if len(rest) % 2 == 0 or any(segment.shifts != (position % 2 == 0) for position, segment in enumerate(rest)):
        raise FormatError("after the chain test the calls do not alternate load_unload and capture, "
                          "ending with load_unload")
    index_of = {}
    for ordinal, position in enumerate(range(0, len(rest) - 1, 2)):
        match = re.fullmatch(r"pattern_(\d+)", rest[position].label or "")
        index_of[id(rest[position + 1])] = int(match.group(1)) if match else ordinal
    loads = {}
    for position in range(0, len(rest) - 1, 2):
        loads[index_of[id(rest[position + 1])]] = rest[position]
    for segment in player.segments:
        if segment is chain_test:
            kinds.append((CHAIN_TEST, -1))
        elif segment is rest[0]:
            kinds.append((PRELOAD, -1))
        elif id(segment) in index_of:
            kinds.append((CAPTURE, index_of[id(segment)]))
        elif segment in rest:
            before = rest[rest.index(segment) - 1]
            kinds.append((UNLOAD, index_of[id(before)]))
        else:
            kinds.append((SETUP, -1))
    if len(set(index_of.values())) != len(index_of):
        raise FormatError("two patterns carry the same index in their labels")
    return kinds, loads


def chain_layout(stil):
    layout = []
    first = 0
    for chain in stil.chains:
        parity = 0
        prefix = []
        for _, marked in chain["cells"]:
            parity ^= int(marked)
            prefix.append(parity)
        layout.append({"first": first, "length": chain["ScanLength"], "name": chain["name"],
                       "load_mask": bytes(prefix), "unload_mask": bytes(bit ^ chain["ScanInversion"] for bit in prefix),
                       "in": stil.input_index[chain["ScanIn"]], "out": stil.output_index[chain["ScanOut"]]})
        first += chain["ScanLength"]
    return layout, first


def flipped(values, mask):
    """Values of 0, 1 and X with those at the set bytes of mask complemented, X kept."""
    text = values.encode()
    result = (int.from_bytes(text, "big") ^ int.from_bytes(mask, "big")).to_bytes(len(text), "big")
    return result.replace(b"Y", b"X").decode()


def loaded_states(layout, streams, where):
    """Cell states from the scan_in values of each chain, one string a chain in shift order."""
    states = []
    for chain, stream in zip(layout, streams):
        if len(stream) < chain["length"]:
            raise FormatError(f"{where}: {len(stream)} shift cycles do not fill chain {chain['name']}")
        states.append(flipped(stream[::-1][:chain["length"]], chain["load_mask"]))
    return "".join(states)


def unloaded_states(layout, streams, where):
    """Cell states from the scan_out values of each chain, one string a chain in shift order."""
    states = []
    for chain, stream in zip(layout, streams):
        length = chain["length"]
        if len(stream) < length:
            raise FormatError(f"{where}: {len(stream)} shift cycles do not unload chain {chain['name']}")
        if stream[length:].strip("X"):
            raise FormatError(f"{where}: chain {chain['name']} expects a value after cycle {length - 1}, "
                              f"past its last cell")
        states.append(flipped(stream[:length][::-1], chain["unload_mask"]))
    return "".join(states)


def decode_stil(path):
    stil = StilFile(path)
    for name in ("_pi", "_po"):
        if name not in stil.groups:
            raise FormatError(f"{path} has no signal group {name}")
    player = Player(stil)
    player.play()
    frames, expects, times, pulsed = decode_frames(stil, player)
    kinds, loads = classify(stil, player)
    layout, cells = chain_layout(stil)
    pattern_inputs = [stil.input_index[name] for name in stil.groups["_pi"]]

    scan_in = [[chr(values[chain["in"]]) for values, _ in frames] for chain in layout]
    scan_out = [[chr(values[chain["out"]]) for values in expects] for chain in layout]

    def scan_values(segment, side):
        if side == "in":
            return ["".join(map(table.__getitem__, segment.frames)) for table in scan_in]
        return ["".join(map(table.__getitem__, segment.expects)) for table in scan_out]

    flush = None
    patterns = {}
    for segment, (kind, index) in zip(player.segments, kinds):
        if kind == CHAIN_TEST:
            flush = {"cycles": len(segment.frames), "chains": len(layout),
                     "in": dict(enumerate(scan_values(segment, "in"))),
                     "out": dict(enumerate(scan_values(segment, "out")))}
        elif kind == CAPTURE:
            applied = {bytes(frames[frame][0][position] for position in pattern_inputs) for frame in segment.frames}
            if len(applied) != 1:
                raise FormatError(f"{segment.label}: the pattern inputs change between the capture pulses")
            if any(b"1" not in frames[frame][1] for frame in segment.frames):
                raise FormatError(f"{segment.label}: a capture vector pulses no clock")
            load = loaded_states(layout, scan_values(loads[index], "in"), loads[index].label)
            patterns[index] = {"index": index, "edges": len(segment.frames), "load": load,
                               "apply": applied.pop().decode(),
                               "strobes": [expects[expect].decode() for expect in segment.expects]}
        elif kind == UNLOAD:
            patterns[index]["unload"] = unloaded_states(layout, scan_values(segment, "out"), segment.label)

    header = {"inputs": stil.groups["_pi"], "outputs": stil.outputs, "cells": cells}
    ordered = [patterns[index] for kind, index in kinds if kind == CAPTURE]
    return {"stil": stil, "player": player, "frames": frames, "expects": expects, "times": times,
            "pulsed": pulsed, "kinds": kinds, "layout": layout, "header": header, "flush": flush,
            "patterns": ordered}


def read_stil(path, out_dir):
    decoded = decode_stil(path)
    out = pathlib.Path(out_dir)
    write_pattern_files(out, decoded["header"], decoded["flush"], decoded["patterns"])
    summary = write_replay(decoded, out / "replay")
    return len(decoded["patterns"]), decoded["flush"] is not None, summary


# replay data for atpg/replay_tb.sv
def write_replay(decoded, folder):
    stil, player, frames, expects = decoded["stil"], decoded["player"], decoded["frames"], decoded["expects"]
    times, pulsed, kinds, layout = decoded["times"], decoded["pulsed"], decoded["kinds"], decoded["layout"]
    folder.mkdir(parents=True, exist_ok=True)
    cycles = sum(len(segment.frames) for segment in player.segments)
    longest_shift = max(len(segment.frames) for segment, (kind, _) in zip(player.segments, kinds)
                        if kind in (CHAIN_TEST, PRELOAD, UNLOAD))
    inputs = len(stil.inputs)
    outputs = len(stil.outputs)

    (folder / "frames.mem").write_text("".join(values.decode() + "\n" for values, _ in frames))
    (folder / "pulses.mem").write_text("".join(pulses.decode() + "\n" for _, pulses in frames))
    (folder / "values.mem").write_text("".join(values.decode().replace("X", "0") + "\n" for values in expects))
    (folder / "cares.mem").write_text("".join(values.decode().replace("0", "1").replace("X", "0") + "\n"
                                              for values in expects))
    compared = 0
    care_counts = [len(values) - values.count(b"X") for values in expects]
    rows = []
    segment_rows = []
    listing = []
    first = 0
    for segment, (kind, index) in zip(player.segments, kinds):
        for frame, expect in zip(segment.frames, segment.expects):
            rows.append(f"{frame:08x}{expect:08x}\n")
            compared += care_counts[expect]
        segment_rows.append(f"{kind:02x}{index & 0xffffffff:08x}{first:08x}{len(segment.frames):08x}\n")
        listing.append(f"{KIND_NAMES[kind].replace(' ', '_')} {index} {segment.label} {first} {len(segment.frames)}")
        first += len(segment.frames)
    (folder / "cycles.mem").write_text("".join(rows))
    (folder / "segments.mem").write_text("".join(segment_rows))
    (folder / "segments.txt").write_text("\n".join(listing) + "\n")

    # pin access, by the file's signal names, which are the block's ports
    lines = [f"localparam int INPUTS = {inputs};", f"localparam int OUTPUTS = {outputs};",
             f"localparam int CHAINS = {len(layout)};", f"localparam int FRAMES = {len(frames)};",
             f"localparam int EXPECTS = {len(expects)};", f"localparam int CYCLES = {cycles};",
             f"localparam int SEGMENTS = {len(player.segments)};", f"localparam int LONGEST_SHIFT = {longest_shift};",
             f"localparam time PERIOD = {times['period']};", f"localparam time INPUT_TIME = {times['input']};",
             f"localparam time STROBE_TIME = {times['strobe']};", f"localparam time RISE_TIME = {times['rise']};",
             "localparam int SCAN_OUT_BIT [CHAINS] = '{"
             + ", ".join(str(outputs - 1 - chain["out"]) for chain in layout) + "};", ""]
    lines.append("task automatic drive_frame(input logic [INPUTS-1:0] value);")
    order = sorted(range(inputs), key=lambda index: stil.inputs[index] not in pulsed)
    lines += [f"  {stil.inputs[index]} = value[{inputs - 1 - index}];" for index in order]
    lines.append("endtask\n")
    lines.append("task automatic drive_rise(input logic [INPUTS-1:0] pulse);")
    for name in pulsed:
        index = stil.input_index[name]
        lines.append(f"  if (pulse[{inputs - 1 - index}]) {name} = 1'b1;")
    lines.append("endtask\n")
    lines.append("function automatic logic [OUTPUTS-1:0] sample_outputs();")
    lines.append("  logic [OUTPUTS-1:0] value;")
    lines += [f"  value[{outputs - 1 - index}] = {name};" for index, name in enumerate(stil.outputs)]
    lines.append("  return value;")
    lines.append("endfunction\n")
    lines.append("function automatic string output_name(input int bit_index);")
    lines.append("  case (bit_index)")
    lines += [f'    {outputs - 1 - index}: return "{name}";' for index, name in enumerate(stil.outputs)]
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    (folder / "replay.svh").write_text("\n".join(lines) + "\n")

    observed_lines = 0
    for segment, (kind, _) in zip(player.segments, kinds):
        observed_lines += len(layout) if kind in (CHAIN_TEST, PRELOAD, UNLOAD) else len(segment.frames)
    summary = {"cycles": cycles, "compared": compared, "lines": observed_lines + 1, "frames": len(frames),
               "expects": len(expects), "segments": len(player.segments)}
    (folder / "summary.txt").write_text("".join(f"{key} {value}\n" for key, value in summary.items()))
    return summary


# observed values of a replay, as a responses file
def observed_responses(stil_path, observed_path, out_path):
    decoded = decode_stil(stil_path)
    layout = decoded["layout"]
    records = {}
    final = None
    for number, words in numbered_lines(observed_path):
        if words[0] == "replay":
            final = words
        elif words[0] in ("flushout", "preload") and len(words) == 3:
            records[(words[0], -1, int(words[1]))] = words[2].upper()
        elif words[0] in ("unload", "strobe") and len(words) == 4:
            records[(words[0], int(words[1]), int(words[2]))] = words[3].upper()
        elif words[0] != "setup":
            raise FormatError(f"{observed_path} line {number}: cannot read '{' '.join(words)[:60]}'")
    if final is None:
        raise FormatError(f"{observed_path} has no closing replay line, the run did not finish")
    flush = decoded["flush"]
    if flush is not None:
        flush = dict(flush, out={chain: records[("flushout", -1, chain)] for chain in range(len(layout))})
    patterns = []
    for pattern in decoded["patterns"]:
        index = pattern["index"]
        strobes = [records[("strobe", index, pulse)] for pulse in range(pattern["edges"])]
        streams = [records[("unload", index, chain)][:spec["length"]] for chain, spec in enumerate(layout)]
        patterns.append(dict(pattern, strobes=strobes,
                             unload=unloaded_states(layout, streams, observed_path)))
    pathlib.Path(out_path).write_text(pattern_text(decoded["header"], flush, patterns)[1])
    return len(patterns)


# judgement of a replay
def judge(folder):
    folder = pathlib.Path(folder)
    summary = {}
    for number, words in numbered_lines(folder / "replay" / "summary.txt"):
        summary[words[0]] = int(words[1])
    lines = pathlib.Path(folder / "observed.txt").read_text().splitlines()
    words = lines[-1].split() if lines else []
    if len(words) != 7 or words[0:2] != ["replay", "compared"] or words[3] != "mismatches" or words[5] != "unknown":
        return ["observed.txt ends without its replay line, the run did not finish"]
    compared, mismatches, unknown = int(words[2]), int(words[4]), int(words[6])
    problems = []
    if compared != summary["compared"] or len(lines) != summary["lines"]:
        problems.append(f"the bench compared {compared} bits in {len(lines)} dump lines, the file has "
                        f"{summary['compared']} in {summary['lines']}")
    if compared == 0:
        problems.append("the file compares no bit")
    if mismatches or unknown:
        problems.append(f"{mismatches} mismatches and {unknown} unknown values among {compared} compared bits")
    if not problems:
        print(f"compared {compared} bits in {summary['cycles']} cycles, no mismatch, no unknown")
    return problems


# structure against the netlist
def check_chains(netlist_path, stil_path):
    from netlist import Netlist
    from scan_chains import TraceError, trace_links
    from stil_view import chain_marks

    stil = StilFile(stil_path)
    netlist = Netlist(netlist_path)
    problems = []
    owner = {}
    for chain in stil.chains:
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
        if not match or chain["ScanOut"] != f"scan_out[{match.group(1)}]":
            problems.append(f"chain {chain['name']} runs from {chain['ScanIn']} to {chain['ScanOut']}")
            continue
        try:
            flops, links, _ = trace_links(netlist, int(match.group(1)), owner)
        except TraceError as error:
            problems.append(str(error))
            continue
        marks, parity = chain_marks(links)
        names = [name for name, _ in chain["cells"]]
        if names != flops:
            wrong = next((position for position, pair in enumerate(zip(names, flops)) if pair[0] != pair[1]),
                         min(len(names), len(flops)))
            problems.append(f"chain {chain['name']} lists {len(names)} cells, the netlist traces {len(flops)}, "
                            f"first difference at cell {wrong}")
        elif [marked for _, marked in chain["cells"]] != [bool(mark) for mark in marks]:
            problems.append(f"chain {chain['name']} marks other cells than the inversions traced")
        if chain["ScanInversion"] != parity:
            problems.append(f"chain {chain['name']} has ScanInversion {chain['ScanInversion']}, traced {parity}")
        print(f"chain {chain['name']}: {len(flops)} flops traced from {chain['ScanIn']}")
    return problems


# bad copies
def observed_bits(stil, skip_chain_test):
    """Offsets of every L and H in the call data of the Pattern block, by call label."""
    calls = [node for node in stil.pattern if node.keyword == "Call"]
    shifting = [any(item.keyword == "Shift" for item in stil.procedures.get(node.word(1), [])) for node in calls]
    chain_test = calls[0] if len(shifting) > 2 and shifting[0] and shifting[1] else None
    found = []
    for node in calls:
        if skip_chain_test and node is chain_test:
            continue
        for item in node.body or []:
            if item.keyword == "Ann":
                continue
            for token in item.head[2:]:
                if token.kind == "word" and not token.text.startswith("\\"):
                    found += [(node.label, token.offset + position) for position, char in enumerate(token.text)
                              if char in "LH"]
    return found


def flip_bit(in_path, out_path, label, nth):
    stil = StilFile(in_path)
    found = [offset for call, offset in observed_bits(stil, False) if label is None or call == label]
    if nth >= len(found):
        raise FormatError(f"{in_path} has {len(found)} observed bits" + (f" in {label}" if label else ""))
    offset = found[nth]
    text = stil.text
    flipped = "H" if text[offset] == "L" else "L"
    pathlib.Path(out_path).write_text(text[:offset] + flipped + text[offset + 1:])
    call = next(call for call, position in observed_bits(stil, False) if position == offset)
    return f"flipped observed bit {nth} of {label or 'the file'} ({call}, offset {offset}) from {text[offset]} to {flipped}"


def reverse_chain(in_path, out_path, name):
    stil = StilFile(in_path)
    chains = [chain["name"] for chain in stil.chains]
    name = name or chains[0]
    text = stil.text
    for node in stil.nodes:
        if node.keyword != "ScanStructures":
            continue
        for chain in node.body:
            if chain.word(1) != name:
                continue
            cells = next(item for item in chain.body if item.keyword == "ScanCells")
            entries = []
            tokens = cells.head[1:]
            marked = False
            for token in tokens:
                if token.text == "!":
                    marked = True
                else:
                    entries.append(("! " if marked else "") + token.text)
                    marked = False
            start = tokens[0].offset
            end = tokens[-1].offset + len(tokens[-1].text)
            indent = text[text.rfind("\n", 0, start) + 1:start]
            pathlib.Path(out_path).write_text(text[:start] + ("\n" + indent).join(reversed(entries)) + text[end:])
            return f"reversed the {len(entries)} ScanCells of {name}"
    raise FormatError(f"{in_path} has no chain {name}, only {chains}")


def mask_bits(in_path, out_path, count):
    stil = StilFile(in_path)
    found = observed_bits(stil, True)
    if count < 1 or count > len(found):
        raise FormatError(f"{in_path} has {len(found)} observed bits outside the chain test, cannot mask {count}")
    chosen = sorted({found[position * len(found) // count][1] for position in range(count)})
    text = bytearray(stil.text.encode())
    for offset in chosen:
        text[offset] = ord("X")
    pathlib.Path(out_path).write_bytes(bytes(text))
    return f"masked {len(chosen)} of the {len(found)} observed bits outside the chain test"


# test data with responses known only for the chain test
def synthetic(protocol, out_dir, count, seed, drawn):
    from stil_view import read_chains

    text = pathlib.Path(protocol).read_text()
    declared = re.findall(r'^\s*"([^"]+)"\s+(In|Out)\b', protocol_block(text, "Signals"), re.M)
    chains = list(read_chains(protocol).values())
    held = {"clk", "scan_en", "test_mode"} | {chain["scan_in"] for chain in chains}
    inputs = [name for name, direction in declared if direction == "In" and name not in held]
    outputs = [name for name, direction in declared if direction == "Out"]
    cells = sum(chain["length"] for chain in chains)
    generator = random.Random(seed)
    patterns = []
    for index in range(count):
        patterns.append({"index": index, "edges": generator.randint(1, CAPTURE_PULSES),
                         "load": "".join(generator.choice("01") for _ in range(cells)),
                         "apply": "".join(generator.choice("01") for _ in inputs)})
        patterns[-1]["strobes"] = ["X" * len(outputs)] * patterns[-1]["edges"]
        patterns[-1]["unload"] = "X" * cells
        # drawn responses serve the round trip only, no netlist gives them
        if drawn:
            patterns[-1]["strobes"] = ["".join(generator.choice("01X") for _ in outputs)
                                       for _ in range(patterns[-1]["edges"])]
            patterns[-1]["unload"] = "".join(generator.choice("01X") for _ in range(cells))
    cycles = max(chain["length"] for chain in chains) + 16
    stream = ("0011" * cycles)[:cycles]
    flush = {"cycles": cycles, "chains": len(chains), "in": {}, "out": {}}
    for number, chain in enumerate(chains):
        flush["in"][number] = stream
        flush["out"][number] = "".join("X" if cycle < chain["length"]
                                       else str(int(stream[cycle - chain["length"]]) ^ chain["inversion"])
                                       for cycle in range(cycles))
    write_pattern_files(pathlib.Path(out_dir), {"inputs": inputs, "outputs": outputs, "cells": cells},
                        flush, patterns)
    return cells, cycles


def first_difference(one, two):
    lines_one = pathlib.Path(one).read_text().splitlines()
    lines_two = pathlib.Path(two).read_text().splitlines()
    for number, (first, second) in enumerate(zip(lines_one, lines_two), 1):
        if first != second:
            column = next(position for position, pair in enumerate(zip(first, second)) if pair[0] != pair[1]) \
                if len(first) == len(second) else min(len(first), len(second))
            return f"line {number} differs at column {column + 1}: {first[:40]!r} against {second[:40]!r}"
    if len(lines_one) != len(lines_two):
        return f"{len(lines_one)} lines against {len(lines_two)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    for name in ("protocol", "patterns", "responses", "out"):
        command.add_argument(name)
    command = commands.add_parser("read")
    command.add_argument("stil")
    command.add_argument("out")
    command = commands.add_parser("roundtrip")
    for name in ("protocol", "patterns", "responses", "work"):
        command.add_argument(name)
    command = commands.add_parser("judge")
    command.add_argument("folder")
    command = commands.add_parser("chains")
    command.add_argument("netlist")
    command.add_argument("stil")
    command = commands.add_parser("observed")
    for name in ("stil", "observed", "out"):
        command.add_argument(name)
    command = commands.add_parser("flip")
    command.add_argument("stil")
    command.add_argument("out")
    command.add_argument("--call")
    command.add_argument("--bit", type=int, default=0)
    command = commands.add_parser("reverse")
    command.add_argument("stil")
    command.add_argument("out")
    command.add_argument("--chain")
    command = commands.add_parser("mask")
    command.add_argument("stil")
    command.add_argument("out")
    command.add_argument("count", type=int)
    command = commands.add_parser("synthetic")
    command.add_argument("protocol")
    command.add_argument("out")
    command.add_argument("--patterns", type=int, default=3)
    command.add_argument("--seed", type=int, default=1450)
    command.add_argument("--drawn", action="store_true")
    options = parser.parse_args()

    try:
        if options.command == "write":
            count, flushed = write_stil(options.protocol, options.patterns, options.responses, options.out)
            print(f"wrote {options.out}: {count} patterns{', chain test first' if flushed else ', no chain test'}")
        elif options.command == "read":
            count, flushed, summary = read_stil(options.stil, options.out)
            print(f"read {options.stil}: {count} patterns{', a chain test' if flushed else ''}, "
                  f"{summary['cycles']} cycles, {summary['compared']} compared bits, "
                  f"{summary['frames']} input frames, {summary['expects']} strobe rows")
        elif options.command == "roundtrip":
            work = pathlib.Path(options.work)
            work.mkdir(parents=True, exist_ok=True)
            write_stil(options.protocol, options.patterns, options.responses, work / "patterns.stil")
            count, _, _ = read_stil(work / "patterns.stil", work / "read")
            failed = False
            for original, name in ((options.patterns, "patterns.txt"), (options.responses, "responses.txt")):
                difference = first_difference(original, work / "read" / name)
                print(f"round trip {name}: " + (f"FAIL, {difference}" if difference else
                                                 f"PASS, {count} patterns read back exactly"))
                failed |= difference is not None
            return 1 if failed else 0
        elif options.command == "judge":
            problems = judge(options.folder)
            for problem in problems:
                print(f"FAIL: {problem}")
            return 1 if problems else 0
        elif options.command == "chains":
            problems = check_chains(options.netlist, options.stil)
            for problem in problems:
                print(f"FAIL: {problem}")
            if problems:
                return 1
            print(f"chains: PASS, the ScanStructures of {options.stil} are the chains traced in {options.netlist}")
        elif options.command == "observed":
            count = observed_responses(options.stil, options.observed, options.out)
            print(f"wrote {options.out}: the observed values of {count} patterns")
        elif options.command == "flip":
            print(flip_bit(options.stil, options.out, options.call, options.bit))
        elif options.command == "reverse":
            print(reverse_chain(options.stil, options.out, options.chain))
        elif options.command == "mask":
            print(mask_bits(options.stil, options.out, options.count))
        elif options.command == "synthetic":
            cells, cycles = synthetic(options.protocol, options.out, options.patterns, options.seed,
                                     options.drawn)
            print(f"wrote {options.patterns} patterns over {cells} cells with a {cycles} cycle chain test "
                  f"to {options.out}")
    except (FormatError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
