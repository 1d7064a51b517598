#!/usr/bin/env python3
"""Fail on messages of gatesyn and laypnr that mean a constraint matched nothing or could not run."""
import re
import sys
from pathlib import Path

# laypnr (OpenSTA): an object not found, an exception with an empty list, a delay without its clock;
# gatesyn: an SDC line that it could not run
PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|is empty|has no clock|against no clock)"),
    re.compile(r"\[ERROR STA-\d+\]"),
    re.compile(r"\[SDC-002\]"),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_log.py LOG..")
    findings = []
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"check_log.py: missing log {name}")
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if any(pattern.search(line) for pattern in PATTERNS):
                findings.append(f"{name}:{number}: {line.strip()}")
    for finding in findings:
        print(finding)
    if findings:
        sys.exit(f"check_log.py: {len(findings)} constraint messages")


if __name__ == "__main__":
    main()
