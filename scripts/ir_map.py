#!/usr/bin/env python3
"""Static IR drop maps of the top's rails and the lane's, from their sign-off runs."""
import argparse
import array
import csv
import math
import re
import struct
import sys
import zlib
from decimal import Decimal
from itertools import product
from pathlib import Path

import numpy as np

SCRIPT = "scripts/ir_map.py"

# The specification's shares of the static drop at peak power (Budgets, IR drop), in percent of the supply
TOP_SHARE = 1.8
LANE_SHARE = 0.6

VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
CURRENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")


class MapError(Exception):
    pass


def file_name(net):
    return re.sub(r"[^\w.!-]", "_", net)


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None


def ends_whole(path):
    """A report cut short mid-line can still parse, so its last byte must end a line."""
    try:
        stream = open(path, "rb")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        stream.seek(0, 2)
        if stream.tell() == 0:
            raise MapError(f"{path} is empty")
        stream.seek(-1, 2)
        if stream.read(1) != b"\n":
            raise MapError(f"{path} is cut short: its last line has no end")


# Sign-off reports

LOG_FIGURES = {"Supply voltage": "V", "Maximum current": "A", "Average current": "A"}


def read_log(path):
    """The supply as printed, the largest and mean segment current as printed, and the count of grid
    segments, from the solver's log of one net."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None
    found = {}
    for key, unit in LOG_FIGURES.items():
        match = re.search(rf"^{key}\s*:\s*({NUMBER}) {unit}\s*$", text, re.M)
        if not match:
            raise MapError(f"{path} has no '{key}' line")
        found[key] = match.group(1)
    segments = re.search(r"^Number of resistors\s*:\s*(\d+)\s*$", text, re.M)
    if not segments:
        raise MapError(f"{path} has no 'Number of resistors' line")
    found["Number of resistors"] = int(segments.group(1))
    return found


def read_voltages(path):
    ends_whole(path)
    names, pins = [], []
    columns = [array.array("d") for _ in range(3)]
    with open_text(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None) or []
        missing = [column for column in VOLTAGE_COLUMNS if column not in header]
        if missing:
            raise MapError(f"{path}: no column {', '.join(missing)} in its header")
        at = [header.index(column) for column in VOLTAGE_COLUMNS]
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise MapError(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
            try:
                point = [float(row[index]) for index in at[3:]]
            except ValueError:
                point = [math.nan]
            if not all(math.isfinite(value) for value in point):
                raise MapError(f"{path}:{number}: cannot read '{','.join(row)}'")
            for column, value in zip(columns, point):
                column.append(value)
            names.append(row[at[0]].replace("\\", ""))
            pins.append(row[at[1]])
    if not names:
        raise MapError(f"{path} holds no voltages")
    x, y, volts = (np.frombuffer(column, dtype=float) for column in columns)
    return {"name": np.array(names, dtype=object), "pin": np.array(pins, dtype=object), "x": x, "y": y, "volts": volts}


def read_segment_currents(path):
    """Every segment current of the current report as written, and half a unit of its last printed digit."""
    ends_whole(path)
    with open_text(path) as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        missing = [column for column in CURRENT_COLUMNS if column not in header]
        if missing:
            raise MapError(f"{path}: no column {', '.join(missing)} in its header")
        lines = stream.read().splitlines()
    at = header.index("Current")
    texts = []
    for number, line in enumerate(lines, 2):
        fields = line.split(",")
        if len(fields) != len(header) or not re.fullmatch(NUMBER, fields[at]):
            raise MapError(f"{path}:{number}: cannot read '{line}'")
        texts.append(fields[at])
    if not texts:
        raise MapError(f"{path} holds no segments")
    values = np.array([float(text) for text in texts])
    halves = np.array([half_unit(text) for text in texts])
    return values, halves


def read_pin_currents(path, layer, dbu, segments):
    """Every segment of the current report with a node on LAYER, coordinates in database units.

    SEGMENTS is the count in the solver's log, which tells a report cut short at the end of a line."""
    ends_whole(path)
    if segments is None:
        raise MapError(f"the solver's log beside {path} does not count the grid's segments")
    with open_text(path) as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        missing = [column for column in CURRENT_COLUMNS if column not in header]
        if missing:
            raise MapError(f"{path}: no column {', '.join(missing)} in its header")
        body = stream.read()

    # Every line is checked in one pass: each line that reads is taken out, and anything left did not
    fields = [r"[^,\s]+" if column.endswith("Layer") else NUMBER for column in header]
    shape = re.compile("^" + ",".join(fields) + "\r?$", re.M)
    if shape.sub("", body).strip("\r\n"):
        for number, line in enumerate(body.splitlines(), 2):
            if not shape.fullmatch(line.rstrip("\r")):
                raise MapError(f"{path}:{number}: cannot read '{line}'")
    lines = body.count("\n")
    if lines != segments:
        raise MapError(f"{path} holds {lines} segments where the solver's log counts {segments}")

    # Only layer fields can hold the layer's name between commas, so its lines are found by plain search
    starts = set()
    text = "\n" + body
    for mark in (f"\n{layer},", f",{layer},"):
        found = text.find(mark)
        while found >= 0:
            starts.add(text.rfind("\n", 0, found + 1) + 1)
            found = text.find(mark, found + 1)
    at = [header.index(column) for column in CURRENT_COLUMNS]
    edges = []
    for start in sorted(starts):
        fields = text[start:text.find("\n", start)].rstrip("\r").split(",")
        if fields[at[0]] != layer and fields[at[3]] != layer:
            continue
        x0, y0, x1, y1, current = (float(fields[index]) for index in (at[1], at[2], at[4], at[5], at[6]))
        edges.append((fields[at[0]], round(x0 * dbu), round(y0 * dbu),
                      fields[at[3]], round(x1 * dbu), round(y1 * dbu), abs(current)))
    if not edges:
        raise MapError(f"{path} has no segment on {layer}")
    return edges


