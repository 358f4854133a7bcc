#!/usr/bin/env python3

import re
import sys

# the writer prints five digits, so 234.256 ps reads 234.26
TOLERANCE = 0.01
GROUPS = ("min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")
# every sink and the registers and sram clock pins without the dividers, both without derates,
# and the latter with the constraints' derates, which the tables get
GROUP_NAMES = ("all", "balanced", "derated")


def read_text(path):
    with open(path) as handle:
        return handle.read()


# span of the brace group that opens at or after start
def block(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return opening, position + 1
    raise ValueError("unbalanced braces after %r" % text[start:start + 40])


def read_figures(path):
    figures = {}
    index = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "index":
            index = [float(word) for word in words[1:]]
        elif len(words) > 3 and words[0] in GROUP_NAMES and words[1] in ("min", "max") \
                and words[2] in ("rise", "fall"):
            figures[tuple(words[:3])] = [float(word) for word in words[3:]]
        else:
            raise ValueError("%s line %d: unparsed %r" % (path, number, line))
    if not index:
        raise ValueError("%s has no index line" % path)
    for group in GROUP_NAMES:
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                values = figures.get((group, side, edge))
                if values is None or len(values) != len(index):
                    raise ValueError("%s has %s values of %s %s %s, not %d"
                                     % (path, "no" if values is None else len(values), group, side, edge,
                                        len(index)))
    return index, figures


def template_index(text, name):
    match = re.search(r"lu_table_template\(%s\)\s*\{([^}]*)\}" % re.escape(name), text)
    if not match:
        raise ValueError("no lu_table_template %s" % name)
    variable = re.search(r"variable_1\s*:\s*(\w+)", match.group(1))
    index = re.search(r'index_1\("([^"]*)"\)', match.group(1))
    if not variable or variable.group(1) != "input_net_transition" or not index:
        raise ValueError("template %s is not indexed by input_net_transition alone" % name)
    return [float(value) for value in index.group(1).split(",")]


# clock tree path groups of pin clk, as {type: (start, end, {table: (template, values)})}
def read_paths(text):
    pin = re.search(r'^\s*pin\("clk"\)\s*\{', text, re.M)
    if not pin:
        raise ValueError("no pin clk")
    pin_start, pin_end = block(text, pin.start())
    paths = {}
    for timing in re.finditer(r"^\s*timing\(\)\s*\{", text[pin_start:pin_end], re.M):
        start, end = block(text, pin_start + timing.start())
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not kind or kind.group(1) not in GROUPS:
            continue
        sense = re.search(r"timing_sense\s*:\s*(\w+)\s*;", body)
        if not sense or sense.group(1) != "positive_unate":
            raise ValueError("%s of clk is %s, and only a positive unate tree is measured"
                             % (kind.group(1), sense.group(1) if sense else "without a sense"))
        if kind.group(1) in paths:
            raise ValueError("clk has more than one %s" % kind.group(1))
        tables = {}
        for table in TABLES:
            found = re.search(r'%s\((\w+)\)\s*\{\s*values\("([^"]*)"\)' % table, body)
            if not found:
                raise ValueError("%s of clk has no %s" % (kind.group(1), table))
            tables[table] = (found.group(1), [float(value) for value in found.group(2).split(",")])
        paths[kind.group(1)] = (line_start(text, pin_start + timing.start()), end, tables)
    missing = [kind for kind in GROUPS if kind not in paths]
    if missing:
        raise ValueError("clk has no %s" % " or ".join(missing))
    return paths


def line_start(text, position):
    return text.rfind("\n", 0, position) + 1


def expand(template, values, text, index):
    if template == "scalar":
        if len(values) != 1:
            raise ValueError("scalar table with %d values" % len(values))
        return values * len(index)
    if template_index(text, template) != index:
        raise ValueError("template %s is not indexed by the measured slews %s" % (template, index))
    if len(values) != len(index):
        raise ValueError("table on %s has %d values for %d slews" % (template, len(values), len(index)))
    return values


def group_text(kind, template, tables, indent):
    lines = [indent + "timing() {",
             indent + "  timing_sense : positive_unate;",
             indent + "  timing_type : %s;" % kind]
    for table in TABLES:
        lines += [indent + "  %s(%s) {" % (table, template),
                  " values(\"%s\");" % ",".join("%.5g" % value for value in tables[table]),
                  indent + "  }"]
    lines.append(indent + "}")
    return "\n".join(lines)


def main(written_path, figures_path, out_path):
    faults = []

    def check(condition, message):
        print(("pass: " if condition else "FAIL: ") + message)
        if not condition:
            faults.append(message)

    index, figures = read_figures(figures_path)
    text = read_text(written_path)
    paths = read_paths(text)
    template = paths["max_clock_tree_path"][2]["cell_rise"][0]
    if template == "scalar":
        raise ValueError("max_clock_tree_path of clk is a scalar, with no slews to measure at")
    template_index(text, template)

    # the writer's tables over every sink, against the measure over every sink
    for kind in GROUPS:
        side = kind[:3]
        for table in TABLES:
            edge = table[5:]
            written = expand(*paths[kind][2][table], text, index)
            measured = figures[("all", side, edge)]
            worst = max(abs(value - other) for value, other in zip(written, measured))
            check(worst <= TOLERANCE, "written %s %s of clk equals the measure at every sink within %.2f ps, "
                  "%.2f to %.2f ps against %.2f to %.2f ps" % (kind, edge, TOLERANCE, min(written), max(written),
                                                               min(measured), max(measured)))

    # the registers and sram clock pins without the dividers
    for edge in ("rise", "fall"):
        low = figures[("balanced", "min", edge)]
        high = figures[("balanced", "max", edge)]
        check(all(value <= other for value, other in zip(low, high)),
              "balanced %s min stays at or below max at every slew" % edge)
        check(all(value >= other for value, other in zip(low, figures[("all", "min", edge)]))
              and all(value <= other for value, other in zip(high, figures[("all", "max", edge)])),
              "balanced %s figures lie within those of every sink" % edge)
        early = figures[("derated", "min", edge)]
        late = figures[("derated", "max", edge)]
        check(all(value <= other for value, other in zip(early, low))
              and all(value >= other for value, other in zip(late, high)),
              "derated %s min stays at or below the min without derates, and max at or above the max without them" % edge)
        print("%s at %g ps slew: min %.2f (was %.2f), max %.2f (was %.2f), mean of the two %.2f ps, "
              "with derates min %.2f and max %.2f"
              % (edge, index[0], low[0], figures[("all", "min", edge)][0], high[0],
                 figures[("all", "max", edge)][0], (low[0] + high[0]) / 2, early[0], late[0]))

    if faults:
        print("%d checks failed, %s not written" % (len(faults), out_path))
        return 1

    # later group first, so that the earlier one keeps its place
    for kind in sorted(GROUPS, key=lambda kind: paths[kind][0], reverse=True):
        start, end, _ = paths[kind]
        indent = re.match(r"\s*", text[start:]).group(0)
        side = kind[:3]
        tables = {table: figures[("derated", side, table[5:])] for table in TABLES}
        text = text[:start] + group_text(kind, template, tables, indent) + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    print("clock tree paths of clk at the registers and sram clock pins, with derates, written to %s" % out_path)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: clock_tree_paths.py WRITTEN.lib FIGURES.txt OUT.lib")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print("FAIL: the clock tree paths cannot be written (%s)" % error)
        sys.exit(1)
