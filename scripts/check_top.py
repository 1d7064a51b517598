#!/usr/bin/env python3
"""Hold the top's layout to its channel, SLVT and clamp rules."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHANNEL_MAX_UM = 12.0
SLVT_SHARE = 0.32
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER"}
BUFFER = re.compile(r"(BUF|HB\d|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"(BUF|HB\d|CKBUF|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLAMP = re.compile(r"AND2x\w+_ASAP7_75t_(R|L|SL)$")
SHOWN = 4


class ReadError(Exception):
    pass


def some(names, count=SHOWN):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}


def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}") from None
        macro = site = pin = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "MACRO" and len(words) == 2:
                macro = macros[words[1]] = Macro(words[1])
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "PIN" and macro and len(words) == 2:
                pin = words[1]
                macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "END" and len(words) == 2:
                if macro and words[1] == macro.name:
                    if macro.size is None:
                        raise ReadError(f"{where}: macro {macro.name} has no SIZE")
                    macro = None
                elif pin and words[1] == pin:
                    pin = None
                elif site and words[1] == site:
                    site = None
            elif words[0] == "SIZE" and (macro or site):
                if len(words) < 4 or words[2] != "BY":
                    raise ReadError(f"{where}: cannot read '{line.strip()}'")
                size = (float(words[1]), float(words[3]))
                if macro:
                    macro.size = size
                else:
                    sites[site] = size
            elif words[0] == "CLASS" and macro and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "DIRECTION" and pin:
                if words[1] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                    raise ReadError(f"{where}: cannot read '{line.strip()}'")
                macro.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro.pins[pin]["use"] = words[1]
        if macro:
            raise ReadError(f"{path}: macro {macro.name} has no END")
    return macros, sites


# DEF

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                    "SPECIALNETS", "NETS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES",
                    "COMPONENTMASKSHIFT"}
PLAIN_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                    "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


class Component:
    def __init__(self, master, place):
        self.master = master
        self.place = place


class Layout:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}") from None
        self.path = path
        self.design = None
        self.dbu = None
        self.rows = []
        self.components = {}
        self.pins = set()
        self.ended = False
        lines = text.splitlines()
        index = 0
        while index < len(lines):
            statement, index, first = self._statement(lines, index)
            if statement is None:
                break
            words = statement.split()
            keyword = words[0]
            where = f"{path}:{first}"
            if keyword == "END" and words[1:] == ["DESIGN"]:
                self.ended = True
                break
            if keyword in ("COMPONENTS", "PINS"):
                index = self._section(lines, index, keyword, words, where)
            elif keyword in SKIPPED_SECTIONS:
                index = self._skip(lines, index, keyword, where)
            elif keyword in PLAIN_STATEMENTS:
                self._plain(keyword, words, where)
            else:
                raise ReadError(f"{where}: cannot read '{statement[:60]}'")
        if not self.ended:
            raise ReadError(f"{path}: no END DESIGN, the file is cut short")
        if self.dbu is None:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")

    @staticmethod
    def _statement(lines, index):
        """The next statement up to its semicolon, comments and blank lines left out."""
        parts = []
        first = index + 1
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if line.startswith("#"):
                line = ""
            if not line and not parts:
                first = index + 1
                continue
            parts.append(line)
            if line.endswith(";") or re.fullmatch(r"END \w+", line):
                return " ".join(parts), index, first
        return (" ".join(parts) if parts else None), index, first

    def _plain(self, keyword, words, where):
        if keyword == "DESIGN":
            self.design = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise ReadError(f"{where}: cannot read the units")
            self.dbu = int(words[3])
        elif keyword == "ROW":
            match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", " ".join(words))
            if not match:
                raise ReadError(f"{where}: cannot read '{' '.join(words)}'")
            name, site, x, y, _, count, lines, step, _ = match.groups()
            if int(lines) != 1:
                raise ReadError(f"{where}: row {name} has {lines} lines; only rows of one line are read")
            self.rows.append((site, int(x), int(y), int(x) + int(count) * int(step)))

    def _section(self, lines, index, keyword, words, where):
        if len(words) != 3 or not words[1].isdigit():
            raise ReadError(f"{where}: cannot read '{' '.join(words)}'")
        expected = int(words[1])
        count = 0
        while True:
            statement, index, first = self._statement(lines, index)
            if statement is None:
                raise ReadError(f"{self.path}: {keyword} has no END")
            if statement == f"END {keyword}":
                break
            place = f"{self.path}:{first}"
            if not statement.startswith("- ") or not statement.endswith(";"):
                raise ReadError(f"{place}: cannot read '{statement[:60]}'")
            count += 1
            if keyword == "COMPONENTS":
                self._component(statement, place)
            else:
                self.pins.add(statement.split()[1].replace("\\", ""))
        if count != expected:
            raise ReadError(f"{where}: {keyword} announces {expected} entries and holds {count}")
        return index

    def _component(self, statement, place):
        words = statement.split()
        if len(words) < 4:
            raise ReadError(f"{place}: cannot read '{statement[:60]}'")
        name, master = words[1].replace("\\", ""), words[2]
        located = None
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\w+)", " ".join(words[at + 1:at + 6]))
                if not match:
                    raise ReadError(f"{place}: cannot read the place of {name}")
                located = (int(match.group(1)), int(match.group(2)), match.group(3))
        self.components[name] = Component(master, located)

    def _skip(self, lines, index, keyword, where):
        end = f"END {keyword}"
        while index < len(lines):
            if lines[index].strip() == end:
                return index + 1
            index += 1
        raise ReadError(f"{where}: {keyword} has no END")

    def box(self, name, macros):
        """Lower left and upper right in um, turned with the instance."""
        component = self.components[name]
        width, height = macros[component.master].size
        x, y, orientation = component.place
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)


# Netlist

VERILOG_WORDS = {"module", "reg", "parameter", "localparam", "supply0", "supply1", "tri", "always", "initial",
                 "function", "task", "generate", "genvar", "specify", "defparam"}
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.;:=#]|\S")


class Netlist:
    def __init__(self, path, top):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}") from None
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        found = False
        while self.at < len(self.tokens):
            if self._take() != "module":
                raise ReadError(f"{path}: expected a module near '{self._near()}'")
            name = _unescape(self._take())
            if name == top:
                found = True
                self._module()
            else:
                while self._take() != "endmodule":
                    pass
        if not found:
            raise ReadError(f"{path}: no module {top}")

    def _near(self):
        return " ".join(self.tokens[max(0, self.at - 3):self.at + 5])

    def _take(self, expected=None):
        if self.at >= len(self.tokens):
            raise ReadError(f"{self.path}: the netlist ends early")
        token = self.tokens[self.at]
        self.at += 1
        if expected is not None and token != expected:
            raise ReadError(f"{self.path}: expected '{expected}' near '{self._near()}'")
        return token

    def _peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def _module(self):
        self._take("(")
        while self._take() != ")":
            pass
        self._take(";")
        while True:
            keyword = self._take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self._declaration(keyword)
            elif keyword == "assign":
                left = self._expression()
                self._take("=")
                right = self._expression()
                self._take(";")
                if len(left) != len(right):
                    raise ReadError(f"{self.path}: assign of {len(right)} bits to {len(left)} near '{self._near()}'")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif re.fullmatch(r"[A-Za-z_][\w$]*", keyword) and keyword not in VERILOG_WORDS:
                self._instance(keyword)
            else:
                raise ReadError(f"{self.path}: cannot read the statement near '{self._near()}'")

    def _range(self):
        if self._peek() != "[":
            return None
        self._take("[")
        high = int(self._take())
        self._take(":")
        low = int(self._take())
        self._take("]")
        return high, low

    def _declaration(self, keyword):
        span = self._range()
        while True:
            name = _unescape(self._take())
            bits = [name] if span is None else [f"{name}[{index}]" for index in _indices(span)]
            self.widths[name] = span
            if keyword != "wire":
                for bit in bits:
                    self.ports[bit] = keyword
            separator = self._take()
            if separator == ";":
                return
            if separator != ",":
                raise ReadError(f"{self.path}: cannot read the declaration near '{self._near()}'")

    def _expression(self):
        """The bits of a net, a bus, a part of a bus, a constant or a concatenation, most significant first."""
        token = self._take()
        if token == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ReadError(f"{self.path}: cannot read the concatenation near '{self._near()}'")
        constant = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1) or 32)
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        if token.startswith("\\"):
            token = token[1:]
        elif not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            raise ReadError(f"{self.path}: cannot read the net near '{self._near()}'")
        if self._peek() == "[":
            self._take("[")
            high = int(self._take())
            if self._peek() == ":":
                self._take(":")
                low = int(self._take())
                self._take("]")
                return [f"{token}[{index}]" for index in _indices((high, low))]
            self._take("]")
            return [f"{token}[{high}]"]
        span = self.widths.get(token)
        return [token] if span is None else [f"{token}[{index}]" for index in _indices(span)]

    def _instance(self, master):
        name = self._take()
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
            raise ReadError(f"{self.path}: cannot read the statement near '{self._near()}'")
        name = _unescape(name)
        self._take("(")
        connections = {}
        while self._peek() != ")":
            self._take(".")
            pin = self._take()
            self._take("(")
            connections[pin] = [] if self._peek() == ")" else self._expression()
            self._take(")")
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        self.instances[name] = (master, connections)


def _unescape(name):
    return name[1:] if name.startswith("\\") else name


def _indices(span):
    high, low = span
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


class Circuit:
    """Every net bit with its drivers and loads; top ports appear as the instance 'PIN'."""

    def __init__(self, netlist, macros):
        self.masters = {}
        self.pin_nets = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, connections) in netlist.instances.items():
            if master not in macros:
                raise ReadError(f"{netlist.path}: {name} is a {master}, which no LEF holds")
            self.masters[name] = master
            pins = macros[master].pins
            for pin, bits in connections.items():
                if not bits:
                    continue
                names = _pin_bits(pin, len(bits), pins)
                if names is None:
                    raise ReadError(f"{netlist.path}: {name} ({master}) has no pin {pin} of {len(bits)} bits")
                for bit_pin, bit in zip(names, bits):
                    bit = _resolve(netlist.aliases, bit)
                    self.pin_nets[(name, bit_pin)] = bit
                    if bit.startswith("1'b"):
                        continue
                    direction = pins[bit_pin]["direction"]
                    if direction in ("OUTPUT", "INOUT"):
                        self.drivers[bit].append((name, bit_pin))
                    if direction in ("INPUT", "INOUT"):
                        self.loads[bit].append((name, bit_pin))
        for bit, direction in netlist.ports.items():
            net = _resolve(netlist.aliases, bit)
            if direction in ("input", "inout"):
                self.drivers[net].append(("PIN", bit))
            if direction in ("output", "inout"):
                self.loads[net].append(("PIN", bit))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None


def _pin_bits(pin, width, pins):
    if width == 1 and pin in pins:
        return [pin]
    indices = sorted((int(match.group(1)) for name in pins if (match := re.fullmatch(rf"{re.escape(pin)}\[(\d+)\]", name))),
                     reverse=True)
    if len(indices) != width:
        return None
    return [f"{pin}[{index}]" for index in indices]


def _resolve(aliases, bit):
    seen = set()
    while bit in aliases and bit not in seen:
        seen.add(bit)
        bit = aliases[bit]
    return bit


# Checks

class Report:
    def __init__(self):
        self.failed = []

    def line(self, name, passed, text):
        print(f"{name}: {'PASS' if passed else 'FAIL'}, {text}")
        if not passed:
            self.failed.append(name)


def lanes_west_to_east(layout, lane_master):
    names = [name for name, component in layout.components.items() if component.master == lane_master]
    return sorted(names, key=lambda name: layout.components[name].place[0] if layout.components[name].place else 0)


def check_layout(report, layout, netlist, macros):
    missing = [name for name in netlist.instances if name not in layout.components]
    other = [name for name, (master, _) in netlist.instances.items()
             if name in layout.components and layout.components[name].master != master]
    extra = [name for name, component in layout.components.items() if name not in netlist.instances
             and macros.get(component.master, Macro("")).kind not in PHYSICAL_CLASSES]
    unplaced = [name for name, component in layout.components.items() if component.place is None]
    unknown = sorted({component.master for component in layout.components.values() if component.master not in macros})
    problems = []
    if missing:
        problems.append(f"{len(missing)} netlist instances are not in the DEF ({some(missing)})")
    if other:
        problems.append(f"{len(other)} instances have another master in the DEF ({some(other)})")
    if extra:
        problems.append(f"{len(extra)} DEF components are not in the netlist ({some(extra)})")
    if unplaced:
        problems.append(f"{len(unplaced)} components are not placed ({some(unplaced)})")
    if unknown:
        problems.append(f"no LEF holds {some(unknown)}")
    text = "; ".join(problems) or f"{len(netlist.instances)} instances, the same in the DEF and the netlist, all placed"
    report.line("layout", not problems, text)
    return not problems


def check_channels(report, layout, macros, lanes, expected):
    if len(lanes) != expected or len(lanes) < 2:
        report.line("channels", False, f"{len(lanes)} lane instances, not {expected}")
        return
    boxes = [layout.box(name, macros) for name in lanes]
    gaps = [(lanes[index], lanes[index + 1], boxes[index + 1][0] - boxes[index][2]) for index in range(len(lanes) - 1)]
    bad = [f"{west} to {east} {gap:.3f} um" for west, east, gap in gaps if gap > CHANNEL_MAX_UM + 1e-6 or gap < 0]
    apart = [f"{lanes[index]} and {lanes[index + 1]}" for index in range(len(lanes) - 1)
             if boxes[index][3] <= boxes[index + 1][1] or boxes[index + 1][3] <= boxes[index][1]]
    widths = [gap for _, _, gap in gaps]
    text = f"{len(gaps)} channels of {min(widths):.3f} to {max(widths):.3f} um (at most {CHANNEL_MAX_UM:g} um)"
    if bad:
        text += "; out of range: " + ", ".join(bad)
    if apart:
        text += "; not side by side: " + ", ".join(apart)
    report.line("channels", not bad and not apart, text)


def check_slvt(report, layout, macros):
    counted = slvt = physical = blocks = 0
    for component in layout.components.values():
        kind = macros[component.master].kind
        if kind in PHYSICAL_CLASSES:
            physical += 1
        elif kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            blocks += 1
        else:
            counted += 1
            slvt += component.master.endswith(SLVT_SUFFIX)
    if not counted:
        report.line("slvt", False, "the top has no cells of its own")
        return
    share = slvt / counted
    report.line("slvt", share <= SLVT_SHARE,
                f"{slvt} of {counted} cells are SLVT, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%); "
                f"{physical} tap, filler and decap cells and {blocks} blocks are not counted")


def forward(circuit, net):
    """Repeaters on the way from NET through buffers and inverters, and the pins where the way ends."""
    repeaters, ends, nets, seen = [], [], [net], {net}
    for current in nets:
        for name, pin in circuit.loads.get(current, []):
            master = circuit.masters.get(name, "")
            output = circuit.pin_nets.get((name, "Y"))
            if REPEATER.match(master) and pin == "A" and output:
                repeaters.append(name)
                if output not in seen:
                    seen.add(output)
                    nets.append(output)
            else:
                ends.append((name, pin))
    return repeaters, ends


def backward(circuit, net, through=REPEATER):
    """The nets from NET back through buffers (and inverters), with the inversions counted up to each."""
    trail = [(net, 0)]
    inversions = 0
    while len(trail) < 256:
        driver = circuit.driver(net)
        if driver is None or driver[0] == "PIN":
            break
        name, _ = driver
        master = circuit.masters[name]
        if not through.match(master):
            break
        inversions += bool(INVERTER.match(master))
        net = circuit.pin_nets.get((name, "A"))
        if net is None:
            break
        trail.append((net, inversions))
    return trail


def check_clamps(report, layout, circuit, macros, lanes, lane_master, enable_pin, clamp_prefix, site_heights, verbose):
    order = {name: index for index, name in enumerate(lanes)}
    outputs = [pin for pin, info in macros[lane_master].pins.items() if info["direction"] == "OUTPUT"]
    inputs = {pin for pin, info in macros[lane_master].pins.items() if info["direction"] == "INPUT"}

    # Lane outputs: straight to the next lane, or through exactly one clamp
    clamps = {}
    path_repeaters = {}
    between_lanes = {}
    problems = []
    lane_to_lane = unconnected = 0
    for lane in lanes:
        for pin in outputs:
            net = circuit.pin_nets.get((lane, pin))
            if net is None or net.startswith("1'b"):
                unconnected += 1
                continue
            repeaters, ends = forward(circuit, net)
            if not ends:
                unconnected += 1
                continue
            lane_ends = [(name, end_pin) for name, end_pin in ends if circuit.masters.get(name) == lane_master]
            if len(lane_ends) == len(ends):
                east = lanes[order[lane] + 1] if order[lane] + 1 < len(lanes) else None
                twin = re.sub(r"_out(?=_|\[|$)", "_in", pin)
                if ends != [(east, twin)] or twin not in inputs:
                    problems.append(f"{lane}/{pin} goes to {some(f'{name}/{end_pin}' for name, end_pin in ends)}, not the next lane's {twin}")
                if repeaters:
                    between_lanes[f"{lane}/{pin}"] = repeaters
                lane_to_lane += 1
                continue
            if len(ends) != 1 or ends[0][0] == "PIN" or not CLAMP.match(circuit.masters[ends[0][0]]):
                shown = some(f"{name}/{end_pin} ({circuit.masters[name]})" if name != "PIN" else f"port {end_pin}"
                             for name, end_pin in ends)
                problems.append(f"{lane}/{pin} reaches {shown} without a clamp gate")
                continue
            gate, data_pin = ends[0]
            if gate in clamps:
                problems.append(f"{gate} clamps both {clamps[gate][0]}/{clamps[gate][1]} and {lane}/{pin}")
                continue
            clamps[gate] = (lane, pin, data_pin)
            if repeaters:
                path_repeaters[f"{lane}/{pin}"] = repeaters

    named = {name for name, master in circuit.masters.items() if CLAMP.match(master) and name.startswith(clamp_prefix)}
    idle = named - clamps.keys()
    if idle:
        problems.append(f"{len(idle)} clamp gates isolate no lane output ({some(idle)})")
    strangers = [f"{gate} on {lane}/{pin}" for gate, (lane, pin, _) in clamps.items() if gate not in named]
    if strangers:
        problems.append(f"{len(strangers)} lane outputs are clamped by gates that are not the RTL's clamps ({some(strangers, 2)})")
    for gate in clamps:
        _, ends = forward(circuit, circuit.pin_nets.get((gate, "Y"), ""))
        doubled = [name for name, _ in ends if name in clamps or name in named]
        if doubled:
            problems.append(f"{gate} drives the clamp {some(doubled)}, so its lane output passes two")
    # A top cell before a clamp, or on a net from lane to lane, is always-on with an unpowered driver
    if path_repeaters:
        problems.append(f"{sum(len(names) for names in path_repeaters.values())} top cells stand between "
                        f"{len(path_repeaters)} lane pins and their clamps ({some(path_repeaters)})")
    if between_lanes:
        problems.append(f"{sum(len(names) for names in between_lanes.values())} top cells stand on "
                        f"{len(between_lanes)} nets from lane to lane ({some(between_lanes)})")
    buffered = sum(len(names) for names in path_repeaters.values())
    text = (f"{len(clamps)} lane outputs each pass one clamp gate, {lane_to_lane} go straight to the next lane, "
            f"{unconnected} are open; {buffered} buffers or inverters stand between {len(path_repeaters)} lane pins "
            f"and their clamps, {sum(len(names) for names in between_lanes.values())} top cells on {len(between_lanes)} "
            "nets from lane to lane")
    if path_repeaters:
        longest = max(path_repeaters, key=lambda pin: len(path_repeaters[pin]))
        text += f" (up to {len(path_repeaters[longest])}, on {longest})"
    if problems:
        text += "; " + "; ".join(problems[:SHOWN]) + (f"; and {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
    report.line("clamp paths", not problems and bool(clamps), text)
    if verbose:
        for pin, names in sorted(path_repeaters.items()):
            print(f"  {pin} -> {' -> '.join(names)} -> {next(gate for gate, use in clamps.items() if f'{use[0]}/{use[1]}' == pin)}")

    # Enables: each gate's other input follows its lane's clamp control, inverted
    problems = []
    roots = {}
    for lane in lanes:
        number = re.search(r"(\d+)$", lane)
        instance, _, pin = enable_pin.format(lane=number.group(1) if number else lane).rpartition("/")
        net = circuit.pin_nets.get((instance, pin))
        if net is None:
            problems.append(f"no clamp control at {instance}/{pin} for {lane}")
            continue
        # The control is the net that enters the lane's clamps, before any buffers or inverter pairs that
        # the layout tool added, and the parity of those inverters is carried to each gate's enable
        root, parity = backward(circuit, net)[-1]
        driver = circuit.driver(root)
        if driver is None or driver[0] == "PIN" or root.startswith("1'b") or circuit.masters[driver[0]] == lane_master:
            problems.append(f"the clamp control of {lane} ({instance}/{pin}) comes from {driver or root}, not from the top's logic")
            continue
        roots[lane] = (root, parity)
    for gate, (lane, pin, data_pin) in clamps.items():
        if lane not in roots:
            continue
        others = [name for name in macros[circuit.masters[gate]].pins if name != data_pin
                  and macros[circuit.masters[gate]].pins[name]["direction"] == "INPUT"]
        if len(others) != 1:
            problems.append(f"{gate} has no single enable input")
            continue
        trail = dict(backward(circuit, circuit.pin_nets.get((gate, others[0]), "")))
        root, parity = roots[lane]
        if root not in trail:
            problems.append(f"{gate}/{others[0]} does not follow the clamp control of {lane}")
        elif (trail[root] - parity) % 2 == 0:
            problems.append(f"{gate}/{others[0]} follows the clamp control of {lane} without an inversion, so it clamps while the control is low")
    text = f"{len(clamps)} clamp gates follow, inverted, the clamp controls of {len(roots)} lanes (at {enable_pin})"
    if problems:
        text += "; " + "; ".join(problems[:SHOWN]) + (f"; and {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
    report.line("clamp enables", not problems and bool(clamps), text)

    # Places: in the top's rows, clear of every lane
    rows = defaultdict(list)
    for site, x0, y, x1 in layout.rows:
        if site not in site_heights:
            report.line("clamp places", False, f"no LEF holds the site {site} of the rows")
            return
        rows[y].append((x0, x1))
    lane_boxes = [layout.box(name, macros) for name in lanes]
    checked = list(clamps) + [name for names in path_repeaters.values() for name in names]
    astray = []
    for name in checked:
        component = layout.components[name]
        x, y, _ = component.place
        width = macros[component.master].size[0] * layout.dbu
        in_row = any(x0 <= x and x + width <= x1 + 1 for x0, x1 in rows.get(y, []))
        box = layout.box(name, macros)
        over = [lanes[index] for index, lane in enumerate(lane_boxes)
                if box[0] < lane[2] and lane[0] < box[2] and box[1] < lane[3] and lane[1] < box[3]]
        if over or not in_row:
            astray.append(f"{name} {'over ' + over[0] if over else 'off the rows'}")
    text = f"{len(clamps)} clamp gates and {len(checked) - len(clamps)} buffers before them checked"
    if astray:
        text += f"; {len(astray)} not in the top's rows: " + some(astray)
    else:
        text += ", all in the top's rows and clear of the lanes"
    report.line("clamp places", not astray and bool(clamps), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="the netlist written with that DEF")
    parser.add_argument("--lef", action="append", required=True, help="kit cells and the lane's abstract")
    parser.add_argument("--lane", default="lmh_lane", help="master of the lane instances")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--enable-pin", default="u_clamp_lane{lane}.u_invert/A",
                        help="where each lane's clamp control enters its clamps; {lane} is the instance's number")
    parser.add_argument("--clamp-prefix", default="u_clamp_", help="names of the clamp gates that the RTL instantiates")
    parser.add_argument("--verbose", action="store_true", help="list the buffers between lane pins and clamps")
    args = parser.parse_args()

    report = Report()
    checks = ("layout", "channels", "slvt", "clamp paths", "clamp enables", "clamp places")
    try:
        macros, sites = read_lef(args.lef)
        if args.lane not in macros:
            raise ReadError(f"no LEF holds the lane {args.lane}")
        layout = Layout(args.def_file)
        netlist = Netlist(args.netlist, layout.design)
        circuit = Circuit(netlist, macros)
    except (ReadError, ValueError) as error:
        for name in checks:
            report.line(name, False, f"not run: {error}")
        print("check_top: FAIL")
        sys.exit(1)

    if check_layout(report, layout, netlist, macros):
        lanes = lanes_west_to_east(layout, args.lane)
        check_channels(report, layout, macros, lanes, args.lanes)
        check_slvt(report, layout, macros)
        check_clamps(report, layout, circuit, macros, lanes, args.lane, args.enable_pin, args.clamp_prefix,
                     {name: size[1] for name, size in sites.items()}, args.verbose)
    else:
        for name in checks[1:]:
            report.line(name, False, "not run, since the DEF and the netlist disagree")

    print(f"check_top: {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
