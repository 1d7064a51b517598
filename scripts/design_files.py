#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line."""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py DESIGN.json")
    design = json.loads(Path(sys.argv[1]).read_text())
    files = design.get("files") or []
    if not files:
        sys.exit(f"{sys.argv[1]}: no RTL files")
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"{sys.argv[1]}: missing {name}")
        print(name)


if __name__ == "__main__":
    main()