def read_sheet_resistance(path, layer):
    """Ohms a square of LAYER, from the solver deck that the sign-off run wrote beside its reports."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None
    match = re.search(r"^set ::so::ohms \[list ([^\]]*)\]", text, re.M)
    values = re.findall(r'"([^"]*)"', match.group(1)) if match else []
    table = dict(zip(values[::2], values[1::2]))
    try:
        return float(table[layer])
    except (KeyError, ValueError):
        raise MapError(f"{path} gives no sheet resistance for {layer}") from None


def half_unit(text):
    """Half a unit of the last digit of a number as printed: how far the printed value may lie from the exact one.

    A number printed in exponent form has a leading digit other than 0 unless it is exactly zero."""
    number = Decimal(text)
    return 0.0 if number == 0 else 0.5 * 10.0 ** number.as_tuple().exponent


def agrees(value, spread, printed):
    """A value known to within SPREAD can round to the number the solver printed."""
    return abs(value - float(printed)) <= half_unit(printed) + spread + 1e-15 * abs(value)


def written_in_order(paths):
    """Each file was last written no earlier than the one before it."""
    times = []
    for path in paths:
        try:
            times.append((Path(path).stat().st_mtime_ns, path))
        except OSError as error:
            raise MapError(f"cannot read {path}: {error.strerror}") from None
    for (before, first), (after, second) in zip(times, times[1:]):
        if after < before:
            raise MapError(f"{second} was written before {first}")


def check_one_run(stem, log):
    """The solver's log, its deck and its two reports of one net come from one run.

    The log prints the count of grid segments, their largest current and their mean, which the
    current report lists one by one, so those must agree: the count exactly, the two currents
    within the rounding of both files. The log's worst drop is no such figure: it is the worst of
    the grid's nodes, while the voltage report gives each instance's own terminal, which hangs below
    the grid by its own connection and may read more. So the voltage report is tied to the run by
    time: the run writes its deck, then both reports, then ends its log."""
    values, halves = read_segment_currents(f"{stem}.current.csv")
    count = log["Number of resistors"]
    if len(values) != count:
        raise MapError(f"{stem}.current.csv holds {len(values)} segments where the solver's log counts {count}: "
                       "the files are not of one run, or the report is cut short")
    largest = int(np.argmax(values))
    if not agrees(values[largest], halves[largest], log["Maximum current"]):
        raise MapError(f"{stem}.current.csv has a largest current of {values[largest]:.4g} A where {stem}.log "
                       f"prints {log['Maximum current']} A: the files are not of one run")
    mean = float(values.mean())
    if not agrees(mean, float(halves.mean()), log["Average current"]):
        raise MapError(f"{stem}.current.csv has a mean current of {mean:.4g} A where {stem}.log prints "
                       f"{log['Average current']} A: the files are not of one run")
    try:
        written_in_order([f"{stem}.tcl", f"{stem}.voltage.csv", f"{stem}.log"])
        written_in_order([f"{stem}.tcl", f"{stem}.current.csv", f"{stem}.log"])
    except MapError as error:
        raise MapError(f"{error}: the files are not of one run") from None


# LEF and DEF

def read_lef(path):
    """Size and pin shapes of each macro, in um."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None
    macros = {}
    macro = pin = layer = None
    obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and len(words) == 2:
            macro = macros[words[1]] = {"size": None, "pins": {}}
            name = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE" and pin is None and not obstruction:
            if len(words) != 4 or words[2] != "BY":
                raise MapError(f"{path}:{number}: cannot read '{line.strip()}'")
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            macro["pins"][pin] = []
        elif keyword == "OBS":
            obstruction = True
        elif keyword == "LAYER" and (pin or obstruction):
            layer = words[1]
        elif keyword == "RECT" and pin and not obstruction:
            values = words[3:] if words[1] == "MASK" else words[1:]
            try:
                x0, y0, x1, y1 = map(float, values)
            except ValueError:
                raise MapError(f"{path}:{number}: cannot read '{line.strip()}'") from None
            macro["pins"][pin].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword == "END":
            if len(words) == 1:
                obstruction = False
            elif pin and words[1] == pin:
                pin = None
            elif words[1] == name:
                if macro["size"] is None:
                    raise MapError(f"{path}: macro {name} has no SIZE")
                macro = None
    if macro is not None:
        raise MapError(f"{path}: macro {name} has no END")
    if not macros:
        raise MapError(f"{path} defines no macro")
    return macros


