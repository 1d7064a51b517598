#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: each view, its size and the make target that wrote it."""
import argparse
import sys
from pathlib import Path

MANIFEST = "MANIFEST"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of one level")
    parser.add_argument("views", nargs="+", metavar="FILE=TARGET", help="a view and the target that wrote it")
    parser.add_argument("--note", action="append", default=[], help="a line to close the manifest with")
    args = parser.parse_args()

    folder = Path(args.folder)
    listed = {}
    for word in args.views:
        name, _, target = word.partition("=")
        if not name or not target or name in listed:
            sys.exit(f"handoff_manifest: bad or repeated entry {word!r}")
        listed[name] = target
    present = {path.name for path in folder.iterdir() if path.name != MANIFEST}
    missing = sorted(set(listed) - present)
    unlisted = sorted(present - set(listed))
    if missing or unlisted:
        sys.exit(f"handoff_manifest: {folder} lacks {missing or 'nothing'} and holds unlisted {unlisted or 'nothing'}")

    rows = []
    for name, target in listed.items():
        size = (folder / name).stat().st_size
        if size == 0:
            sys.exit(f"handoff_manifest: {folder / name} is empty")
        rows.append((name, f"{size:,}", f"make {target}"))
    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "Made by")]) for column in range(3)]
    lines = [f"Hand-off views of {folder.name}, listed by scripts/handoff_manifest.py (make handoff)", ""]
    for row in [("File", "Bytes", "Made by")] + rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]}")
    if args.note:
        lines += [""] + args.note
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"{folder / MANIFEST}: {len(rows)} views")


if __name__ == "__main__":
    main()
