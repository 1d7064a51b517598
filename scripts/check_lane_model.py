#!/usr/bin/env python3
"""Hold the lane's Liberty views to the routed lane's own port timing, corner by corner."""
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 3.0
# Clock slew, data slew (ps) and outside load (fF) at which both sides are compared
POINTS = [(0.0, 0.0, 0.0), (40.0, 40.0, 10.0), (40.0, 160.0, 46.08)]
CORNERS = ("SS", "TT", "FF")
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
BROKEN_PIN = "hs_in_valid"
BROKEN_SHIFT_PS = 10.0
SHOWN = 12


class CheckError(Exception):
    pass


# Liberty reader. Anything it cannot read stops the check.

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    stream = list(tokens(text, path))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(stream):
            raise CheckError(f"{path}: ends inside a statement")
        word, line = stream[at]
        if expected is not None and word != expected:
            raise CheckError(f"{path}:{line}: unparsed statement, '{expected}' expected before {word!r}")
        at += 1
        return word, line

    def peek():
        if at >= len(stream):
            raise CheckError(f"{path}: ends inside a group")
        return stream[at][0]

    def statement(parent):
        name, line = take()
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            raise CheckError(f"{path}:{line}: unparsed statement at {name!r}")
        word, _ = take()
        if word == ":":
            value, _ = take()
            while peek() not in (";", "}"):
                value += " " + take()[0]
            take(";")
            parent.attributes[name] = unquote(value)
            return
        if word != "(":
            raise CheckError(f"{path}:{line}: unparsed statement {name} {word}")
        args = []
        while True:
            word, _ = take()
            if word == ")":
                break
            if word != ",":
                args.append(unquote(word))
        word, _ = take()
        if word == ";":
            parent.complex.append((name, args, line))
        elif word == "{":
            group = Group(name, args, line)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            raise CheckError(f"{path}:{line}: unparsed statement {name}(...) {word}")

    root = Group("file", [], 0)
    while at < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise CheckError(f"{path}: holds {len(libraries)} libraries and {len(root.groups)} groups, not one library")
    return libraries[0]


# Tables

def numbers(words, path, line):
    values = []
    for word in words:
        for part in word.split(","):
            try:
                values.append(float(part))
            except ValueError:
                raise CheckError(f"{path}:{line}: unparsed number {part!r}") from None
    return values


class Table:
    def __init__(self, group, templates, path):
        self.where = f"{path}:{group.line}"
        template = group.name()
        indexes = {name: numbers(args, path, line) for name, args, line in group.complex if name.startswith("index_")}
        rows = [numbers(args, path, line) for name, args, line in group.complex if name == "values"]
        if len(rows) != 1:
            raise CheckError(f"{self.where}: {group.kind} has {len(rows)} values statements")
        if template == "scalar":
            self.variables, self.axes = [], []
        else:
            if template not in templates:
                raise CheckError(f"{self.where}: unknown template {template}")
            self.variables, base = templates[template]
            self.axes = [indexes.get(f"index_{number + 1}", base[number]) for number in range(len(self.variables))]
        self.values = rows[0]
        if len(self.axes) > 2:
            raise CheckError(f"{self.where}: a table of {len(self.axes)} variables")
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if len(self.values) != size:
            raise CheckError(f"{self.where}: {len(self.values)} values for a table of {size}")

    def lookup(self, **point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise CheckError(f"{self.where}: no value given for {', '.join(missing)}")
        if not self.variables:
            return self.values[0]
        first = segment(self.axes[0], point[self.variables[0]])
        if len(self.variables) == 1:
            return sum(weight * self.values[index] for index, weight in first)
        second = segment(self.axes[1], point[self.variables[1]])
        width = len(self.axes[1])
        return sum(row_weight * column_weight * self.values[row * width + column]
                   for row, row_weight in first for column, column_weight in second)


def segment(axis, value):
    """Indexes and weights of the two grid points around value, extrapolating past the ends."""
    if len(axis) == 1:
        return [(0, 1.0)]
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    span = axis[low + 1] - axis[low]
    if span <= 0:
        raise CheckError(f"index {axis} does not rise")
    share = (value - axis[low]) / span
    return [(low, 1.0 - share), (low + 1, share)]


# The model

KNOWN_VARIABLES = {"related_pin_transition", "constrained_pin_transition", "input_net_transition",
                   "total_output_net_capacitance"}


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.capacitance = {}
        self.arcs = {}


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[key] for key in sorted(group.attributes) if key.startswith("variable_")]
        base = [numbers(args, path, line) for name, args, line in sorted(group.complex) if name.startswith("index_")]
        unknown = set(variables) - KNOWN_VARIABLES
        if unknown:
            raise CheckError(f"{path}:{group.line}: template {group.name()} varies {', '.join(sorted(unknown))}")
        if len(base) != len(variables):
            raise CheckError(f"{path}:{group.line}: template {group.name()} has {len(base)} indexes for "
                             f"{len(variables)} variables")
        templates[group.name()] = (variables, base)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != "lmh_lane":
        raise CheckError(f"{path}: cells {[cell.name() for cell in cells]}, not lmh_lane alone")

    pins = {}
    groups = [(group, None) for group in cells[0].children("pin")]
    for bus in cells[0].children("bus"):
        groups += [(group, bus) for group in bus.children("pin")]
    for group, bus in groups:
        direction = group.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        if direction not in ("input", "output"):
            raise CheckError(f"{path}:{group.line}: pin {group.name()} has direction {direction}")
        pin = Pin(group.name(), direction)
        if group.attributes.get("clock") == "true":
            pin.direction = "clock"
        for edge in ("rise", "fall"):
            value = group.attributes.get(f"{edge}_capacitance", group.attributes.get("capacitance"))
            pin.capacitance[edge] = float(value) if value is not None else 0.0
        read_arcs(pin, group, templates, path)
        if pin.name in pins:
            raise CheckError(f"{path}:{group.line}: pin {pin.name} is given twice")
        pins[pin.name] = pin
    return library.name(), pins