def read_def(path, masters=()):
    """Design name, units, die and the placed instances of MASTERS; without MASTERS it stops at COMPONENTS."""
    design = dbu = die = announced = None
    placed = {}
    count = 0
    statement = ""
    in_components = False
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if in_components:
                if text == "END COMPONENTS":
                    break
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                count += 1
                if len(words) < 3 or words[0] != "-":
                    raise MapError(f"{path}:{number}: cannot read '{text[:60]}'")
                if words[2] in masters:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                    if not match:
                        raise MapError(f"{path}:{number}: {words[1]} is not placed")
                    placed[words[1].replace("\\", "")] = (words[2], int(match.group(1)), int(match.group(2)),
                                                          match.group(3))
                continue
            if text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
                if len(corners) != 2:
                    raise MapError(f"{path}:{number}: the die is not a rectangle")
                die = [int(value) for corner in corners for value in corner]
            elif text.startswith("COMPONENTS "):
                announced = int(text.split()[1])
                if not masters:
                    break
                in_components = True
        else:
            raise MapError(f"{path} has no COMPONENTS, or is cut short in them")
    if dbu is None or die is None:
        raise MapError(f"{path} has no UNITS or no DIEAREA before its COMPONENTS")
    if masters and count != announced:
        raise MapError(f"{path}: COMPONENTS announces {announced} entries and holds {count}")
    die = tuple(value / dbu for value in die)
    placed = {name: (master, x / dbu, y / dbu, orientation) for name, (master, x, y, orientation) in placed.items()}
    return design, dbu, die, placed


def placement(x, y, orientation, size):
    """Maps the block's own coordinates (um) into the top's for a DEF orientation."""
    width, height = size
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v), "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u), "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (height - v, width - u),
    }
    if orientation not in turns:
        raise MapError(f"unknown orientation {orientation}")
    turn = turns[orientation]

    def place(u, v):
        first, second = turn(u, v)
        return first + x, second + y
    return place


