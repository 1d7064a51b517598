#!/usr/bin/env python3
"""Draw the static IR drop of one sign-off run, one PNG per rail."""
import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SCRIPT = "scripts/ir_map.py"
WIDTH_PX = 1200
TEXT_PX = 14
MARGIN_PX = 10
EMPTY = (225, 225, 225)
OUTLINE = (0, 0, 0)
# Dark blue through green and yellow to red, for no drop up to the worst
RAMP = np.array([[0.0, 20, 30, 120], [0.25, 30, 110, 220], [0.5, 40, 180, 90], [0.75, 240, 200, 40], [1.0, 200, 20, 20]])
DROP_TEXT = re.compile(r"([-\d.eE+]+) % \(at most ([-\d.eE+]+)\), ([-\d.eE+]+) mV at (\S+) \(([-\d.eE+]+), ([-\d.eE+]+)\)$")


class MapError(Exception):
    pass


def file_name(net):
    # As the sign-off command names each rail's files
    return re.sub(r"[^\w.!-]", "_", net)


def read_run(folder, net):
    """The run's own description and its verdict on NET's drop."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise MapError(f"{path} is not JSON: {error}") from None
    for key in ("name", "verdict", "version", "checks", "inputs"):
        if key not in report:
            raise MapError(f"{path} has no '{key}'")
    check = report["checks"].get("ir")
    if check is None:
        raise MapError(f"{path}: the run has no ir check")
    items = [item for item in check.get("items", []) if item.get("name") == f"drop/{net}"]
    if len(items) != 1:
        raise MapError(f"{path}: the ir check has no item drop/{net} (status {check.get('status')})")
    item = items[0]
    match = DROP_TEXT.match(item.get("text", ""))
    if item.get("status") not in ("pass", "fail") or not match:
        raise MapError(f"{path}: drop/{net} is {item.get('status')}: {item.get('text')}")
    # A top's run also reads its blocks' layouts, so its own is the one named after the design
    layouts = sorted(name for name in report["inputs"] if name.endswith((".def", ".odb")))
    layouts = [name for name in layouts if Path(name).stem == report.get("top")] or layouts
    return {
        "path": path, "name": report["name"], "verdict": report["verdict"], "version": report["version"],
        "status": item["status"], "share": float(match.group(1)), "limit": float(match.group(2)),
        "worst_mv": match.group(3), "instance": match.group(4), "x": float(match.group(5)), "y": float(match.group(6)),
        "layout": layouts[0] if layouts else None,
        "layout_hash": report["inputs"][layouts[0]][:12] if layouts else None,
    }


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        columns = ("Instance", "X location", "Y location", "Voltage")
        if header is None or any(column not in header for column in columns):
            raise MapError(f"{path}: the header is not that of a voltage file: {header}")
        at = [header.index(column) for column in columns]
        names, points = [], []
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise MapError(f"{path}:{number}: {len(row)} fields, not {len(header)}")
            try:
                point = [float(row[at[1]]), float(row[at[2]]), float(row[at[3]])]
            except ValueError:
                point = [math.nan]
            if not all(math.isfinite(value) for value in point):
                raise MapError(f"{path}:{number}: cannot read '{','.join(row)}'")
            points.append(point)
            names.append(row[at[0]].replace("\\", ""))
    if not points:
        raise MapError(f"{path} holds no voltages")
    return names, np.array(points)


def agree(run, names, points, volts):
    """The run's worst point must be in the file with the same drop, or the file is not that run's."""
    expected = float(run["worst_mv"])
    digits = max(len(run["worst_mv"].replace(".", "").lstrip("0")), 1)
    tolerance = 0.5 * 10 ** (math.floor(math.log10(abs(expected))) - digits + 1) if expected else 5e-4
    for name, (x, y, voltage) in zip(names, points):
        if name == run["instance"] and abs(x - run["x"]) < 0.01 and abs(y - run["y"]) < 0.01:
            found = abs(voltage - volts) * 1e3
            if abs(found - expected) > tolerance + 1e-9:
                raise MapError(f"the report gives {expected} mV at {name}, the voltage file {found:.4g} mV "
                               f"against {volts} V: another run's file, or another supply")
            return
    raise MapError(f"the voltage file has no point of {run['instance']} at ({run['x']:g}, {run['y']:g}), "
                   "which the report names as the worst")


def read_outlines(def_path, lef_paths):
    """Die area and the boxes of the hardened blocks, in um."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from check_top import Layout, ReadError, read_lef
    try:
        macros, _ = read_lef(lef_paths)
        layout = Layout(def_path)
    except ReadError as error:
        raise MapError(str(error)) from None
    text = Path(def_path).read_text()
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise MapError(f"{def_path} has no rectangular DIEAREA")
    die = [int(value) / layout.dbu for value in match.groups()]
    blocks = {name: layout.box(name, macros) for name, component in layout.components.items()
              if component.master in macros and macros[component.master].kind.startswith("BLOCK")}
    return die, blocks


