#!/usr/bin/env python3
"""Count a block's cells by kind at each stage, from the synthesis netlist and each stage's DEF."""
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"(BUF|HB\d|CKBUF|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Kinds in table order. Cells that synthesis wrote keep their names through the flow, and the layout
# tool names the cells it adds by the step that adds them.
KINDS = [
    ("logic", "logic from synthesis"),
    ("clamp", "clamp gates"),
    ("tie", "tie cells"),
    ("port", "port buffers"),
    ("clamp_port", "clamp port buffers"),
    ("repair", "repair buffers (setup, slew, load)"),
    ("rebuilt", "rebuilt logic"),
    ("clock", "clock tree buffers"),
    ("hold", "hold buffers"),
]
ADDED = [
    (r"clamp_port_buf\d+", "clamp_port"),
    (r"(input|output)\d+", "port"),
    (r"clk(buf|inv|load)_\w+", "clock"),
    (r"sram_clock_buffer_\d+", "clock"),
    (r"hold\d+", "hold"),
    (r"(rebuffer|split|load_slew|max_cap|max_length)\d+", "repair"),
    (r"(remap|clone)\d+", "rebuilt"),
]


class ReadError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# Synthesis netlist

def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    cells, modules = {}, 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None
    for line in lines:
        if line.startswith("module "):
            modules += 1
            continue
        match = instance.match(line)
        if match:
            master, name = match.groups()
            cells[name[1:] if name.startswith("\\") else name] = master
    if modules != 1:
        raise ReadError(f"{path}: {modules} modules, the census reads a flat netlist of one")
    if not cells:
        raise ReadError(f"{path}: no cell instances found")
    return cells


# DEF: components, input ports and the pins on each net

class Layout:
    def __init__(self):
        self.cells = {}
        self.inputs = set()
        self.nets = {}