def place_box(place, box):
    x0, y0 = place(box[0], box[1])
    x1, y1 = place(box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Drop along the lanes' pin shapes

# The current report prints four digits, so each current is within this share of itself
ROUNDING = 5.01e-4

def side_range(sequence, chain, taps, sink_sign, lengths, ohms_per_unit):
    """Lowest and highest voltage step from the pin's middle to each node of one side.

    SEQUENCE runs from the end of the pin shape to its middle. Currents are reported without a
    sign, so every sign pattern is tried that keeps Kirchhoff's current law at each node with
    nothing drawn but at the middle. Returns None when no pattern does."""
    before = []
    arriving = {0: 0.0}
    for step, node in enumerate(sequence[:-1]):
        size = chain[step]
        tapped = taps.get(node, [])
        found = {}
        for sign_in, current_in in arriving.items():
            slack = ROUNDING * (abs(current_in) + sum(tapped) + size) + 1e-15
            for signs in product((1, -1), repeat=len(tapped)):
                leaving = current_in + sum(sign * tap for sign, tap in zip(signs, tapped))
                for sign in (1, -1):
                    if abs(leaving - sign * size) <= slack:
                        found.setdefault(sign, set()).add(sign_in)
        if not found:
            return None
        before.append(found)
        arriving = {sign: sign * size for sign in found}
    if sink_sign not in before[-1]:
        return None

    # Keep the patterns that reach the middle with the current flowing the sink's way
    keep = [set() for _ in before]
    keep[-1] = {sink_sign}
    for step in range(len(before) - 1, 0, -1):
        keep[step - 1] = set().union(*(before[step][sign] for sign in keep[step]))

    # Voltage steps summed outward from the middle, a current toward the middle counting positive
    ranges = [None] * len(before)
    for step in range(len(before) - 1, -1, -1):
        resistance = lengths[step] * ohms_per_unit
        ranges[step] = {}
        for sign in keep[step]:
            rise = sign * chain[step] * resistance
            if step == len(before) - 1:
                low = high = 0.0
            else:
                later = [ranges[step + 1][after] for after in keep[step + 1] if sign in before[step + 1][after]]
                low, high = min(span[0] for span in later), max(span[1] for span in later)
            ranges[step][sign] = (low + rise, high + rise)
    return [(min(span[0] for span in ranges[step].values()), max(span[1] for span in ranges[step].values()))
            for step in range(len(before))]


def pin_profile(box, nodes, chain_edges, taps, middle_volts, ground, sheet_ohms):
    """Voltage at each node of one pin shape (box in database units), worst over the sign patterns.

    The top's solver draws a block's whole current at the middle of each of its pin shapes, so the
    shape is walked from both ends to that point, whose voltage is the lane's own line in the
    top's report."""
    vertical = box[3] - box[1] >= box[2] - box[0]
    axis = 1 if vertical else 0
    width = (box[2] - box[0]) if vertical else (box[3] - box[1])
    middle = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    if middle not in nodes:
        return None, f"no node at the middle of the pin shape at ({middle[0]}, {middle[1]})"
    ordered = sorted(nodes, key=lambda node: node[axis])
    links = {}
    for first, second, current in chain_edges:
        links.setdefault(frozenset((first, second)), []).append(current)
    for first, second in zip(ordered, ordered[1:]):
        if len(links.get(frozenset((first, second)), [])) != 1:
            return None, f"the nodes at {first} and {second} of the pin shape are not joined by one segment"
    if len(links) != len(ordered) - 1:
        return None, "the pin shape's segments do not form one chain"

    at_middle = ordered.index(middle)
    sink_sign = -1 if ground else 1
    volts = {middle: (middle_volts, middle_volts)}
    for sequence in (ordered[:at_middle + 1], ordered[at_middle:][::-1]):
        if len(sequence) < 2:
            continue
        chain = [links[frozenset(pair)][0] for pair in zip(sequence, sequence[1:])]
        lengths = [abs(second[axis] - first[axis]) for first, second in zip(sequence, sequence[1:])]
        spans = side_range(sequence, chain, taps, sink_sign, lengths, sheet_ohms / width)
        if spans is None:
            return None, "no sign pattern of the pin's currents meets Kirchhoff's current law"
        for node, (low, high) in zip(sequence, spans):
            volts[node] = (middle_volts + low, middle_volts + high)
    positions = np.array([node[axis] for node in ordered], dtype=float)
    low = np.array([volts[node][0] for node in ordered])
    high = np.array([volts[node][1] for node in ordered])
    return {"axis": axis, "positions": positions, "worst": high if ground else low,
            "tapped": np.array([node in taps for node in ordered]), "spread": float((high - low).max())}, None


def lane_pin_drops(edges, layer, lanes, shapes, lane_volts, supply, sheet_ohms, dbu):
    """For each lane, the top's drop along each pin shape, or the reason it could not be rebuilt."""
    ground = supply == 0.0
    owner = {}
    boxes = {}
    for lane, place in lanes.items():
        for index, box in enumerate(shapes):
            top_box = place_box(place, box)
            boxes[lane, index] = tuple(round(value * dbu) for value in top_box)
    nodes_of = {key: set() for key in boxes}
    chains = {key: [] for key in boxes}
    taps = {key: {} for key in boxes}

    def inside(node_layer, x, y):
        if node_layer != layer:
            return None
        if (x, y) in owner:
            return owner[x, y]
        for key, box in boxes.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                owner[x, y] = key
                return key
        owner[x, y] = None
        return None

    for layer0, x0, y0, layer1, x1, y1, current in edges:
        first, second = inside(layer0, x0, y0), inside(layer1, x1, y1)
        if first is not None and first == second:
            nodes_of[first].update(((x0, y0), (x1, y1)))
            chains[first].append(((x0, y0), (x1, y1), current))
        else:
            for key, node in ((first, (x0, y0)), (second, (x1, y1))):
                if key is not None:
                    nodes_of[key].add(node)
                    taps[key].setdefault(node, []).append(current)

    results = {}
    for lane in lanes:
        profiles, reason = [], None
        for index in range(len(shapes)):
            key = (lane, index)
            if not nodes_of[key]:
                reason = f"the top's current report has no node on pin shape {index + 1}"
                break
            profile, reason = pin_profile(boxes[key], nodes_of[key], chains[key], taps[key],
                                          lane_volts[lane], ground, sheet_ohms)
            if profile is None:
                reason = f"pin shape {index + 1}: {reason}"
                break
            drops = (profile["worst"] - supply) if ground else (supply - profile["worst"])
            if drops.max() > abs(supply - lane_volts[lane]) + 5e-5 or drops.min() < -5e-5:
                reason = f"pin shape {index + 1} rebuilds to a drop beyond that of its middle or above the supply"
                break
            profile["positions"] = profile["positions"] / dbu
            profile["box"] = tuple(value / dbu for value in boxes[key])
            profile["drop"] = drops
            profile["landing"] = float(drops[profile["tapped"]].max())
            profiles.append(profile)
        results[lane] = (profiles, None) if reason is None else (None, reason)
    return results


def drop_under_pins(x, y, profiles):
    """The top's drop at the pin shape nearest each cell, taken along the shape at the cell's place."""
    distance = []
    for profile in profiles:
        x0, y0, x1, y1 = profile["box"]
        dx = np.maximum(np.maximum(x0 - x, x - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - y, y - y1), 0.0)
        distance.append(np.hypot(dx, dy))
    nearest = np.argmin(np.array(distance), axis=0)
    drops = np.empty(len(x))
    for index, profile in enumerate(profiles):
        chosen = nearest == index
        along = (x if profile["axis"] == 0 else y)[chosen]
        drops[chosen] = np.interp(along, profile["positions"], profile["drop"])
    return drops


# Pictures

WIDTH_PX = 1600
MARGIN_PX = 20
BIN_UM = 1.0
EMPTY = (225, 225, 225)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
# Dark blue through green and yellow to red, for no drop up to the top of the scale
RAMP = np.array([[0.0, 20, 30, 120], [0.25, 30, 110, 220], [0.5, 40, 180, 90], [0.75, 240, 200, 40],
                 [1.0, 200, 20, 20]])

# A 5 x 9 font, each row a number with the leftmost column in its highest bit. Rows 7 and 8 hold
# descenders.
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0), "!": (4, 4, 4, 4, 4, 0, 4), '"': (10, 10, 10, 0, 0, 0, 0),
    "#": (10, 10, 31, 10, 31, 10, 10), "$": (4, 15, 20, 14, 5, 30, 4), "%": (24, 25, 2, 4, 8, 19, 3),
    "&": (12, 18, 20, 8, 21, 18, 13), "'": (4, 4, 0, 0, 0, 0, 0), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), "*": (0, 4, 21, 14, 21, 4, 0), "+": (0, 4, 4, 31, 4, 4, 0),
    ",": (0, 0, 0, 0, 0, 12, 12, 4, 8), "-": (0, 0, 0, 31, 0, 0, 0), ".": (0, 0, 0, 0, 0, 12, 12),
    "/": (0, 1, 2, 4, 8, 16, 0), "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2),
    "5": (31, 16, 30, 1, 1, 17, 14), "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12), ":": (0, 12, 12, 0, 12, 12, 0),
    ";": (0, 12, 12, 0, 12, 4, 8), "<": (2, 4, 8, 16, 8, 4, 2), "=": (0, 0, 31, 0, 31, 0, 0),
    ">": (8, 4, 2, 1, 2, 4, 8), "?": (14, 17, 1, 2, 4, 0, 4), "@": (14, 17, 1, 13, 21, 21, 14),
    "A": (14, 17, 17, 17, 31, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31), "[": (14, 8, 8, 8, 8, 8, 14),
    "\\": (0, 16, 8, 4, 2, 1, 0), "]": (14, 2, 2, 2, 2, 2, 14), "^": (4, 10, 17, 0, 0, 0, 0),
    "_": (0, 0, 0, 0, 0, 0, 0, 0, 31), "`": (8, 4, 2, 0, 0, 0, 0), "a": (0, 0, 14, 1, 15, 17, 15),
    "b": (16, 16, 22, 25, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14), "d": (1, 1, 13, 19, 17, 17, 15),
    "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8), "g": (0, 0, 15, 17, 17, 17, 15, 1, 14),
    "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14), "j": (2, 0, 6, 2, 2, 2, 2, 18, 12),
    "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14), "m": (0, 0, 26, 21, 21, 17, 17),
    "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14), "p": (0, 0, 30, 17, 17, 17, 30, 16, 16),
    "q": (0, 0, 15, 17, 17, 17, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16), "s": (0, 0, 14, 16, 14, 1, 30),
    "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13), "v": (0, 0, 17, 17, 17, 10, 4),
    "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17), "y": (0, 0, 17, 17, 17, 17, 15, 1, 14),
    "z": (0, 0, 31, 2, 4, 8, 31), "{": (2, 4, 4, 8, 4, 4, 2), "|": (4, 4, 4, 4, 4, 4, 4),
    "}": (8, 4, 4, 2, 4, 4, 8), "~": (0, 0, 8, 21, 2, 0, 0),
}
TEXT_SCALE = 2
ADVANCE_PX = 6 * TEXT_SCALE
TEXT_PX = 9 * TEXT_SCALE
LINE_PX = TEXT_PX + 6