# Picture

def colours(share):
    return np.stack([np.interp(share, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def text_mask(text, height):
    """Coverage of each pixel by TEXT, TEXT_PX tall; the kit's font has capitals only."""
    try:
        import klayout.db as db
    except ImportError:
        raise MapError("the klayout Python module is needed for the captions") from None
    region = db.TextGenerator.default_generator().text(text, 0.001)
    step = int(math.ceil(900 / height))
    width = int(math.ceil(region.bbox().right / step)) + 1
    rows = region.rasterize(db.Point(0, -100), db.Vector(step, step), width, height)
    return np.clip(np.array(rows[::-1]) / (step * step), 0, 1)


def paste(image, mask, left, top, colour=(0, 0, 0)):
    height, width = mask.shape
    width = min(width, image.shape[1] - left)
    part = image[top:top + height, left:left + width].astype(float)
    cover = mask[:, :width, None]
    image[top:top + height, left:left + width] = (part * (1 - cover) + np.array(colour) * cover).astype(np.uint8)


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace"))
                    for key, value in notes.items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + text + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(run, net, volts, points, outline, out):
    xs, ys, drops = points[:, 0], points[:, 1], np.abs(points[:, 2] - volts) * 1e3
    if outline:
        (left, bottom, right, top), blocks = outline
    else:
        left, bottom, right, top = xs.min(), ys.min(), xs.max(), ys.max()
        blocks = {}
    width_um, height_um = max(right - left, 1.0), max(top - bottom, 1.0)

    # Bins of at least 1 um, each the worst drop within it
    size = max(1.0, width_um / 600)
    columns, rows = int(math.ceil(width_um / size)), int(math.ceil(height_um / size))
    scale = max(1, round(WIDTH_PX / columns))
    worst = np.full((rows, columns), -1.0)
    column = np.clip(((xs - left) / size).astype(int), 0, columns - 1)
    row = np.clip(((top - ys) / size).astype(int), 0, rows - 1)
    np.maximum.at(worst, (row, column), drops)
    limit = max(float(drops.max()), 1e-6)
    field = np.where(worst[..., None] >= 0, colours(worst / limit), np.array(EMPTY)).astype(np.uint8)
    field = np.repeat(np.repeat(field, scale, axis=0), scale, axis=1)

    # A hardened block shows one drop, so its whole box takes the colour of its point
    labels = []
    for name, (x0, y0, x1, y1) in blocks.items():
        c0, c1 = int((x0 - left) / size * scale), int((x1 - left) / size * scale)
        r0, r1 = int((top - y1) / size * scale), int((top - y0) / size * scale)
        inside = drops[(xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)]
        if inside.size and (worst[max(r0 // scale, 0):r1 // scale, max(c0 // scale, 0):c1 // scale] < 0).mean() > 0.9:
            field[max(r0, 0):r1, max(c0, 0):c1] = colours(np.array(inside.max() / limit)).astype(np.uint8)
        field[max(r0, 0):r1, [max(c0, 0), min(c1, field.shape[1]) - 1]] = OUTLINE
        field[[max(r0, 0), min(r1, field.shape[0]) - 1], max(c0, 0):c1] = OUTLINE
        label = text_mask(name, 10)
        if label.shape[1] + 8 < c1 - c0 and label.shape[0] + 8 < r1 - r0:
            labels.append((label, c0, r0))

    # Cross on the report's worst point
    at_column = int((run["x"] - left) / size * scale)
    at_row = int((top - run["y"]) / size * scale)
    for offset in range(-6, 7):
        for colour, shift in ((OUTLINE, 0), ((255, 255, 255), 1)):
            if 0 <= at_row + shift < field.shape[0] and 0 <= at_column + offset < field.shape[1]:
                field[at_row + shift, at_column + offset] = colour
            if 0 <= at_row + offset < field.shape[0] and 0 <= at_column + shift < field.shape[1]:
                field[at_row + offset, at_column + shift] = colour

    captions = [
        f"{run['name']} {net}: static IR drop, worst {run['worst_mv']} mV ({run['share']:g}% against {run['limit']:g}%) "
        f"at {run['instance']} (cross)",
        f"report {run['path']}: {run['verdict']}, sign-off {run['version']}, layout {run['layout'] or 'not named'}"
        + (f" sha256 {run['layout_hash']}" if run["layout_hash"] else ""),
        f"{len(points)} points against {volts:g} V, {size:.2g} um bins, grey where none",
    ]
    masks = [text_mask(caption, TEXT_PX) for caption in captions]
    bar_height = 16
    width = max(field.shape[1], max(mask.shape[1] for mask in masks)) + 2 * MARGIN_PX
    height = field.shape[0] + (len(masks) + 1) * (TEXT_PX + 6) + bar_height + 4 * MARGIN_PX
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    cursor = MARGIN_PX
    for mask in masks:
        paste(image, mask, MARGIN_PX, cursor)
        cursor += TEXT_PX + 6
    cursor += MARGIN_PX
    image[cursor:cursor + field.shape[0], MARGIN_PX:MARGIN_PX + field.shape[1]] = field
    for label, c0, r0 in labels:
        paste(image, label, MARGIN_PX + c0 + 4, cursor + r0 + 4, (255, 255, 255))
    cursor += field.shape[0] + MARGIN_PX

    # Colour bar from no drop to the worst point of the file
    bar = colours(np.linspace(0, 1, field.shape[1]))[None, :, :].repeat(bar_height, axis=0).astype(np.uint8)
    image[cursor:cursor + bar_height, MARGIN_PX:MARGIN_PX + field.shape[1]] = bar
    cursor += bar_height + 4
    paste(image, text_mask("0 mV", TEXT_PX), MARGIN_PX, cursor)
    label = text_mask(f"{limit:.3g} mV", TEXT_PX)
    paste(image, label, MARGIN_PX + field.shape[1] - label.shape[1], cursor)

    write_png(out, image, {
        "Title": f"{run['name']} {net} static IR drop",
        "Source": f"{run['path']} ({run['verdict']}, sign-off {run['version']}); layout {run['layout']} sha256 {run['layout_hash']}",
        "Software": SCRIPT,
    })


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="the sign-off run's output folder")
    parser.add_argument("--net", action="append", required=True, help="a supply net of that run")
    parser.add_argument("--volts", type=float, default=0.7, help="the rail's voltage in the run (0 for a ground)")
    parser.add_argument("--def", dest="def_file", help="the run's layout, to outline its blocks")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks, with --def")
    parser.add_argument("--out", required=True, type=Path, help="folder for the pictures")
    args = parser.parse_args()

    failed = False
    outline = None
    if args.def_file:
        try:
            outline = read_outlines(args.def_file, args.lef)
        except MapError as error:
            print(f"ir_map: FAIL, {error}")
            sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)
    for net in args.net:
        try:
            run = read_run(args.run, net)
            source = args.run / "ir" / f"{file_name(net)}.voltage.csv"
            names, points = read_voltages(source)
            agree(run, names, points, args.volts)
            out = args.out / f"{file_name(run['name'])}_{file_name(net)}.png"
            draw(run, net, args.volts, points, outline, out)
        except MapError as error:
            print(f"{net}: FAIL, {error}")
            failed = True
            continue
        print(f"{net}: {out}, worst {run['worst_mv']} mV ({run['share']:g}%) at {run['instance']}, "
              f"from {source} of run {run['name']} ({run['verdict']}, layout sha256 {run['layout_hash']})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
