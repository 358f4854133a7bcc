"""Reads a flat structural Verilog netlist: its ports and its cell instances."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.loads = {}
        self.widths = {}
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            word = match.group(0)
            if word.startswith("//") or word.startswith("/*"):
                continue
            yield word, match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def word(offset=0):
            return tokens[position + offset][0]

        if word() != "module":
            raise ValueError(f"{self.path}: no module at the start")
        self.module = plain(word(1))
        while word() != ";":
            position += 1
        position += 1

        while word() != "endmodule":
            keyword = word()
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if word() == "[":
                    width = (int(word(1)), int(word(3)))
                    position += 5
                names = []
                while word() != ";":
                    if word() != ",":
                        names.append(plain(word()))
                    position += 1
                position += 1
                bits = []
                for name in names:
                    if width is not None:
                        self.widths[name] = width
                    if width is None:
                        bits.append(name)
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                if keyword == "input":
                    self.inputs.extend(bits)
                elif keyword == "output":
                    self.outputs.extend(bits)
                continue

            # a cell instance: MASTER NAME ( .PIN(NET), ... );
            start = tokens[position][1]
            master = plain(word())
            name = plain(word(1))
            position += 2
            if word() != "(":
                raise ValueError(f"{self.path}: unexpected {word()!r} after instance {name}")
            position += 1
            pins = {}
            while word() != ")":
                if word() == ",":
                    position += 1
                    continue
                if word() != ".":
                    raise ValueError(f"{self.path}: instance {name} is not connected by name")
                pin = word(1)
                position += 3
                nets = []
                while word() != ")":
                    if word() in ("{", "}", ","):
                        position += 1
                        continue
                    net = plain(word())
                    position += 1
                    if word() == "[":
                        nets.append(f"{net}[{word(1)}]")
                        position += 3
                    elif net in self.widths:
                        high, low = self.widths[net]
                        step = -1 if high >= low else 1
                        nets.extend(f"{net}[{index}]" for index in range(high, low + step, step))
                    else:
                        nets.append(net)
                position += 1
                pins[pin] = nets
            position += 1
            if word() != ";":
                raise ValueError(f"{self.path}: no ';' after instance {name}")
            end = tokens[position][2]
            position += 1
            if name in self.instances:
                raise ValueError(f"{self.path}: instance {name} appears twice")
            self.instances[name] = Instance(master, name, pins, start, end)
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(net, []).append((name, pin))

    def masters(self):
        return sorted({instance.master for instance in self.instances.values()})

    def statement(self, name):
        instance = self.instances[name]
        return self.text[instance.start:instance.end]


def plain(word):
    """An escaped identifier without its backslash."""
    return word[1:] if word.startswith("\\") else word