def read_def(path):
    layout = Layout()
    section = None
    declared = {}
    net = None
    collecting = False
    pin_name = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise ReadError(f"{path}:{number}: cannot read component line")
                layout.cells[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = plain(words[1])
                if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT":
                    layout.inputs.add(pin_name)
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    layout.nets[net] = []
                    collecting = True
                    words = words[2:]
                if not collecting:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise ReadError(f"{path}:{number}: cannot read the pins of net {net}")
                    layout.nets[net].append((plain(words[index + 1]), words[index + 2]))
                    index += 4

    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise ReadError(f"{path}: no {section} section")
    if len(layout.cells) != declared["COMPONENTS"]:
        raise ReadError(f"{path}: {len(layout.cells)} components read, {declared['COMPONENTS']} declared")
    if len(layout.nets) != declared["NETS"]:
        raise ReadError(f"{path}: {len(layout.nets)} nets read, {declared['NETS']} declared")
    return layout


# Kinds

def kind_of(name, master, synthesized):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if not KIT_CELL.match(master):
        return "block"
    if master.startswith("TIE"):
        return "tie"
    if name in synthesized:
        return "clamp" if name.startswith("u_clamp_") else "logic"
    for pattern, kind in ADDED:
        if re.fullmatch(pattern, name):
            return kind
    return None


def census(cells, synthesized, path):
    counts = Counter()
    unknown = []
    for name, master in cells.items():
        kind = kind_of(name, master, synthesized)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            counts[kind] += 1
    if unknown:
        shown = ", ".join(sorted(unknown)[:5])
        raise ReadError(f"{path}: {len(unknown)} cells of no known kind, such as {shown}")
    return counts


# Buffer trees from input ports, and where the cells of one kind sit

class Connections:
    def __init__(self, layout):
        self.layout = layout
        self.pins_of = defaultdict(dict)
        self.port_net = {}
        for net, pins in layout.nets.items():
            for cell, pin in pins:
                if cell == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pins_of[cell][pin] = net

    def is_repeater(self, cell):
        return bool(REPEATER.match(self.layout.cells.get(cell, "")))

    def loads(self, net, driver):
        return [(cell, pin) for cell, pin in self.layout.nets.get(net, []) if (cell, pin) != driver]

    def driver(self, net):
        for cell, pin in self.layout.nets.get(net, []):
            if cell == "PIN" and pin in self.layout.inputs:
                return ("PIN", pin)
            if cell != "PIN" and KIT_CELL.match(self.layout.cells[cell]) and pin in OUTPUT_PINS:
                return (cell, pin)
        for cell, pin in self.layout.nets.get(net, []):
            if cell != "PIN" and not KIT_CELL.match(self.layout.cells[cell]):
                return (cell, pin)
        return None

    def tree(self, net, driver):
        """Repeaters fed from net, and the pins that end the tree."""
        repeaters, ends = [], []
        pending = [(net, driver)]
        while pending:
            net, driver = pending.pop()
            for cell, pin in self.loads(net, driver):
                if cell != "PIN" and self.is_repeater(cell) and pin == "A":
                    repeaters.append(cell)
                    output = self.pins_of[cell].get("Y")
                    if output:
                        pending.append((output, (cell, "Y")))
                else:
                    ends.append((cell, pin))
        return repeaters, ends

    def root(self, cell):
        """The driver at the head of the repeater chain that cell sits in."""
        while True:
            net = self.pins_of[cell].get("A")
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return driver
            cell = driver[0]

    def describe_driver(self, driver):
        if driver is None:
            return "undriven"
        cell, pin = driver
        if cell == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        master = self.layout.cells[cell]
        if not KIT_CELL.match(master):
            return f"{master} pin"
        return "register" if REGISTER.match(master) else "logic"

    def describe_end(self, end):
        cell, pin = end
        if cell == "PIN":
            return "output port"
        master = self.layout.cells[cell]
        if not KIT_CELL.match(master):
            return f"{master} pin"
        if REGISTER.match(master):
            return "scan input" if pin == "SI" else "register input"
        return "logic"


def port_trees(connections, patterns, synthesized):
    counts = Counter()
    bits = 0
    for port in sorted(connections.layout.inputs):
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        bits += 1
        net = connections.port_net.get(port)
        if net is None:
            continue
        repeaters, _ = connections.tree(net, ("PIN", port))
        for cell in repeaters:
            counts[kind_of(cell, connections.layout.cells[cell], synthesized)] += 1
    return bits, counts


def placement_of(connections, kind, synthesized):
    counts = Counter()
    for cell, master in connections.layout.cells.items():
        if kind_of(cell, master, synthesized) != kind:
            continue
        source = connections.describe_driver(connections.root(cell))
        _, ends = connections.tree(connections.pins_of[cell].get("Y"), (cell, "Y"))
        sinks = sorted({connections.describe_end(end) for end in ends}) or ["nothing"]
        counts[(source, " and ".join(sinks))] += 1
    return counts


# Report

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).rjust(width) if column else str(text).ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synthesis", required=True, help="synthesis netlist (Verilog)")
    parser.add_argument("--ports", action="append", default=[], metavar="GLOB",
                        help="input ports whose repeater trees are counted at each stage")
    parser.add_argument("--where", action="append", default=[], metavar="KIND",
                        help="where the cells of this kind sit in the last stage")
    parser.add_argument("stages", nargs="+", metavar="LABEL=DEF")
    options = parser.parse_args()

    try:
        synthesized = read_netlist(options.synthesis)
        columns = [("synthesis", census(synthesized, synthesized, options.synthesis))]
        trees = {pattern: [] for pattern in options.ports}
        connections = None
        for stage in options.stages:
            label, separator, path = stage.partition("=")
            if not separator:
                raise ReadError(f"stage {stage} is not LABEL=DEF")
            layout = read_def(path)
            columns.append((label, census(layout.cells, synthesized, path)))
            connections = Connections(layout)
            for pattern in options.ports:
                bits, counts = port_trees(connections, [pattern], synthesized)
                if bits == 0:
                    raise ReadError(f"{path}: no input port matches {pattern}")
                trees[pattern].append((label, bits, counts))
        for kind in options.where:
            if kind not in dict(KINDS):
                raise ReadError(f"unknown kind {kind}")
    except ReadError as error:
        print(f"cell_growth: {error}", file=sys.stderr)
        return 1

    header = ["Kind"] + [label for label, _ in columns]
    rows = [[text] + [counts[kind] for _, counts in columns] for kind, text in KINDS]
    rows.append(["cells, taps and fill aside"] + [sum(counts[kind] for kind, _ in KINDS) for _, counts in columns])
    rows.append(["taps"] + [counts["tap"] for _, counts in columns])
    rows.append(["fill"] + [counts["fill"] for _, counts in columns])
    rows.append(["hardened blocks"] + [counts["block"] for _, counts in columns])
    print(table(header, rows))

    for pattern, stages in trees.items():
        print(f"\nRepeaters fed from {pattern} ({stages[0][1]} bits)")
        header = ["Kind"] + [label for label, _, _ in stages]
        rows = [[text] + [counts[kind] for _, _, counts in stages] for kind, text in KINDS
                if any(counts[kind] for _, _, counts in stages)]
        rows.append(["in all"] + [sum(counts.values()) for _, _, counts in stages])
        print(table(header, rows))

    for kind in options.where:
        counts = placement_of(connections, kind, synthesized)
        print(f"\n{dict(KINDS)[kind].capitalize()} in {columns[-1][0]}, by the driver ahead and the pins behind")
        rows = [[source, sink, count] for (source, sink), count in counts.most_common()]
        rows.append(["in all", "", sum(counts.values())])
        print(table(["Driver", "Pins fed", "Cells"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
