#!/usr/bin/env python3
"""Hold a placed lane and the flow's settings to the floorplan and scan targets.

Checks the outline (53% of (cells + macros) over the core at synthesis, core twice as wide as tall),
the SRAM columns and their orientation, the keep-out around each macro, the side of every pin and the
heights of the chain pins, the routing layers, the scan chains and the SLVT share.
Exits 1 with a list of what failed.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
SLVT_SHARE = 0.32
COLUMN = "fakeram_256x128"
LIST = "fakeram_32x46"
LEGAL_ORIENTATIONS = {"N", "FN"}
FILLERS = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lef_files):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text, section):
    """The statements ('- ... ;') of one DEF section, each as a list of words."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [chunk.split() for chunk in re.split(r";\s*\n", match.group(1)) if chunk.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
        self.die = [value / self.dbu for value in box]
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
        self.row_height = None
        self.core = None
        if rows:
            xs = [int(x) for x, _, _, _ in rows]
            ys = sorted({int(y) for _, y, _, _ in rows})
            ends = [int(x) + int(count) * int(step) for x, _, count, step in rows]
            self.row_height = (ys[1] - ys[0]) / self.dbu if len(ys) > 1 else 0.27
            self.core = [min(xs) / self.dbu, ys[0] / self.dbu, max(ends) / self.dbu, ys[-1] / self.dbu + self.row_height]

        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = words[1], words[2]
            place = None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu, words[at + 5])
            self.components[name] = (master, place)

        self.pins = {}
        for words in statements(text, "PINS"):
            name = words[1]
            layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
            place = None
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu)
            self.pins[name] = (layers, place, "SPECIAL" in words)

        self.nets = {}
        for words in statements(text, "NETS"):
            self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        self.pin_net = {}
        self.term_net = {}
        for net, terms in self.nets.items():
            for owner, term in terms:
                if owner == "PIN":
                    self.pin_net[term] = net
                else:
                    self.term_net[(owner, term)] = net


def check_outline(layout, sizes, netlist, failures):
    if layout.core is None:
        failures.append("outline: the DEF has no rows")
        return
    width = layout.core[2] - layout.core[0]
    height = layout.core[3] - layout.core[1]
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"outline: core {width:.2f} x {height:.2f} um is not twice as wide as tall")
    area = 0.0
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"outline: (cells + macros) / core is {100 * utilization:.1f}% at synthesis, not {100 * UTILIZATION:.0f}%")
    print(f"outline: core {width:.2f} x {height:.2f} um, {100 * utilization:.1f}% at synthesis")


def macro_box(layout, sizes, name):
    master, (x, y, orientation) = layout.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def check_macros(layout, sizes, halo, failures):
    columns = sorted((name for name, (master, _) in layout.components.items() if master == COLUMN),
                     key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    lists = [name for name, (master, _) in layout.components.items() if master == LIST]
    if len(columns) != 4 or len(lists) != 1:
        failures.append(f"macros: {len(columns)} {COLUMN} and {len(lists)} {LIST}, not 4 and 1")
        return []
    macros = columns + lists
    for name in macros:
        if layout.components[name][1] is None:
            failures.append(f"macros: {name} is not placed")
            return []
        orientation = layout.components[name][1][2]
        if orientation not in LEGAL_ORIENTATIONS:
            failures.append(f"macros: {name} is in {orientation}; only R0 and MY keep the pins on a vertical edge")
    if failures:
        return []
    core = layout.core
    centre = (core[0] + core[2]) / 2
    boxes = {name: macro_box(layout, sizes, name) for name in macros}
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.append(f"macros: {name} is not inside the core")
    for head, name in enumerate(columns):
        box = boxes[name]
        if box[3] - box[1] < box[2] - box[0] or abs(box[1] - core[1]) > layout.row_height:
            failures.append(f"macros: {name} is not an upright column standing on the core's south edge")
        if (box[2] <= centre) != (head < 2):
            failures.append(f"macros: head {head} ({name}) is on the wrong side of the centre")
    # Pins face the logic between each pair: MY (FN) puts the M4 pins on the east edge
    for west, east in ((columns[0], columns[1]), (columns[2], columns[3])):
        if layout.components[west][1][2] != "FN" or layout.components[east][1][2] != "N":
            failures.append(f"macros: {west} and {east} do not face each other")
    if boxes[lists[0]][0] < core[0] + 0.75 * (core[2] - core[0]):
        failures.append(f"macros: {lists[0]} is not in the east quarter")
    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"macros: {names[first]} overlaps {names[second]}")
    return [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in boxes.values()]


def check_keepouts(layout, sizes, keepouts, failures):
    intruders = []
    for name, (master, place) in layout.components.items():
        if master in (COLUMN, LIST) or master.startswith(FILLERS) or place is None or master not in sizes:
            continue
        x, y, _ = place
        width, height = sizes[master]
        for box in keepouts:
            if x < box[2] - 1e-3 and box[0] < x + width - 1e-3 and y < box[3] - 1e-3 and box[1] < y + height - 1e-3:
                intruders.append(name)
                break
    if intruders:
        failures.append(f"keep-outs: {len(intruders)} cells inside a macro's keep-out, such as {intruders[0]}")