def read_arcs(pin, group, templates, path):
    edges = []
    for timing in group.children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        where = f"{path}:{timing.line}"
        tables = {table.kind: Table(table, templates, path) for table in timing.groups}
        if kind in CLOCK_TYPES and pin.direction == "clock":
            continue
        if kind in ("setup_rising", "hold_rising") and pin.direction == "input":
            side = kind.split("_")[0]
            for edge in ("rise", "fall"):
                if (side, edge) in pin.arcs:
                    raise CheckError(f"{where}: pin {pin.name} has a second {kind} group")
                if f"{edge}_constraint" in tables:
                    pin.arcs[(side, edge)] = tables[f"{edge}_constraint"]
            extra = set(tables) - {"rise_constraint", "fall_constraint"}
        elif kind == "rising_edge" and pin.direction == "output":
            edges.append((timing, tables))
            extra = set(tables) - {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
        else:
            raise CheckError(f"{where}: pin {pin.name} ({pin.direction}) has a {kind} arc that this check "
                             "does not judge")
        if extra:
            raise CheckError(f"{where}: pin {pin.name} {kind} has tables {', '.join(sorted(extra))} "
                             "that this check does not judge")
    # Of two clock-to-output arcs, the one with an sdf_cond holds the early times. A lone arc serves both.
    if len(edges) == 1:
        sides = {"late": edges[0], "early": edges[0]}
    elif len(edges) == 2 and sum("sdf_cond" in timing.attributes for timing, _ in edges) == 1:
        early = next(edge for edge in edges if "sdf_cond" in edge[0].attributes)
        late = next(edge for edge in edges if "sdf_cond" not in edge[0].attributes)
        sides = {"late": late, "early": early}
    elif edges:
        raise CheckError(f"{path}: pin {pin.name} has {len(edges)} clock-to-output arcs, not one late "
                         "and one early")
    else:
        sides = {}
    for side, (timing, tables) in sides.items():
        for edge in ("rise", "fall"):
            if f"cell_{edge}" in tables:
                pin.arcs[(side, edge)] = tables[f"cell_{edge}"]


# Timing of the routed lane

LINE = {
    "header": re.compile(r"lane_model_timing corner (\w+) clock (\S+) period (\S+)$"),
    "port": re.compile(r"port (\S+) (input|output|clock)$"),
    "point": re.compile(r"point (\d+) (\S+) (\S+) (\S+)$"),
    "value": re.compile(r"(\d+) (setup|hold|late|early) (\S+) (\S+) (\S+)$"),
    "end": re.compile(r"end ports (\d+) points (\d+)$"),
}


def value_of(word, path, number):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{path}:{number}: unparsed value {word!r}") from None


def read_timing(path, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    ports, points, values = {}, {}, {}
    ended = False
    for number, line in enumerate(lines, 1):
        if ended:
            raise CheckError(f"{path}:{number}: text after the end line")
        if number == 1:
            match = LINE["header"].match(line)
            if not match or match.group(1) != corner:
                raise CheckError(f"{path}:1: not a timing table of corner {corner}")
            continue
        for kind, pattern in LINE.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        if kind == "port":
            ports[match.group(1)] = match.group(2)
        elif kind == "point":
            points[int(match.group(1))] = tuple(value_of(word, path, number) for word in match.groups()[1:])
        elif kind == "value":
            index, side, port = int(match.group(1)), match.group(2), match.group(3)
            for edge, word in zip(("rise", "fall"), match.groups()[3:]):
                values[(index, port, side, edge)] = value_of(word, path, number)
        elif kind == "end":
            if int(match.group(1)) != len(ports) or int(match.group(2)) != len(points):
                raise CheckError(f"{path}:{number}: end line counts {match.group(1)} ports and {match.group(2)} "
                                 f"points, the table holds {len(ports)} and {len(points)}")
            ended = True
        else:
            raise CheckError(f"{path}:{number}: a second header line")
    if not ended:
        raise CheckError(f"{path}: no end line, so the timing session stopped early")
    return ports, points, values


def time_lane(args, corner, out):
    table = out / f"timing_{corner}.txt"
    log = out / f"timing_{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=args.platform, CORNER=corner, NETLIST=args.netlist,
                       SPEF=args.spef.replace("%", corner), SDC=args.sdc, TABLE=str(table),
                       POINTS=" ".join(f"{value:g}" for point in POINTS for value in point))
    command = shlex.split(args.timer) + [str(Path(__file__).with_name("lane_model_timing.tcl"))]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"timing session of {corner} ran past {args.timeout} s; see {log}") from None
        except OSError as error:
            raise CheckError(f"cannot start the timer ({args.timer}): {error.strerror}") from None
    if code != 0:
        raise CheckError(f"timing session of {corner} ended with {code}; see {log}")
    return read_timing(table, corner)


