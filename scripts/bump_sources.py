#!/usr/bin/env python3
"""Print the top's bumps as the sign-off power sources, from a placed top's DEF.

Bumps stand at a 50 um pitch, in columns from 20 um inside the core's west edge: over the lane row
VDD_LANE and VSS alternate, over the band VDD and VSS, each 25 um east of the lane row's columns.
Rows are 50 um apart and centred in each region. Each bump lands on a 25 um square pad, and feeds
every M9 strap of its net that lies wholly under the pad, at points 4 um apart along the strap.
"""
import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
FIRST_COLUMN = 20.0
PAD = 25.0
POINT_STEP = 4.0


def m9_straps(text, dbu):
    """Centre and width of each M9 stripe, by net"""
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("bump_sources.py: the DEF has no SPECIALNETS")
    straps = {}
    for chunk in special.group(1).split(";\n"):
        net = re.match(r"\s*- (\S+)", chunk)
        if not net:
            continue
        for width, x1, _, x2, _ in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", chunk):
            if x2 not in ("*", x1):
                continue
            straps.setdefault(net.group(1), set()).add((int(x1) / dbu, int(width) / dbu))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True, help="the lane's LEF abstract, for its height")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lane_height = float(re.search(r"MACRO lmh_lane.*?SIZE\s+\S+\s+BY\s+(\S+)", Path(args.lane_lef).read_text(), re.S).group(1))
    lanes = [int(y) / dbu for y in re.findall(r"- \S+ lmh_lane \+ \w+ \( -?\d+ (-?\d+) \)", text)]
    rows = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    if len(lanes) != 8 or not rows:
        sys.exit("bump_sources.py: the DEF has no eight placed lanes or no rows")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit("bump_sources.py: the DEF has no DIEAREA")
    core_west = min(x for x, _ in rows)
    die_east = int(die.group(3)) / dbu
    lane_bottom = min(lanes)
    lane_top = lane_bottom + lane_height
    band_top = max(y for _, y in rows) + 0.27

    def rows_in(bottom, top):
        count = max(1, int((top - bottom) / PITCH + 0.5))
        first = bottom + (top - bottom - (count - 1) * PITCH) / 2
        return [round(first + index * PITCH, 3) for index in range(count)]

    def columns(offset):
        x = core_west + FIRST_COLUMN + offset
        found = []
        while x + PAD / 2 <= die_east:
            found.append(round(x, 3))
            x += 2 * PITCH
        return found

    lane_rows = rows_in(lane_bottom, lane_top)
    band_rows = rows_in(lane_top, band_top)
    bumps = {
        "VDD_LANE": [(x, y) for x in columns(0.0) for y in lane_rows],
        "VDD": [(x, y) for x in columns(PITCH / 2) for y in band_rows],
        "VSS": [(x, y) for x in columns(PITCH) for y in lane_rows]
               + [(x, y) for x in columns(1.5 * PITCH) for y in band_rows],
    }

    straps = m9_straps(text, dbu)
    count = int(PAD / POINT_STEP)
    offsets = [(index - (count - 1) / 2) * POINT_STEP for index in range(count)]
    for net, places in bumps.items():
        feeds = []
        for x, y in places:
            under = sorted(centre for centre, width in straps.get(net, ())
                           if centre - width / 2 >= x - PAD / 2 and centre + width / 2 <= x + PAD / 2)
            if not under:
                sys.exit(f"bump_sources.py: no M9 strap of {net} under the pad at {x}, {y}")
            feeds += [(centre, round(y + offset, 3)) for centre in under for offset in offsets]
        print(f"sources.{net} = [" + ", ".join(f'["M9", {x}, {y}]' for x, y in feeds) + "]")


if __name__ == "__main__":
    main()