def check_pins(layout, top_layer, supply_layer, failures):
    lx, ly, ux, uy = layout.die
    edge = 0.1
    for name, (layers, place, special) in layout.pins.items():
        if special:
            if set(layers) != {supply_layer}:
                failures.append(f"pins: supply pin {name} is on {sorted(set(layers))}, not {supply_layer}")
            continue
        if place is None:
            failures.append(f"pins: {name} is not placed")
            continue
        layer_number = int(layers[0][1:]) if layers and layers[0][1:].isdigit() else 99
        if layer_number > int(top_layer[1:]):
            failures.append(f"pins: {name} is on {layers[0]}, above {top_layer}")
        x, y = place
        base = re.sub(r"\[\d+\]$", "", name)
        if re.match(r"(hs|mg)_in_", base):
            side = abs(x - lx) < edge
            twin = name.replace("_in_", "_out_")
            if twin not in layout.pins or layout.pins[twin][1] is None:
                failures.append(f"pins: {name} has no east twin")
            elif abs(layout.pins[twin][1][1] - y) > 1e-3:
                failures.append(f"pins: {twin} is not at the height of {name}")
        elif re.match(r"(hs|mg)_out_", base):
            side = abs(x - ux) < edge
        else:
            side = abs(y - uy) < edge and lx + (ux - lx) / 3 <= x <= ux - (ux - lx) / 3
        if not side:
            failures.append(f"pins: {name} at ({x:.2f}, {y:.2f}) is not on its edge")


def fanout(layout, net):
    """The nets behind NET through buffers and inverters, NET first."""
    found = [net]
    for current in found:
        for owner, term in layout.nets.get(current, []):
            master = layout.components.get(owner, ("", None))[0]
            if term == "A" and re.match(r"(CK)?(BUF|INV)|HB", master) and (owner, "Y") in layout.term_net:
                following = layout.term_net[(owner, "Y")]
                if following not in found and len(found) < 4096:
                    found.append(following)
    return found


def follow(layout, net, flops):
    """The scan flop whose scan input NET reaches, through buffers and inverters."""
    for current in fanout(layout, net):
        for owner, term in layout.nets.get(current, []):
            if term == "SI" and owner in flops:
                return owner
    return None


def reaches_pin(layout, net, pin):
    return any(("PIN", pin) in layout.nets.get(current, []) for current in fanout(layout, net))


def check_chains(layout, expected, failures):
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in layout.components.items() if re.match(r"DFFHQN|DFFHQx", master)]
    if plain:
        failures.append(f"chains: {len(plain)} flops have no scan twin, such as {plain[0]}")
    lengths = []
    on_chains = set()
    for index in range(expected):
        start = layout.pin_net.get(f"scan_in[{index}]")
        if start is None:
            failures.append(f"chains: scan_in[{index}] drives nothing")
            continue
        flop = follow(layout, start, flops)
        length = 0
        last = None
        while flop is not None and flop not in on_chains:
            on_chains.add(flop)
            length += 1
            last = flop
            output = layout.term_net.get((flop, "QN"))
            flop = follow(layout, output, flops) if output else None
        if last is None or not reaches_pin(layout, layout.term_net.get((last, "QN")), f"scan_out[{index}]"):
            failures.append(f"chains: chain {index} does not reach scan_out[{index}]")
        lengths.append(length)
    missing = len(flops - on_chains)
    if missing:
        failures.append(f"chains: {missing} of {len(flops)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > max(lengths) // 20 + 1:
        failures.append(f"chains: lengths {lengths} are not balanced")
    print(f"chains: {len(lengths)} of {expected}, lengths {lengths}")


def check_flavours(layout, failures):
    counts = defaultdict(int)
    for master, _ in layout.components.values():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if match and not master.startswith(FILLERS):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 0.0
    if share > SLVT_SHARE:
        failures.append(f"cells: SLVT is {100 * share:.1f}% of {total} cells, above {100 * SLVT_SHARE:.0f}%")
    print(f"cells: {total}, SLVT {100 * share:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed lane")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--config", required=True, help="the flow's settings of the lane")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    failures = []
    settings = read_config(args.config)
    for key, value in (("MAX_ROUTING_LAYER", "M6"), ("MIN_ROUTING_LAYER", "M2")):
        if settings.get(key) != value:
            failures.append(f"settings: {key} is {settings.get(key)}, not {value}")
    chains = re.findall(r"\w+:(\d+)-(\d+)", settings.get("SCAN_CHAINS", ""))
    expected = sum(int(last) - int(first) + 1 for first, last in chains)
    if expected != 4:
        failures.append(f"settings: SCAN_CHAINS gives {expected} chains, not 4")
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    if halo <= 0:
        failures.append("settings: no keep-out around the macros (MACRO_ROWS_HALO_X)")

    sizes = read_sizes(args.lef)
    layout = Layout(args.def_file)
    check_outline(layout, sizes, args.netlist, failures)
    keepouts = check_macros(layout, sizes, halo, failures)
    check_keepouts(layout, sizes, keepouts, failures)
    check_pins(layout, settings.get("MAX_ROUTING_LAYER", "M6"), "M7", failures)
    check_chains(layout, expected, failures)
    check_flavours(layout, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