# Comparison

def compare(corner, liberty, timing):
    _, pins = read_model(liberty)
    ports, points, values = timing
    expected = dict(enumerate(POINTS, 1))
    if sorted(points) != sorted(expected) or any(
            abs(value - want) > 1e-6 for index in points for value, want in zip(points[index], expected[index])):
        raise CheckError(f"timing of {corner} was made at points {points}, not {expected}")
    failures, rows = [], []
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"port {name} ({ports[name]}) is missing from the Liberty")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"Liberty pin {name} ({pins[name].direction}) is no port of the lane")
    for name in sorted(set(ports) & set(pins)):
        if ports[name] != pins[name].direction:
            failures.append(f"port {name} is {ports[name]} in the lane and {pins[name].direction} in the Liberty")
    sides = {"input": ("setup", "hold"), "output": ("late", "early"), "clock": ()}
    worst = None
    for index, (clock_slew, data_slew, load) in sorted(points.items()):
        for name in sorted(set(ports) & set(pins)):
            pin = pins[name]
            for side in sides[ports[name]]:
                for edge in ("rise", "fall"):
                    key = (index, name, side, edge)
                    if key not in values:
                        failures.append(f"point {index}: {side} {edge} of {name} is missing from the timing")
                        continue
                    timed, table = values[key], pin.arcs.get((side, edge))
                    if timed is None and table is None:
                        continue
                    if table is None:
                        failures.append(f"point {index}: {name} has a {side} {edge} time of {timed:.2f} ps and "
                                        "no arc in the Liberty")
                        continue
                    if timed is None:
                        failures.append(f"point {index}: {name} has a {side} {edge} arc in the Liberty and "
                                        "none in the timing")
                        continue
                    # The parent counts the pin's own capacitance into an output's load, as the model's
                    # tables do.
                    modelled = table.lookup(related_pin_transition=clock_slew, constrained_pin_transition=data_slew,
                                            input_net_transition=clock_slew,
                                            total_output_net_capacitance=load + pin.capacitance[edge])
                    difference = modelled - timed
                    row = (abs(difference), difference, index, name, side, edge, modelled, timed)
                    rows.append(row)
                    if worst is None or row[0] > worst[0]:
                        worst = row
                    if abs(difference) > TOLERANCE_PS:
                        failures.append(f"point {index}: {side} {edge} of {name}: Liberty {modelled:.2f} ps, "
                                        f"timing {timed:.2f} ps ({difference:+.2f})")
    return rows, worst, failures


def report(corner, liberty, timing, rows, worst, failures, out, label="lane-model-check", shown=SHOWN):
    ports, points, _ = timing
    lines = [f"Lane model check, corner {corner} (ps, fF)", f"Liberty {Path(liberty).resolve()}",
             f"Tolerance {TOLERANCE_PS:g} ps on every arc", ""]
    lines.append("Points: " + "; ".join(f"{index}: clock slew {point[0]:g}, data slew {point[1]:g}, "
                                        f"load {point[2]:g}" for index, point in sorted(points.items())))
    for side in ("setup", "hold", "late", "early"):
        chosen = [row for row in rows if row[4] == side]
        if chosen:
            largest = max(chosen)
            lines.append(f"{side:6s} {len({row[3:6] for row in chosen}):5d} arcs, largest difference {largest[1]:+.2f} "
                         f"({largest[3]} {largest[5]}, point {largest[2]})")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    arcs = len({row[3:6] for row in rows})
    outside = len({row[3:6] for row in rows if row[0] > TOLERANCE_PS})
    summary = (f"{label} {corner}: {len(ports)} ports, {arcs} arcs at {len(points)} points, largest difference "
               + (f"{worst[1]:+.2f} ps ({worst[3]} {worst[4]} {worst[5]}, point {worst[2]})" if worst else "none")
               + (f", {outside} arcs outside {TOLERANCE_PS:g} ps, {len(failures)} failures, FAIL" if failures
                  else ", PASS"))
    lines.append(summary)
    (out / f"model_{corner}.rpt").write_text("\n".join(lines) + "\n")
    print(summary)
    for failure in failures[:shown]:
        print(f"  {failure}")
    if len(failures) > shown:
        print(f"  {'and ' if shown else ''}{len(failures) - shown} {'more ' if shown else ''}listed in "
              f"{out / f'model_{corner}.rpt'}")


