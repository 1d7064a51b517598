#!/usr/bin/env python3
"""M6 tracks used over each SRAM of a routed lane: the nets whose M6 wires cross a column, and those that end over it."""
import argparse
import re
import sys
from pathlib import Path

M6_PITCH = 0.064


def read_sizes(lef_files):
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


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"column_tracks.py: the DEF has no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed lane")
    parser.add_argument("--lef", action="append", required=True, help="the SRAMs' LEF")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    macros = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(text, "COMPONENTS")):
        name, master, x, y = match.groups()
        if master in sizes:
            width, height = sizes[master]
            macros[name] = (int(x) / dbu, int(y) / dbu, width, height)
    if not macros:
        sys.exit("column_tracks.py: no SRAM of the LEF is placed in the DEF")

    # Horizontal M6 pieces of routed signal nets: (net, x from, x to, y)
    pieces = []
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        net = block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M6\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", block):
            x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1) / dbu, int(y1) / dbu
            x2 = x1 if x2 == "*" else int(x2) / dbu
            y2 = y1 if y2 == "*" else int(y2) / dbu
            if y1 == y2 and x1 != x2:
                pieces.append((net, min(x1, x2), max(x1, x2), y1))
    if not pieces:
        sys.exit("column_tracks.py: the DEF has no routed M6 wire")

    for name, (x, y, width, height) in sorted(macros.items(), key=lambda item: item[1][0]):
        crossing, ending, tracks = set(), set(), set()
        for net, start, end, level in pieces:
            if not y <= level <= y + height:
                continue
            if start <= x and end >= x + width:
                crossing.add(net)
                tracks.add(round(level, 3))
            elif start < x + width and end > x:
                ending.add(net)
        print(f"{name}: x {x:.2f} to {x + width:.2f} um, {len(crossing)} nets cross on {len(tracks)} of "
              f"{int(height / M6_PITCH)} M6 tracks, {len(ending - crossing)} more end over it")


if __name__ == "__main__":
    main()
