#!/usr/bin/env python3
"""Four-state reset simulation of the top's RTL (make reset-sim)."""
import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

# The broken design drops the reset of the interrupt register, which leaves irq unknown in reset
BROKEN_FILE = "rtl/lmh_ahb_regs.sv"
BROKEN_LINE = "irq <= 1'b0;"


def design_files(design):
    files = json.loads(Path(design).read_text()).get("files") or []
    if not files:
        sys.exit(f"{design}: no RTL files")
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"{design}: missing {name}")
    return files


def break_reset(files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in files:
        copy = folder / Path(name).name
        shutil.copyfile(name, copy)
        copies.append(str(copy))
        if name != BROKEN_FILE:
            continue
        lines = copy.read_text().splitlines(keepends=True)
        hits = [index for index, line in enumerate(lines) if line.strip() == BROKEN_LINE]
        if len(hits) != 1:
            sys.exit(f"{BROKEN_FILE}: expected one line '{BROKEN_LINE}', found {len(hits)}")
        del lines[hits[0]]
        copy.write_text("".join(lines))
        print(f"broken copy: line {hits[0] + 1} of {name} removed ({BROKEN_LINE})")
    if BROKEN_FILE not in files:
        sys.exit(f"{BROKEN_FILE} is not in the design")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, four-state")
    parser.add_argument("--design", default="designs/lmh_top.json")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--broken", action="store_true",
                        help="run a copy with one reset removed, which must fail")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    out = Path(args.out) / ("broken" if args.broken else "good")
    out.mkdir(parents=True, exist_ok=True)
    files = design_files(args.design)
    if args.broken:
        files = break_reset(files, out / "rtl")

    models = [Path(args.platform) / "verilog" / "stdcell" / name for name in KIT_MODELS]
    for model in models:
        if not model.is_file():
            sys.exit(f"missing kit model {model}")
    file_list = out / "files.f"
    file_list.write_text("\n".join([*files, "tb/models/fakeram_256x128.sv",
                                    "tb/models/fakeram_32x46.sv", *[f"-v {model}" for model in models],
                                    "tests/sim/reset_tb.sv"]) + "\n")

    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "reset_tb"]
    log = out / "sim.log"
    start = time.monotonic()
    try:
        with log.open("w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        sys.exit(f"cannot run the simulator: {error}")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    summary = [line for line in text.splitlines() if line.startswith(("reset-sim", "UNKNOWN", "  "))]
    print("\n".join(summary))
    print(f"simulation: exit {code}, {seconds:.0f} s, log {log}")

    passed = code == 0 and "reset-sim: PASS" in text
    if not args.broken:
        if not passed:
            tail = "\n".join(text.splitlines()[-15:])
            sys.exit(f"reset-sim failed\n{tail}")
        return
    # The broken copy must be caught by the check itself, not by a crash
    if code == 1 and "reset-sim: FAIL" in text and "UNKNOWN irq " in text:
        print("reset-sim on the broken copy: failed as it must")
        return
    sys.exit("reset-sim did not catch the missing reset")


if __name__ == "__main__":
    main()
