#!/usr/bin/env python3
"""Write the hashes of a stage's inputs to STAMP, touching it only when they change.

Make then reruns a stage when the content of its inputs changes, not their dates.
Words after -- are settings that count as inputs too.
"""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE.. [-- SETTING..]")
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    settings = []
    if "--" in words:
        at = words.index("--")
        words, settings = words[:at], words[at + 1:]
    lines = []
    for name in words:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"setting  {word}" for word in settings]
    text = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
