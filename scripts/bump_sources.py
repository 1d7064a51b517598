#!/usr/bin/env python3
"""Print the top's bump positions as the sign-off power sources, from a placed top's DEF.

Bumps stand at a 50 um pitch on the M9 supply straps: over the lane row on the VDD_LANE straps and on
the VSS straps 50 um east of them, over the band on the VDD straps and the VSS straps 50 um east of
those. Rows are 50 um apart and centred in each region.
"""
import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
# Feed points along the strap under each 16 um bump pad, since M9 is thin enough that a single point
# per bump overstates the drop
PAD_POINTS = (-6.0, -2.0, 2.0, 6.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True, help="the lane's LEF abstract, for its height")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lane_height = float(re.search(r"MACRO lmh_lane.*?SIZE\s+\S+\s+BY\s+(\S+)", Path(args.lane_lef).read_text(), re.S).group(1))
    lanes = [int(y) / dbu for y in re.findall(r"- \S+ lmh_lane \+ \w+ \( -?\d+ (-?\d+) \)", text)]
    rows = [int(y) / dbu for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
    if len(lanes) != 8 or not rows:
        sys.exit("bump_sources.py: the DEF has no eight placed lanes or no rows")
    lane_bottom = min(lanes)
    lane_top = lane_bottom + lane_height
    band_top = max(rows) + 0.27

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    straps = {}
    for chunk in pins.split(";\n"):
        net = re.search(r"\+ NET (\S+)", chunk)
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", chunk)
        if not net or not origin:
            continue
        for x1, _, x2, _ in re.findall(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk):
            centre = (int(origin.group(1)) + (int(x1) + int(x2)) / 2) / dbu
            straps.setdefault(net.group(1), set()).add(round(centre, 3))

    def rows_in(bottom, top):
        count = max(1, int((top - bottom) / PITCH + 0.5))
        first = bottom + (top - bottom - (count - 1) * PITCH) / 2
        return [round(first + index * PITCH, 3) for index in range(count)]

    def beside(columns, ground):
        return sorted(x for x in ground if any(abs(x - column - PITCH) < 1.0 for column in columns))

    lane_rows = rows_in(lane_bottom, lane_top)
    band_rows = rows_in(lane_top, band_top)
    ground = straps.get("VSS", set())
    sources = {
        "VDD_LANE": [(x, y) for x in sorted(straps.get("VDD_LANE", ())) for y in lane_rows],
        "VDD": [(x, y) for x in sorted(straps.get("VDD", ())) for y in band_rows],
        "VSS": [(x, y) for x in beside(straps.get("VDD_LANE", ()), ground) for y in lane_rows]
               + [(x, y) for x in beside(straps.get("VDD", ()), ground) for y in band_rows],
    }
    for net, points in sources.items():
        if not points:
            sys.exit(f"bump_sources.py: no M9 straps of {net}")
        feeds = [(x, round(y + offset, 3)) for x, y in points for offset in PAD_POINTS]
        print(f"sources.{net} = [" + ", ".join(f'["M9", {x}, {y}]' for x, y in feeds) + "]")


if __name__ == "__main__":
    main()