def break_liberty(source, copy):
    """Copy the Liberty with the rising setup table of one input moved by BROKEN_SHIFT_PS."""
    text = Path(source).read_text()
    start = text.find(f'pin("{BROKEN_PIN}")')
    stop = text.find("pin(", start + 1)
    setup = text.find("timing_type : setup_rising;", start, stop)
    table = text.find("rise_constraint(", setup, stop)
    opened = text.find("values(", table, stop)
    closed = text.find(");", opened, stop)
    if min(start, setup, table, opened, closed) < 0:
        raise CheckError(f"{source}: no rising setup table of {BROKEN_PIN} to edit")
    shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) + BROKEN_SHIFT_PS:g}",
                     text[opened + len("values("):closed])
    Path(copy).write_text(text[:opened + len("values(")] + shifted + text[closed:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--netlist", required=True, help="routed lane netlist")
    parser.add_argument("--spef", required=True, help="lane parasitics, with %% for the corner")
    parser.add_argument("--sdc", required=True, help="constraints that the views are written from")
    parser.add_argument("--liberty", required=True, help="lane Liberty, with %% for the corner")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--broken", action="store_true",
                        help=f"check a copy of the first corner's Liberty whose rising setup of {BROKEN_PIN} is "
                             f"{BROKEN_SHIFT_PS:g} ps late; it must fail on that arc alone")
    parser.add_argument("--points", help="clock slew, data slew and load of each point, as 'S D L S D L ...'; "
                        f"default {' '.join(f'{value:g}' for point in POINTS for value in point)}")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a timing session")
    args = parser.parse_args()

    if args.points:
        try:
            values = [float(word) for word in args.points.split()]
        except ValueError:
            sys.exit(f"lane-model-check: --points takes numbers, not {args.points!r}")
        if not values or len(values) % 3 or min(values) < 0:
            sys.exit("lane-model-check: --points takes triples of values of 0 and more")
        POINTS[:] = [tuple(values[at:at + 3]) for at in range(0, len(values), 3)]

    corners = args.corners.split(",")
    if not corners or set(corners) - set(CORNERS):
        sys.exit(f"lane-model-check: corners must come from {', '.join(CORNERS)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if args.broken:
        corner = corners[0]
        folder = out / "broken"
        folder.mkdir(exist_ok=True)
        liberty = args.liberty.replace("%", corner)
        copy = folder / Path(liberty).name
        edited = f"setup rise of {BROKEN_PIN}:"
        try:
            break_liberty(liberty, copy)
            timing = time_lane(args, corner, folder)
            _, _, before = compare(corner, liberty, timing)
            rows, worst, failures = compare(corner, copy, timing)
        except CheckError as error:
            sys.exit(f"lane-model-check on the broken copy: {error}")
        report(corner, copy, timing, rows, worst, failures, folder, "broken copy", 0)
        # The real view may have misses of its own, so the copy must add the edited arc's and no other.
        added = [failure for failure in failures if failure not in before]
        if added and all(edited in failure for failure in added) and not any(edited in failure for failure in before) \
                and all(failure in failures for failure in before):
            print(f"lane-model-check on the broken copy: {len(added)} failures on the edited arc besides the "
                  f"view's own {len(before)}, as it must")
            return
        sys.exit("lane-model-check did not catch the edited arc alone")

    failed = []
    for corner in corners:
        try:
            timing = time_lane(args, corner, out)
            rows, worst, failures = compare(corner, args.liberty.replace("%", corner), timing)
        except CheckError as error:
            print(f"lane-model-check {corner}: {error}, FAIL")
            failed.append(corner)
            continue
        report(corner, args.liberty.replace("%", corner), timing, rows, worst, failures, out)
        if failures:
            failed.append(corner)
    if failed:
        sys.exit(f"lane-model-check failed at {', '.join(failed)} (reports in {out})")


if __name__ == "__main__":
    main()