def text_mask(text):
    mask = np.zeros((TEXT_PX, max(len(text), 1) * ADVANCE_PX), dtype=bool)
    for index, character in enumerate(text):
        rows = GLYPHS.get(character, GLYPHS["?"])
        bits = np.array([[(row >> (4 - column)) & 1 for column in range(5)] for row in rows], dtype=bool)
        cell = np.kron(bits, np.ones((TEXT_SCALE, TEXT_SCALE), dtype=bool))
        left = index * ADVANCE_PX
        mask[:cell.shape[0], left:left + cell.shape[1]] = cell
    return mask


def paste(image, mask, left, top, colour=BLACK, backing=None):
    height, width = mask.shape
    height = min(height, image.shape[0] - top)
    width = min(width, image.shape[1] - left)
    if height <= 0 or width <= 0:
        return
    if backing is not None:
        image[max(top - 2, 0):top + height + 2, max(left - 3, 0):left + width + 2] = backing
    region = image[top:top + height, left:left + width]
    region[mask[:height, :width]] = colour


def wrap(text, width_px):
    chars = max(width_px // ADVANCE_PX, 10)
    lines, line = [], ""
    for word in text.split(" "):
        if line and len(line) + 1 + len(word) > chars:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


def colours(share):
    share = np.clip(share, 0.0, 1.0)
    return np.stack([np.interp(share, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def nice_step(span, count):
    raw = span / max(count, 1)
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def label_number(value):
    return f"{value:g}" if abs(value - round(value)) > 1e-9 else f"{round(value)}"


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace"))
                    for key, value in notes.items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + text + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_strip(die, span, scale, points, top_mv, boxes, worst):
    left, right = span
    bottom, top = die[1], die[3]
    columns = int(math.ceil((right - left) * scale))
    rows = int(math.ceil((top - bottom) * scale))
    x, y, drop = points

    # Each square of BIN_UM takes the worst drop within it. Pins sit on the rails, so finer squares
    # would stripe the picture with empty rows.
    across, down = int(math.ceil((right - left) / BIN_UM)), int(math.ceil((top - bottom) / BIN_UM))
    chosen = (x >= left) & (x < right)
    column = np.clip(((x[chosen] - left) / BIN_UM).astype(int), 0, across - 1)
    row = np.clip(((top - y[chosen]) / BIN_UM).astype(int), 0, down - 1)
    worst_seen = np.full((down, across), -1.0)
    np.maximum.at(worst_seen, (row, column), drop[chosen])
    squares = np.where(worst_seen[..., None] >= 0, colours(worst_seen / top_mv), np.array(EMPTY)).astype(np.uint8)
    pick_row = np.minimum(((np.arange(rows) + 0.5) / scale / BIN_UM).astype(int), down - 1)
    pick_column = np.minimum(((np.arange(columns) + 0.5) / scale / BIN_UM).astype(int), across - 1)
    field = squares[pick_row[:, None], pick_column[None, :]]

    def pixel(px, py):
        return int(round((px - left) * scale)), int(round((top - py) * scale))

    for name, (x0, y0, x1, y1) in boxes:
        if x1 <= left or x0 >= right:
            continue
        c0, r1 = pixel(max(x0, left), y0)
        c1, r0 = pixel(min(x1, right), y1)
        c0, c1 = max(c0, 0), min(c1, columns - 1)
        r0, r1 = max(r0, 0), min(r1, rows - 1)
        field[[r0, r1], c0:c1 + 1] = BLACK
        if x0 >= left:
            field[r0:r1 + 1, c0] = BLACK
        if x1 <= right:
            field[r0:r1 + 1, c1] = BLACK
        if x0 >= left:
            paste(field, text_mask(name), c0 + 6, r0 + 6, BLACK, WHITE)

    if worst and left <= worst[0] < right:
        cx, cy = pixel(worst[0], worst[1])
        for colour, thickness in ((WHITE, 2), (BLACK, 1)):
            field[max(cy - thickness, 0):cy + thickness + 1, max(cx - 10, 0):cx + 11] = colour
            field[max(cy - 10, 0):cy + 11, max(cx - thickness, 0):cx + thickness + 1] = colour

    # Die outline and ticks in um
    framed = np.full((rows + 2, columns + 2, 3), 0, dtype=np.uint8)
    framed[1:-1, 1:-1] = field
    step = nice_step((right - left), (columns / 150))
    ticks = np.full((6 + TEXT_PX, columns + 2, 3), 255, dtype=np.uint8)
    value = math.ceil(left / step) * step
    while value <= right + 1e-9:
        at = int(round((value - left) * scale)) + 1
        ticks[0:5, max(at - 1, 0):at + 1] = BLACK
        label = text_mask(label_number(value))
        paste(ticks, label, min(max(at - label.shape[1] // 2, 0), columns + 2 - label.shape[1]), 6)
        value += step
    return np.concatenate([framed, ticks])


def draw_map(out, title, captions, die, spans, points, boxes, worst, limits, notes):
    """One PNG: caption, the die in strips west to east, and a colour bar in mV."""
    inner = WIDTH_PX - 2 * MARGIN_PX
    scale = (inner - 2) / max(right - left for left, right in spans)
    top_mv = max(float(points[2].max()), max(value for value, _ in limits))
    step = nice_step(top_mv, 8)
    top_mv = math.ceil(top_mv / step - 1e-9) * step

    lines = [line for caption in [title] + captions for line in wrap(caption, inner)]
    strips = [draw_strip(die, span, scale, points, top_mv, boxes, worst) for span in spans]

    # Colour bar and its ticks
    bar_width = inner - 150 - 16 * ADVANCE_PX
    bar_left, bar_top = 150, LINE_PX + TEXT_PX + 8
    bar = np.full((bar_top + TEXT_PX + 30, inner, 3), 255, dtype=np.uint8)
    bar[bar_top:bar_top + 18, bar_left:bar_left + bar_width] = colours(
        np.linspace(0, 1, bar_width))[None, :, :].astype(np.uint8)
    paste(bar, text_mask("drop in mV"), 0, bar_top)
    paste(bar, text_mask("grey: no cell"), bar_left + bar_width + 2 * ADVANCE_PX, bar_top)
    value = 0.0
    while value <= top_mv + 1e-9:
        at = bar_left + int(round(value / top_mv * (bar_width - 1)))
        bar[bar_top + 18:bar_top + 23, at:at + 2] = BLACK
        label = text_mask(label_number(round(value, 6)))
        paste(bar, label, max(at - label.shape[1] // 2, 0), bar_top + 26)
        value += step
    # Limit marks, with a second row of labels where two would meet
    end_of_row = -inner
    for value, name in sorted(limits):
        at = bar_left + int(round(value / top_mv * (bar_width - 1)))
        label = text_mask(name)
        start = at + 6 if at + 6 + label.shape[1] <= inner else at - 4 - label.shape[1]
        level = 1 if start < end_of_row + ADVANCE_PX else 0
        if level == 0:
            end_of_row = start + label.shape[1]
        bar[level * LINE_PX:bar_top + 22, at:at + 2] = BLACK
        paste(bar, label, start, level * LINE_PX)

    height = MARGIN_PX + len(lines) * LINE_PX + 10 + sum(strip.shape[0] + 10 for strip in strips) + bar.shape[0] + MARGIN_PX
    image = np.full((height, WIDTH_PX, 3), 255, dtype=np.uint8)
    cursor = MARGIN_PX
    for line in lines:
        paste(image, text_mask(line), MARGIN_PX, cursor)
        cursor += LINE_PX
    cursor += 10
    for strip in strips:
        image[cursor:cursor + strip.shape[0], MARGIN_PX:MARGIN_PX + strip.shape[1]] = strip
        cursor += strip.shape[0] + 10
    image[cursor:cursor + bar.shape[0], MARGIN_PX:MARGIN_PX + inner] = bar
    write_png(out, image, dict(notes, Description=" ".join([title] + captions)))


# Maps

def percent(drop_mv, volts):
    return 100.0 * drop_mv / (1000.0 * volts)


def figure(drop_mv, volts):
    return f"{drop_mv:.3g} mV ({percent(drop_mv, volts):.2f}% of {volts:g} V)"


def at_place(name, x, y):
    return f"{name} ({x:.2f}, {y:.2f} um)"


class Run:
    """One sign-off run's IR reports, read as they are asked for."""

    def __init__(self, folder, label, commit):
        self.folder = Path(folder)
        self.label = label
        self.commit = commit
        self.reports = {}

    def stem(self, net):
        return self.folder / "ir" / file_name(net)

    def net(self, net, volts):
        if net not in self.reports:
            stem = self.stem(net)
            log = read_log(f"{stem}.log")
            supply = float(log["Supply voltage"])
            if supply not in (0.0, volts):
                raise MapError(f"{stem}.log gives {net} a supply of {supply} V, neither {volts} V nor ground")
            report = read_voltages(f"{stem}.voltage.csv")
            check_one_run(stem, log)
            report["drop"] = np.abs(supply - report["volts"])
            report["supply"] = supply
            report["segments"] = log["Number of resistors"]
            self.reports[net] = report
        return self.reports[net]

    def source(self):
        return f"{self.label} at {self.commit}"


def lane_map(lane_run, lane_name, pin, volts, lane_size, out):
    report = lane_run.net(pin, volts)
    drop_mv = report["drop"] * 1e3
    worst = int(np.argmax(drop_mv))
    limit = LANE_SHARE * volts * 10
    held = "ground" if report["supply"] == 0.0 else "the supply"
    title = f"{lane_name} {pin}: static drop at the lane's cells, with its pin shapes held at {held}"
    captions = [
        f"Worst {figure(drop_mv[worst], volts)} at {at_place(report['name'][worst], report['x'][worst], report['y'][worst])}"
        f", against the lane's {LANE_SHARE}% ({limit:.1f} mV).",
        f"Data: {lane_run.source()}. Worst cell of each {BIN_UM:g} um square. Drawn by {SCRIPT}.",
    ]
    draw_map(out, title, captions, (0.0, 0.0) + lane_size, [(0.0, lane_size[0])],
             (report["x"], report["y"], drop_mv), [], (report["x"][worst], report["y"][worst]),
             [(limit, f"lane {LANE_SHARE}% {limit:.1f}")],
             {"Title": title, "Source": lane_run.source(), "Software": SCRIPT})
    return f"worst {figure(drop_mv[worst], volts)} at {report['name'][worst]}"


def top_map(args, top_run, lane_run, net, design, dbu, die, lanes, lane_macro):
    volts = args.volts
    report = top_run.net(net, volts)
    supply = report["supply"]
    is_lane = np.isin(report["name"], list(lanes))
    lane_points = {name: int(index) for index, name in zip(np.flatnonzero(is_lane), report["name"][is_lane])}
    boxes = [(name, place_box(place, (0.0, 0.0) + lane_macro["size"])) for name, place in sorted(lanes.items())]
    summary = []

    own = ~is_lane
    xs, ys = [report["x"][own]], [report["y"][own]]
    drops, names = [report["drop"][own] * 1e3], [report["name"][own]]
    top_cells = int(own.sum())
    notes = []
    if lane_points:
        missing = sorted(set(lanes) - set(lane_points))
        if missing:
            raise MapError(f"{net}: the top's voltage report has no point of {', '.join(missing)}")
        pins = set(report["pin"][is_lane])
        if len(pins) != 1:
            raise MapError(f"{net}: the lanes join it by several pins ({', '.join(sorted(pins))})")
        pin = pins.pop()
        shapes = lane_macro["pins"].get(pin)
        if not shapes:
            raise MapError(f"{args.lane_lef} has no shape of pin {pin}")
        layer = max((shape_layer for shape_layer, _ in shapes), key=lambda name: int(re.sub(r"\D", "", name) or 0))
        shapes = [box for shape_layer, box in shapes if shape_layer == layer]
        lane_report = lane_run.net(pin, volts)
        if lane_report["supply"] != supply:
            raise MapError(f"the lane's {pin} is at {lane_report['supply']} V, the top's {net} at {supply} V")

        stem = top_run.stem(net)
        edges = read_pin_currents(f"{stem}.current.csv", layer, dbu, report["segments"])
        sheet_ohms = read_sheet_resistance(f"{stem}.tcl", layer)
        lane_volts = {name: report["volts"][index] for name, index in lane_points.items()}
        rebuilt = lane_pin_drops(edges, layer, lanes, shapes, lane_volts, supply, sheet_ohms, dbu)

        fallback = []
        lane_drop_mv = lane_report["drop"] * 1e3
        pin_range, landings = [], []
        for name, place in sorted(lanes.items()):
            x, y = place(lane_report["x"], lane_report["y"])
            profiles, reason = rebuilt[name]
            middle_mv = report["drop"][lane_points[name]] * 1e3
            if profiles is None:
                fallback.append(name)
                under = np.full(len(x), middle_mv)
                print(f"ir_map: {net} {name}: the top's drop taken as the lane's one value, {middle_mv:.2f} mV, "
                      f"because {reason}")
                pin_range.append((middle_mv, middle_mv))
            else:
                under = drop_under_pins(x, y, profiles) * 1e3
                low = min(float(profile["drop"].min()) for profile in profiles) * 1e3
                landed = [profile["landing"] * 1e3 for profile in profiles]
                spread = max(profile["spread"] for profile in profiles) * 1e3
                pin_range.append((low, middle_mv))
                landings += landed
                summary.append(f"  {name}: top's drop {low:.2f} to {middle_mv:.2f} mV along its {pin} pin shapes, "
                               f"{min(landed):.2f} to {max(landed):.2f} mV where the straps land "
                               f"(sign patterns differ by at most {spread:.3f} mV)")
            xs.append(x)
            ys.append(y)
            drops.append(under + lane_drop_mv)
            names.append(np.array([f"{name}/{cell}" for cell in lane_report["name"]], dtype=object))

        lane_worst = int(np.argmax(lane_drop_mv))
        pin_worst = max(range(len(pin_range)), key=lambda index: pin_range[index][1])
        high = pin_range[pin_worst][1]
        landed = f"{min(landings):.1f} to {max(landings):.1f} mV where the straps land, " if landings else ""
        notes.append(f"Top's share at the lanes' {pin} pins: {landed}up to {high:.1f} mV "
                     f"({percent(high, volts):.2f}%) at the middle of {sorted(lanes)[pin_worst]}'s pins, against "
                     f"{TOP_SHARE}%.")
        notes.append(f"Lane's own share: worst {lane_drop_mv[lane_worst]:.3g} mV "
                     f"({percent(lane_drop_mv[lane_worst], volts):.2f}%) at {lane_report['name'][lane_worst]}, "
                     f"against {LANE_SHARE}%. The two levels' drops are added cell by cell.")
        notes.append(f"The top's drop along each {layer} pin shape is rebuilt from the top run's segment currents, "
                     "from the lane's point in its report.")
        notes.append("Each lane cell takes the drop of the nearest pin shape beside it. Where a current's direction "
                     "is open, the larger drop is drawn.")
        if fallback:
            notes.append(f"For {', '.join(fallback)} the pin currents did not rebuild, so the top's drop there is "
                         "the lane's one value in the top's voltage report.")

    x, y, drop_mv = np.concatenate(xs), np.concatenate(ys), np.concatenate(drops)
    name = np.concatenate(names)
    if not len(drop_mv):
        raise MapError(f"{net}: no point to draw")
    worst = int(np.argmax(drop_mv))
    whole = (TOP_SHARE + LANE_SHARE) * volts * 10
    top_limit = TOP_SHARE * volts * 10
    limits = []
    if top_cells:
        limits.append((top_limit, f"top {TOP_SHARE}% {top_limit:.1f}"))
    if lane_points:
        limits.append((whole, f"together {TOP_SHARE + LANE_SHARE:g}% {whole:.1f}"))

    captions = [f"Worst {figure(drop_mv[worst], volts)} at {at_place(name[worst], x[worst], y[worst])}."]
    if lane_points and top_cells:
        title = f"{design} {net}: static drop at the top's cells, and at each lane cell for both levels"
        top_worst = int(np.argmax(drops[0]))
        captions.append(f"Limits: the top's {TOP_SHARE}% ({top_limit:.1f} mV) at its own cells and "
                        f"{TOP_SHARE + LANE_SHARE:g}% ({whole:.1f} mV) at lane cells.")
        captions.append(f"Worst top cell: {drops[0][top_worst]:.3g} mV ({percent(drops[0][top_worst], volts):.2f}%) "
                        f"at {at_place(names[0][top_worst], xs[0][top_worst], ys[0][top_worst])}.")
    elif lane_points:
        title = f"{design} {net}: static drop at each lane cell, the top's drop at the lane's pins plus the lane's own"
        captions[0] += f" Limit {TOP_SHARE + LANE_SHARE:g}% ({whole:.1f} mV) for the two levels together."
    else:
        title = f"{design} {net}: static drop at the top's cells, with the lanes boxed (they are not on {net})"
        captions[0] += f" Limit: the top's {TOP_SHARE}% ({top_limit:.1f} mV)."
    sources = top_run.source() + (f" and {lane_run.source()}" if lane_points else "")
    captions += notes
    captions.append(f"Data: {sources}. Worst cell of each {BIN_UM:g} um square. Drawn by {SCRIPT}.")

    split = (die[0] + die[2]) / 2
    if len(boxes) > 1:
        ordered = sorted(box for _, box in boxes)
        middle = len(ordered) // 2
        split = (ordered[middle - 1][2] + ordered[middle][0]) / 2
    out = args.out / f"ir_{file_name(design)}_{file_name(net)}.png"
    draw_map(out, title, captions, die, [(die[0], split), (split, die[2])], (x, y, drop_mv), boxes,
             (x[worst], y[worst]), limits, {"Title": title, "Source": sources, "Software": SCRIPT})
    print(f"{net}: {out}, worst {figure(drop_mv[worst], volts)} at {at_place(name[worst], x[worst], y[worst])}")
    for line in summary:
        print(line)
    return pin if lane_points else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-run", required=True, type=Path, help="the top's sign-off run folder")
    parser.add_argument("--top-label", required=True, help="name of the top's run, for the captions")
    parser.add_argument("--top-commit", required=True, help="commit the top's run was made on")
    parser.add_argument("--lane-run", required=True, type=Path, help="the lane's sign-off run folder")
    parser.add_argument("--lane-label", required=True)
    parser.add_argument("--lane-commit", required=True)
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--lane-def", required=True, type=Path)
    parser.add_argument("--lane-lef", required=True, type=Path)
    parser.add_argument("--net", action="append", required=True, help="a supply net of the top")
    parser.add_argument("--volts", type=float, default=0.7, help="the supply, which percentages are of")
    parser.add_argument("--out", required=True, type=Path, help="folder for the pictures")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lane_lef)
        if len(macros) != 1:
            raise MapError(f"{args.lane_lef} defines {len(macros)} macros, not the lane alone")
        (lane_name, lane_macro), = macros.items()
        _, _, lane_die, _ = read_def(args.lane_def)
        if lane_die[:2] != (0.0, 0.0) or any(abs(a - b) > 1e-6 for a, b in zip(lane_die[2:], lane_macro["size"])):
            raise MapError(f"the lane's die in {args.lane_def} is not the {lane_macro['size']} of {args.lane_lef}")
        design, dbu, die, placed = read_def(args.top_def, {lane_name})
        if not placed:
            raise MapError(f"{args.top_def} places no {lane_name}")
        lanes = {name: placement(x, y, orientation, lane_macro["size"])
                 for name, (_, x, y, orientation) in placed.items()}

        top_run = Run(args.top_run, args.top_label, args.top_commit)
        lane_run = Run(args.lane_run, args.lane_label, args.lane_commit)
        args.out.mkdir(parents=True, exist_ok=True)
        lane_pins = []
        for net in args.net:
            pin = top_map(args, top_run, lane_run, net, design, dbu, die, lanes, lane_macro)
            if pin and pin not in lane_pins:
                lane_pins.append(pin)
        for pin in lane_pins:
            out = args.out / f"ir_{file_name(lane_name)}_{file_name(pin)}.png"
            print(f"{lane_name} {pin}: {out}, {lane_map(lane_run, lane_name, pin, args.volts, lane_macro['size'], out)}")
    except MapError as error:
        print(f"ir_map: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
